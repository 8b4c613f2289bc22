// Sizes shared by the units and the testbench
package cp_pkg;

  // Entries per state-bus queue; the sizing parameter, 8 to 28
  localparam int QUEUE_DEPTH = 28;

  localparam int NUM_BUSES = 10;
  localparam int NUM_MAP_ENTRIES = 24;
  localparam int NUM_EVENTS = 16;
  localparam int STREAM_ENTRIES = 128;

endpackage
