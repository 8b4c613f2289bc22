// Range splitter: one register write per cycle into the output register
module cp_splitter (
  input  logic        clk,
  input  logic        rst_n,

  // writes from the decoder
  input  logic        write_valid,
  input  logic        write_first,
  input  logic [11:0] write_base,
  input  logic [31:0] write_data,
  output logic        write_ready,
  input  logic [3:0]  current_context,

  // output register to the map stage
  output logic        split_valid,
  output logic [11:0] split_offset,
  output logic [31:0] split_data,
  output logic [3:0]  split_context,
  output logic        split_skid,
  input  logic        split_ready,

  output logic        idle
);

  logic [11:0] next_offset;
  logic [11:0] offset;
  logic [47:0] entry;
  logic        pop;
  logic        skid_valid;
  logic [47:0] skid_entry;

  // offset within the range
  assign offset = write_first ? write_base : next_offset;
  assign entry = {current_context, offset, write_data};

  always_ff @(posedge clk) begin
    if (write_valid) begin
      next_offset <= offset + 12'd1;
    end
  end

  // output register with a skid entry, so ready is a flop
  assign write_ready = ~skid_valid;
  assign pop = split_valid & split_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      split_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (pop) begin
      split_valid <= skid_valid | write_valid;
      skid_valid <= 1'b0;
    end else if (write_valid & split_valid) begin
      skid_valid <= 1'b1;
    end else if (write_valid) begin
      split_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pop & skid_valid) begin
      {split_context, split_offset, split_data} <= skid_entry;
    end else if (write_valid & (pop | ~split_valid)) begin
      {split_context, split_offset, split_data} <= entry;
    end
    if (write_valid & split_valid & ~pop) begin
      skid_entry <= entry;
    end
  end

  assign split_skid = skid_valid;
  assign idle = ~split_valid;

endmodule
