// Formal stand-in for fakeram_256x64: clk is the gate's open level, read data are free
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  (* anyseq *) logic [63:0] free_rdata;

  assign rd_out = free_rdata;

  always_comb begin
    clock_open: assert (!ce_in || clk);
  end

endmodule
