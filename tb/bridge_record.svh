// Time-out record and interrupt sequences, run after the time-out sequence

  localparam logic [15:0] ADDR_BRIDGE_STATUS = 16'h001C;
  localparam logic [15:0] ADDR_BRIDGE_TIMEOUT_ADDR = 16'h0020;
  localparam logic [4:0] RECORD_OPEN = 5'h01;
  localparam logic [4:0] RECORD_WRITE = 5'h02;
  localparam logic [4:0] RECORD_TAKEN = 5'h04;
  localparam logic [4:0] RECORD_REFUSED = 5'h08;
  localparam logic [4:0] RECORD_DROPPED = 5'h10;
  localparam logic [4:0] IRQ_TIMEOUT = 5'h08;
  localparam logic [4:0] IRQ_CLOSED = 5'h10;
  localparam logic [15:0] RECORD_SCRATCH = ADDR_SCRATCH + 16'h200;

  // Restart points of the sweep, in fabric cycles after the edge that raises
  // the request, and offsets past that edge in ns
  localparam int SWEEP_FIRST = 21;
  localparam int SWEEP_CYCLES = 8;
  localparam int SWEEP_OFFSETS = 10;
  localparam real SWEEP_STEP_NS = 0.25;
  localparam real SWEEP_START_NS = 0.1;

  // Core reset points, in ns after core_clk restarts. The step divides the
  // fabric period, so every reset lands 0.25 ns or more from a fabric edge.
  localparam int RESET_SWEEP_POINTS = 32;
  localparam real RESET_SWEEP_START_NS = 3.15;
  localparam real RESET_SWEEP_STEP_NS = 0.5;

  int record_timeouts = 0;
  logic [4:0] sweep_status;
  logic [15:0] sweep_address;

  // Zero read data in both cycles of every ERROR
  always @(posedge fabric_clk) begin
    if (armed && fabric_rst_n === 1'b1 && ahb_hresp === 1'b1 && ahb_hrdata !== 32'h0) begin
      fail($sformatf("ahb_hrdata 0x%08x in an ERROR cycle (ahb_hreadyout %b)", ahb_hrdata, ahb_hreadyout));
    end
  end

  function automatic string record_text(input logic [31:0] status);
    string names [5] = '{"OPEN", "WRITE", "TAKEN", "REFUSED", "DROPPED"};
    string text = "";
    for (int k = 0; k < 5; k++) begin
      if (status[k]) begin
        text = text.len() > 0 ? {text, " ", names[k]} : names[k];
      end
    end
    return $sformatf("0x%02x (%s)", status, text.len() > 0 ? text : "none");
  endfunction

  // BRIDGE_STATUS, BRIDGE_TIMEOUT_ADDR and IRQ_STATUS as expected, and
  // ahb_irq as IRQ_STATUS and IRQ_ENABLE give it
  task automatic check_record(input logic [4:0] status, input logic [15:0] address, input logic [4:0] irq,
                              input string what);
    logic [15:0] registers [4] = '{ADDR_BRIDGE_STATUS, ADDR_BRIDGE_TIMEOUT_ADDR, ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE};
    logic [31:0] value [4];
    bit response;
    for (int k = 0; k < 4; k++) begin
      ahb_access(1'b0, registers[k], 32'h0, response, value[k]);
      if (response) begin
        fail($sformatf("%s: read of 0x%04x ended with ERROR", what, registers[k]));
        return;
      end
    end
    if (value[0] != 32'(status) || value[1] != {16'd0, address[15:2], 2'b00} || value[2] != 32'(irq)) begin
      fail($sformatf("%s: BRIDGE_STATUS %s, BRIDGE_TIMEOUT_ADDR 0x%08x, IRQ_STATUS 0x%08x; expected %s, 0x%04x, 0x%02x",
                     what, record_text(value[0]), value[1], value[2], record_text(32'(status)),
                     {address[15:2], 2'b00}, irq));
    end
    if (ahb_irq !== |(value[2] & value[3])) begin
      fail($sformatf("%s: ahb_irq %b with IRQ_STATUS 0x%02x and IRQ_ENABLE 0x%02x", what, ahb_irq, value[2], value[3]));
    end
  endtask

  task automatic clear_bridge_irq(input logic [4:0] bits);
    ahb_write(ADDR_IRQ_STATUS, 32'(bits));
  endtask

  task automatic stop_core_clock();
    core_clock_stopped = 1'b1;
    wait_fabric(2);
  endtask

  // One switched access that must end with the time-out's ERROR
  task automatic timed_out_access(input bit write, input logic [15:0] target, input logic [31:0] data,
                                  input string what);
    int seq;
    bit ended;
    timeouts_allowed = 1;
    seq = ahb_push(HTRANS_NONSEQ, write, target, data);
    ahb_wait(seq, ended);
    @(negedge fabric_clk);
    if (!ended || !ahb_response[seq[7:0]] || switched_error_cycle != TIMEOUT_WAITS || timeouts_allowed != 0) begin
      fail($sformatf("%s: %s with its first ERROR cycle at %0d, expected the time-out's ERROR at %0d", what,
                     ahb_response[seq[7:0]] ? "ERROR" : "OKAY", switched_error_cycle, TIMEOUT_WAITS));
    end
    timeouts_allowed = 0;
    record_timeouts++;
  endtask

  task automatic wait_record_closed(input string what);
    bit response;
    logic [31:0] value;
    int tries = 0;
    do begin
      ahb_access(1'b0, ADDR_BRIDGE_STATUS, 32'h0, response, value);
      tries++;
      if (tries > 400) begin
        fail($sformatf("%s: BRIDGE_STATUS still %s after %0d reads", what, record_text(value), tries));
        return;
      end
    end while (response || value[0]);
  endtask

  // A core reset asserted with core_clk stopped, as in the time-out sequence
  task automatic record_core_reset();
    #0.05;
    core_rst_n = 1'b0;
    wait_fabric(4);
    start_core_clock();
    wait_core(4);
    @(posedge core_clk);
    core_rst_n <= 1'b1;
  endtask

  task automatic wait_core_ready(input string what);
    bit response;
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
  endtask

  // core_clk runs for eight edges from just after the fabric edge that
  // raises the request. The core acknowledges on the seventh and is stopped
  // before it can see the request fall, so the time-out comes in the
  // release phase.
  task automatic timed_out_after_acknowledge(input bit write, input logic [15:0] target, input logic [31:0] data,
                                             input string what);
    int seq;
    bit ended;
    longint first;
    timeouts_allowed = 1;
    seq = ahb_push(HTRANS_NONSEQ, write, target, data);
    wait_address_phase(seq);
    @(posedge fabric_clk);
    #(CORE_RESTART_NS);
    first = core_cycle;
    core_clock_stopped = 1'b0;
    wait (core_cycle >= first + 8);
    core_clock_stopped = 1'b1;
    ahb_wait(seq, ended);
    @(negedge fabric_clk);
    if (!ended || !ahb_response[seq[7:0]] || switched_error_cycle != TIMEOUT_WAITS || timeouts_allowed != 0) begin
      fail($sformatf("%s: %s with its first ERROR cycle at %0d, expected the time-out's ERROR at %0d", what,
                     ahb_response[seq[7:0]] ? "ERROR" : "OKAY", switched_error_cycle, TIMEOUT_WAITS));
    end
    timeouts_allowed = 0;
    record_timeouts++;
    expect_core_idle(1'b0, what);
  endtask

  // Record of the time-out sequence: its first time-out, a read of scratch
  // 0x100 that the core served late, and none of the seven after it
  task automatic record_of_timeout_sequence();
    check_record(RECORD_TAKEN, ADDR_SCRATCH + 16'h100, IRQ_TIMEOUT | IRQ_CLOSED, "record left by the time-out sequence");
    clear_bridge_irq(IRQ_TIMEOUT | IRQ_CLOSED);
    check_record(RECORD_TAKEN, ADDR_SCRATCH + 16'h100, '0, "bits 3 and 4 cleared");
  endtask

  // A write that the stopped core takes after its time-out lands
  task automatic record_late_write();
    string what = "write taken after its time-out";
    logic [15:0] target = RECORD_SCRATCH;
    ahb_write(target, 32'h1A7E_0000);
    stop_core_clock();
    timed_out_access(1'b1, target, 32'h1A7E_0001, what);
    check_record(RECORD_OPEN | RECORD_WRITE, target, IRQ_TIMEOUT, {what, ", core_clk stopped"});
    expect_refused(1'b0, target, what);
    start_core_clock();
    wait_record_closed(what);
    check_record(RECORD_TAKEN | RECORD_WRITE, target, IRQ_TIMEOUT | IRQ_CLOSED, {what, ", closed"});
    ahb_read_check(target, 32'h1A7E_0001);
    clear_bridge_irq(IRQ_TIMEOUT | IRQ_CLOSED);
  endtask

  // An access the core has served, timed out in the release phase. The
  // read's data is lost with the ERROR.
  task automatic record_release_phase(input bit write);
    string what = $sformatf("%0s timed out in the release phase", write ? "write" : "read");
    logic [15:0] target = RECORD_SCRATCH + 16'h10 + 16'(4 * int'(write));
    logic [31:0] value = 32'h5E1E_A5E0 | 32'(write);
    ahb_write(target, write ? ~value : value);
    stop_core_clock();
    timed_out_after_acknowledge(write, target, value, what);
    check_record(RECORD_OPEN | (write ? RECORD_WRITE : 5'h0), target, IRQ_TIMEOUT, {what, ", core_clk stopped"});
    start_core_clock();
    wait_record_closed(what);
    check_record(RECORD_TAKEN | (write ? RECORD_WRITE : 5'h0), target, IRQ_TIMEOUT | IRQ_CLOSED, {what, ", closed"});
    ahb_read_check(target, value);
    clear_bridge_irq(IRQ_TIMEOUT | IRQ_CLOSED);
  endtask

  // A second time-out while bit 3 stands keeps the first one's record, and
  // its close sets no BRIDGE_CLOSED
  task automatic record_second_timeout();
    string what = "second time-out with bit 3 set";
    logic [15:0] first = RECORD_SCRATCH + 16'h20;
    logic [15:0] second = RECORD_SCRATCH + 16'h24;
    bit response;
    logic [31:0] value;
    int tries;
    ahb_write(first, 32'h0F1E_57A0);
    ahb_write(second, 32'h5EC0_0D00);
    stop_core_clock();
    timed_out_access(1'b0, first, 32'h0, "first time-out");
    check_record(RECORD_OPEN, first, IRQ_TIMEOUT, "first time-out, open");
    start_core_clock();
    wait_record_closed("first time-out");
    check_record(RECORD_TAKEN, first, IRQ_TIMEOUT | IRQ_CLOSED, "first time-out, closed");
    clear_bridge_irq(IRQ_CLOSED);

    stop_core_clock();
    timed_out_access(1'b1, second, 32'h5EC0_0D01, what);
    check_record(RECORD_TAKEN, first, IRQ_TIMEOUT, {what, ", core_clk stopped"});
    expect_refused(1'b0, first, what);

    // The record cannot show the close, so a switched read that is answered
    // again tells that it has come
    start_core_clock();
    tries = 0;
    do begin
      ahb_access(1'b0, second, 32'h0, response, value);
      tries++;
      if (tries > 16) begin
        fail($sformatf("%s: switched reads still refused after the restart", what));
        return;
      end
    end while (response);
    if (value != 32'h5EC0_0D01) begin
      fail($sformatf("%s: the late write left 0x%08x", what, value));
    end
    wait_fabric(4);
    check_record(RECORD_TAKEN, first, IRQ_TIMEOUT, {what, ", closed"});
    clear_bridge_irq(IRQ_TIMEOUT);
  endtask

  // The handler's sequence with both interrupts enabled
  task automatic record_handler();
    string what = "handler";
    logic [15:0] target = RECORD_SCRATCH + 16'h30;
    int seq;
    int cycles;
    bit ended;
    bit irq_first = 1'b1;
    bit irq_second = 1'b0;
    ahb_write(target, 32'hC0FF_EE00);
    ahb_write(ADDR_IRQ_ENABLE, 32'h18);
    check_record(RECORD_TAKEN, RECORD_SCRATCH + 16'h20, '0, "handler, before");
    stop_core_clock();

    // ahb_irq low in the ERROR's first cycle and high in its second
    timeouts_allowed = 1;
    seq = ahb_push(HTRANS_NONSEQ, 1'b0, target, 32'h0);
    wait_address_phase(seq);
    cycles = 0;
    while (ahb_completed < seq) begin
      @(posedge fabric_clk);
      if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0) begin
        irq_first = ahb_irq;
      end else if (ahb_hresp === 1'b1) begin
        irq_second = ahb_irq;
      end
      cycles++;
      if (cycles > TIMEOUT_WAITS + 8) begin
        fail($sformatf("%s: no answer %0d cycles into the data phase", what, cycles));
        return;
      end
    end
    @(negedge fabric_clk);
    if (!ahb_response[seq[7:0]] || switched_error_cycle != TIMEOUT_WAITS || timeouts_allowed != 0) begin
      fail($sformatf("%s: read ended with %s, first ERROR cycle %0d", what,
                     ahb_response[seq[7:0]] ? "ERROR" : "OKAY", switched_error_cycle));
    end
    timeouts_allowed = 0;
    record_timeouts++;
    if (irq_first !== 1'b0 || irq_second !== 1'b1) begin
      fail($sformatf("%s: ahb_irq %b in the ERROR's first cycle and %b in its second, expected 0 and 1",
                     what, irq_first, irq_second));
    end
    check_record(RECORD_OPEN, target, IRQ_TIMEOUT, {what, ", time-out"});

    // Bit 3 reaches ahb_irq only through its own enable
    ahb_write(ADDR_IRQ_ENABLE, 32'h10);
    wait_fabric(2);
    if (ahb_irq !== 1'b0) begin
      fail({what, ": ahb_irq high with BRIDGE_TIMEOUT set but not enabled"});
    end
    ahb_write(ADDR_IRQ_ENABLE, 32'h18);
    wait_fabric(2);
    if (ahb_irq !== 1'b1) begin
      fail({what, ": ahb_irq low with BRIDGE_TIMEOUT set and enabled again"});
    end

    // Clearing bit 3 drops ahb_irq and leaves the record open
    clear_bridge_irq(IRQ_TIMEOUT);
    wait_fabric(2);
    if (ahb_irq !== 1'b0) begin
      fail({what, ": ahb_irq still high after bit 3 was cleared"});
    end
    check_record(RECORD_OPEN, target, '0, {what, ", bit 3 cleared"});

    // The close raises it again through bit 4
    start_core_clock();
    cycles = 0;
    while (ahb_irq !== 1'b1) begin
      @(posedge fabric_clk);
      cycles++;
      if (cycles > 200) begin
        fail({what, ": ahb_irq never rose for the close"});
        return;
      end
    end
    check_record(RECORD_TAKEN, target, IRQ_CLOSED, {what, ", closed"});
    clear_bridge_irq(IRQ_CLOSED);
    wait_fabric(2);
    if (ahb_irq !== 1'b0) begin
      fail({what, ": ahb_irq still high after bit 4 was cleared"});
    end
    check_record(RECORD_TAKEN, target, '0, {what, ", bit 4 cleared"});
  endtask

  // Restart of core_clk swept from handshakes that close just in time to
  // acknowledges that reach the slave with the time-out or after it. Each
  // access either ends in time with OKAY and leaves the record alone, or
  // ends with the time-out's ERROR and is recorded as taken.
  task automatic record_sweep();
    logic [4:0] status;
    logic [15:0] address;
    int okay [2] = '{0, 0};
    int late [2] = '{0, 0};
    int point = 0;

    status = RECORD_TAKEN;
    address = RECORD_SCRATCH + 16'h30;
    for (int cycles = SWEEP_FIRST; cycles < SWEEP_FIRST + SWEEP_CYCLES; cycles++) begin
      for (int step = 0; step < SWEEP_OFFSETS; step++) begin
        for (int write = 0; write < 2; write++) begin
          string what;
          logic [15:0] target;
          logic [31:0] old_value;
          logic [31:0] value;
          real offset;
          int seq;
          bit ended;

          offset = SWEEP_START_NS + SWEEP_STEP_NS * step;
          what = $sformatf("%0s with core_clk restarted %0d cycles and %0.2f ns after the request",
                           write ? "write" : "read", cycles, offset);
          target = RECORD_SCRATCH + 16'h100 + 16'(4 * (point % 64));
          old_value = 32'h5EED_0000 | 32'(point);
          value = 32'h7E57_0000 | 32'(point);
          ahb_write(target, old_value);
          stop_core_clock();
          timeouts_allowed = 1;
          seq = ahb_push(HTRANS_NONSEQ, write[0], target, value);
          wait_address_phase(seq);
          @(posedge fabric_clk);
          wait_fabric(cycles);
          #(offset);
          core_clock_stopped = 1'b0;
          ahb_wait(seq, ended);
          @(negedge fabric_clk);

          if (!ahb_response[seq[7:0]]) begin
            if (timeouts_allowed != 1 || (!write && ahb_read_data[seq[7:0]] != old_value)) begin
              fail($sformatf("%s: OKAY 0x%08x with %0d time-outs left, expected 0x%08x before the time-out", what,
                             ahb_read_data[seq[7:0]], timeouts_allowed, old_value));
            end
            check_record(status, address, '0, what);
            okay[write]++;
          end else begin
            if (switched_error_cycle != TIMEOUT_WAITS || timeouts_allowed != 0 || ahb_read_data[seq[7:0]] != 32'h0) begin
              fail($sformatf("%s: ERROR 0x%08x with its first cycle at %0d, expected zero data and the time-out's cycle %0d",
                             what, ahb_read_data[seq[7:0]], switched_error_cycle, TIMEOUT_WAITS));
            end
            record_timeouts++;
            wait_record_closed(what);
            status = RECORD_TAKEN | (write ? RECORD_WRITE : 5'h0);
            address = target;
            check_record(status, address, IRQ_TIMEOUT | IRQ_CLOSED, what);
            clear_bridge_irq(IRQ_TIMEOUT | IRQ_CLOSED);
            late[write]++;
          end
          if (verbose) begin
            $display("%0.3f ns: %s: %s", $realtime, what, ahb_response[seq[7:0]] ? "ERROR, taken" : "OKAY");
          end
          timeouts_allowed = 0;
          ahb_read_check(target, write ? value : old_value);
          point++;
        end
      end
    end
    sweep_status = status;
    sweep_address = address;
    $display("bridge record sweep: reads %0d in time and %0d timed out, writes %0d in time and %0d timed out",
             okay[0], late[0], okay[1], late[1]);
    if (okay[0] == 0 || late[0] == 0 || okay[1] == 0 || late[1] == 0) begin
      fail("bridge record sweep: the restart range does not straddle the time-out for both reads and writes");
    end
  endtask

  // A scratch write while the engine runs is refused by the core, also
  // when that answer comes after the time-out
  task automatic record_refused();
    string what = "scratch write refused after its time-out";
    logic [15:0] target = RECORD_SCRATCH + 16'h40;
    load_firmware();
    ahb_write(target, 32'h0DD0_0000);
    ahb_write(ADDR_CTRL, 32'h0);
    wait_fabric(4);
    ahb_write(target, 32'h0DD0_0001, 1);
    check_record(sweep_status, sweep_address, '0, "scratch write refused in time");
    stop_core_clock();
    timed_out_access(1'b1, target, 32'h0DD0_0002, what);
    check_record(RECORD_OPEN | RECORD_WRITE, target, IRQ_TIMEOUT, {what, ", core_clk stopped"});
    start_core_clock();
    wait_record_closed(what);
    check_record(RECORD_REFUSED | RECORD_WRITE, target, IRQ_TIMEOUT | IRQ_CLOSED, {what, ", closed"});
    ahb_write(ADDR_CTRL, 32'h1);
    ahb_read_check(target, 32'h0DD0_0000);
    clear_bridge_irq(IRQ_TIMEOUT | IRQ_CLOSED);
  endtask

  // A core reset closes a read that the stopped core never took
  task automatic record_dropped_by_core_reset();
    string what = "time-out closed by a core reset before the acknowledge";
    logic [15:0] target = RECORD_SCRATCH + 16'h50;
    ahb_write(target, 32'hD20B_0000);
    stop_core_clock();
    timed_out_access(1'b0, target, 32'h0, what);
    check_record(RECORD_OPEN, target, IRQ_TIMEOUT, {what, ", core_clk stopped"});
    record_core_reset();
    wait_record_closed(what);
    check_record(RECORD_DROPPED, target, IRQ_TIMEOUT | IRQ_CLOSED, {what, ", closed"});
    expect_switched_answered(target, 32'hD20B_0002, what);
    clear_bridge_irq(IRQ_TIMEOUT | IRQ_CLOSED);
  endtask

  // A write acknowledged long before a core reset stays taken. The slave
  // sees the acknowledge within the first six data-phase cycles, and the
  // reset comes after the time-out.
  task automatic record_taken_before_core_reset();
    string what = "write acknowledged before a core reset";
    logic [15:0] target = RECORD_SCRATCH + 16'h54;
    ahb_write(target, 32'hD20B_0000);
    stop_core_clock();
    timed_out_after_acknowledge(1'b1, target, 32'hD20B_0001, what);
    check_record(RECORD_OPEN | RECORD_WRITE, target, IRQ_TIMEOUT, {what, ", core_clk stopped"});
    record_core_reset();
    wait_record_closed(what);
    check_record(RECORD_TAKEN | RECORD_WRITE, target, IRQ_TIMEOUT | IRQ_CLOSED, {what, ", closed"});
    wait_core_ready(what);
    ahb_read_check(target, 32'hD20B_0001);
    expect_switched_answered(target, 32'hD20B_0002, what);
    clear_bridge_irq(IRQ_TIMEOUT | IRQ_CLOSED);
  endtask

  // Core reset swept across the acknowledge of a timed-out write. core_clk
  // restarts after the time-out and stops after its eighth edge, so the
  // core raises br_ack on its seventh and holds it. br_ack and the
  // core-reset marker cross by synchronizers of the same depth, so the
  // record must read DROPPED when the reset reaches the slave's first flop
  // at most two fabric edges after the acknowledge does, and TAKEN with the
  // write landed when it comes later.
  //
  // The clock stays stopped until the reset has crossed. A running core
  // drops br_ack at its first edge in reset, so the handshake can close in
  // the cycle in which the slave sees the reset, and the record then reads
  // TAKEN inside the window.
  // The core holds its acknowledge through the reset when held is set, and
  // runs on through it otherwise, when it drops the acknowledge at the reset
  task automatic record_reset_sweep(input bit held);
    int dropped = 0;
    int taken = 0;
    for (int point = 0; point < RESET_SWEEP_POINTS; point++) begin
      string what;
      logic [15:0] target;
      logic [31:0] old_value;
      logic [31:0] value;
      logic [31:0] scratch;
      logic [4:0] outcome;
      real offset;
      longint first;
      longint acknowledge_edge;
      longint reset_edge;
      bit response;

      offset = RESET_SWEEP_START_NS + RESET_SWEEP_STEP_NS * point;
      target = RECORD_SCRATCH + 16'h200 + 16'(4 * point);
      old_value = 32'h5EED_A000 | 32'(point);
      value = 32'h7E57_A000 | 32'(point);
      what = $sformatf("write with a core reset %0.2f ns after the restart, core_clk %0s", offset,
                       held ? "stopped after the acknowledge" : "running");
      target = target + (held ? 16'h0 : 16'h80);
      ahb_write(target, old_value);
      stop_core_clock();
      timed_out_access(1'b1, target, value, what);

      // Eight core edges, the acknowledge and the reset, timed from the restart
      @(posedge fabric_clk);
      #(CORE_RESTART_NS);
      first = core_cycle;
      core_clock_stopped = 1'b0;
      fork
        begin
          if (held) begin
            wait (core_cycle >= first + 8);
            core_clock_stopped = 1'b1;
          end
        end
        begin
          wait (core_cycle >= first + 7);
          @(posedge fabric_clk);
          acknowledge_edge = fabric_cycle;
        end
        begin
          #(offset);
          core_rst_n = 1'b0;
          @(posedge fabric_clk);
          reset_edge = fabric_cycle;
        end
      join

      // Reset released with core_clk running
      if (held) begin
        wait_fabric(4);
        start_core_clock();
        wait_core(4);
      end else begin
        #(core_reset_minimum());
      end
      @(posedge core_clk);
      core_rst_n <= 1'b1;

      what = $sformatf("%s, %0d fabric edges after the acknowledge", what, reset_edge - acknowledge_edge);
      outcome = reset_edge - acknowledge_edge <= 2 ? RECORD_DROPPED : RECORD_TAKEN;
      wait_record_closed(what);
      check_record(outcome | RECORD_WRITE, target, IRQ_TIMEOUT | IRQ_CLOSED, what);
      clear_bridge_irq(IRQ_TIMEOUT | IRQ_CLOSED);

      // A dropped write may have landed or not
      wait_core_ready(what);
      ahb_access(1'b0, target, 32'h0, response, scratch);
      if (response || !(scratch == value || (outcome == RECORD_DROPPED && scratch == old_value))) begin
        fail($sformatf("%s: scratch read %s 0x%08x after a %s write", what, response ? "ERROR" : "OKAY", scratch,
                       outcome == RECORD_DROPPED ? "dropped" : "taken"));
      end
      if (outcome == RECORD_DROPPED) begin
        dropped++;
      end else begin
        taken++;
      end
      if (verbose) begin
        $display("%0.3f ns: %s: %s, scratch 0x%08x", $realtime, what, record_text(32'(outcome)), scratch);
      end
    end
    $display("bridge reset sweep, core_clk %0s: %0d writes dropped and %0d taken",
             held ? "held" : "running", dropped, taken);
    if (dropped == 0 || taken == 0) begin
      fail("bridge reset sweep: the reset range does not straddle the end of the drop window");
    end
  endtask

  // The commit to power-off closes an untaken write
  task automatic record_dropped_by_power_off();
    string what = "time-out closed by the power-off commit";
    logic [15:0] target = RECORD_SCRATCH + 16'h60;
    stop_core_clock();
    timed_out_access(1'b1, target, 32'hD20F_0001, what);
    check_record(RECORD_OPEN | RECORD_WRITE, target, IRQ_TIMEOUT, {what, ", core_clk stopped"});
    @(posedge fabric_clk);
    pwr_off_req <= 1'b1;
    wait_ack(1'b1, 4000);
    wait_record_closed(what);
    check_record(RECORD_DROPPED | RECORD_WRITE, target, IRQ_TIMEOUT | IRQ_CLOSED, {what, ", closed"});
    start_core_clock();
    complete_power_cycle(40);
    expect_switched_answered(target, 32'hD20F_0002, what);
    check_record(RECORD_DROPPED | RECORD_WRITE, target, IRQ_TIMEOUT | IRQ_CLOSED, {what, ", after the power-up"});
    clear_bridge_irq(IRQ_TIMEOUT | IRQ_CLOSED);
  endtask

  // fabric_rst_n while the record is open clears it with the other
  // always-on registers and records no outcome
  task automatic record_fabric_reset();
    string what = "time-out cut by a fabric reset";
    logic [15:0] target = RECORD_SCRATCH + 16'h70;
    ahb_write(ADDR_IRQ_ENABLE, 32'h1F);
    stop_core_clock();
    timed_out_access(1'b1, target, 32'hFA0B_0001, what);
    check_record(RECORD_OPEN | RECORD_WRITE, target, IRQ_TIMEOUT, {what, ", core_clk stopped"});

    // Both clocks run for the power-up behind the reset
    #0.05;
    fabric_rst_n = 1'b0;
    pwr_off_req = 1'b0;
    no_traffic = 1'b1;
    wait_fabric(2);
    start_core_clock();
    wait_fabric(6);
    release_fabric_reset();
    check_record('0, 16'h0, '0, {what, ", after the reset"});
    ahb_read_check(ADDR_IRQ_ENABLE, 32'h0);
    expect_switched_answered(target, 32'hFA0B_0002, what);
    check_record('0, 16'h0, '0, {what, ", after the power-up"});
  endtask

  task automatic bridge_record_tests();
    int seen;
    seen = timeouts_seen;
    record_timeouts = 0;
    timeout_sequence = 1'b1;
    record_of_timeout_sequence();
    record_late_write();
    record_release_phase(1'b1);
    record_release_phase(1'b0);
    record_second_timeout();
    record_handler();
    record_sweep();
    record_refused();
    record_dropped_by_core_reset();
    record_taken_before_core_reset();
    record_reset_sweep(1'b1);
    record_reset_sweep(1'b0);
    record_dropped_by_power_off();
    record_fabric_reset();
    timeout_sequence = 1'b0;
    timeouts_allowed = 0;
    if (timeouts_seen - seen != record_timeouts) begin
      fail($sformatf("time-out record sequence: %0d time-outs seen, expected %0d", timeouts_seen - seen, record_timeouts));
    end
  endtask
