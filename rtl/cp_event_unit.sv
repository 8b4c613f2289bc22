// Event unit: sixteen 64-bit counters of evt_pulse, read by the engine and
// over the register bus, preloaded over the bus, and compared against the
// engine's fence value. Pulses are registered at the port and added in the
// next cycle. The bus and the engine each latch the high word when they read
// a low word, so a 64-bit value reads consistently as two words.
module cp_event_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] evt_pulse,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:2] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_err,
  output logic [31:0] reg_rdata,

  input  logic        evt_req,
  input  logic [3:0]  evt_index,
  input  logic        evt_high,
  output logic        evt_ack,
  output logic [31:0] evt_data,

  input  logic        fence_valid,
  input  logic [3:0]  fence_index,
  input  logic [63:0] fence_value,
  output logic        fence_met
);

  logic [15:0] pulse;
  logic [63:0] count [16];
  logic        bus_hit;
  logic [3:0]  bus_index;
  logic        bus_load;
  logic [31:0] staged_low;
  logic [31:0] bus_latch;
  logic        engine_read;
  logic [31:0] engine_latch;

  // Port register

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pulse <= '0;
    end else begin
      pulse <= evt_pulse;
    end
  end

  // Counters
  //
  // The preload takes the whole 64-bit value in one cycle, and a pulse in
  // that cycle is lost.

  assign bus_hit = reg_req && (reg_addr[15:7] == 9'h026);
  assign bus_index = reg_addr[6:3];
  assign bus_load = bus_hit && reg_write && reg_addr[2];

  for (genvar counter = 0; counter < 16; counter++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[counter] <= '0;
      end else if (bus_load && (bus_index == counter)) begin
        count[counter] <= {reg_wdata, staged_low};
      end else begin
        count[counter] <= count[counter] + {63'd0, pulse[counter]};
      end
    end
  end

  // Register bus

  always_ff @(posedge clk) begin
    if (bus_hit && reg_write && !reg_addr[2]) begin
      staged_low <= reg_wdata;
    end
    if (bus_hit && !reg_write && !reg_addr[2]) begin
      bus_latch <= count[bus_index][63:32];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= bus_hit;
      if (bus_hit && !reg_write) begin
        reg_rdata <= reg_addr[2] ? bus_latch : count[bus_index][31:0];
      end else begin
        reg_rdata <= '0;
      end
    end
  end

  assign reg_err = 1'b0;

  // Engine reads

  assign engine_read = evt_req && !evt_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_ack <= 1'b0;
    end else begin
      evt_ack <= engine_read;
    end
  end

  always_ff @(posedge clk) begin
    if (engine_read) begin
      evt_data <= evt_high ? engine_latch : count[evt_index][31:0];
    end
    if (engine_read && !evt_high) begin
      engine_latch <= count[evt_index][63:32];
    end
  end

  // Fence compare

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fence_met <= 1'b0;
    end else begin
      fence_met <= fence_valid && (count[fence_index] >= fence_value);
    end
  end

endmodule
