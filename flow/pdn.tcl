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
set aon_regions {AON_WEST AON_SOUTH AON_NOTCH_H AON_NOTCH_V}
lassign [region_box AON_WEST] west_x0 west_y0 west_x1 west_y1
lassign [region_box AON_SOUTH] south_x0 south_y0 south_x1 south_y1
lassign [region_box AON_NOTCH_H] notch_h_x0 notch_h_y0 notch_h_x1 notch_h_y1
lassign [region_box AON_NOTCH_V] notch_v_x0 notch_v_y0 notch_v_x1 notch_v_y1

# Mesh pitches
#
# M8 and M9 straps are 1.6 um wide, and each net repeats every 10.8 um. The
# three always-on straps run in the middle of gaps of the switched mesh, so
# the offsets of the switched mesh follow from them. An offset is the distance
# from the grid's corner to a strap's centre line. The strap along the
# vertical notch band is 0.8 um wide, so it keeps 1.2 um from the notch.

set mesh_width 1.6
set mesh_pitch 10.8
set half_pitch [expr {$mesh_pitch / 2}]

proc gap_offset {centre origin least} {
  set offset [expr {fmod($centre - $origin - $::half_pitch / 2, $::half_pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $::half_pitch}]
  }
  while {$offset < $least} {
    set offset [expr {$offset + $::half_pitch}]
  }
  return $offset
}

set south_strap_y [expr {($south_y0 + $south_y1) / 2}]
set notch_h_strap_y [expr {($notch_h_y0 + $notch_h_y1) / 2}]
set notch_v_strap_x [expr {$notch_v_x0 + 0.6}]
set m8_offset [gap_offset $notch_h_strap_y $core_y0 \
  [expr {$south_strap_y - $core_y0 + 2 * $mesh_width}]]
set m9_offset [gap_offset $notch_v_strap_x $core_x0 \
  [expr {$west_x1 - $core_x0 + $mesh_width}]]

# Switched grid
#
# The switched straps must stay out of the always-on regions. They are
# blocked there while this grid is built: M6 and M7 over every band, M5 over
# the vertical bands, and M8 and M9 over the west band. Elsewhere the
# gaps above keep them clear, and the switched M5 straps cross the horizontal
# bands, where their VSS straps serve the always-on rows too. The blockages
# stop half a row short of horizontal edges, so the switched straps still
# reach the VSS rail on the boundary.
#
# M7 carries short straps under the M9 straps only, because M6 and M8 run in
# the same direction.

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
  if {$region eq "AON_NOTCH_V"} {
    set layers {M5 M6 M7}
  } elseif {$region eq "AON_WEST"} {
    set layers {M5 M6 M7 M8 M9}
  }
  foreach layer $layers {
    lappend blocked [create_obstruction -layer $layer -region [list \
      [expr {$x0 - $keep_out}] [expr {$y0 + $half_row}] \
      [expr {$x1 + $keep_out}] [expr {$y1 - $half_row}]]]
  }
}

define_pdn_grid -name switched -voltage_domains CORE -pins M9
add_pdn_stripe -grid switched -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid switched -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid switched -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 \
  -nets {VDD_SW VSS}
add_pdn_stripe -grid switched -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 \
  -nets {VDD_SW VSS}
add_pdn_stripe -grid switched -layer M7 -width 0.544 -pitch $mesh_pitch -offset $m9_offset \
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

foreach obstruction $blocked {
  odb::dbObstruction_destroy $obstruction
}

# Always-on straps across the switched core
#
# pdngen drops straps that nothing joins yet and cuts new ones where they
# cross other nets' wires, so these three are drawn as wires here and the
# always-on grids below join them through vias. The vertical band's rails
# draw through its M5 straps from the horizontal band's strap, and the M9
# strap along it is joined to that strap only.

set vdd_aon [$block findNet VDD_AON]
set aon_wire [odb::dbSWire_create $vdd_aon ROUTED]
proc aon_strap {layer x0 y0 x1 y1} {
  odb::dbSBox_create $::aon_wire [[ord::get_db_tech] findLayer $layer] \
    [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
    [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}] STRIPE
}
set half_mesh [expr {$mesh_width / 2}]
foreach y [list $south_strap_y $notch_h_strap_y] {
  aon_strap M8 $west_x0 [expr {$y - $half_mesh}] $notch_h_x1 [expr {$y + $half_mesh}]
}
aon_strap M9 [expr {$notch_v_strap_x - 0.4}] [expr {$notch_h_strap_y - $half_mesh}] \
  [expr {$notch_v_strap_x + 0.4}] $notch_v_y1

# Always-on grids
#
# Built second, on the wires that are there. The west band has a mesh of its
# own under its bumps. The bands have rails and M5 straps, half a pitch from
# the switched M5 straps that cross them, and meet the three always-on straps
# through vias. Where a grid's own strap lies on one of them, the two merge.

pdngen -reset
set_voltage_domain -name CORE -power VDD_SW -ground VSS
foreach region $aon_regions {
  set_voltage_domain -name $region -region $region -power VDD_AON -ground VSS
}
define_pdn_grid -existing

