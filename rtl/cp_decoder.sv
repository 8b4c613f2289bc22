// Packet decoder. It reads the header in the first window slot and, for a
// range write, sends the first payload dword to the splitter in the same
// cycle. Opcode packets go to the engine, and the decoder then waits for the
// release. A malformed header stops it with the stream error until a flush.
module cp_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        stream_flush,
  input  logic        stall,

  // window from the aligner
  input  logic [1:0]  window_valid,
  input  logic [63:0] window_data,
  output logic [1:0]  consume,
  input  logic [19:0] stream_left,

  // register writes to the splitter
  output logic        write_valid,
  output logic        write_first,
  output logic [11:0] write_base,
  output logic [31:0] write_data,
  input  logic        write_ready,

  // engine
  output logic        pkt_valid,
  output logic [31:0] pkt_data,
  input  logic        pkt_ready,
  input  logic        rel_valid,
  input  logic [13:0] rel_skip,

  output logic        held,
  output logic        stream_error,
  output logic        idle
);

  typedef enum logic [2:0] {
    HEADER,
    RANGE,
    OPCODE,
    SKIP,
    STOPPED
  } state_t;

  localparam logic [1:0] TYPE_RANGE = 2'd0;
  localparam logic [1:0] TYPE_OPCODE = 2'd1;
  localparam logic [1:0] TYPE_FILLER = 2'd2;

  state_t      state;
  state_t      state_next;
  logic [13:0] remaining;
  logic [13:0] remaining_next;
  logic [13:0] release_skip;

  logic [31:0] header;
  logic [31:0] second;
  logic [1:0]  packet_type;
  logic [13:0] packet_count;
  logic [11:0] packet_base;
  logic [14:0] range_end;
  logic        beyond_stream;
  logic        range_bad;
  logic        opcode_bad;
  logic        header_bad;
  logic        skip_bad;

  logic        blocked;
  logic        decoding;
  logic        header_error;
  logic        start_range;
  logic        start_opcode;
  logic        start_filler;
  logic        start_skip;
  logic        range_payload;
  logic        opcode_payload;
  logic        skip_two;
  logic        skip_one;
  logic        last_payload;

  logic        pkt_space;
  logic        pkt_push;
  logic        pkt_pop;
  logic        pkt_skid_valid;
  logic [31:0] pkt_skid_data;

  // header fields and checks
  assign header = window_data[31:0];
  assign second = window_data[63:32];
  assign packet_type = header[31:30];
  assign packet_count = header[29:16];
  assign packet_base = header[11:0];

  assign range_end = {3'd0, packet_base} + {1'b0, packet_count};
  assign beyond_stream = ({6'd0, packet_count} >= stream_left);
  assign range_bad = (packet_count == 14'd0) | (range_end > 15'd4096) | beyond_stream;
  assign opcode_bad = (packet_count > 14'd15) | beyond_stream;
  assign skip_bad = ({6'd0, release_skip} > stream_left);

  always_comb begin
    case (packet_type)
      TYPE_RANGE:  header_bad = range_bad;
      TYPE_OPCODE: header_bad = opcode_bad;
      TYPE_FILLER: header_bad = beyond_stream;
      default:     header_bad = 1'b1;
    endcase
  end

  // actions of this cycle
  assign blocked = flush | stream_flush | stall;
  assign decoding = (state == HEADER) & ~held & (release_skip == 14'd0) & window_valid[0] & ~blocked;
  assign start_skip = (state == HEADER) & ~held & (release_skip != 14'd0) & ~blocked;
  assign header_error = decoding & header_bad;

  assign start_range = decoding & (packet_type == TYPE_RANGE) & ~range_bad & window_valid[1] & write_ready;
  assign start_opcode = decoding & (packet_type == TYPE_OPCODE) & ~opcode_bad & pkt_space;
  assign start_filler = decoding & (packet_type == TYPE_FILLER) & ~beyond_stream;

  assign range_payload = (state == RANGE) & window_valid[0] & write_ready & ~blocked;
  assign opcode_payload = (state == OPCODE) & window_valid[0] & pkt_space & ~blocked;
  assign skip_two = (state == SKIP) & (remaining >= 14'd2) & window_valid[1] & ~blocked;
  assign skip_one = (state == SKIP) & ~skip_two & window_valid[0] & ~blocked;
  assign last_payload = (remaining == 14'd1);

  always_comb begin
    if (start_range | skip_two) begin
      consume = 2'd2;
    end else if (start_opcode | start_filler | range_payload | opcode_payload | skip_one) begin
      consume = 2'd1;
    end else begin
      consume = 2'd0;
    end
  end

  // writes to the splitter
  assign write_valid = start_range | range_payload;
  assign write_first = start_range;
  assign write_base = packet_base;
  assign write_data = start_range ? second : header;

  // packet state
  always_comb begin
    state_next = state;
    remaining_next = remaining;
    if (header_error) begin
      state_next = STOPPED;
    end else if (start_range) begin
      state_next = (packet_count == 14'd1) ? HEADER : RANGE;
      remaining_next = packet_count - 14'd1;
    end else if (start_opcode) begin
      state_next = (packet_count == 14'd0) ? HEADER : OPCODE;
      remaining_next = packet_count;
    end else if (start_filler) begin
      state_next = (packet_count == 14'd0) ? HEADER : SKIP;
      remaining_next = packet_count;
    end else if (start_skip) begin
      state_next = skip_bad ? STOPPED : SKIP;
      remaining_next = release_skip;
    end else if (range_payload | opcode_payload) begin
      state_next = last_payload ? HEADER : state;
      remaining_next = remaining - 14'd1;
    end else if (skip_two | skip_one) begin
      remaining_next = remaining - {12'd0, consume};
      state_next = (remaining_next == 14'd0) ? HEADER : SKIP;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HEADER;
      remaining <= 14'd0;
    end else if (flush) begin
      state <= HEADER;
      remaining <= 14'd0;
    end else if (stream_flush & (state != STOPPED)) begin
      state <= HEADER;
      remaining <= 14'd0;
    end else begin
      state <= state_next;
      remaining <= remaining_next;
    end
  end

  // Hold after an opcode packet. A jump's stream flush keeps the hold, because
  // the engine writes the release only after the jump.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
      release_skip <= 14'd0;
    end else if (flush) begin
      held <= 1'b0;
      release_skip <= 14'd0;
    end else if (start_opcode) begin
      held <= 1'b1;
    end else if (rel_valid & held) begin
      held <= 1'b0;
      release_skip <= rel_skip;
    end else if (start_skip | stream_flush) begin
      release_skip <= 14'd0;
    end
  end

  // packet output register with a skid entry
  assign pkt_space = ~pkt_skid_valid;
  assign pkt_push = start_opcode | opcode_payload;
  assign pkt_pop = pkt_valid & pkt_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pkt_valid <= 1'b0;
      pkt_skid_valid <= 1'b0;
    end else if (flush) begin
      pkt_valid <= 1'b0;
      pkt_skid_valid <= 1'b0;
    end else if (pkt_pop) begin
      pkt_valid <= pkt_skid_valid | pkt_push;
      pkt_skid_valid <= 1'b0;
    end else if (pkt_push & pkt_valid) begin
      pkt_skid_valid <= 1'b1;
    end else if (pkt_push) begin
      pkt_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pkt_pop & pkt_skid_valid) begin
      pkt_data <= pkt_skid_data;
    end else if (pkt_push & (pkt_pop | ~pkt_valid)) begin
      pkt_data <= header;
    end
    if (pkt_push & pkt_valid & ~pkt_pop) begin
      pkt_skid_data <= header;
    end
  end

  assign stream_error = (state == STOPPED);
  assign idle = (state == HEADER) & ~held & (release_skip == 14'd0) & ~pkt_valid;

endmodule
