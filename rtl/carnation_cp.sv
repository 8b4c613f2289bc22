// Carnation-CP command processor: switched core and always-on control
module carnation_cp (
  // clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  // command input
  input  logic         cmd_valid,
  input  logic [127:0] cmd_data,
  input  logic [1:0]   cmd_tag,
  output logic         cmd_ready,

  // fetch requests
  output logic         fetch_req_valid,
  output logic [47:2]  fetch_req_addr,
  output logic [19:0]  fetch_req_dwords,
  output logic [1:0]   fetch_req_tag,
  input  logic         fetch_req_ready,

  // state buses
  output logic         sb0_valid,
  output logic [11:0]  sb0_offset,
  output logic [31:0]  sb0_data,
  output logic [3:0]   sb0_context,
  input  logic         sb0_credit,
  output logic         sb1_valid,
  output logic [11:0]  sb1_offset,
  output logic [31:0]  sb1_data,
  output logic [3:0]   sb1_context,
  input  logic         sb1_credit,
  output logic         sb2_valid,
  output logic [11:0]  sb2_offset,
  output logic [31:0]  sb2_data,
  output logic [3:0]   sb2_context,
  input  logic         sb2_credit,
  output logic         sb3_valid,
  output logic [11:0]  sb3_offset,
  output logic [31:0]  sb3_data,
  output logic [3:0]   sb3_context,
  input  logic         sb3_credit,
  output logic         sb4_valid,
  output logic [11:0]  sb4_offset,
  output logic [31:0]  sb4_data,
  output logic [3:0]   sb4_context,
  input  logic         sb4_credit,
  output logic         sb5_valid,
  output logic [11:0]  sb5_offset,
  output logic [31:0]  sb5_data,
  output logic [3:0]   sb5_context,
  input  logic         sb5_credit,
  output logic         sb6_valid,
  output logic [11:0]  sb6_offset,
  output logic [31:0]  sb6_data,
  output logic [3:0]   sb6_context,
  input  logic         sb6_credit,
  output logic         sb7_valid,
  output logic [11:0]  sb7_offset,
  output logic [31:0]  sb7_data,
  output logic [3:0]   sb7_context,
  input  logic         sb7_credit,
  output logic         sb8_valid,
  output logic [11:0]  sb8_offset,
  output logic [31:0]  sb8_data,
  output logic [3:0]   sb8_context,
  input  logic         sb8_credit,
  output logic         sb9_valid,
  output logic [11:0]  sb9_offset,
  output logic [31:0]  sb9_data,
  output logic [3:0]   sb9_context,
  input  logic         sb9_credit,

  // events
  input  logic [15:0]  evt_pulse,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_irq,

  // power controller
  input  logic         pwr_off_req,
  input  logic         pwr_rail_good,
  output logic         pwr_off_ack,
  output logic         pwr_wake_req,
  output logic         pwr_sw_rst_n,

  // test
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // always-on and core exchange
  logic              sw_rst_n;
  logic              iso_hold;
  logic              engine_halt;
  logic              db_pending;
  logic [19:0]       db_wptr;
  logic              db_ack;
  logic              br_req;
  logic              br_write;
  logic [15:2]       br_addr;
  logic [31:0]       br_wdata;
  logic              br_ack;
  logic              br_err;
  logic [31:0]       br_rdata;
  logic              core_idle;
  logic              core_ready;
  logic [2:0]        core_error;

  // core port outputs ahead of the clamps
  logic              sw_cmd_ready;
  logic              sw_fetch_req_valid;
  logic [47:2]       sw_fetch_req_addr;
  logic [19:0]       sw_fetch_req_dwords;
  logic [1:0]        sw_fetch_req_tag;
  logic [9:0]        sw_sb_valid;
  logic [9:0][11:0]  sw_sb_offset;
  logic [9:0][31:0]  sw_sb_data;
  logic [9:0][3:0]   sw_sb_context;
  logic [15:2]       sw_scan_out;

  // state buses as arrays
  logic [9:0]        sb_valid;
  logic [9:0][11:0]  sb_offset;
  logic [9:0][31:0]  sb_data;
  logic [9:0][3:0]   sb_context;
  logic [9:0]        sb_credit;

  // switched domain
  cp_core u_sw (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[15:2]),
    .scan_out         (sw_scan_out),
    .sw_rst_n         (sw_rst_n),
    .iso_hold         (iso_hold),
    .engine_halt      (engine_halt),
    .db_pending       (db_pending),
    .db_wptr          (db_wptr),
    .db_ack           (db_ack),
    .br_req           (br_req),
    .br_write         (br_write),
    .br_addr          (br_addr),
    .br_wdata         (br_wdata),
    .br_ack           (br_ack),
    .br_err           (br_err),
    .br_rdata         (br_rdata),
    .core_idle        (core_idle),
    .core_ready       (core_ready),
    .core_error       (core_error),
    .cmd_valid        (cmd_valid),
    .cmd_data         (cmd_data),
    .cmd_tag          (cmd_tag),
    .cmd_ready        (sw_cmd_ready),
    .fetch_req_valid  (sw_fetch_req_valid),
    .fetch_req_addr   (sw_fetch_req_addr),
    .fetch_req_dwords (sw_fetch_req_dwords),
    .fetch_req_tag    (sw_fetch_req_tag),
    .fetch_req_ready  (fetch_req_ready),
    .sb_valid         (sw_sb_valid),
    .sb_offset        (sw_sb_offset),
    .sb_data          (sw_sb_data),
    .sb_context       (sw_sb_context),
    .sb_credit        (sb_credit),
    .evt_pulse        (evt_pulse)
  );

  // always-on domain
  cp_aon u_aon (
    .fabric_clk          (fabric_clk),
    .fabric_rst_n        (fabric_rst_n),
    .core_rst_n          (core_rst_n),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in[1:0]),
    .sw_scan_out         (sw_scan_out),
    .scan_out            (scan_out),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_irq             (ahb_irq),
    .pwr_off_req         (pwr_off_req),
    .pwr_rail_good       (pwr_rail_good),
    .pwr_off_ack         (pwr_off_ack),
    .pwr_wake_req        (pwr_wake_req),
    .sw_rst_n            (sw_rst_n),
    .iso_hold            (iso_hold),
    .engine_halt         (engine_halt),
    .db_pending          (db_pending),
    .db_wptr             (db_wptr),
    .br_req              (br_req),
    .br_write            (br_write),
    .br_addr             (br_addr),
    .br_wdata            (br_wdata),
    .db_ack              (db_ack),
    .br_ack              (br_ack),
    .br_err              (br_err),
    .br_rdata            (br_rdata),
    .core_idle           (core_idle),
    .core_ready          (core_ready),
    .core_error          (core_error),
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
    .sb_context          (sb_context)
  );

  assign pwr_sw_rst_n = sw_rst_n;

  // state bus ports
  assign sb0_valid = sb_valid[0];
  assign sb0_offset = sb_offset[0];
  assign sb0_data = sb_data[0];
  assign sb0_context = sb_context[0];
  assign sb1_valid = sb_valid[1];
  assign sb1_offset = sb_offset[1];
  assign sb1_data = sb_data[1];
  assign sb1_context = sb_context[1];
  assign sb2_valid = sb_valid[2];
  assign sb2_offset = sb_offset[2];
  assign sb2_data = sb_data[2];
  assign sb2_context = sb_context[2];
  assign sb3_valid = sb_valid[3];
  assign sb3_offset = sb_offset[3];
  assign sb3_data = sb_data[3];
  assign sb3_context = sb_context[3];
  assign sb4_valid = sb_valid[4];
  assign sb4_offset = sb_offset[4];
  assign sb4_data = sb_data[4];
  assign sb4_context = sb_context[4];
  assign sb5_valid = sb_valid[5];
  assign sb5_offset = sb_offset[5];
  assign sb5_data = sb_data[5];
  assign sb5_context = sb_context[5];
  assign sb6_valid = sb_valid[6];
  assign sb6_offset = sb_offset[6];
  assign sb6_data = sb_data[6];
  assign sb6_context = sb_context[6];
  assign sb7_valid = sb_valid[7];
  assign sb7_offset = sb_offset[7];
  assign sb7_data = sb_data[7];
  assign sb7_context = sb_context[7];
  assign sb8_valid = sb_valid[8];
  assign sb8_offset = sb_offset[8];
  assign sb8_data = sb_data[8];
  assign sb8_context = sb_context[8];
  assign sb9_valid = sb_valid[9];
  assign sb9_offset = sb_offset[9];
  assign sb9_data = sb_data[9];
  assign sb9_context = sb_context[9];

  assign sb_credit = {sb9_credit, sb8_credit, sb7_credit, sb6_credit, sb5_credit, sb4_credit, sb3_credit, sb2_credit, sb1_credit, sb0_credit};

endmodule
