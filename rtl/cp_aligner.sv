// Dword aligner between the stream buffer and the decoder. It holds up to
// eight dwords and shows the first two as the decoder's window. From the queue
// of request lengths it knows how many dwords each beat carries, so a short
// last beat is followed directly by the next request's first dword. A beat is
// taken while at most four dwords are held, which leaves room for a whole beat
// before the decoder's consume is known, so the window still holds two dwords
// after a cycle that consumed two.
module cp_aligner (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         stream_flush,

  // request lengths from fetch control
  input  logic         len_push,
  input  logic [19:0]  len_dwords,
  output logic [2:0]   len_free,

  // beats from the stream buffer
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  output logic         beat_take,

  // window to the decoder
  output logic [1:0]   window_valid,
  output logic [63:0]  window_data,
  input  logic [1:0]   consume,

  output logic         idle
);

  localparam int SLOTS = 8;
  localparam int LENGTHS = 4;

  logic [31:0] slot [SLOTS];
  logic [31:0] slot_next [SLOTS];
  logic [31:0] shifted [3][SLOTS];
  logic [3:0]  count;
  logic [3:0]  count_filled;
  logic [31:0] beat_word [4];

  logic [19:0] length_queue [LENGTHS];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        queue_pop;

  logic [19:0] request_left;
  logic        request_active;
  logic        beat_last;
  logic [2:0]  beat_dwords;

  // request in progress
  assign beat_last = (request_left <= 20'd4);
  assign beat_dwords = beat_last ? request_left[2:0] : 3'd4;
  assign beat_take = beat_valid & request_active & (count <= 4'd4) & ~stream_flush;
  assign queue_pop = (queue_count != 3'd0) & (~request_active | (beat_take & beat_last)) & ~stream_flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_active <= 1'b0;
    end else if (stream_flush) begin
      request_active <= 1'b0;
    end else if (queue_pop) begin
      request_active <= 1'b1;
    end else if (beat_take & beat_last) begin
      request_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      request_left <= length_queue[queue_head];
    end else if (beat_take) begin
      request_left <= request_left - {17'd0, beat_dwords};
    end
  end

  // length queue, where free entries count the push of this cycle as taken
  assign len_free = 3'(LENGTHS) - queue_count - {2'd0, len_push};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
    end else if (stream_flush) begin
      queue_head <= 2'd0;
      queue_tail <= {1'b0, len_push};
      queue_count <= {2'd0, len_push};
    end else begin
      queue_head <= queue_head + {1'b0, queue_pop};
      queue_tail <= queue_tail + {1'b0, len_push};
      queue_count <= queue_count + {2'd0, len_push} - {2'd0, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (len_push & stream_flush) begin
      length_queue[0] <= len_dwords;
    end else if (len_push) begin
      length_queue[queue_tail] <= len_dwords;
    end
  end

  // the three candidate shifts, each with the taken beat appended
  for (genvar word = 0; word < 4; word++) begin : g_word
    assign beat_word[word] = beat_data[32*word +: 32];
  end

  always_comb begin
    for (int shift = 0; shift < 3; shift++) begin
      for (int position = 0; position < SLOTS; position++) begin
        int kept;
        int beat_index;
        kept = int'(count) - shift;
        beat_index = position - kept;
        if (position < kept && position + shift < SLOTS) begin
          shifted[shift][position] = slot[position + shift];
        end else if (beat_index >= 0 && beat_index < 4) begin
          shifted[shift][position] = beat_word[beat_index[1:0]];
        end else begin
          shifted[shift][position] = slot[position];
        end
      end
    end
  end

  always_comb begin
    for (int position = 0; position < SLOTS; position++) begin
      case (consume)
        2'd1:    slot_next[position] = shifted[1][position];
        2'd2:    slot_next[position] = shifted[2][position];
        default: slot_next[position] = shifted[0][position];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int position = 0; position < SLOTS; position++) begin
      slot[position] <= slot_next[position];
    end
  end

  assign count_filled = beat_take ? count + {1'b0, beat_dwords} : count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 4'd0;
    end else if (stream_flush) begin
      count <= 4'd0;
    end else begin
      count <= count_filled - {2'd0, consume};
    end
  end

  assign window_valid = {count >= 4'd2, count != 4'd0};
  assign window_data = {slot[1], slot[0]};
  assign idle = (count == 4'd0) & ~request_active & (queue_count == 3'd0);

endmodule
