// Ports of carnation_cp as bench signals, and the netlist instance

// clocks and resets
logic         core_clk = 0;
logic         core_rst_n;
logic         fabric_clk = 0;
logic         fabric_rst_n;

// command input and fetch requests
logic         cmd_valid;
logic [127:0] cmd_data;
logic [1:0]   cmd_tag;
wire          cmd_ready;
wire          fetch_req_valid;
wire  [47:2]  fetch_req_addr;
wire  [19:0]  fetch_req_dwords;
wire  [1:0]   fetch_req_tag;
logic         fetch_req_ready;

// state buses
wire          sb0_valid, sb1_valid, sb2_valid, sb3_valid, sb4_valid;
wire          sb5_valid, sb6_valid, sb7_valid, sb8_valid, sb9_valid;
wire  [11:0]  sb0_offset, sb1_offset, sb2_offset, sb3_offset, sb4_offset;
wire  [11:0]  sb5_offset, sb6_offset, sb7_offset, sb8_offset, sb9_offset;
wire  [31:0]  sb0_data, sb1_data, sb2_data, sb3_data, sb4_data;
wire  [31:0]  sb5_data, sb6_data, sb7_data, sb8_data, sb9_data;
wire  [3:0]   sb0_context, sb1_context, sb2_context, sb3_context, sb4_context;
wire  [3:0]   sb5_context, sb6_context, sb7_context, sb8_context, sb9_context;
logic         sb0_credit, sb1_credit, sb2_credit, sb3_credit, sb4_credit;
logic         sb5_credit, sb6_credit, sb7_credit, sb8_credit, sb9_credit;

// events
logic [15:0]  evt_pulse;

// AHB-Lite slave
logic         ahb_hsel;
logic [15:0]  ahb_haddr;
logic [1:0]   ahb_htrans;
logic         ahb_hwrite;
logic [2:0]   ahb_hsize;
logic [31:0]  ahb_hwdata;
logic         ahb_hready;
wire          ahb_hreadyout;
wire          ahb_hresp;
wire  [31:0]  ahb_hrdata;
wire          ahb_irq;

// power controller
logic         pwr_off_req;
logic         pwr_rail_good;
wire          pwr_off_ack;
wire          pwr_wake_req;
wire          pwr_sw_rst_n;

// test
logic         scan_en;
logic         scan_mode;
logic [15:0]  scan_in;
wire  [15:0]  scan_out;

// state buses as vectors, bus 0 in bit 0
wire  [9:0]   sb_valid = {sb9_valid, sb8_valid, sb7_valid, sb6_valid, sb5_valid,
                          sb4_valid, sb3_valid, sb2_valid, sb1_valid, sb0_valid};
wire  [319:0] sb_data = {sb9_data, sb8_data, sb7_data, sb6_data, sb5_data,
                         sb4_data, sb3_data, sb2_data, sb1_data, sb0_data};
wire  [119:0] sb_offset = {sb9_offset, sb8_offset, sb7_offset, sb6_offset, sb5_offset,
                           sb4_offset, sb3_offset, sb2_offset, sb1_offset, sb0_offset};
wire  [39:0]  sb_context = {sb9_context, sb8_context, sb7_context, sb6_context, sb5_context,
                            sb4_context, sb3_context, sb2_context, sb1_context, sb0_context};

task automatic set_credits(input logic [9:0] credits);
  {sb9_credit, sb8_credit, sb7_credit, sb6_credit, sb5_credit,
   sb4_credit, sb3_credit, sb2_credit, sb1_credit, sb0_credit} = credits;
endtask

// Every input known and idle: no traffic, no scan, rail good
task automatic idle_inputs();
  cmd_valid = 0;
  cmd_data = '0;
  cmd_tag = '0;
  fetch_req_ready = 0;
  set_credits('0);
  evt_pulse = '0;
  ahb_hsel = 0;
  ahb_haddr = '0;
  ahb_htrans = '0;
  ahb_hwrite = 0;
  ahb_hsize = 3'd2;
  ahb_hwdata = '0;
  ahb_hready = 1;
  pwr_off_req = 0;
  pwr_rail_good = 1;
  scan_en = 0;
  scan_mode = 0;
  scan_in = '0;
endtask

carnation_cp dut (.*);
