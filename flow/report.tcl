# Timing of one mode at both corners, placed or routed

source flow/settings.tcl

# SDC lines that match nothing
# Each object query that the SDC text makes is counted when it finds
# nothing. The SDC's lines are run as evaluated text, while queries from
# procedures, ours and those that the SDC sources, may come back empty on
# purpose and are left out.
set unmatched {}
set reading_sdc 0
rename ::read_sdc ::sdc_read_sdc
proc ::read_sdc {args} {
  set ::reading_sdc 1
  set result [::sdc_read_sdc {*}$args]
  set ::reading_sdc 0
  return $result
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::sdc_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::sdc_QUERY {*}$args]
    set caller [info frame -1]
    if {[llength $found] == 0 && $::reading_sdc && ![dict exists $caller proc]} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}

load_design 0

set mode $::env(REPORT_MODE)
set stage $::env(REPORT_STAGE)
set reports $::env(STAGE_REPORTS)
set prefix ${stage}_$mode
if {$stage eq "routed"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$::timing_extraction_options
} else {
  estimate_parasitics -placement
}

check_setup -verbose > $reports/${prefix}_check_setup.txt
check_setup -verbose -unconstrained_endpoints > $reports/${prefix}_unconstrained.txt
report_checks -path_delay max -scenes ss -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} \
  > $reports/${prefix}_setup_paths.txt
report_checks -path_delay min -scenes ff -group_path_count 10 > $reports/${prefix}_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${prefix}_electrical.txt

# The timer lists an endpoint without a hold check as unconstrained, too.
# The asynchronous inputs and the chain ends have a setup bound and no hold
# check on purpose, so only endpoints without a setup check count here.
set file [open $reports/${prefix}_unconstrained.txt]
set listed [regexp -all -inline -line {^\s+\S+$} [read $file]]
close $file
set unconstrained {}
foreach name $listed {
  set name [string trim $name]
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $name]
    if {[llength $pin] == 1 && [get_property $pin direction] eq "input"} continue
  }
  if {[llength $pin] != 1} {
    error "report: no pin or port $name from check_setup"
  }
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || $slack > 1e29} {
    lappend unconstrained $name
  }
}
set file [open $reports/${prefix}_unconstrained_setup.txt w]
puts -nonewline $file [join $unconstrained \n]
close $file

set file [open $reports/${prefix}_unmatched.txt w]
puts -nonewline $file [join $unmatched \n]
close $file

set figures [open $reports/${prefix}_figures.txt w]
puts $figures [format "setup_wns %.1f" [worst_slack -max -scene ss]]
puts $figures [format "setup_tns %.1f" [total_negative_slack -max -scene ss]]
puts $figures [format "hold_wns %.1f" [worst_slack -min -scene ff]]
puts $figures [format "hold_tns %.1f" [total_negative_slack -min -scene ff]]
puts $figures "unconstrained [llength $unconstrained]"
puts $figures "unmatched [llength $unmatched]"
close $figures

set clocks [expr {$::clock_tree_built ? "propagated clocks" : "ideal clocks"}]
set summary [open $reports/${prefix}_summary.txt w]
puts $summary [format "%-6s setup WNS %8.1f ps  TNS %10.1f ps (ss)  hold WNS %8.1f ps  TNS %10.1f ps (ff, %s)" \
  $mode [worst_slack -max -scene ss] [total_negative_slack -max -scene ss] \
  [worst_slack -min -scene ff] [total_negative_slack -min -scene ff] $clocks]
close $summary
