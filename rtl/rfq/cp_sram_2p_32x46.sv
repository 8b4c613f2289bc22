// Two-port 32x46 register file (fakeregfile_32x46), each port on its own clock
module cp_sram_2p_32x46 (
  input  logic        write_clk,
  input  logic        write,
  input  logic [4:0]  waddr,
  input  logic [45:0] wdata,
  input  logic        read_clk,
  input  logic        read,
  input  logic [4:0]  raddr,
  output logic [45:0] rdata
);

  fakeregfile_32x46 u_macro (
    .wclk      (write_clk),
    .wen_in    (write),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({46{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (read),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
