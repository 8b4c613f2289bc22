--- a/tb/carnation_cp_tb.sv
+++ b/tb/carnation_cp_tb.sv
@@ -180,6 +180,10 @@
 
   // Clocks
 
+  // A stop holds core_clk low from the end of its current period, and the
+  // first rising edge after a restart comes at once
+  bit core_clock_stopped = 1'b0;
+
   initial begin
     real high_ns;
     real low_ns;
@@ -188,6 +192,7 @@
     low_ns = core_period_ns - high_ns;
     #0.29;
     forever begin
+      wait (!core_clock_stopped);
       core_clk = 1'b1;
       #(high_ns);
       core_clk = 1'b0;
@@ -912,6 +917,7 @@
   int      ahb_pushed = 0;
   int      ahb_completed = 0;
   bit      ahb_response [0:255];
+  longint  ahb_start_cycle [0:255];
   longint  ahb_end_cycle [0:255];
   logic [31:0] ahb_read_data [0:255];
   bit      ahb_address_valid = 1'b0;
@@ -944,6 +950,9 @@
         ahb_read_data[ahb_data_seq[7:0]] = ahb_hrdata;
         ahb_completed++;
       end
+      if (ahb_address_valid) begin
+        ahb_start_cycle[ahb_address_seq[7:0]] = fabric_cycle;
+      end
       ahb_data_valid = ahb_address_valid;
       ahb_data_seq = ahb_address_seq;
       ahb_hwdata <= ahb_address_valid && ahb_address_op.write ? ahb_address_op.data : $urandom;
@@ -1061,11 +1070,30 @@
   bit mon_error_first = 1'b0;
   int mon_waits = 0;
 
+  // Switched data phases. The bridge time-out's ERROR takes the 34th and
+  // 35th cycles of the data phase, so a switched transfer that reaches 34
+  // wait cycles has met it. Only the time-out sequence allows that, one
+  // time-out for each transfer that it times out on purpose.
+  localparam int TIMEOUT_WAITS = 34;
+  bit          mon_data_switched = 1'b0;
+  logic [15:0] mon_data_address = '0;
+  int          mon_cycles = 0;
+  int          mon_error_cycle = 0;
+  bit          timeout_sequence = 1'b0;
+  int          timeouts_allowed = 0;
+  int          timeouts_seen = 0;
+  int          switched_cycles = 0;
+  int          switched_error_cycle = 0;
+  int          switched_longest = 0;
+
   always @(posedge fabric_clk) begin
     if (!fabric_rst_n) begin
       mon_data_phase = 1'b0;
       mon_error_first = 1'b0;
       mon_waits = 0;
+      mon_data_switched = 1'b0;
+      mon_cycles = 0;
+      mon_error_cycle = 0;
     end else if (armed) begin
       if (ahb_hreadyout !== 1'b0 && ahb_hreadyout !== 1'b1) begin
         fail("ahb_hreadyout unknown");
@@ -1084,8 +1112,21 @@
         if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1 && !mon_error_first) begin
           fail("AHB ERROR response of one cycle");
         end
