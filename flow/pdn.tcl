# Power grid: VDD_SW for the switched core, VDD_AON for the always-on bands, shared VSS

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] supplies.tcl]

read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc region_box {name} {
  set box [lindex [[[ord::get_db_block] findRegion $name] getBoundaries] 0]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Supply connections

add_global_connection -net VDD_SW -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
connect_supplies

# Geometry of the floorplan

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set aon_regions [lmap region [layout_regions] {dict get $region name}]
set west_region [dict get [lindex [layout_regions west] 0] name]
set horizontal_regions [lmap region [layout_regions horizontal] {dict get $region name}]
set vertical_regions [lmap region [layout_regions vertical] {dict get $region name}]
lassign [region_box $west_region] west_x0 west_y0 west_x1 west_y1

# Mesh pitches
#
# M8 and M9 carry VDD_SW and VSS in 2.0 um straps, 3.0 um apart, so each net
# repeats every 6.0 um and two or three straps of a net lie under every 16 um
# bump pad. The straps are as wide as M8 allows (MAXWIDTH 2.0 um), because
# the sign-off gives these layers the sheet resistance of M7 and the west
# SRAMs draw their current over some 45 um of them from the nearest bumps.
# An offset is the distance from the grid's corner to a strap's centre line.
# The always-on straps that cross the switched core (M8 along the two
# horizontal bands, M9 along the vertical one) take the place of the
# switched straps that would overlap them, and keep the wide-metal spacing of
# 1.0 um from the rest.

set mesh_width 2.0
set mesh_pitch 6.0
set aon_width 2.0
set wide_space 1.0
set m8_offset 1.5
set m9_offset 1.5

# Each horizontal band has its M8 strap on its centre line. A vertical band
# has its M9 strap 0.6 um inside its west edge, from the strap of the
# horizontal band that holds its lower edge up to the core's top.
set strap_ys {}
foreach region $horizontal_regions {
  lassign [region_box $region] x0 y0 x1 y1
  dict set strap_y $region [expr {($y0 + $y1) / 2}]
  lappend strap_ys [dict get $strap_y $region]
}
foreach region $vertical_regions {
  lassign [region_box $region] x0 y0 x1 y1
  dict set strap_x $region [expr {$x0 + 0.6}]
  set base {}
  foreach other $horizontal_regions {
    lassign [region_box $other] hx0 hy0 hx1 hy1
    if {abs($hy0 - $y0) < 0.001 && $hx0 <= $x1 + 0.001} {
      set base [dict get $strap_y $other]
    }
  }
  if {$base eq ""} {
    error "pdn: no horizontal band holds the lower edge of $region"
  }
  dict set strap_base $region $base
}
lassign [list [um [$core xMax]] [um [$core yMax]]] core_x1 core_y1

# Switched grid
#
# The switched straps must stay out of the always-on regions. They are
# blocked there while this grid is built: M6 and M7 over every band, M5 over
# the vertical bands, M8 over the west and vertical bands, and M9 over the
# west band. The switched M5 straps cross the horizontal bands, where their
# VSS straps serve the always-on rows too. The blockages stop half a row
# short of horizontal edges, so the switched straps still reach the VSS rail
# on the boundary.
#
# M7 straps lie under each M9 strap and halfway between them, and join M6 to
# M8 every 3.0 um. M5, M6 and M7 take widths from their width tables, with
# M6 and M7 at the largest, since they carry a good part of the current
# across the west SRAMs. The M5 pairs repeat every 2.7 um: at 5.4 um the
# thin M1 and M2 rails between them set the worst drop, beside the scratch
# SRAMs.

set_voltage_domain -name CORE -power VDD_SW -ground VSS
foreach region $aon_regions {
  set_voltage_domain -name $region -region $region -power VDD_AON -ground VSS
}

set keep_out 0.5
set half_row 0.135
set blocked {}
foreach region $aon_regions {
  lassign [region_box $region] x0 y0 x1 y1
  set layers {M6 M7}
  if {$region in $vertical_regions} {
    set layers {M5 M6 M7 M8}
  } elseif {$region eq $west_region} {
    set layers {M5 M6 M7 M8 M9}
  }
  foreach layer $layers {
    lappend blocked [create_obstruction -layer $layer -region [list \
      [expr {$x0 - $keep_out}] [expr {$y0 + $half_row}] \
      [expr {$x1 + $keep_out}] [expr {$y1 - $half_row}]]]
  }
}
set aon_clear [expr {$aon_width / 2 + $wide_space}]
foreach y $strap_ys {
  lappend blocked [create_obstruction -layer M8 -region [list \
    $core_x0 [expr {$y - $aon_clear}] $core_x1 [expr {$y + $aon_clear}]]]
}
foreach region $vertical_regions {
  set x [dict get $strap_x $region]
  lappend blocked [create_obstruction -layer M9 -region [list \
    [expr {$x - 0.4 - $wide_space}] [expr {[dict get $strap_base $region] - $aon_clear}] \
    [expr {$x + 0.4 + $wide_space}] $core_y1]]
}

define_pdn_grid -name switched -voltage_domains CORE -pins M9
add_pdn_stripe -grid switched -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid switched -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid switched -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 0.3 \
  -nets {VDD_SW VSS}
add_pdn_stripe -grid switched -layer M6 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 0.513 \
  -nets {VDD_SW VSS}
add_pdn_stripe -grid switched -layer M7 -width 0.544 -pitch [expr {$mesh_pitch / 2}] -offset $m9_offset \
  -nets {VDD_SW VSS}
add_pdn_stripe -grid switched -layer M8 -width $mesh_width -pitch $mesh_pitch -offset $m8_offset \
  -nets {VDD_SW VSS}
add_pdn_stripe -grid switched -layer M9 -width $mesh_width -pitch $mesh_pitch -offset $m9_offset \
  -nets {VDD_SW VSS}
add_pdn_connect -grid switched -layers {M1 M2}
add_pdn_connect -grid switched -layers {M2 M5}
add_pdn_connect -grid switched -layers {M5 M6}
add_pdn_connect -grid switched -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid switched -layers {M7 M8}
add_pdn_connect -grid switched -layers {M8 M9} -cut_pitch 0.114

# SRAMs: their M4 supply pins meet the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo 0.5
add_pdn_connect -grid sram -layers {M4 M5}
pdngen -skip_trim

# The generated via onto an SRAM pin has an M4 piece as tall as the pin,
# 96 nm, and the SRAMs have no layout, so that piece stands alone in the GDS
# and breaks M4.W.3 (no height of an even multiple of 24 nm). Each one is
# replaced by a via with a 72 nm piece on the pin's lower edge and one cut.
# A taller piece would reach past the pin into the macro's M4 obstruction.
# Where an M5 strap only half covers the end of a pin, the generated via is
# narrower than the strap, which V4 may not be, and it is removed. Each pin
# keeps its vias to the straps that cross it whole.
set tech [ord::get_db_tech]
set pin_via [odb::dbVia_create $block sram_pin_m4_m5]
odb::dbBox_create $pin_via [$tech findLayer M4] -108 -36 108 36
odb::dbBox_create $pin_via [$tech findLayer V4] -108 -12 108 12
odb::dbBox_create $pin_via [$tech findLayer M5] -108 -36 108 36
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set replaced 0
set removed 0
foreach net {VDD_SW VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set m4_piece {}
      foreach box [$sbox getViaBoxes] {
        if {[[$box getTechLayer] getName] eq "M4"} {
          set m4_piece [list [$box getDX] [$box getDY]]
        }
      }
      if {[llength $m4_piece] == 0 || [lindex $m4_piece 1] != 96} continue
      lassign [$sbox getViaXY] x y
      set on_macro 0
      foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          set on_macro 1
          break
        }
      }
      if {!$on_macro} {
        error "pdn: a 96 nm M4 via piece off the SRAMs at $x $y"
      }
      set type [$sbox getWireShapeType]
      odb::dbSBox_destroy $sbox
      if {[lindex $m4_piece 0] == 216} {
        odb::dbSBox_create $swire $pin_via $x [expr {$y - 12}] $type
        incr replaced
      } else {
        incr removed
      }
    }
  }
}
if {$replaced == 0} {
  error "pdn: no SRAM pin vias found to replace"
}
puts "pdn: $replaced SRAM pin vias with 72 nm M4 pieces, $removed partial ones removed"

