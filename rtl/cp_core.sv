// Switched domain of the command processor: the stream path, address map,
// state-bus queues, shadow, engine, event unit, fetch control and the core
// side of the bridge. It owns the domain's reset synchronizer and holds the
// ports closed, outputs at 0, until the shadow clear has finished and the
// isolation release has come through its synchronizer.
module cp_core
  import cp_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic                       scan_en,
  input  logic                       scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [13:0]                scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [13:0]                scan_out,

  // always-on control
  input  logic                       sw_rst_n,
  input  logic                       iso_hold,
  input  logic                       engine_halt,
  input  logic                       db_pending,
  input  logic [19:0]                db_wptr,
  output logic                       db_ack,
  input  logic                       br_req,
  input  logic                       br_write,
  input  logic [15:2]                br_addr,
  input  logic [31:0]                br_wdata,
  output logic                       br_ack,
  output logic                       br_err,
  output logic [31:0]                br_rdata,
  output logic                       core_idle,
  output logic                       core_ready,
  output logic [2:0]                 core_error,

  // command input
  input  logic                       cmd_valid,
  input  logic [127:0]               cmd_data,
  input  logic [1:0]                 cmd_tag,
  output logic                       cmd_ready,

  // fetch requests
  output logic                       fetch_req_valid,
  output logic [47:2]                fetch_req_addr,
  output logic [19:0]                fetch_req_dwords,
  output logic [1:0]                 fetch_req_tag,
  input  logic                       fetch_req_ready,

  // state buses
  output logic [NUM_BUSES-1:0]       sb_valid,
  output logic [NUM_BUSES-1:0][11:0] sb_offset,
  output logic [NUM_BUSES-1:0][31:0] sb_data,
  output logic [NUM_BUSES-1:0][3:0]  sb_context,
  input  logic [NUM_BUSES-1:0]       sb_credit,

  // events
  input  logic [NUM_EVENTS-1:0]      evt_pulse
);

  // reset and control synchronizers
  logic reset_async_n;
  logic reset_sync_n;
  logic rst_n;
  logic iso_hold_sync;
  logic engine_halt_sync;

  // port gate
  logic port_open;
  logic port_open_next;

  // register bus
  logic        reg_req;
  logic        reg_write;
  logic [15:2] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic        reg_err;
  logic [31:0] reg_rdata;
  logic        map_ack;
  logic        map_err;
  logic [31:0] map_rdata;
  logic        shadow_ack;
  logic        shadow_err;
  logic [31:0] shadow_rdata;
  logic        engine_ack;
  logic        engine_err;
  logic [31:0] engine_rdata;
  logic        events_ack;
  logic        events_err;
  logic [31:0] events_rdata;
  logic        fetch_ack;
  logic        fetch_err;
  logic [31:0] fetch_rdata;

  // stream path
  logic         port_cmd_valid;
  logic [1:0]   accept_tag;
  logic         accept_enable;
  logic         stream_flush;
  logic         arrive_valid;
  logic [1:0]   arrive_tag;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_take;
  logic         len_push;
  logic [19:0]  len_dwords;
  logic [2:0]   len_free;
  logic [1:0]   window_valid;
  logic [63:0]  window_data;
  logic [1:0]   consume;
  logic [19:0]  stream_left;
  logic         decoder_stall;
  logic         decoder_held;
  logic         write_valid;
  logic         write_first;
  logic [11:0]  write_base;
  logic [31:0]  write_data;
  logic         write_ready;

  // split writes
  logic        split_valid;
  logic        split_ready;
  logic        split_skid;
  logic        split_hold;
  logic [11:0] split_offset;
  logic [31:0] split_data;
  logic [3:0]  split_context;

  // map to queues
  logic [NUM_BUSES-1:0]      map_valid;
  logic [11:0]               map_offset;
  logic [31:0]               map_data;
  logic [3:0]                map_context;
  logic [NUM_BUSES-1:0]      queue_sent;
  logic [NUM_BUSES-1:0][5:0] credit_limit;

  // engine
  logic        flush;
  logic        pkt_valid;
  logic [31:0] pkt_data;
  logic        pkt_ready;
  logic        rel_valid;
  logic [13:0] rel_skip;
  logic [3:0]  current_context;
  logic        shd_req;
  logic [11:0] shd_index;
  logic        shd_ack;
  logic [31:0] shd_data;
  logic        evt_req;
  logic [3:0]  evt_index;
  logic        evt_high;
  logic        evt_ack;
  logic [31:0] evt_data;
  logic        fence_valid;
  logic [3:0]  fence_index;
  logic [63:0] fence_value;
  logic        fence_met;
  logic        ib_valid;
  logic [47:2] ib_addr;
  logic [19:0] ib_dwords;
  logic [7:0]  engine_error_code;

  // fetch handshake input behind the port gate
  logic        port_fetch_ready;

  // status
  logic                 stream_error;
  logic                 engine_error;
  logic                 stack_error;
  logic [1:0]           stack_depth;
  logic                 clear_done;
  logic                 stream_idle;
  logic                 align_idle;
  logic                 decode_idle;
  logic                 split_idle;
  logic                 map_idle;
  logic [NUM_BUSES-1:0] queue_idle;
  logic                 shadow_idle;
  logic                 engine_idle;
  logic                 fetch_idle;
  logic                 bridge_idle;

  // reset synchronizer
  // Scan mode takes the reset straight from core_rst_n, because the
  // synchronizer flops stay off the chains.
  assign reset_async_n = core_rst_n && sw_rst_n;

  cp_reset_sync u_reset_sync (
    .clk         (core_clk),
    .async_rst_n (reset_async_n),
    .sync_rst_n  (reset_sync_n)
  );

  assign rst_n = scan_mode ? core_rst_n : reset_sync_n;

  cp_sync #(
    .WIDTH       (2),
    .RESET_VALUE (2'b11)
  ) u_sync_control (
    .clk      (core_clk),
    .rst_n    (reset_async_n),
    .async_in ({iso_hold, engine_halt}),
    .sync_out ({iso_hold_sync, engine_halt_sync})
  );

  // ready, port gate and idle
  // The event unit has no part in idle. Its counters are lost at power-off,
  // and its answers are covered by the bridge and the engine.
  assign port_open_next = clear_done && !iso_hold_sync;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
      port_open <= 1'b0;
      core_idle <= 1'b0;
    end else begin
      core_ready <= clear_done;
      port_open <= port_open_next;
      core_idle <= stream_idle && align_idle && decode_idle && split_idle && map_idle && (&queue_idle) && shadow_idle && engine_idle && fetch_idle && bridge_idle;
    end
  end

  // Registered before the crossing: the stream error is decoded from the
  // decoder's state, and a decode must not reach a synchronizer
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      core_error <= '0;
    end else begin
      core_error <= {stack_error, engine_error, stream_error};
    end
  end

  // ports, held at 0 while closed
  // The units load their port flops with 0 unless port_open_next is set, so
  // nothing sits between those flops and the clamps. The handshake inputs are
  // gated with port_open, so no transfer is seen on one side only.
  assign port_cmd_valid = cmd_valid && port_open;
  assign port_fetch_ready = fetch_req_ready && port_open;

  // The layout stitches the chains and replaces this tie.
  assign scan_out = '0;

  // register bus answers
  assign reg_ack = map_ack || shadow_ack || engine_ack || events_ack || fetch_ack;
  assign reg_err = map_err || shadow_err || engine_err || events_err || fetch_err;
  assign reg_rdata = map_rdata | shadow_rdata | engine_rdata | events_rdata | fetch_rdata;

  // stream path
  cp_stream_buffer u_stream (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .port_enable   (port_open_next),
    .cmd_valid     (port_cmd_valid),
    .cmd_data      (cmd_data),
    .cmd_tag       (cmd_tag),
    .cmd_ready     (cmd_ready),
    .accept_tag    (accept_tag),
    .accept_enable (accept_enable),
    .stream_flush  (stream_flush),
    .arrive_valid  (arrive_valid),
    .arrive_tag    (arrive_tag),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_take     (beat_take),
    .idle          (stream_idle)
  );

  cp_aligner u_align (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .stream_flush (stream_flush),
    .len_push     (len_push),
    .len_dwords   (len_dwords),
    .len_free     (len_free),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_take    (beat_take),
    .window_valid (window_valid),
    .window_data  (window_data),
    .consume      (consume),
    .idle         (align_idle)
  );

  cp_decoder u_decode (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .flush        (flush),
    .stream_flush (stream_flush),
    .stall        (decoder_stall),
    .window_valid (window_valid),
    .window_data  (window_data),
    .consume      (consume),
    .stream_left  (stream_left),
    .write_valid  (write_valid),
    .write_first  (write_first),
    .write_base   (write_base),
    .write_data   (write_data),
    .write_ready  (write_ready),
    .pkt_valid    (pkt_valid),
    .pkt_data     (pkt_data),
    .pkt_ready    (pkt_ready),
    .rel_valid    (rel_valid),
    .rel_skip     (rel_skip),
    .held         (decoder_held),
    .stream_error (stream_error),
    .idle         (decode_idle)
  );

  cp_splitter u_split (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .write_valid     (write_valid),
    .write_first     (write_first),
    .write_base      (write_base),
    .write_data      (write_data),
    .write_ready     (write_ready),
    .current_context (current_context),
    .split_valid     (split_valid),
    .split_offset    (split_offset),
    .split_data      (split_data),
    .split_context   (split_context),
    .split_skid      (split_skid),
    .split_ready     (split_ready),
    .idle            (split_idle)
  );

  // address map and queues
  cp_addr_map u_map (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .enable        (core_ready),
    .split_valid   (split_valid),
    .split_ready   (split_ready),
    .split_hold    (split_hold),
    .split_offset  (split_offset),
    .split_data    (split_data),
    .split_context (split_context),
    .map_valid     (map_valid),
    .map_offset    (map_offset),
    .map_data      (map_data),
    .map_context   (map_context),
    .queue_sent    (queue_sent),
    .credit_limit  (credit_limit),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (map_ack),
    .reg_err       (map_err),
    .reg_rdata     (map_rdata),
    .idle          (map_idle)
  );

  for (genvar n = 0; n < NUM_BUSES; n++) begin : u_queue
