# Global routing, antenna repair and timing repair on the routes

source flow/settings.tcl
source flow/supplies.tcl
source flow/slack_table.tcl
load_design

set reports $::env(STAGE_REPORTS)
set congestion $reports/route_global_congestion.rpt
file delete $congestion
set_routing_layers -signal $signal_layers -clock $clock_layers

# The router writes its congestion report only where overflow is left, so
# the report's presence is the overflow check.
proc route {congestion} {
  global_route -allow_congestion -congestion_report_file $congestion -verbose
  if {![file exists $congestion] || [file size $congestion] == 0} {
    return 0
  }
  set file [open $congestion]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  return [expr {max(1, $markers)}]
}

set overflow [route $congestion]
set antennas [check_antennas -report_file $reports/route_global_antennas.txt]
if {$antennas > 0} {
  repair_antennas -ratio_margin 10
  set antennas [check_antennas -report_file $reports/route_global_antennas.txt]
}

if {$overflow == 0} {
  # Repair on the routed wires, with the routes updated where cells change
  estimate_parasitics -global_routing
  set before [cell_names]
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal {*}$::setup_repair_options
  repair_hold $hold_margin_global
  join_domains $before
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $congestion
  if {[file exists $congestion] && [file size $congestion] > 0} {
    set overflow 1
  }
  check_placement -verbose
}

estimate_parasitics -global_routing
set figures [open $reports/route_global_figures.txt w]
puts $figures "overflow $overflow"
puts $figures "antennas $antennas"
puts $figures [format "setup_wns %.1f" [worst_slack -max -scene ss]]
puts $figures [format "setup_tns %.1f" [total_negative_slack -max -scene ss]]
puts $figures [format "hold_wns %.1f" [worst_slack -min -scene ff]]
puts $figures [format "hold_tns %.1f" [total_negative_slack -min -scene ff]]
close $figures
slack_table $reports/route_global_slack_table.txt ss $setup_margin

connect_supplies
check_spares
write_db $::env(STAGE_OUT)
if {$overflow > 0} {
  error "route_global: overflow left, see $congestion"
}
