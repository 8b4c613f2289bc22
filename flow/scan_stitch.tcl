# Scan chains stitched by location after global placement, and the scan_en tree

source flow/settings.tcl
source flow/supplies.tcl
load_design

set db [ord::get_db]
set block [ord::get_db_block]

# Chains of each domain
# Chains 0 and 1 hold the always-on flops on fabric_clk, chains 2 to 15 the
# switched flops on core_clk. The SDC gives their ports the same clocks.
set chain_sets {
  aon fabric_clk {0 1}
  sw  core_clk   {2 3 4 5 6 7 8 9 10 11 12 13 14 15}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The clock port behind a clock pin, through clock gates and buffers
proc clock_port {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan flops by domain and clock
foreach {domain clock ports} $chain_sets {
  set flops($domain) {}
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set clock [clock_port [$inst findITerm CLK]]
  set domain [expr {[string match u_aon.* $name] ? "aon" : "sw"}]
  set expected [dict get [dict create aon fabric_clk sw core_clk] $domain]
  if {$clock ne $expected} {
    error "scan stitch: $name of domain $domain is clocked by '$clock', not $expected"
  }
  lappend flops($domain) [list {*}[center $inst] $inst]
}

# Split a set of flops into parts of nearly equal size by cutting across the
# longer side of its bounding box, then order each part in a serpentine over
# bands as tall as the mean flop spacing.
proc split_by_place {items parts} {
  if {$parts == 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set low [expr {$parts / 2}]
  set cut [expr {[llength $sorted] * $low / $parts}]
  concat [split_by_place [lrange $sorted 0 $cut-1] $low] \
    [split_by_place [lrange $sorted $cut end] [expr {$parts - $low}]]
}

proc serpentine {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set area [expr {max(1.0, double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]))
                  * max(1.0, double([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]))}]
  set band [expr {max(1, int(sqrt($area / [llength $items]) * 2))}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set rows [dict create]
  foreach item $items {
    dict lappend rows [expr {([lindex $item 1] - $bottom) / $band}] $item
  }
  set ordered {}
  set forward 1
  foreach row [lsort -integer [dict keys $rows]] {
    set line [lsort -integer -index 0 [dict get $rows $row]]
    if {!$forward} {
      set line [lreverse $line]
    }
    lappend ordered {*}$line
    set forward [expr {!$forward}]
  }
  return $ordered
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

# Stitch
# SDFH has only QN, so each flop shifts in the complement of the one before.
set table [open $::env(STAGE_REPORTS)/scan_chains.tsv w]
set summary [open $::env(STAGE_REPORTS)/scan_chains.txt w]
puts $summary [format "%-6s %-10s %-10s %6s" chain domain clock flops]
foreach {domain clock ports} $chain_sets {
  set parts [split_by_place $flops($domain) [llength $ports]]
  set parts [lsort -integer -index 0 [lmap part $parts {
    list [expr {[tcl::mathop::+ {*}[lmap item $part {lindex $item 1}]] / max(1, [llength $part])}] $part
  }]]
  set ports [lsort -integer -index 1 [lmap index $ports {
    set bterm [$block findBTerm scan_in\[$index\]]
    set box [$bterm getBBox]
    list $index [$box yMin]
  }]]
  foreach part $parts port $ports {
    set index [lindex $port 0]
    set chain [serpentine [lindex $part 1]]
    set in_box [[$block findBTerm scan_in\[$index\]] getBBox]
    set first [lindex $chain 0]
    set last [lindex $chain end]
    if {abs([lindex $last 0] - [$in_box xMin]) + abs([lindex $last 1] - [$in_box yMin]) <
        abs([lindex $first 0] - [$in_box xMin]) + abs([lindex $first 1] - [$in_box yMin])} {
      set chain [lreverse $chain]
    }

    set previous [port_net scan_in\[$index\]]
    set position 0
    foreach item $chain {
      set inst [lindex $item 2]
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [output_net $inst QN]
      puts $table "$index\t$position\t[$inst getName]"
      incr position
    }

    # End of the chain
    # Every chain ends on the data pin of the clamp that drives its port and
    # passes only in scan mode. The tie that the RTL left there goes.
    set out_bterm [$block findBTerm scan_out\[$index\]]
    set out_net [$out_bterm getNet]
    set clamp NULL
    if {$out_net ne "NULL" && [driver_of $out_net] ne "NULL"} {
      set clamp [[driver_of $out_net] getInst]
      if {![string match AND2* [[$clamp getMaster] getName]]} {
        set clamp NULL
      }
    }
    if {$clamp eq "NULL"} {
      error "scan stitch: scan_out\[$index\] is driven by no clamp"
    }
    set end [$clamp findITerm A]
    set old [$end getNet]
    if {$old ne "NULL"} {
      set driver [driver_of $old]
      $end disconnect
      if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]
          && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
        odb::dbInst_destroy [$driver getInst]
      }
      if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
    $end connect $previous
    puts $summary [format "%-6d %-10s %-10s %6d" $index $domain $clock [llength $chain]]
  }
}
close $table

# Shift enable tree
# Each domain gets its own tree, so no switched buffer drives an always-on
# flop. Loads are grouped by place, twenty at most to a buffer, level by level
# up to the port.
set buffer_master [$db findMaster $scan_buffer]
set scan_enable [[$block findBTerm scan_en] getNet]
$scan_enable setDoNotTouch 0
set loads [dict create]
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  set domain [expr {[string match u_aon.* [$inst getName]] ? "aon" : "sw"}]
  dict lappend loads $domain [list {*}[center $inst] $iterm]
}
set buffers 0
dict for {domain items} $loads {
  set level 0
  while {[llength $items] > 20} {
    set groups [split_by_place $items [expr {([llength $items] + 19) / 20}]]
    set items {}
    foreach group $groups {
      set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
      set name scan_en_${domain}_${level}_$buffers
      # Buffer and net get different names: a netlist reader refuses a cell
      # named like a wire
      set buffer [odb::dbInst_create $block $buffer_master ${name}_buf]
      set net [odb::dbNet_create $block $name]
      [$buffer findITerm A] connect $scan_enable
      [$buffer findITerm Y] connect $net
      foreach item $group {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $net
      }
      set group_of_load [[[lindex $group 0 2] getInst] getGroup]
      if {$group_of_load ne "NULL"} {
        $group_of_load addInst $buffer
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend items [list $x $y [$buffer findITerm A]]
      incr buffers
    }
    incr level
  }
}
puts $summary "scan_en buffers: $buffers"
close $summary

connect_supplies
write_db $::env(STAGE_OUT)