foreach obstruction $blocked {
  odb::dbObstruction_destroy $obstruction
}

# Always-on straps across the switched core
#
# pdngen drops straps that nothing joins yet and cuts new ones where they
# cross other nets' wires, so the two M8 straps are drawn as wires here and
# the always-on grids below join them through vias. They are as wide
# as M8 allows, since the south band's clamps draw their current along 200 um
# of it from the west bumps.

set vdd_aon [$block findNet VDD_AON]
set aon_wire [odb::dbSWire_create $vdd_aon ROUTED]
proc strap {wire layer x0 y0 x1 y1} {
  odb::dbSBox_create $wire [[ord::get_db_tech] findLayer $layer] \
    [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
    [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}] STRIPE
}
set half_aon [expr {$aon_width / 2}]
foreach region $horizontal_regions {
  set y [dict get $strap_y $region]
  strap $aon_wire M8 $west_x0 [expr {$y - $half_aon}] [lindex [region_box $region] 2] [expr {$y + $half_aon}]
}

# Always-on grids
#
# Built second, on the wires that are there. The west band has a mesh of its
# own under its bump. Its M8 straps lie on the lines of the switched M8
# straps, VDD_AON in place of VDD_SW, so that its VSS straps can be joined to
# the switched VSS mesh below. The bands have rails and M5 straps, half a
# pitch from the switched M5 straps that cross them, and meet the always-on
# straps through vias. Where a grid's own strap lies on one of them, the two
# merge.

