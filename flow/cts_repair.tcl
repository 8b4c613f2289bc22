# Setup and hold repair against the propagated clocks, once the chains follow the tree

source flow/settings.tcl
source flow/supplies.tcl
load_design

set reports $::env(STAGE_REPORTS)
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set before [cell_names]
# Setup repair removes no buffer and rebuilds no logic. With a setup margin
# it took the port buffers off 16 AHB inputs, whose path to ahb_hreadyout is
# the fabric clock's tightest, and every port must meet a buffer. Rebuilding
# logic replaced two scan_out clamps with new cells behind inverters on the
# always-on side, which the power-cycle check found driven from the switched
# side (R12).
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal {*}$::setup_repair_options
repair_hold $hold_margin_placed
join_domains $before
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set timing [open $reports/cts_timing.txt w]
puts $timing [format "setup WNS %.1f ps TNS %.1f ps (ss), hold WNS %.1f ps TNS %.1f ps (ff)" \
  [worst_slack -max -scene ss] [total_negative_slack -max -scene ss] \
  [worst_slack -min -scene ff] [total_negative_slack -min -scene ff]]
close $timing

connect_supplies
check_spares
write_db $::env(STAGE_OUT)
