// Power sequencer of the switched domain.
// It answers the power controller's four-phase handshake. While pwr_off_req is
// high it commits in the first cycle in which the synchronized core idle is set
// and neither the doorbell nor the bridge has anything open, then holds the
// domain isolated and in reset until the rail is good and the request has
// dropped. Power-up holds the reset for 16 more cycles, releases it and waits
// for core ready before the port clamps open.
module cp_power_seq (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clamp_rst_n,
  input  logic       scan_mode,

  // power controller
  input  logic       pwr_off_req,
  input  logic       pwr_rail_good,
  output logic       pwr_off_ack,
  output logic       pwr_wake_req,

  // core status, already clamped
  input  logic       core_rst_n,
  input  logic       core_idle,
  input  logic       core_ready,

  // work that blocks the commit
  input  logic       doorbell_busy,
  input  logic       doorbell_waiting,
  input  logic       bridge_busy,

  // controls
  output logic       force_halt,
  output logic       switched_open,
  output logic       iso_status,
  output logic       iso_port,
  output logic       sw_rst_n,
  output logic [6:0] power_status
);

  typedef enum logic [2:0] {
    STATE_ON = 3'd0,
    STATE_DRAINING = 3'd1,
    STATE_OFF = 3'd2,
    STATE_RESET_HOLD = 3'd3,
    STATE_WAKING = 3'd4
  } state_t;

  state_t     state;
  logic [3:0] hold_count;
  logic       iso_status_q;
  logic       iso_port_q;
  logic       sw_reset_q;
  logic       off_req_sync;
  logic       rail_good_sync;
  logic       core_rst_sync_n;
  logic       core_idle_sync;
  logic       core_ready_sync;
  logic       domain_up;
  logic       commit;
  logic       power_lost;
  logic       hold_done;
  logic       wake_done;

  // synchronizers
  cp_sync #(
    .WIDTH       (2),
    .RESET_VALUE (2'b00)
  ) u_sync_power (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in ({pwr_off_req, pwr_rail_good}),
    .sync_out ({off_req_sync, rail_good_sync})
  );

  cp_sync #(
    .WIDTH       (3),
    .RESET_VALUE (3'b010)
  ) u_sync_core (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in ({core_rst_n, core_idle, core_ready}),
    .sync_out ({core_rst_sync_n, core_idle_sync, core_ready_sync})
  );

  // transitions
  // A rail that fails or a new request before the domain is up sends the
  // sequence back to off with the reset asserted again.
  assign domain_up = (state == STATE_ON) || (state == STATE_DRAINING);
  assign commit = (state == STATE_DRAINING) && off_req_sync && core_idle_sync && !doorbell_busy && !bridge_busy;
  assign power_lost = ((state == STATE_RESET_HOLD) || (state == STATE_WAKING)) && (!rail_good_sync || off_req_sync);
  assign hold_done = (state == STATE_RESET_HOLD) && !power_lost && (hold_count == 4'd15);
  assign wake_done = (state == STATE_WAKING) && !power_lost && core_ready_sync;

  // The engine keeps running while draining, because the core must finish
  // its work before the commit.
  assign force_halt = !domain_up || commit;
  assign switched_open = domain_up && !commit && core_ready_sync && core_rst_sync_n;

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_OFF;
      hold_count <= '0;
      pwr_off_ack <= 1'b1;
      pwr_wake_req <= 1'b0;
    end else begin
      pwr_wake_req <= doorbell_waiting && !domain_up;

      case (state)
        STATE_ON: begin
          if (off_req_sync) begin
            state <= STATE_DRAINING;
          end
        end

        STATE_DRAINING: begin
          if (!off_req_sync) begin
            state <= STATE_ON;
          end else if (commit) begin
            state <= STATE_OFF;
            pwr_off_ack <= 1'b1;
          end
        end

        // The hold counts from the first cycle in which the synchronized
        // rail is good with the request low.
        STATE_OFF: begin
          hold_count <= '0;
          if (rail_good_sync && !off_req_sync) begin
            state <= STATE_RESET_HOLD;
          end
        end

        STATE_RESET_HOLD: begin
          hold_count <= hold_count + 4'd1;
          if (power_lost) begin
            state <= STATE_OFF;
          end else if (hold_done) begin
            state <= STATE_WAKING;
          end
        end

        STATE_WAKING: begin
          if (power_lost) begin
            state <= STATE_OFF;
          end else if (wake_done) begin
            state <= STATE_ON;
            pwr_off_ack <= 1'b0;
          end
        end

        default: begin
          state <= STATE_OFF;
        end
      endcase
    end
  end

  // isolation and switched reset
  // These flops assert as soon as the fabric reset does, without waiting for
  // a clock edge, and are released two cycles after it by the synchronizer.
  always_ff @(posedge clk or negedge clamp_rst_n) begin
    if (!clamp_rst_n) begin
      iso_status_q <= 1'b1;
      iso_port_q <= 1'b1;
      sw_reset_q <= 1'b1;
    end else if (commit || power_lost) begin
      iso_status_q <= 1'b1;
      iso_port_q <= 1'b1;
      sw_reset_q <= 1'b1;
    end else if (hold_done) begin
      iso_status_q <= 1'b0;
      sw_reset_q <= 1'b0;
    end else if (wake_done) begin
      iso_port_q <= 1'b0;
    end
  end

  // Scan mode opens the clamps and releases the switched reset so that
  // the chains shift through the whole block.
  assign iso_status = iso_status_q && !scan_mode;
  assign iso_port = iso_port_q && !scan_mode;
  assign sw_rst_n = !sw_reset_q || scan_mode;

  assign power_status = {core_idle_sync, core_ready_sync, sw_reset_q, iso_port_q || iso_status_q, state};

endmodule
