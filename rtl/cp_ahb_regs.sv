// AHB-Lite slave with the always-on registers and the fabric side of the bridge.
// The address phase is decoded straight from the bus, so an always-on read has
// its data and ahb_hreadyout in flops for the first data cycle. A read right
// after any write gets one wait state and then sees the written value. Switched
// addresses run one four-phase transfer to the core with ahb_hreadyout low,
// and end with ERROR if a core reset overlapped any part of the transfer or
// the core has not answered within TIMEOUT_CYCLES. A timed-out handshake is
// finished in the background, and switched accesses get ERROR until it is.
// The first time-out while BRIDGE_TIMEOUT is clear is recorded, and its
// outcome is filled in when the handshake closes.
module cp_ahb_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_irq,

  // doorbell
  output logic        doorbell_write,
  input  logic [19:0] doorbell_value,
  input  logic        doorbell_waiting,

  // sequencer
  input  logic [6:0]  power_status,
  input  logic        force_halt,
  input  logic        switched_open,
  output logic        engine_halt,

  // core errors, already clamped
  input  logic [2:0]  core_error,

  // bridge, answer already clamped
  output logic        br_req,
  output logic        br_write,
  output logic [15:2] br_addr,
  output logic [31:0] br_wdata,
  input  logic        br_ack,
  input  logic        br_err,
  input  logic [31:0] br_rdata,
  output logic        bridge_busy
);

  localparam logic [31:0] ID_VALUE = 32'h4350_0002;
  localparam int TIMEOUT_CYCLES = 32;

  localparam logic [3:0] REG_ID = 4'd0;
  localparam logic [3:0] REG_CTRL = 4'd1;
  localparam logic [3:0] REG_POWER_STATUS = 4'd2;
  localparam logic [3:0] REG_IRQ_STATUS = 4'd3;
  localparam logic [3:0] REG_IRQ_ENABLE = 4'd4;
  localparam logic [3:0] REG_DOORBELL = 4'd5;
  localparam logic [3:0] REG_DOORBELL_STATUS = 4'd6;
  localparam logic [3:0] REG_BRIDGE_STATUS = 4'd7;
  localparam logic [3:0] REG_BRIDGE_TIMEOUT_ADDR = 4'd8;

  localparam int IRQ_BRIDGE_TIMEOUT = 3;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_WRITE,
    PHASE_READ_WAIT,
    PHASE_ERROR,
    PHASE_BRIDGE_CAPTURE,
    PHASE_BRIDGE_REQUEST,
    PHASE_BRIDGE_RELEASE,
    PHASE_BRIDGE_DONE
  } phase_t;

  phase_t      phase;
  logic [3:0]  register_index;
  logic [4:0]  irq_status;
  logic [4:0]  irq_enable;
  logic [4:0]  irq_set;
  logic [2:0]  error_sync;
  logic [2:0]  error_previous;
  logic        ack_sync;
  logic        bridge_error;
  logic        core_reset_seen;
  logic        core_reset_sync;
  logic        write_before;
  logic        bridge_waiting;
  logic        timeout;
  logic        timeout_stale;
  logic [4:0]  timeout_count;
  logic        switched_ready;

  // time-out record
  logic        handshake_acked;
  logic        handshake_ack_error;
  logic        handshake_dropped;
  logic [1:0]  handshake_ack_age;
  logic        handshake_close;
  logic        handshake_drop;
  logic        record_open;
  logic        record_write;
  logic        record_taken;
  logic        record_refused;
  logic        record_dropped;
  logic [15:2] record_addr;

  logic        transfer;
  logic        size_error;
  logic        switched;
  logic        aon_mapped;
  logic [3:0]  address_index;
  logic        aon_write;
  logic [31:0] read_data;
  logic [31:0] wait_read_data;

  // core reset marker
  // A core reset of any length sets this flop at once, and only the gap
  // between bridge transfers clears it, so a transfer that any core reset
  // overlapped is seen through the synchronizer before it is answered.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_reset_seen <= 1'b1;
    end else if (!bridge_busy) begin
      core_reset_seen <= 1'b0;
    end
  end

  // synchronizers
  cp_sync #(
    .WIDTH       (5),
    .RESET_VALUE (5'b00000)
  ) u_sync_status (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in ({core_error, br_ack, core_reset_seen}),
    .sync_out ({error_sync, ack_sync, core_reset_sync})
  );

  // address phase decode
  assign transfer = ahb_hsel && ahb_hready && ((ahb_htrans == 2'b10) || (ahb_htrans == 2'b11));
  assign size_error = (ahb_hsize != 3'd2) || (ahb_haddr[1:0] != 2'b00);
  assign switched = (ahb_haddr[15:12] != 4'd0);
  assign address_index = ahb_haddr[5:2];
  assign aon_mapped = (ahb_haddr[11:6] == 6'd0) && (address_index <= REG_BRIDGE_TIMEOUT_ADDR);
  assign switched_ready = switched_open && !timeout_stale;

  // bridge time-out
  // The count runs while the core owes an answer and restarts with each
  // transfer. Its last value ends the transfer with ERROR.
  assign bridge_waiting = (phase == PHASE_BRIDGE_REQUEST) || (phase == PHASE_BRIDGE_RELEASE);
  assign timeout = bridge_waiting && (timeout_count == 5'(TIMEOUT_CYCLES - 1));

  always_ff @(posedge clk) begin
    if (!rst_n || !bridge_waiting) begin
      timeout_count <= '0;
    end else begin
      timeout_count <= timeout_count + 5'd1;
    end
  end

  // The request of a timed-out transfer stays up until the core acknowledges
  // it, so a late acknowledge can never answer the next transfer. The flag
  // holds switched accesses off until both levels are low again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout_stale <= 1'b0;
    end else if (timeout) begin
      timeout_stale <= 1'b1;
    end else if (!br_req && !ack_sync) begin
      timeout_stale <= 1'b0;
    end
  end

  // read data
  function automatic logic [31:0] register_value(input logic [3:0] index);
    case (index)
      REG_ID: register_value = ID_VALUE;
      REG_CTRL: register_value = {31'd0, engine_halt};
      REG_POWER_STATUS: register_value = {25'd0, power_status};
      REG_IRQ_STATUS: register_value = {27'd0, irq_status};
      REG_IRQ_ENABLE: register_value = {27'd0, irq_enable};
      REG_DOORBELL: register_value = {12'd0, doorbell_value};
      REG_DOORBELL_STATUS: register_value = {31'd0, doorbell_waiting};
      REG_BRIDGE_STATUS: register_value = {27'd0, record_dropped, record_refused, record_taken, record_write, record_open};
      REG_BRIDGE_TIMEOUT_ADDR: register_value = {16'd0, record_addr, 2'b00};
      default: register_value = '0;
    endcase
  endfunction

  assign read_data = register_value(address_index);
  assign wait_read_data = register_value(register_index);

  // transfer phases
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      register_index <= '0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
      br_req <= 1'b0;
      br_write <= 1'b0;
      br_addr <= '0;
      br_wdata <= '0;
      bridge_error <= 1'b0;
    end else begin
      case (phase)
        PHASE_READ_WAIT: begin
          ahb_hrdata <= wait_read_data;
          ahb_hreadyout <= 1'b1;
          phase <= PHASE_IDLE;
        end

        PHASE_ERROR: begin
          ahb_hreadyout <= 1'b1;
          phase <= PHASE_IDLE;
        end

        // write data is on the bus in the first data cycle
        PHASE_BRIDGE_CAPTURE: begin
          br_wdata <= ahb_hwdata;
          br_req <= 1'b1;
          phase <= PHASE_BRIDGE_REQUEST;
        end

        // The answer fields are stable while the ack is high, and the ack
        // has passed two flops here, so they are taken without a synchronizer.
        // A core reset drops the request at once, because the core will not
        // take a request again until it has seen it low.
        PHASE_BRIDGE_REQUEST: begin
          if (core_reset_sync) begin
            br_req <= 1'b0;
            bridge_error <= 1'b1;
            phase <= PHASE_BRIDGE_RELEASE;
          end else if (ack_sync) begin
            br_req <= 1'b0;
            bridge_error <= br_err;
            ahb_hrdata <= br_write ? '0 : br_rdata;
            phase <= PHASE_BRIDGE_RELEASE;
          end
        end

        PHASE_BRIDGE_RELEASE: begin
          if (!ack_sync) begin
            phase <= PHASE_BRIDGE_DONE;
          end
        end

        // A core reset that zeroed the answer just after the ack was caught
        // reaches the marker's synchronizer at most one cycle after the ack
        // has fallen, so the answer waits here one cycle more.
        PHASE_BRIDGE_DONE: begin
          if (bridge_error || core_reset_sync) begin
            ahb_hresp <= 1'b1;
            ahb_hrdata <= '0;
            phase <= PHASE_ERROR;
          end else begin
            ahb_hreadyout <= 1'b1;
            phase <= PHASE_IDLE;
          end
        end

        // data phase finishing in this cycle, new address phase possible
        default: begin
          if (!transfer) begin
            ahb_hreadyout <= 1'b1;
            ahb_hresp <= 1'b0;
            ahb_hrdata <= '0;
            phase <= PHASE_IDLE;
          end else if (size_error || (!switched && !aon_mapped) || (switched && !switched_ready)) begin
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b1;
            ahb_hrdata <= '0;
            phase <= PHASE_ERROR;
          end else if (switched) begin
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b0;
            br_write <= ahb_hwrite;
            br_addr <= ahb_haddr[15:2];
            bridge_error <= 1'b0;
            phase <= PHASE_BRIDGE_CAPTURE;
          end else if (ahb_hwrite) begin
            ahb_hreadyout <= 1'b1;
            ahb_hresp <= 1'b0;
            ahb_hrdata <= '0;
            register_index <= address_index;
            phase <= PHASE_WRITE;
          end else if (write_before) begin
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b0;
            register_index <= address_index;
            phase <= PHASE_READ_WAIT;
          end else begin
            ahb_hreadyout <= 1'b1;
            ahb_hresp <= 1'b0;
            ahb_hrdata <= read_data;
            phase <= PHASE_IDLE;
          end
        end
      endcase

      if (timeout) begin
        ahb_hresp <= 1'b1;
        ahb_hrdata <= '0;
        phase <= PHASE_ERROR;
      end

      // A core reset, or a closed domain, ends a timed-out handshake
      if (timeout_stale && (ack_sync || core_reset_sync || !switched_open)) begin
        br_req <= 1'b0;
      end
    end
  end

  // A read in the data phase of any write waits one cycle, so it is timed
  // the same whatever the write's address and outcome.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_before <= 1'b0;
    end else if ((phase == PHASE_IDLE) || (phase == PHASE_WRITE)) begin
      write_before <= transfer && ahb_hwrite;
    end
  end

  // handshake outcome
  // Kept for every transfer and read at the close of a timed-out one. A core
  // reset or a closed domain seen before the acknowledge, or in the two
  // cycles after it, makes it a drop, because a reset can zero the answer
  // fields while the acknowledge is still in its synchronizer, and the
  // reset marker takes as long to cross.
  assign handshake_close = timeout_stale && !br_req && !ack_sync;

  // A running core drops its acknowledge at the reset, so the close can come
  // in the cycle that first sees the reset, and counts that cycle too
  assign handshake_drop = handshake_dropped
                          || ((bridge_waiting || timeout_stale) && (core_reset_sync || !switched_open)
                              && (!handshake_acked || (handshake_ack_age != 2'd2)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handshake_acked <= 1'b0;
      handshake_ack_error <= 1'b0;
      handshake_ack_age <= '0;
      handshake_dropped <= 1'b0;
    end else if (phase == PHASE_BRIDGE_CAPTURE) begin
      handshake_acked <= 1'b0;
      handshake_ack_error <= 1'b0;
      handshake_ack_age <= '0;
      handshake_dropped <= 1'b0;
    end else begin
      if (br_req && ack_sync && !handshake_acked) begin
        handshake_acked <= 1'b1;
        handshake_ack_error <= br_err;
      end else if (handshake_acked && (handshake_ack_age != 2'd2)) begin
        handshake_ack_age <= handshake_ack_age + 2'd1;
      end
      if (handshake_drop) begin
        handshake_dropped <= 1'b1;
      end
    end
  end

  // time-out record
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_open <= 1'b0;
      record_write <= 1'b0;
      record_taken <= 1'b0;
      record_refused <= 1'b0;
      record_dropped <= 1'b0;
      record_addr <= '0;
    end else if (timeout && !irq_status[IRQ_BRIDGE_TIMEOUT]) begin
      record_open <= 1'b1;
      record_write <= br_write;
      record_taken <= 1'b0;
      record_refused <= 1'b0;
      record_dropped <= 1'b0;
      record_addr <= br_addr;
    end else if (handshake_close && record_open) begin
      record_open <= 1'b0;
      record_dropped <= handshake_drop;
      record_taken <= !handshake_drop && handshake_acked && !handshake_ack_error;
      record_refused <= !handshake_drop && handshake_acked && handshake_ack_error;
    end
  end

  assign bridge_busy = (phase == PHASE_BRIDGE_CAPTURE) || (phase == PHASE_BRIDGE_REQUEST) || (phase == PHASE_BRIDGE_RELEASE) || (phase == PHASE_BRIDGE_DONE);

  // always-on register writes
  assign aon_write = (phase == PHASE_WRITE);
  assign doorbell_write = aon_write && (register_index == REG_DOORBELL);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_halt <= 1'b1;
      irq_enable <= '0;
    end else begin
      // The sequencer holds the halt set from the commit until the domain
      // is on again, and wins over a write in the same cycle.
      if (force_halt) begin
        engine_halt <= 1'b1;
      end else if (aon_write && (register_index == REG_CTRL)) begin
        engine_halt <= ahb_hwdata[0];
      end
      if (aon_write && (register_index == REG_IRQ_ENABLE)) begin
        irq_enable <= ahb_hwdata[4:0];
      end
    end
  end

  // Errors are sticky in the core until a flush, so the status bits are set
  // on the rising edge only. A clear before the flush then stays cleared.
  assign irq_set = {handshake_close && record_open, timeout, error_sync & ~error_previous};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_previous <= '0;
      irq_status <= '0;
      ahb_irq <= 1'b0;
    end else begin
      error_previous <= error_sync;
      if (aon_write && (register_index == REG_IRQ_STATUS)) begin
        irq_status <= (irq_status & ~ahb_hwdata[4:0]) | irq_set;
      end else begin
        irq_status <= irq_status | irq_set;
      end
      ahb_irq <= |(irq_status & irq_enable);
    end
  end

endmodule
