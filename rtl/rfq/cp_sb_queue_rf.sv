// Queue and credit counter of one state bus, with the entries in a register
// file. The head of the queue waits in a two-entry prefetch of flops, which a
// write from the map stage enters directly while the register file has no row
// to read, and which is refilled by one read a cycle otherwise. Credits, the
// send decision and the sb_ output flops are those of the flop queue.
module cp_sb_queue_rf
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

  localparam int ROWS = 32;
  localparam int ROW_WIDTH = $clog2(ROWS);
  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);

  // register file and spare bits
  logic                   write_clk;
  logic                   read_clk;
  logic                   row_write;
  logic                   row_push;
  logic                   read_issue;
  logic                   read_pending;
  logic [ROW_WIDTH-1:0]   write_pointer;
  logic [ROW_WIDTH-1:0]   read_pointer;
  logic [COUNT_WIDTH-1:0] row_count;
  logic                   rows_unread;
  logic [45:0]            read_data;
  logic [1:0]             spare_rows [ROWS];
  logic [1:0]             spare_read;
  logic [47:0]            read_entry;

  // prefetch
  logic [1:0]  prefetch_valid;
  logic [47:0] prefetch_data [2];
  logic        kept_first;
  logic        kept_second;
  logic [1:0]  prefetch_used;
  logic        prefetch_push;

  logic [47:0] incoming;
  logic [47:0] head;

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
  assign head = prefetch_data[0];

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
  // While the register file or a read holds an entry, the prefetch holds two
  // entries or one and the read in flight, so its first valid bit tells
  // whether the queue holds anything.
  assign stored = prefetch_valid[0];
  assign can_send = !hold && (outstanding_next < credit_limit);
  assign pop = stored && can_send;
  assign direct = !stored && in_valid && can_send;
  assign push = in_valid && !direct;

  // prefetch room after the pop and the landing read
  assign kept_first = pop ? prefetch_valid[1] : prefetch_valid[0];
  assign kept_second = prefetch_valid[1] && !pop;
  assign prefetch_used = 2'(kept_first) + 2'(kept_second) + 2'(read_pending);

  // where a push goes
  assign rows_unread = row_count != '0;
  assign prefetch_push = push && !rows_unread && (prefetch_used < 2'd2);
  assign row_push = push && !prefetch_push;

  // The row is written whenever a push might go to the register file, ahead
  // of the send decision, so the write enable stays off the credit path. It
  // only counts as stored when row_push is set, and an uncounted row is
  // written again by the next push.
  assign row_write = in_valid && (rows_unread || prefetch_valid[1] || read_pending);

  // Rows count from the edge that writes them, so a row is never read in the
  // cycle it is written.
  assign read_issue = rows_unread && (prefetch_used < 2'd2);

  // pointers and counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      row_count <= '0;
      read_pending <= 1'b0;
    end else begin
      write_pointer <= write_pointer + ROW_WIDTH'(row_push);
      read_pointer <= read_pointer + ROW_WIDTH'(read_issue);
      row_count <= row_count + COUNT_WIDTH'(row_push) - COUNT_WIDTH'(read_issue);
      read_pending <= read_issue;
    end
  end

  // register file, a clock gate per port
  cp_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (row_write && !scan_en),
    .test_enable (1'b0),
    .gated_clk   (write_clk)
  );

  cp_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_issue && !scan_en),
    .test_enable (1'b0),
    .gated_clk   (read_clk)
  );

  cp_sram_2p_32x46 u_rows (
    .write_clk (write_clk),
    .write     (row_write),
    .waddr     (write_pointer),
    .wdata     (incoming[45:0]),
    .read_clk  (read_clk),
    .read      (read_issue),
    .raddr     (read_pointer),
    .rdata     (read_data)
  );

  // top two context bits beside it
  always_ff @(posedge clk) begin
    if (row_write) begin
      spare_rows[write_pointer] <= incoming[47:46];
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      spare_read <= spare_rows[read_pointer];
    end
  end

  assign read_entry = {spare_read, read_data};

  // prefetch, the landing read ahead of a push
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_valid <= 2'b00;
    end else begin
      prefetch_valid[0] <= kept_first || read_pending || prefetch_push;
      prefetch_valid[1] <= kept_second || (kept_first && (read_pending || prefetch_push))
                           || (read_pending && prefetch_push);
    end
  end

  always_ff @(posedge clk) begin
    if (pop && prefetch_valid[1]) begin
      prefetch_data[0] <= prefetch_data[1];
    end else if (pop || !prefetch_valid[0]) begin
      prefetch_data[0] <= read_pending ? read_entry : incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (!kept_second) begin
      prefetch_data[1] <= (kept_first && read_pending) ? read_entry : incoming;
    end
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
