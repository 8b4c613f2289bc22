# Hold ECO on the routed database, against extracted parasitics

source flow/settings.tcl
source flow/supplies.tcl
load_design

set block [ord::get_db_block]
set reports $::env(STAGE_REPORTS)
set_routing_layers -signal $signal_layers -clock $clock_layers

proc hold_figures {label} {
  foreach scene {ff ss} {
    set slack($scene) [worst_slack -min -scene $scene]
  }
  list ${label}_hold_ff [format %.1f $slack(ff)] ${label}_hold_ss [format %.1f $slack(ss)] \
    ${label}_setup_ss [format %.1f [worst_slack -max -scene ss]]
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$::timing_extraction_options
set figures [hold_figures before]
report_checks -path_delay min -scenes ff -group_path_count 5 > $reports/hold_eco_before.txt

# Repair
# Only the new cells may move. Every cell that stood before is locked for
# the legalization, so the routed wires of the rest stay valid.
set before [cell_names]
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
}
global_route -start_incremental
repair_hold $hold_margin_eco {*}$::routed_repair_options
# A hold delay cell is weak, and one that pads several macro pins on a long
# wire broke the slew limit (two HB1xp67 on the scratch macro's write data,
# 0.41 ns against 0.32, R26), so the slew and load limits are repaired on the
# extracted wires once the hold cells stand.
repair_design
join_domains $before
foreach inst [$block getInsts] {
  if {[dict exists $places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name]} {
    $inst setPlacementStatus [lindex [dict get $places $name] 1]
  }
}
check_placement -verbose
global_route -end_incremental -allow_congestion

# Nets to route again: those of new cells and of cells that changed master
# or place
set touched [dict create]
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [lindex [dict get $places $name] 0] eq [$inst getLocation]
      && [dict exists $before $name]} continue
  if {![dict exists $before $name]} {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "hold eco: $added cells added, [dict size $touched] nets to route again"

set drc_report $reports/hold_eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
detailed_route -check_only -output_drc $drc_report
if {![file exists $drc_report]} {
  error "hold eco: no violation report"
}
set file [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file

connect_supplies
check_spares
write_db $::env(STAGE_OUT)

# Timing on the new wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$::timing_extraction_options
lappend figures {*}[hold_figures after] cells_added $added nets_rerouted [dict size $touched] route_drc $violations
report_checks -path_delay min -scenes ff -group_path_count 5 > $reports/hold_eco_after.txt
set file [open $reports/hold_eco_figures.txt w]
foreach {key value} $figures {
  puts $file "$key $value"
}
close $file
puts "hold eco: $figures"
