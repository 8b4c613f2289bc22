// Shadow of the 4,096 context registers in sixteen 256x32 banks.
// Every write that leaves the splitter is registered and written to bank
// offset[3:0], row offset[11:4], in the next cycle. Reads from the engine and
// from the register bus share one read sequence that waits for the splitter's
// earlier writes, yields a bank to a write in the same cycle, and answers two
// cycles after the bank is read. After reset all banks are cleared in parallel
// before any read is taken.
module cp_shadow (
  input  logic        clk,
  input  logic        rst_n,

  // splitter transfer
  input  logic        split_valid,
  input  logic        split_ready,
  input  logic [11:0] split_offset,
  input  logic [31:0] split_data,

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
  logic        write_valid;
  logic [3:0]  write_bank;
  logic [7:0]  write_row;
  logic [31:0] write_data;

  // clear
  logic [7:0]  clear_row;

  // read sequence
  read_state_t read_state;
  logic        read_from_bus;
  logic [11:0] read_index;
  logic        read_wait_split;
  logic        read_start;
  logic        read_launch;
  logic        bank_conflict;
  logic [31:0] read_data;
  logic        bus_read_pending;
  logic        bus_write_error;
  logic        bus_answer;
  logic        window_hit;

  // banks
  logic [NUM_BANKS-1:0]       bank_enable;
  logic [NUM_BANKS-1:0]       bank_write;
  logic [NUM_BANKS-1:0][7:0]  bank_addr;
  logic [31:0]                bank_wdata;
  logic [NUM_BANKS-1:0][31:0] bank_rdata;

  // write register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= split_valid && split_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (split_valid && split_ready) begin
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

  // register bus requests to the window
  assign window_hit = reg_req && (reg_addr[15:14] == 2'b10);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_read_pending <= 1'b0;
      bus_write_error <= 1'b0;
    end else begin
      bus_write_error <= window_hit && reg_write;
      if (window_hit && !reg_write) begin
        bus_read_pending <= 1'b1;
      end else if (read_start) begin
        bus_read_pending <= 1'b0;
      end
    end
  end

  // read sequence
  // The bus goes first when both wait. It sends one access at a time, so the
  // engine is never held off for more than one read.
  assign read_start = (read_state == READ_IDLE) && clear_done && (bus_read_pending || shd_req);
  assign bank_conflict = write_valid && (write_bank == read_index[3:0]);
  assign read_launch = (read_state == READ_LAUNCH) && !read_wait_split && !bank_conflict;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_state <= READ_IDLE;
      read_wait_split <= 1'b0;
    end else begin
      case (read_state)
        READ_IDLE: begin
          if (read_start) begin
            read_state <= READ_LAUNCH;
          end
          read_wait_split <= split_valid && !split_ready;
        end

        READ_LAUNCH: begin
          if (read_launch) begin
            read_state <= READ_CAPTURE;
          end
          if (split_valid && split_ready) begin
            read_wait_split <= 1'b0;
          end
        end

        READ_CAPTURE: begin
          read_state <= READ_ANSWER;
        end

        default: begin
          read_state <= READ_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      read_from_bus <= bus_read_pending;
      read_index <= bus_read_pending ? reg_addr[13:2] : shd_index;
    end
  end

  always_ff @(posedge clk) begin
    if (read_state == READ_CAPTURE) begin
      read_data <= bank_rdata[read_index[3:0]];
    end
  end

  // answers
  assign shd_ack = (read_state == READ_ANSWER) && !read_from_bus;
  assign shd_data = read_data;
  assign bus_answer = (read_state == READ_ANSWER) && read_from_bus;
  assign reg_ack = bus_answer || bus_write_error;
  assign reg_err = bus_write_error;
  assign reg_rdata = bus_answer ? read_data : '0;

  assign idle = clear_done && !write_valid && (read_state == READ_IDLE) && !bus_read_pending;

  // bank ports
  // The clear owns every bank, then a pending write owns its bank, and a
  // read takes a bank only when no write is there.
  assign bank_wdata = clear_done ? write_data : '0;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic write_here;
    logic read_here;

    assign write_here = write_valid && (write_bank == 4'(b));
    assign read_here = read_launch && (read_index[3:0] == 4'(b));
    assign bank_enable[b] = !clear_done || write_here || read_here;
    assign bank_write[b] = !clear_done || write_here;

    always_comb begin
      if (!clear_done) begin
        bank_addr[b] = clear_row;
      end else if (write_here) begin
        bank_addr[b] = write_row;
      end else begin
        bank_addr[b] = read_index[11:4];
      end
    end

    cp_sram_1p_256x32 u_bank (
      .clk    (clk),
      .enable (bank_enable[b]),
      .write  (bank_write[b]),
      .addr   (bank_addr[b]),
      .wdata  (bank_wdata),
      .rdata  (bank_rdata[b])
    );
  end

endmodule
