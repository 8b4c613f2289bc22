// Control outputs of the netlist after the shortest resets from an unknown start
`timescale 1ns / 1ps

module reset_x_tb;

  `include "carnation_cp_ports.svh"

  localparam int OUTPUTS = 18;

  int core_cycles;
  int samples = 0;
  int unknown [OUTPUTS];
  real first_unknown [OUTPUTS];
  real released_ns;
  real first_edge_ns;
  real port_open_ns = -1;
  real switched_reset_off_ns = -1;
  string names [OUTPUTS] = '{"cmd_ready", "fetch_req_valid",
                             "sb0_valid", "sb1_valid", "sb2_valid", "sb3_valid", "sb4_valid",
                             "sb5_valid", "sb6_valid", "sb7_valid", "sb8_valid", "sb9_valid",
                             "ahb_hreadyout", "ahb_hresp", "ahb_irq",
                             "pwr_off_ack", "pwr_wake_req", "pwr_sw_rst_n"};
  wire [OUTPUTS-1:0] controls = {pwr_sw_rst_n, pwr_wake_req, pwr_off_ack,
                                 ahb_irq, ahb_hresp, ahb_hreadyout,
                                 sb_valid, fetch_req_valid, cmd_ready};
  bit checking = 0;

  // Clocks of the interface document
  // The core period comes from the check alone, as each speed grade has its
  // own. Its two phases are whole picoseconds, so the period is exact at the
  // bench's time precision.
  real core_period_ns;
  real core_high_ns;
  real core_low_ns;

  initial begin
    int period_ps;
    if (!$value$plusargs("core_period_ns=%f", core_period_ns) || core_period_ns <= 0.0) begin
      $fatal(1, "RESET_X no core period, +core_period_ns=<ns> is required");
    end
    period_ps = $rtoi(core_period_ns * 1000.0 + 0.5);
    core_high_ns = (period_ps / 2) / 1000.0;
    core_low_ns = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(core_low_ns) core_clk = 1;
      #(core_high_ns) core_clk = 0;
    end
  end

  always #1.25 fabric_clk = ~fabric_clk;

  // Sampled mid-cycle of either clock, where every output has settled
  task automatic sample();
    samples++;
    for (int index = 0; index < OUTPUTS; index++) begin
      if ($isunknown(controls[index])) begin
        if (unknown[index] == 0) begin
          first_unknown[index] = $realtime - released_ns;
        end
        unknown[index]++;
      end
    end
    if (port_open_ns < 0 && cmd_ready === 1'b1) begin
      port_open_ns = $realtime - released_ns;
    end
    if (switched_reset_off_ns < 0 && pwr_sw_rst_n === 1'b1) begin
      switched_reset_off_ns = $realtime - released_ns;
    end
  endtask

  always @(negedge core_clk) if (checking) sample();
  always @(negedge fabric_clk) if (checking) sample();

  initial begin
    if (!$value$plusargs("core_cycles=%d", core_cycles)) begin
      core_cycles = 1000;
    end
    idle_inputs();

    // Both resets asserted at once, each held for its minimum length and
    // released just after an edge of its own clock
    core_rst_n = 0;
    fabric_rst_n = 0;
    fork
      begin
        repeat (4) @(posedge fabric_clk);
        @(negedge fabric_clk);
        fabric_rst_n = 1;
      end
      begin
        fork
          repeat (4) @(posedge core_clk);
          repeat (3) @(posedge fabric_clk);
        join
        @(negedge core_clk);
        core_rst_n = 1;
      end
    join
    released_ns = $realtime;
    checking = 1;

    @(posedge core_clk);
    first_edge_ns = $realtime;
    repeat (core_cycles - 1) @(posedge core_clk);
    checking = 0;

    $display("RESET_X PERIOD %0.4f", ($realtime - first_edge_ns) / (core_cycles - 1));
    $display("RESET_X SAMPLES %0d", samples);
    $display("RESET_X RELEASED %0.3f", released_ns);
    $display("RESET_X SWITCHED_RESET_OFF %0.3f", switched_reset_off_ns);
    $display("RESET_X PORT_OPEN %0.3f", port_open_ns);
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("RESET_X OUTPUT %s %0d %0.3f", names[index], unknown[index],
               unknown[index] ? first_unknown[index] : -1.0);
    end
    $display("RESET_X END");
    $finish;
  end

endmodule
