// Address map stage between the splitter and the ten state-bus queues.
// Each write from the splitter is looked up in the 24 map entries (the lowest
// enabled entry that covers the offset wins) and checked against the chosen
// queue's reservation count in the same cycle, and then registered for a
// one-hot broadcast to the queues. A write that no entry covers goes to the
// shadow only. A two-entry hold buffer keeps split_ready a register, gated
// only by the shadow's one-cycle hold for a register-bus read.
module cp_addr_map
  import cp_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      enable,

  // splitter
  input  logic                      split_valid,
  output logic                      split_ready,
  input  logic                      split_hold,
  input  logic [11:0]               split_offset,
  input  logic [31:0]               split_data,
  input  logic [3:0]                split_context,

  // queues
  output logic [NUM_BUSES-1:0]      map_valid,
  output logic [11:0]               map_offset,
  output logic [31:0]               map_data,
  output logic [3:0]                map_context,
  input  logic [NUM_BUSES-1:0]      queue_sent,
  output logic [NUM_BUSES-1:0][5:0] credit_limit,

  // register bus
  input  logic                      reg_req,
  input  logic                      reg_write,
  input  logic [15:2]               reg_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]               reg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic                      reg_ack,
  output logic                      reg_err,
  output logic [31:0]               reg_rdata,

  output logic                      idle
);

  localparam int RESERVE_WIDTH = $clog2(QUEUE_DEPTH + 1);
  localparam logic [15:7] MAP_PAGE = 9'h022;
  localparam logic [15:7] CREDIT_PAGE = 9'h024;

  typedef struct packed {
    logic [3:0]  context_id;
    logic [11:0] offset;
    logic [31:0] data;
  } write_t;

  // map and credit registers
  logic [NUM_MAP_ENTRIES-1:0]       entry_enable;
  logic [NUM_MAP_ENTRIES-1:0][3:0]  entry_bus;
  logic [NUM_MAP_ENTRIES-1:0][11:0] entry_limit;
  logic [NUM_MAP_ENTRIES-1:0][11:0] entry_base;

  // hold buffer
  logic [1:0]   hold_count;
  logic         ready_q;
  write_t       hold_entry [2];
  write_t       incoming;
  write_t       head;
  logic         take;
  logic         head_valid;
  logic         pop;
  logic         push;
  logic [1:0]   hold_count_next;

  // lookup
  logic [NUM_MAP_ENTRIES-1:0]                entry_hit;
  logic [NUM_MAP_ENTRIES-1:0]                entry_first;
  logic [NUM_MAP_ENTRIES-1:0]                hit_below;
  logic [NUM_BUSES-1:0][NUM_MAP_ENTRIES-1:0] entry_on_bus;
  logic [NUM_BUSES-1:0]                      bus_select;
  logic [NUM_BUSES-1:0]                      room;
  logic [NUM_MAP_ENTRIES-1:0]                entry_full;
  logic [NUM_BUSES-1:0]                      issue;
  logic                                      blocked;
  logic                                      consume;

  // reservations
  logic [NUM_BUSES-1:0][RESERVE_WIDTH-1:0] reserve_count;

  // register access
  logic        map_hit;
  logic        credit_hit;
  logic [4:0]  reg_index;
  logic [31:0] read_value;

  // hold buffer control
  assign incoming = '{context_id: split_context, offset: split_offset, data: split_data};
  assign take = split_valid && split_ready;
  assign head_valid = (hold_count != 2'd0) || take;
  assign head = (hold_count != 2'd0) ? hold_entry[0] : incoming;
  assign pop = consume && (hold_count != 2'd0);
  assign push = take && !(consume && (hold_count == 2'd0));
  assign hold_count_next = hold_count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= 2'd0;
      ready_q <= 1'b0;
    end else begin
      hold_count <= hold_count_next;
      ready_q <= enable && (hold_count_next != 2'd2);
    end
  end

  assign split_ready = ready_q && !split_hold;

  always_ff @(posedge clk) begin
    if ((hold_count == 2'd0 && push) || (pop && hold_count != 2'd2 && push)) begin
      hold_entry[0] <= incoming;
    end else if (pop && hold_count == 2'd2) begin
      hold_entry[0] <= hold_entry[1];
    end

    if (push && hold_count == 2'd1 && !pop) begin
      hold_entry[1] <= incoming;
    end
  end

  // entry compare and lowest hit
  always_comb begin
    for (int i = 0; i < NUM_MAP_ENTRIES; i++) begin
      entry_hit[i] = entry_enable[i] && (entry_base[i] <= head.offset) && (head.offset <= entry_limit[i]);
    end
  end

  for (genvar i = 0; i < NUM_MAP_ENTRIES; i++) begin : g_hit_below
    localparam logic [NUM_MAP_ENTRIES-1:0] BELOW = (NUM_MAP_ENTRIES'(1) << i) - NUM_MAP_ENTRIES'(1);
    assign hit_below[i] = |(entry_hit & BELOW);
  end

  assign entry_first = entry_hit & ~hit_below;

  // bus select, one-hot; a bus number of 10 or more selects none
  always_comb begin
    for (int q = 0; q < NUM_BUSES; q++) begin
      for (int i = 0; i < NUM_MAP_ENTRIES; i++) begin
        entry_on_bus[q][i] = (entry_bus[i] == 4'(q));
      end
      bus_select[q] = |(entry_first & entry_on_bus[q]);
    end
  end

  // reservation check
  // Each entry's full flag comes from flops only, so the check adds one
  // AND-OR level behind the lowest hit instead of following the bus select.
  always_comb begin
    for (int q = 0; q < NUM_BUSES; q++) begin
      room[q] = reserve_count[q] < RESERVE_WIDTH'(QUEUE_DEPTH);
    end
    for (int i = 0; i < NUM_MAP_ENTRIES; i++) begin
      entry_full[i] = 1'b0;
      for (int q = 0; q < NUM_BUSES; q++) begin
        entry_full[i] = entry_full[i] || (entry_on_bus[q][i] && !room[q]);
      end
    end
  end

  assign blocked = |(entry_first & entry_full);
  assign consume = head_valid && !blocked;
  assign issue = head_valid ? (bus_select & room) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_count <= '0;
    end else begin
      for (int q = 0; q < NUM_BUSES; q++) begin
        reserve_count[q] <= reserve_count[q] + RESERVE_WIDTH'(issue[q]) - RESERVE_WIDTH'(queue_sent[q]);
      end
    end
  end

  // broadcast register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_valid <= '0;
    end else begin
      map_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (|issue) begin
      map_offset <= head.offset;
      map_data <= head.data;
      map_context <= head.context_id;
    end
  end

  assign idle = (hold_count == 2'd0) && !(|map_valid);

  // register decode
  assign reg_index = reg_addr[6:2];
  assign map_hit = (reg_addr[15:7] == MAP_PAGE) && (reg_index < 5'(NUM_MAP_ENTRIES));
  assign credit_hit = (reg_addr[15:7] == CREDIT_PAGE) && (reg_index < 5'(NUM_BUSES));

  always_comb begin
    read_value = '0;
    for (int i = 0; i < NUM_MAP_ENTRIES; i++) begin
      if (map_hit && reg_index == 5'(i)) begin
        read_value = {entry_enable[i], 3'b000, entry_bus[i], entry_limit[i], entry_base[i]};
      end
    end
    for (int n = 0; n < NUM_BUSES; n++) begin
      if (credit_hit && reg_index == 5'(n)) begin
        read_value = {26'd0, credit_limit[n]};
      end
    end
  end

  // register writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_enable <= '0;
      entry_bus <= '0;
      entry_limit <= '0;
      entry_base <= '0;
      credit_limit <= '0;
    end else if (reg_req && reg_write) begin
      for (int i = 0; i < NUM_MAP_ENTRIES; i++) begin
        if (map_hit && reg_index == 5'(i)) begin
          entry_enable[i] <= reg_wdata[31];
          entry_bus[i] <= reg_wdata[27:24];
          entry_limit[i] <= reg_wdata[23:12];
          entry_base[i] <= reg_wdata[11:0];
        end
      end
      for (int n = 0; n < NUM_BUSES; n++) begin
        if (credit_hit && reg_index == 5'(n)) begin
          credit_limit[n] <= reg_wdata[5:0];
        end
      end
    end
  end

  // register answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= reg_req && (map_hit || credit_hit);
      reg_rdata <= (reg_req && !reg_write) ? read_value : '0;
    end
  end

  assign reg_err = 1'b0;

endmodule
