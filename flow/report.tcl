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
#
# A macro whose every clock pin hangs behind a clock gate that the mode holds
# shut has no clock there, so its inputs have no setup check either. They
# are counted apart, and the flow check allows them in shift alone, where the
# register files' gates close.
proc gated_off_macro {pin} {
  set inst [get_cells -quiet -of_objects $pin]
  if {[llength $inst] != 1 || [get_property $inst ref_name] ni $::macros} {
    return 0
  }
  set clock_pins [lmap clock_pin [get_pins -of_objects $inst -filter "direction == input"] {
    expr {[string match *clk [get_property $clock_pin lib_pin_name]] ? $clock_pin : [continue]}
  }]
  if {[llength $clock_pins] == 0} {
    return 0
  }
  foreach clock_pin $clock_pins {
    if {[llength [get_property $clock_pin clocks]] > 0 || ![behind_gate $clock_pin]} {
      return 0
    }
  }
  return 1
}

# Back from a pin through the tree's buffers to a clock gate's output
proc behind_gate {pin} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} {
      return 0
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return 0
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![string match BUF* $master]} {
      return 0
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  return 0
}

set unconstrained {}
set gated_off {}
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
    if {[gated_off_macro $pin]} {
      lappend gated_off $name
    } else {
      lappend unconstrained $name
    }
  }
}
set file [open $reports/${prefix}_unconstrained_setup.txt w]
puts -nonewline $file [join $unconstrained \n]
close $file
set file [open $reports/${prefix}_gated_off_macro_inputs.txt w]
puts -nonewline $file [join $gated_off \n]
close $file

set file [open $reports/${prefix}_unmatched.txt w]
puts -nonewline $file [join $unmatched \n]
close $file

# SRAM clock gate enables
# Each gate's enable must set up ahead of the gate's clock, which leads the
# macro pin by the gate and its buffer, so its slack is read apart.
proc drives_sram {cell} {
  set pins [get_pins -of_objects $cell -filter "direction == output"]
  for {set depth 0} {$depth < 4} {incr depth} {
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $pins] -filter "direction == input"]
    set next {}
    foreach load $loads {
      set master [get_property [get_cells -of_objects $load] ref_name]
      if {$master in $::gated_sram_masters} {
        return 1
      }
      if {[string match BUF* $master]} {
        lappend next {*}[get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
      }
    }
    if {[llength $next] == 0} {
      return 0
    }
    set pins $next
  }
  return 0
}

set enables [open $reports/${prefix}_gate_enables.txt w]
set gate_count 0
set enable_worst ""
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell ref_name] ne $clock_gate_cell || ![drives_sram $cell]} continue
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  foreach value {setup hold} {
    if {![string is double -strict [set $value]]} {
      error "report: no $value slack at [get_full_name $pin]: [set $value]"
    }
  }
  puts $enables [format "%-60s setup %8.1f  hold %8.1f" [get_full_name $cell] $setup $hold]
  if {$enable_worst eq "" || $setup < $enable_worst} {
    set enable_worst $setup
  }
  incr gate_count
}
close $enables

set figures [open $reports/${prefix}_figures.txt w]
puts $figures [format "setup_wns %.1f" [worst_slack -max -scene ss]]
puts $figures [format "setup_tns %.1f" [total_negative_slack -max -scene ss]]
puts $figures [format "hold_wns %.1f" [worst_slack -min -scene ff]]
puts $figures [format "hold_tns %.1f" [total_negative_slack -min -scene ff]]
puts $figures "unconstrained [llength $unconstrained]"
puts $figures "gated_off_macro_inputs [llength $gated_off]"
puts $figures "unmatched [llength $unmatched]"
puts $figures "sram_gates $gate_count"
if {$gate_count > 0 && $enable_worst < 1e29} {
  puts $figures [format "sram_gate_enable_wns %.1f" $enable_worst]
}
close $figures

set clocks [expr {$::clock_tree_built ? "propagated clocks" : "ideal clocks"}]
set summary [open $reports/${prefix}_summary.txt w]
puts $summary [format "%-6s setup WNS %8.1f ps  TNS %10.1f ps (ss)  hold WNS %8.1f ps  TNS %10.1f ps (ff, %s)" \
  $mode [worst_slack -max -scene ss] [total_negative_slack -max -scene ss] \
  [worst_slack -min -scene ff] [total_negative_slack -min -scene ff] $clocks]
close $summary
