// Clock edges and accesses of the gated macro clock pins, bound into the top
`timescale 1ns / 1ps

// Counts of one pin. Each pin keeps its counts in an instance of its own,
// because the simulator runs processes on several threads and loses bits
// when many processes write one vector.
module gating_pin_count (
  input  logic   wrapper_clock,
  input  logic   pin_clock,
  input  logic   pin_enable,
  input  logic   term,
  input  logic   armed,
  output longint edges,
  output longint accesses,
  output longint term_cycles,
  output longint unknown_edges,
  output longint unknown_enables
);

  logic last_clock = 1'b0;

  initial begin
    edges = 0;
    accesses = 0;
    term_cycles = 0;
    unknown_edges = 0;
    unknown_enables = 0;
  end

  always @(pin_clock) begin
    if (pin_clock === 1'b1 && last_clock === 1'b0) begin
      edges++;
    end else if (pin_clock !== 1'b0 && pin_clock !== 1'b1 && armed) begin
      unknown_edges++;
    end
    last_clock = pin_clock;
  end

  always @(posedge wrapper_clock) begin
    if (pin_enable === 1'b1) begin
      accesses++;
    end else if (pin_enable !== 1'b0 && armed) begin
      unknown_enables++;
    end
    if (term === 1'b1) begin
      term_cycles++;
    end
  end

endmodule

module gating_monitor;

  localparam int PINS = 28;
  localparam int SHADOW = 0;
  localparam int FIRMWARE = 16;
  localparam int SCRATCH = 20;
  localparam int STREAM = 24;

  // Unknowns count from the low phase after the first core clock edge in
  // reset, since the enables are unknown until the reset has acted once.
  bit armed = 1'b0;

  wire [63:0] edges [PINS];
  wire [63:0] accesses [PINS];
  wire [63:0] term_cycles [PINS];
  wire [63:0] unknown_edges [PINS];
  wire [63:0] unknown_enables [PINS];

  // shadow banks
  for (genvar b = 0; b < 16; b++) begin : g_shadow
    gating_pin_count u_count (
      .wrapper_clock   (u_sw.u_shadow.g_bank[b].u_bank.clk),
      .pin_clock       (u_sw.u_shadow.g_bank[b].u_bank.u_macro.clk),
      .pin_enable      (u_sw.u_shadow.g_bank[b].u_bank.u_macro.ce_in),
      .term            (1'b0),
      .armed           (armed),
      .edges           (edges[SHADOW + b]),
      .accesses        (accesses[SHADOW + b]),
      .term_cycles     (term_cycles[SHADOW + b]),
      .unknown_edges   (unknown_edges[SHADOW + b]),
      .unknown_enables (unknown_enables[SHADOW + b])
    );
  end

  // firmware banks
  for (genvar b = 0; b < 4; b++) begin : g_firmware
    gating_pin_count u_count (
      .wrapper_clock   (u_sw.u_engine.g_firmware[b].u_imem.clk),
      .pin_clock       (u_sw.u_engine.g_firmware[b].u_imem.u_macro.clk),
      .pin_enable      (u_sw.u_engine.g_firmware[b].u_imem.u_macro.ce_in),
      .term            (1'b0),
      .armed           (armed),
      .edges           (edges[FIRMWARE + b]),
      .accesses        (accesses[FIRMWARE + b]),
      .term_cycles     (term_cycles[FIRMWARE + b]),
      .unknown_edges   (unknown_edges[FIRMWARE + b]),
      .unknown_enables (unknown_enables[FIRMWARE + b])
    );
  end

  // scratch banks
  // The term comes from the execute stage and the register bus, never from
  // the gate's own enable, so a wrong enable cannot widen what it is held to.
  wire running = u_sw.u_engine.running;
  wire execute_valid = u_sw.u_engine.execute_valid;
  wire execute_load = u_sw.u_engine.execute_load;
  wire execute_store = u_sw.u_engine.execute_store;
  wire bus_issue = u_sw.u_engine.bus_issue;
  wire bus_scratch = u_sw.u_engine.bus_scratch;
  wire reg_write = u_sw.u_engine.reg_write;
  wire reg_bank = u_sw.u_engine.reg_addr[10];

  for (genvar b = 0; b < 2; b++) begin : g_scratch
    wire write_term = running ? (execute_valid && execute_store)
                              : (bus_issue && bus_scratch && reg_write && (reg_bank == b));
    wire read_term = running ? (execute_valid && execute_load)
                             : (bus_issue && bus_scratch && !reg_write && (reg_bank == b));

    gating_pin_count u_write (
      .wrapper_clock   (u_sw.u_engine.g_scratch[b].u_dmem.clk),
      .pin_clock       (u_sw.u_engine.g_scratch[b].u_dmem.u_macro.wclk),
      .pin_enable      (u_sw.u_engine.g_scratch[b].u_dmem.u_macro.wen_in),
      .term            (write_term),
      .armed           (armed),
      .edges           (edges[SCRATCH + 2*b]),
      .accesses        (accesses[SCRATCH + 2*b]),
      .term_cycles     (term_cycles[SCRATCH + 2*b]),
      .unknown_edges   (unknown_edges[SCRATCH + 2*b]),
      .unknown_enables (unknown_enables[SCRATCH + 2*b])
    );

    gating_pin_count u_read (
      .wrapper_clock   (u_sw.u_engine.g_scratch[b].u_dmem.clk),
      .pin_clock       (u_sw.u_engine.g_scratch[b].u_dmem.u_macro.rclk),
      .pin_enable      (u_sw.u_engine.g_scratch[b].u_dmem.u_macro.ren_in),
      .term            (read_term),
      .armed           (armed),
      .edges           (edges[SCRATCH + 2*b + 1]),
      .accesses        (accesses[SCRATCH + 2*b + 1]),
      .term_cycles     (term_cycles[SCRATCH + 2*b + 1]),
      .unknown_edges   (unknown_edges[SCRATCH + 2*b + 1]),
      .unknown_enables (unknown_enables[SCRATCH + 2*b + 1])
    );
  end

  // stream
  gating_pin_count u_low_write (
    .wrapper_clock   (u_sw.u_stream.u_low.clk),
    .pin_clock       (u_sw.u_stream.u_low.u_macro.wclk),
    .pin_enable      (u_sw.u_stream.u_low.u_macro.wen_in),
    .term            (1'b0),
    .armed           (armed),
    .edges           (edges[STREAM]),
    .accesses        (accesses[STREAM]),
    .term_cycles     (term_cycles[STREAM]),
    .unknown_edges   (unknown_edges[STREAM]),
    .unknown_enables (unknown_enables[STREAM])
  );

  gating_pin_count u_low_read (
    .wrapper_clock   (u_sw.u_stream.u_low.clk),
    .pin_clock       (u_sw.u_stream.u_low.u_macro.rclk),
    .pin_enable      (u_sw.u_stream.u_low.u_macro.ren_in),
    .term            (1'b0),
    .armed           (armed),
    .edges           (edges[STREAM + 1]),
    .accesses        (accesses[STREAM + 1]),
    .term_cycles     (term_cycles[STREAM + 1]),
    .unknown_edges   (unknown_edges[STREAM + 1]),
    .unknown_enables (unknown_enables[STREAM + 1])
  );

  gating_pin_count u_high_write (
    .wrapper_clock   (u_sw.u_stream.u_high.clk),
    .pin_clock       (u_sw.u_stream.u_high.u_macro.wclk),
    .pin_enable      (u_sw.u_stream.u_high.u_macro.wen_in),
    .term            (1'b0),
    .armed           (armed),
    .edges           (edges[STREAM + 2]),
    .accesses        (accesses[STREAM + 2]),
    .term_cycles     (term_cycles[STREAM + 2]),
    .unknown_edges   (unknown_edges[STREAM + 2]),
    .unknown_enables (unknown_enables[STREAM + 2])
  );

  gating_pin_count u_high_read (
    .wrapper_clock   (u_sw.u_stream.u_high.clk),
    .pin_clock       (u_sw.u_stream.u_high.u_macro.rclk),
    .pin_enable      (u_sw.u_stream.u_high.u_macro.ren_in),
    .term            (1'b0),
    .armed           (armed),
    .edges           (edges[STREAM + 3]),
    .accesses        (accesses[STREAM + 3]),
    .term_cycles     (term_cycles[STREAM + 3]),
    .unknown_edges   (unknown_edges[STREAM + 3]),
    .unknown_enables (unknown_enables[STREAM + 3])
  );

  function automatic string pin_label(input int p);
    if (p < FIRMWARE) begin
      return $sformatf("shadow u_shadow.g_bank[%0d].u_bank clk", p - SHADOW);
    end else if (p < SCRATCH) begin
      return $sformatf("firmware u_engine.g_firmware[%0d].u_imem clk", p - FIRMWARE);
    end else if (p < STREAM) begin
      return $sformatf("scratch u_engine.g_scratch[%0d].u_dmem %s", (p - SCRATCH) / 2, (p % 2) ? "rclk" : "wclk");
    end
    return $sformatf("stream u_stream.%s %s", (p - STREAM) < 2 ? "u_low" : "u_high", (p % 2) ? "rclk" : "wclk");
  endfunction

  // clear window
  realtime clear_from_ns = -1.0;
  realtime clear_to_ns = -1.0;
  longint  clear_cycles = 0;
  bit      core_reset_seen = 1'b0;

  always @(u_sw.rst_n) begin
    if (u_sw.rst_n === 1'b0) begin
      core_reset_seen = 1'b1;
    end else if (u_sw.rst_n === 1'b1 && core_reset_seen && clear_from_ns < 0.0) begin
      clear_from_ns = $realtime;
    end
  end

  always @(posedge u_sw.u_shadow.clear_done) begin
    if (u_sw.u_shadow.clear_done === 1'b1 && clear_from_ns >= 0.0 && clear_to_ns < 0.0) begin
      clear_to_ns = $realtime;
    end
  end

  // cycle record
  // One line for each core cycle, written in its low phase once the gated
  // edges of its rising edge have landed, for the windows that the bench
  // prints only at its end. A pin's bit is set when its count moved.
  string   trace_path;
  int      trace = 0;
  longint  recorded_cycles = 0;
  longint  repeated_edges = 0;
  realtime cycle_ns = 0.0;
  bit      cycle_open = 1'b0;
  bit      reset_edge_seen = 1'b0;
  longint  last_edges [PINS];
  longint  last_accesses [PINS];
  longint  last_terms [PINS];

  initial begin
    for (int p = 0; p < PINS; p++) begin
      last_edges[p] = 0;
      last_accesses[p] = 0;
      last_terms[p] = 0;
    end
    if ($value$plusargs("gating_trace=%s", trace_path)) begin
      trace = $fopen(trace_path, "w");
      if (trace == 0) begin
        $error("gating monitor: cannot write %s", trace_path);
      end
    end
  end

  always @(posedge u_sw.core_clk) begin
    if (u_sw.core_clk === 1'b1) begin
      cycle_ns = $realtime;
      cycle_open = 1'b1;
      if (u_sw.rst_n === 1'b0) begin
        reset_edge_seen = 1'b1;
      end
      if (clear_from_ns >= 0.0 && clear_to_ns < 0.0) begin
        clear_cycles++;
      end
    end
  end

  task automatic write_cycle();
    logic [PINS-1:0] cycle_edges;
    logic [PINS-1:0] cycle_accesses;
    logic [3:0]      cycle_terms;
    if (!cycle_open) begin
      return;
    end
    cycle_open = 1'b0;
    recorded_cycles++;
    for (int p = 0; p < PINS; p++) begin
      cycle_edges[p] = (edges[p] != last_edges[p]);
      cycle_accesses[p] = (accesses[p] != last_accesses[p]);
      if (edges[p] > last_edges[p] + 1) begin
        repeated_edges += edges[p] - last_edges[p] - 1;
      end
      last_edges[p] = edges[p];
      last_accesses[p] = accesses[p];
    end
    for (int s = 0; s < 4; s++) begin
      cycle_terms[s] = (term_cycles[SCRATCH + s] != last_terms[SCRATCH + s]);
      last_terms[SCRATCH + s] = term_cycles[SCRATCH + s];
    end
    if (trace != 0) begin
      $fdisplay(trace, "%0d %07h %07h %01h", longint'(cycle_ns * 1000.0), cycle_edges, cycle_accesses, cycle_terms);
    end
  endtask

  always @(negedge u_sw.core_clk) begin
    write_cycle();
    if (reset_edge_seen) begin
      armed = 1'b1;
    end
  end

  // report
  // The counts are those of the recorded cycles. The bench ends the run on
  // a rising edge, and the simulator stops that time step part way through,
  // so the last cycle is left out.
  final begin
    if (trace != 0) begin
      $fclose(trace);
    end
    for (int p = 0; p < PINS; p++) begin
      $display("GATING PIN %0d %s %0d %0d %s %0d %0d", p, pin_label(p), last_edges[p], last_accesses[p],
               (p >= SCRATCH && p < STREAM) ? $sformatf("%0d", last_terms[p]) : "-",
               unknown_edges[p], unknown_enables[p]);
    end
    if (clear_to_ns >= 0.0) begin
      $display("GATING CLEAR %0.3f %0.3f %0d", clear_from_ns, clear_to_ns, clear_cycles);
    end else begin
      $display("GATING CLEAR none");
    end
    $display("GATING CYCLES %0d %0d", recorded_cycles, repeated_edges);
    $display("GATING END");
  end

endmodule

bind carnation_cp gating_monitor u_gating_monitor ();
