// Formal stand-in for fakeram7_256x32: clk is the gate's open level, read data are free
module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  (* anyseq *) logic [31:0] free_rdata;

  assign rd_out = free_rdata;

  always_comb begin
    clock_open: assert (!ce_in || clk);
  end

endmodule
