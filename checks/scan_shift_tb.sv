// Scan shift through all sixteen chains of the netlist at once
`timescale 1ns / 1ps

module scan_shift_tb;

  `include "carnation_cp_ports.svh"

  localparam int MAX_CYCLES = 8192;

  logic [15:0] stimulus [MAX_CYCLES];
  int cycles;
  string stimulus_file;

  // Both clocks at 10 ns, in phase
  always #5 core_clk = ~core_clk;
  always #5 fabric_clk = ~fabric_clk;

  initial begin
    idle_inputs();
    core_rst_n = 1;
    fabric_rst_n = 1;
    scan_mode = 1;
    scan_en = 1;

    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("cycles=%d", cycles)
        || cycles < 1 || cycles > MAX_CYCLES) begin
      $display("SCAN ERROR plusargs +stimulus and +cycles (1 to %0d) are needed", MAX_CYCLES);
      $finish;
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);

    // Input set after each rising edge, output sampled just before the next
    scan_in = stimulus[0];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #4;
      $display("SCAN %0d %b", cycle, scan_out);
      #4;
      if (cycle + 1 < cycles) begin
        scan_in = stimulus[cycle + 1];
      end
      #2;
    end
    $display("SCAN END %0d", cycles);
    $finish;
  end

endmodule
