# Fill, checks of the finished layout, and the final database, DEF and netlist

source flow/settings.tcl
source flow/supplies.tcl
load_design

set block [ord::get_db_block]
set reports $::env(STAGE_REPORTS)

filler_placement $fill_cells
connect_supplies
check_spares
write_spare_list $reports/spare_cells_final.txt
check_placement -verbose -report_file_name $reports/final_placement.txt

# Cells and area, without taps and fill, and the share of hold buffers
set cells 0
set area 0.0
set hold_cells 0
set hold_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  incr cells
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set area [expr {$area + $cell_area}]
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $cell_area}]
  }
}

# Macros: placed and fixed, inside the core, on the manufacturing grid and
# clear of each other
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
set illegal {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name leaves the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend illegal "$name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend illegal "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# Supply pins on no supply net
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

# Signal nets of two pins or more without wires
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}

set listing [open $reports/final_faults.txt w]
foreach fault [concat $illegal $unconnected [lmap net $unrouted {string cat "unrouted " $net}]] {
  puts $listing $fault
}
close $listing

set figures [open $reports/final_figures.txt w]
puts $figures "cells $cells"
puts $figures [format "area_um2 %.1f" $area]
puts $figures "hold_buffers $hold_cells"
puts $figures [format "hold_buffer_area_um2 %.1f" $hold_area]
puts $figures "illegal_macros [llength $illegal]"
puts $figures "unconnected_supply_pins [llength $unconnected]"
puts $figures "unrouted_nets [llength $unrouted]"
puts $figures "wiring_faults [check_wiring]"
close $figures

write_db $::env(STAGE_OUT)
write_def $::env(STAGE_OUT_DEF)
set physical {TAPCELL* FILLER*}
write_verilog -remove_cells $physical $::env(STAGE_OUT_NETLIST)

# Netlist for the equivalence check
# The RTL leaves the chains open and the layout stitches them, so the scan
# outputs are compared on neither side.
foreach bterm [$block getBTerms] {
  if {[string match {scan_out\[*\]} [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $physical $::env(STAGE_OUT_NETLIST_CHECK)
