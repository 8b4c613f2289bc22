# Clock insertion delay, skew and slew at every register and macro clock pin and slew inside the trees, in one mode at every corner

source flow/settings.tcl
set corners {ss tt ff}
load_design 0 $corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$::timing_extraction_options

# The mode is named by its own constraints file, the last one read
set mode [file rootname [file tail [lindex $::env(STAGE_SDC) end]]]
# and the speed grade by its grade file, read first, where the mode has one
set label $mode
if {[llength $::env(STAGE_SDC)] > 1} {
  regsub {^grade_} [file rootname [file tail [lindex $::env(STAGE_SDC) 0]]] {} grade
  set label ${mode}_$grade
}
set report_file $::env(STAGE_REPORTS)/clock_tree_$label.txt
set pins_file $::env(STAGE_REPORTS)/clock_tree_${label}_pins.tsv
set clocks {core_clk fabric_clk}

# Interfaces with port budgets, as the functional SDC groups them
# Every mode measures them, budgeted there or not, against that mode's
# periods. The scan chain ends carry data in shift mode alone, so they join
# there. Each chain holds registers of one clock.
set interfaces {
  command     core_clk   {cmd_valid cmd_data[*] cmd_tag[*] cmd_ready}
  fetch       core_clk   {fetch_req_valid fetch_req_addr[*] fetch_req_dwords[*] fetch_req_tag[*] fetch_req_ready}
  state_buses core_clk   {sb*_valid sb*_offset[*] sb*_data[*] sb*_context[*] sb*_credit}
  events      core_clk   {evt_pulse[*]}
  ahb         fabric_clk {ahb_*}
}
if {$mode eq "shift"} {
  lappend interfaces \
    scan_core   core_clk   {scan_in[*] scan_out[*]} \
    scan_fabric fabric_clk {scan_in[*] scan_out[*]}
}

# Clock-pin slew limit at the typical corner
# The other corners are reported without a limit.
set slew_corner tt
set slew_limit 60.0