+        mon_cycles++;
+        if (ahb_hresp === 1'b1 && mon_error_cycle == 0) begin
+          mon_error_cycle = mon_cycles;
+        end
         if (ahb_hreadyout === 1'b0) begin
           mon_waits++;
+          if (mon_data_switched && mon_waits == TIMEOUT_WAITS) begin
+            timeouts_seen++;
+            if (timeout_sequence && timeouts_allowed > 0) begin
+              timeouts_allowed--;
+            end else begin
+              fail($sformatf("switched transfer to 0x%04x met the bridge time-out: %0d wait cycles%0s", mon_data_address,
+                             mon_waits, timeout_sequence ? ", more than the time-out sequence caused" : ""));
+            end
+          end
           if (mon_data_always_on && ahb_hresp === 1'b0 && mon_waits > (mon_data_after_write ? 1 : 0)) begin
             fail("always-on register access with more wait states than allowed");
           end
@@ -1096,6 +1137,17 @@
       end
       mon_error_first = mon_data_phase && ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0;
       if (ahb_hreadyout === 1'b1) begin
+        if (mon_data_phase && mon_data_switched) begin
+          switched_cycles = mon_cycles;
+          switched_error_cycle = mon_error_cycle;
+          if (!timeout_sequence && mon_cycles > switched_longest) begin
+            switched_longest = mon_cycles;
+          end
+        end
+        mon_data_switched = ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_haddr[15:12] != 4'd0;
+        mon_data_address = ahb_haddr;
+        mon_cycles = 0;
+        mon_error_cycle = 0;
         mon_data_after_write = mon_data_phase && mon_data_transfer && mon_data_write;
         mon_data_phase = ahb_hsel === 1'b1;
         mon_data_transfer = ahb_htrans[1] === 1'b1;
@@ -2050,6 +2102,329 @@
     start_clean();
     run_case("probe");
     ahb_tests();
+    bridge_timeout_tests();
+  endtask
+
+  // Bridge time-out sequence. core_clk is stopped without a core reset
+  // during switched transfers to scratch, with the engine halted.
+
+  localparam real CORE_RESTART_NS = 0.6;
+  localparam int STOP_UNTAKEN = 0;
+  localparam int STOP_ON_BUS = 1;
+  localparam int STOP_ACKNOWLEDGED = 2;
+  localparam int BURST_EDGES = 6;
+
+  // Restart at a fixed offset from a fabric_clk edge, so the core edges fall
+  // the same way against the request in every case
+  task automatic start_core_clock();
+    @(posedge fabric_clk);
+    #(CORE_RESTART_NS);
+    core_clock_stopped = 1'b0;
+  endtask
+
+  // Returns at the falling edge after the address phase of transfer seq was taken
+  task automatic wait_address_phase(input int seq);
+    int cycles = 0;
+    while (ahb_completed < seq && !(ahb_data_valid && ahb_data_seq == seq)) begin
+      @(negedge fabric_clk);
+      cycles++;
+      if (cycles > 2000) begin
+        fail($sformatf("AHB transfer %0d never started", seq));
+        return;
+      end
+    end
+  endtask
+
+  function automatic longint ahb_cycles(input int seq);
+    return ahb_end_cycle[seq[7:0]] - ahb_start_cycle[seq[7:0]];
+  endfunction
+
+  task automatic expect_refused(input bit write, input logic [15:0] addr, input string when);
+    int seq;
+    bit ended;
+    seq = ahb_push(HTRANS_NONSEQ, write, addr, 32'hBAD0_0000 | 32'(addr));
+    ahb_wait(seq, ended);
+    if (!ahb_response[seq[7:0]] || ahb_cycles(seq) != 2) begin
+      fail($sformatf("%0s: switched %0s 0x%04x ended with %0s after %0d cycles, not refused at once",
+                     when, write ? "write" : "read", addr, ahb_response[seq[7:0]] ? "ERROR" : "OKAY", ahb_cycles(seq)));
+    end
+  endtask
+
+  // POWER_STATUS shows the core's idle flag behind a synchronizer, and it
+  // holds still while core_clk is stopped
+  task automatic expect_core_idle(input bit idle, input string when);
+    bit response;
+    logic [31:0] value;
+    ahb_access(1'b0, ADDR_POWER_STATUS, 32'h0, response, value);
+    if (response || value[6:5] != {idle, 1'b1}) begin
+      fail($sformatf("%s: POWER_STATUS %s 0x%08x, expected the core ready and %s", when,
+                     response ? "ERROR" : "OKAY", value, idle ? "idle" : "busy"));
+    end
+  endtask
+
+  task automatic bridge_timeout_case(input bit write, input int stop);
+    string stop_names [3] = '{"before the request was taken", "on the register bus", "with the acknowledge high"};
+    string what;
+    logic [15:0] target;
+    logic [15:0] other;
+    logic [31:0] initial_value;
+    logic [31:0] value;
+    logic [31:0] other_value;
+    logic [31:0] data;
+    int seq;
+    int first;
+    int cycles;
+    int tries;
+    bit response;
+    bit ended;
+
+    what = $sformatf("%0s, core_clk stopped %0s", write ? "write" : "read", stop_names[stop]);
+    target = ADDR_SCRATCH + 16'h100 + 16'(16 * (3 * int'(write) + stop));
+    other = target + 16'h8;
+    initial_value = 32'h5EED_0000 | 32'(16 * int'(write) + stop);
+    value = 32'h7E57_0000 | 32'(16 * int'(write) + stop);
+    other_value = ~initial_value;
+    ahb_write(target, initial_value);
+    ahb_write(other, other_value);
+
+    // Stop points. An untaken request finds core_clk already stopped.
+    // Counted from the fabric edge that raises br_req, the core
+    // takes the request on its third edge, the scratch answers on its sixth
+    // and br_ack rises on its seventh. br_req falls two or three fabric edges
+    // later, so after the eighth the core holds br_ack and has not seen it fall.
+    core_clock_stopped = 1'b1;
+    wait_fabric(2);
+    if (stop != STOP_UNTAKEN) begin
+      start_core_clock();
+    end
+    timeouts_allowed = 1;
+    seq = ahb_push(HTRANS_NONSEQ, write, target, value);
+    wait_address_phase(seq);
+    if (stop != STOP_UNTAKEN) begin
+      @(posedge fabric_clk);
+      repeat (stop == STOP_ON_BUS ? 5 : 8) @(posedge core_clk);
+      core_clock_stopped = 1'b1;
+    end
+
+    // ERROR in the 34th data cycle, ready in the 35th
+    cycles = 0;
+    while (ahb_completed < seq) begin
+      @(posedge fabric_clk);
+      cycles++;
+      if (cycles > TIMEOUT_WAITS + 8) begin
+        fail($sformatf("%s: no answer %0d cycles into the data phase, where the time-out gives ERROR in cycle %0d", what, cycles, TIMEOUT_WAITS));
+        return;
+      end
+    end
+    @(negedge fabric_clk);
+    if (!ahb_response[seq[7:0]] || switched_error_cycle != TIMEOUT_WAITS || switched_cycles != TIMEOUT_WAITS + 1) begin
+      fail($sformatf("%s: %s with its first ERROR cycle at %0d and the data phase %0d cycles long, expected %0d and %0d",
+                     what, ahb_response[seq[7:0]] ? "ERROR" : "OKAY", switched_error_cycle, switched_cycles,
+                     TIMEOUT_WAITS, TIMEOUT_WAITS + 1));
+    end
+    if (timeouts_allowed != 0) begin
+      fail($sformatf("%s: the monitor saw no time-out", what));
+    end
+
+    // Stopped: the always-on registers answer, switched accesses are refused
+    ahb_read_check(ADDR_ID, 32'h4350_0001);
+    expect_core_idle(stop == STOP_UNTAKEN, {what, ", after the time-out"});
+    expect_refused(1'b0, other, what);
+    expect_refused(1'b1, target, what);
+    wait_fabric(100);
+    expect_refused(1'b0, target, what);
+    ahb_read_check(ADDR_ID, 32'h4350_0001);
+
+    // Six core cycles, then stopped again. Only a core that held its
+    // acknowledge is idle after them: it drops the acknowledge on the third
+    // edge, while a new one has to reach the fabric and see br_req fall first.
+    start_core_clock();
+    repeat (BURST_EDGES) @(posedge core_clk);
+    core_clock_stopped = 1'b1;
+    wait_fabric(4);
+    expect_core_idle(stop == STOP_ACKNOWLEDGED, {what, ", six core cycles after a restart"});
+
+    // The flag clears once br_req and br_ack are both low. Until then a
+    // switched read is refused at once, and after it the read waits for the core.
+    seq = ahb_push(HTRANS_NONSEQ, 1'b0, other, 32'h0);
+    wait_address_phase(seq);
+    wait_fabric(4);
+    if (stop == STOP_ACKNOWLEDGED) begin
+      if (ahb_completed >= seq) begin
+        fail($sformatf("%s: switched read refused after the core dropped its acknowledge", what));
+      end
+    end else if (ahb_completed < seq || !ahb_response[seq[7:0]] || ahb_cycles(seq) != 2) begin
+      fail($sformatf("%s: switched read not refused while the late acknowledge was owed", what));
+    end
+
+    // Running again. What is left of the late handshake happens under
+    // back-to-back always-on reads, and the read that waited gets its own answer.
+    start_core_clock();
+    first = ahb_push(HTRANS_NONSEQ, 1'b0, ADDR_ID, 32'h0);
+    for (int k = 1; k < 16; k++) begin
+      void'(ahb_push(HTRANS_NONSEQ, 1'b0, ADDR_ID, 32'h0));
+    end
+    ahb_wait(first + 15, ended);
+    for (int k = 0; k < 16; k++) begin
+      if (ahb_response[(first + k) % 256] || ahb_read_data[(first + k) % 256] != 32'h4350_0001) begin
+        fail($sformatf("%s: ID read %0d after the restart: %s 0x%08x", what, k,
+                       ahb_response[(first + k) % 256] ? "ERROR" : "OKAY", ahb_read_data[(first + k) % 256]));
+      end
+    end
+    if (stop == STOP_ACKNOWLEDGED && (ahb_response[seq[7:0]] || ahb_read_data[seq[7:0]] != other_value)) begin
+      fail($sformatf("%s: switched read across the restart: %s 0x%08x, expected OKAY 0x%08x", what,
+                     ahb_response[seq[7:0]] ? "ERROR" : "OKAY", ahb_read_data[seq[7:0]], other_value));
+    end
+
+    // Switched reads are refused at once until the flag clears, then answered
+    // with their own register
+    tries = 0;
+    do begin
+      seq = ahb_push(HTRANS_NONSEQ, 1'b0, other, 32'h0);
+      ahb_wait(seq, ended);
+      response = ahb_response[seq[7:0]];
+      data = ahb_read_data[seq[7:0]];
+      if (response && ahb_cycles(seq) != 2) begin
+        fail($sformatf("%s: switched read after the restart ended with ERROR after %0d cycles", what, ahb_cycles(seq)));
+      end
+      tries++;
+      if (tries > 8) begin
+        fail($sformatf("%s: switched reads still refused after the restart", what));
+        return;
+      end
+    end while (response);
+    if (data != other_value) begin
+      fail($sformatf("%s: switched read after the restart: 0x%08x, expected 0x%08x", what, data, other_value));
+    end
+
+    // A timed-out write has taken effect in all three cases, although the
+    // master was told ERROR. A request the core never took stayed high, so the
+    // core took it once core_clk ran. On the register bus, the scratch word had
+    // been written on the edge before the stop and only the answer was owed.
+    // With the acknowledge high, the whole transfer was done before the stop.
+    // The writes refused while the flag stood left no trace.
+    ahb_read_check(target, write ? value : initial_value);
+    ahb_write(target, ~value);
+    ahb_read_check(target, ~value);
+    if (verbose) begin
+      $display("%0.3f ns: %s: time-out and recovery as expected", $realtime, what);
+    end
+  endtask
+
+  // Times out a switched read that the stopped core never takes, and checks
+  // that a second switched read is refused at once
+  task automatic untaken_timeout(input logic [15:0] target, input string what);
+    int seq;
+    bit ended;
+    core_clock_stopped = 1'b1;
+    wait_fabric(2);
+    timeouts_allowed = 1;
+    seq = ahb_push(HTRANS_NONSEQ, 1'b0, target, 32'h0);
+    ahb_wait(seq, ended);
+    @(negedge fabric_clk);
+    if (!ahb_response[seq[7:0]] || switched_error_cycle != TIMEOUT_WAITS || timeouts_allowed != 0) begin
+      fail($sformatf("%s: %s with its first ERROR cycle at %0d, expected the time-out's ERROR at %0d", what,
+                     ahb_response[seq[7:0]] ? "ERROR" : "OKAY", switched_error_cycle, TIMEOUT_WAITS));
+    end
+    expect_refused(1'b0, target, what);
+  endtask
+
+  // Waits for core ready after a reset, then expects a switched write and
+  // read to be answered again
+  task automatic expect_switched_answered(input logic [15:0] target, input logic [31:0] value, input string what);
+    bit response;
+    bit write_response;
+    logic [31:0] status;
+    int tries = 0;
+    do begin
+      ahb_access(1'b0, ADDR_POWER_STATUS, 32'h0, response, status);
+      tries++;
+      if (tries > 4000) begin
+        fail($sformatf("%s: core never reported ready", what));
+        return;
+      end
+    end while (response || (status & 32'h3F) != 32'h20);
+    ahb_access(1'b1, target, value, write_response, status);
+    ahb_access(1'b0, target, 32'h0, response, status);
+    if (write_response || response || status != value) begin
+      fail($sformatf("%s: switched write and read of 0x%04x ended %s and %s 0x%08x after the handshake was closed, expected OKAY 0x%08x",
+                     what, target, write_response ? "ERROR" : "OKAY", response ? "ERROR" : "OKAY", status, value));
+    end
+  endtask
+
+  // A core reset closes a handshake that the core never took. It is applied
+  // with core_clk stopped, so the request cannot be served before it drops.
+  task automatic timeout_closed_by_core_reset();
+    string what = "read, core_clk stopped, closed by a core reset";
+    logic [15:0] target = ADDR_SCRATCH + 16'h160;
+    untaken_timeout(target, what);
+    #0.05;
+    core_rst_n = 1'b0;
+    wait_fabric(4);
+    start_core_clock();
+    wait_core(4);
+    @(posedge core_clk);
+    core_rst_n <= 1'b1;
+    expect_switched_answered(target, 32'hC0DE_0160, what);
+  endtask
+
+  // A power-off closes a handshake that the core never took. The commit
+  // drops the request, and core_clk runs again only once the switched reset
+  // is held, so the core finds the request low after the wake.
+  task automatic timeout_closed_by_power_off();
+    string what = "read, core_clk stopped, closed by a power-off";
+    logic [15:0] target = ADDR_SCRATCH + 16'h170;
+    untaken_timeout(target, what);
+    @(posedge fabric_clk);
+    pwr_off_req <= 1'b1;
+    wait_ack(1'b1, 4000);
+    if (pwr_sw_rst_n !== 1'b0) begin
+      fail({what, ": power-off acknowledged with the switched reset released"});
+    end
+    start_core_clock();
+    complete_power_cycle(40);
+    expect_switched_answered(target, 32'hC0DE_0170, what);
+  endtask
+
+  task automatic bridge_timeout_tests();
+    bit response;
+    logic [31:0] value;
+    int tries;
+    int seen;
+
+    tries = 0;
+    do begin
+      ahb_access(1'b0, ADDR_POWER_STATUS, 32'h0, response, value);
+      tries++;
+      if (tries > 4000) begin
+        fail("core never reported ready");
+        return;
+      end
+    end while (response || (value & 32'h3F) != 32'h20);
+    ahb_write(ADDR_CTRL, 32'h1);
+    expect_core_idle(1'b1, "before the first time-out");
+
+    // Time-outs are allowed from here to the end of the last case only
+    seen = timeouts_seen;
+    timeout_sequence = 1'b1;
+    for (int write = 0; write < 2; write++) begin
+      for (int stop = STOP_UNTAKEN; stop <= STOP_ACKNOWLEDGED; stop++) begin
+        bridge_timeout_case(write[0], stop);
+      end
+    end
+    timeout_closed_by_core_reset();
+    timeout_closed_by_power_off();
+    timeout_sequence = 1'b0;
+    timeouts_allowed = 0;
+    if (timeouts_seen - seen != 8) begin
+      fail($sformatf("time-out sequence: %0d time-outs seen, expected 8", timeouts_seen - seen));
+    end
+  endtask
+
+  task automatic run_bridge_timeout();
+    start_clean();
+    bridge_timeout_tests();
+    run_case("probe");
   endtask
 
   initial begin
@@ -2090,10 +2465,13 @@
         run_case("credits_events");
       end
       "engine_random": run_engine_random();
+      "bridge_timeout": run_bridge_timeout();
       default: fail({"unknown test ", test_name});
     endcase
     if (!finished) begin
       finished = 1'b1;
+      $display("longest switched data phase %0d fabric cycles outside the time-out sequence, %0d bridge time-outs",
+               switched_longest, timeouts_seen);
       $display("BENCH PASS");
       $finish;
     end
