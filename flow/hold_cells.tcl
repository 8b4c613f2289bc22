# Hold-fix cells by the pins their chains feed, and the register links they sit on

source [file join [file dirname [info script]] settings.tcl]
set started [clock milliseconds]

# Design and timing
# Hold is timed at FF alone, the corner that the flow repairs it at. The scan
# controls stay free as in the flow, so that the shift paths into SI are timed
# along with the functional ones.
define_corners ff
foreach file [corner_libs FF] {
  read_liberty -corner ff $file
}
read_db $::env(STAGE_IN)
set clock_tree_built [expr {[info exists ::env(STAGE_CLOCKS)] && $::env(STAGE_CLOCKS) eq "propagated"}]
read_constraints 1
set_wire_values

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$::timing_extraction_options
} else {
  estimate_parasitics -placement
}

set name $::env(HOLD_REPORT_NAME)
set report_file $::env(STAGE_REPORTS)/hold_cells_$name.txt
set loaded [clock milliseconds]

# Cells
proc is_hold {inst} {
  string match hold* [$inst getName]
}

proc is_flop {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

proc is_gate {inst} {
  regexp {^ICG} [[$inst getMaster] getName]
}

proc signal_inputs {inst} {
  lmap iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set dbu [$block getDbUnitsPerMicron]
proc area {inst} {
  set master [$inst getMaster]
  expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

# Clock paths
# A register's clock is described by its leaf net, the clock gates that its
# path passes from the root, and the root port. Anything but a buffer, an
# inverter or a clock gate on the way ends the walk with the root unknown.
proc clock_path {net} {
  global clock_paths
  set leaf [$net getName]
  if {[dict exists $clock_paths $leaf]} {
    return [dict get $clock_paths $leaf]
  }
  set gates {}
  set root ""
  for {set step 0} {$step < 200 && $net ne "NULL"} {incr step} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      if {[llength $ports] == 1} {
        set root [[lindex $ports 0] getName]
      }
      break
    }
    set inst [$driver getInst]
    if {[is_gate $inst]} {
      lappend gates [$inst getName]
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $inst] && [llength [signal_inputs $inst]] == 1} {
      set net [input_net $inst]
    } else {
      break
    }
  }
  set path [list $leaf [lsort $gates] $root]
  dict set clock_paths $leaf $path
  return $path
}
set clock_paths [dict create]

proc register_clock {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return [list "" {} ""]
  }
  clock_path [$iterm getNet]
}

# Clock arrival at a pin, midway between early and late
proc clock_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e20 || abs($late) > 1e20} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

proc hold_slack {pin} {
  set slack [get_property $pin slack_min]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return ""
  }
  return $slack
}

# Chains
# A chain starts at a hold cell that no other hold cell drives and takes in
# every hold cell below it. Its ends are the other pins and the ports on the
# nets it drives.
set chains {}
set hold_count 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  incr hold_count
  if {[llength [signal_inputs $inst]] != 1 || [input_net $inst] eq "NULL" || [output_net $inst] eq "NULL"} {
    error "hold_cells: [$inst getName] ([[$inst getMaster] getName]) is no connected buffer"
  }
  set driver [net_driver [input_net $inst]]
  if {$driver eq "NULL" || ![is_hold [$driver getInst]]} {
    lappend chains $inst
  }
}

proc end_class {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[is_flop $inst] && $pin eq "SI"} {
    return si
  }
  if {[is_flop $inst] && $pin eq "D"} {
    return d
  }
  return other
}

# Kinds of other logic, for the breakdown of that class
proc other_kind {iterm} {
  set inst [$iterm getInst]
  if {[string match u_aon.u_iso.* [$inst getName]]} {
    return "isolation clamp"
  }
  if {[[$inst getMaster] isBlock]} {
    return "SRAM input"
  }
  if {[is_flop $inst]} {
    return "flop [[$iterm getMTerm] getName]"
  }
  if {[is_gate $inst]} {
    return "clock gate [[$iterm getMTerm] getName]"
  }
  if {[is_buffer $inst]} {
    return "buffer or inverter"
  }
  return "logic gate"
}

