# Clock trees, with a buffer behind each SRAM clock gate

source flow/settings.tcl
source flow/supplies.tcl
load_design

set block [ord::get_db_block]
set reports $::env(STAGE_REPORTS)
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# SRAM clock gates
# Every SRAM clock pin sits behind a clock gate of its own, found here as a
# gate on core_clk whose output drives SRAM clock pins. ICGx1 alone rises in
# about 200 ps into the 25 fF pin, so each gate drives its pin through a
# buffer of its own, and both are placed beside the pin. The tree builder
# balances a branch behind a gate against the rest of the tree, so it hangs
# each gate early enough for its pin to arrive with the registers.
set sram_gates {}
set core_net [[$block findBTerm core_clk] getNet]
foreach iterm [$core_net getITerms] {
  set gate [$iterm getInst]
  if {[[$gate getMaster] getName] ne $clock_gate_cell} continue
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set pins {}
  foreach sink [$gated getITerms] {
    if {[[[$sink getInst] getMaster] getName] in $gated_sram_masters} {
      lappend pins $sink
    }
  }
  if {[llength $pins] == 0} continue
  if {[llength $pins] != [llength [$gated getITerms]] - 1} {
    error "cts: [$gate getName] drives other cells beside its SRAM clock pin"
  }
  lappend sram_gates [list $iterm $pins]
}
if {[llength $sram_gates] == 0} {
  error "cts: no SRAM clock gates on core_clk"
}

# No SRAM clock pin may sit on a clock port net
foreach port {core_clk fabric_clk} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      error "cts: [[$iterm getInst] getName] has an ungated clock pin on $port"
    }
  }
}

# A macro's clock pin loads 25 fF, ten times a flop's, so its buffer is the
# tree's largest, as before the gates (R27).
set count 0
foreach entry $sram_gates {
  lassign $entry clock_iterm pins
  set gate [$clock_iterm getInst]
  set gated [[$gate findITerm GCLK] getNet]
  $gated setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clkbuf_sram_$count]
  set net [odb::dbNet_create $block clknet_sram_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  lassign [[lindex $pins 0] getAvgXY] found x y
  if {[$gate getGroup] ne "NULL"} {
    [$gate getGroup] addInst $buffer
  }
  foreach inst [list $gate $buffer] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  incr count
}
puts "cts: $count SRAM clock gates, each with its buffer beside its SRAM clock pin"
detailed_placement
estimate_parasitics -placement

set before [cell_names]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_slew $clock_max_slew -max_sink_slew $clock_max_slew -max_skew $clock_max_skew \
  -distance_between_buffers $clock_buffer_distance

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

# Timing against the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/cts_skew.txt
report_clock_skew -hold -digits 1 >> $reports/cts_skew.txt
report_check_types -max_slew -violators -digits 1 > $reports/cts_slew.txt

# SRAM clock pins against the registers
# Latency of the rising edge, midway between early and late, at the slow
# corner
proc rise_latency {pin} {
  with_output_to_variable text [list report_arrival -scene ss -digits 3 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "cts: no rising arrival of core_clk at [get_full_name $pin]: $text"
  }
  expr {($early + $late) / 2.0}
}

set latencies {}
foreach pin [all_registers -clock [get_clocks core_clk] -rise_clock core_clk -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ni $macros} {
    lappend latencies [rise_latency $pin]
  }
}
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]

set arrivals [open $reports/cts_sram_arrival.txt w]
puts $arrivals [format "core_clk at ss: %d registers, mean latency %.1f ps" [llength $latencies] $mean]
set sram_pins 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell ref_name] ni $gated_sram_masters} continue
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] ne "input" || ![get_property $pin is_clock]} continue
    set latency [rise_latency $pin]
    puts $arrivals [format "  %-60s %7.1f  from mean %+7.1f" [get_full_name $pin] $latency [expr {$latency - $mean}]]
    incr sram_pins
  }
}
close $arrivals
if {$sram_pins != [llength $sram_gates]} {
  error "cts: $sram_pins SRAM clock pins are clocked, against [llength $sram_gates] gates"
}

# The tree's buffers and the SRAM clock buffers are legalized here, since the
# chains are ordered on this database before any repair
detailed_placement
check_placement -verbose

connect_supplies
check_spares
write_db $::env(STAGE_OUT)