pdngen -reset
set_voltage_domain -name CORE -power VDD_SW -ground VSS
foreach region $aon_regions {
  set_voltage_domain -name $region -region $region -power VDD_AON -ground VSS
}
define_pdn_grid -existing

proc m5_offset {region_x0} {
  set offset [expr {fmod(1.65 - ($region_x0 - $::core_x0), 2.7)}]
  return [expr {$offset < 0 ? $offset + 2.7 : $offset}]
}

foreach region $aon_regions {
  define_pdn_grid -name $region -voltage_domains $region
  add_pdn_stripe -grid $region -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid $region -layer M2 -width 0.018 -followpins
  add_pdn_connect -grid $region -layers {M1 M2}
  add_pdn_connect -grid $region -layers {M2 M5}
}

set west_width [expr {$west_x1 - $west_x0}]
set west_mesh [expr {min($mesh_width, floor(($west_width / 2 - 0.2) * 50) / 50)}]
add_pdn_stripe -grid $west_region -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid $west_region -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid $west_region -layer M7 -width 0.544 -pitch 2.7 -offset 0.9
add_pdn_stripe -grid $west_region -layer M8 -width $mesh_width -pitch $mesh_pitch \
  -offset [expr {$m8_offset + $mesh_pitch / 2 + $core_y0 - $west_y0}]
# A band along the core's top edge gets a narrower copy, since pdngen wants
# the offset and the width together inside the grid. It still merges with
# the drawn strap.
foreach y $strap_ys {
  set width [expr {min($aon_width, $west_y1 - $y)}]
  add_pdn_stripe -grid $west_region -layer M8 -width $width -pitch 1000 -number_of_straps 1 \
    -offset [expr {$y - $west_y0}] -nets VDD_AON
}
add_pdn_stripe -grid $west_region -layer M9 -width $west_mesh -pitch 100 \
  -offset [expr {$west_width / 2}] -nets VDD_AON
add_pdn_connect -grid $west_region -layers {M5 M6}
add_pdn_connect -grid $west_region -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid $west_region -layers {M7 M8}
add_pdn_connect -grid $west_region -layers {M8 M9} -cut_pitch 0.114

# The horizontal bands also get two M6 straps beside the M8 strap, joined to
# it through short M7 straps between the M5 straps.
foreach region $horizontal_regions {
  set x0 [lindex [region_box $region] 0]
  add_pdn_stripe -grid $region -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 \
    -offset [m5_offset $x0] -starts_with POWER
  foreach offset {0.6 1.56} {
    add_pdn_stripe -grid $region -layer M6 -width 0.544 -pitch 100 -number_of_straps 1 \
      -offset $offset -nets VDD_AON
  }
  add_pdn_stripe -grid $region -layer M7 -width 0.544 -pitch 5.4 \
    -offset [expr {[m5_offset $x0] + 2.7}] -nets VDD_AON
  add_pdn_connect -grid $region -layers {M5 M6}
  add_pdn_connect -grid $region -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $region -layers {M7 M8}
}