set classes {si d port other}
array set class_title {
  si "SI of a scan flop"
  d "D of a flop"
  port "output port"
  other "other logic"
}
foreach class $classes {
  set class_chains($class) 0
  set class_area($class) 0.0
}
set mixed 0
set plain_d_chains 0
set chain_cells 0
set visited [dict create]
foreach head $chains {
  set stack [list $head]
  set cells {}
  set found {}
  set kinds {}
  while {[llength $stack]} {
    set inst [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $visited [$inst getName]]} {
      error "hold_cells: [$inst getName] is reached twice, from the chain of [$head getName]"
    }
    dict set visited [$inst getName] 1
    lappend cells $inst
    set net [output_net $inst]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set load [$iterm getInst]
      if {[is_hold $load]} {
        lappend stack $load
        continue
      }
      set class [end_class $iterm]
      dict set found $class 1
      if {$class eq "d" && ![string match SDF* [[$load getMaster] getName]]} {
        dict set found plain_d 1
      }
      if {$class eq "other"} {
        lappend kinds [other_kind $iterm]
      }
    }
    foreach port [$net getBTerms] {
      incr loads
      dict set found port 1
    }
    if {$loads == 0} {
      error "hold_cells: [$inst getName] of the chain from [$head getName] drives no pin or port"
    }
  }
  incr chain_cells [llength $cells]

  # A chain that feeds several classes counts under the first of D, SI,
  # output port and other logic, so flop pins go ahead of the rest.
  if {[llength [lsearch -all -inline -not [dict keys $found] plain_d]] > 1} {
    incr mixed
  }
  foreach class {d si port other} {
    if {[dict exists $found $class]} break
  }
  incr class_chains($class)
  if {$class eq "d" && [dict exists $found plain_d]} {
    incr plain_d_chains
  }
  if {$class eq "other"} {
    foreach kind [lsort -unique $kinds] {
      incr other_kinds($kind)
    }
  }
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    incr class_cells($class,$master)
    set class_area($class) [expr {$class_area($class) + [area $inst]}]
    set masters($master) 1
  }
}
if {$chain_cells != $hold_count} {
  error "hold_cells: chains hold $chain_cells of $hold_count hold cells, so some form a loop"
}

# Links
# Every D and SI pin of a flop is traced back through buffers and inverters,
# hold cells among them, to the flop, SRAM or input port that drives it. A
# trace that meets other logic takes the startpoint of the pin's worst hold
# path instead.
proc trace_back {iterm} {
  set holds {}
  set net [$iterm getNet]
  for {set step 0} {$step < 200} {incr step} {
    if {$net eq "NULL"} {
      return [list open "" $holds]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      if {[llength [$net getBTerms]] > 0} {
        return [list port [[lindex [$net getBTerms] 0] getName] $holds]
      }
      return [list open "" $holds]
    }
    set inst [$driver getInst]
    if {[is_flop $inst]} {
      return [list register $inst $holds]
    }
    if {[[$inst getMaster] isBlock]} {
      return [list sram $inst $holds]
    }
    set inputs [signal_inputs $inst]
    if {[llength $inputs] == 0} {
      return [list "constant from [[$inst getMaster] getName]" $inst $holds]
    }
    if {[llength $inputs] > 1 || ![is_buffer $inst]} {
      return [list logic $inst $holds]
    }
    if {[is_hold $inst]} {
      lappend holds $inst
    }
    set net [[lindex $inputs 0] getNet]
  }
  return [list open "" $holds]
}

set links {}
set through_logic {}
foreach inst [$block getInsts] {
  if {![is_flop $inst]} continue
  foreach pin {SI D} class {si d} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lassign [trace_back $iterm] kind launch holds
    if {$kind eq "logic"} {
      dict set through_logic [sta::db_to_sta_pin $iterm] [llength $links]
    }
    lappend links [list $class $inst $iterm $kind $launch $holds]
  }
}

