# Port timing of the flat block at one corner, as its timing model should carry it

source flow/settings.tcl

set corner $::env(HANDOFF_CORNER)
define_corners $corner
foreach file [corner_libs [string toupper $corner]] {
  read_liberty -corner $corner $file
}
read_db $::env(STAGE_IN)

# The committed constraints, with two changes that the model also makes:
# ideal drivers at the ports, and budgets without reference registers, so
# that each port's delay can be set to zero against the clock port below.
# The clock uncertainty belongs to the top.
rename ::set_driving_cell ::sdc_set_driving_cell
proc ::set_driving_cell {args} {}
set ::clock_tree_built 0
foreach sdc $::env(STAGE_SDC) {
  read_sdc $sdc
}
rename ::set_driving_cell ""
rename ::sdc_set_driving_cell ::set_driving_cell
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$::timing_extraction_options

set figures [open $::env(CHECK_OUT) w]
set clocks [all_clocks]
foreach clock $clocks {
  puts $figures "clock [get_name $clock] [get_property $clock period]"
}

# Clocks
# The least period of each clock's own paths, with its setup uncertainty,
# and the least and greatest insertion delay of its tree
with_output_to_variable report report_clock_min_period
foreach {line clock period} [regexp -all -inline -line {^(\S+) period_min = ([-0-9.]+)} $report] {
  puts $figures "clock_period $clock $period"
}
set_clock_uncertainty 0 [all_clocks]
with_output_to_variable report report_clock_latency
set clock ""
foreach line [split $report \n] {
  if {[regexp {^Clock (\S+)$} $line -> clock]} continue
  if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> edge]} continue
  if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $line -> least greatest]} {
    puts $figures "clock_tree $clock $edge least $least"
    puts $figures "clock_tree $clock $edge greatest $greatest"
  }
}

# Inputs
# Each input is launched at the clock port's edge, at zero, and its setup
# figure is the latest arrival that meets every register of the clock, its
# hold figure the earliest. A bound that the constraints set from the port
# itself is taken back, as the model leaves it out; a false hold path stays.
# The inputs are launched by one clock at a time, so that no path between
# the clocks counts.
set sources {}
foreach clock $clocks {
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $sources} {
    lappend inputs $port
  }
}
unset_path_exceptions -setup -from $inputs
foreach clock $clocks {
  unset_input_delay -clock $clock $inputs
}
foreach clock $clocks {
  set period [get_property $clock period]
  set_input_delay 0 -clock $clock $inputs
  foreach port $inputs {
    foreach edge {rise fall} {
      foreach {side check} {max setup min hold} {
        set worst ""
        foreach end [find_timing_paths -${edge}_from $port -to $clock -path_delay $side] {
          set slack [get_property $end slack]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
        }
        if {$worst eq ""} continue
        set value [expr {$check eq "setup" ? $period - $worst : -$worst}]
        puts $figures [format "input %s %s %s %s %.3f" [get_full_name $port] [get_name $clock] $edge $check $value]
      }
    }
  }
  unset_input_delay -clock $clock $inputs
}

# Outputs
# The arrival at each output after the rising edge at its clock port, early
# and late, with the load that the constraints give.
foreach port [all_outputs] {
  set name [get_full_name $port]
  with_output_to_variable report [list report_arrival -digits 3 $port]
  foreach line [split $report \n] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^\((\S+) (\^|v)\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock mark rise_early rise_late fall_early fall_late]} {
      error "handoff_timing: unread arrival at $name: '$line'"
    }
    if {$mark ne "^"} {
      error "handoff_timing: $name is launched on the falling edge of $clock"
    }
    foreach {edge early late} [list rise $rise_early $rise_late fall $fall_early $fall_late] {
      if {$early eq "---"} continue
      puts $figures [format "output %s %s %s early %.3f" $name $clock $edge $early]
      puts $figures [format "output %s %s %s late %.3f" $name $clock $edge $late]
    }
  }
}
close $figures
