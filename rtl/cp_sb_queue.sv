// Queue and credit counter of one state bus.
// Writes from the map stage wait in QUEUE_DEPTH flop entries, each written
// through its own clock gate, and leave from the sb_ output flops while the
// outstanding count is below the bus's credit limit. An empty queue loads the
// output flops straight from the map stage, so it adds no cycle. While hold
// is set nothing is sent and every output flop is loaded with 0.
module cp_sb_queue
  import cp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hold,

  // map stage
  input  logic        in_valid,
  input  logic [11:0] in_offset,
  input  logic [31:0] in_data,
  input  logic [3:0]  in_context,
  input  logic [5:0]  credit_limit,
  output logic        entry_sent,

  // state bus
  output logic        sb_valid,
  output logic [11:0] sb_offset,
  output logic [31:0] sb_data,
  output logic [3:0]  sb_context,
  input  logic        sb_credit,

  output logic        idle
);

  localparam int POINTER_WIDTH = $clog2(QUEUE_DEPTH);
  localparam int FILL_WIDTH = $clog2(QUEUE_DEPTH + 1);
  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(QUEUE_DEPTH - 1);

  // storage
  logic [47:0]              entry_data [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]   entry_write;
  logic [QUEUE_DEPTH-1:0]   entry_clk;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [FILL_WIDTH-1:0]    fill;
  logic [47:0]              incoming;
  logic [47:0]              head;

  // send control
  logic       stored;
  logic       can_send;
  logic       pop;
  logic       direct;
  logic       push;

  // credits
  logic [5:0] outstanding;
  logic [5:0] outstanding_next;
  logic       credit_taken;

  assign incoming = {in_context, in_offset, in_data};
  assign head = entry_data[read_pointer];

  // credit count
  // The credit input is registered at the port and applied a cycle later. It
  // is kept only if a write was outstanding or sent in the cycle it arrived,
  // so a stray credit is dropped exactly as if it were counted at once.
  always_comb begin
    outstanding_next = outstanding;
    if (sb_valid && !credit_taken) begin
      outstanding_next = outstanding + 6'd1;
    end else if (!sb_valid && credit_taken) begin
      outstanding_next = outstanding - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      credit_taken <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      credit_taken <= sb_credit && (outstanding_next != 6'd0);
    end
  end

  // send decision
  assign stored = fill != '0;
  assign can_send = !hold && (outstanding_next < credit_limit);
  assign pop = stored && can_send;
  assign direct = !stored && in_valid && can_send;
  assign push = in_valid && !direct;

  // pointers and fill
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + POINTER_WIDTH'(1);
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + POINTER_WIDTH'(1);
      end
      fill <= fill + FILL_WIDTH'(push) - FILL_WIDTH'(pop);
    end
  end

  // entries, one clock gate each
  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_entry
    assign entry_write[k] = push && (write_pointer == POINTER_WIDTH'(k));

    cp_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[k]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[k])
    );

    logic [47:0] stored_write;

    always_ff @(posedge entry_clk[k]) begin
      stored_write <= incoming;
    end

    assign entry_data[k] = stored_write;
  end

  // output flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sb_valid <= 1'b0;
    end else begin
      sb_valid <= pop || direct;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      {sb_context, sb_offset, sb_data} <= '0;
    end else if (pop) begin
      {sb_context, sb_offset, sb_data} <= head;
    end else if (direct) begin
      {sb_context, sb_offset, sb_data} <= incoming;
    end
  end

  assign entry_sent = sb_valid;
  assign idle = !stored && !sb_valid && (outstanding == 6'd0);

endmodule