# Startpoints of the worst hold paths, in one search for every pin that the
# trace could not follow
set startpoints [dict create]
if {[dict size $through_logic] > 0} {
  foreach path [find_timing_paths -path_delay min -to [dict keys $through_logic] \
      -group_path_count [expr {2 * [dict size $through_logic]}] -endpoint_path_count 1] {
    dict set startpoints [get_property $path endpoint] [get_property $path startpoint]
  }
}
set timed_logic 0
dict for {pin index} $through_logic {
  lassign [lindex $links $index] class inst iterm kind launch holds
  if {![dict exists $startpoints $pin]} {
    lset links $index 3 "behind logic with no hold path"
    continue
  }
  incr timed_logic
  set start [dict get $startpoints $pin]
  if {[get_property $start is_port]} {
    lset links $index 3 port
    lset links $index 4 [get_full_name $start]
    continue
  }
  set start_inst [[sta::sta_to_db_pin $start] getInst]
  lset links $index 4 $start_inst
  if {[[$start_inst getMaster] isBlock]} {
    lset links $index 3 sram
  } elseif {[is_flop $start_inst]} {
    lset links $index 3 register
  } else {
    lset links $index 3 "logic, start at [[$start_inst getMaster] getName]"
  }
}

# Flop pins with a hold path from an SRAM, though perhaps not the worst one
set sram_cells [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  sta::db_inst_to_sta $inst
}]
set sram_fed [dict create]
if {[llength $sram_cells] > 0} {
  foreach path [find_timing_paths -path_delay min -from $sram_cells -group_path_count 1000000 -endpoint_path_count 1] {
    set iterm [sta::sta_to_db_pin [get_property $path endpoint]]
    if {$iterm ne "NULL" && [is_flop [$iterm getInst]] && [[$iterm getMTerm] getName] in {D SI}} {
      dict set sram_fed [$iterm getInst] 1
    }
  }
}

# SRAM clock pins, found by the timer
proc sram_clock_pin {inst} {
  global sram_clocks
  set name [$inst getName]
  if {![dict exists $sram_clocks $name]} {
    set pin ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set candidate [sta::db_to_sta_pin $iterm]
      if {[get_property $candidate is_clock]} {
        set pin $candidate
        break
      }
    }
    dict set sram_clocks $name $pin
  }
  dict get $sram_clocks $name
}
set sram_clocks [dict create]

# Kinds of link
set kinds {same_leaf across_gate across_leaves across_clocks port sram}
array set kind_title {
  same_leaf     "same clock-tree leaf"
  across_gate   "across a clock gate"
  across_leaves "across leaves"
  across_clocks "across clocks"
  port          "input port"
  sram          "SRAM"
}
set unclassified {}
foreach class {si d} {
  foreach kind $kinds {
    foreach side {with without} {
      set count($class,$kind,$side) 0
      set skews($class,$kind,$side) {}
      set slacks($class,$kind,$side) {}
    }
    set link_cells($class,$kind) [dict create]
  }
}
set histogram [dict create]
set hold_on_links [dict create]

