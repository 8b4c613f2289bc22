// Core side of the AHB bridge and master of the register bus.
// A request from the always-on side is taken once its synchronized level is
// high, the core is ready, and the level has been seen low since reset, so a
// request left high across a core reset is never served twice. Addresses of
// other units go out on the register bus, CORE_CONTROL and CORE_STATUS are
// answered here, and unmapped addresses get an error without a bus cycle.
module cp_bridge_core (
  input  logic        clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        core_ready,

  // four-phase handshake with the always-on side
  input  logic        br_req,
  input  logic        br_write,
  input  logic [15:2] br_addr,
  input  logic [31:0] br_wdata,
  output logic        br_ack,
  output logic        br_err,
  output logic [31:0] br_rdata,

  // register bus
  output logic        reg_req,
  output logic        reg_write,
  output logic [15:2] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic        reg_err,
  input  logic [31:0] reg_rdata,

  // CORE_CONTROL and CORE_STATUS
  output logic        flush,
  input  logic        core_idle,
  input  logic [2:0]  core_error,
  input  logic [1:0]  stack_depth,
  input  logic [7:0]  engine_error_code,

  output logic        idle
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_BUS,
    STATE_ANSWER
  } state_t;

  state_t      state;
  logic        req_sync;
  logic        seen_low;
  logic        accept;
  logic [15:0] address;
  logic        ring_register;
  logic        core_control;
  logic        core_status;
  logic        map_register;
  logic        credit_register;
  logic        event_register;
  logic        firmware;
  logic        scratch;
  logic        shadow;
  logic        unit_register;
  logic [31:0] status_value;

  // The synchronizer comes out of reset reading high, so a request must
  // be seen low by real samples before one is accepted.
  cp_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_sync_req (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (br_req),
    .sync_out (req_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_low <= 1'b0;
    end else if (!req_sync) begin
      seen_low <= 1'b1;
    end
  end

  assign accept = (state == STATE_IDLE) && req_sync && seen_low && core_ready;

  // address map of the switched registers
  assign address = {br_addr, 2'b00};
  assign ring_register = (address[15:4] == 12'h100) || (address == 16'h1018);
  assign core_control = (address == 16'h1010);
  assign core_status = (address == 16'h1014);
  assign map_register = (address[15:8] == 8'h11) && (address[7:2] < 6'd24);
  assign credit_register = (address[15:8] == 8'h12) && (address[7:2] < 6'd10);
  assign event_register = (address[15:8] == 8'h13) && (address[7:2] < 6'd32);
  assign firmware = (address[15:13] == 3'b001);
  assign scratch = (address[15:11] == 5'b01000);
  assign shadow = (address[15:14] == 2'b10);
  assign unit_register = ring_register || map_register || credit_register || event_register || firmware || scratch || shadow;

  assign status_value = {16'd0, engine_error_code, 2'd0, stack_depth, core_error, core_idle};

  // handshake and bus state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      br_ack <= 1'b0;
      reg_req <= 1'b0;
      flush <= 1'b0;
    end else begin
      flush <= 1'b0;
      reg_req <= 1'b0;

      case (state)
        STATE_IDLE: begin
          if (accept && unit_register) begin
            reg_req <= 1'b1;
            state <= STATE_BUS;
          end else if (accept) begin
            flush <= core_control && br_write && br_wdata[0];
            br_ack <= 1'b1;
            state <= STATE_ANSWER;
          end
        end

        STATE_BUS: begin
          if (reg_ack) begin
            br_ack <= 1'b1;
            state <= STATE_ANSWER;
          end
        end

        STATE_ANSWER: begin
          if (!req_sync) begin
            br_ack <= 1'b0;
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // A transfer is in flight from its acceptance until the request has dropped
  assign idle = (state == STATE_IDLE);

  // Request and answer fields carry no reset, because each is written
  // before the strobe that qualifies it.
  always_ff @(posedge clk) begin
    if (accept) begin
      reg_write <= br_write;
      reg_addr <= br_addr;
      reg_wdata <= br_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && !unit_register) begin
      br_err <= !core_control && !core_status;
      br_rdata <= (core_status && !br_write) ? status_value : '0;
    end else if ((state == STATE_BUS) && reg_ack) begin
      br_err <= reg_err;
      br_rdata <= reg_rdata;
    end
  end

endmodule
