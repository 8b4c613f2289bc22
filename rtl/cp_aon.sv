// Always-on control: register file, doorbell, power sequencer and clamps on fabric_clk
module cp_aon (
  input  logic              fabric_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic              fabric_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic              core_rst_n,
  input  logic              scan_mode,

  // scan chains 0 and 1 here, and the clamped ends of chains 2 to 15
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:2]       sw_scan_out,
  output logic [15:0]       scan_out,

  // AHB-Lite slave
  input  logic              ahb_hsel,
  input  logic [15:0]       ahb_haddr,
  input  logic [1:0]        ahb_htrans,
  input  logic              ahb_hwrite,
  input  logic [2:0]        ahb_hsize,
  input  logic [31:0]       ahb_hwdata,
  input  logic              ahb_hready,
  output logic              ahb_hreadyout,
  output logic              ahb_hresp,
  output logic [31:0]       ahb_hrdata,
  output logic              ahb_irq,

  // power controller
  input  logic              pwr_off_req,
  input  logic              pwr_rail_good,
  output logic              pwr_off_ack,
  output logic              pwr_wake_req,

  // controls to the switched domain
  output logic              sw_rst_n,
  output logic              iso_hold,
  output logic              engine_halt,
  output logic              db_pending,
  output logic [19:0]       db_wptr,
  output logic              br_req,
  output logic              br_write,
  output logic [15:2]       br_addr,
  output logic [31:0]       br_wdata,

  // status from the switched domain, before the clamps
  input  logic              db_ack,
  input  logic              br_ack,
  input  logic              br_err,
  input  logic [31:0]       br_rdata,
  input  logic              core_idle,
  input  logic              core_ready,
  input  logic [2:0]        core_error,

  // switched-domain port outputs, before and after the clamps
  input  logic              sw_cmd_ready,
  input  logic              sw_fetch_req_valid,
  input  logic [47:2]       sw_fetch_req_addr,
  input  logic [19:0]       sw_fetch_req_dwords,
  input  logic [1:0]        sw_fetch_req_tag,
  input  logic [9:0]        sw_sb_valid,
  input  logic [9:0][11:0]  sw_sb_offset,
  input  logic [9:0][31:0]  sw_sb_data,
  input  logic [9:0][3:0]   sw_sb_context,
  output logic              cmd_ready,
  output logic              fetch_req_valid,
  output logic [47:2]       fetch_req_addr,
  output logic [19:0]       fetch_req_dwords,
  output logic [1:0]        fetch_req_tag,
  output logic [9:0]        sb_valid,
  output logic [9:0][11:0]  sb_offset,
  output logic [9:0][31:0]  sb_data,
  output logic [9:0][3:0]   sb_context
);

  logic [1:0] aon_chain_out;

  logic        rst_sync_n;
  logic        clamp_rst_n;

  logic        iso_status;
  logic        iso_port;
  logic        force_halt;
  logic        switched_open;
  logic [6:0]  power_status;

  logic        doorbell_write;
  logic [19:0] doorbell_value;
  logic        doorbell_waiting;
  logic        doorbell_busy;
  logic        bridge_busy;

  logic        clamped_db_ack;
  logic        clamped_br_ack;
  logic        clamped_br_err;
  logic [31:0] clamped_br_rdata;
  logic        clamped_core_idle;
  logic        clamped_core_ready;
  logic [2:0]  clamped_core_error;

  // resets
  // The port is released synchronously, so every flop takes it directly as a
  // synchronous reset and a transfer in the first cycle after it is served.
  // Only the clamp and switched-reset flops need it without a clock edge,
  // through the reset synchronizer, which scan mode bypasses.
  cp_reset_sync u_reset_sync (
    .clk         (fabric_clk),
    .async_rst_n (fabric_rst_n),
    .sync_rst_n  (rst_sync_n)
  );

  assign clamp_rst_n = scan_mode ? fabric_rst_n : rst_sync_n;

  // register file and bridge
  cp_ahb_regs u_regs (
    .clk              (fabric_clk),
    .rst_n            (fabric_rst_n),
    .core_rst_n       (core_rst_n),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_irq          (ahb_irq),
    .doorbell_write   (doorbell_write),
    .doorbell_value   (doorbell_value),
    .doorbell_waiting (doorbell_waiting),
    .power_status     (power_status),
    .force_halt       (force_halt),
    .switched_open    (switched_open),
    .engine_halt      (engine_halt),
    .core_error       (clamped_core_error),
    .br_req           (br_req),
    .br_write         (br_write),
    .br_addr          (br_addr),
    .br_wdata         (br_wdata),
    .br_ack           (clamped_br_ack),
    .br_err           (clamped_br_err),
    .br_rdata         (clamped_br_rdata),
    .bridge_busy      (bridge_busy)
  );

  // doorbell
  cp_doorbell u_doorbell (
    .clk            (fabric_clk),
    .rst_n          (fabric_rst_n),
    .write          (doorbell_write),
    .write_data     (ahb_hwdata[19:0]),
    .doorbell_value (doorbell_value),
    .db_pending     (db_pending),
    .db_wptr        (db_wptr),
    .db_ack         (clamped_db_ack),
    .waiting        (doorbell_waiting),
    .busy           (doorbell_busy)
  );

  // power sequencer
  cp_power_seq u_power (
    .clk              (fabric_clk),
    .rst_n            (fabric_rst_n),
    .clamp_rst_n      (clamp_rst_n),
    .scan_mode        (scan_mode),
    .pwr_off_req      (pwr_off_req),
    .pwr_rail_good    (pwr_rail_good),
    .pwr_off_ack      (pwr_off_ack),
    .pwr_wake_req     (pwr_wake_req),
    .core_rst_n       (core_rst_n),
    .core_idle        (clamped_core_idle),
    .core_ready       (clamped_core_ready),
    .doorbell_busy    (doorbell_busy),
    .doorbell_waiting (doorbell_waiting),
    .bridge_busy      (bridge_busy),
    .force_halt       (force_halt),
    .switched_open    (switched_open),
    .iso_status       (iso_status),
    .iso_port         (iso_port),
    .sw_rst_n         (sw_rst_n),
    .power_status     (power_status)
  );

  assign iso_hold = iso_port;

  // clamps
  // The layout stitches the always-on chains and replaces this tie
  assign aon_chain_out = '0;

  cp_isolation u_iso (
    .iso_status          (iso_status),
    .iso_port            (iso_port),
    .scan_mode           (scan_mode),
    .sw_db_ack           (db_ack),
    .sw_br_ack           (br_ack),
    .sw_br_err           (br_err),
    .sw_br_rdata         (br_rdata),
    .sw_core_idle        (core_idle),
    .sw_core_ready       (core_ready),
    .sw_core_error       (core_error),
    .db_ack              (clamped_db_ack),
    .br_ack              (clamped_br_ack),
    .br_err              (clamped_br_err),
    .br_rdata            (clamped_br_rdata),
    .core_idle           (clamped_core_idle),
    .core_ready          (clamped_core_ready),
    .core_error          (clamped_core_error),
    .sw_cmd_ready        (sw_cmd_ready),
    .sw_fetch_req_valid  (sw_fetch_req_valid),
    .sw_fetch_req_addr   (sw_fetch_req_addr),
    .sw_fetch_req_dwords (sw_fetch_req_dwords),
    .sw_fetch_req_tag    (sw_fetch_req_tag),
    .sw_sb_valid         (sw_sb_valid),
    .sw_sb_offset        (sw_sb_offset),
    .sw_sb_data          (sw_sb_data),
    .sw_sb_context       (sw_sb_context),
    .cmd_ready           (cmd_ready),
    .fetch_req_valid     (fetch_req_valid),
    .fetch_req_addr      (fetch_req_addr),
    .fetch_req_dwords    (fetch_req_dwords),
    .fetch_req_tag       (fetch_req_tag),
    .sb_valid            (sb_valid),
    .sb_offset           (sb_offset),
    .sb_data             (sb_data),
    .sb_context          (sb_context),
    .chain_out           ({sw_scan_out, aon_chain_out}),
    .scan_out            (scan_out)
  );

endmodule