# The vertical band reaches its M9 strap through M6, M7 and M8 straps of its
# own, one M8 strap every 5.4 um along the band. Its VSS has only the M5
# strap down to the horizontal band, so that strap is as wide as the band
# allows.
foreach region $vertical_regions {
  set m7_offset [expr {[dict get $strap_x $region] - [lindex [region_box $region] 0]}]
  add_pdn_stripe -grid $region -layer M5 -width 0.216 -pitch 100 -offset 0.5 -nets VDD_AON
  add_pdn_stripe -grid $region -layer M5 -width 0.696 -pitch 100 -offset 1.4 -nets VSS
  add_pdn_stripe -grid $region -layer M6 -width 0.288 -pitch 5.4 -offset 2.7 -nets VDD_AON
  add_pdn_stripe -grid $region -layer M7 -width 0.544 -pitch 100 -offset $m7_offset \
    -nets VDD_AON
  add_pdn_stripe -grid $region -layer M8 -width 1.2 -pitch 5.4 -offset 2.7 -nets VDD_AON
  add_pdn_stripe -grid $region -layer M9 -width 0.8 -pitch 100 -offset 0.6 -nets VDD_AON
  add_pdn_connect -grid $region -layers {M5 M6}
  add_pdn_connect -grid $region -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $region -layers {M7 M8}
  add_pdn_connect -grid $region -layers {M8 M9} -cut_pitch 0.114
  add_pdn_connect -grid $region -layers {M5 M8}
}
pdngen

# Joins by query
#
# pdngen joins the vertical band's M9 strap to the M8 strap of the horizontal
# band, and to M8 pieces of its own along the band, which is counted here.
# The west band's VSS straps stop short of the switched VSS straps on the
# same line, and a piece of M8 joins each pair.

proc boxes_on {net layer} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $layer} {
        lappend boxes [list [um [$sbox xMin]] [um [$sbox yMin]] [um [$sbox xMax]] [um [$sbox yMax]]]
      }
    }
  }
  return $boxes
}

foreach region $vertical_regions {
  lassign [region_box $region] x0 y0 x1 y1
  set vias 0
  foreach swire [$vdd_aon getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] && [$sbox getBlockVia] ne "NULL"
        && [string match via8_9* [[$sbox getBlockVia] getName]]
        && [um [$sbox xMin]] >= $x0 && [um [$sbox xMax]] <= $x1} {
        incr vias
      }
    }
  }
  if {$vias < 2} {
    error "pdn: the M9 strap of $region has $vias vias to M8"
  }
  puts "pdn: $region strap joined to M8 at $vias places"
}

set vss_wire [odb::dbSWire_create [$block findNet VSS] ROUTED]
set bridges 0
set vss_m8 [boxes_on VSS M8]
foreach band $vss_m8 {
  lassign $band bx0 by0 bx1 by1
  if {$bx1 > $west_x1 + 0.01} continue
  foreach strap $vss_m8 {
    lassign $strap sx0 sy0 sx1 sy1
    if {abs($sy0 - $by0) < 0.001 && abs($sy1 - $by1) < 0.001 && $sx0 > $bx1 \
      && $sx0 < $west_x1 + $keep_out + $mesh_pitch} {
      strap $vss_wire M8 [expr {$bx1 - 0.5}] $by0 [expr {$sx0 + 0.5}] $by1
      incr bridges
    }
  }
}
if {$bridges < 2} {
  error "pdn: only $bridges M8 joins between the west band's VSS and the switched VSS"
}
puts "pdn: west band VSS joined to the switched mesh on $bridges M8 straps"

# Checks: every net joined, every cell on a supply, and no supply via with
# an M4 piece of an even multiple of 24 nm

connect_supplies
foreach net {VDD_SW VDD_AON VSS} {
  check_power_grid -net $net -dont_require_terminals -error_file $::env(STAGE_REPORTS)/pdn_$net.rpt
}
source [file join [file dirname [info script]] via_census.tcl]
set even_pieces [via_census $::env(STAGE_REPORTS)/pdn_via_census.txt]
if {$even_pieces > 0} {
  error "pdn: $even_pieces supply via pieces on M4 with an even multiple of 24 nm in height"
}

# Bumps
#
# The array has a 50 um pitch and as many rows as fit with their pads on the
# die. The rows sit as far north as the pads allow, because the SRAM rows
# fill the north of the core and the queues in the south draw little. Its
# west column stands over the west band and feeds VDD_AON; the rest
# alternate VDD_SW and VSS, and none stands over the notch. A bump feeds its
# net over the whole 16 um pad, so the feed points are every 2 um along each
# M9 strap of the net under the pad. They are written beside the stage's
# database as the [power] sources of the sign-off configuration.

