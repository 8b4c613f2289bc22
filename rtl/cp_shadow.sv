// Shadow of the 4,096 context registers in sixteen 256x32 banks.
// Every write that leaves the splitter is registered and written to bank
// offset[3:0], row offset[11:4], in the next cycle, and always owns its bank.
// The engine's read waits for the writes that were still in the splitter when
// it started. The register bus has a read of its own that does not wait for
// the splitter: it yields its bank to a write once, then holds the splitter
// for a cycle, and goes first where both reads meet in one bank. Each read
// answers two cycles after its bank is read. After reset all banks are
// cleared in parallel before any read is taken.
module cp_shadow (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // splitter transfer
  input  logic        split_valid,
  input  logic        split_ready,
  input  logic        split_skid,
  input  logic [11:0] split_offset,
  input  logic [31:0] split_data,
  output logic        split_hold,

  // engine read
  input  logic        shd_req,
  input  logic [11:0] shd_index,
  output logic        shd_ack,
  output logic [31:0] shd_data,

  // register bus
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:2] reg_addr,
  output logic        reg_ack,
  output logic        reg_err,
  output logic [31:0] reg_rdata,

  output logic        clear_done,
  output logic        idle
);

  localparam int NUM_BANKS = 16;

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_LAUNCH,
    READ_CAPTURE,
    READ_ANSWER
  } read_state_t;

  // write register
  logic        split_take;
  logic        write_valid;
  logic [3:0]  write_bank;
  logic [7:0]  write_row;
  logic [31:0] write_data;

  // clear
  logic [7:0]  clear_row;

  // engine read
  read_state_t engine_state;
  logic [11:0] engine_index;
  logic [1:0]  engine_ahead;
  logic [1:0]  split_count;
  logic        engine_start;
  logic        engine_launch;
  logic [31:0] engine_data;

  // register-bus read
  read_state_t bus_state;
  logic [11:0] bus_index;
  logic [1:0]  bus_yields;
  logic        bus_start;
  logic        bus_launch;
  logic        bus_write_ignored;
  logic [31:0] bus_data;
  logic        window_hit;

  // banks
  logic [NUM_BANKS-1:0]       bank_enable;
  logic [NUM_BANKS-1:0]       bank_write;
  logic [NUM_BANKS-1:0][7:0]  bank_addr;
  logic [31:0]                bank_wdata;
  logic [NUM_BANKS-1:0][31:0] bank_rdata;

  // write register
  assign split_take = split_valid && split_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= split_take;
    end
  end

  always_ff @(posedge clk) begin
    if (split_take) begin
      write_bank <= split_offset[3:0];
      write_row <= split_offset[11:4];
      write_data <= split_data;
    end
  end

  // clear after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_row <= '0;
      clear_done <= 1'b0;
    end else if (!clear_done) begin
      clear_row <= clear_row + 8'd1;
      clear_done <= (clear_row == 8'hFF);
    end
  end

  // engine read
  // The writes still in the splitter at the start are ahead of the load: the
  // output register and the skid entry, less one leaving in that cycle, which
  // the write register then holds.
  assign split_count = {1'b0, split_valid} + {1'b0, split_skid} - {1'b0, split_take};
  assign engine_start = (engine_state == READ_IDLE) && clear_done && shd_req;
  assign engine_launch = (engine_state == READ_LAUNCH) && (engine_ahead == 2'd0)
                         && !(write_valid && (write_bank == engine_index[3:0]))
                         && !(bus_launch && (bus_index[3:0] == engine_index[3:0]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_state <= READ_IDLE;
      engine_ahead <= '0;
    end else begin
      case (engine_state)
        READ_IDLE: begin
          if (engine_start) begin
            engine_state <= READ_LAUNCH;
            engine_ahead <= split_count;
          end
        end

        READ_LAUNCH: begin
          if (engine_launch) begin
            engine_state <= READ_CAPTURE;
          end
          if (split_take && (engine_ahead != 2'd0)) begin
            engine_ahead <= engine_ahead - 2'd1;
          end
        end

        READ_CAPTURE: begin
          engine_state <= READ_ANSWER;
        end

        default: begin
          engine_state <= READ_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (engine_start) begin
      engine_index <= shd_index;
    end
    if (engine_state == READ_CAPTURE) begin
      engine_data <= bank_rdata[engine_index[3:0]];
    end
  end

  assign shd_ack = (engine_state == READ_ANSWER);
  assign shd_data = engine_data;

  // register-bus read
  // After a yield to a write, the splitter is held for one cycle. A second
  // yield can only be to the write that left before the hold, so the bank is
  // free in the cycle after, whatever the state buses do.
  assign window_hit = reg_req && (reg_addr[15:14] == 2'b10);
  assign bus_start = window_hit && !reg_write;
  assign bus_launch = (bus_state == READ_LAUNCH) && clear_done && !(write_valid && (write_bank == bus_index[3:0]));
  assign split_hold = (bus_state == READ_LAUNCH) && (bus_yields == 2'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_state <= READ_IDLE;
      bus_yields <= '0;
      bus_write_ignored <= 1'b0;
    end else begin
      bus_write_ignored <= window_hit && reg_write;
      case (bus_state)
        READ_IDLE: begin
          if (bus_start) begin
            bus_state <= READ_LAUNCH;
          end
          bus_yields <= '0;
        end

        READ_LAUNCH: begin
          if (bus_launch) begin
            bus_state <= READ_CAPTURE;
          end else if (clear_done && (bus_yields != 2'd2)) begin
            bus_yields <= bus_yields + 2'd1;
          end
        end

        READ_CAPTURE: begin
          bus_state <= READ_ANSWER;
        end

        default: begin
          bus_state <= READ_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (bus_start) begin
      bus_index <= reg_addr[13:2];
    end
    if (bus_state == READ_CAPTURE) begin
      bus_data <= bank_rdata[bus_index[3:0]];
    end
  end

  // The window is read-only, so a write is acknowledged and dropped
  assign reg_ack = (bus_state == READ_ANSWER) || bus_write_ignored;
  assign reg_err = 1'b0;
  assign reg_rdata = (bus_state == READ_ANSWER) ? bus_data : '0;

  assign idle = clear_done && !write_valid && (engine_state == READ_IDLE) && (bus_state == READ_IDLE);

  // bank ports
  // The clear owns every bank, then a pending write owns its bank, then the
  // register bus's read, then the engine's.
  assign bank_wdata = clear_done ? write_data : '0;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic write_here;
    logic bus_here;
    logic engine_here;

    assign write_here = write_valid && (write_bank == 4'(b));
    assign bus_here = bus_launch && (bus_index[3:0] == 4'(b));
    assign engine_here = engine_launch && (engine_index[3:0] == 4'(b));
    assign bank_enable[b] = !clear_done || write_here || bus_here || engine_here;
    assign bank_write[b] = !clear_done || write_here;

    always_comb begin
      if (!clear_done) begin
        bank_addr[b] = clear_row;
      end else if (write_here) begin
        bank_addr[b] = write_row;
      end else if (bus_here) begin
        bank_addr[b] = bus_index[11:4];
      end else begin
        bank_addr[b] = engine_index[11:4];
      end
    end

    // The bank's clock runs exactly in the cycles that it is enabled,
    // through the whole clear too
    cp_sram_1p_256x32 u_bank (
      .clk          (clk),
      .scan_en      (scan_en),
      .clock_enable (bank_enable[b]),
      .enable       (bank_enable[b]),
      .write        (bank_write[b]),
      .addr         (bank_addr[b]),
      .wdata        (bank_wdata),
      .rdata        (bank_rdata[b])
    );
  end

endmodule
