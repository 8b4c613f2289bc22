// Register-bus and engine shadow reads under splitter backpressure

  localparam real FABRIC_PERIOD_NS = 2.5;

  // The shadow_stream case sends its sustained writes with this context
  localparam logic [3:0] STREAM_CONTEXT = 4'd13;
  localparam int STREAM_MARGIN = 100;

  // Register-bus shadow reads, data phase in fabric cycles

  bit          shadow_watch = 1'b0;
  bit          shadow_phase = 1'b0;
  logic [15:0] shadow_address = '0;
  int          shadow_cycles = 0;
  int          shadow_bound = 0;
  int          shadow_answered = 0;
  int          shadow_longest = 0;
  realtime     shadow_start_ns = 0.0;
  realtime     shadow_read_start [$];
  realtime     shadow_read_end [$];

  // The same reads in core_clk edges from the bridge's accept edge to its
  // acknowledge. The ports show the acknowledge only through the rest of the
  // handshake, so the bench follows it across the clocks from the edges of
  // the read. The request rises at the end of data-phase cycle 1, and each
  // crossing is seen on the third edge after it (two synchronizer flops, then
  // the edge that acts). The slave raises ahb_hreadyout on the edge after it
  // has seen the acknowledge low, and the master samples it one edge later.
  localparam int SHADOW_ACK_FIRST = 4;
  localparam int SHADOW_ACK_LAST = 6;
  localparam int SHADOW_ACK_TRIED = 12;

  realtime shadow_core_edges [$];
  realtime shadow_fabric_edges [$];
  int      shadow_ack_most = 0;
  int      shadow_at_bound = 0;

  always @(posedge core_clk) begin
    if (shadow_phase) begin
      shadow_core_edges.push_back($realtime);
    end
  end

  // The count-th edge after time t, or -1 while it is still to come
  function automatic realtime core_edge_after(input realtime t, input int count);
    foreach (shadow_core_edges[k]) begin
      if (shadow_core_edges[k] > t) begin
        count--;
        if (count == 0) begin
          return shadow_core_edges[k];
        end
      end
    end
    return -1.0;
  endfunction

  function automatic realtime fabric_edge_after(input realtime t, input int count);
    foreach (shadow_fabric_edges[k]) begin
      if (shadow_fabric_edges[k] > t) begin
        count--;
        if (count == 0) begin
          return shadow_fabric_edges[k];
        end
      end
    end
    return -1.0;
  endfunction

  // The fabric edge that ends the current read if the acknowledge rises on
  // core edge ack_edge after the accept, or -1 while that edge is to come
  function automatic realtime shadow_end_for(input int ack_edge);
    realtime t;
    t = fabric_edge_after(shadow_start_ns, 1);
    if (t >= 0.0) t = core_edge_after(t, 3);
    if (t >= 0.0) t = core_edge_after(t, ack_edge);
    if (t >= 0.0) t = fabric_edge_after(t, 3);
    if (t >= 0.0) t = core_edge_after(t, 3);
    if (t >= 0.0) t = fabric_edge_after(t, 3);
    if (t >= 0.0) t = fabric_edge_after(t, 2);
    return t;
  endfunction

  // Acknowledge edges that end the read at this fabric edge, fewest and most
  task automatic shadow_ack_edges(output int fewest, output int most);
    fewest = 0;
    most = 0;
    for (int n = 1; n <= SHADOW_ACK_TRIED; n++) begin
      if (shadow_end_for(n) == $realtime) begin
        if (fewest == 0) begin
          fewest = n;
        end
        most = n;
      end
    end
  endtask

  // A read is failed at the first fabric edge past the end that an
  // acknowledge on the sixth core edge would give, and at the fabric-cycle
  // bound, well before the time-out
  always @(posedge fabric_clk) begin
    if (!fabric_rst_n || !shadow_watch) begin
      shadow_phase = 1'b0;
    end else begin
      if (shadow_phase) begin
        realtime latest;
        shadow_fabric_edges.push_back($realtime);
        shadow_cycles++;
        latest = shadow_end_for(SHADOW_ACK_LAST);
        if (ahb_hresp === 1'b1) begin
          fail($sformatf("shadow read of 0x%04x ended with ERROR in data-phase cycle %0d", shadow_address, shadow_cycles));
        end else if (ahb_hreadyout === 1'b1) begin
          int fewest;
          int most;
          shadow_answered++;
          if (shadow_cycles > shadow_longest) begin
            shadow_longest = shadow_cycles;
          end
          shadow_read_start.push_back(shadow_start_ns);
          shadow_read_end.push_back($realtime);

          shadow_ack_edges(fewest, most);
          if (fewest == 0) begin
            fail($sformatf("shadow read of 0x%04x ended in data-phase cycle %0d, which no acknowledge within %0d core edges of the accept gives",
                           shadow_address, shadow_cycles, SHADOW_ACK_TRIED));
          end else if (most < SHADOW_ACK_FIRST) begin
            fail($sformatf("shadow read of 0x%04x ended as an acknowledge on core edge %0d to %0d after the accept, before edge %0d",
                           shadow_address, fewest, most, SHADOW_ACK_FIRST));
          end
          if (fewest > shadow_ack_most) begin
            shadow_ack_most = fewest;
          end
          if (most == SHADOW_ACK_LAST) begin
            shadow_at_bound++;
          end
        end else if (latest >= 0.0 && latest <= $realtime) begin
          fail($sformatf("shadow read of 0x%04x unanswered in data-phase cycle %0d, which an acknowledge on core edge %0d after the accept would end",
                         shadow_address, shadow_cycles, SHADOW_ACK_LAST));
        end else if (shadow_cycles >= shadow_bound) begin
          fail($sformatf("shadow read of 0x%04x unanswered after %0d fabric cycles of its data phase, bound %0d at %0.3f ns",
                         shadow_address, shadow_cycles, shadow_bound, core_period_ns));
        end
      end
      if (ahb_hreadyout === 1'b1) begin
        shadow_phase = ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hwrite === 1'b0 && ahb_hsize == 3'd2
                       && ahb_haddr[15:14] == 2'b10 && ahb_haddr[1:0] == 2'b00;
        shadow_address = ahb_haddr;
        shadow_cycles = 0;
        shadow_start_ns = $realtime;
        shadow_core_edges.delete();
        shadow_fabric_edges.delete();
      end
    end
  end

  // Measured stretch, in write numbers. Sampled on the falling edge, when
  // the consumers have counted the writes of the rising one.

  int      stretch_from = -1;
  int      stretch_to = -1;
  int      stretch_from_writes = 0;
  int      stretch_to_writes = 0;
  longint  stretch_from_cycle = -1;
  longint  stretch_to_cycle = -1;
  realtime stretch_from_ns = 0.0;
  realtime stretch_to_ns = 0.0;

  always @(negedge core_clk) begin
    if (stretch_from > 0 && stretch_from_cycle < 0 && writes_seen >= stretch_from) begin
      stretch_from_cycle = core_cycle;
      stretch_from_writes = writes_seen;
      stretch_from_ns = $realtime;
    end
    if (stretch_to > 0 && stretch_to_cycle < 0 && writes_seen >= stretch_to) begin
      stretch_to_cycle = core_cycle;
      stretch_to_writes = writes_seen;
      stretch_to_ns = $realtime;
    end
  end

  // Sustained writes with shadow reads among them. Each read may cost the
  // splitter one cycle, and no more.
  task automatic shadow_stream_case();
    int first = -1;
    int last = -1;
    int reads = 0;
    int earlier;
    longint writes;
    longint cycles;
    longint rate;

    load_case("shadow_stream");
    for (int i = 1; i <= write_count; i++) begin
      if (expected_write[i][59:56] == STREAM_CONTEXT) begin
        if (first < 0) begin
          first = i;
        end
        last = i;
      end
    end
    if (first < 0 || last - first < 4 * STREAM_MARGIN) begin
      fail("shadow_stream: no stretch of sustained writes in the case");
      return;
    end
    stretch_from = first + STREAM_MARGIN;
    stretch_to = last - STREAM_MARGIN;
    stretch_from_cycle = -1;
    stretch_to_cycle = -1;
    earlier = shadow_read_end.size();

    while (!script_ended && !abort_case) begin
      run_script();
    end
    finish_case();

    if (stretch_from_cycle < 0 || stretch_to_cycle < 0) begin
      fail("shadow_stream: the measured stretch was never passed");
      return;
    end
    for (int k = earlier; k < shadow_read_end.size(); k++) begin
      bit counted;
      bit outside;
      counted = shadow_read_start[k] >= stretch_from_ns && shadow_read_end[k] <= stretch_to_ns;
      outside = shadow_read_end[k] <= stretch_from_ns || shadow_read_start[k] >= stretch_to_ns;
      if (counted) begin
        reads++;
      end else if (!outside) begin
        fail($sformatf("shadow_stream: a shadow read from %0.3f to %0.3f ns straddles the stretch's %0s", shadow_read_start[k],
                       shadow_read_end[k], shadow_read_start[k] < stretch_from_ns ? "start" : "end"));
      end
    end
    if (reads == 0) begin
      fail("shadow_stream: no shadow read inside the measured stretch");
    end

    writes = stretch_to_writes - stretch_from_writes;
    cycles = stretch_to_cycle - stretch_from_cycle;
    rate = (writes * 1000) / cycles;
    $display("FIGURE shadow_read_writes_per_kcycle %0d", rate);
    $display("shadow stream: %0d writes in %0d cycles with %0d register-bus shadow reads", writes, cycles, reads);
    if (cycles > writes + reads) begin
      fail($sformatf("shadow_stream: %0d shadow reads cost the splitter %0d cycles", reads, cycles - writes));
    end
    if (rate < 1000 - reads) begin
      fail($sformatf("shadow_stream: %0d writes per 1000 cycles with %0d shadow reads", rate, reads));
    end
    stretch_from = -1;
    stretch_to = -1;
  endtask

  task automatic shadow_read_tests();
    // Derived as for the bridge time-out: four crossings of three cycles and the acknowledge on the sixth core edge
    // give W = 6 + (6 + 6) T / 2.5 ns fabric cycles of handshake, and the data phase adds capture, done and ready.
    shadow_bound = 3 + int'($floor(6.0 + 12.0 * core_period_ns / FABRIC_PERIOD_NS));

    // A fresh switched domain, as every case expects
    core_reset(20.0);
    shadow_watch = 1'b1;
    shadow_answered = 0;
    shadow_longest = 0;
    run_case("shadow_skid");
    core_reset(20.0);
    shadow_stream_case();

    // Halted through the reset, so the watch program left in the firmware
    // macros cannot run again and set its context and error code
    ahb_write(ADDR_CTRL, 32'h1);
    core_reset(20.0);
    run_case("shadow_banks");
    shadow_watch = 1'b0;

    $display("shadow reads: %0d answered, longest data phase %0d fabric cycles against a bound of %0d",
             shadow_answered, shadow_longest, shadow_bound);
    $display("shadow reads: every acknowledge by core edge %0d after the accept, the slowest on edge %0d or later, %0d reads where edge %0d would show",
             SHADOW_ACK_LAST, shadow_ack_most, shadow_at_bound, SHADOW_ACK_LAST + 1);
    if (shadow_answered == 0) begin
      fail("no register-bus shadow read was answered");
    end
  endtask
