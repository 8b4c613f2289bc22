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

# ECO rounds
# Only new and resized cells may move. Every other cell that stood before is
# locked for the legalization, so the routed wires of the rest stay valid. A
# resized cell locked in place overlapped the domain gap and shorted the two
# rails (R34). The nets of new cells and of cells that changed master or
# place are routed again.
proc eco_round {label repair} {
  set block [ord::get_db_block]
  set before [cell_names]
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus] [[$inst getMaster] getName]]
  }
  global_route -start_incremental
  uplevel #0 $repair
  join_domains $before
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $places $name] 2] eq [[$inst getMaster] getName]} {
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
  # New and resized cells take their domain's supplies before the router
  # checks the rails, or one in an always-on band reads as a short
  connect_supplies

  set touched [dict create]
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [lindex [dict get $places $name] 0] eq [$inst getLocation]
        && [lindex [dict get $places $name] 2] eq [[$inst getMaster] getName]} continue
    if {![dict exists $places $name]} {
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
  puts "hold eco: $label round, $added cells added, [dict size $touched] nets to route again"

  set drc_report $::env(STAGE_REPORTS)/hold_eco_drc.rpt
  detailed_route -output_drc $drc_report -verbose 1
  detailed_route -check_only -output_drc $drc_report
  if {![file exists $drc_report]} {
    error "hold eco: no violation report"
  }
  set file [open $drc_report]
  set violations [regexp -all -line {^violation type:} [read $file]]
  close $file
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules {*}$::timing_extraction_options
  return [list $added [dict size $touched] $violations]
}

# Hold round
# A hold delay cell is weak, and one that pads several macro pins on a long
# wire broke the slew limit (two HB1xp67 on the scratch macro's write data,
# 0.41 ns against 0.32, R26), so the slew and load limits are repaired on the
# extracted wires once the hold cells stand. The sign-off read two pins of
# the scan-enable tree 2% over the slew limit that this repair had met
# (R34), so it keeps 5% below the limits.
lassign [eco_round hold {
  repair_hold $hold_margin_eco {*}$::routed_repair_options
  repair_design -slew_margin 5 -cap_margin 5
}] added touched violations
lappend figures {*}[hold_figures hold_round]

# Setup round
# A hold cell that legalization had to place away from its net drew a long
# wire through a weak gate and took 28 ps from a path of core_rst_n (R34).
# Setup is repaired once more on the new wires where it fell under the margin.
set setup_added 0
set setup_touched 0
if {[worst_slack -max -scene ss] < $setup_margin} {
  lassign [eco_round setup {
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal {*}$::setup_repair_options
  }] setup_added setup_touched violations
}

connect_supplies
check_spares
write_db $::env(STAGE_OUT)

lappend figures {*}[hold_figures after] cells_added $added nets_rerouted $touched \
  setup_cells_added $setup_added setup_nets_rerouted $setup_touched route_drc $violations
report_checks -path_delay min -scenes ff -group_path_count 5 > $reports/hold_eco_after.txt
set file [open $reports/hold_eco_figures.txt w]
foreach {key value} $figures {
  puts $file "$key $value"
}
close $file
puts "hold eco: $figures"
