// Power cycle of the netlist between two runs of the workload, with the switched state lost while off
`timescale 1ns / 1ps

module power_cycle_tb;

  `include "carnation_cp_ports.svh"

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_POWER_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_IRQ_STATUS = 16'h000C;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h0010;
  localparam logic [15:0] ADDR_DOORBELL = 16'h0014;
  localparam logic [15:0] ADDR_DOORBELL_STATUS = 16'h0018;
  localparam logic [15:0] ADDR_MAP = 16'h1100;
  localparam logic [15:0] ADDR_CREDIT_LIMIT = 16'h1200;
  localparam logic [15:0] ADDR_FIRMWARE = 16'h2000;

  // Switched addresses tried while off: ring, core control and status, map,
  // credit limit, event counter, firmware, scratch and shadow
  localparam int SWITCHED_TRIES = 10;
  localparam logic [15:0] SWITCHED_ADDRESSES [SWITCHED_TRIES] = '{
    16'h1000, 16'h1018, 16'h1010, 16'h1014, 16'h1100, 16'h1224, 16'h1300, 16'h2008, 16'h4000, 16'h8004};

  // Script operations, as model/gen_cases.py writes them
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_POLL = 8'h03;
  localparam logic [7:0] OP_LOAD_FW = 8'h04;
  localparam logic [7:0] OP_WAIT_WRITES = 8'h05;
  localparam logic [7:0] OP_WAIT_DONE = 8'h08;
  localparam logic [7:0] OP_CONSUMER = 8'h0A;
  localparam logic [7:0] OP_SECTION = 8'h0C;
  localparam logic [7:0] OP_MEASURE = 8'h0E;
  localparam logic [7:0] OP_ACTIVITY = 8'h14;
  localparam logic [7:0] OP_PULSE = 8'h07;
  localparam logic [7:0] OP_POWER_WINDOW = 8'h1B;

  localparam string CASE_NAME = "workload";
  localparam logic [45:0] MEMORY_BASE = 46'h168F_0000_0000;
  localparam int MEMORY_DWORDS = 65536;
  localparam int MAX_WRITES = 32768;
  localparam int MAX_FETCHES = 1024;
  localparam int MAX_SCRIPT = 4096;
  localparam int FIRMWARE_ROWS = 1024;
  localparam logic [63:0] EMPTY_ROW = 64'hFFFF_FFFF_FFFF_FFFF;
  localparam int BUSES = 10;
  localparam int FETCH_LATENCY = 6;
  localparam int MAX_FAILURES = 100;
  localparam int MAX_UNKNOWN = 1000;

  // Clocks of the interface document
  // The core period comes from the check alone, as each speed grade has its
  // own. Its two phases are whole picoseconds, so the period is exact at the
  // bench's time precision.
  real core_period_ns;
  real core_high_ns;
  real core_low_ns;

  initial begin
    int period_ps;
    if (!$value$plusargs("core_period_ns=%f", core_period_ns) || core_period_ns <= 0.0) begin
      $fatal(1, "POWER_CYCLE no core period, +core_period_ns=<ns> is required");
    end
    period_ps = $rtoi(core_period_ns * 1000.0 + 0.5);
    core_high_ns = (period_ps / 2) / 1000.0;
    core_low_ns = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(core_low_ns) core_clk = 1;
      #(core_high_ns) core_clk = 0;
    end
  end

  always #1.25 fabric_clk = ~fabric_clk;
  always @* ahb_hready = ahb_hreadyout;

  longint core_cycle = 0;
  realtime first_edge_ns;
  realtime last_edge_ns;
  always @(posedge core_clk) begin
    if (core_cycle == 0) begin
      first_edge_ns = $realtime;
    end
    last_edge_ns = $realtime;
    core_cycle++;
  end

  // A run that has gone wrong stops early, so that a broken netlist does not
  // sit out every wait of the script.
  int failures = 0;
  function automatic void fail(input string reason);
    failures++;
    $display("POWER_CYCLE FAIL %0.3f ns: %s", $realtime, reason);
    if (failures >= MAX_FAILURES) begin
      $display("POWER_CYCLE FAIL %0d failures, stopped", failures);
      $finish;
    end
  endfunction

  // Switched side lost while the rail is off
  logic rail_off = 0;
  switched_forces forces (.off(rail_off));

  // Outputs

  wire [33:0] ahb_outputs = {ahb_hrdata, ahb_hreadyout, ahb_hresp};
  wire [3:0] handshake = {ahb_irq, pwr_off_ack, pwr_wake_req, pwr_sw_rst_n};
  wire [70:0] fetch_port = {fetch_req_valid, fetch_req_addr, fetch_req_dwords, fetch_req_tag};
  wire [489:0] bus_port = {sb_valid, sb_offset, sb_data, sb_context};
  wire isolated = pwr_off_ack === 1'b1 || pwr_sw_rst_n === 1'b0;
  bit watching = 0;
  int unknown_samples = 0;
  int isolated_samples = 0;
  int off_samples = 0;
  int clamp_faults = 0;

  task automatic watch();
    if (!watching) begin
      return;
    end
    if ($isunknown({ahb_outputs, handshake, cmd_ready, fetch_port, bus_port, scan_out})) begin
      unknown_samples++;
      if (unknown_samples <= 5) begin
        fail($sformatf("always-on output unknown: ahb %b handshake %b cmd_ready %b fetch %b buses %b scan_out %b",
                       $isunknown(ahb_outputs), handshake, cmd_ready, $isunknown(fetch_port),
                       $isunknown(bus_port), scan_out));
      end
      if (unknown_samples == MAX_UNKNOWN) begin
        fail($sformatf("%0d samples with unknown outputs, stopped", MAX_UNKNOWN));
        $finish;
      end
    end
    if (isolated) begin
      isolated_samples++;
      if (cmd_ready !== 1'b0 || fetch_port !== '0 || bus_port !== '0 || scan_out[15:2] !== '0) begin
        clamp_faults++;
        if (clamp_faults <= 5) begin
          fail($sformatf("clamped port away from 0 while isolated: cmd_ready %b fetch_req_valid %b sb_valid %b",
                         cmd_ready, fetch_req_valid, sb_valid));
        end
      end
    end
    if (rail_off) begin
      off_samples++;
      if (pwr_off_ack !== 1'b1 || pwr_sw_rst_n !== 1'b0) begin
        fail($sformatf("pwr_off_ack %b and pwr_sw_rst_n %b with the rail off", pwr_off_ack, pwr_sw_rst_n));
      end
    end
  endtask

  always @(negedge core_clk) watch();
  always @(negedge fabric_clk) watch();

  // AHB-Lite master, one transfer at a time, driven and sampled mid-cycle

  int ahb_waits = 0;

  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output bit error, output logic [31:0] read_data);
    int waits = 0;
    logic first_response = 1'b0;
    @(negedge fabric_clk);
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    ahb_haddr = address;
    @(negedge fabric_clk);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? data : '0;
    while (ahb_hreadyout !== 1'b1) begin
      first_response = ahb_hresp;
      @(negedge fabric_clk);
      waits++;
      if (waits > 2000) begin
        fail($sformatf("AHB transfer at 0x%04x never ended", address));
        error = 1;
        read_data = 'x;
        return;
      end
    end
    error = ahb_hresp === 1'b1;
    read_data = ahb_hrdata;
    ahb_waits = waits;
    if (error && (waits == 0 || first_response !== 1'b1)) begin
      fail($sformatf("AHB transfer at 0x%04x ended with an ERROR response of one cycle", address));
    end
    if (!error && waits > 0 && first_response !== 1'b0) begin
      fail($sformatf("AHB transfer at 0x%04x ended with OKAY after an ERROR cycle", address));
    end
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data, input bit expect_error = 0);
    bit error;
    logic [31:0] unused;
    ahb_transfer(1, address, data, error, unused);
    if (error != expect_error) begin
      fail($sformatf("AHB write 0x%04x = 0x%08x ended with %s", address, data, error ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] value, input bit expect_error = 0);
    bit error;
    ahb_transfer(0, address, '0, error, value);
    if (error != expect_error) begin
      fail($sformatf("AHB read 0x%04x ended with %s", address, error ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic ahb_expect(input logic [15:0] address, input logic [31:0] expected,
                            input logic [31:0] mask = '1);
    logic [31:0] value;
    ahb_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("AHB read 0x%04x: 0x%08x, expected 0x%08x under 0x%08x", address, value, expected, mask));
    end
  endtask

  // Case from the reference model

  logic [31:0] memory [MEMORY_DWORDS];
  logic [95:0] expected_write [MAX_WRITES + 1];
  logic [95:0] expected_fetch [MAX_FETCHES + 1];
  logic [127:0] script [MAX_SCRIPT];
  int next_same_bus [MAX_WRITES + 1];
  int bus_next [BUSES];
  int write_count = 0;
  int fetch_count = 0;
  int writes_seen = 0;
  int fetches_seen = 0;
  bit case_active = 0;

  task automatic load_case();
    int last [BUSES];
    foreach (memory[index]) memory[index] = 32'hDEAD_BEEF;
    foreach (script[index]) script[index] = '0;
    expected_write[0] = '0;
    expected_fetch[0] = '0;
    $readmemh({"tests/cases/", CASE_NAME, ".mem.hex"}, memory);
    $readmemh({"tests/cases/", CASE_NAME, ".writes.hex"}, expected_write);
    $readmemh({"tests/cases/", CASE_NAME, ".fetch.hex"}, expected_fetch);
    $readmemh({"tests/cases/", CASE_NAME, ".script.hex"}, script);
    write_count = int'(expected_write[0][31:0]);
    fetch_count = int'(expected_fetch[0][31:0]);
    if (write_count == 0 || fetch_count == 0 || script[0] === '0) begin
      fail({"case ", CASE_NAME, " has no writes, fetches or script under tests/cases"});
    end

    // Each bus's expected writes as a list in stream order
    foreach (last[bus]) last[bus] = -1;
    for (int index = write_count; index >= 1; index--) begin
      int bus = int'(expected_write[index][63:60]);
      next_same_bus[index] = last[bus];
      last[bus] = index;
    end
    foreach (bus_next[bus]) bus_next[bus] = last[bus];
    writes_seen = 0;
    fetches_seen = 0;
    case_active = 1;
  endtask

  // The first and the last ring pointer that the script rings
  function automatic logic [31:0] doorbell_pointer(input bit first);
    logic [31:0] pointer = 'x;
    foreach (script[index]) begin
      if (script[index][127:120] == OP_WRITE && script[index][111:96] == ADDR_DOORBELL) begin
        pointer = script[index][95:64];
        if (first) begin
          break;
        end
      end
    end
    return pointer;
  endfunction

  // Fetch unit: answers each request with its beats after a fixed latency

  typedef struct {
    logic [45:0] address;
    int dwords;
    logic [1:0] tag;
    longint start;
  } request_t;
  request_t pending [$];
  int beat_index = 0;
  bit beat_taken = 0;
  logic [1:0] tag_base = '0;
  wire neighbours_in_reset = core_rst_n !== 1'b1 || pwr_sw_rst_n !== 1'b1;

  task automatic check_request();
    logic [95:0] entry;
    if (!case_active || fetches_seen >= fetch_count) begin
      fail($sformatf("unexpected fetch request 0x%012x, %0d dwords", {fetch_req_addr, 2'b00}, fetch_req_dwords));
      return;
    end
    entry = expected_fetch[fetches_seen + 1];
    if (entry[68]) begin
      tag_base = fetch_req_tag - entry[67:66];
    end
    if (fetch_req_addr !== entry[45:0] || fetch_req_dwords !== entry[65:46]
        || 2'(fetch_req_tag - tag_base) !== entry[67:66]) begin
      fail($sformatf("fetch request %0d: 0x%012x %0d dwords tag %0d, expected 0x%012x %0d dwords tag %0d",
                     fetches_seen, {fetch_req_addr, 2'b00}, fetch_req_dwords, fetch_req_tag,
                     {entry[45:0], 2'b00}, entry[65:46], 2'(entry[67:66] + tag_base)));
    end
    fetches_seen++;
  endtask

  always @(negedge core_clk) begin
    if (neighbours_in_reset) begin
      pending.delete();
      beat_index = 0;
      beat_taken = 0;
      cmd_valid = 0;
      cmd_data = '0;
      cmd_tag = '0;
    end else begin
      if (beat_taken) begin
        beat_index++;
        if (4 * beat_index >= pending[0].dwords) begin
          beat_index = 0;
          void'(pending.pop_front());
        end
      end
      if (fetch_req_valid === 1'b1 && fetch_req_ready === 1'b1) begin
        request_t request;
        check_request();
        request.address = fetch_req_addr;
        request.dwords = int'(fetch_req_dwords);
        request.tag = fetch_req_tag;
        request.start = core_cycle + FETCH_LATENCY;
        pending.push_back(request);
      end
      cmd_valid = pending.size() > 0 && core_cycle >= pending[0].start;
      cmd_data = '0;
      cmd_tag = '0;
      if (cmd_valid) begin
        for (int slot = 0; slot < 4; slot++) begin
          int dword;
          longint index;
          dword = 4 * beat_index + slot;
          index = longint'(pending[0].address - MEMORY_BASE) + dword;
          if (dword >= pending[0].dwords) begin
            cmd_data[32 * slot +: 32] = $urandom;
          end else if (index < 0 || index >= MEMORY_DWORDS) begin
            fail($sformatf("fetch of dword 0x%012x outside the case's memory", pending[0].address + 46'(dword)));
          end else begin
            cmd_data[32 * slot +: 32] = memory[index];
          end
        end
        cmd_tag = pending[0].tag;
      end
      beat_taken = cmd_valid && cmd_ready === 1'b1;
    end
  end

  // State-bus consumers: writes checked in stream order per bus, credits
  // returned after the consumer's latency

  int consumer_mode [BUSES] = '{default: 0};
  int consumer_latency [BUSES] = '{default: 3};
  longint credit_due [BUSES][$];
  int received [BUSES] = '{default: 0};
  int credits_returned [BUSES] = '{default: 0};
  int ceiling [BUSES] = '{default: 0};
  bit activity = 0;
  int measure_from = -1;
  int measure_to = -1;
  longint measure_from_cycle = 0;
  longint measure_to_cycle = 0;

  // A write leaves against the credits that the core has sampled by its
  // launching edge, which are those returned before this sample.
  task automatic check_write(input int bus);
    logic [95:0] entry;
    logic [11:0] offset = sb_offset[12 * bus +: 12];
    logic [31:0] data = sb_data[32 * bus +: 32];
    logic [3:0] bus_context = sb_context[4 * bus +: 4];
    if (!case_active || bus_next[bus] < 0) begin
      fail($sformatf("bus %0d: unexpected write 0x%03x = 0x%08x", bus, offset, data));
    end else begin
      entry = expected_write[bus_next[bus]];
      if (offset !== entry[43:32] || data !== entry[31:0] || bus_context !== entry[59:56]) begin
        fail($sformatf("bus %0d write %0d: 0x%03x = 0x%08x context %0d, expected 0x%03x = 0x%08x context %0d",
                       bus, bus_next[bus], offset, data, bus_context, entry[43:32], entry[31:0], entry[59:56]));
      end
      bus_next[bus] = next_same_bus[bus_next[bus]];
      writes_seen++;
      if (writes_seen == measure_from) begin
        measure_from_cycle = core_cycle;
      end
      if (writes_seen == measure_to) begin
        measure_to_cycle = core_cycle;
      end
    end
    if (received[bus] - credits_returned[bus] + 1 > ceiling[bus]) begin
      fail($sformatf("bus %0d: write with %0d outstanding against a credit limit of %0d",
                     bus, received[bus] - credits_returned[bus], ceiling[bus]));
    end
    received[bus]++;
    credit_due[bus].push_back(core_cycle + (consumer_mode[bus] == 1 ? $urandom_range(consumer_latency[bus], 1)
                                                                     : consumer_latency[bus]));
  endtask

  int pulse_request [16] = '{default: 0};

  always @(negedge core_clk) begin
    logic [9:0] credits;
    logic [15:0] pulses;
    credits = '0;
    if (neighbours_in_reset) begin
      foreach (credit_due[bus]) credit_due[bus].delete();
      received = '{default: 0};
      credits_returned = '{default: 0};
    end else begin
      for (int bus = 0; bus < BUSES; bus++) begin
        if (sb_valid[bus] === 1'b1) begin
          check_write(bus);
        end
        if (consumer_mode[bus] != 2 && credit_due[bus].size() > 0 && credit_due[bus][0] <= core_cycle) begin
          void'(credit_due[bus].pop_front());
          credits[bus] = 1;
          credits_returned[bus]++;
        end
      end
    end
    set_credits(credits);
    pulses = activity ? {8'($urandom), 8'h00} : '0;
    for (int n = 0; n < 16; n++) begin
      if (pulse_request[n] > 0) begin
        pulse_request[n]--;
        pulses[n] = 1'b1;
      end
    end
    evt_pulse = pulses;
  end

  // Script interpreter

  logic [63:0] firmware [FIRMWARE_ROWS];
  int firmware_rows = 0;
  bit doorbell_kept = 0;

  task automatic load_firmware();
    ahb_write(ADDR_CTRL, 32'h1);
    for (int row = 0; row < firmware_rows; row++) begin
      ahb_write(ADDR_FIRMWARE + 16'(8 * row), firmware[row][31:0]);
      ahb_write(ADDR_FIRMWARE + 16'(8 * row) + 16'h4, firmware[row][63:32]);
    end
    ahb_expect(ADDR_FIRMWARE, firmware[0][31:0]);
    ahb_expect(ADDR_FIRMWARE + 16'(8 * (firmware_rows - 1)) + 16'h4, firmware[firmware_rows - 1][63:32]);
  endtask

  task automatic wait_done(input int writes, input int fetches, input int quiet, input int timeout);
    int cycles = 0;
    while (writes_seen < writes || fetches_seen < fetches) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > timeout) begin
        fail($sformatf("stuck at %0d of %0d writes and %0d of %0d fetch requests", writes_seen, writes,
                       fetches_seen, fetches));
        break;
      end
    end
    repeat (quiet) @(posedge core_clk);
  endtask

  task automatic run_script();
    for (int line = 0; line < MAX_SCRIPT; line++) begin
      logic [7:0] op = script[line][127:120];
      int a = int'(script[line][119:96]);
      logic [31:0] b = script[line][95:64];
      logic [31:0] c = script[line][63:32];
      logic [31:0] d = script[line][31:0];
      logic [31:0] value;
      bit error;
      case (op)
        OP_END: return;
        OP_WRITE: begin
          int bus = (a - int'(ADDR_CREDIT_LIMIT)) / 4;
          bit limit = a >= int'(ADDR_CREDIT_LIMIT) && a < int'(ADDR_CREDIT_LIMIT) + 4 * BUSES;
          if (limit && int'(b[5:0]) > ceiling[bus]) begin
            ceiling[bus] = int'(b[5:0]);
          end
          if (doorbell_kept && a == int'(ADDR_DOORBELL)) begin
            for (int cycle = 0; cycle < 200 && fetches_seen == 0; cycle++) begin
              @(posedge core_clk);
            end
            if (fetches_seen == 0) begin
              fail("the doorbell rung while off was not served once the ring was enabled");
            end
            doorbell_kept = 0;
          end
          ahb_transfer(1, 16'(a), b, error, value);
          if (c != 2 && error != c[0]) begin
            fail($sformatf("script write 0x%04x = 0x%08x ended with %s", a, b, error ? "ERROR" : "OKAY"));
          end
          // A new limit holds from the next write sent
          if (limit) begin
            repeat (2) @(posedge core_clk);
            ceiling[bus] = int'(b[5:0]);
          end
        end
        OP_READ: begin
          ahb_transfer(0, 16'(a), '0, error, value);
          if (d != 2 && error != d[0]) begin
            fail($sformatf("script read 0x%04x ended with %s", a, error ? "ERROR" : "OKAY"));
          end else if (!error && d == 0 && (value & c) !== (b & c)) begin
            fail($sformatf("script read 0x%04x: 0x%08x, expected 0x%08x under 0x%08x", a, value, b, c));
          end
        end
        OP_POLL: begin
          int tries = 0;
          do begin
            ahb_transfer(0, 16'(a), '0, error, value);
            tries++;
          end while ((error || (value & c) !== b) && tries <= int'(d));
          if (error || (value & c) !== b) begin
            fail($sformatf("polling 0x%04x for 0x%08x under 0x%08x: last read 0x%08x", a, b, c, value));
          end
        end
        OP_LOAD_FW: load_firmware();
        OP_WAIT_WRITES: wait_done(int'(b), 0, 0, int'(c));
        OP_WAIT_DONE: wait_done(int'(d), a, int'(b), int'(c));
        OP_CONSUMER: begin
          for (int bus = 0; bus < BUSES; bus++) begin
            if (a == 255 || a == bus) begin
              consumer_mode[bus] = int'(b);
              consumer_latency[bus] = int'(c);
            end
          end
        end
        OP_SECTION: ;
        OP_MEASURE: begin
          measure_from = int'(b);
          measure_to = int'(c);
        end
        OP_ACTIVITY: activity = a[0];
        OP_PULSE: begin
          pulse_request[a[3:0]] += int'(b);
          while (pulse_request[a[3:0]] > 0) begin
            @(posedge core_clk);
          end
          repeat (4) @(posedge core_clk);
        end
        // The power window only bounds the main testbench's power figure
        OP_POWER_WINDOW: ;
        default: begin
          fail($sformatf("script operation 0x%02x of case %s is not run by this bench", op, CASE_NAME));
          return;
        end
      endcase
    end
    fail($sformatf("script of case %s has no end", CASE_NAME));
  endtask

  task automatic run_round(input string round);
    longint cycles;
    longint rate = -1;
    load_case();
    run_script();
    for (int bus = 0; bus < BUSES; bus++) begin
      if (bus_next[bus] >= 0) begin
        fail($sformatf("%s: bus %0d still owes expected write %0d", round, bus, bus_next[bus]));
      end
    end
    cycles = measure_to_cycle - measure_from_cycle;
    if (measure_to > measure_from && measure_from > 0 && writes_seen >= measure_to && cycles > 0) begin
      rate = longint'(measure_to - measure_from) * 1000 / cycles;
    end else begin
      fail($sformatf("%s: no throughput window measured", round));
    end
    $display("POWER_CYCLE ROUND %s writes %0d of %0d fetches %0d of %0d writes_per_kcycle %0d", round,
             writes_seen, write_count, fetches_seen, fetch_count, rate);
    case_active = 0;
    activity = 0;
    measure_from = -1;
    measure_to = -1;
  endtask

  // Always-on transfers, which take no wait state
  int always_on_transfers = 0;

  task automatic always_on_write(input logic [15:0] address, input logic [31:0] data);
    ahb_write(address, data);
    always_on_transfers++;
    if (ahb_waits != 0) begin
      fail($sformatf("always-on write 0x%04x took %0d wait states", address, ahb_waits));
    end
  endtask

  task automatic always_on_expect(input logic [15:0] address, input logic [31:0] expected,
                                  input logic [31:0] mask = '1);
    ahb_expect(address, expected, mask);
    always_on_transfers++;
    if (ahb_waits != 0) begin
      fail($sformatf("always-on read 0x%04x took %0d wait states", address, ahb_waits));
    end
  endtask

  // Off: always-on registers answer, switched ones refuse with ERROR, and a
  // doorbell rung now raises the wake request. The doorbell carries the
  // case's first pointer, so after the power-up the core takes it as the
  // case's first request and the model's fetch list still holds.
  task automatic off_traffic();
    int refused = 0;
    bit woken = 0;
    logic [31:0] value;
    logic [31:0] enable;

    always_on_expect(ADDR_ID, 32'h4350_0002);
    always_on_expect(ADDR_POWER_STATUS, 32'h5A, 32'h7F);
    always_on_expect(ADDR_CTRL, 32'h1);
    always_on_expect(ADDR_IRQ_STATUS, 32'h0);
    always_on_expect(ADDR_DOORBELL, doorbell_pointer(0));
    always_on_expect(ADDR_DOORBELL_STATUS, 32'h0);
    ahb_read(ADDR_IRQ_ENABLE, enable);
    always_on_write(ADDR_IRQ_ENABLE, ~enable & 32'h7);
    always_on_expect(ADDR_IRQ_ENABLE, ~enable & 32'h7);
    always_on_write(ADDR_IRQ_ENABLE, enable);
    always_on_expect(ADDR_IRQ_ENABLE, enable);

    foreach (SWITCHED_ADDRESSES[index]) begin
      ahb_read(SWITCHED_ADDRESSES[index], value, 1);
      ahb_write(SWITCHED_ADDRESSES[index], 32'h0000_0001, 1);
      refused += 2;
    end

    always_on_write(ADDR_DOORBELL, doorbell_pointer(1));
    for (int cycle = 0; cycle < 8 && !woken; cycle++) begin
      @(posedge fabric_clk);
      woken = pwr_wake_req === 1'b1;
    end
    if (!woken) begin
      fail("pwr_wake_req not raised by a doorbell while off");
    end
    always_on_expect(ADDR_DOORBELL_STATUS, 32'h1);
    always_on_expect(ADDR_DOORBELL, doorbell_pointer(1));
    if (ahb_irq !== 1'b0) begin
      fail("ahb_irq raised while off");
    end
    $display("POWER_CYCLE OFF_AHB always_on %0d switched_errors %0d wake %0d", always_on_transfers, refused, woken);
  endtask

  // Run

  initial begin
    logic [31:0] value;

    foreach (firmware[row]) firmware[row] = EMPTY_ROW;
    $readmemh("fw/firmware.hex", firmware);
    foreach (firmware[row]) if (firmware[row] !== EMPTY_ROW) firmware_rows = row + 1;
    if (firmware_rows == 0) begin
      fail("no firmware in fw/firmware.hex");
    end

    // Both resets from an unknown start, then the workload
    idle_inputs();
    fetch_req_ready = 1;
    core_rst_n = 0;
    fabric_rst_n = 0;
    repeat (8) @(posedge fabric_clk);
    @(negedge fabric_clk) fabric_rst_n = 1;
    @(negedge core_clk) core_rst_n = 1;
    repeat (4) @(posedge fabric_clk);
    watching = 1;
    run_round("before");

    // Power-off: request, commit, rail off
    @(negedge fabric_clk) pwr_off_req = 1;
    for (int cycle = 0; pwr_off_ack !== 1'b1; cycle++) begin
      @(negedge fabric_clk);
      if (cycle > 4000) begin
        fail("pwr_off_ack never rose");
        break;
      end
    end
    @(negedge fabric_clk);
    pwr_rail_good = 0;
    rail_off = 1;
    $display("POWER_CYCLE OFF %0.3f", $realtime);
    repeat (4) @(posedge fabric_clk);
    off_traffic();
    repeat (200) @(posedge core_clk);

    // Rail back, handshake released; a switched access in the switched reset is refused
    @(negedge fabric_clk);
    pwr_rail_good = 1;
    rail_off = 0;
    $display("POWER_CYCLE ON %0.3f", $realtime);
    repeat (3) @(posedge fabric_clk);
    @(negedge fabric_clk) pwr_off_req = 0;
    if (pwr_sw_rst_n !== 1'b0) begin
      fail("pwr_sw_rst_n high before the switched reset's hold");
    end
    ahb_read(ADDR_MAP, value, 1);
    for (int cycle = 0; pwr_off_ack !== 1'b0; cycle++) begin
      @(negedge fabric_clk);
      if (cycle > 4000) begin
        fail("pwr_off_ack never fell");
        break;
      end
    end
    repeat (2) @(posedge fabric_clk);
    if (pwr_wake_req !== 1'b0) begin
      fail("pwr_wake_req still high with the domain on");
    end

    // Reload and the workload again; the doorbell rung while off is taken
    doorbell_kept = 1;
    run_round("after");
    ahb_expect(ADDR_DOORBELL_STATUS, 32'h0);

    $display("POWER_CYCLE PERIOD %0.4f over %0d cycles", (last_edge_ns - first_edge_ns) / (core_cycle - 1),
             core_cycle - 1);
    $display("POWER_CYCLE SAMPLES unknown %0d isolated %0d off %0d", unknown_samples, isolated_samples, off_samples);
    if (failures == 0) begin
      $display("POWER_CYCLE PASS");
    end
    $finish;
  end

  initial begin
    #2ms;
    fail("watchdog");
    $finish;
  end

endmodule
