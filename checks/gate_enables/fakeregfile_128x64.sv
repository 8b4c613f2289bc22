// Formal stand-in for fakeregfile_128x64: each clock is its gate's open level, read data are free
module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  (* anyseq *) logic [63:0] free_rdata;

  assign rdata_out = free_rdata;

  always_comb begin
    write_clock_open: assert (!wen_in || wclk);
    read_clock_open: assert (!ren_in || rclk);
  end

endmodule
