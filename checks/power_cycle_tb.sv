// Power cycle of the netlist: the switched side unknown while off, then a reload and range writes again
`timescale 1ns / 1ps

module power_cycle_tb;

  `include "carnation_cp_ports.svh"

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_POWER_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_IRQ_STATUS = 16'h000C;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h0010;
  localparam logic [15:0] ADDR_DOORBELL = 16'h0014;
  localparam logic [15:0] ADDR_RING_BASE_LO = 16'h1000;
  localparam logic [15:0] ADDR_RING_BASE_HI = 16'h1004;
  localparam logic [15:0] ADDR_RING_SIZE = 16'h1008;
  localparam logic [15:0] ADDR_RING_RPTR = 16'h100C;
  localparam logic [15:0] ADDR_CORE_STATUS = 16'h1014;
  localparam logic [15:0] ADDR_RING_CONTROL = 16'h1018;
  localparam logic [15:0] ADDR_MAP = 16'h1100;
  localparam logic [15:0] ADDR_CREDIT_LIMIT = 16'h1200;
  localparam logic [15:0] ADDR_FIRMWARE = 16'h2000;

  localparam logic [47:0] RING_BYTES = 48'h0000_0004_0000;
  localparam int RING_DWORDS = 256;
  localparam int FIRMWARE_ROWS = 1024;
  localparam logic [63:0] EMPTY_ROW = 64'hFFFF_FFFF_FFFF_FFFF;
  localparam int BUSES = 10;
  int bus_of_range [4] = '{0, 3, 7, 9};

  // Clocks of the interface document
  always #0.4545 core_clk = ~core_clk;
  always #1.25 fabric_clk = ~fabric_clk;
  always @* ahb_hready = ahb_hreadyout;

  int failures = 0;
  function automatic void fail(input string reason);
    failures++;
    $display("POWER_CYCLE FAIL %0.3f ns: %s", $realtime, reason);
  endfunction

  // Switched side unknown while the rail is off
  logic rail_off = 0;
  switched_forces forces (.off(rail_off));

  // Outputs of the always-on domain, the clamped ports among them

  wire [33:0] always_on_status = {ahb_hrdata, ahb_hreadyout, ahb_hresp};
  wire [3:0] handshake = {ahb_irq, pwr_off_ack, pwr_wake_req, pwr_sw_rst_n};
  wire [70:0] fetch_port = {fetch_req_valid, fetch_req_addr, fetch_req_dwords, fetch_req_tag};
  wire [489:0] bus_port = {sb_valid, sb_offset, sb_data, sb_context};
  wire [15:0] scan_port = scan_out;
  bit watching = 0;
  int unknown_samples = 0;
  int off_samples = 0;

  // The chains end on flops that no reset clears, so scan_out is held to
  // being known only while the clamps hold it.
  int scan_unknown_on = 0;
  logic [15:0] scan_unknown_chains = '0;

  task automatic watch();
    if (!watching) begin
      return;
    end
    if ($isunknown({always_on_status, handshake, cmd_ready, fetch_port, bus_port})
        || (rail_off && $isunknown(scan_port))) begin
      unknown_samples++;
      if (unknown_samples <= 5) begin
        fail($sformatf("always-on output unknown: ahb %b handshake %b cmd_ready %b fetch %b buses %b scan %b",
                       $isunknown(always_on_status), $isunknown(handshake), $isunknown(cmd_ready),
                       $isunknown(fetch_port), $isunknown(bus_port), scan_port));
      end
    end
    if (!rail_off && $isunknown(scan_port)) begin
      scan_unknown_on++;
      for (int chain = 0; chain < 16; chain++) begin
        scan_unknown_chains[chain] |= $isunknown(scan_port[chain]);
      end
    end
    if (rail_off) begin
      off_samples++;
      if (cmd_ready !== 1'b0 || fetch_port !== '0 || bus_port !== '0 || scan_port[15:2] !== '0) begin
        fail("a clamped port is not 0 while the rail is off");
      end
    end
  endtask

  always @(negedge core_clk) watch();
  always @(negedge fabric_clk) watch();

  // AHB-Lite master, one transfer at a time, driven and sampled mid-cycle

  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output bit error, output logic [31:0] read_data);
    int waits = 0;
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
      @(negedge fabric_clk);
      waits++;
      if (waits > 500) begin
        fail($sformatf("AHB transfer at 0x%04x never ended", address));
        break;
      end
    end
    error = ahb_hresp === 1'b1;
    read_data = ahb_hrdata;
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data, input bit expect_error = 0);
    bit error;
    logic [31:0] unused;
    ahb_transfer(1, address, data, error, unused);
    if (error != expect_error) begin
      fail($sformatf("AHB write 0x%04x ended with %s", address, error ? "ERROR" : "OKAY"));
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

  task automatic poll(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                      input int tries);
    logic [31:0] value;
    for (int attempt = 0; attempt < tries; attempt++) begin
      ahb_read(address, value);
      if ((value & mask) === (expected & mask)) begin
        return;
      end
    end
    fail($sformatf("0x%04x never read 0x%08x under 0x%08x (last 0x%08x)", address, expected, mask, value));
  endtask

  // Fetch unit: answers each request with its beats, from the bench's memory

  logic [31:0] memory [logic [45:0]];
  typedef struct {
    logic [127:0] data;
    logic [1:0] tag;
  } beat_t;
  beat_t beats [$];
  bit beat_taken = 0;
  int requests = 0;

  always @(negedge core_clk) begin
    if (beat_taken) begin
      void'(beats.pop_front());
    end
    if (fetch_req_valid === 1'b1 && fetch_req_ready) begin
      requests++;
      for (int first = 0; first < fetch_req_dwords; first += 4) begin
        beat_t beat;
        beat.tag = fetch_req_tag;
        for (int slot = 0; slot < 4; slot++) begin
          logic [45:0] address;
          address = fetch_req_addr + 46'(first + slot);
          beat.data[32 * slot +: 32] = memory.exists(address) ? memory[address] : '0;
        end
        beats.push_back(beat);
      end
    end
    cmd_valid = beats.size() > 0;
    cmd_data = cmd_valid ? beats[0].data : '0;
    cmd_tag = cmd_valid ? beats[0].tag : '0;
    beat_taken = cmd_valid && cmd_ready === 1'b1;
  end

  // State-bus consumers: each write is checked and its credit returned a cycle later

  typedef struct packed {
    logic [11:0] offset;
    logic [31:0] data;
  } write_t;
  write_t expected [BUSES][$];
  int writes_seen = 0;
  int writes_expected = 0;
  logic [9:0] credit_next = '0;

  always @(negedge core_clk) begin
    set_credits(credit_next);
    credit_next = '0;
    for (int bus = 0; bus < BUSES; bus++) begin
      if (sb_valid[bus] === 1'b1) begin
        write_t seen;
        seen.offset = sb_offset[12 * bus +: 12];
        seen.data = sb_data[32 * bus +: 32];
        credit_next[bus] = 1;
        writes_seen++;
        if (expected[bus].size() == 0) begin
          fail($sformatf("bus %0d: unexpected write 0x%03x = 0x%08x", bus, seen.offset, seen.data));
        end else begin
          if (seen !== expected[bus][0] || sb_context[4 * bus +: 4] !== 4'd0) begin
            fail($sformatf("bus %0d: write 0x%03x = 0x%08x context %0d, expected 0x%03x = 0x%08x context 0",
                           bus, seen.offset, seen.data, sb_context[4 * bus +: 4],
                           expected[bus][0].offset, expected[bus][0].data));
          end
          void'(expected[bus].pop_front());
        end
      end
    end
  end

  // Ring contents: range writes to the four mapped ranges and one that no
  // entry covers, with a filler between

  int write_pointer = 0;

  task automatic append(input logic [31:0] word);
    memory[RING_BYTES[47:2] + 46'(write_pointer)] = word;
    write_pointer = (write_pointer + 1) % RING_DWORDS;
  endtask

  task automatic append_workload(input int round);
    for (int packet = 0; packet < 10; packet++) begin
      int range = packet % 5;
      int count = 3 + packet;
      logic [11:0] base = 12'(256 * range + 16 * packet + round);
      append({2'b00, 14'(count), 4'h0, base});
      for (int index = 0; index < count; index++) begin
        logic [31:0] data = {8'(round), 8'(packet), 4'h0, base + 12'(index)};
        append(data);
        if (range < 4) begin
          write_t write;
          write.offset = base + 12'(index);
          write.data = data;
          expected[bus_of_range[range]].push_back(write);
          writes_expected++;
        end
      end
      if (packet == 4) begin
        append({2'b10, 14'd2, 16'h0});
        append(32'hDEAD_0000);
        append(32'hDEAD_0001);
      end
    end
  endtask

  // Bring-up after a reset or a power-up: firmware, ring and map, then the engine runs

  logic [63:0] firmware [FIRMWARE_ROWS];
  int firmware_rows = 0;

  task automatic bring_up(input int read_pointer);
    poll(ADDR_POWER_STATUS, 32'h20, 32'h3F, 400);
    ahb_write(ADDR_CTRL, 32'h1);
    for (int row = 0; row < firmware_rows; row++) begin
      ahb_write(ADDR_FIRMWARE + 16'(8 * row), firmware[row][31:0]);
      ahb_write(ADDR_FIRMWARE + 16'(8 * row) + 16'h4, firmware[row][63:32]);
    end
    ahb_expect(ADDR_FIRMWARE + 16'(8 * (firmware_rows - 1)) + 16'h4, firmware[firmware_rows - 1][63:32]);
    ahb_write(ADDR_IRQ_ENABLE, 32'h7);
    ahb_write(ADDR_RING_BASE_LO, RING_BYTES[31:0]);
    ahb_write(ADDR_RING_BASE_HI, 32'(RING_BYTES[47:32]));
    ahb_write(ADDR_RING_SIZE, RING_DWORDS);
    ahb_write(ADDR_RING_RPTR, read_pointer);
    for (int range = 0; range < 4; range++) begin
      ahb_write(ADDR_MAP + 16'(4 * range),
                {1'b1, 3'b0, 4'(bus_of_range[range]), 12'(256 * range + 255), 12'(256 * range)});
    end
    for (int bus = 0; bus < BUSES; bus++) begin
      ahb_write(ADDR_CREDIT_LIMIT + 16'(4 * bus), 32'd4);
    end
    ahb_write(ADDR_RING_CONTROL, 32'h1);
    ahb_write(ADDR_CTRL, 32'h0);
  endtask

  task automatic wait_writes(input string round);
    int cycles = 0;
    while (writes_seen < writes_expected && cycles < 20000) begin
      @(posedge core_clk);
      cycles++;
    end
    repeat (100) @(posedge core_clk);
    for (int bus = 0; bus < BUSES; bus++) begin
      if (expected[bus].size() != 0) begin
        fail($sformatf("%s: bus %0d still owes %0d writes", round, bus, expected[bus].size()));
      end
    end
    ahb_expect(ADDR_IRQ_STATUS, 32'h0);
    ahb_expect(ADDR_CORE_STATUS, 32'h1, 32'hF);
    $display("POWER_CYCLE ROUND %s writes %0d of %0d requests %0d", round, writes_seen, writes_expected, requests);
  endtask

  // Run

  initial begin
    int rung;
    logic [31:0] value;

    foreach (firmware[row]) firmware[row] = EMPTY_ROW;
    $readmemh("fw/firmware.hex", firmware);
    foreach (firmware[row]) if (firmware[row] !== EMPTY_ROW) firmware_rows = row + 1;
    if (firmware_rows == 0) begin
      fail("no firmware in fw/firmware.hex");
    end

    // Both resets from an unknown start, then the first round
    idle_inputs();
    fetch_req_ready = 1;
    core_rst_n = 0;
    fabric_rst_n = 0;
    repeat (8) @(posedge fabric_clk);
    @(negedge fabric_clk) fabric_rst_n = 1;
    @(negedge core_clk) core_rst_n = 1;
    repeat (4) @(posedge fabric_clk);
    watching = 1;
    append_workload(1);
    bring_up(0);
    ahb_write(ADDR_DOORBELL, write_pointer);
    rung = write_pointer;
    wait_writes("before");

    // Power-off: request, commit, rail off
    @(negedge fabric_clk) pwr_off_req = 1;
    for (int cycle = 0; pwr_off_ack !== 1'b1; cycle++) begin
      @(negedge fabric_clk);
      if (cycle > 4000) begin
        fail("pwr_off_ack never rose");
        break;
      end
    end
    @(negedge fabric_clk) pwr_rail_good = 0;
    rail_off = 1;
    $display("POWER_CYCLE OFF %0.3f", $realtime);

    // Off: always-on registers answer, switched ones refuse, and a doorbell
    // rung now raises the wake request
    repeat (4) @(posedge fabric_clk);
    ahb_expect(ADDR_POWER_STATUS, 32'h5A, 32'h7F);
    ahb_expect(ADDR_CTRL, 32'h1);
    ahb_expect(ADDR_ID, 32'h4350_0001);
    ahb_read(ADDR_MAP, value, 1);
    append_workload(2);
    ahb_write(ADDR_DOORBELL, write_pointer);
    repeat (4) @(posedge fabric_clk);
    if (pwr_wake_req !== 1'b1) begin
      fail("pwr_wake_req not raised by a doorbell while off");
    end
    repeat (200) @(posedge core_clk);

    // Rail back, handshake released
    @(negedge fabric_clk) pwr_rail_good = 1;
    rail_off = 0;
    $display("POWER_CYCLE ON %0.3f", $realtime);
    repeat (3) @(posedge fabric_clk);
    @(negedge fabric_clk) pwr_off_req = 0;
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

    // Reload and the second round, resumed from the last pointer rung before the power-off
    bring_up(rung);
    wait_writes("after");

    $display("POWER_CYCLE SAMPLES unknown %0d off %0d scan_out_unknown_while_on %0d chains %b",
             unknown_samples, off_samples, scan_unknown_on, scan_unknown_chains);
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
