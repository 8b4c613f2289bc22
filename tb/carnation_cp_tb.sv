// Carnation-CP top-level testbench, checked against the reference model's cases
`timescale 1ns / 1ps

module carnation_cp_tb;

  import cp_pkg::*;

  // Script operations, as model/gen_cases.py writes them
  localparam logic [7:0] OP_END             = 8'h00;
  localparam logic [7:0] OP_WRITE           = 8'h01;
  localparam logic [7:0] OP_READ            = 8'h02;
  localparam logic [7:0] OP_POLL            = 8'h03;
  localparam logic [7:0] OP_LOAD_FW         = 8'h04;
  localparam logic [7:0] OP_WAIT_WRITES     = 8'h05;
  localparam logic [7:0] OP_HOLD            = 8'h06;
  localparam logic [7:0] OP_PULSE           = 8'h07;
  localparam logic [7:0] OP_WAIT_DONE       = 8'h08;
  localparam logic [7:0] OP_FETCH_MODE      = 8'h09;
  localparam logic [7:0] OP_CONSUMER        = 8'h0A;
  localparam logic [7:0] OP_IRQ             = 8'h0B;
  localparam logic [7:0] OP_SECTION         = 8'h0C;
  localparam logic [7:0] OP_MEASURE         = 8'h0E;
  localparam logic [7:0] OP_READY_CHECK     = 8'h10;
  localparam logic [7:0] OP_LATENCY         = 8'h11;
  localparam logic [7:0] OP_SPURIOUS_CREDIT = 8'h13;
  localparam logic [7:0] OP_ACTIVITY        = 8'h14;
  localparam logic [7:0] OP_ARM_POWER_OFF   = 8'h15;
  localparam logic [7:0] OP_WAIT_FETCH_IDLE = 8'h16;
  localparam logic [7:0] OP_DEPTH           = 8'h17;
  localparam logic [7:0] OP_RESUME_RING     = 8'h18;
  localparam logic [7:0] OP_POKE            = 8'h19;
  localparam logic [7:0] OP_STALL_SEEN      = 8'h1A;
  localparam logic [7:0] OP_POWER_WINDOW    = 8'h1B;

  localparam logic [45:0] MEMORY_BASE = 46'h168F_0000_0000;
  localparam int MEMORY_DWORDS = 65536;
  localparam int MAX_WRITES = 32768;
  localparam int MAX_FETCHES = 1024;
  localparam int MAX_SCRIPT = 4096;
  localparam int FIRMWARE_ROWS = 1024;
  localparam logic [63:0] EMPTY_ROW = 64'hFFFF_FFFF_FFFF_FFFF;

  localparam logic [31:0] ID_VALUE = 32'h4350_0002;
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_POWER_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_IRQ_STATUS = 16'h000C;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h0010;
  localparam logic [15:0] ADDR_DOORBELL = 16'h0014;
  localparam logic [15:0] ADDR_DOORBELL_STATUS = 16'h0018;
  localparam logic [15:0] ADDR_MAP = 16'h1100;
  localparam logic [15:0] ADDR_CREDIT_LIMIT = 16'h1200;
  localparam logic [15:0] ADDR_RING_BASE_LO = 16'h1000;
  localparam logic [15:0] ADDR_RING_BASE_HI = 16'h1004;
  localparam logic [15:0] ADDR_RING_SIZE = 16'h1008;
  localparam logic [15:0] ADDR_RING_RPTR = 16'h100C;
  localparam logic [15:0] ADDR_RING_CONTROL = 16'h1018;
  localparam logic [15:0] ADDR_CORE_CONTROL = 16'h1010;
  localparam logic [15:0] ADDR_CORE_STATUS = 16'h1014;
  localparam logic [15:0] ADDR_FIRMWARE = 16'h2000;
  localparam logic [15:0] ADDR_SCRATCH = 16'h4000;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  // Ports

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic         cmd_valid = 1'b0;
  logic [127:0] cmd_data = '0;
  logic [1:0]   cmd_tag = '0;
  logic         cmd_ready;
  logic         fetch_req_valid;
  logic [47:2]  fetch_req_addr;
  logic [19:0]  fetch_req_dwords;
  logic [1:0]   fetch_req_tag;
  logic         fetch_req_ready = 1'b1;
  logic [9:0]        sb_valid;
  logic [9:0][11:0]  sb_offset;
  logic [9:0][31:0]  sb_data;
  logic [9:0][3:0]   sb_context;
  logic [9:0]        sb_credit = '0;
  logic [15:0]  evt_pulse = '0;
  logic         ahb_hsel = 1'b0;
  logic [15:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = HTRANS_IDLE;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         ahb_irq;
  logic         pwr_off_req = 1'b0;
  logic         pwr_rail_good = 1'b1;
  logic         pwr_off_ack;
  logic         pwr_wake_req;
  logic         pwr_sw_rst_n;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // A single slave, so the bus's HREADY is this slave's own
  assign ahb_hready = ahb_hreadyout;

  carnation_cp dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .fabric_clk       (fabric_clk),
    .fabric_rst_n     (fabric_rst_n),
    .cmd_valid        (cmd_valid),
    .cmd_data         (cmd_data),
    .cmd_tag          (cmd_tag),
    .cmd_ready        (cmd_ready),
    .fetch_req_valid  (fetch_req_valid),
    .fetch_req_addr   (fetch_req_addr),
    .fetch_req_dwords (fetch_req_dwords),
    .fetch_req_tag    (fetch_req_tag),
    .fetch_req_ready  (fetch_req_ready),
    .sb0_valid (sb_valid[0]), .sb0_offset (sb_offset[0]), .sb0_data (sb_data[0]), .sb0_context (sb_context[0]), .sb0_credit (sb_credit[0]),
    .sb1_valid (sb_valid[1]), .sb1_offset (sb_offset[1]), .sb1_data (sb_data[1]), .sb1_context (sb_context[1]), .sb1_credit (sb_credit[1]),
    .sb2_valid (sb_valid[2]), .sb2_offset (sb_offset[2]), .sb2_data (sb_data[2]), .sb2_context (sb_context[2]), .sb2_credit (sb_credit[2]),
    .sb3_valid (sb_valid[3]), .sb3_offset (sb_offset[3]), .sb3_data (sb_data[3]), .sb3_context (sb_context[3]), .sb3_credit (sb_credit[3]),
    .sb4_valid (sb_valid[4]), .sb4_offset (sb_offset[4]), .sb4_data (sb_data[4]), .sb4_context (sb_context[4]), .sb4_credit (sb_credit[4]),
    .sb5_valid (sb_valid[5]), .sb5_offset (sb_offset[5]), .sb5_data (sb_data[5]), .sb5_context (sb_context[5]), .sb5_credit (sb_credit[5]),
    .sb6_valid (sb_valid[6]), .sb6_offset (sb_offset[6]), .sb6_data (sb_data[6]), .sb6_context (sb_context[6]), .sb6_credit (sb_credit[6]),
    .sb7_valid (sb_valid[7]), .sb7_offset (sb_offset[7]), .sb7_data (sb_data[7]), .sb7_context (sb_context[7]), .sb7_credit (sb_credit[7]),
    .sb8_valid (sb_valid[8]), .sb8_offset (sb_offset[8]), .sb8_data (sb_data[8]), .sb8_context (sb_context[8]), .sb8_credit (sb_credit[8]),
    .sb9_valid (sb_valid[9]), .sb9_offset (sb_offset[9]), .sb9_data (sb_data[9]), .sb9_context (sb_context[9]), .sb9_credit (sb_credit[9]),
    .evt_pulse        (evt_pulse),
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
    .pwr_off_req      (pwr_off_req),
    .pwr_rail_good    (pwr_rail_good),
    .pwr_off_ack      (pwr_off_ack),
    .pwr_wake_req     (pwr_wake_req),
    .pwr_sw_rst_n     (pwr_sw_rst_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Run selection and failure

  string test_name = "workload";
  real   core_period_ns = 0.909;
  int    seed = 1;
  bit    verbose = 1'b0;
  bit    fabric_releasing = 1'b0;
  bit    finished = 1'b0;

  function automatic void fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL: %s (test %s, %0.3f ns)", reason, test_name, $realtime);
      $error("%s", reason);
      $finish;
    end
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.909;
    end
  end

  // Clocks

  // A stop holds core_clk low from the end of its current period, and the
  // first rising edge after a restart comes at once
  bit core_clock_stopped = 1'b0;

  initial begin
    real high_ns;
    real low_ns;
    #0.01;
    high_ns = $floor(core_period_ns * 500.0) / 1000.0;
    low_ns = core_period_ns - high_ns;
    #0.29;
    forever begin
      wait (!core_clock_stopped);
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
      #(low_ns);
    end
  end

  initial begin
    forever begin
      #1.25;
      fabric_clk = ~fabric_clk;
    end
  end

  longint core_cycle = 0;
  longint fabric_cycle = 0;
  realtime last_core_edge = 0.0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    last_core_edge = $realtime;
  end

  always @(posedge fabric_clk) begin
    fabric_cycle <= fabric_cycle + 1;
  end

  // Checks stay off until the first reset has acted, since a random start
  // state may show anything on the outputs before that
  bit armed = 1'b0;
  wire neighbours_in_reset = !core_rst_n || !pwr_sw_rst_n;
  realtime reset_fall_time = 0.0;

  always @(negedge core_rst_n or negedge pwr_sw_rst_n) begin
    reset_fall_time = $realtime;
  end

  // Case data

  logic [31:0]  memory [0:MEMORY_DWORDS-1];
  logic [95:0]  expected_write [0:MAX_WRITES];
  logic [95:0]  expected_fetch [0:MAX_FETCHES];
  logic [127:0] script [0:MAX_SCRIPT-1];
  logic [63:0]  firmware [0:FIRMWARE_ROWS-1];
  longint       accept_cycle [0:MEMORY_DWORDS-1];
  int           accept_beat [0:MEMORY_DWORDS-1];
  logic [1:0]   accept_slot [0:MEMORY_DWORDS-1];
  int           next_same_bus [0:MAX_WRITES];
  int           firmware_rows = 0;

  string case_name = "";
  bit    case_active = 1'b0;
  int    write_count = 0;
  int    fetch_count = 0;
  int    writes_seen = 0;
  int    fetches_seen = 0;
  int    bus_next [10];
  int    script_pc = 0;
  bit    script_ended = 1'b0;
  bit    abort_case = 1'b0;

  // Each expected write's successor on its own bus, and each bus's first
  function automatic void link_writes();
    int last [10];
    for (int b = 0; b < 10; b++) begin
      last[b] = -1;
    end
    for (int i = write_count; i >= 1; i--) begin
      int bus;
      bus = int'(expected_write[i][63:60]);
      next_same_bus[i] = last[bus];
      last[bus] = i;
    end
    for (int b = 0; b < 10; b++) begin
      bus_next[b] = last[b];
    end
  endfunction

  task automatic load_case(input string name);
    case_name = name;
    for (int i = 0; i < MEMORY_DWORDS; i++) begin
      memory[i] = 32'hDEAD_BEEF;
      accept_cycle[i] = -1;
    end
    for (int i = 0; i < MAX_SCRIPT; i++) begin
      script[i] = '0;
    end
    expected_write[0] = '0;
    expected_fetch[0] = '0;
    $readmemh({"tests/cases/", name, ".mem.hex"}, memory);
    $readmemh({"tests/cases/", name, ".writes.hex"}, expected_write);
    $readmemh({"tests/cases/", name, ".fetch.hex"}, expected_fetch);
    $readmemh({"tests/cases/", name, ".script.hex"}, script);
    write_count = int'(expected_write[0][31:0]);
    fetch_count = int'(expected_fetch[0][31:0]);
    if (script[0] === '0 && write_count == 0 && fetch_count == 0) begin
      fail({"case ", name, " has no script"});
    end
    link_writes();
    writes_seen = 0;
    fetches_seen = 0;
    script_pc = 0;
    script_ended = 1'b0;
    abort_case = 1'b0;
    case_active = 1'b1;
  endtask

  function automatic bit case_complete();
    if (writes_seen != write_count || fetches_seen != fetch_count) begin
      return 1'b0;
    end
    for (int b = 0; b < 10; b++) begin
      if (bus_next[b] != -1) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Drop what is still expected, after a reset in mid-traffic
  task automatic abandon_case();
    abort_case = 1'b1;
    for (int b = 0; b < 10; b++) begin
      bus_next[b] = -1;
    end
    writes_seen = write_count;
    fetches_seen = fetch_count;
  endtask

  // Firmware image

  initial begin
    for (int r = 0; r < FIRMWARE_ROWS; r++) begin
      firmware[r] = EMPTY_ROW;
    end
    $readmemh("fw/firmware.hex", firmware);
    for (int r = 0; r < FIRMWARE_ROWS; r++) begin
      if (firmware[r] !== EMPTY_ROW) begin
        firmware_rows = r + 1;
      end
    end
  end

  // Fetch unit

  int  fetch_ready_mode = 0;
  int  fetch_latency = 6;
  int  fetch_gap = 0;
  int  fetch_hold = 0;
  logic [45:0] pending_addr [0:255];
  int          pending_dwords [0:255];
  logic [1:0]  pending_tag [0:255];
  longint      pending_start [0:255];
  int  pending_head = 0;
  int  pending_tail = 0;
  int  beat_index = 0;
  int  gap_left = 0;
  logic [1:0] tag_base = '0;
  logic [1:0] last_accepted_tag = '0;
  int  hold_left = 0;
  bit  hold_done = 1'b0;
  bit  previous_request_waiting = 1'b0;
  logic [67:0] previous_request = '0;
  int  stalled_beats = 0;
  int  beats_accepted = 0;
  int  offer_junk = 0;
  bit  fetch_in_reset = 1'b0;
  int  power_off_delay = 0;
  bit  power_off_armed = 1'b0;
  int  power_off_countdown = -1;

  function automatic bit fetch_idle();
    return pending_head == pending_tail && !cmd_valid;
  endfunction

  task automatic check_request();
    logic [95:0] entry;
    logic [1:0]  relative;
    if (!case_active) begin
      fail($sformatf("fetch request 0x%012x (%0d dwords) outside a case", {fetch_req_addr, 2'b00}, fetch_req_dwords));
      return;
    end
    if (abort_case) begin
      return;
    end
    if (fetches_seen >= fetch_count) begin
      fail($sformatf("unexpected fetch request 0x%012x (%0d dwords) in case %s", {fetch_req_addr, 2'b00}, fetch_req_dwords, case_name));
      return;
    end
    entry = expected_fetch[fetches_seen + 1];
    if (verbose) begin
      $display("%0.3f ns: fetch request 0x%012x %0d dwords tag %0d", $realtime, {fetch_req_addr, 2'b00}, fetch_req_dwords, fetch_req_tag);
    end
    if (entry[68]) begin
      tag_base = fetch_req_tag - entry[67:66];
    end
    relative = fetch_req_tag - tag_base;
    if (fetch_req_addr != entry[45:0] || fetch_req_dwords != entry[65:46] || relative != entry[67:66]) begin
      fail($sformatf("fetch request %0d of case %s: seen addr 0x%012x dwords %0d tag %0d, expected addr 0x%012x dwords %0d tag %0d",
                     fetches_seen, case_name, {fetch_req_addr, 2'b00}, fetch_req_dwords, fetch_req_tag,
                     {entry[45:0], 2'b00}, entry[65:46], entry[67:66] + tag_base));
    end
    fetches_seen++;
  endtask

  always @(posedge core_clk) begin
    logic [127:0] beat;
    bit accepted;
    if (neighbours_in_reset) begin
      pending_head = 0;
      pending_tail = 0;
      beat_index = 0;
      gap_left = 0;
      hold_left = 0;
      hold_done = 1'b0;
      previous_request_waiting = 1'b0;
      cmd_valid <= offer_junk > 0;
      cmd_data <= {$urandom, $urandom, $urandom, $urandom};
      cmd_tag <= 2'($urandom_range(3, 0));
      // cmd_ready seen at the reset's first edge is still the value from before it
      if (fetch_in_reset && cmd_valid && cmd_ready === 1'b1) begin
        fail("a beat offered during a reset was taken");
      end
      fetch_in_reset = $realtime > reset_fall_time;
    end else if (armed) begin
      fetch_in_reset = 1'b0;
      // Request side
      if (fetch_req_valid === 1'b1) begin
        if (previous_request_waiting && previous_request != {fetch_req_addr, fetch_req_dwords, fetch_req_tag}) begin
          fail("fetch request changed while waiting for fetch_req_ready");
        end
        if (fetch_req_dwords == 0) begin
          fail("fetch request of zero dwords");
        end
        if (fetch_req_ready) begin
          check_request();
          pending_addr[pending_tail[7:0]] = fetch_req_addr;
          pending_dwords[pending_tail[7:0]] = int'(fetch_req_dwords);
          pending_tag[pending_tail[7:0]] = fetch_req_tag;
          pending_start[pending_tail[7:0]] = core_cycle + longint'(fetch_latency);
          pending_tail = (pending_tail + 1) % 256;
          last_accepted_tag = fetch_req_tag;
          hold_done = 1'b0;
          previous_request_waiting = 1'b0;
        end else begin
          previous_request_waiting = 1'b1;
          previous_request = {fetch_req_addr, fetch_req_dwords, fetch_req_tag};
        end
      end else if (previous_request_waiting) begin
        fail("fetch_req_valid fell before the request was taken");
      end

      // Ready policy
      case (fetch_ready_mode)
        1: fetch_req_ready <= $urandom_range(1, 0) == 1;
        2: begin
          if (fetch_req_valid === 1'b1 && !fetch_req_ready && fetch_req_tag != last_accepted_tag && !hold_done) begin
            if (hold_left == 0) begin
              hold_left = fetch_hold;
            end else begin
              hold_left--;
              if (hold_left == 0) begin
                hold_done = 1'b1;
              end
            end
            fetch_req_ready <= hold_left == 0;
          end else begin
            fetch_req_ready <= fetch_req_valid === 1'b1 && !fetch_req_ready;
          end
        end
        default: fetch_req_ready <= 1'b1;
      endcase

      // Beats, or junk offered to a closed port
      if (offer_junk > 0) begin
        offer_junk--;
        if (cmd_valid && cmd_ready !== 1'b0) begin
          fail("a beat offered during the shadow clear was taken");
        end
        cmd_valid <= offer_junk > 0;
        cmd_data <= {$urandom, $urandom, $urandom, $urandom};
        cmd_tag <= 2'($urandom_range(3, 0));
      end else begin
      accepted = cmd_valid && cmd_ready === 1'b1;
      if (cmd_valid && cmd_ready === 1'b0) begin
        stalled_beats++;
      end
      if (accepted && verbose) begin
        $display("%0.3f ns: beat tag %0d data %032x", $realtime, cmd_tag, cmd_data);
      end
      if (accepted) begin
        for (int slot = 0; slot < 4; slot++) begin
          int k;
          k = beat_index * 4 + slot;
          if (k < pending_dwords[pending_head[7:0]]) begin
            accept_cycle[int'(pending_addr[pending_head[7:0]] - MEMORY_BASE) + k] = core_cycle;
            accept_beat[int'(pending_addr[pending_head[7:0]] - MEMORY_BASE) + k] = beats_accepted;
            accept_slot[int'(pending_addr[pending_head[7:0]] - MEMORY_BASE) + k] = 2'(slot);
          end
        end
        beat_index++;
        beats_accepted++;
        if (beat_index * 4 >= pending_dwords[pending_head[7:0]]) begin
          beat_index = 0;
          pending_head = (pending_head + 1) % 256;
        end
        if (fetch_gap[31]) begin
          gap_left = $urandom_range(fetch_gap[30:0], 0);
        end else begin
          gap_left = fetch_gap;
        end
        if (power_off_armed) begin
          power_off_armed = 1'b0;
          power_off_countdown = power_off_delay;
        end
      end
      if (!cmd_valid || accepted) begin
        if (gap_left > 0) begin
          gap_left--;
          cmd_valid <= 1'b0;
        end else if (pending_head != pending_tail && core_cycle >= pending_start[pending_head[7:0]]) begin
          logic [45:0] first;
          first = pending_addr[pending_head[7:0]];
          for (int slot = 0; slot < 4; slot++) begin
            int k;
            longint index;
            k = beat_index * 4 + slot;
            index = longint'(first - MEMORY_BASE) + longint'(k);
            if (k >= pending_dwords[pending_head[7:0]]) begin
              beat[32*slot +: 32] = $urandom;
            end else if (index < 0 || index >= MEMORY_DWORDS) begin
              fail($sformatf("fetch of dword 0x%012x outside the memory image", first + 46'(k)));
            end else begin
              beat[32*slot +: 32] = memory[int'(index)];
            end
          end
          cmd_valid <= 1'b1;
          cmd_data <= beat;
          cmd_tag <= pending_tag[pending_head[7:0]];
        end else begin
          cmd_valid <= 1'b0;
        end
      end
      end
    end
  end

  // State-bus consumers

  int  consumer_mode [10];
  int  consumer_latency [10];
  int  held [10];
  int  credits_driven [10];
  bit  credit_last_edge [10];
  int  received [10];
  longint due [10][0:127];
  int  due_head [10];
  int  due_tail [10];
  int  spurious [10];
  int  ceiling [10];
  int  target [10];
  bit  credit_during_reset = 1'b0;
  bit  check_latency = 1'b0;
  longint worst_latency = 0;
  longint best_latency = 1000;
  int  last_beat_written = -1;
  int  measure_from = -1;
  int  measure_to = -1;
  longint measure_from_cycle = 0;
  longint measure_to_cycle = 0;
  realtime measure_from_ns = 0.0;
  realtime measure_to_ns = 0.0;

  // Power window, in write numbers, and what the ports show of the engine in it
  int  power_from = -1;
  int  power_to = -1;
  int  power_holds_expected = 0;
  int  power_changes_expected = 0;
  longint power_from_cycle = 0;
  longint power_to_cycle = 0;
  realtime power_from_ns = 0.0;
  realtime power_to_ns = 0.0;
  int  power_held_cycles = 0;
  int  power_holds = 0;
  int  power_changes = 0;
  bit  power_held_before = 1'b0;
  logic [3:0] last_context = '0;

  initial begin
    for (int b = 0; b < 10; b++) begin
      consumer_mode[b] = 0;
      consumer_latency[b] = 3;
      held[b] = 0;
      credits_driven[b] = 0;
      credit_last_edge[b] = 1'b0;
      received[b] = 0;
      due_head[b] = 0;
      due_tail[b] = 0;
      spurious[b] = 0;
      ceiling[b] = 0;
      target[b] = 0;
      bus_next[b] = -1;
    end
  end

  task automatic check_write(input int b);
    logic [95:0] entry;
    int visible;
    if (!case_active) begin
      fail($sformatf("bus %0d write offset 0x%03x data 0x%08x outside a case", b, sb_offset[b], sb_data[b]));
      return;
    end
    if (abort_case) begin
      // Writes still leaving after a reset in mid-traffic are not judged
    end else if (bus_next[b] < 0) begin
      fail($sformatf("unexpected bus %0d write offset 0x%03x data 0x%08x context %0d in case %s",
                     b, sb_offset[b], sb_data[b], sb_context[b], case_name));
      return;
    end else begin
      entry = expected_write[bus_next[b]];
      if (sb_offset[b] != entry[43:32] || sb_data[b] != entry[31:0] || sb_context[b] != entry[59:56]) begin
        fail($sformatf("bus %0d write %0d of case %s: seen offset 0x%03x data 0x%08x context %0d, expected offset 0x%03x data 0x%08x context %0d",
                       b, bus_next[b], case_name, sb_offset[b], sb_data[b], sb_context[b],
                       entry[43:32], entry[31:0], entry[59:56]));
      end
      if (check_latency) begin
        longint accepted_at;
        longint latency;
        accepted_at = accept_cycle[int'(entry[95:64])];
        latency = core_cycle - accepted_at;
        if (accepted_at < 0) begin
          fail("latency run: a write whose dword was never accepted");
        end
        if (latency > worst_latency) begin
          worst_latency = latency;
        end
        if (latency < best_latency) begin
          best_latency = latency;
        end
        // The first write of a beat that starts with its payload leaves exactly 5 cycles after it
        if (accept_beat[int'(entry[95:64])] != last_beat_written) begin
          last_beat_written = accept_beat[int'(entry[95:64])];
          if (accept_slot[int'(entry[95:64])] <= 2'd1 && latency != 5) begin
            fail($sformatf("first write of a beat on an idle path left %0d cycles after the beat, not 5", latency));
          end
        end
      end
      bus_next[b] = next_same_bus[bus_next[b]];
      writes_seen++;
    end

    // Credit protocol, from the consumer's side
    visible = credits_driven[b] - (credit_last_edge[b] ? 1 : 0);
    if (received[b] - visible + 1 > ceiling[b]) begin
      fail($sformatf("bus %0d: write with %0d outstanding against a credit limit of %0d",
                     b, received[b] - visible, ceiling[b]));
    end
    received[b]++;
    held[b]++;
    due[b][due_tail[b][6:0]] = core_cycle + longint'(consumer_mode[b] == 1 ? $urandom_range(consumer_latency[b], 1) : consumer_latency[b]);
    due_tail[b]++;

    if (writes_seen == measure_from) begin
      measure_from_cycle = core_cycle;
      measure_from_ns = $realtime;
    end
    if (writes_seen == measure_to) begin
      measure_to_cycle = core_cycle;
      measure_to_ns = $realtime;
    end

    if (writes_seen > power_from && writes_seen <= power_to && sb_context[b] != last_context) begin
      power_changes++;
    end
    last_context = sb_context[b];
    if (writes_seen == power_from) begin
      power_from_cycle = core_cycle;
      power_from_ns = $realtime;
    end
    if (writes_seen == power_to) begin
      power_to_cycle = core_cycle;
      power_to_ns = $realtime;
    end
  endtask

  always @(posedge core_clk) begin
    if (neighbours_in_reset) begin
      for (int b = 0; b < 10; b++) begin
        held[b] = 0;
        received[b] = 0;
        credits_driven[b] = 0;
        credit_last_edge[b] = 1'b0;
        due_head[b] = 0;
        due_tail[b] = 0;
      end
      sb_credit <= credit_during_reset ? 10'h3FF : 10'h000;
    end else if (armed) begin
      int writes_before;
      writes_before = writes_seen;
      for (int b = 0; b < 10; b++) begin
        bit credit;
        credit = 1'b0;
        if (sb_valid[b] === 1'b1) begin
          check_write(b);
        end else if (sb_valid[b] !== 1'b0) begin
          fail($sformatf("sb%0d_valid unknown", b));
        end
        if (spurious[b] > 0 && held[b] == 0) begin
          spurious[b]--;
          sb_credit[b] <= 1'b1;
          credit_last_edge[b] = 1'b0;
          continue;
        end
        if (consumer_mode[b] != 2 && due_head[b] != due_tail[b] && due[b][due_head[b][6:0]] <= core_cycle) begin
          due_head[b]++;
          held[b]--;
          credit = 1'b1;
          credits_driven[b]++;
        end
        credit_last_edge[b] = credit;
        sb_credit[b] <= credit;
      end

      // Cycles of the power window with no write on any bus, and the runs of them
      if (power_from >= 0 && writes_before >= power_from && writes_before < power_to) begin
        bit held_now;
        held_now = writes_seen == writes_before;
        if (held_now) begin
          power_held_cycles++;
        end
        if (held_now && !power_held_before) begin
          power_holds++;
        end
        power_held_before = held_now;
      end
    end
  end

  // Events

  int pulse_request [16];
  bit activity = 1'b0;

  initial begin
    for (int n = 0; n < 16; n++) begin
      pulse_request[n] = 0;
    end
  end

  always @(posedge core_clk) begin
    logic [15:0] pulses;
    pulses = activity ? {8'($urandom), 8'h00} : 16'h0000;
    for (int n = 0; n < 16; n++) begin
      if (pulse_request[n] > 0) begin
        pulse_request[n]--;
        pulses[n] = 1'b1;
      end
    end
    evt_pulse <= pulses;
  end

  // Output rules: clamps, resets and edges

  int quiet_after_reset = 0;
  bit in_reset_edge = 1'b0;
  bit ready_check = 1'b0;
  bit no_traffic = 1'b0;
  bit expect_no_ack = 1'b0;
  bit ack_after_writes = 1'b0;

  function automatic bit switched_outputs_zero();
    return cmd_ready === 1'b0 && fetch_req_valid === 1'b0 && fetch_req_addr === '0 && fetch_req_dwords === '0
        && fetch_req_tag === '0 && sb_valid === '0 && sb_offset === '0 && sb_data === '0 && sb_context === '0;
  endfunction

  // Outputs are sampled at the edge and judged a picosecond later, once a
  // reset asserted in the same time step has been recorded
  always @(posedge core_clk) begin
    realtime edge_time;
    logic [11:0] outputs;
    bit in_reset;
    edge_time = $realtime;
    outputs = {cmd_ready, fetch_req_valid, sb_valid};
    #0.001;
    in_reset = !core_rst_n || pwr_sw_rst_n === 1'b0;
    if (in_reset) begin
      if (in_reset_edge && outputs !== '0) begin
        fail($sformatf("not low during a reset: cmd_ready %b fetch_req_valid %b sb_valid %b", outputs[11], outputs[10], outputs[9:0]));
      end
      if (reset_fall_time < edge_time) begin
        in_reset_edge = 1'b1;
      end
      quiet_after_reset = 256;
    end else begin
      in_reset_edge = 1'b0;
      if (quiet_after_reset > 0) begin
        quiet_after_reset--;
        if (outputs !== '0) begin
          fail($sformatf("within 256 cycles of a reset release: cmd_ready %b fetch_req_valid %b sb_valid %b", outputs[11], outputs[10], outputs[9:0]));
        end
      end
    end
  end

  // After a core reset alone, cmd_ready rises on the 259th core_clk edge from
  // the first one that samples core_rst_n high, so 259 edges still see it low.
  // The release is judged a picosecond after the edge, because a release
  // driven at the edge itself is not sampled by it, whatever order the
  // simulator runs the processes in. A switched reset, a fabric reset or a
  // power-off anywhere in the window hands the timing to the sequencer, and
  // the count is dropped.
  localparam int READY_EDGES = 259;
  int ready_edges = -1;
  realtime core_release_time = 0.0;

  always @(posedge core_rst_n) begin
    core_release_time = $realtime;
  end

  always @(posedge core_clk) begin
    realtime edge_time;
    bit ready;
    edge_time = $realtime;
    ready = cmd_ready === 1'b1;
    #0.001;
    if (!fabric_rst_n || pwr_sw_rst_n !== 1'b1 || pwr_off_ack !== 1'b0) begin
      ready_edges = -1;
    end else if (!core_rst_n || core_release_time >= edge_time) begin
      ready_edges = 0;
    end else if (ready_edges >= 0) begin
      if (ready) begin
        if (verbose) begin
          $display("%0.3f ns: cmd_ready rose %0d core cycles after a core reset", $realtime, ready_edges);
        end
        if (armed && ready_edges != READY_EDGES) begin
          fail($sformatf("cmd_ready rose %0d core cycles after a core reset, not %0d", ready_edges, READY_EDGES));
        end
        ready_edges = -1;
      end else begin
        ready_edges++;
      end
    end
  end

  always @(posedge core_clk) begin
    // Isolation covers the whole switched reset, at power-up and after a fabric reset
    if (armed && (pwr_off_ack === 1'b1 || pwr_sw_rst_n === 1'b0) && !switched_outputs_zero()) begin
      fail("switched-domain output away from its clamp value while powered off or in the switched reset");
    end
    if (armed && no_traffic && (fetch_req_valid !== 1'b0 || sb_valid !== '0)) begin
      fail("fetch request or state-bus write between power-up and the end of the firmware load");
    end
    if (ready_check && core_rst_n && cmd_ready !== 1'b1) begin
      fail("cmd_ready fell while a stalled bus took a queue's worth of writes");
    end
    if (power_off_countdown == 0) begin
      pwr_off_req <= 1'b1;
    end
    if (power_off_countdown >= 0) begin
      power_off_countdown--;
    end
  end

  // pwr_sw_rst_n rises on the 19th fabric_clk edge from the first one that
  // samples fabric_rst_n and the rail good high and the request low, which is
  // the 16-cycle hold behind the two-flop synchronizer. The count is of the
  // edges that still see it low, and restarts if the rail or the request changes.
  localparam int RESTORED_EDGES = 19;
  int restored_cycles = 0;

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      restored_cycles = 0;
    end else if (pwr_sw_rst_n === 1'b0) begin
      restored_cycles = pwr_rail_good && !pwr_off_req ? restored_cycles + 1 : 0;
    end else begin
      if (verbose && restored_cycles > 0) begin
        $display("%0.3f ns: switched reset released %0d fabric cycles after the rail was restored", $realtime, restored_cycles);
      end
      if (armed && restored_cycles > 0 && restored_cycles != RESTORED_EDGES) begin
        fail($sformatf("switched reset released after %0d fabric edges with the rail restored, not %0d",
                       restored_cycles, RESTORED_EDGES));
      end
      restored_cycles = 0;
    end
  end

  // A core-side output may only rise on a core_clk edge
  logic [11:0] core_outputs_before = '0;
  always @(cmd_ready or fetch_req_valid or sb_valid) begin
    logic [11:0] now;
    now = {cmd_ready === 1'b1, fetch_req_valid === 1'b1, sb_valid};
    if (armed && (now & ~core_outputs_before) != '0 && $realtime != last_core_edge) begin
      fail($sformatf("core output rose at %0.3f ns, away from the core_clk edge at %0.3f ns", $realtime, last_core_edge));
    end
    core_outputs_before = now;
  end

  always @(pwr_off_ack or pwr_wake_req or pwr_sw_rst_n or pwr_off_req or pwr_rail_good or core_rst_n or fabric_rst_n) begin
    if (verbose) begin
      $display("%0.3f ns: core_rst_n %b fabric_rst_n %b pwr_off_req %b pwr_rail_good %b pwr_off_ack %b pwr_wake_req %b pwr_sw_rst_n %b, %0d writes seen",
               $realtime, core_rst_n, fabric_rst_n, pwr_off_req, pwr_rail_good, pwr_off_ack, pwr_wake_req, pwr_sw_rst_n, writes_seen);
    end
  end

  always @(posedge pwr_off_ack) begin
    if (armed && expect_no_ack) begin
      fail("power-off acknowledged while the core had work or a stream error, or after the request was withdrawn");
    end
    if (armed && ack_after_writes && writes_seen < write_count) begin
      fail($sformatf("power-off acknowledged with %0d of %0d writes out, while an opcode packet was running", writes_seen, write_count));
    end
    no_traffic = 1'b1;
  end

  // AHB-Lite master

  typedef struct packed {
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [15:0] addr;
    logic [31:0] data;
  } ahb_op_t;

  ahb_op_t ahb_queue [$];
  int      ahb_pushed = 0;
  int      ahb_completed = 0;
  bit      ahb_response [0:255];
  longint  ahb_start_cycle [0:255];
  longint  ahb_end_cycle [0:255];
  logic [31:0] ahb_read_data [0:255];
  bit      ahb_address_valid = 1'b0;
  int      ahb_address_seq = 0;
  ahb_op_t ahb_address_op;
  bit      ahb_data_valid = 1'b0;
  int      ahb_data_seq = 0;
  int      ahb_epoch = 0;

  // The master drives its first address phase on the releasing edge
  always @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n && !fabric_releasing) begin
      ahb_hsel <= 1'b0;
      ahb_htrans <= HTRANS_IDLE;
      ahb_address_valid = 1'b0;
      ahb_data_valid = 1'b0;
      if (ahb_queue.size() > 0 || ahb_completed != ahb_pushed) begin
        ahb_queue.delete();
        ahb_completed = ahb_pushed;
        ahb_address_seq = ahb_pushed;
        ahb_epoch++;
      end
    end else if (ahb_hreadyout === 1'b1) begin
      if (ahb_data_valid) begin
        if (verbose) begin
          $display("%0.3f ns: AHB transfer %0d ends %s 0x%08x", $realtime, ahb_data_seq, ahb_hresp ? "ERROR" : "OKAY", ahb_hrdata);
        end
        ahb_response[ahb_data_seq[7:0]] = ahb_hresp;
        ahb_end_cycle[ahb_data_seq[7:0]] = fabric_cycle;
        ahb_read_data[ahb_data_seq[7:0]] = ahb_hrdata;
        ahb_completed++;
      end
      if (ahb_address_valid) begin
        ahb_start_cycle[ahb_address_seq[7:0]] = fabric_cycle;
      end
      ahb_data_valid = ahb_address_valid;
      ahb_data_seq = ahb_address_seq;
      ahb_hwdata <= ahb_address_valid && ahb_address_op.write ? ahb_address_op.data : $urandom;
      if (ahb_queue.size() > 0) begin
        ahb_address_op = ahb_queue.pop_front();
        if (verbose) begin
          $display("%0.3f ns: AHB address phase trans %0d write %0d size %0d addr 0x%04x", $realtime,
                   ahb_address_op.trans, ahb_address_op.write, ahb_address_op.size, ahb_address_op.addr);
        end
        ahb_address_valid = 1'b1;
        ahb_address_seq = ahb_address_seq + 1;
        ahb_hsel <= 1'b1;
        ahb_htrans <= ahb_address_op.trans;
        ahb_hwrite <= ahb_address_op.write;
        ahb_hsize <= ahb_address_op.size;
        ahb_haddr <= ahb_address_op.addr;
      end else begin
        ahb_address_valid = 1'b0;
        ahb_hsel <= 1'b0;
        ahb_htrans <= HTRANS_IDLE;
        ahb_haddr <= 16'($urandom);
        ahb_hwrite <= 1'($urandom);
      end
    end
  end

  // Push one transfer; returns its sequence number
  function automatic int ahb_push(input logic [1:0] trans, input bit write, input logic [15:0] addr,
                                  input logic [31:0] data, input logic [2:0] size = 3'd2);
    ahb_op_t op;
    op.trans = trans;
    op.write = write;
    op.size = size;
    op.addr = addr;
    op.data = data;
    if (write && trans == HTRANS_NONSEQ && addr >= ADDR_CREDIT_LIMIT && addr < ADDR_CREDIT_LIMIT + 16'd40) begin
      int b;
      b = int'((addr - ADDR_CREDIT_LIMIT) >> 2);
      target[b] = int'(data[5:0]);
      if (target[b] > ceiling[b]) begin
        ceiling[b] = target[b];
      end
    end
    ahb_queue.push_back(op);
    ahb_pushed++;
    return ahb_pushed;
  endfunction

  // Wait until transfer seq has ended; returns 0 when a fabric reset dropped it
  task automatic ahb_wait(input int seq, output bit ended);
    int epoch = ahb_epoch;
    int cycles = 0;
    while (ahb_completed < seq) begin
      @(posedge fabric_clk);
      if (ahb_epoch != epoch) begin
        ended = 1'b0;
        return;
      end
      cycles++;
      if (cycles > 2000) begin
        fail($sformatf("AHB transfer %0d never ended", seq));
      end
    end
    ended = 1'b1;
  endtask

  task automatic ahb_access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                            output bit response, output logic [31:0] read_data);
    int seq;
    bit ended;
    seq = ahb_push(HTRANS_NONSEQ, write, addr, data);
    ahb_wait(seq, ended);
    response = ended ? ahb_response[seq[7:0]] : 1'b1;
    read_data = ahb_read_data[seq[7:0]];
  endtask

  task automatic ahb_write(input logic [15:0] addr, input logic [31:0] data, input int expect_response = 0);
    bit response;
    logic [31:0] unused;
    ahb_access(1'b1, addr, data, response, unused);
    if (expect_response != 2 && response != expect_response[0]) begin
      fail($sformatf("AHB write 0x%04x = 0x%08x ended with %s", addr, data, response ? "ERROR" : "OKAY"));
    end
    // A new credit limit holds from the next write sent
    if (addr >= ADDR_CREDIT_LIMIT && addr < ADDR_CREDIT_LIMIT + 16'd40) begin
      int b;
      b = int'((addr - ADDR_CREDIT_LIMIT) >> 2);
      wait_core(2);
      ceiling[b] = target[b];
    end
  endtask

  task automatic ahb_read_check(input logic [15:0] addr, input logic [31:0] expected,
                                input logic [31:0] mask = 32'hFFFF_FFFF, input int expect_response = 0);
    bit response;
    logic [31:0] value;
    ahb_access(1'b0, addr, 32'h0, response, value);
    if (verbose) begin
      $display("%0.3f ns: read 0x%04x %s 0x%08x", $realtime, addr, response ? "ERROR" : "OKAY", value);
    end
    if (expect_response != 2 && response != expect_response[0]) begin
      fail($sformatf("AHB read 0x%04x ended with %s", addr, response ? "ERROR" : "OKAY"));
    end else if (!response && expect_response == 0 && (value & mask) != (expected & mask)) begin
      fail($sformatf("AHB read 0x%04x: seen 0x%08x, expected 0x%08x under mask 0x%08x", addr, value, expected, mask));
    end
  endtask

  // AHB-Lite protocol monitor

  bit mon_data_phase = 1'b0;
  bit mon_data_transfer = 1'b0;
  bit mon_data_always_on = 1'b0;
  bit mon_data_after_write = 1'b0;
  bit mon_data_write = 1'b0;
  bit mon_error_first = 1'b0;
  int mon_waits = 0;

  // Switched data phases. The bridge time-out's ERROR takes the 34th and
  // 35th cycles of the data phase, so a switched transfer that reaches 34
  // wait cycles has met it. Only the time-out sequence allows that, one
  // time-out for each transfer that it times out on purpose.
  localparam int TIMEOUT_WAITS = 34;
  bit          mon_data_switched = 1'b0;
  logic [15:0] mon_data_address = '0;
  int          mon_cycles = 0;
  int          mon_error_cycle = 0;
  bit          timeout_sequence = 1'b0;
  int          timeouts_allowed = 0;
  int          timeouts_seen = 0;
  int          switched_cycles = 0;
  int          switched_error_cycle = 0;
  int          switched_longest = 0;

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      mon_data_phase = 1'b0;
      mon_error_first = 1'b0;
      mon_waits = 0;
      mon_data_switched = 1'b0;
      mon_cycles = 0;
      mon_error_cycle = 0;
    end else if (armed) begin
      if (ahb_hreadyout !== 1'b0 && ahb_hreadyout !== 1'b1) begin
        fail("ahb_hreadyout unknown");
      end
      if (!mon_data_phase) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
          fail("AHB slave not ready with OKAY outside a data phase");
        end
      end else begin
        if (mon_error_first && !(ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1)) begin
          fail("AHB ERROR response not completed in its second cycle");
        end
        if (!mon_data_transfer && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
          fail("IDLE or BUSY transfer not answered with a zero-wait OKAY");
        end
        if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1 && !mon_error_first) begin
          fail("AHB ERROR response of one cycle");
        end
        mon_cycles++;
        if (ahb_hresp === 1'b1 && mon_error_cycle == 0) begin
          mon_error_cycle = mon_cycles;
        end
        if (ahb_hreadyout === 1'b0) begin
          mon_waits++;
          if (mon_data_switched && mon_waits == TIMEOUT_WAITS) begin
            timeouts_seen++;
            if (timeout_sequence && timeouts_allowed > 0) begin
              timeouts_allowed--;
            end else begin
              fail($sformatf("switched transfer to 0x%04x met the bridge time-out: %0d wait cycles%0s", mon_data_address,
                             mon_waits, timeout_sequence ? ", more than the time-out sequence caused" : ""));
            end
          end
          if (mon_data_always_on && ahb_hresp === 1'b0 && mon_waits > (mon_data_after_write ? 1 : 0)) begin
            fail("always-on register access with more wait states than allowed");
          end
          if (mon_waits > 1000) begin
            fail("AHB transfer stalled for 1000 fabric cycles");
          end
        end
      end
      mon_error_first = mon_data_phase && ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0;
      if (ahb_hreadyout === 1'b1) begin
        if (mon_data_phase && mon_data_switched) begin
          switched_cycles = mon_cycles;
          switched_error_cycle = mon_error_cycle;
          if (!timeout_sequence && mon_cycles > switched_longest) begin
            switched_longest = mon_cycles;
          end
        end
        mon_data_switched = ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_haddr[15:12] != 4'd0;
        mon_data_address = ahb_haddr;
        mon_cycles = 0;
        mon_error_cycle = 0;
        mon_data_after_write = mon_data_phase && mon_data_transfer && mon_data_write;
        mon_data_phase = ahb_hsel === 1'b1;
        mon_data_transfer = ahb_htrans[1] === 1'b1;
        mon_data_write = ahb_hwrite === 1'b1;
        mon_data_always_on = ahb_haddr < 16'h0024 && ahb_hsize == 3'd2 && ahb_haddr[1:0] == 2'b00 && ahb_htrans[1];
        mon_waits = 0;
      end
    end
  end

  // Waits

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_fabric(input int cycles);
    repeat (cycles) @(posedge fabric_clk);
  endtask

  // Registers that tell where a stuck case stopped
  task automatic report_state();
    logic [15:0] addresses [0:6] = '{16'h0004, 16'h0008, 16'h000C, 16'h0018, 16'h100C, 16'h1014, 16'h0014};
    string names [0:6] = '{"CTRL", "POWER_STATUS", "IRQ_STATUS", "DOORBELL_STATUS", "RING_RPTR", "CORE_STATUS", "DOORBELL"};
    for (int k = 0; k < 7; k++) begin
      bit response;
      logic [31:0] value;
      ahb_access(1'b0, addresses[k], 32'h0, response, value);
      $display("  %s %s 0x%08x", names[k], response ? "ERROR" : "OKAY", value);
    end
    $display("  cmd_ready %b fetch_req_valid %b fetch_req_ready %b cmd_valid %b", cmd_ready, fetch_req_valid, fetch_req_ready, cmd_valid);
  endtask

  // Wait for the writes and fetch requests expected so far, then a quiet time
  task automatic wait_done(input int writes, input int fetches, input int quiet, input int timeout);
    int cycles = 0;
    while ((writes_seen < writes || fetches_seen < fetches) && !abort_case) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > timeout) begin
        string missing;
        missing = "";
        for (int b = 0; b < 10; b++) begin
          if (bus_next[b] != -1) begin
            missing = {missing, $sformatf(" bus %0d at expected write %0d", b, bus_next[b])};
          end
        end
        report_state();
        fail($sformatf("case %s stuck: %0d of %0d writes and %0d of %0d fetch requests seen;%s",
                       case_name, writes_seen, writes, fetches_seen, fetches, missing));
      end
    end
    wait_core(quiet);
  endtask

  // Script interpreter; returns at a section mark or at the end

  task automatic load_firmware();
    if (firmware_rows == 0) begin
      fail("no firmware image in fw/firmware.hex");
    end
    ahb_write(ADDR_CTRL, 32'h1);
    for (int r = 0; r < firmware_rows; r++) begin
      ahb_write(16'h2000 + 16'(8 * r), firmware[r][31:0]);
      ahb_write(16'h2000 + 16'(8 * r) + 16'h4, firmware[r][63:32]);
    end
    no_traffic = 1'b0;
  endtask

  task automatic interpret_script();
    while (!script_ended && !abort_case && !finished) begin
      logic [127:0] line;
      logic [7:0] op;
      int a;
      logic [31:0] b;
      logic [31:0] c;
      logic [31:0] d;
      line = script[script_pc];
      op = line[127:120];
      a = int'(line[119:96]);
      b = line[95:64];
      c = line[63:32];
      d = line[31:0];
      script_pc++;
      case (op)
        OP_END: begin
          script_ended = 1'b1;
        end
        OP_WRITE: ahb_write(16'(a), b, int'(c));
        OP_READ: ahb_read_check(16'(a), b, c, int'(d));
        OP_POLL: begin
          bit response;
          logic [31:0] value;
          int tries;
          tries = 0;
          do begin
            ahb_access(1'b0, 16'(a), 32'h0, response, value);
            tries++;
            if (tries > int'(d)) begin
              fail($sformatf("polling 0x%04x for 0x%08x under 0x%08x: last read 0x%08x", a, b, c, value));
            end
          end while (response || (value & c) != b);
        end
        OP_LOAD_FW: load_firmware();
        OP_WAIT_WRITES: begin
          int cycles;
          cycles = 0;
          while (writes_seen < int'(b) && !abort_case) begin
            @(posedge core_clk);
            cycles++;
            if (cycles > int'(c)) begin
              report_state();
              fail($sformatf("case %s: waited for %0d writes, saw %0d", case_name, b, writes_seen));
            end
          end
        end
        OP_HOLD: begin
          int count;
          count = writes_seen;
          repeat (int'(b)) begin
            @(posedge core_clk);
            if (writes_seen != count && !abort_case) begin
              fail($sformatf("case %s: write %0d left while the stream should be held", case_name, writes_seen));
            end
          end
        end
        OP_PULSE: begin
          pulse_request[a[3:0]] += int'(b);
          while (pulse_request[a[3:0]] > 0) begin
            @(posedge core_clk);
          end
          wait_core(4);
        end
        OP_WAIT_DONE: wait_done(int'(d), a, int'(b), int'(c));
        OP_FETCH_MODE: begin
          fetch_ready_mode = a;
          fetch_latency = int'(b);
          fetch_gap = int'(c);
          fetch_hold = int'(d);
        end
        OP_CONSUMER: begin
          for (int bus = 0; bus < 10; bus++) begin
            if (a == 255 || a == bus) begin
              consumer_mode[bus] = int'(b);
              consumer_latency[bus] = int'(c);
            end
          end
        end
        OP_IRQ: begin
          int cycles;
          cycles = 0;
          while (ahb_irq !== a[0]) begin
            @(posedge fabric_clk);
            cycles++;
            if (cycles > 40) begin
              fail($sformatf("case %s: ahb_irq not %0d", case_name, a));
            end
          end
        end
        OP_SECTION: return;
        OP_MEASURE: begin
          measure_from = int'(b);
          measure_to = int'(c);
        end
        OP_POWER_WINDOW: begin
          power_holds_expected = a;
          power_from = int'(b);
          power_to = int'(c);
          power_changes_expected = int'(d);
          power_from_cycle = 0;
          power_to_cycle = 0;
          power_held_cycles = 0;
          power_holds = 0;
          power_changes = 0;
          power_held_before = 1'b0;
        end
        OP_READY_CHECK: begin
          @(posedge core_clk);
          ready_check = a[0];
        end
        OP_LATENCY: begin
          check_latency = a[0];
          if (!a[0]) begin
            $display("FIGURE write_latency_cycles %0d", worst_latency);
            $display("first write latency %0d cycles at best", best_latency);
            if (worst_latency > 9) begin
              fail($sformatf("a write of a beat on an idle path left %0d cycles after the beat", worst_latency));
            end
          end
        end
        OP_SPURIOUS_CREDIT: spurious[a] += int'(b);
        OP_ACTIVITY: activity = a[0];
        OP_ARM_POWER_OFF: power_off_armed = 1'b1;
        OP_WAIT_FETCH_IDLE: begin
          int cycles;
          cycles = 0;
          while (!fetch_idle()) begin
            @(posedge core_clk);
            cycles++;
            if (cycles > 20000) begin
              fail("fetch unit never drained");
            end
          end
          wait_core(8);
        end
        OP_RESUME_RING: begin
          bit response;
          logic [31:0] value;
          ahb_access(1'b0, ADDR_DOORBELL_STATUS, 32'h0, response, value);
          ahb_write(ADDR_RING_RPTR, value[0] ? b : c);
        end
        OP_POKE: memory[b[15:0]] = c;
        OP_STALL_SEEN: begin
          if (a[0] && stalled_beats == 0) begin
            fail($sformatf("case %s: the stream buffer never filled, cmd_ready stayed high", case_name));
          end
          stalled_beats = 0;
        end
        OP_DEPTH: begin
          if (a != QUEUE_DEPTH) begin
            fail($sformatf("case %s was generated for QUEUE_DEPTH %0d, the RTL has %0d; rerun the generator", case_name, a, QUEUE_DEPTH));
          end
        end
        default: fail($sformatf("case %s: unknown script operation 0x%02x", case_name, op));
      endcase
    end
  endtask

  task automatic finish_case();
    if (!abort_case && !case_complete()) begin
      fail($sformatf("case %s ended with %0d of %0d writes and %0d of %0d fetch requests seen",
                     case_name, writes_seen, write_count, fetches_seen, fetch_count));
    end
    if (measure_to > 0) begin
      longint cycles;
      longint rate;
      cycles = measure_to_cycle - measure_from_cycle;
      rate = cycles > 0 ? (longint'(measure_to - measure_from) * 1000) / cycles : 0;
      $display("FIGURE writes_per_kcycle %0d", rate);
      $display("FIGURE steady_from_ns %0d", longint'(measure_from_ns));
      $display("FIGURE steady_to_ns %0d", longint'(measure_to_ns));
      $display("steady state: %0d writes in %0d cycles", measure_to - measure_from, cycles);
      measure_to = -1;
      if (rate < 1000) begin
        fail($sformatf("sustained range writes at %0d writes per 1000 cycles", rate));
      end
    end
    if (power_to > 0) begin
      longint cycles;
      cycles = power_to_cycle - power_from_cycle;
      $display("FIGURE power_from_ns %0d", longint'($floor(power_from_ns)));
      $display("FIGURE power_to_ns %0d", longint'($ceil(power_to_ns)));
      $display("FIGURE power_writes_per_kcycle %0d", cycles > 0 ? (longint'(power_to - power_from) * 1000) / cycles : 0);
      $display("FIGURE power_held_cycles %0d", power_held_cycles);
      $display("FIGURE power_holds %0d", power_holds);
      $display("FIGURE power_context_changes %0d", power_changes);
      $display("power window: %0d writes in %0d cycles, no write in %0d of them", power_to - power_from, cycles, power_held_cycles);
      power_to = -1;
      power_from = -1;
      // Each run of cycles with no write is the decoder held behind opcode
      // packets, and each context change a SET_CONTEXT that the firmware ran
      if (power_from_cycle == 0 || cycles <= 0) begin
        fail("power window: its first or last write was never seen");
      end else if (power_holds == 0) begin
        fail("power window: no opcode packet held the stream, so the engine never ran in it");
      end else if (power_holds != power_holds_expected || power_changes != power_changes_expected) begin
        fail($sformatf("power window: %0d holds and %0d context changes, expected %0d and %0d",
                       power_holds, power_changes, power_holds_expected, power_changes_expected));
      end
    end
    case_active = 1'b0;
  endtask

  // One process interprets every script, so its code is built once
  bit script_start = 1'b0;
  bit script_busy = 1'b0;

  initial begin
    forever begin
      @(posedge core_clk);
      if (script_start) begin
        script_start = 1'b0;
        interpret_script();
        script_busy = 1'b0;
      end
    end
  end

  task automatic run_in_background();
    script_busy = 1'b1;
    script_start = 1'b1;
  endtask

  task automatic wait_background();
    while (script_busy) begin
      @(posedge core_clk);
    end
  endtask

  // Run a case's script up to its next section mark
  task automatic run_script();
    run_in_background();
    wait_background();
  endtask

  task automatic run_case(input string name);
    load_case(name);
    while (!script_ended && !abort_case) begin
      run_script();
    end
    finish_case();
  endtask

  // Resets and power

  // Resets assert at once and release on an edge of their own clock
  task automatic core_reset(input real length_ns);
    // Off the clock edge, so the edge that counts as the reset's first is unambiguous
    #0.05;
    core_rst_n = 1'b0;
    #(length_ns);
    @(posedge core_clk);
    core_rst_n <= 1'b1;
  endtask

  task automatic release_fabric_reset();
    @(negedge fabric_clk);
    fabric_releasing = 1'b1;
    @(posedge fabric_clk);
    fabric_rst_n <= 1'b1;
    #0.01;
    fabric_releasing = 1'b0;
  endtask

  task automatic fabric_reset(input real length_ns);
    #0.05;
    fabric_rst_n = 1'b0;
    pwr_off_req = 1'b0;
    no_traffic = 1'b1;
    #(length_ns - 1.25);
    release_fabric_reset();
  endtask

  // Shortest reset lengths the interface allows
  function automatic real core_reset_minimum();
    real cycles = 4.0 * core_period_ns;
    return cycles > 7.5 ? cycles : 7.5;
  endfunction

  task automatic start_clean();
    fabric_rst_n = 1'b0;
    core_rst_n = 1'b0;
    pwr_off_req = 1'b0;
    pwr_rail_good = 1'b1;
    wait_fabric(4);
    armed = 1'b1;
    wait_fabric(5);
    release_fabric_reset();
    wait_fabric(2);
    @(posedge core_clk);
    core_rst_n <= 1'b1;
  endtask

  task automatic wait_ack(input bit level, input int timeout);
    int cycles = 0;
    while (pwr_off_ack !== level) begin
      @(posedge fabric_clk);
      cycles++;
      if (cycles > timeout) begin
        fail($sformatf("pwr_off_ack never went to %0d", level));
      end
    end
  endtask

  // Finish a power-off that pwr_off_req has started: rail off, rail on, release
  task automatic complete_power_cycle(input int off_cycles);
    int cycles;
    wait_ack(1'b1, 40000);
    @(posedge fabric_clk);
    pwr_rail_good <= 1'b0;

    // Off: isolated, in the switched reset, halted, switched addresses refused.
    // Core idle reads 1 and core ready 0 through their clamps, once the
    // status has passed its synchronizer.
    wait_fabric(4);
    ahb_read_check(ADDR_POWER_STATUS, 32'h5A, 32'h7F);
    ahb_read_check(ADDR_CTRL, 32'h1);
    ahb_read_check(ADDR_MAP, 32'h0, 32'h0, 1);
    for (int k = 0; k < off_cycles; k++) begin
      @(posedge fabric_clk);
      if (pwr_wake_req === 1'b1 && k > 4) begin
        break;
      end
    end
    // Rail and request change just after the edge, so the next edge is the
    // first to sample them in every simulator and coverage build
    #0.05;
    pwr_rail_good = 1'b1;
    wait_fabric(3);
    #0.05;
    pwr_off_req = 1'b0;

    // A switched access in the first cycle after the switched reset ends
    cycles = 0;
    while (pwr_sw_rst_n !== 1'b1) begin
      @(posedge fabric_clk);
      cycles++;
      if (cycles > 200) begin
        fail("switched reset never released after the rail came back");
      end
    end
    ahb_read_check(ADDR_MAP, 32'h0, 32'h0, 1);
    ahb_read_check(ADDR_ID, ID_VALUE);
    wait_ack(1'b0, 4000);
    wait_fabric(2);
    if (pwr_wake_req !== 1'b0) begin
      fail("pwr_wake_req still high with the domain on again");
    end
  endtask

  task automatic power_cycle();
    @(posedge fabric_clk);
    pwr_off_req <= 1'b1;
    complete_power_cycle(40);
  endtask

  // AHB-Lite run

  task automatic ahb_tests();
    int first;
    bit ended;
    logic [31:0] expected [0:15];

    // Back-to-back always-on reads and writes with idle cycles between groups
    first = ahb_push(HTRANS_NONSEQ, 1'b0, ADDR_ID, 32'h0);
    void'(ahb_push(HTRANS_NONSEQ, 1'b0, ADDR_CTRL, 32'h0));
    void'(ahb_push(HTRANS_NONSEQ, 1'b0, ADDR_IRQ_ENABLE, 32'h0));
    void'(ahb_push(HTRANS_IDLE, 1'b0, ADDR_ID, 32'h0));
    void'(ahb_push(HTRANS_NONSEQ, 1'b1, ADDR_IRQ_ENABLE, 32'h5));
    void'(ahb_push(HTRANS_NONSEQ, 1'b0, ADDR_IRQ_ENABLE, 32'h0));
    void'(ahb_push(HTRANS_NONSEQ, 1'b1, ADDR_IRQ_ENABLE, 32'h3));
    void'(ahb_push(HTRANS_NONSEQ, 1'b1, ADDR_IRQ_ENABLE, 32'h6));
    void'(ahb_push(HTRANS_NONSEQ, 1'b0, ADDR_IRQ_ENABLE, 32'h0));
    void'(ahb_push(HTRANS_BUSY, 1'b0, ADDR_CTRL, 32'h0));
    void'(ahb_push(HTRANS_NONSEQ, 1'b0, ADDR_DOORBELL_STATUS, 32'h0));
    void'(ahb_push(HTRANS_IDLE, 1'b1, ADDR_CTRL, 32'h0));
    void'(ahb_push(HTRANS_IDLE, 1'b0, ADDR_CTRL, 32'h0));
    void'(ahb_push(HTRANS_NONSEQ, 1'b0, ADDR_ID, 32'h0));
    ahb_wait(first + 13, ended);
    expected[0] = ID_VALUE;
    expected[1] = 32'h0;
    expected[2] = 32'h7;
    expected[5] = 32'h5;
    expected[8] = 32'h6;
    expected[10] = 32'h0;
    expected[13] = ID_VALUE;
    foreach (expected[k]) begin
      if (k inside {0, 1, 2, 5, 8, 10, 13}) begin
        if (ahb_response[(first + k) % 256] || ahb_read_data[(first + k) % 256] != expected[k]) begin
          fail($sformatf("back-to-back always-on transfer %0d: %s 0x%08x, expected OKAY 0x%08x", k,
                         ahb_response[(first + k) % 256] ? "ERROR" : "OKAY", ahb_read_data[(first + k) % 256], expected[k]));
        end
      end
    end

    // Back-to-back switched writes and reads, including a read right after its write
    first = ahb_push(HTRANS_NONSEQ, 1'b1, ADDR_MAP + 16'd80, 32'h8912_3400);
    void'(ahb_push(HTRANS_NONSEQ, 1'b0, ADDR_MAP + 16'd80, 32'h0));
    void'(ahb_push(HTRANS_NONSEQ, 1'b1, ADDR_MAP + 16'd84, 32'h8345_6789));
    void'(ahb_push(HTRANS_NONSEQ, 1'b1, ADDR_MAP + 16'd88, 32'h0000_0000));
    void'(ahb_push(HTRANS_NONSEQ, 1'b0, ADDR_MAP + 16'd84, 32'h0));
    void'(ahb_push(HTRANS_IDLE, 1'b0, ADDR_MAP, 32'h0));
    void'(ahb_push(HTRANS_NONSEQ, 1'b0, ADDR_IRQ_ENABLE, 32'h0));
    void'(ahb_push(HTRANS_NONSEQ, 1'b0, ADDR_MAP + 16'd88, 32'h0));
    void'(ahb_push(HTRANS_NONSEQ, 1'b1, 16'h1000, 32'h1234_5678));
    void'(ahb_push(HTRANS_NONSEQ, 1'b0, 16'h1000, 32'h0));
    ahb_wait(first + 9, ended);
    expected[1] = 32'h8912_3400;
    expected[4] = 32'h8345_6789;
    expected[6] = 32'h6;
    expected[7] = 32'h0;
    expected[9] = 32'h1234_5678;
    for (int k = 0; k < 10; k++) begin
      if (ahb_response[(first + k) % 256]) begin
        fail($sformatf("back-to-back switched transfer %0d ended with ERROR", k));
      end
      if (k inside {1, 4, 6, 7, 9} && ahb_read_data[(first + k) % 256] != expected[k]) begin
        fail($sformatf("back-to-back switched read %0d: 0x%08x, expected 0x%08x", k, ahb_read_data[(first + k) % 256], expected[k]));
      end
    end

    // Transfers that must end with ERROR, each followed at once by a good read
    first = ahb_push(HTRANS_NONSEQ, 1'b0, ADDR_ID, 32'h0, 3'd0);
    void'(ahb_push(HTRANS_NONSEQ, 1'b0, ADDR_ID, 32'h0));
    void'(ahb_push(HTRANS_NONSEQ, 1'b1, ADDR_IRQ_ENABLE, 32'h1, 3'd1));
    void'(ahb_push(HTRANS_NONSEQ, 1'b0, 16'h0006, 32'h0));
    void'(ahb_push(HTRANS_NONSEQ, 1'b0, 16'h0040, 32'h0));
    void'(ahb_push(HTRANS_NONSEQ, 1'b0, 16'h1020, 32'h0));
    void'(ahb_push(HTRANS_NONSEQ, 1'b0, 16'hC000, 32'h0));
    void'(ahb_push(HTRANS_NONSEQ, 1'b1, 16'h2000, 32'h0000_0013));
    void'(ahb_push(HTRANS_NONSEQ, 1'b0, 16'h4000, 32'h0));
    void'(ahb_push(HTRANS_NONSEQ, 1'b0, ADDR_IRQ_ENABLE, 32'h0));
    ahb_wait(first + 9, ended);
    for (int k = 0; k < 10; k++) begin
      bit error_expected;
      error_expected = k != 1 && k != 9;
      if (ahb_response[(first + k) % 256] != error_expected) begin
        fail($sformatf("AHB check transfer %0d ended with %s", k, ahb_response[(first + k) % 256] ? "ERROR" : "OKAY"));
      end
    end
    if (ahb_read_data[(first + 1) % 256] != ID_VALUE || ahb_read_data[(first + 9) % 256] != 32'h6) begin
      fail("read after an ERROR response returned the wrong value");
    end

    // The refused firmware write left the row as loaded; scratch works while halted
    ahb_write(ADDR_CTRL, 32'h1);
    ahb_read_check(16'h2000, firmware[0][31:0]);
    ahb_read_check(16'h2004, firmware[0][63:32]);
    ahb_read_check(16'h2000 + 16'(8 * (firmware_rows - 1)) + 16'h4, firmware[firmware_rows - 1][63:32]);
    // A high-word write stores the row with the low word staged last, even for another row
    ahb_write(16'h2000 + 16'(8 * 1020), 32'h1111_2222);
    ahb_write(16'h2000 + 16'(8 * 1020) + 16'h4, 32'h3333_4444);
    ahb_write(16'h2000 + 16'(8 * 1021) + 16'h4, 32'h5555_6666);
    ahb_read_check(16'h2000 + 16'(8 * 1020), 32'h1111_2222);
    ahb_read_check(16'h2000 + 16'(8 * 1020) + 16'h4, 32'h3333_4444);
    ahb_read_check(16'h2000 + 16'(8 * 1021), 32'h1111_2222);
    ahb_read_check(16'h2000 + 16'(8 * 1021) + 16'h4, 32'h5555_6666);
    ahb_write(16'h47FC, 32'h5A5A_0FF0);
    ahb_write(16'h4000, 32'hA5A5_F00F);
    ahb_read_check(16'h47FC, 32'h5A5A_0FF0);
    ahb_read_check(16'h4000, 32'hA5A5_F00F);

    // The engine restarts at PC 0 and runs nothing left on a firmware read
    // port while halted. Row 255 of bank 0 holds sw zero, -2000(zero), a store
    // to the engine's ERROR register, and is the last row read before the
    // release, so ENGINE_ERROR must stay clear.
    ahb_write(16'h27F8, 32'h8200_2823);
    ahb_write(16'h27FC, 32'h0000_0013);
    ahb_read_check(16'h27F8, 32'h8200_2823);
    ahb_write(ADDR_CTRL, 32'h0);
    wait_fabric(16);
    ahb_read_check(ADDR_IRQ_STATUS, 32'h0);

    // Writes to read-only registers are ignored, write-only registers read 0
    ahb_write(ADDR_ID, 32'h1234_5678);
    ahb_read_check(ADDR_ID, ID_VALUE);
    ahb_write(16'h000C, 32'h0);
    ahb_read_check(ADDR_CORE_CONTROL, 32'h0);
    ahb_write(ADDR_DOORBELL_STATUS, 32'h1);
    ahb_read_check(ADDR_DOORBELL_STATUS, 32'h0);
  endtask

  // Streams written by the bench itself

  // After a run's own cases, the bench puts packets straight into the memory
  // image on a ring of its own and expects each doorbell to fetch all of
  // them as one request of the open stream. Every write goes to DIRECT_BUS.
  localparam int DIRECT_RING = 32768;
  localparam int DIRECT_RING_DWORDS = 4096;
  localparam logic [45:0] DIRECT_RING_ADDRESS = MEMORY_BASE + 46'(DIRECT_RING);
  localparam int DIRECT_BUS = 6;

  int  direct_rptr = 0;
  int  direct_wptr = 0;
  bit  direct_tag_known = 1'b0;

  // Cycles of two writes, by number in the case. Sampled on the falling edge,
  // once the consumers have counted the writes of the rising one.
  int     span_first = -1;
  int     span_last = -1;
  longint span_first_cycle = -1;
  longint span_last_cycle = -1;

  always @(negedge core_clk) begin
    if (span_first > 0 && span_first_cycle < 0 && writes_seen >= span_first) begin
      span_first_cycle = core_cycle;
    end
    if (span_last > 0 && span_last_cycle < 0 && writes_seen >= span_last) begin
      span_last_cycle = core_cycle;
    end
  end

  function automatic void span_watch(input int first, input int last);
    span_first = first;
    span_last = last;
    span_first_cycle = -1;
    span_last_cycle = -1;
  endfunction

  // Cycles from the first write to the last, both counted, or -1 if either was missed
  function automatic longint span_cycles();
    longint cycles;
    cycles = span_first_cycle >= 0 && span_last_cycle >= 0 ? span_last_cycle - span_first_cycle + 1 : -1;
    span_first = -1;
    span_last = -1;
    return cycles;
  endfunction

  // The engine is halted through a core reset, so the context stays at its
  // reset value of 0 and no firmware has to be loaded. Limits of 63, credits
  // back 1 to 2 cycles after each write and the first beat in the cycle after
  // the request's transfer keep the path fed.
  task automatic direct_bring_up();
    logic [47:0] ring_byte;
    ahb_write(ADDR_CTRL, 32'h1);
    core_reset(20.0);
    wait_core_ready("bench-written stream");

    ring_byte = {DIRECT_RING_ADDRESS, 2'b00};
    ahb_write(ADDR_RING_BASE_LO, ring_byte[31:0]);
    ahb_write(ADDR_RING_BASE_HI, 32'(ring_byte[47:32]));
    ahb_write(ADDR_RING_SIZE, 32'(DIRECT_RING_DWORDS));
    ahb_write(ADDR_MAP, {1'b1, 3'b000, 4'(DIRECT_BUS), 12'hFFF, 12'h000});
    for (int b = 0; b < 10; b++) begin
      ahb_write(ADDR_CREDIT_LIMIT + 16'(4 * b), 32'd63);
      consumer_mode[b] = 1;
      consumer_latency[b] = 2;
    end
    ahb_write(ADDR_RING_CONTROL, 32'h1);

    fetch_ready_mode = 0;
    fetch_latency = 0;
    fetch_gap = 0;
    no_traffic = 1'b0;
    direct_rptr = 0;
    direct_wptr = 0;
    direct_tag_known = 1'b0;
  endtask

  task automatic direct_case_begin(input string name);
    case_name = name;
    write_count = 0;
    fetch_count = 0;
    direct_rptr = direct_wptr;
  endtask

  function automatic void direct_range_write(input logic [11:0] base, input int count);
    if (direct_wptr + count + 1 >= DIRECT_RING_DWORDS) begin
      fail($sformatf("case %s does not fit the bench's ring", case_name));
      return;
    end
    memory[DIRECT_RING + direct_wptr] = {2'b00, 14'(count), 4'h0, base};
    direct_wptr++;
    for (int k = 0; k < count; k++) begin
      logic [31:0] data;
      data = $urandom;
      memory[DIRECT_RING + direct_wptr] = data;
      write_count++;
      expected_write[write_count] = {32'(DIRECT_RING + direct_wptr), 4'(DIRECT_BUS), 4'h0, 12'h000, base + 12'(k), data};
      direct_wptr++;
    end
  endfunction

  // The first request after the reset sets the stream's tag, and later
  // doorbells continue the ring under the same tag
  task automatic direct_case_submit();
    bit tag_from_request;
    tag_from_request = !direct_tag_known;
    link_writes();
    fetch_count = 1;
    expected_fetch[1] = {27'd0, tag_from_request, 2'd0, 20'(direct_wptr - direct_rptr), DIRECT_RING_ADDRESS + 46'(direct_rptr)};
    direct_tag_known = 1'b1;
    writes_seen = 0;
    fetches_seen = 0;
    abort_case = 1'b0;
    case_active = 1'b1;
    ahb_write(ADDR_DOORBELL, 32'(direct_wptr));
    wait_done(write_count, fetch_count, 32, 20000);
    finish_case();
  endtask

  // Short range writes at one write per cycle

  localparam int SHORT_WRITES = 200;

  // A lead range write of lead dwords puts the first one-dword header in slot (lead + 1) % 4
  task automatic one_dword_stream(input int lead, output longint cycles);
    direct_case_begin($sformatf("one-dword range writes behind %0d dwords", lead));
    direct_range_write(12'h400, lead);
    for (int j = 0; j < SHORT_WRITES; j++) begin
      direct_range_write(12'(16 * j + lead), 1);
    end
    span_watch(lead + 1, lead + SHORT_WRITES);
    direct_case_submit();
    cycles = span_cycles();
  endtask

  task automatic short_range_write_tests();
    string slow;
    longint cycles;
    direct_bring_up();

    // One-dword stream from each slot
    slow = "";
    for (int lead = 100; lead <= 103; lead++) begin
      one_dword_stream(lead, cycles);
      $display("one-dword range writes from slot %0d: %0d writes in %0d cycles", (lead + 1) % 4, SHORT_WRITES, cycles);
      if (cycles != SHORT_WRITES) begin
        slow = {slow, $sformatf(", %0d cycles from slot %0d", cycles, (lead + 1) % 4)};
      end
    end
    if (slow != "") begin
      fail($sformatf("%0d one-dword range writes, not one write per cycle%0s", SHORT_WRITES, slow));
      return;
    end

    // 40, 1, 1 and 8 dwords, headers in slots 0, 1, 3 and 1
    direct_case_begin("range writes of 40, 1, 1 and 8 dwords");
    direct_range_write(12'h100, 40);
    direct_range_write(12'h300, 1);
    direct_range_write(12'h310, 1);
    direct_range_write(12'h500, 8);
    span_watch(1, write_count);
    direct_case_submit();
    cycles = span_cycles();
    $display("range writes of 40, 1, 1 and 8 dwords: %0d writes in %0d cycles", write_count, cycles);
    if (cycles != write_count) begin
      fail($sformatf("range writes of 40, 1, 1 and 8 dwords: %0d writes in %0d cycles, not one write per cycle", write_count, cycles));
    end
  endtask

  // Write to the shadow window

  // The window is read-only, so the write must end with OKAY and leave the
  // register as the stream wrote it
  task automatic shadow_window_write_test();
    logic [11:0] register = 12'h222;
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] seen;
    int seq;
    bit ended;
    bit response;
    address = 16'h8000 + {2'b00, register, 2'b00};
    direct_bring_up();
    direct_case_begin("shadow registers for the window write");
    direct_range_write(register - 12'd1, 3);
    value = expected_write[2][31:0];
    direct_case_submit();
    ahb_read_check(address, value);

    seq = ahb_push(HTRANS_NONSEQ, 1'b1, address, ~value);
    ahb_wait(seq, ended);
    if (!ended || ahb_response[seq[7:0]]) begin
      fail($sformatf("AHB write to the read-only shadow window at 0x%04x ended with ERROR after %0d data-phase cycles, not ignored with OKAY",
                     address, ahb_cycles(seq)));
      return;
    end

    ahb_access(1'b0, address, 32'h0, response, seen);
    if (response || seen != value) begin
      fail($sformatf("shadow register 0x%03x after an AHB write of 0x%08x: %s 0x%08x, expected OKAY 0x%08x as before the write",
                     register, ~value, response ? "ERROR" : "OKAY", seen, value));
    end
  endtask

  // Runs

  task automatic run_workload();
    start_clean();
    run_case("workload");
  endtask

  task automatic run_resets_traffic();
    start_clean();

    // Core reset in mid-traffic, consumers and fetch unit with it
    load_case("traffic");
    run_script();
    run_in_background();
    while (writes_seen < 600 && !finished) @(posedge core_clk);
    credit_during_reset = 1'b1;
    @(posedge fabric_clk);
    #0.4;
    core_rst_n = 1'b0;
    abandon_case();
    offer_junk = 1000;
    #(30.0 * core_period_ns);
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    // Credits in the first cycles after the release have nothing to return, and
    // beats offered while cmd_ready is low during the shadow clear are not taken
    for (int b = 0; b < 10; b++) begin
      spurious[b] = 2;
    end
    offer_junk = 200;
    @(posedge core_clk);
    credit_during_reset = 1'b0;
    // First fabric cycle after the release
    ahb_read_check(ADDR_MAP, 32'h0, 32'h0, 1);
    ahb_read_check(ADDR_CTRL, 32'h0);
    ahb_read_check(ADDR_IRQ_ENABLE, 32'h7);
    wait_background();
    run_case("probe");

    // Fabric reset in mid-traffic, from a fresh core
    core_reset(20.0);
    load_case("traffic");
    run_script();
    run_in_background();
    while (writes_seen < 600 && !finished) @(posedge core_clk);
    @(posedge fabric_clk);
    #0.7;
    fabric_rst_n = 1'b0;
    pwr_off_req = 1'b0;
    no_traffic = 1'b1;
    abandon_case();
    wait_fabric(5);
    fork
      release_fabric_reset();
      begin
        @(negedge fabric_clk);
        ahb_read_check(ADDR_ID, ID_VALUE);
      end
    join
    ahb_read_check(ADDR_CTRL, 32'h1);
    ahb_read_check(ADDR_MAP, 32'h0, 32'h0, 1);
    if (pwr_sw_rst_n !== 1'b0) begin
      fail("pwr_sw_rst_n high right after a fabric reset");
    end
    wait_background();
    run_case("probe");
  endtask

  task automatic run_resets_minimum();
    real core_minimum = core_reset_minimum();

    // From the start state, both resets at their shortest together
    fabric_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_fabric(3);
    #0.1;
    fabric_rst_n = 1'b0;
    core_rst_n = 1'b0;
    fork
      core_reset(core_minimum);
      fabric_reset(10.0);
      begin
        @(posedge core_clk);
        armed = 1'b1;
      end
    join
    run_case("probe");

    // Each alone, then together, at their shortest
    @(posedge fabric_clk);
    #0.6;
    core_reset(core_minimum);
    run_case("probe");
    #0.37;
    fabric_reset(10.0);
    run_case("probe");
    #1.1;
    fork
      core_reset(core_minimum);
      fabric_reset(10.0);
    join
    run_case("probe");

    // A core reset in each fabric cycle of a bridge read, and of a bridge write
    for (int write = 0; write < 2; write++) begin
      for (int k = 0; k < 12; k++) begin
        int seq;
        bit ended;
        longint asserted;
        longint overlap;
        run_case("bridge");
        @(posedge fabric_clk);
        seq = ahb_push(HTRANS_NONSEQ, write[0], ADDR_MAP + 16'd12, 32'h8654_3210);
        wait_fabric(k + 1);
        #0.2;
        asserted = fabric_cycle;
        fork
          core_reset(core_minimum);
          ahb_wait(seq, ended);
        join
        // The response of the edge after the assertion may already be on its way
        overlap = ahb_end_cycle[seq[7:0]] - asserted;
        if (verbose) begin
          $display("bridge %s with a core reset %0d cycles in: %s after %0d more cycles", write ? "write" : "read", k,
                   ahb_response[seq[7:0]] ? "ERROR" : "OKAY", overlap);
        end
        if (!ended) begin
          fail("bridge transfer dropped by a core reset");
        end
        if (!write && !ahb_response[seq[7:0]] && ahb_read_data[seq[7:0]] != 32'h8512_3456) begin
          fail($sformatf("read across a core reset ended with OKAY and 0x%08x", ahb_read_data[seq[7:0]]));
        end
        if (!ahb_response[seq[7:0]] && overlap > 2) begin
          fail($sformatf("transfer overlapped by a core reset %0d fabric cycles before its end ended with OKAY", overlap));
        end
      end
    end

    // A fabric reset in each fabric cycle of a bridge read, and of a bridge write
    for (int write = 0; write < 2; write++) begin
      for (int k = 0; k < 12; k++) begin
        run_case("bridge");
        @(posedge fabric_clk);
        void'(ahb_push(HTRANS_NONSEQ, write[0], ADDR_MAP + 16'd12, 32'h8654_3210));
        wait_fabric(k + 1);
        #0.3;
        fabric_reset(10.0);
      end
    end
    run_case("probe");
  endtask

  task automatic run_power_cycle();
    start_clean();

    // Power-off requested in each cycle of a short range write's pipeline
    for (int k = 0; k < 14; k++) begin
      load_case("power_pipeline");
      run_script();
      power_off_delay = k;
      run_script();
      run_script();
      finish_case();
      complete_power_cycle(30);
    end

    // A switched access in each fabric cycle around the commit
    for (int j = 0; j < 10; j++) begin
      bit response;
      logic [31:0] value;
      run_case("bridge");
      @(posedge fabric_clk);
      pwr_off_req <= 1'b1;
      wait_fabric(j);
      ahb_access(1'b0, ADDR_MAP + 16'd12, 32'h0, response, value);
      if (!response && value != 32'h8512_3456) begin
        fail($sformatf("read at the power-off commit ended with OKAY and 0x%08x", value));
      end
      complete_power_cycle(30);
    end

    // A doorbell in each fabric cycle around the commit: served, or woken and served after power-up
    for (int j = 0; j < 10; j++) begin
      load_case("doorbell_commit");
      run_script();
      @(posedge fabric_clk);
      pwr_off_req <= 1'b1;
      wait_fabric(j);
      run_script();
      // A halt clear right behind the doorbell meets the commit; the commit's set wins
      ahb_write(ADDR_CTRL, 32'h0);
      wait_ack(1'b1, 40000);
      wait_fabric(4);
      if (pwr_wake_req !== (fetches_seen == 0)) begin
        fail($sformatf("pwr_wake_req is %0d with %0d requests served before the commit", pwr_wake_req, fetches_seen));
      end
      complete_power_cycle(200);
      run_script();
      run_script();
      finish_case();
      @(posedge fabric_clk);
      core_reset(20.0);
    end

    // The workload again after a power cycle and a firmware reload
    power_cycle();
    run_case("workload");
  endtask

  task automatic run_power_handshake();
    start_clean();

    // An opcode packet running when pwr_off_req rises is finished first
    load_case("fence_power");
    run_script();
    @(posedge fabric_clk);
    pwr_off_req <= 1'b1;
    ack_after_writes = 1'b1;
    run_script();
    finish_case();
    ack_after_writes = 1'b0;
    complete_power_cycle(40);

    // A request withdrawn before the commit changes nothing
    load_case("traffic");
    run_script();
    run_in_background();
    while (writes_seen < 20 && !finished) @(posedge core_clk);
    @(posedge fabric_clk);
    pwr_off_req <= 1'b1;
    expect_no_ack = 1'b1;
    while (writes_seen < 200 && !finished) @(posedge core_clk);
    @(posedge fabric_clk);
    pwr_off_req <= 1'b0;
    wait_background();
    finish_case();
    wait_fabric(20);
    expect_no_ack = 1'b0;

    // Fabric reset alone with the rail on
    core_reset(20.0);
    run_case("probe");
    @(posedge fabric_clk);
    #0.5;
    fabric_reset(25.0);
    if (pwr_sw_rst_n !== 1'b0 || !switched_outputs_zero()) begin
      fail("fabric reset did not isolate and reset the switched domain");
    end
    run_case("probe");

    // Fabric reset alone with the rail off
    @(posedge fabric_clk);
    pwr_off_req <= 1'b1;
    wait_ack(1'b1, 40000);
    @(posedge fabric_clk);
    pwr_rail_good <= 1'b0;
    wait_fabric(10);
    fabric_reset(25.0);
    wait_fabric(20);
    if (pwr_sw_rst_n !== 1'b0 || !switched_outputs_zero()) begin
      fail("switched domain not held while the rail is off after a fabric reset");
    end
    @(posedge fabric_clk);
    #0.05;
    pwr_rail_good = 1'b1;
    run_case("probe");
  endtask

  task automatic run_errors();
    start_clean();
    load_case("errors");
    run_script();

    // Power-off with a stream error in place waits for the flush
    @(posedge fabric_clk);
    pwr_off_req <= 1'b1;
    expect_no_ack = 1'b1;
    wait_fabric(300);
    expect_no_ack = 1'b0;
    run_script();
    finish_case();
    complete_power_cycle(40);
    run_case("probe");
  endtask

  // Random instruction run of the engine for the run's seed. The bench fills
  // shadow registers and preloads the event counters before the start, the
  // program reads them and fences on the counters, stores every register to
  // scratch, reports an end code through ERROR and waits on PKT_POP, and
  // scratch is read back with the engine halted.

  localparam int SCRATCH_WORDS = 512;
  localparam int STATE_WAITS = 5;
  localparam int STATE_REGISTERS = 8;
  localparam int STATE_SCRATCH = STATE_REGISTERS + 32;
  localparam int STATE_WORDS = STATE_SCRATCH + SCRATCH_WORDS;
  localparam int MISMATCHES_SHOWN = 40;

  logic [63:0] engine_program [0:FIRMWARE_ROWS-1];
  logic [31:0] engine_scratch [0:SCRATCH_WORDS-1];
  logic [31:0] engine_state [0:STATE_WORDS-1];

  task automatic check_engine_program(input int program_seed);
    string name;
    int rows;
    int retired;
    logic [7:0] end_code;
    int dump_word;
    int tries;
    int mismatches;
    longint start_cycle;
    bit response;
    logic [31:0] value;

    name = $sformatf("tests/cases/engine_random_%0d", program_seed);
    engine_state[0] = 32'hFFFF_FFFF;
    $readmemh({name, ".fw.hex"}, engine_program);
    $readmemh({name, ".scratch.hex"}, engine_scratch);
    $readmemh({name, ".state.hex"}, engine_state);
    if (engine_state[0] !== 32'(program_seed)) begin
      fail($sformatf("no engine program for seed %0d; write it with python3 model/gen_engine.py --seed %0d", program_seed, program_seed));
      return;
    end
    rows = int'(engine_state[1]);
    retired = int'(engine_state[2]);
    end_code = engine_state[3][7:0];
    dump_word = int'(engine_state[4]) / 4;
    $display("engine_random: seed %0d, %0d firmware rows, %0d instructions to retire", program_seed, rows, retired);
    $display("engine_random: seed %0d, %0d SHADOW_DATA loads, %0d EVT loads and %0d FENCE_WAIT stores, each of which holds the memory stage",
             program_seed, engine_state[STATE_WAITS], engine_state[STATE_WAITS + 1], engine_state[STATE_WAITS + 2]);

    start_clean();
    tries = 0;
    do begin
      ahb_access(1'b0, ADDR_POWER_STATUS, 32'h0, response, value);
      tries++;
      if (tries > 4000) begin
        fail("core never reported ready");
        return;
      end
    end while (response || (value & 32'h3F) != 32'h20);

    // Program and scratch while halted
    ahb_write(ADDR_CTRL, 32'h1);
    for (int r = 0; r < rows; r++) begin
      ahb_write(ADDR_FIRMWARE + 16'(8 * r), engine_program[r][31:0]);
      ahb_write(ADDR_FIRMWARE + 16'(8 * r) + 16'h4, engine_program[r][63:32]);
    end
    for (int w = 0; w < SCRATCH_WORDS; w++) begin
      ahb_write(ADDR_SCRATCH + 16'(4 * w), engine_scratch[w]);
    end
    no_traffic = 1'b0;

    // Shadow registers and counters
    run_case($sformatf("engine_random_%0d", program_seed));

    // Run to the end code. A poll is some 40 core cycles, and a retired
    // instruction costs under two on average, waits included.
    ahb_write(ADDR_CTRL, 32'h0);
    start_cycle = core_cycle;
    tries = 0;
    do begin
      ahb_access(1'b0, ADDR_CORE_STATUS, 32'h0, response, value);
      tries++;
      if (tries > retired / 8 + 200) begin
        fail($sformatf("engine_random seed %0d: no end code after %0d status reads (CORE_STATUS 0x%08x)", program_seed, tries, value));
        return;
      end
    end while (response || !value[2]);
    if (value[15:8] != end_code) begin
      fail($sformatf("engine_random seed %0d: engine error code 0x%02x, expected the end code 0x%02x", program_seed, value[15:8], end_code));
      return;
    end
    // Jumps of zero dwords leave the stream on the ring
    if ((value & 32'h3A) != 32'h0) begin
      fail($sformatf("engine_random seed %0d: CORE_STATUS 0x%08x shows a stream or stack error or a buffer level", program_seed, value));
      return;
    end
    $display("engine_random: seed %0d, end code within %0d core cycles of the start", program_seed, core_cycle - start_cycle);

    // The engine sits in its PKT_POP wait; nothing may change behind it
    wait_core(200);
    ahb_write(ADDR_CTRL, 32'h1);

    mismatches = 0;
    for (int w = 0; w < SCRATCH_WORDS; w++) begin
      logic [31:0] expected;
      string what;
      ahb_access(1'b0, ADDR_SCRATCH + 16'(4 * w), 32'h0, response, value);
      if (w >= dump_word && w < dump_word + 32) begin
        expected = engine_state[STATE_REGISTERS + w - dump_word];
        what = $sformatf("x%0d", w - dump_word);
      end else begin
        expected = engine_state[STATE_SCRATCH + w];
        what = $sformatf("scratch 0x%03x", 4 * w);
      end
      if (response || value !== expected) begin
        mismatches++;
        if (mismatches <= MISMATCHES_SHOWN) begin
          $display("BENCH FAIL: engine_random seed %0d: %0s %0s 0x%08x, expected 0x%08x", program_seed, what,
                   response ? "read ERROR" : "is", value, expected);
        end
      end
    end
    if (mismatches > 0) begin
      fail($sformatf("engine_random seed %0d: %0d of %0d registers and scratch words differ", program_seed, mismatches, SCRATCH_WORDS));
      return;
    end
    $display("engine_random: seed %0d, end code after %0d status reads, 32 registers and %0d scratch words as the reference",
             program_seed, tries, SCRATCH_WORDS - 32);
  endtask

  // Each seed's program of base instructions, then its companion with
  // encodings outside the base set mixed in
  task automatic run_engine_random();
    check_engine_program(seed);
    check_engine_program(seed + 100);
  endtask

  task automatic run_ahb();
    start_clean();
    run_case("probe");
    ahb_tests();
    bridge_timeout_tests();
    bridge_record_tests();
    shadow_window_write_test();
  endtask

  // Bridge time-out sequence. core_clk is stopped without a core reset
  // during switched transfers to scratch, with the engine halted.

  localparam real CORE_RESTART_NS = 0.6;
  localparam int STOP_UNTAKEN = 0;
  localparam int STOP_ON_BUS = 1;
  localparam int STOP_ACKNOWLEDGED = 2;
  localparam int BURST_EDGES = 6;

  // Restart at a fixed offset from a fabric_clk edge, so the core edges fall
  // the same way against the request in every case
  task automatic start_core_clock();
    @(posedge fabric_clk);
    #(CORE_RESTART_NS);
    core_clock_stopped = 1'b0;
  endtask

  // Returns at the falling edge after the address phase of transfer seq was taken
  task automatic wait_address_phase(input int seq);
    int cycles = 0;
    while (ahb_completed < seq && !(ahb_data_valid && ahb_data_seq == seq)) begin
      @(negedge fabric_clk);
      cycles++;
      if (cycles > 2000) begin
        fail($sformatf("AHB transfer %0d never started", seq));
        return;
      end
    end
  endtask

  function automatic longint ahb_cycles(input int seq);
    return ahb_end_cycle[seq[7:0]] - ahb_start_cycle[seq[7:0]];
  endfunction

  task automatic expect_refused(input bit write, input logic [15:0] addr, input string when);
    int seq;
    bit ended;
    seq = ahb_push(HTRANS_NONSEQ, write, addr, 32'hBAD0_0000 | 32'(addr));
    ahb_wait(seq, ended);
    if (!ahb_response[seq[7:0]] || ahb_cycles(seq) != 2) begin
      fail($sformatf("%0s: switched %0s 0x%04x ended with %0s after %0d cycles, not refused at once",
                     when, write ? "write" : "read", addr, ahb_response[seq[7:0]] ? "ERROR" : "OKAY", ahb_cycles(seq)));
    end
  endtask

  // POWER_STATUS shows the core's idle flag behind a synchronizer, and it
  // holds still while core_clk is stopped
  task automatic expect_core_idle(input bit idle, input string when);
    bit response;
    logic [31:0] value;
    ahb_access(1'b0, ADDR_POWER_STATUS, 32'h0, response, value);
    if (response || value[6:5] != {idle, 1'b1}) begin
      fail($sformatf("%s: POWER_STATUS %s 0x%08x, expected the core ready and %s", when,
                     response ? "ERROR" : "OKAY", value, idle ? "idle" : "busy"));
    end
  endtask

  task automatic bridge_timeout_case(input bit write, input int stop);
    string stop_names [3] = '{"before the request was taken", "on the register bus", "with the acknowledge high"};
    string what;
    logic [15:0] target;
    logic [15:0] other;
    logic [31:0] initial_value;
    logic [31:0] value;
    logic [31:0] other_value;
    logic [31:0] data;
    int seq;
    int first;
    int cycles;
    int tries;
    bit response;
    bit ended;

    what = $sformatf("%0s, core_clk stopped %0s", write ? "write" : "read", stop_names[stop]);
    target = ADDR_SCRATCH + 16'h100 + 16'(16 * (3 * int'(write) + stop));
    other = target + 16'h8;
    initial_value = 32'h5EED_0000 | 32'(16 * int'(write) + stop);
    value = 32'h7E57_0000 | 32'(16 * int'(write) + stop);
    other_value = ~initial_value;
    ahb_write(target, initial_value);
    ahb_write(other, other_value);

    // Stop points. An untaken request finds core_clk already stopped.
    // Counted from the fabric edge that raises br_req, the core
    // takes the request on its third edge, the scratch answers on its sixth
    // and br_ack rises on its seventh. br_req falls two or three fabric edges
    // later, so after the eighth the core holds br_ack and has not seen it fall.
    core_clock_stopped = 1'b1;
    wait_fabric(2);
    if (stop != STOP_UNTAKEN) begin
      start_core_clock();
    end
    timeouts_allowed = 1;
    seq = ahb_push(HTRANS_NONSEQ, write, target, value);
    wait_address_phase(seq);
    if (stop != STOP_UNTAKEN) begin
      @(posedge fabric_clk);
      repeat (stop == STOP_ON_BUS ? 5 : 8) @(posedge core_clk);
      core_clock_stopped = 1'b1;
    end

    // ERROR in the 34th data cycle, ready in the 35th
    cycles = 0;
    while (ahb_completed < seq) begin
      @(posedge fabric_clk);
      cycles++;
      if (cycles > TIMEOUT_WAITS + 8) begin
        fail($sformatf("%s: no answer %0d cycles into the data phase, where the time-out gives ERROR in cycle %0d", what, cycles, TIMEOUT_WAITS));
        return;
      end
    end
    @(negedge fabric_clk);
    if (!ahb_response[seq[7:0]] || switched_error_cycle != TIMEOUT_WAITS || switched_cycles != TIMEOUT_WAITS + 1) begin
      fail($sformatf("%s: %s with its first ERROR cycle at %0d and the data phase %0d cycles long, expected %0d and %0d",
                     what, ahb_response[seq[7:0]] ? "ERROR" : "OKAY", switched_error_cycle, switched_cycles,
                     TIMEOUT_WAITS, TIMEOUT_WAITS + 1));
    end
    if (timeouts_allowed != 0) begin
      fail($sformatf("%s: the monitor saw no time-out", what));
    end

    // Stopped: the always-on registers answer, switched accesses are refused
    ahb_read_check(ADDR_ID, ID_VALUE);
    expect_core_idle(stop == STOP_UNTAKEN, {what, ", after the time-out"});
    expect_refused(1'b0, other, what);
    expect_refused(1'b1, target, what);
    wait_fabric(100);
    expect_refused(1'b0, target, what);
    ahb_read_check(ADDR_ID, ID_VALUE);

    // Six core cycles, then stopped again. Only a core that held its
    // acknowledge is idle after them: it drops the acknowledge on the third
    // edge, while a new one has to reach the fabric and see br_req fall first.
    start_core_clock();
    repeat (BURST_EDGES) @(posedge core_clk);
    core_clock_stopped = 1'b1;
    wait_fabric(4);
    expect_core_idle(stop == STOP_ACKNOWLEDGED, {what, ", six core cycles after a restart"});

    // The flag clears once br_req and br_ack are both low. Until then a
    // switched read is refused at once, and after it the read waits for the core.
    seq = ahb_push(HTRANS_NONSEQ, 1'b0, other, 32'h0);
    wait_address_phase(seq);
    wait_fabric(4);
    if (stop == STOP_ACKNOWLEDGED) begin
      if (ahb_completed >= seq) begin
        fail($sformatf("%s: switched read refused after the core dropped its acknowledge", what));
      end
    end else if (ahb_completed < seq || !ahb_response[seq[7:0]] || ahb_cycles(seq) != 2) begin
      fail($sformatf("%s: switched read not refused while the late acknowledge was owed", what));
    end

    // Running again. What is left of the late handshake happens under
    // back-to-back always-on reads, and the read that waited gets its own answer.
    start_core_clock();
    first = ahb_push(HTRANS_NONSEQ, 1'b0, ADDR_ID, 32'h0);
    for (int k = 1; k < 16; k++) begin
      void'(ahb_push(HTRANS_NONSEQ, 1'b0, ADDR_ID, 32'h0));
    end
    ahb_wait(first + 15, ended);
    for (int k = 0; k < 16; k++) begin
      if (ahb_response[(first + k) % 256] || ahb_read_data[(first + k) % 256] != ID_VALUE) begin
        fail($sformatf("%s: ID read %0d after the restart: %s 0x%08x", what, k,
                       ahb_response[(first + k) % 256] ? "ERROR" : "OKAY", ahb_read_data[(first + k) % 256]));
      end
    end
    if (stop == STOP_ACKNOWLEDGED && (ahb_response[seq[7:0]] || ahb_read_data[seq[7:0]] != other_value)) begin
      fail($sformatf("%s: switched read across the restart: %s 0x%08x, expected OKAY 0x%08x", what,
                     ahb_response[seq[7:0]] ? "ERROR" : "OKAY", ahb_read_data[seq[7:0]], other_value));
    end

    // Switched reads are refused at once until the flag clears, then answered
    // with their own register
    tries = 0;
    do begin
      seq = ahb_push(HTRANS_NONSEQ, 1'b0, other, 32'h0);
      ahb_wait(seq, ended);
      response = ahb_response[seq[7:0]];
      data = ahb_read_data[seq[7:0]];
      if (response && ahb_cycles(seq) != 2) begin
        fail($sformatf("%s: switched read after the restart ended with ERROR after %0d cycles", what, ahb_cycles(seq)));
      end
      tries++;
      if (tries > 8) begin
        fail($sformatf("%s: switched reads still refused after the restart", what));
        return;
      end
    end while (response);
    if (data != other_value) begin
      fail($sformatf("%s: switched read after the restart: 0x%08x, expected 0x%08x", what, data, other_value));
    end

    // A timed-out write has taken effect in all three cases, although the
    // master was told ERROR. A request the core never took stayed high, so the
    // core took it once core_clk ran. On the register bus, the scratch word had
    // been written on the edge before the stop and only the answer was owed.
    // With the acknowledge high, the whole transfer was done before the stop.
    // The writes refused while the flag stood left no trace.
    ahb_read_check(target, write ? value : initial_value);
    ahb_write(target, ~value);
    ahb_read_check(target, ~value);
    if (verbose) begin
      $display("%0.3f ns: %s: time-out and recovery as expected", $realtime, what);
    end
  endtask

  // Times out a switched read that the stopped core never takes, and checks
  // that a second switched read is refused at once
  task automatic untaken_timeout(input logic [15:0] target, input string what);
    int seq;
    bit ended;
    core_clock_stopped = 1'b1;
    wait_fabric(2);
    timeouts_allowed = 1;
    seq = ahb_push(HTRANS_NONSEQ, 1'b0, target, 32'h0);
    ahb_wait(seq, ended);
    @(negedge fabric_clk);
    if (!ahb_response[seq[7:0]] || switched_error_cycle != TIMEOUT_WAITS || timeouts_allowed != 0) begin
      fail($sformatf("%s: %s with its first ERROR cycle at %0d, expected the time-out's ERROR at %0d", what,
                     ahb_response[seq[7:0]] ? "ERROR" : "OKAY", switched_error_cycle, TIMEOUT_WAITS));
    end
    expect_refused(1'b0, target, what);
  endtask

  // Waits for core ready after a reset, then expects a switched write and
  // read to be answered again
  task automatic expect_switched_answered(input logic [15:0] target, input logic [31:0] value, input string what);
    bit response;
    bit write_response;
    logic [31:0] status;
    int tries = 0;
    do begin
      ahb_access(1'b0, ADDR_POWER_STATUS, 32'h0, response, status);
      tries++;
      if (tries > 4000) begin
        fail($sformatf("%s: core never reported ready", what));
        return;
      end
    end while (response || (status & 32'h3F) != 32'h20);
    ahb_access(1'b1, target, value, write_response, status);
    ahb_access(1'b0, target, 32'h0, response, status);
    if (write_response || response || status != value) begin
      fail($sformatf("%s: switched write and read of 0x%04x ended %s and %s 0x%08x after the handshake was closed, expected OKAY 0x%08x",
                     what, target, write_response ? "ERROR" : "OKAY", response ? "ERROR" : "OKAY", status, value));
    end
  endtask

  // A core reset closes a handshake that the core never took. It is applied
  // with core_clk stopped, so the request cannot be served before it drops.
  task automatic timeout_closed_by_core_reset();
    string what = "read, core_clk stopped, closed by a core reset";
    logic [15:0] target = ADDR_SCRATCH + 16'h160;
    untaken_timeout(target, what);
    #0.05;
    core_rst_n = 1'b0;
    wait_fabric(4);
    start_core_clock();
    wait_core(4);
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    expect_switched_answered(target, 32'hC0DE_0160, what);
  endtask

  // A power-off closes a handshake that the core never took. The commit
  // drops the request, and core_clk runs again only once the switched reset
  // is held, so the core finds the request low after the wake.
  task automatic timeout_closed_by_power_off();
    string what = "read, core_clk stopped, closed by a power-off";
    logic [15:0] target = ADDR_SCRATCH + 16'h170;
    untaken_timeout(target, what);
    @(posedge fabric_clk);
    pwr_off_req <= 1'b1;
    wait_ack(1'b1, 4000);
    if (pwr_sw_rst_n !== 1'b0) begin
      fail({what, ": power-off acknowledged with the switched reset released"});
    end
    start_core_clock();
    complete_power_cycle(40);
    expect_switched_answered(target, 32'hC0DE_0170, what);
  endtask

  task automatic bridge_timeout_tests();
    bit response;
    logic [31:0] value;
    int tries;
    int seen;

    tries = 0;
    do begin
      ahb_access(1'b0, ADDR_POWER_STATUS, 32'h0, response, value);
      tries++;
      if (tries > 4000) begin
        fail("core never reported ready");
        return;
      end
    end while (response || (value & 32'h3F) != 32'h20);
    ahb_write(ADDR_CTRL, 32'h1);
    expect_core_idle(1'b1, "before the first time-out");

    // Time-outs are allowed from here to the end of the last case only
    seen = timeouts_seen;
    timeout_sequence = 1'b1;
    for (int write = 0; write < 2; write++) begin
      for (int stop = STOP_UNTAKEN; stop <= STOP_ACKNOWLEDGED; stop++) begin
        bridge_timeout_case(write[0], stop);
      end
    end
    timeout_closed_by_core_reset();
    timeout_closed_by_power_off();
    timeout_sequence = 1'b0;
    timeouts_allowed = 0;
    if (timeouts_seen - seen != 8) begin
      fail($sformatf("time-out sequence: %0d time-outs seen, expected 8", timeouts_seen - seen));
    end
  endtask

  task automatic run_bridge_timeout();
    start_clean();
    bridge_timeout_tests();
    bridge_record_tests();
    run_case("probe");
  endtask

  `include "bridge_record.svh"
  `include "shadow_reads.svh"

  initial begin
    longint watchdog_ns;
    watchdog_ns = 1_000_000;
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    #(watchdog_ns * 1.0);
    fail("watchdog expired");
  end

  initial begin
    #0.05;
    void'($urandom(seed));
    case (test_name)
      "workload": run_workload();
      "latency": begin
        start_clean();
        run_case("latency");
        short_range_write_tests();
      end
      "backpressure": begin
        start_clean();
        run_case("backpressure");
        core_reset(20.0);
        run_case("mixed");
      end
      "opcodes": begin
        start_clean();
        run_case("opcodes");
      end
      "errors": run_errors();
      "ahb": run_ahb();
      "resets_traffic": run_resets_traffic();
      "resets_minimum": run_resets_minimum();
      "power_cycle": run_power_cycle();
      "power_handshake": run_power_handshake();
      "credits_events": begin
        start_clean();
        run_case("credits_events");
        shadow_read_tests();
      end
      "shadow_reads": begin
        start_clean();
        shadow_read_tests();
      end
      "engine_random": run_engine_random();
      "bridge_timeout": run_bridge_timeout();
      default: fail({"unknown test ", test_name});
    endcase
    if (!finished) begin
      finished = 1'b1;
      $display("longest switched data phase %0d fabric cycles outside the time-out sequence, %0d bridge time-outs",
               switched_longest, timeouts_seen);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