`ifdef CP_QUEUE_RF
    cp_sb_queue_rf u_sb (
`else
    cp_sb_queue u_sb (
`endif
      .clk          (core_clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .hold         (!port_open_next),
      .in_valid     (map_valid[n]),
      .in_offset    (map_offset),
      .in_data      (map_data),
      .in_context   (map_context),
      .credit_limit (credit_limit[n]),
      .entry_sent   (queue_sent[n]),
      .sb_valid     (sb_valid[n]),
      .sb_offset    (sb_offset[n]),
      .sb_data      (sb_data[n]),
      .sb_context   (sb_context[n]),
      .sb_credit    (sb_credit[n]),
      .idle         (queue_idle[n])
    );
  end

  // shadow
  cp_shadow u_shadow (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .split_valid  (split_valid),
    .split_ready  (split_ready),
    .split_skid   (split_skid),
    .split_offset (split_offset),
    .split_data   (split_data),
    .split_hold   (split_hold),
    .shd_req      (shd_req),
    .shd_index    (shd_index),
    .shd_ack      (shd_ack),
    .shd_data     (shd_data),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_ack      (shadow_ack),
    .reg_err      (shadow_err),
    .reg_rdata    (shadow_rdata),
    .clear_done   (clear_done),
    .idle         (shadow_idle)
  );

  // engine and events
  cp_engine u_engine (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .engine_halt     (engine_halt_sync),
    .flush           (flush),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (engine_ack),
    .reg_err         (engine_err),
    .reg_rdata       (engine_rdata),
    .pkt_valid       (pkt_valid),
    .pkt_data        (pkt_data),
    .pkt_ready       (pkt_ready),
    .rel_valid       (rel_valid),
    .rel_skip        (rel_skip),
    .current_context (current_context),
    .shd_req         (shd_req),
    .shd_index       (shd_index),
    .shd_ack         (shd_ack),
    .shd_data        (shd_data),
    .evt_req         (evt_req),
    .evt_index       (evt_index),
    .evt_high        (evt_high),
    .evt_ack         (evt_ack),
    .evt_data        (evt_data),
    .fence_valid     (fence_valid),
    .fence_index     (fence_index),
    .fence_value     (fence_value),
    .fence_met       (fence_met),
    .ib_valid        (ib_valid),
    .ib_addr         (ib_addr),
    .ib_dwords       (ib_dwords),
    .engine_error    (engine_error),
    .error_code      (engine_error_code),
    .idle            (engine_idle)
  );

  cp_event_unit u_events (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .evt_pulse   (evt_pulse),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (events_ack),
    .reg_err     (events_err),
    .reg_rdata   (events_rdata),
    .evt_req     (evt_req),
    .evt_index   (evt_index),
    .evt_high    (evt_high),
    .evt_ack     (evt_ack),
    .evt_data    (evt_data),
    .fence_valid (fence_valid),
    .fence_index (fence_index),
    .fence_value (fence_value),
    .fence_met   (fence_met)
  );

  // fetch control
  cp_fetch_ctrl u_fetch (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .port_enable      (port_open_next),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (fetch_ack),
    .reg_err          (fetch_err),
    .reg_rdata        (fetch_rdata),
    .db_pending       (db_pending),
    .db_wptr          (db_wptr),
    .db_ack           (db_ack),
    .fetch_req_valid  (fetch_req_valid),
    .fetch_req_addr   (fetch_req_addr),
    .fetch_req_dwords (fetch_req_dwords),
    .fetch_req_tag    (fetch_req_tag),
    .fetch_req_ready  (port_fetch_ready),
    .ib_valid         (ib_valid),
    .ib_addr          (ib_addr),
    .ib_dwords        (ib_dwords),
    .flush            (flush),
    .accept_tag       (accept_tag),
    .accept_enable    (accept_enable),
    .stream_flush     (stream_flush),
    .arrive_valid     (arrive_valid),
    .arrive_tag       (arrive_tag),
    .len_push         (len_push),
    .len_dwords       (len_dwords),
    .len_free         (len_free),
    .consume          (consume),
    .decoder_held     (decoder_held),
    .decoder_stall    (decoder_stall),
    .stream_left      (stream_left),
    .stack_depth      (stack_depth),
    .stack_error      (stack_error),
    .idle             (fetch_idle)
  );

  // bridge
  cp_bridge_core u_bridge (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .core_ready        (core_ready),
    .br_req            (br_req),
    .br_write          (br_write),
    .br_addr           (br_addr),
    .br_wdata          (br_wdata),
    .br_ack            (br_ack),
    .br_err            (br_err),
    .br_rdata          (br_rdata),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_err           (reg_err),
    .reg_rdata         (reg_rdata),
    .flush             (flush),
    .core_idle         (core_idle),
    .core_error        (core_error),
    .stack_depth       (stack_depth),
    .engine_error_code (engine_error_code),
    .idle              (bridge_idle)
  );

endmodule
