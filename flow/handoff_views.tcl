# Hand-off views of the final layout that need no timing corner

source flow/settings.tcl

read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set work $::env(HANDOFF_WORK)
set views $::env(HANDOFF_DIR)

proc um {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

# Abstract
# Every layer that the block uses is closed over the whole box. The supply
# pins and any notches are finished by flow/handoff_lef.py from the figures
# written below.
write_abstract_lef -bloat_occupied_layers $work/abstract.lef

set figures [open $work/layout_figures.txt w]
set die [$block getDieArea]
puts $figures "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"

# Notches
# Each notch of the layout is one hard placement blockage, and there are no
# others.
set notches 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [[$blockage getBBox] getBox]
  puts $figures "notch [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
  incr notches
}
set described [llength [layout_notches]]
if {$notches != $described} {
  error "handoff_views: $notches hard placement blockages, where the layout has $described notches"
}

foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    puts $figures "layer [$layer getName] [$layer getType]"
  }
}

# Supply straps on the top layer
# The bumps land on these, so they are the supply pins of the abstract.
set top_layer M9
foreach name {VDD_AON VDD_SW VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "handoff_views: no supply net $name"
  }
  set count 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $top_layer} continue
      puts $figures "supply $name $top_layer [um [$wire xMin]] [um [$wire yMin]] [um [$wire xMax]] [um [$wire yMax]]"
      incr count
    }
  }
  if {$count == 0} {
    error "handoff_views: $name has no $top_layer strap"
  }
}

# Supply of each port
# A port belongs to the always-on domain unless every cell on it is
# switched: an input takes VDD_SW only when all the cells that it drives are
# on VDD_SW, and an output takes the rail of its driver. An input that drives
# nothing (ahb_htrans[0]) stays always-on.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set rails {}
  foreach iterm [$net getITerms] {
    if {[$bterm getIoType] eq "INPUT" && ![$iterm isInputSignal]} continue
    if {[$bterm getIoType] eq "OUTPUT" && ![$iterm isOutputSignal]} continue
    foreach pin [[$iterm getInst] getITerms] {
      if {[[$pin getMTerm] getSigType] eq "POWER" && [$pin getNet] ne "NULL"} {
        lappend rails [[$pin getNet] getName]
      }
    }
  }
  set rails [lsort -unique $rails]
  set rail [expr {$rails eq "VDD_SW" ? "VDD_SW" : "VDD_AON"}]
  if {[$bterm getIoType] eq "OUTPUT" && [llength $rails] != 1} {
    error "handoff_views: output [$bterm getName] has [llength $rails] driver rails"
  }
  puts $figures "port [$bterm getName] [string tolower [$bterm getIoType]] $rail [join $rails ,]"
}
close $figures

# Netlists
# Only the switched grid gives its supplies pins in the database, so VDD_AON
# gets its port here. Taps and fill are left out, as in the final netlist.
set vdd_aon [$block findNet VDD_AON]
if {[llength [$vdd_aon getBTerms]] == 0} {
  set bterm [odb::dbBTerm_create $vdd_aon VDD_AON]
  $bterm setIoType INOUT
  $bterm setSigType POWER
}
set physical {TAPCELL* FILLER*}
write_verilog -include_pwr_gnd -remove_cells $physical $views/netlist/carnation_cp_supplies.v

# Parasitics
# The kit's rules hold one model, which sign-off uses at every corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/spef/carnation_cp.spef