# Transition limits in the constraints
# The check holds clock pins to the slew limit above alone. A transition
# limit in the constraints would bound them as well, so such a limit stops
# the check until it reads that limit too.
foreach sdc [glob constraints/*.sdc] {
  set file [open $sdc]
  set text [read $file]
  close $file
  if {[regexp -line {^\s*set_max_transition} $text]} {
    error "clock_tree: $sdc sets a transition limit, which this check does not hold the clock pins to"
  }
}

# Latency of the rising edge at a clock pin, midway between early and late
proc latency {pin corner clock} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "clock_tree: no rising arrival of $clock at [get_full_name $pin] ($corner): $text"
  }
  expr {($early + $late) / 2.0}
}

# Late slew at a clock pin, the greater of rise and fall
proc slew {pin corner} {
  with_output_to_variable text [list report_slews -scenes $corner -digits 3 $pin]
  if {![regexp {\^ ([-0-9.]+):([-0-9.]+) v ([-0-9.]+):([-0-9.]+)\s*$} $text -> rise_early rise_late fall_early fall_late]} {
    error "clock_tree: no slew at [get_full_name $pin] ($corner): $text"
  }
  expr {max($rise_late, $fall_late)}
}

proc summary {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list [lindex $sorted 0] [lindex $sorted end] $mean
}

# Sinks of each clock
# Registers and macros are kept apart. A macro's write clock launches
# nothing, so the macros' clock pins are found from the clocks reaching them.
# Falling-edge registers are not expected in this design.
foreach clock $clocks {
  set clock_object [get_clocks $clock]
  set period($clock) [get_property $clock_object period]
  if {[llength [all_registers -clock $clock_object -fall_clock $clock -edge_triggered]] > 0} {
    error "clock_tree: $clock has falling-edge registers, which this check does not measure"
  }
  set registers($clock) {}
  set macro_pins($clock) {}
  foreach pin [all_registers -clock $clock_object -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] ni $macros} {
      lappend registers($clock) $pin
      set clock_pin_of([get_full_name $cell]) $pin
      set clock_of([get_full_name $cell]) $clock
    }
  }
  if {[llength $registers($clock)] == 0} {
    error "clock_tree: no registers on $clock"
  }
}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell ref_name] ni $macros} continue
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] ne "input" || ![get_property $pin is_clock]} continue
    foreach clock [get_property $pin clocks] {
      lappend macro_pins([get_name $clock]) $pin
    }
  }
}

# Pins inside the trees
# The clock inputs of every other cell that a clock reaches: the tree's
# buffers, the clock gates, among them the SRAM clocks' gates, and their
# buffers. These are held to the slew limit too.
foreach clock $clocks {
  set tree_pins($clock) {}
}
foreach cell [get_cells -hierarchical *] {
  set name [get_full_name $cell]
  if {[info exists clock_pin_of($name)] || [get_property $cell ref_name] in $macros} continue
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] ne "input"} continue
    foreach clock [get_property $pin clocks] {
      if {[get_name $clock] in $clocks} {
        lappend tree_pins([get_name $clock]) $pin
      }
    }
  }
}
foreach clock $clocks {
  if {[llength $tree_pins($clock)] == 0} {
    error "clock_tree: no tree cells on $clock"
  }
}

# Latencies and slews
foreach clock $clocks {
  foreach corner $corners {
    foreach pin [concat $registers($clock) $macro_pins($clock)] {
      set name [get_full_name $pin]
      set arrival($corner,$name) [latency $pin $corner $clock]
      set pin_slew($corner,$name) [slew $pin $corner]
    }
    foreach pin $tree_pins($clock) {
      set pin_slew($corner,[get_full_name $pin]) [slew $pin $corner]
    }
  }
}

set table [open $pins_file w]
puts $table [join [list clock kind pin {*}[lmap corner $corners {string cat latency_ $corner}] \
  {*}[lmap corner $corners {string cat slew_ $corner}]] \t]
foreach clock $clocks {
  foreach kind {register macro} pins [list $registers($clock) $macro_pins($clock)] {
    foreach pin $pins {
      set name [get_full_name $pin]
      puts $table [join [list $clock $kind $name \
        {*}[lmap corner $corners {format %.1f $arrival($corner,$name)}] \
        {*}[lmap corner $corners {format %.1f $pin_slew($corner,$name)}]] \t]
    }
  }
  foreach pin $tree_pins($clock) {
    set name [get_full_name $pin]
    puts $table [join [list $clock tree $name {*}[lmap corner $corners {string cat -}] \
      {*}[lmap corner $corners {format %.1f $pin_slew($corner,$name)}]] \t]
  }
}
close $table

# Registers on port paths
# An input's registers are those its paths end at, an output's those its
# paths start from, counting only registers of the interface's clock. The
# mode's case analysis holds, so a clamped port reaches none.
foreach {interface clock patterns} $interfaces {
  set inputs [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  if {[llength $inputs] + [llength $outputs] == 0} {
    error "clock_tree: no ports of interface $interface"
  }
  set found [dict create]
  set pins {}
  if {[llength $inputs]} {
    lappend pins {*}[get_fanout -from $inputs -endpoints_only -flat]
  }
  if {[llength $outputs]} {
    lappend pins {*}[get_fanin -to $outputs -startpoints_only -flat]
  }
  foreach pin $pins {
    if {[get_property $pin is_port]} continue
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[info exists clock_of($cell)] && $clock_of($cell) eq $clock} {
      dict set found $cell $clock_pin_of($cell)
    }
  }
  if {[dict size $found] == 0} {
    error "clock_tree: no registers found on the ports of interface $interface in mode $mode"
  }
  set port_registers($interface) [dict values $found]
}

# Report
set report [open $report_file w]
set failures {}
puts $report "Clock tree at the final stage in mode $mode, latencies midway between early and late and late slews (ps),\
  each pin in [file tail $pins_file]"
# A port register may sit 5% of the period from its clock's mean arrival, and
# never less than 30 ps, which is the sign-off's bound on ASAP7.
foreach clock $clocks {
  set limit [expr {max(0.05 * $period($clock), 30.0)}]
  foreach corner $corners {
    set values [lmap pin $registers($clock) {set arrival($corner,[get_full_name $pin])}]
    lassign [summary $values] low high mean
    set slews [lmap pin [concat $registers($clock) $macro_pins($clock)] {set pin_slew($corner,[get_full_name $pin])}]
    puts $report ""
    puts $report [format "%s %s  period %.0f  registers %d  insertion min %.1f  max %.1f  mean %.1f  skew %.1f  slew max %.1f" \
      $clock $corner $period($clock) [llength $values] $low $high $mean [expr {$high - $low}] \
      [tcl::mathfunc::max {*}$slews]]

    foreach pin $macro_pins($clock) {
      set name [get_full_name $pin]
      puts $report [format "  macro %-60s %7.1f  from mean %+7.1f" $name $arrival($corner,$name) \
        [expr {$arrival($corner,$name) - $mean}]]
    }

    foreach {interface interface_clock patterns} $interfaces {
      if {$interface_clock ne $clock} continue
      set worst 0.0
      set worst_pin ""
      foreach pin $port_registers($interface) {
        set name [get_full_name $pin]
        set offset [expr {$arrival($corner,$name) - $mean}]
        if {abs($offset) >= abs($worst)} {
          set worst $offset
          set worst_pin $name
        }
      }
      set verdict [expr {abs($worst) <= $limit ? "pass" : "FAIL"}]
      puts $report [format "  ports %-12s registers %5d  worst from mean %+7.1f  limit %.2f  %s  (%s)" \
        $interface [llength $port_registers($interface)] $worst $limit $verdict $worst_pin]
      if {$verdict eq "FAIL"} {
        lappend failures "$interface at $corner: [format %+.1f $worst] ps from the mean of $clock, limit [format %.2f $limit]"
      }
    }
  }
}

# Slew over both clocks' register, macro and tree pins
puts $report ""
puts $report "Clock-pin slew, worst of rise and fall at the clock pins of [join $clocks { and }]"
foreach corner $corners {
  set worst 0.0
  set worst_pin ""
  array set kind_worst {register 0.0 macro 0.0 tree 0.0}
  foreach clock $clocks {
    foreach kind {register macro tree} pins [list $registers($clock) $macro_pins($clock) $tree_pins($clock)] {
      foreach pin $pins {
        set name [get_full_name $pin]
        set kind_worst($kind) [expr {max($kind_worst($kind), $pin_slew($corner,$name))}]
        if {$pin_slew($corner,$name) > $worst} {
          set worst $pin_slew($corner,$name)
          set worst_pin $name
        }
      }
    }
  }
  set line [format "  %s  registers %5.1f  macros %5.1f  tree %5.1f  worst %5.1f" $corner \
    $kind_worst(register) $kind_worst(macro) $kind_worst(tree) $worst]
  if {$corner eq $slew_corner} {
    set verdict [expr {$worst <= $slew_limit ? "pass" : "FAIL"}]
    puts $report [format "%s  limit %.1f  %s  (%s)" $line $slew_limit $verdict $worst_pin]
    if {$verdict eq "FAIL"} {
      lappend failures "clock-pin slew at $corner: [format %.1f $worst] ps at $worst_pin, limit [format %.1f $slew_limit]"
    }
  } else {
    puts $report [format "%s  no limit  (%s)" $line $worst_pin]
  }
}
close $report

set file [open $report_file]
puts [read $file]
close $file
if {[llength $failures]} {
  error "clock_tree $label: FAIL [join $failures {; }]"
}
puts "clock_tree $label: PASS port registers within their limits of each clock's mean at [join $corners {, }],\
  and clock-pin slew within [format %.0f $slew_limit] ps at $slew_corner at [llength [concat {*}[lmap clock $clocks {concat $registers($clock) $macro_pins($clock) $tree_pins($clock)}]]] pins"
