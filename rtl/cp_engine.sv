// Microcode engine: an in-order RV32I pipeline that runs the opcode-packet
// firmware. The PC flop addresses the firmware macros directly and the row they
// return is registered before decode, so fetch takes two cycles, and a taken
// branch resolves at the end of execute. Scratch is read and written at the end
// of execute, while the memory stage serves the packet FIFO and the other
// memory-mapped registers, holding everything behind it while an access waits.
module cp_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        engine_halt,
  input  logic        flush,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:2] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_err,
  output logic [31:0] reg_rdata,

  input  logic        pkt_valid,
  input  logic [31:0] pkt_data,
  output logic        pkt_ready,
  output logic        rel_valid,
  output logic [13:0] rel_skip,
  output logic [3:0]  current_context,

  output logic        shd_req,
  output logic [11:0] shd_index,
  input  logic        shd_ack,
  input  logic [31:0] shd_data,

  output logic        evt_req,
  output logic [3:0]  evt_index,
  output logic        evt_high,
  input  logic        evt_ack,
  input  logic [31:0] evt_data,

  output logic        fence_valid,
  output logic [3:0]  fence_index,
  output logic [63:0] fence_value,
  input  logic        fence_met,

  output logic        ib_valid,
  output logic [47:2] ib_addr,
  output logic [19:0] ib_dwords,

  output logic        engine_error,
  output logic [7:0]  error_code,
  output logic        idle
);

  typedef enum logic [3:0] {
    ALU_ADD,
    ALU_SUB,
    ALU_SLL,
    ALU_SLT,
    ALU_SLTU,
    ALU_XOR,
    ALU_SRL,
    ALU_SRA,
    ALU_OR,
    ALU_AND
  } alu_op_t;

  // Memory-mapped register offsets, address bits [7:2] above 0xFFFFF800
  localparam logic [5:0] REG_PKT_STATUS   = 6'd0;
  localparam logic [5:0] REG_PKT_POP      = 6'd1;
  localparam logic [5:0] REG_RELEASE      = 6'd2;
  localparam logic [5:0] REG_CONTEXT      = 6'd3;
  localparam logic [5:0] REG_SHADOW_INDEX = 6'd4;
  localparam logic [5:0] REG_SHADOW_DATA  = 6'd5;
  localparam logic [5:0] REG_FENCE_LO     = 6'd6;
  localparam logic [5:0] REG_FENCE_HI     = 6'd7;
  localparam logic [5:0] REG_FENCE_WAIT   = 6'd8;
  localparam logic [5:0] REG_IB_ADDR_LO   = 6'd9;
  localparam logic [5:0] REG_IB_ADDR_HI   = 6'd10;
  localparam logic [5:0] REG_IB_JUMP      = 6'd11;
  localparam logic [5:0] REG_ERROR        = 6'd12;

  // Run control and register bus

  logic running;
  logic kill;
  logic bus_firmware;
  logic bus_scratch;
  logic bus_accept;
  logic bus_issue;
  logic bus_capture;
  logic bus_refuse;
  logic [31:0] staged_low;
  logic [63:0] bus_row;
  logic [31:0] bus_read_data;

  // Firmware macros and fetch

  logic [3:0]  firmware_enable;
  logic        firmware_write;
  logic [63:0] firmware_wdata;
  logic [63:0] firmware_rdata [4];
  logic [12:2] fetch_pc;
  logic        fetch_read;
  logic        fetched_valid;
  logic [12:2] fetched_pc;
  logic [31:0] fetched_instr;

  // Scratch macros

  logic [1:0]  scratch_read;
  logic [1:0]  scratch_read_clock_enable;
  logic [1:0]  scratch_write_clock_enable;
  logic [6:0]  scratch_read_row;
  logic [63:0] scratch_rdata [2];
  logic [1:0]  scratch_write;
  logic [6:0]  scratch_write_row;
  logic [63:0] scratch_wdata;
  logic [63:0] scratch_wmask;

  // Decode stage

  logic        decode_valid;
  logic [31:0] decode_instr;
  logic [12:2] decode_pc;
  logic [6:0]  decode_opcode;
  logic [2:0]  decode_funct3;
  logic [4:0]  decode_rd;
  logic [4:0]  decode_rs1;
  logic [4:0]  decode_rs2;
  logic        is_lui;
  logic        is_auipc;
  logic        is_jal;
  logic        is_jalr;
  logic        is_branch;
  logic        is_load;
  logic        is_store;
  logic        is_op_imm;
  logic        is_op;
  logic        funct7_zero;
  logic        funct7_alternate;
  logic        decode_writes;
  logic        decode_uses_rs1;
  logic        decode_uses_rs2;
  logic [31:0] decode_imm;
  alu_op_t     decode_alu;
  logic [31:0] decode_operand1;
  logic [31:0] decode_operand2;
  logic        load_use;
  logic        decode_hold;
  logic [31:0] registers [1:31];

  // Execute stage

  logic        execute_valid;
  logic [12:2] execute_pc;
  logic [4:0]  execute_rd;
  logic [4:0]  execute_rs1;
  logic [4:0]  execute_rs2;
  logic [31:0] execute_operand1;
  logic [31:0] execute_operand2;
  logic [31:0] execute_imm;
  alu_op_t     execute_alu;
  logic        execute_use_pc;
  logic        execute_use_zero;
  logic        execute_use_imm;
  logic        execute_branch;
  logic        execute_jal;
  logic        execute_jalr;
  logic        execute_load;
  logic        execute_store;
  logic [2:0]  execute_funct3;
  logic        execute_writes;
  logic        execute_hold;
  logic [31:0] forward1;
  logic [31:0] forward2;
  logic [31:0] alu_a;
  logic [31:0] alu_b;
  logic [31:0] alu_result;
  logic [31:0] link_value;
  logic [31:0] data_address;
  logic        address_scratch;
  logic        address_register;
  logic        branch_condition;
  logic        redirect;
  logic [12:2] redirect_pc;
  logic [31:0] store_word;
  logic [3:0]  store_bytes;
  logic [7:0]  store_row_bytes;
  logic        store_scratch;

  // Memory stage

  logic        memory_valid;
  logic [4:0]  memory_rd;
  logic        memory_writes;
  logic [31:0] memory_result;
  logic        memory_load;
  logic        memory_store;
  logic [2:0]  memory_funct3;
  logic [2:0]  memory_byte;
  logic        memory_bank;
  logic        memory_scratch;
  logic        memory_register;
  logic [5:0]  memory_offset;
  logic [31:0] memory_store_data;
  logic        register_access;
  logic        pop_load;
  logic        shadow_load;
  logic        event_load;
  logic        fence_store;
  logic        shadow_index_store;
  logic        shadow_done;
  logic        event_done;
  logic        memory_wait;
  logic        memory_fire;
  logic        register_write;
  logic [31:0] register_word;
  logic [63:0] scratch_row;
  logic [31:0] load_word;
  logic [15:0] load_half;
  logic [7:0]  load_byte;
  logic [31:0] load_value;

  // Write-back stage

  logic        writeback_write;
  logic [4:0]  writeback_rd;
  logic [31:0] writeback_result;

  // Packet FIFO and waits

  logic [31:0] fifo_data [16];
  logic [3:0]  fifo_write_ptr;
  logic [3:0]  fifo_read_ptr;
  logic [4:0]  fifo_count;
  logic [4:0]  fifo_count_next;
  logic        fifo_push;
  logic        fifo_pop;
  logic        packet_open;
  logic        packet_open_next;
  logic        shd_req_next;
  logic        shd_orphan;
  logic        evt_req_next;
  logic        evt_orphan;
  logic        fence_valid_next;

  // Run control
  //
  // The bus reaches the macros only while the engine is stopped. An access
  // taken in the cycle before the engine starts has read or written the
  // macros by the time the first fetch changes their outputs.

  assign kill = flush || !running;
  assign bus_firmware = reg_addr[15:13] == 3'b001;
  assign bus_scratch = reg_addr[15:11] == 5'b01000;
  assign bus_accept = reg_req && !running && (bus_firmware || bus_scratch);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      bus_issue <= 1'b0;
      bus_capture <= 1'b0;
      bus_refuse <= 1'b0;
    end else begin
      running <= !engine_halt && !bus_accept;
      bus_issue <= bus_accept;
      bus_capture <= bus_issue;
      bus_refuse <= reg_req && running && (bus_firmware || bus_scratch);
    end
  end

  // Register bus answer

  always_comb begin
    if (bus_firmware) begin
      bus_row = firmware_rdata[reg_addr[12:11]];
    end else begin
      bus_row = scratch_rdata[reg_addr[10]];
    end
  end

  assign bus_read_data = reg_addr[2] ? bus_row[63:32] : bus_row[31:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_err <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= bus_capture || bus_refuse;
      reg_err <= bus_refuse;
      reg_rdata <= (bus_capture && !reg_write) ? bus_read_data : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (bus_issue && bus_firmware && reg_write && !reg_addr[2]) begin
      staged_low <= reg_wdata;
    end
  end

  // Firmware macros
  //
  // While stopped, the PC flop holds the bus row, so the macro address is
  // always the PC flop with no multiplexer in front of it.

  assign fetch_read = running && !decode_hold;
  assign firmware_write = !running && reg_write;
  assign firmware_wdata = {reg_wdata, staged_low};

  for (genvar bank = 0; bank < 4; bank++) begin : g_firmware
    assign firmware_enable[bank] = (fetch_pc[12:11] == bank) && (fetch_read || (bus_issue && bus_firmware && (!reg_write || reg_addr[2])));

    cp_sram_1p_256x64 u_imem (
      .clk          (clk),
      .scan_en      (scan_en),
      .clock_enable (firmware_enable[bank]),
      .enable       (firmware_enable[bank]),
      .write        (firmware_write),
      .addr         (fetch_pc[10:3]),
      .wdata        (firmware_wdata),
      .rdata        (firmware_rdata[bank])
    );
  end

  // Fetch

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_pc <= '0;
    end else if (bus_accept) begin
      fetch_pc <= {reg_addr[12:3], 1'b0};
    end else if (kill) begin
      fetch_pc <= '0;
    end else if (redirect) begin
      fetch_pc <= redirect_pc;
    end else if (!decode_hold) begin
      fetch_pc <= fetch_pc + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetched_valid <= 1'b0;
    end else if (kill || redirect) begin
      fetched_valid <= 1'b0;
    end else if (!decode_hold) begin
      fetched_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!decode_hold) begin
      fetched_pc <= fetch_pc;
    end
  end

  assign fetched_instr = fetched_pc[2] ? firmware_rdata[fetched_pc[12:11]][63:32] : firmware_rdata[fetched_pc[12:11]][31:0];

  // Instruction register

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
    end else if (kill || redirect) begin
      decode_valid <= 1'b0;
    end else if (!decode_hold) begin
      decode_valid <= fetched_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!decode_hold) begin
      decode_instr <= fetched_instr;
      decode_pc <= fetched_pc;
    end
  end

  // Decode

  assign decode_opcode = decode_instr[6:0];
  assign decode_funct3 = decode_instr[14:12];
  assign decode_rd = decode_instr[11:7];
  assign decode_rs1 = decode_instr[19:15];
  assign decode_rs2 = decode_instr[24:20];

  assign is_lui = decode_opcode == 7'b0110111;
  assign is_auipc = decode_opcode == 7'b0010111;
  assign is_jal = decode_opcode == 7'b1101111;

  // Encodings outside the base set run as no-ops, so funct3 and funct7
  // are decoded in full wherever the base set leaves values unused
  assign funct7_zero = decode_instr[31:25] == 7'b0000000;
  assign funct7_alternate = decode_instr[31:25] == 7'b0100000;
  assign is_jalr = decode_opcode == 7'b1100111 && decode_funct3 == 3'b000;
  assign is_branch = decode_opcode == 7'b1100011 && decode_funct3[2:1] != 2'b01;
  assign is_load = decode_opcode == 7'b0000011 && decode_funct3 != 3'b011 && decode_funct3[2:1] != 2'b11;
  assign is_store = decode_opcode == 7'b0100011 && !decode_funct3[2] && decode_funct3[1:0] != 2'b11;
  assign is_op_imm = decode_opcode == 7'b0010011 && (decode_funct3[1:0] != 2'b01 || funct7_zero || (decode_funct3[2] && funct7_alternate));
  assign is_op = decode_opcode == 7'b0110011 && (funct7_zero || (funct7_alternate && (decode_funct3 == 3'b000 || decode_funct3 == 3'b101)));

  assign decode_writes = (is_lui || is_auipc || is_jal || is_jalr || is_load || is_op_imm || is_op) && (decode_rd != 5'd0);
  assign decode_uses_rs1 = is_jalr || is_branch || is_load || is_store || is_op_imm || is_op;
  assign decode_uses_rs2 = is_branch || is_store || is_op;

  always_comb begin
    if (is_lui || is_auipc) begin
      decode_imm = {decode_instr[31:12], 12'd0};
    end else if (is_jal) begin
      decode_imm = {{12{decode_instr[31]}}, decode_instr[19:12], decode_instr[20], decode_instr[30:21], 1'b0};
    end else if (is_branch) begin
      decode_imm = {{20{decode_instr[31]}}, decode_instr[7], decode_instr[30:25], decode_instr[11:8], 1'b0};
    end else if (is_store) begin
      decode_imm = {{21{decode_instr[31]}}, decode_instr[30:25], decode_instr[11:7]};
    end else begin
      decode_imm = {{21{decode_instr[31]}}, decode_instr[30:20]};
    end
  end

  always_comb begin
    decode_alu = ALU_ADD;
    if (is_op_imm || is_op) begin
      case (decode_funct3)
        3'b000: decode_alu = (is_op && decode_instr[30]) ? ALU_SUB : ALU_ADD;
        3'b001: decode_alu = ALU_SLL;
        3'b010: decode_alu = ALU_SLT;
        3'b011: decode_alu = ALU_SLTU;
        3'b100: decode_alu = ALU_XOR;
        3'b101: decode_alu = decode_instr[30] ? ALU_SRA : ALU_SRL;
        3'b110: decode_alu = ALU_OR;
        default: decode_alu = ALU_AND;
      endcase
    end
  end

  // Register file read, bypassed from write-back

  always_comb begin
    if (decode_rs1 == 5'd0) begin
      decode_operand1 = '0;
    end else if (writeback_write && (writeback_rd == decode_rs1)) begin
      decode_operand1 = writeback_result;
    end else begin
      decode_operand1 = registers[decode_rs1];
    end
  end

  always_comb begin
    if (decode_rs2 == 5'd0) begin
      decode_operand2 = '0;
    end else if (writeback_write && (writeback_rd == decode_rs2)) begin
      decode_operand2 = writeback_result;
    end else begin
      decode_operand2 = registers[decode_rs2];
    end
  end

  // Hazards

  assign load_use = decode_valid && execute_valid && execute_load && execute_writes && ((decode_uses_rs1 && (decode_rs1 == execute_rd)) || (decode_uses_rs2 && (decode_rs2 == execute_rd)));
  assign execute_hold = memory_valid && memory_wait;
  assign decode_hold = execute_hold || load_use;

  // Execute stage registers
  //
  // While execute is held, its operands are reloaded from the forwarding
  // network, because the producer in write-back retires during the hold.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      execute_valid <= 1'b0;
    end else if (kill) begin
      execute_valid <= 1'b0;
    end else if (!execute_hold) begin
      execute_valid <= decode_valid && !load_use && !redirect;
    end
  end

  always_ff @(posedge clk) begin
    if (execute_hold) begin
      execute_operand1 <= forward1;
      execute_operand2 <= forward2;
    end else begin
      execute_pc <= decode_pc;
      execute_rd <= decode_rd;
      execute_rs1 <= decode_rs1;
      execute_rs2 <= decode_rs2;
      execute_operand1 <= decode_operand1;
      execute_operand2 <= decode_operand2;
      execute_imm <= decode_imm;
      execute_alu <= decode_alu;
      execute_use_pc <= is_auipc;
      execute_use_zero <= is_lui;
      execute_use_imm <= !is_op;
      execute_branch <= is_branch;
      execute_jal <= is_jal;
      execute_jalr <= is_jalr;
      execute_load <= is_load;
      execute_store <= is_store;
      execute_funct3 <= decode_funct3;
      execute_writes <= decode_writes;
    end
  end

  // Forwarding

  always_comb begin
    if (memory_valid && memory_writes && (memory_rd == execute_rs1)) begin
      forward1 = memory_result;
    end else if (writeback_write && (writeback_rd == execute_rs1)) begin
      forward1 = writeback_result;
    end else begin
      forward1 = execute_operand1;
    end
  end

  always_comb begin
    if (memory_valid && memory_writes && (memory_rd == execute_rs2)) begin
      forward2 = memory_result;
    end else if (writeback_write && (writeback_rd == execute_rs2)) begin
      forward2 = writeback_result;
    end else begin
      forward2 = execute_operand2;
    end
  end

  // ALU

  always_comb begin
    if (execute_use_pc) begin
      alu_a = {19'd0, execute_pc, 2'b00};
    end else if (execute_use_zero) begin
      alu_a = '0;
    end else begin
      alu_a = forward1;
    end
  end

  assign alu_b = execute_use_imm ? execute_imm : forward2;

  always_comb begin
    case (execute_alu)
      ALU_SUB: alu_result = alu_a - alu_b;
      ALU_SLL: alu_result = alu_a << alu_b[4:0];
      ALU_SLT: alu_result = {31'd0, $signed(alu_a) < $signed(alu_b)};
      ALU_SLTU: alu_result = {31'd0, alu_a < alu_b};
      ALU_XOR: alu_result = alu_a ^ alu_b;
      ALU_SRL: alu_result = alu_a >> alu_b[4:0];
      ALU_SRA: alu_result = $unsigned($signed(alu_a) >>> alu_b[4:0]);
      ALU_OR: alu_result = alu_a | alu_b;
      ALU_AND: alu_result = alu_a & alu_b;
      default: alu_result = alu_a + alu_b;
    endcase
  end

  assign link_value = {19'd0, execute_pc + 11'd1, 2'b00};

  // Branches
  //
  // The PC covers the 8 KB of firmware, so targets wrap there, and target
  // bit 1 is ignored because there are no compressed instructions.

  always_comb begin
    case (execute_funct3)
      3'b000: branch_condition = forward1 == forward2;
      3'b001: branch_condition = forward1 != forward2;
      3'b100: branch_condition = $signed(forward1) < $signed(forward2);
      3'b101: branch_condition = $signed(forward1) >= $signed(forward2);
      3'b110: branch_condition = forward1 < forward2;
      3'b111: branch_condition = forward1 >= forward2;
      default: branch_condition = 1'b0;
    endcase
  end

  assign data_address = forward1 + execute_imm;
  assign redirect = execute_valid && !execute_hold && (execute_jal || execute_jalr || (execute_branch && branch_condition));
  assign redirect_pc = execute_jalr ? data_address[12:2] : execute_pc + execute_imm[12:2];

  // Scratch access at the end of execute

  assign address_scratch = data_address[31:11] == 21'd0;
  assign address_register = (data_address[31:11] == 21'h1FFFFF) && (data_address[10:8] == 3'd0);

  always_comb begin
    case (execute_funct3[1:0])
      2'b00: store_word = {4{forward2[7:0]}};
      2'b01: store_word = {2{forward2[15:0]}};
      default: store_word = forward2;
    endcase
  end

  always_comb begin
    case (execute_funct3[1:0])
      2'b00: store_bytes = 4'b0001 << data_address[1:0];
      2'b01: store_bytes = data_address[1] ? 4'b1100 : 4'b0011;
      default: store_bytes = 4'b1111;
    endcase
  end

  assign store_row_bytes = data_address[2] ? {store_bytes, 4'b0000} : {4'b0000, store_bytes};
  assign store_scratch = execute_valid && execute_store && address_scratch && !execute_hold && !kill;

  always_comb begin
    if (running) begin
      scratch_read_row = data_address[9:3];
      scratch_write_row = data_address[9:3];
      scratch_wdata = {store_word, store_word};
      for (int lane = 0; lane < 8; lane++) begin
        scratch_wmask[8*lane +: 8] = {8{store_row_bytes[lane]}};
      end
    end else begin
      scratch_read_row = reg_addr[9:3];
      scratch_write_row = reg_addr[9:3];
      scratch_wdata = {reg_wdata, reg_wdata};
      scratch_wmask = reg_addr[2] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    end
  end

  // The bank select comes from the address adder, too late for a clock
  // gate, so while running both banks' clocks follow the execute stage's
  // load or store alone.
  for (genvar bank = 0; bank < 2; bank++) begin : g_scratch
    assign scratch_read[bank] = (data_address[10] == bank) ? (execute_valid && execute_load && running) : 1'b0;
    assign scratch_write[bank] = running ? (store_scratch && (data_address[10] == bank)) : (bus_issue && bus_scratch && reg_write && (reg_addr[10] == bank));
    assign scratch_read_clock_enable[bank] = (execute_valid && execute_load && running) || (bus_issue && bus_scratch && !reg_write && (reg_addr[10] == bank));
    assign scratch_write_clock_enable[bank] = running ? (execute_valid && execute_store) : (bus_issue && bus_scratch && reg_write && (reg_addr[10] == bank));

    cp_sram_2p_128x64 u_dmem (
      .clk                (clk),
      .scan_en            (scan_en),
      .write_clock_enable (scratch_write_clock_enable[bank]),
      .write              (scratch_write[bank]),
      .waddr              (scratch_write_row),
      .wdata              (scratch_wdata),
      .wmask              (scratch_wmask),
      .read_clock_enable  (scratch_read_clock_enable[bank]),
      .read               (scratch_read[bank] || (bus_issue && bus_scratch && !reg_write && (reg_addr[10] == bank))),
      .raddr              (scratch_read_row),
      .rdata              (scratch_rdata[bank])
    );
  end

  // Memory stage registers

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_valid <= 1'b0;
    end else if (kill) begin
      memory_valid <= 1'b0;
    end else if (!execute_hold) begin
      memory_valid <= execute_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!execute_hold) begin
      memory_rd <= execute_rd;
      memory_writes <= execute_writes;
      memory_result <= (execute_jal || execute_jalr) ? link_value : alu_result;
      memory_load <= execute_load;
      memory_store <= execute_store;
      memory_funct3 <= execute_funct3;
      memory_byte <= data_address[2:0];
      memory_bank <= data_address[10];
      memory_scratch <= address_scratch;
      memory_register <= address_register;
      memory_offset <= data_address[7:2];
      memory_store_data <= forward2;
    end
  end

  // Register decode and waits

  assign register_access = memory_valid && memory_register;
  assign pop_load = register_access && memory_load && (memory_offset == REG_PKT_POP);
  assign shadow_load = register_access && memory_load && (memory_offset == REG_SHADOW_DATA);
  assign event_load = register_access && memory_load && (memory_offset[5] != memory_offset[4]);
  assign fence_store = register_access && memory_store && (memory_offset == REG_FENCE_WAIT);
  assign shadow_index_store = register_access && memory_store && (memory_offset == REG_SHADOW_INDEX);

  assign shadow_done = shd_req && shd_ack && !shd_orphan;
  assign event_done = evt_req && evt_ack && !evt_orphan;

  // SHADOW_INDEX waits for an outstanding read so the index stays stable
  // until its acknowledge, which matters only for a read left over from
  // before a flush.
  assign memory_wait = (pop_load && (fifo_count == 5'd0)) || (shadow_load && !shadow_done) || (event_load && !event_done) || (fence_store && !(fence_valid && fence_met)) || (shadow_index_store && shd_req);
  assign memory_fire = memory_valid && !memory_wait && !kill;
  assign register_write = memory_fire && memory_register && memory_store;

  // Load data

  always_comb begin
    case (memory_offset)
      REG_PKT_STATUS: register_word = {27'd0, fifo_count};
      REG_PKT_POP: register_word = fifo_data[fifo_read_ptr];
      REG_CONTEXT: register_word = {28'd0, current_context};
      REG_SHADOW_DATA: register_word = shd_data;
      default: register_word = (memory_offset[5] != memory_offset[4]) ? evt_data : 32'd0;
    endcase
  end

  assign scratch_row = scratch_rdata[memory_bank];

  always_comb begin
    if (memory_scratch) begin
      load_word = memory_byte[2] ? scratch_row[63:32] : scratch_row[31:0];
    end else if (memory_register) begin
      load_word = register_word;
    end else begin
      load_word = '0;
    end
  end

  assign load_half = memory_byte[1] ? load_word[31:16] : load_word[15:0];

  always_comb begin
    case (memory_byte[1:0])
      2'd0: load_byte = load_word[7:0];
      2'd1: load_byte = load_word[15:8];
      2'd2: load_byte = load_word[23:16];
      default: load_byte = load_word[31:24];
    endcase
  end

  always_comb begin
    case (memory_funct3)
      3'b000: load_value = {{24{load_byte[7]}}, load_byte};
      3'b001: load_value = {{16{load_half[15]}}, load_half};
      3'b100: load_value = {24'd0, load_byte};
      3'b101: load_value = {16'd0, load_half};
      default: load_value = load_word;
    endcase
  end

  // Write-back

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_write <= 1'b0;
    end else begin
      writeback_write <= memory_fire && memory_writes;
    end
  end

  always_ff @(posedge clk) begin
    writeback_rd <= memory_rd;
    writeback_result <= memory_load ? load_value : memory_result;
  end

  always_ff @(posedge clk) begin
    if (writeback_write) begin
      registers[writeback_rd] <= writeback_result;
    end
  end

  // Packet FIFO

  assign fifo_push = pkt_valid && pkt_ready;
  assign fifo_pop = memory_fire && pop_load;
  assign fifo_count_next = flush ? 5'd0 : fifo_count + {4'd0, fifo_push} - {4'd0, fifo_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write_ptr <= '0;
      fifo_read_ptr <= '0;
      fifo_count <= '0;
      pkt_ready <= 1'b0;
    end else if (flush) begin
      fifo_write_ptr <= '0;
      fifo_read_ptr <= '0;
      fifo_count <= '0;
      pkt_ready <= 1'b1;
    end else begin
      fifo_write_ptr <= fifo_write_ptr + {3'd0, fifo_push};
      fifo_read_ptr <= fifo_read_ptr + {3'd0, fifo_pop};
      fifo_count <= fifo_count_next;
      pkt_ready <= !fifo_count_next[4];
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_data[fifo_write_ptr] <= pkt_data;
    end
  end

  // Shadow read
  //
  // A request cut off by a flush or halt stays up until its acknowledge, and
  // that acknowledge is dropped, so a late answer never completes a newer load.

  always_comb begin
    if (shd_req) begin
      shd_req_next = !shd_ack;
    end else begin
      shd_req_next = shadow_load && !kill;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shd_req <= 1'b0;
      shd_orphan <= 1'b0;
    end else begin
      shd_req <= shd_req_next;
      shd_orphan <= shd_req && !shd_ack && (shd_orphan || kill);
    end
  end

  // Event counter read, with the same handshake

  always_comb begin
    if (evt_req) begin
      evt_req_next = !evt_ack;
    end else begin
      evt_req_next = event_load && !kill;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_req <= 1'b0;
      evt_orphan <= 1'b0;
    end else begin
      evt_req <= evt_req_next;
      evt_orphan <= evt_req && !evt_ack && (evt_orphan || kill);
    end
  end

  always_ff @(posedge clk) begin
    if (!evt_req && event_load) begin
      evt_index <= {!memory_offset[4], memory_offset[3:1]};
      evt_high <= memory_offset[0];
    end
  end

  // Fence wait
  //
  // fence_met is registered in the event unit and is low in the first cycle
  // of fence_valid, so the store completes no earlier than its third cycle
  // in the memory stage and never on a result of an earlier fence.

  always_comb begin
    if (kill) begin
      fence_valid_next = 1'b0;
    end else if (fence_valid) begin
      fence_valid_next = !fence_met;
    end else begin
      fence_valid_next = fence_store;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fence_valid <= 1'b0;
    end else begin
      fence_valid <= fence_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!fence_valid && fence_store) begin
      fence_index <= memory_store_data[3:0];
    end
  end

  // Register writes

  always_ff @(posedge clk) begin
    if (register_write && (memory_offset == REG_SHADOW_INDEX)) begin
      shd_index <= memory_store_data[11:0];
    end
    if (register_write && (memory_offset == REG_FENCE_LO)) begin
      fence_value[31:0] <= memory_store_data;
    end
    if (register_write && (memory_offset == REG_FENCE_HI)) begin
      fence_value[63:32] <= memory_store_data;
    end
    if (register_write && (memory_offset == REG_IB_ADDR_LO)) begin
      ib_addr[31:2] <= memory_store_data[31:2];
    end
    if (register_write && (memory_offset == REG_IB_ADDR_HI)) begin
      ib_addr[47:32] <= memory_store_data[15:0];
    end
    if (register_write && (memory_offset == REG_IB_JUMP)) begin
      ib_dwords <= memory_store_data[19:0];
    end
    if (register_write && (memory_offset == REG_RELEASE)) begin
      rel_skip <= memory_store_data[13:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_valid <= 1'b0;
      ib_valid <= 1'b0;
    end else begin
      rel_valid <= register_write && (memory_offset == REG_RELEASE);
      ib_valid <= register_write && (memory_offset == REG_IB_JUMP);
    end
  end

  // Context and error are cleared by a flush along with the stream path.
  // The first error code is kept until then.

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      current_context <= '0;
      engine_error <= 1'b0;
      error_code <= '0;
    end else begin
      if (register_write && (memory_offset == REG_CONTEXT)) begin
        current_context <= memory_store_data[3:0];
      end
      if (register_write && (memory_offset == REG_ERROR) && !engine_error) begin
        engine_error <= 1'b1;
        error_code <= memory_store_data[7:0];
      end
    end
  end

  // Idle
  //
  // A packet counts from its first dword until its release, so the window
  // between the last pop and the release does not read as idle.

  always_comb begin
    if (flush) begin
      packet_open_next = 1'b0;
    end else if (fifo_push) begin
      packet_open_next = 1'b1;
    end else if (register_write && (memory_offset == REG_RELEASE)) begin
      packet_open_next = 1'b0;
    end else begin
      packet_open_next = packet_open;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
      idle <= 1'b0;
    end else begin
      packet_open <= packet_open_next;
      idle <= !packet_open_next && (fifo_count_next == 5'd0) && !shd_req_next && !evt_req_next && !fence_valid_next;
    end
  end

endmodule