set bumps_layout [dict get $layout bumps]
set bump_pitch [dict get $bumps_layout pitch]
set pad_half [dict get $bumps_layout pad_half]
set feed_step [dict get $bumps_layout feed_step]
set aon_columns [dict get $bumps_layout aon_columns]
set margin [dict get $layout core_margin]
set notch_boxes [lmap notch [layout_notches] {
  lassign [dict get $notch box] x0 y0 x1 y1
  list [expr {$margin + $x0}] [expr {$margin + $y0}] [expr {$margin + $x1}] [expr {$margin + $y1}]
}]
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set bump_rows [expr {int(($die_height - 2 * $pad_half) / $bump_pitch) + 1}]
set bump_y0 [expr {$die_height - $pad_half - ($bump_rows - 1) * $bump_pitch}]
if {[dict exists $bumps_layout row_y0]} {
  set bump_y0 [dict get $bumps_layout row_y0]
  set bump_rows [expr {int(($die_height - $pad_half - $bump_y0) / $bump_pitch) + 1}]
}
set sw_parity [expr {[dict exists $bumps_layout sw_parity] ? [dict get $bumps_layout sw_parity] : 0}]
set bump_x0 [expr {($west_x0 + $west_x1) / 2}]

proc pad_points {net x y} {
  set points {}
  foreach box [boxes_on $net M9] {
    lassign $box x0 y0 x1 y1
    if {$x0 < $x - $::pad_half || $x1 > $x + $::pad_half} continue
    for {set step 0} {$step * $::feed_step <= 2 * $::pad_half} {incr step} {
      set feed_y [expr {$y - $::pad_half + $step * $::feed_step}]
      if {$feed_y >= $y0 && $feed_y <= $y1} {
        lappend points [list [expr {($x0 + $x1) / 2}] $feed_y]
      }
    }
  }
  return [lsort -unique $points]
}

array set sources {VDD_SW {} VDD_AON {} VSS {}}
array set bumps {VDD_SW 0 VDD_AON 0 VSS 0}
for {set column 0} {$bump_x0 + $column * $bump_pitch < $die_width} {incr column} {
  set x [expr {$bump_x0 + $column * $bump_pitch}]
  for {set row 0} {$row < $bump_rows} {incr row} {
    set y [expr {$bump_y0 + $row * $bump_pitch}]
    set over_notch 0
    foreach box $notch_boxes {
      lassign $box nx0 ny0 nx1 ny1
      if {$x > $nx0 && $y > $ny0 && ($x < $nx1 || $nx1 >= $core_x1 - 0.001) && ($y < $ny1 || $ny1 >= $core_y1 - 0.001)} {
        set over_notch 1
      }
    }
    if {$over_notch} {
      continue
    }
    if {$column < $aon_columns} {
      set net VDD_AON
    } elseif {($column + $row) % 2 == $sw_parity} {
      set net VDD_SW
    } else {
      set net VSS
    }
    set points [pad_points $net $x $y]
    if {[llength $points] == 0} {
      error [format "pdn: no %s strap under the bump at %.1f %.1f" $net $x $y]
    }
    lappend sources($net) {*}$points
    incr bumps($net)
  }
}
if {$bumps(VDD_AON) < 2} {
  error "pdn: $bumps(VDD_AON) VDD_AON bumps, at least two are needed"
}

set fragment [open [file join [file dirname $::env(STAGE_OUT)] power_sources.toml] w]
puts $fragment "# Generated by the power-grid stage (flow/pdn.tcl) from the bump array of $::env(LAYOUT_FILE); the layout's committed sources file is a copy"
puts $fragment "\[power\]"
foreach net {VDD_SW VDD_AON VSS} {
  set points [lmap point $sources($net) {
    format {["M9", %.3f, %.3f]} {*}$point
  }]
  puts $fragment "sources.$net = \[[join $points {, }]\]"
  puts [format "pdn: %s fed by %d bumps at %d points" $net $bumps($net) \
    [llength $sources($net)]]
}
close $fragment

write_db $::env(STAGE_OUT)
if {[info exists ::env(STAGE_OUT_DEF)]} {
  write_def $::env(STAGE_OUT_DEF)
}
