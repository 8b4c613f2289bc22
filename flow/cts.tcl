# Clock trees, with the SRAM clock pins hung on the register tree

source flow/settings.tcl
source flow/supplies.tcl
load_design

set block [ord::get_db_block]
set reports $::env(STAGE_REPORTS)
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# SRAM clock pins
# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the flops, so their clock pins are taken off the clock nets here
# and hung on the register tree's leaves once it stands.
set sram_clocks {}
foreach port {core_clk fabric_clk} {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend sram_clocks [list $port $iterm]
    }
  }
}
foreach entry $sram_clocks {
  [lindex $entry 1] disconnect
}
puts "cts: [llength $sram_clocks] SRAM clock pins held off the trees"

set before [cell_names]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_slew $clock_max_slew -max_skew $clock_max_skew

# Tree cells by domain
# The tree builder adds cells to no group. Every cell of the fabric_clk tree
# joins the west band, where all its registers are, and the core_clk tree
# stays in the switched domain.
proc tree_nets {port before} {
  set nets {}
  set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $before [$inst getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $nets
}

set west [$block findGroup [dict get $layout fabric_clock_region]]
set fabric_cells 0
foreach net [tree_nets fabric_clk $before] {
  set inst [driver_inst $net]
  if {$inst ne "NULL" && ![dict exists $before [$inst getName]] && [$inst getGroup] eq "NULL"} {
    $west addInst $inst
    incr fabric_cells
  }
}
puts "cts: $fabric_cells fabric_clk tree cells in [dict get $layout fabric_clock_region]"

# SRAM clock pins onto the register tree
# Each SRAM gets a buffer of its own beside its clock pins, driven from the
# net above the nearest leaf buffer, so that it is clocked with that leaf's
# flops. Hung on a leaf net directly, a pin across the SRAM's channel came
# 180 ps late.
proc leaf_drivers {port before} {
  set leaves {}
  foreach net [tree_nets $port $before] {
    set driver [driver_inst $net]
    if {$driver eq "NULL" || [dict exists $before [$driver getName]]} continue
    foreach iterm [$net getITerms] {
      if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        lappend leaves [list $driver {*}[center $driver]]
        break
      }
    }
  }
  return $leaves
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set pins_of [dict create]
foreach entry $sram_clocks {
  lassign $entry port iterm
  dict lappend pins_of [list $port [[$iterm getInst] getName]] $iterm
}
set count 0
dict for {key iterms} $pins_of {
  lassign $key port name
  if {![info exists leaves($port)]} {
    set leaves($port) [leaf_drivers $port $before]
    if {[llength $leaves($port)] == 0} {
      error "cts: $port has no leaf buffer for the SRAM clock pins"
    }
  }
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set best ""
  foreach leaf $leaves($port) {
    lassign $leaf driver leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $driver $distance]
    }
  }
  set leaf [lindex $best 0]
  set parent [[$leaf findITerm A] getNet]
  # A macro's clock pin loads 25 fF, ten times a flop's, and a leaf's BUFx4
  # gave the scratch macros' two pins 81 ps of slew at TT (R27), so every
  # SRAM clock buffer is the tree's largest.
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clkbuf_sram_$count]
  set net [odb::dbNet_create $block clknet_sram_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  if {[$leaf getGroup] ne "NULL"} {
    [$leaf getGroup] addInst $buffer
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked beside %s, %.1f um away" $name [$leaf getName] \
    [expr {[lindex $best 1] / 1000.0}]]
  incr count
}

# Timing against the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/cts_skew.txt
report_clock_skew -hold -digits 1 >> $reports/cts_skew.txt
report_check_types -max_slew -violators -digits 1 > $reports/cts_slew.txt

# The tree's buffers and the SRAM clock buffers are legalized here, since the
# chains are ordered on this database before any repair
detailed_placement
check_placement -verbose

connect_supplies
check_spares
write_db $::env(STAGE_OUT)