foreach link $links {
  lassign $link class inst iterm kind launch holds
  set capture_clock [register_clock $inst]
  switch -- $kind {
    register {
      set launch_clock [register_clock $launch]
      lassign $capture_clock capture_leaf capture_gates capture_root
      lassign $launch_clock launch_leaf launch_gates launch_root
      if {$capture_root eq "" || $launch_root eq ""} {
        set kind "register, clock root not found"
      } elseif {$capture_root ne $launch_root} {
        set kind across_clocks
      } elseif {$capture_leaf eq $launch_leaf} {
        set kind same_leaf
      } elseif {$capture_gates ne $launch_gates} {
        set kind across_gate
      } else {
        set kind across_leaves
      }
      set launch_pin [sta::db_to_sta_pin [$launch findITerm CLK]]
    }
    sram {
      set launch_pin [sram_clock_pin $launch]
    }
    port {
      set launch_pin ""
    }
  }
  if {$kind ni $kinds} {
    lappend unclassified [list $class [$inst getName] $kind]
    continue
  }

  set side [expr {[llength $holds] > 0 ? "with" : "without"}]
  incr count($class,$kind,$side)
  dict incr histogram "$class $kind [llength $holds]"
  set pin [sta::db_to_sta_pin $iterm]
  set slack [hold_slack $pin]
  if {$slack ne ""} {
    lappend slacks($class,$kind,$side) $slack
  }
  set capture_at [clock_arrival [sta::db_to_sta_pin [$inst findITerm CLK]]]
  if {$launch_pin ne "" && $capture_at ne ""} {
    set launch_at [clock_arrival $launch_pin]
    if {$launch_at ne ""} {
      lappend skews($class,$kind,$side) [expr {$capture_at - $launch_at}]
    }
  }

  foreach cell $holds {
    dict set link_cells($class,$kind) [$cell getName] [area $cell]
    dict set hold_on_links [$cell getName] 1
  }
}

# Report
proc stats {values} {
  if {[llength $values] == 0} {
    return [list "" "" ""]
  }
  set sorted [lsort -real $values]
  list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted 0] [lindex $sorted end]
}

proc number {value {digits 1}} {
  if {$value eq ""} {
    return "-"
  }
  format "%.${digits}f" $value
}

set out [open $report_file w]
set parasitics [expr {$routed ? "extracted" : "estimated"}]
set clocks [expr {$clock_tree_built ? "propagated" : "ideal"}]
puts $out "Hold-fix cells of $name ([file tail $::env(STAGE_IN)]), FF corner, $parasitics parasitics, $clocks clocks, scan controls free"
puts $out ""
puts $out [format "Hold-fix cells (hold*): %d in %d chains" $hold_count [llength $chains]]

# Cells by the class that their chain feeds
set master_list [lsort [array names masters]]
puts $out ""
puts $out "Chains by the pins they feed"
set header [format "  %-20s %7s" class chains]
foreach master $master_list {
  append header [format " %20s" $master]
}
append header [format " %7s %10s %7s" cells "area um2" share]
puts $out $header
set total_area 0.0
foreach class $classes {
  set total_area [expr {$total_area + $class_area($class)}]
}
foreach class $classes {
  set cells 0
  set line [format "  %-20s %7d" $class_title($class) $class_chains($class)]
  foreach master $master_list {
    set value [expr {[info exists class_cells($class,$master)] ? $class_cells($class,$master) : 0}]
    incr cells $value
    append line [format " %20d" $value]
  }
  set share [expr {$total_area > 0 ? 100.0 * $class_area($class) / $total_area : 0.0}]
  append line [format " %7d %10.1f %6.1f%%" $cells $class_area($class) $share]
  puts $out $line
}
set line [format "  %-20s %7d" total [llength $chains]]
foreach master $master_list {
  set value 0
  foreach class $classes {
    if {[info exists class_cells($class,$master)]} {
      incr value $class_cells($class,$master)
    }
  }
  append line [format " %20d" $value]
}
append line [format " %7d %10.1f" $hold_count $total_area]
puts $out $line
puts $out "  A chain that feeds several classes counts once, under the first of D, SI,"
puts $out "  output port and other logic: $mixed such chains. D takes $plain_d_chains chains on flops"
puts $out "  without scan."
if {[array size other_kinds]} {
  puts $out ""
  puts $out "Chains on other logic, by the kind of pin (a chain may feed several kinds)"
  foreach kind [lsort [array names other_kinds]] {
    puts $out [format "  %-24s %7d" $kind $other_kinds($kind)]
  }
}

