{
  "top": "carnation_cp",
  "files": [
    "rtl/cp_pkg.sv",
    "rtl/carnation_cp.sv",
    "rtl/cp_addr_map.sv",
    "rtl/cp_ahb_regs.sv",
    "rtl/cp_aligner.sv",
    "rtl/cp_aon.sv",
    "rtl/cp_bridge_core.sv",
    "rtl/cp_clamp_hi.sv",
    "rtl/cp_clamp_lo.sv",
    "rtl/cp_clock_gate.sv",
    "rtl/cp_core.sv",
    "rtl/cp_decoder.sv",
    "rtl/cp_doorbell.sv",
    "rtl/cp_engine.sv",
    "rtl/cp_event_unit.sv",
    "rtl/cp_fetch_ctrl.sv",
    "rtl/cp_isolation.sv",
    "rtl/cp_power_seq.sv",
    "rtl/cp_reset_sync.sv",
    "rtl/cp_sb_queue.sv",
    "rtl/cp_shadow.sv",
    "rtl/cp_splitter.sv",
    "rtl/cp_sram_1p_256x32.sv",
    "rtl/cp_sram_1p_256x64.sv",
    "rtl/cp_sram_2p_128x64.sv",
    "rtl/cp_stream_buffer.sv",
    "rtl/cp_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "carnation_cp_tb",
    "files": [
      "tb/carnation_cp_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "fw/firmware.hex",
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=1",
      "+test=backpressure +seed=1",
      "+test=opcodes +seed=1",
      "+test=errors +seed=1",
      "+test=ahb +seed=1",
      "+test=resets_traffic +seed=1",
      "+test=resets_minimum +seed=1",
      "+test=power_cycle +seed=1",
      "+test=power_handshake +seed=1",
      "+test=credits_events +seed=1",
      "+test=engine_random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cp_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_writes_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
