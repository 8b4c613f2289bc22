# Scan chains stitched again leaf by leaf once the tree stands, before any hold repair

source flow/settings.tcl
source flow/supplies.tcl
load_design

set block [ord::get_db_block]
set reports $::env(STAGE_REPORTS)
estimate_parasitics -placement

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

# Scan loads of a net: SI pins and the scan_out clamps, directly or through
# buffers and pairs of inverters that repair added
proc scan_loads {net} {
  set found {}
  set pending [list [list $net 0]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {$inverted ^ [string match INV* $master]}]]
        }
      } elseif {([is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI")
                || [string match u_aon.u_iso.u_clamp_scan_out* [$inst getName]]} {
        if {$inverted} {
          error "scan order: [$inst getName] is fed through an odd number of inverters"
        }
        lappend found $iterm
      }
    }
  }
  return $found
}

# Chains as stitched
# Each chain is traced from its scan_in port, through the port buffer, from
# SI to QN and on to the next SI, up to the clamp that drives its scan_out.
set chain_count 16
set chains {}
for {set index 0} {$index < $chain_count} {incr index} {
  set bterm [$block findBTerm scan_in\[$index\]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan order: scan_in\[$index\] is not connected"
  }
  set flops {}
  set head NULL
  set tail NULL
  set net [$bterm getNet]
  while {1} {
    set next [scan_loads $net]
    if {[llength $next] != 1} {
      error "scan order: chain $index has [llength $next] successors after [llength $flops] flops"
    }
    set iterm [lindex $next 0]
    set inst [$iterm getInst]
    if {$head eq "NULL"} {
      set head [$iterm getNet]
    }
    if {![is_scan_flop $inst]} {
      set tail $iterm
      break
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "scan order: [$inst getName] has no QN net"
    }
  }
  lappend chains [list $index $head $tail $flops]
}

# Clock arrival of every scan flop at FF, and its leaf net
set arrival [dict create]
foreach clock {core_clk fabric_clk} {
  dict for {pin value} [dict get [::clock_arrival::sinks $clock] ff] {
    dict set arrival [get_full_name [$pin instance]] $value
  }
}

# Clock gate above a leaf net, if any
proc gate_of {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_inst $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Nearest-neighbour tour from a start point
proc tour {items x y} {
  set ordered {}
  while {[llength $items] > 0} {
    set best 0
    set gap {}
    set position 0
    foreach item $items {
      set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
      if {$gap eq "" || $distance < $gap} {
        set gap $distance
        set best $position
      }
      incr position
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend ordered $item
    lassign $item x y
  }
  return $ordered
}

# Order and stitch
# Each chain keeps its flops. Its leaves go in falling order of their clock
# arrival at FF, so a link between leaves launches from a leaf clocked no
# earlier than the one that captures, and a link inside a leaf shares its
# clock path up to the leaf net, which leaves it clear of the derate on the
# clock paths that two flops do not share.
set table [open $reports/scan_chains.tsv w]
set summary [open $reports/scan_chains.txt w]
set order_report [open $reports/scan_order.txt w]
puts $summary [format "%-6s %-10s %-10s %6s" chain domain clock flops]
puts $order_report [format "%-6s %6s %6s %6s %10s %10s" chain flops leaves gates later_1ps worst_ps]
set total_rising 0
foreach chain $chains {
  lassign $chain index head tail flops

  set leaves [dict create]
  foreach inst $flops {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $arrival $name]} {
      error "scan order: no clock arrival at FF for $name"
    }
    set clock_net [[$inst findITerm CLK] getNet]
    dict lappend leaves [$clock_net getName] [list {*}[center $inst] $inst [dict get $arrival $name]]
  }
  set ranked {}
  set gates [dict create]
  dict for {leaf items} $leaves {
    set mean [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 3}]] / [llength $items]}]
    lappend ranked [list $mean $leaf]
    dict set gates [gate_of [$block findNet $leaf]] 1
  }
  set ranked [lsort -real -decreasing -index 0 $ranked]

  # Start where the head's driver stands
  set driver [driver_inst $head]
  lassign [expr {$driver eq "NULL" ? [list 0 0] : [center $driver]}] x y
  set ordered {}
  foreach entry $ranked {
    set part [tour [dict get $leaves [lindex $entry 1]] $x $y]
    lappend ordered {*}$part
    lassign [lindex $part end] x y
  }

  # Links that capture more than 1 ps later than they launch (arrivals in ps)
  set rising 0
  set worst 0.0
  for {set position 1} {$position < [llength $ordered]} {incr position} {
    set step [expr {[lindex $ordered $position 3] - [lindex $ordered $position-1 3]}]
    if {$step > 1.0} {
      incr rising
      set worst [expr {max($worst, $step)}]
    }
  }
  incr total_rising $rising

  set previous $head
  set position 0
  foreach item $ordered {
    set inst [lindex $item 2]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $table "$index\t$position\t[$inst getName]"
    incr position
  }
  $tail disconnect
  $tail connect $previous

  set domain [expr {[string match u_aon.* [[lindex $flops 0] getName]] ? "aon" : "sw"}]
  set clock [expr {$domain eq "aon" ? "fabric_clk" : "core_clk"}]
  foreach inst $flops {
    if {[string match u_aon.* [$inst getName]] != ($domain eq "aon")} {
      error "scan order: chain $index mixes domains at [$inst getName]"
    }
  }
  puts $summary [format "%-6d %-10s %-10s %6d" $index $domain $clock [llength $flops]]
  puts $order_report [format "%-6d %6d %6d %6d %10d %10.1f" $index [llength $flops] [dict size $leaves] \
    [dict size $gates] $rising $worst]
}
close $table
close $summary

# Buffers that served only the old links
# Repair before the tree may have buffered a QN net for its SI load alone.
# Such buffers and inverters now drive nothing and go, with their nets.
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]
        || [string match *spare* [$inst getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set changed 1
  }
}
puts $order_report "scan order: $removed buffers without loads removed, $total_rising links capture over 1 ps later than they launch"
close $order_report
puts "scan order: $removed buffers removed, $total_rising rising links"

connect_supplies
check_spares
write_db $::env(STAGE_OUT)