proc m5_offset {region_x0} {
  set offset [expr {fmod(3.0 - ($region_x0 - $::core_x0), 5.4)}]
  return [expr {$offset < 0 ? $offset + 5.4 : $offset}]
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
add_pdn_stripe -grid AON_WEST -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid AON_WEST -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid AON_WEST -layer M7 -width 0.544 -pitch 100 \
  -offset [expr {$west_width / 2}] -nets VDD_AON
add_pdn_stripe -grid AON_WEST -layer M8 -width $mesh_width -pitch $mesh_pitch -offset 4.0 \
  -nets VDD_AON
foreach y [list $south_strap_y $notch_h_strap_y] {
  add_pdn_stripe -grid AON_WEST -layer M8 -width $mesh_width -pitch 1000 -number_of_straps 1 \
    -offset [expr {$y - $west_y0}] -nets VDD_AON
}
add_pdn_stripe -grid AON_WEST -layer M9 -width $west_mesh -pitch 100 \
  -offset [expr {$west_width / 2}] -nets VDD_AON
add_pdn_connect -grid AON_WEST -layers {M5 M6}
add_pdn_connect -grid AON_WEST -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid AON_WEST -layers {M7 M8}
add_pdn_connect -grid AON_WEST -layers {M8 M9} -cut_pitch 0.114

foreach {region x0} [list AON_SOUTH $south_x0 AON_NOTCH_H $notch_h_x0] {
  add_pdn_stripe -grid $region -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
    -offset [m5_offset $x0] -starts_with POWER
  add_pdn_connect -grid $region -layers {M5 M8}
}

add_pdn_stripe -grid AON_NOTCH_V -layer M5 -width 0.12 -pitch 100 -offset 0.5 -nets VDD_AON
add_pdn_stripe -grid AON_NOTCH_V -layer M5 -width 0.12 -pitch 100 -offset 1.5 -nets VSS
add_pdn_connect -grid AON_NOTCH_V -layers {M5 M8}
pdngen

# Vias of the vertical notch band's M9 strap
#
# pdngen would not join this strap, so its vias to the horizontal band's M8
# strap are placed here as an array of the technology's single-cut vias, at
# the cut pitch that sign-off needs.

proc via_array {via x0 y0 x1 y1 pitch} {
  set tech_via [[ord::get_db_tech] findVia $via]
  set margin 0.06
  set columns [expr {max(1, int(($x1 - $x0 - 2 * $margin) / $pitch) + 1)}]
  set rows [expr {max(1, int(($y1 - $y0 - 2 * $margin) / $pitch) + 1)}]
  set x_start [expr {($x0 + $x1 - ($columns - 1) * $pitch) / 2}]
  set y_start [expr {($y0 + $y1 - ($rows - 1) * $pitch) / 2}]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      odb::dbSBox_create $::aon_wire $tech_via \
        [expr {round(($x_start + $column * $pitch) * $::dbu)}] \
        [expr {round(($y_start + $row * $pitch) * $::dbu)}] STRIPE
    }
  }
}

via_array VIA89 [expr {$notch_v_strap_x - 0.4}] [expr {$notch_h_strap_y - $half_mesh}] \
  [expr {$notch_v_strap_x + 0.4}] [expr {$notch_h_strap_y + $half_mesh}] 0.114

# Checks: every net joined, and every cell on a supply

connect_supplies
foreach net {VDD_SW VDD_AON VSS} {
  check_power_grid -net $net -dont_require_terminals -error_file $::env(STAGE_REPORTS)/pdn_$net.rpt
}

# Bumps
#
# The array has a 50 um pitch. Its west column stands over the west band and
# feeds VDD_AON; the rest alternate VDD_SW and VSS, and none stands over the
# notch. Each bump feeds the M9 straps of its net under its 16 um pad, and
# those points are written as sign-off's power sources.

set bump_pitch 50.0
set pad_half 8.0
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set bump_rows [expr {int($die_height / $bump_pitch)}]
set bump_y0 [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]
set bump_x0 [expr {($west_x0 + $west_x1) / 2}]

proc m9_straps {net y} {
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M9" \
        && [um [$sbox yMin]] <= $y && [um [$sbox yMax]] >= $y} {
        lappend straps [expr {([um [$sbox xMin]] + [um [$sbox xMax]]) / 2}]
      }
    }
  }
  return [lsort -real -unique $straps]
}

array set sources {VDD_SW {} VDD_AON {} VSS {}}
array set bumps {VDD_SW 0 VDD_AON 0 VSS 0}
for {set column 0} {$bump_x0 + $column * $bump_pitch < $die_width} {incr column} {
  set x [expr {$bump_x0 + $column * $bump_pitch}]
  for {set row 0} {$row < $bump_rows} {incr row} {
    set y [expr {$bump_y0 + $row * $bump_pitch}]
    if {$x > $notch_h_x0 && $y > $notch_h_y1} {
      continue
    }
    if {$column == 0} {
      set net VDD_AON
    } elseif {($column + $row) % 2 == 0} {
      set net VDD_SW
    } else {
      set net VSS
    }
    set straps [m9_straps $net $y]
    set under [lmap strap $straps {
      if {abs($strap - $x) > $pad_half} continue
      set strap
    }]
    if {[llength $under] == 0} {
      error [format "pdn: no %s strap under the bump at %.1f %.1f" $net $x $y]
    }
    foreach strap $under {
      lappend sources($net) [list $strap $y]
    }
    incr bumps($net)
  }
}
if {$bumps(VDD_AON) < 2} {
  error "pdn: $bumps(VDD_AON) VDD_AON bumps, at least two are needed"
}

set fragment [open $::env(STAGE_REPORTS)/power_sources.toml w]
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
