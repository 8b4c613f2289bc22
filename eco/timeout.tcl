# Bridge time-out on release 1.1's final database, from the always-on spares

source flow/settings.tcl
source flow/supplies.tcl
load_design

set block [ord::get_db_block]
set reports $::env(STAGE_REPORTS)

proc slack_figures {label} {
  list ${label}_setup_ss [format %.1f [worst_slack -max -scene ss]] \
    ${label}_hold_ff [format %.1f [worst_slack -min -scene ff]] \
    ${label}_hold_ss [format %.1f [worst_slack -min -scene ss]]
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$::timing_extraction_options
set figures [slack_figures before]

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Netlist edits
# Each pin that changes net leaves both nets to be routed again.
set touched [dict create]

proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc eco_connect {inst pin name} {
  global touched
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  # The spares' tie nets are held against repair, and stay so for the spares
  # that are left.
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  set net [eco_net $name]
  $iterm connect $net
  dict set touched $name 1
}

set used_spares {}

proc eco_use {name inputs outputs} {
  lappend ::used_spares $name
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no spare $name"
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach {pin net} [concat $inputs $outputs] {
    eco_connect $inst $pin $net
  }
  $inst setDoNotTouch $held
}

proc eco_move_pin {name pin net} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  eco_connect $inst $pin $net
}

source $::env(ECO_EDITS)

# Routing with every other wire held
# Each untouched net becomes special for the router, with its wires copied
# into special wires, so that only the touched nets are routed and nothing
# else can move. They are routed below M6, so the change holds M6 and M7.
# The copies go once the route is done, and the nets keep their own wires.
set rerouted 0
dict for {name flag} $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: [dict size $touched] nets touched, $rerouted of them routed before"

set held {}
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set copy [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $copy $via $x $y NONE
    } else {
      odb::dbSBox_create $copy [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  $net setSpecial
  lappend held $net
}
puts "eco: [llength $held] nets held"

set_routing_layers -signal M2-M5 -clock M4-M5
global_route -allow_congestion
set drc_report $reports/eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
foreach net $held {
  foreach copy [$net getSWires] {
    odb::dbSWire_destroy $copy
  }
  $net clearSpecial
}
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -check_only -output_drc $drc_report
if {![file exists $drc_report]} {
  error "eco: no violation report"
}
set file [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file

# No cell added, removed, moved or resized
set added 0
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
    continue
  }
  if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend changed $name
  }
}
set removed [expr {[dict size $cells_before] - ([llength [$block getInsts]] - $added)}]

# Spares used and left
# The spares that the change used leave the list, and the rest are held to it.
set file [open $reports/spare_cells_base.txt]
set listing [split [string trim [read $file]] \n]
close $file
set left [open $reports/spare_cells.txt w]
set taken [open $reports/eco_spares_used.txt w]
set left_count [dict create]
set used_count [dict create]
foreach line $listing {
  lassign $line name master supply
  if {$name in $used_spares} {
    puts $taken $line
    dict incr used_count "$master"
  } else {
    puts $left $line
    dict incr left_count $supply
  }
}
close $left
close $taken
if {[dict size $used_count] == 0 || [llength $used_spares] != [llength [lsort -unique $used_spares]]} {
  error "eco: the used spares are not a set of listed spares"
}
set faults [lmap fault [spare_faults $reports/spare_cells.txt] {
  if {[regexp {^(\S+) is not in } $fault -> name] && $name in $used_spares} continue
  set fault
}]
if {[llength $faults] > 0} {
  error "eco: [llength $faults] faults of the spares left, first [join [lrange $faults 0 4] {; }]"
}
puts "eco: [llength $used_spares] spares used, [llength [spare_cells]] in all"

# Signal nets of two pins or more without wires
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}

write_db $::env(STAGE_OUT)
write_def $::env(STAGE_OUT_DEF)
set physical {TAPCELL* FILLER*}
write_verilog -remove_cells $physical $::env(STAGE_OUT_NETLIST)

# Timing on the new wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$::timing_extraction_options
dict for {master count} $used_count {
  lappend figures spares_used_$master $count
}
dict for {supply count} $left_count {
  lappend figures spares_left_$supply $count
}
lappend figures {*}[slack_figures after] cells_added $added cells_removed $removed \
  cells_moved_or_resized [llength $changed] nets_touched [dict size $touched] route_drc $violations \
  unrouted_nets $unrouted
report_checks -path_delay max -scenes ss -through [get_nets u_aon.u_regs.eco_*] -group_path_count 5 \
  > $reports/eco_setup_paths.txt
report_checks -path_delay min -scenes ff -through [get_nets u_aon.u_regs.eco_*] -group_path_count 5 \
  > $reports/eco_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.txt
set file [open $reports/eco_electrical.txt]
set electrical [regexp -all {\(VIOLATED\)} [read $file]]
close $file
lappend figures electrical_violations $electrical
set file [open $reports/eco_figures.txt w]
foreach {key value} $figures {
  puts $file "$key $value"
}
close $file
puts "eco: $figures"

# Netlist for the equivalence check, without the scan outputs as in 1.1
foreach bterm [$block getBTerms] {
  if {[string match {scan_out\[*\]} [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $physical $::env(STAGE_OUT_NETLIST_CHECK)

set setup [dict get $figures after_setup_ss]
set hold [dict get $figures after_hold_ff]
if {$added || $removed || [llength $changed] || $violations || $unrouted || $electrical || $setup < 0 || $hold < 0} {
  error "eco: $added cells added, $removed removed, [llength $changed] moved or resized, $violations route\
    violations, $unrouted nets unrouted, $electrical slew, load or fanout violations, setup $setup ps, hold $hold ps"
}
