// Command input of the stream path. A beat goes from the port register into
// the 128-entry FIFO, or, when nothing is stored ahead of it, straight to the
// aligner or into the two-entry queue behind the register files. Beats whose
// tag is not the open stream's are accepted and dropped at the port.
module cp_stream_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         port_enable,

  // command port
  input  logic         cmd_valid,
  input  logic [127:0] cmd_data,
  input  logic [1:0]   cmd_tag,
  output logic         cmd_ready,

  // stream control
  input  logic [1:0]   accept_tag,
  input  logic         accept_enable,
  input  logic         stream_flush,
  output logic         arrive_valid,
  output logic [1:0]   arrive_tag,

  // beats to the aligner
  output logic         beat_valid,
  output logic [127:0] beat_data,
  input  logic         beat_take,

  output logic         idle
);

  localparam int ENTRIES = cp_pkg::STREAM_ENTRIES;

  // Ready needs three free entries, so the beat taken in the cycle that ready
  // falls still fits behind the port register.
  localparam int READY_LIMIT = ENTRIES - 3;

  logic         handshake;
  logic         accept;
  logic         port_valid;
  logic [127:0] port_data;

  logic [7:0]   fifo_count;
  logic [7:0]   fifo_count_next;
  logic [6:0]   write_pointer;
  logic [6:0]   read_pointer;
  logic         fifo_write;
  logic         read_issue;
  logic         read_pending;
  logic [127:0] read_data;
  logic         fifo_empty;

  logic [1:0]   queue_valid;
  logic [127:0] queue_data [2];
  logic [1:0]   queue_used;
  logic         queue_pop;
  logic         queue_push;
  logic [127:0] queue_push_data;
  logic         bypass;
  logic         port_taken;
  logic         port_direct;

  // port
  assign handshake = cmd_valid & cmd_ready;
  assign accept = handshake & accept_enable & (cmd_tag == accept_tag);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      arrive_valid <= 1'b0;
      arrive_tag <= 2'd0;
    end else begin
      port_valid <= accept;
      arrive_valid <= handshake;
      arrive_tag <= cmd_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (handshake) begin
      port_data <= cmd_data;
    end
  end

  // beat to the aligner
  assign fifo_empty = (fifo_count == 8'd0) & ~read_pending;
  assign bypass = port_valid & fifo_empty & ~queue_valid[0];
  assign beat_valid = queue_valid[0] | bypass;
  assign beat_data = queue_valid[0] ? queue_data[0] : port_data;

  assign queue_pop = beat_take & queue_valid[0] & ~stream_flush;
  assign port_taken = beat_take & bypass & ~stream_flush;

  // where the port register goes
  assign queue_used = {1'b0, queue_valid[0]} + {1'b0, queue_valid[1]} - {1'b0, queue_pop};
  assign port_direct = port_valid & ~port_taken & fifo_empty & (queue_used != 2'd2);
  assign fifo_write = port_valid & ~port_taken & ~port_direct & ~stream_flush;

  // FIFO read into the output queue, with room kept for the read in flight
  assign read_issue = (fifo_count != 8'd0) & ((queue_used + {1'b0, read_pending}) < 2'd2) & ~stream_flush;

  assign fifo_count_next = fifo_count + {7'd0, fifo_write} - {7'd0, read_issue};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= 8'd0;
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
      read_pending <= 1'b0;
    end else if (stream_flush) begin
      fifo_count <= 8'd0;
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
      read_pending <= 1'b0;
    end else begin
      fifo_count <= fifo_count_next;
      write_pointer <= write_pointer + {6'd0, fifo_write};
      read_pointer <= read_pointer + {6'd0, read_issue};
      read_pending <= read_issue;
    end
  end

  // Both ports are clocked exactly when they are enabled
  cp_sram_2p_128x64 u_low (
    .clk                (clk),
    .scan_en            (scan_en),
    .write_clock_enable (fifo_write),
    .write              (fifo_write),
    .waddr              (write_pointer),
    .wdata              (port_data[63:0]),
    .wmask              ({64{1'b1}}),
    .read_clock_enable  (read_issue),
    .read               (read_issue),
    .raddr              (read_pointer),
    .rdata              (read_data[63:0])
  );

  cp_sram_2p_128x64 u_high (
    .clk                (clk),
    .scan_en            (scan_en),
    .write_clock_enable (fifo_write),
    .write              (fifo_write),
    .waddr              (write_pointer),
    .wdata              (port_data[127:64]),
    .wmask              ({64{1'b1}}),
    .read_clock_enable  (read_issue),
    .read               (read_issue),
    .raddr              (read_pointer),
    .rdata              (read_data[127:64])
  );

  // output queue, where a landing read and a direct beat never meet
  assign queue_push = (read_pending | port_direct) & ~stream_flush;
  assign queue_push_data = read_pending ? read_data : port_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= 2'b00;
    end else if (stream_flush) begin
      queue_valid <= 2'b00;
    end else if (queue_pop) begin
      queue_valid[0] <= queue_valid[1] | queue_push;
      queue_valid[1] <= queue_valid[1] & queue_push;
    end else if (queue_push) begin
      queue_valid[0] <= 1'b1;
      queue_valid[1] <= queue_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      queue_data[0] <= queue_valid[1] ? queue_data[1] : queue_push_data;
      queue_data[1] <= queue_push_data;
    end else if (queue_push & ~queue_valid[0]) begin
      queue_data[0] <= queue_push_data;
    end else if (queue_push) begin
      queue_data[1] <= queue_push_data;
    end
  end

  // ready from the reservation, counting the beat taken now
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_ready <= 1'b0;
    end else if (stream_flush) begin
      cmd_ready <= port_enable;
    end else if (accept) begin
      cmd_ready <= port_enable & (fifo_count_next < 8'(READY_LIMIT));
    end else begin
      cmd_ready <= port_enable & (fifo_count_next <= 8'(READY_LIMIT));
    end
  end

  assign idle = ~port_valid & fifo_empty & ~queue_valid[0];

endmodule
