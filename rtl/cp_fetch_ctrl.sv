// Fetch control: ring registers, doorbell, fetch requests, stream tags and
// the return stack. We track the decoder's position as the dwords left in
// the current stream. The ring is the bottom level and is never stacked, so a
// jump from it rewinds RING_RPTR to that position, and the ring resumes from
// RING_RPTR once the last buffer ends. A jump from a buffer keeps the
// buffer's rest in the one stack entry.
module cp_fetch_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_enable,

  // register bus
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:2] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_err,
  output logic [31:0] reg_rdata,

  // doorbell
  input  logic        db_pending,
  input  logic [19:0] db_wptr,
  output logic        db_ack,

  // fetch requests
  output logic        fetch_req_valid,
  output logic [47:2] fetch_req_addr,
  output logic [19:0] fetch_req_dwords,
  output logic [1:0]  fetch_req_tag,
  input  logic        fetch_req_ready,

  // engine and bridge
  input  logic        ib_valid,
  input  logic [47:2] ib_addr,
  input  logic [19:0] ib_dwords,
  input  logic        flush,

  // stream path
  output logic [1:0]  accept_tag,
  output logic        accept_enable,
  output logic        stream_flush,
  input  logic        arrive_valid,
  input  logic [1:0]  arrive_tag,
  output logic        len_push,
  output logic [19:0] len_dwords,
  input  logic [2:0]  len_free,
  input  logic [1:0]  consume,
  input  logic        decoder_held,
  output logic        decoder_stall,
  output logic [19:0] stream_left,

  // status
  output logic [1:0]  stack_depth,
  output logic        stack_error,
  output logic        idle
);

  typedef enum logic [2:0] {
    IDLE,
    DOORBELL,
    JUMP,
    RETURN,
    RING,
    ISSUE
  } state_t;

  localparam logic [11:0] RING_PAGE = 12'h100;
  localparam logic [15:0] RING_CONTROL = 16'h1018;
  localparam logic [1:0] REG_BASE_LO = 2'd0;
  localparam logic [1:0] REG_BASE_HI = 2'd1;
  localparam logic [1:0] REG_SIZE = 2'd2;
  localparam logic [1:0] REG_RPTR = 2'd3;

  // Wrapped distance a - b on a ring of the given size
  function automatic logic [19:0] ring_distance(input logic [19:0] a, input logic [19:0] b, input logic [19:0] size);
    logic [20:0] difference;
    difference = {1'b0, a} - {1'b0, b};
    ring_distance = difference[20] ? difference[19:0] + size : difference[19:0];
  endfunction

  state_t      state;

  logic [47:2] ring_base;
  logic [19:0] ring_size;
  logic [19:0] ring_rptr;
  logic [19:0] ring_wptr;
  logic [19:0] ring_add;
  logic [19:0] ring_pending;
  logic [19:0] ring_to_end;
  logic [19:0] ring_position;
  logic        ring_wrap;
  logic        ring_enable;

  logic        doorbell_sync;
  logic        doorbell_capture;
  logic        doorbell_captured;
  logic [19:0] doorbell_wptr;
  logic        doorbell_take;

  logic        jump_pending;
  logic [47:2] jump_addr;
  logic [19:0] jump_dwords;

  logic        ring_current;
  logic        ring_tag_open;
  logic [47:2] stream_end;
  logic [19:0] stream_left_added;

  logic [47:2] saved_end;
  logic [19:0] saved_left;
  logic        save;
  logic        refuse;
  logic        jump_take;
  logic        return_buffer;

  logic        request_new;
  logic        request_jump;
  logic        request_ring;
  logic        request_wrap;
  logic        request_valid;
  logic        request_valid_next;
  logic [47:2] request_addr;
  logic [19:0] request_dwords;
  logic [1:0]  request_tag;
  logic [1:0]  request_tag_next;
  logic [1:0]  next_tag;
  logic        issue;
  logic        length_room;

  logic [20:0] owed [4];
  logic [18:0] request_beats;
  logic        owed_clear;
  logic        owed_none;

  logic        page_hit;
  logic        control_hit;
  logic        register_hit;
  logic        register_write;
  logic        pointer_write;
  logic [31:0] register_value;

  logic        jump_go;
  logic        return_go;
  logic        ring_go;

  // register bus
  assign page_hit = (reg_addr[15:4] == RING_PAGE);
  assign control_hit = ({reg_addr, 2'b00} == RING_CONTROL);
  assign register_hit = page_hit | control_hit;
  assign register_write = reg_req & reg_write & register_hit;

  // RING_RPTR only moves by a write while the ring is disabled, so the
  // pointer pair stays consistent with the dwords in flight.
  assign pointer_write = register_write & page_hit & (reg_addr[3:2] == REG_RPTR) & ~ring_enable;

  always_comb begin
    if (control_hit) begin
      register_value = {31'd0, ring_enable};
    end else begin
      case (reg_addr[3:2])
        REG_BASE_LO: register_value = {ring_base[31:2], 2'b00};
        REG_BASE_HI: register_value = {16'd0, ring_base[47:32]};
        REG_SIZE:    register_value = {12'd0, ring_size};
        default:     register_value = {12'd0, ring_rptr};
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_ack <= reg_req & register_hit;
      reg_rdata <= (reg_req & register_hit & ~reg_write) ? register_value : 32'd0;
    end
  end

  assign reg_err = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_base <= '0;
      ring_size <= 20'd0;
    end else if (register_write & page_hit) begin
      if (reg_addr[3:2] == REG_BASE_LO) begin
        ring_base[31:2] <= reg_wdata[31:2];
      end
      if (reg_addr[3:2] == REG_BASE_HI) begin
        ring_base[47:32] <= reg_wdata[15:0];
      end
      if (reg_addr[3:2] == REG_SIZE) begin
        ring_size <= reg_wdata[19:0];
      end
    end
  end

  // RING_CONTROL, cleared by a flush
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_enable <= 1'b0;
    end else if (flush) begin
      ring_enable <= 1'b0;
    end else if (register_write & control_hit) begin
      ring_enable <= reg_wdata[0];
    end
  end

  // doorbell handshake
  cp_sync u_doorbell_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (db_pending),
    .sync_out (doorbell_sync)
  );

  // The pointer is stable while db_pending is high, so it is captured once,
  // when the synchronized pending is first seen, and only the copy is used.
  assign doorbell_capture = doorbell_sync & ~doorbell_captured & ~db_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      doorbell_captured <= 1'b0;
    end else if (doorbell_take) begin
      doorbell_captured <= 1'b0;
    end else if (doorbell_capture) begin
      doorbell_captured <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (doorbell_capture) begin
      doorbell_wptr <= db_wptr;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      db_ack <= 1'b0;
    end else if (doorbell_take) begin
      db_ack <= 1'b1;
    end else if (~doorbell_sync) begin
      db_ack <= 1'b0;
    end
  end

  // jump request, where an empty buffer is no jump
  always_ff @(posedge clk) begin
    if (ib_valid) begin
      jump_addr <= ib_addr;
      jump_dwords <= ib_dwords;
    end
  end

  assign decoder_stall = jump_pending;

  // Ring arithmetic, registered. Every state that reads it is entered from
  // IDLE, and IDLE waits out any cycle with a ring register write, so the
  // values are current.
  always_ff @(posedge clk) begin
    ring_pending <= ring_distance(ring_wptr, ring_rptr, ring_size);
    ring_to_end <= ring_size - ring_rptr;
    ring_wrap <= (ring_wptr < ring_rptr) & (ring_wptr != 20'd0);
  end

  // Stack levels: 0 on the ring, 1 and 2 in a buffer. Only a jump from
  // level 1 with dwords left saves anything, so one entry is enough, and a
  // saved entry is never empty.
  assign save = (stream_left != 20'd0);
  assign refuse = (stack_depth == 2'd2) & save;
  assign jump_take = (state == JUMP) & ~refuse;
  assign return_buffer = (stack_depth == 2'd2);
  assign next_tag = accept_tag + 2'd1;
  assign owed_clear = (owed[next_tag] == 21'd0);

  // A wrapped ring request needs room for both of its halves.
  assign length_room = request_wrap ? (len_free >= 3'd2) : (len_free != 3'd0);

  // what to do next
  assign jump_go = jump_pending & ~request_valid;
  assign return_go = ~ring_current & (stream_left == 20'd0) & ~decoder_held & ~request_valid;
  assign doorbell_take = (state == IDLE) & ~register_write & ~jump_go & ~return_go & ring_enable & doorbell_captured & ~flush;
  assign ring_go = ring_current & (ring_rptr != ring_wptr) & ~request_valid;
  assign issue = (state == ISSUE) & port_enable & (request_new ? owed_clear : length_room) & ~flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (flush) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (register_write) begin
            state <= IDLE;
          end else if (jump_go) begin
            state <= JUMP;
          end else if (return_go) begin
            state <= RETURN;
          end else if (doorbell_take) begin
            state <= DOORBELL;
          end else if (ring_go) begin
            state <= RING;
          end
        end
        JUMP: begin
          state <= refuse ? IDLE : ISSUE;
        end
        RETURN: begin
          state <= return_buffer ? ISSUE : IDLE;
        end
        RING: begin
          state <= ISSUE;
        end
        ISSUE: begin
          if (issue | (request_ring & jump_pending)) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      jump_pending <= 1'b0;
    end else if (flush) begin
      jump_pending <= 1'b0;
    end else if (ib_valid & (ib_dwords != 20'd0)) begin
      jump_pending <= 1'b1;
    end else if ((state == JUMP) & refuse) begin
      jump_pending <= 1'b0;
    end else if (issue & request_jump) begin
      jump_pending <= 1'b0;
    end
  end

  // A third level is refused and the stream goes on after the jump packet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stack_error <= 1'b0;
    end else if (flush) begin
      stack_error <= 1'b0;
    end else if ((state == JUMP) & refuse) begin
      stack_error <= 1'b1;
    end
  end

  // return stack
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stack_depth <= 2'd0;
    end else if (flush) begin
      stack_depth <= 2'd0;
    end else if (jump_take & ring_current) begin
      stack_depth <= 2'd1;
    end else if (jump_take & save) begin
      stack_depth <= 2'd2;
    end else if (state == RETURN) begin
      stack_depth <= stack_depth - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (jump_take & ~ring_current & save) begin
      saved_end <= stream_end;
      saved_left <= stream_left;
    end
  end

  // current stream
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_current <= 1'b1;
      ring_tag_open <= 1'b0;
    end else if (flush) begin
      ring_current <= 1'b1;
      ring_tag_open <= 1'b0;
    end else if (jump_take) begin
      ring_current <= 1'b0;
      ring_tag_open <= 1'b0;
    end else if ((state == RETURN) & ~return_buffer) begin
      ring_current <= 1'b1;
      ring_tag_open <= 1'b0;
    end else if (issue & request_ring) begin
      ring_tag_open <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (jump_take) begin
      stream_end <= jump_addr + {26'd0, jump_dwords};
    end else if ((state == RETURN) & return_buffer) begin
      stream_end <= saved_end;
    end
  end

  // dwords left after the decoder's position
  assign stream_left_added = ((state == DOORBELL) & ring_current) ? stream_left + ring_add : stream_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_left <= 20'd0;
    end else if (flush) begin
      stream_left <= 20'd0;
    end else if (jump_take) begin
      stream_left <= jump_dwords;
    end else if ((state == RETURN) & return_buffer) begin
      stream_left <= saved_left;
    end else if (state == RETURN) begin
      stream_left <= ring_pending;
    end else begin
      stream_left <= stream_left_added - {18'd0, consume};
    end
  end

  // The decoder's ring position, registered a cycle ahead of its use. The
  // decoder is stalled from the jump request on, so the value is current in
  // JUMP.
  always_ff @(posedge clk) begin
    ring_position <= ring_distance(ring_wptr, stream_left, ring_size);
  end

  // Ring pointers. A flush drops the dwords of every doorbell taken so far.
  // A RING_RPTR write moves both pointers, which leaves the ring empty until
  // the next doorbell.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_wptr <= 20'd0;
    end else if (pointer_write) begin
      ring_wptr <= reg_wdata[19:0];
    end else if (doorbell_take) begin
      ring_wptr <= doorbell_wptr;
    end
  end

  always_ff @(posedge clk) begin
    if (doorbell_take) begin
      ring_add <= ring_distance(doorbell_wptr, ring_wptr, ring_size);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_rptr <= 20'd0;
    end else if (flush) begin
      ring_rptr <= ring_wptr;
    end else if (pointer_write) begin
      ring_rptr <= reg_wdata[19:0];
    end else if (jump_take & ring_current) begin
      ring_rptr <= ring_position;
    end else if (issue & request_ring) begin
      ring_rptr <= request_wrap ? 20'd0 : ring_wptr;
    end
  end

  // request preparation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_new <= 1'b0;
      request_jump <= 1'b0;
      request_ring <= 1'b0;
      request_wrap <= 1'b0;
      request_addr <= '0;
      request_dwords <= 20'd0;
    end else if (state == JUMP) begin
      request_new <= 1'b1;
      request_jump <= 1'b1;
      request_ring <= 1'b0;
      request_wrap <= 1'b0;
      request_addr <= jump_addr;
      request_dwords <= jump_dwords;
    end else if (state == RETURN) begin
      request_new <= 1'b1;
      request_jump <= 1'b0;
      request_ring <= 1'b0;
      request_wrap <= 1'b0;
      request_addr <= saved_end - {26'd0, saved_left};
      request_dwords <= saved_left;
    end else if (state == RING) begin
      request_new <= ~ring_tag_open;
      request_jump <= 1'b0;
      request_ring <= 1'b1;
      request_wrap <= ring_wrap;
      request_addr <= ring_base + {26'd0, ring_rptr};
      request_dwords <= ring_wrap ? ring_to_end : ring_pending;
    end
  end

  // waiting request and the tag of the open stream
  assign request_valid_next = issue | (request_valid & ~fetch_req_ready);
  assign request_tag_next = issue ? (request_new ? next_tag : accept_tag) : request_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_tag <= 2'd0;
      accept_tag <= 2'd3;
      accept_enable <= 1'b0;
      stream_flush <= 1'b0;
      len_push <= 1'b0;
    end else begin
      stream_flush <= flush | (issue & request_new);
      len_push <= issue;
      request_valid <= request_valid_next;
      request_tag <= request_tag_next;
      if (flush) begin
        accept_enable <= 1'b0;
      end else if (issue & request_new) begin
        accept_tag <= next_tag;
        accept_enable <= 1'b1;
      end
    end
  end

  // Request port flops, loaded at 0 while the port is closed, so nothing sits
  // between them and the clamps. A waiting request stays in the request
  // registers and shows again once the port opens.
  always_ff @(posedge clk) begin
    if (!rst_n || !port_enable) begin
      fetch_req_valid <= 1'b0;
      fetch_req_addr <= '0;
      fetch_req_dwords <= 20'd0;
      fetch_req_tag <= 2'd0;
    end else begin
      fetch_req_valid <= request_valid_next;
      fetch_req_addr <= request_addr;
      fetch_req_dwords <= request_dwords;
      fetch_req_tag <= request_tag_next;
    end
  end

  assign len_dwords = request_dwords;

  // Beats still owed by the fetch unit, per tag. A new stream waits until none
  // of its tag are owed, so a late beat of an old stream is never taken.
  assign request_beats = {1'b0, request_dwords[19:2]} + {18'd0, request_dwords[1:0] != 2'd0};

  for (genvar tag = 0; tag < 4; tag++) begin : g_owed
    logic owed_add;
    logic owed_sub;
    assign owed_add = len_push & (request_tag == 2'(tag));
    assign owed_sub = arrive_valid & (arrive_tag == 2'(tag)) & (owed[tag] != 21'd0);
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owed[tag] <= 21'd0;
      end else begin
        owed[tag] <= owed[tag] + (owed_add ? {2'd0, request_beats} : 21'd0) - {20'd0, owed_sub};
      end
    end
  end

  // Idle covers taken but unrequested ring dwords through the pointer pair,
  // and falls with the take itself, so the registered core idle bit falls in
  // the same cycle that db_ack rises.
  assign owed_none = (owed[0] == 21'd0) & (owed[1] == 21'd0) & (owed[2] == 21'd0) & (owed[3] == 21'd0);
  assign idle = (state == IDLE) & ~doorbell_take & ~db_ack & ~request_valid & ~jump_pending & (stream_left == 20'd0) & (stack_depth == 2'd0) & (ring_rptr == ring_wptr) & owed_none;

endmodule
