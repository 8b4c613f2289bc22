# Detailed routing, once global routing left no overflow and timing nearly met

source flow/settings.tcl
source flow/supplies.tcl
load_design

set reports $::env(STAGE_REPORTS)

# Gate on the global routing figures
set file [open $reports/route_global_figures.txt]
set global [dict create {*}[read $file]]
close $file
foreach key {overflow setup_wns} {
  if {![dict exists $global $key] || ![string is double -strict [dict get $global $key]]} {
    error "route_detail: no $key in route_global_figures.txt"
  }
}
if {[dict get $global overflow] > 0} {
  error "route_detail: global routing left overflow"
}
if {[dict get $global setup_wns] < $setup_nearly_met} {
  error "route_detail: setup WNS [dict get $global setup_wns] ps after global routing, under $setup_nearly_met ps"
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set drc_report $reports/route_detail_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

# Violations left by the router, counted afresh
detailed_route -check_only -output_drc $drc_report
if {![file exists $drc_report]} {
  error "route_detail: no violation report"
}
set file [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
set figures [open $reports/route_detail_figures.txt w]
puts $figures "route_drc $violations"
close $figures
puts "route_detail: $violations violations"

connect_supplies
check_spares
write_db $::env(STAGE_OUT)
