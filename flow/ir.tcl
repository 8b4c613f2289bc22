# Static IR drop of both rails at placement, fed at the bumps

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] supplies.tcl]

foreach file [corner_libs TT] {
  read_liberty $file
}
read_db $::env(STAGE_IN)
foreach sdc $::env(STAGE_SDC) {
  read_sdc $sdc
}
source $platform_dir/setRC.tcl
set reports $::env(STAGE_REPORTS)

# The platform gives M8 and M9 no resistance. Sign-off takes 0.01 for both,
# a little above the extraction rules' 8.4e-3 and 8.9e-3, and so do we.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# Cells added since the grid was built
connect_supplies

# Power
#
# The workload's activity is not at hand yet, so every input toggles at 0.2
# and the tool propagates that. The SRAMs draw the powers of the
# specification, which their views lack.

set_power_activity -input -activity 0.2
array set macro_watts {
  fakeram_256x64 0.002
  fakeregfile_128x64 0.002
  fakeram7_256x32 0.0012
  fakeregfile_32x46 0.0016
}
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[info exists macro_watts($master)]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $macro_watts($master)
    incr macro_count
  }
}
puts "ir: $macro_count SRAMs at their specified power"
report_power > $reports/ir_power.txt

# Sources: the bump points that the power grid stage wrote for sign-off

set supply 0.7
set limit_pct 2.4
set fragment [open [file join [file dirname $::env(STAGE_IN)] power_sources.toml]]
set text [read $fragment]
close $fragment

proc analyze {net case} {
  global reports supply limit_pct text
  if {![regexp "sources\\.$net = \\\[(\[^\n\]*)\\\]" $text -> points]} {
    error "ir: no sources for $net in power_sources.toml"
  }
  set volts [expr {$net eq "VSS" ? 0.0 : $supply}]
  set vsrc [open $reports/ir_$net.vsrc w]
  foreach {- x y} [regexp -all -inline {"M9", ([0-9.]+), ([0-9.]+)\]} $points] {
    puts $vsrc "$x, $y, 1.0, $volts"
  }
  close $vsrc

  with_output_to_variable report {
    analyze_power_grid -net $net -vsrc $reports/ir_$net.vsrc \
      -voltage_file $reports/ir_${net}_$case.voltage.csv
  }
  puts $report
  if {![regexp {Worstcase IR drop:\s+([0-9.eE+-]+)\s*(m?V)} $report -> drop unit]} {
    error "ir: no worst-case drop in the report for $net"
  }
  if {![regexp {Total power\s*:\s+([0-9.eE+-]+)} $report -> watts]} {
    error "ir: no total power in the report for $net"
  }
  if {$unit eq "V"} {
    set drop [expr {$drop * 1000.0}]
  }
  set pct [expr {100.0 * $drop / ($supply * 1000.0)}]
  return [format "%-8s %-8s %6.1f mW  worst drop %6.2f mV  %5.2f%%  %s %.1f%%" $net $case \
    [expr {1000.0 * $watts}] $drop $pct [expr {$pct <= $limit_pct ? "meets" : "misses"}] $limit_pct]
}

set summary [open $reports/ir_summary.txt w]
foreach net {VDD_SW VDD_AON VSS} {
  puts $summary [analyze $net estimate]
}

# The SRAMs alone, every other cell at no power
foreach inst [[ord::get_db_block] getInsts] {
  if {![info exists macro_watts([[$inst getMaster] getName])]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0
  }
}
foreach net {VDD_SW VSS} {
  puts $summary [analyze $net sram]
}
close $summary
puts [exec cat $reports/ir_summary.txt]
set failed [regexp -all {estimate .* misses} [exec cat $reports/ir_summary.txt]]
if {$failed} {
  puts "ir: $failed rail(s) over the limit at the estimated activity"
}
