{
  "top": "carnation_cp",
  "files": [
    "build/carnation_cp_eco/src/rtl/cp_pkg.sv",
    "build/carnation_cp_eco/src/rtl/carnation_cp.sv",
    "build/carnation_cp_eco/src/rtl/cp_addr_map.sv",
    "build/carnation_cp_eco/src/rtl/cp_ahb_regs.sv",
    "build/carnation_cp_eco/src/rtl/cp_aligner.sv",
    "build/carnation_cp_eco/src/rtl/cp_aon.sv",
    "build/carnation_cp_eco/src/rtl/cp_bridge_core.sv",
    "build/carnation_cp_eco/src/rtl/cp_clamp_hi.sv",
    "build/carnation_cp_eco/src/rtl/cp_clamp_lo.sv",
    "build/carnation_cp_eco/src/rtl/cp_clock_gate.sv",
    "build/carnation_cp_eco/src/rtl/cp_core.sv",
    "build/carnation_cp_eco/src/rtl/cp_decoder.sv",
    "build/carnation_cp_eco/src/rtl/cp_doorbell.sv",
    "build/carnation_cp_eco/src/rtl/cp_engine.sv",
    "build/carnation_cp_eco/src/rtl/cp_event_unit.sv",
    "build/carnation_cp_eco/src/rtl/cp_fetch_ctrl.sv",
    "build/carnation_cp_eco/src/rtl/cp_isolation.sv",
    "build/carnation_cp_eco/src/rtl/cp_power_seq.sv",
    "build/carnation_cp_eco/src/rtl/cp_reset_sync.sv",
    "build/carnation_cp_eco/src/rtl/cp_sb_queue.sv",
    "build/carnation_cp_eco/src/rtl/cp_shadow.sv",
    "build/carnation_cp_eco/src/rtl/cp_splitter.sv",
    "build/carnation_cp_eco/src/rtl/cp_sram_1p_256x32.sv",
    "build/carnation_cp_eco/src/rtl/cp_sram_1p_256x64.sv",
    "build/carnation_cp_eco/src/rtl/cp_sram_2p_128x64.sv",
    "build/carnation_cp_eco/src/rtl/cp_stream_buffer.sv",
    "build/carnation_cp_eco/src/rtl/cp_sync.sv"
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
      "build/carnation_cp_eco/src/tb/carnation_cp_tb.sv"
    ],
    "inc": [],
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