# Links with hold-fix cells
set line_format "  %-4s %-22s %7s %7s %9s %8s %8s %8s %8s %8s"
puts $out ""
puts $out "Links with hold-fix cells on the way from the launch to the flop pin"
puts $out "  skew: capture minus launch clock arrival, each midway between early and late, without"
puts $out "  the pessimism removal; slack: worst hold slack at the pin (ps)"
puts $out [format $line_format pin kind links cells "area um2" "skew avg" "skew min" "skew max" "slk avg" "slk min"]
foreach class {si d} {
  foreach kind $kinds {
    set links_here $count($class,$kind,with)
    set cells_here [dict size $link_cells($class,$kind)]
    set area_here [tcl::mathop::+ 0.0 {*}[dict values $link_cells($class,$kind)]]
    lassign [stats $skews($class,$kind,with)] skew_mean skew_min skew_max
    lassign [stats $slacks($class,$kind,with)] slack_mean slack_min
    puts $out [format $line_format [string toupper $class] $kind_title($kind) $links_here $cells_here \
      [number $area_here] [number $skew_mean] [number $skew_min] [number $skew_max] \
      [number $slack_mean] [number $slack_min]]
  }
}
puts $out [format "  Hold-fix cells on these links: %d of %d. The others feed only other logic or ports." \
  [dict size $hold_on_links] $hold_count]

# Every link, with and without hold-fix cells
set line_format "  %-4s %-22s %7s %7s %7s %7s %9s %8s %8s"
puts $out ""
puts $out "Every link into a flop's D or SI pin, by kind"
puts $out "  without: links with no hold-fix cell, whose skew and slack are shown"
puts $out [format $line_format pin kind links with without "with %" "untimed" "skew avg" "slk avg"]
foreach class {si d} {
  foreach kind $kinds {
    set with $count($class,$kind,with)
    set without $count($class,$kind,without)
    set total [expr {$with + $without}]
    set untimed [expr {$total - [llength $slacks($class,$kind,with)] - [llength $slacks($class,$kind,without)]}]
    lassign [stats $skews($class,$kind,without)] skew_mean
    lassign [stats $slacks($class,$kind,without)] slack_mean
    puts $out [format $line_format [string toupper $class] $kind_title($kind) $total $with $without \
      [expr {$total > 0 ? [format %.1f [expr {100.0 * $with / $total}]] : "-"}] $untimed \
      [number $skew_mean] [number $slack_mean]]
  }
}
puts $out "  untimed: links with no hold check at the pin (false paths, constants)"
puts $out [format "  Launches found through logic by the worst hold path: %d of %d traces that met a gate" \
  $timed_logic [dict size $through_logic]]
puts $out [format "  Flops with a hold path from an SRAM: %d, counted under the start of their worst hold path" \
  [dict size $sram_fed]]

# Hold-fix cells per link
set most 0
set columns {}
foreach class {si d} {
  foreach kind $kinds {
    if {$count($class,$kind,with) + $count($class,$kind,without) > 0} {
      lappend columns "$class $kind"
    }
  }
}
dict for {key value} $histogram {
  set most [expr {max($most, [lindex $key 2])}]
}
array set short {
  same_leaf leaf across_gate gate across_leaves leaves across_clocks clocks port port sram SRAM
}
puts $out ""
puts $out "Links by their number of hold-fix cells (leaf: same leaf, gate: across a clock gate)"
set line [format "  %5s" cells]
foreach column $columns {
  lassign $column class kind
  append line [format " %10s" "[string toupper $class] $short($kind)"]
}
puts $out $line
for {set cells 0} {$cells <= $most} {incr cells} {
  set line [format "  %5d" $cells]
  foreach column $columns {
    set key "$column $cells"
    append line [format " %10d" [expr {[dict exists $histogram $key] ? [dict get $histogram $key] : 0}]]
  }
  puts $out $line
}

# Links that fit no kind
puts $out ""
puts $out "Links not classified: [llength $unclassified]"
foreach entry [lsort -index 2 $unclassified] {
  lassign $entry class capture reason
  puts $out "  [string toupper $class] $capture: $reason"
}
close $out

puts [exec cat $report_file]
puts [format "hold_cells: %s, %.1f s to load and time, %.1f s to trace and report" $report_file \
  [expr {($loaded - $started) / 1000.0}] [expr {([clock milliseconds] - $loaded) / 1000.0}]]
