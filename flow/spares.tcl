# Spare-cell islands for metal-only ECOs, added once the chains are stitched

source flow/settings.tcl
source flow/supplies.tcl
load_design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(STAGE_REPORTS)

# Island contents
# Each cell is given with the tie that holds its inputs. The inputs are split
# between the two ties so that neither drives much more than ten pins, and an
# ECO finds both constants in the island.
set island_cells {
  nand2_0 NAND2x1_ASAP7_75t_L  low
  nand2_1 NAND2x1_ASAP7_75t_L  low
  nor2_0  NOR2x1_ASAP7_75t_L   low
  nor2_1  NOR2x1_ASAP7_75t_L   low
  inv_0   INVx2_ASAP7_75t_L    low
  inv_1   INVx2_ASAP7_75t_L    low
  buf     BUFx2_ASAP7_75t_L    high
  ao22    AO22x1_ASAP7_75t_L   high
  oa21    OA21x2_ASAP7_75t_L   high
  ao21    AO21x1_ASAP7_75t_L   high
  flop    DFFHQNx1_ASAP7_75t_L low
  tielo   TIELOx1_ASAP7_75t_L  -
  tiehi   TIEHIx1_ASAP7_75t_L  -
}
# Islands of the west band hold two more flip-flops each, on one tie each.
# fabric_clk's leaves lie in that band, and release 1.2's time-out used the
# one flop of each of its six islands, so at least twelve always-on flops
# are left within the tree's reach.
set west_region [dict get [lindex [layout_regions west] 0] name]
set region_cells [dict create $west_region {
  flop_1  DFFHQNx1_ASAP7_75t_L low
  flop_2  DFFHQNx1_ASAP7_75t_L high
}]
proc cells_of {region} {
  global island_cells region_cells
  if {[dict exists $region_cells $region]} {
    return [concat $island_cells [dict get $region_cells $region]]
  }
  return $island_cells
}

foreach {cell master tie} [cells_of $west_region] {
  if {[$db findMaster $master] eq "NULL"} {
    error "spares: no master $master"
  }
}

# Free sites by row
# A row's free spans are its sites less fixed cells, the macros and their
# halos (where the floorplan cut the rows) and every blockage, soft ones
# included. Each placed island is taken out as well.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set levels [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend levels [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [lindex [$row getOrigin] 0]]
}
set level_ys [lsort -integer [dict keys $levels]]

proc take {y0 y1 x0 x1} {
  global taken row_height level_ys
  set first [lindex $level_ys 0]
  for {set y [expr {$first + max(0, ($y0 - $first) / $row_height) * $row_height}]} {$y < $y1} {incr y $row_height} {
    if {$y + $row_height > $y0} {
      dict lappend taken $y [list $x0 $x1]
    }
  }
}

set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    set box [$inst getBBox]
    take [$box yMin] [$box yMax] [$box xMin] [$box xMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  take [$box yMin] [$box yMax] [$box xMin] [$box xMax]
}

# Free spans of one row level within x0 to x1, each {from to}
proc free_spans {y x0 x1} {
  global levels taken
  if {![dict exists $levels $y]} {
    return {}
  }
  set spans {}
  foreach segment [dict get $levels $y] {
    lassign $segment from to
    set from [expr {max($from, $x0)}]
    set to [expr {min($to, $x1)}]
    if {$to > $from} {
      lappend spans [list $from $to]
    }
  }
  if {[dict exists $taken $y]} {
    foreach cut [dict get $taken $y] {
      lassign $cut cut0 cut1
      set left {}
      foreach span $spans {
        lassign $span from to
        if {$cut1 <= $from || $cut0 >= $to} {
          lappend left $span
          continue
        }
        if {$cut0 > $from} {
          lappend left [list $from $cut0]
        }
        if {$cut1 < $to} {
          lappend left [list $cut1 $to]
        }
      }
      set spans $left
    }
  }
  return $spans
}

proc common_spans {a b} {
  set spans {}
  foreach one $a {
    foreach two $b {
      set from [expr {max([lindex $one 0], [lindex $two 0])}]
      set to [expr {min([lindex $one 1], [lindex $two 1])}]
      if {$to > $from} {
        lappend spans [list $from $to]
      }
    }
  }
  return $spans
}

# Cells of an island in rows of about equal width, widest cell first
proc pack {rows cells_list} {
  global db
  set loads {}
  for {set index 0} {$index < $rows} {incr index} {
    lappend loads 0
    set members($index) {}
  }
  set cells {}
  foreach {cell master tie} $cells_list {
    lappend cells [list $cell [[$db findMaster $master] getWidth]]
  }
  foreach entry [lsort -integer -decreasing -index 1 $cells] {
    set least 0
    for {set index 1} {$index < $rows} {incr index} {
      if {[lindex $loads $index] < [lindex $loads $least]} {
        set least $index
      }
    }
    lappend members($least) [lindex $entry 0]
    lset loads $least [expr {[lindex $loads $least] + [lindex $entry 1]}]
  }
  list [tcl::mathfunc::max {*}$loads] [lmap index [lsort -integer [array names members]] {set members($index)}]
}

# Nearest spot to a target where every row of the island has room, within
# the allowed box and the limit
proc find_spot {target_x target_y rows width box limit} {
  global level_ys row_height site_width levels
  lassign $box bx0 by0 bx1 by1
  foreach reach [list [expr {min($limit, 20 * $row_height)}] $limit] {
    set best {}
    foreach y $level_ys {
      set top [expr {$y + $rows * $row_height}]
      if {$y < $by0 || $top > $by1 || abs($y + $rows * $row_height / 2 - $target_y) > $reach} continue
      set spans [free_spans $y $bx0 $bx1]
      for {set level 1} {$level < $rows && [llength $spans] > 0} {incr level} {
        set spans [common_spans $spans [free_spans [expr {$y + $level * $row_height}] $bx0 $bx1]]
      }
      set origin [lindex [dict get $levels $y] 0 3]
      foreach span $spans {
        lassign $span from to
        set from [expr {$origin + int(ceil(double($from - $origin) / $site_width)) * $site_width}]
        if {$to - $from < $width} continue
        set x [expr {min(max($target_x - $width / 2, $from), $to - $width)}]
        set x [expr {$origin + (($x - $origin) / $site_width) * $site_width}]
        if {$x < $from} {
          set x $from
        }
        set distance [expr {abs($x + $width / 2 - $target_x) + abs($y + $rows * $row_height / 2 - $target_y)}]
        if {$best eq "" || $distance < [lindex $best 2]} {
          set best [list $x $y $distance]
        }
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  return {}
}

# Islands
# The switched islands stand on a regular grid of 10 by 10 over the switched
# core. A grid point on a macro, its halo, a channel blockage or the notch
# gets no island, since no logic lies there to use it. Each west band island serves a stretch
# of the band's height, and the narrow bands get one or two each, because
# their clamps sit far from the west band.
set regions [dict create]
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  dict set regions [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}
}

proc covered {x y} {
  global blockages levels level_ys row_height
  foreach box $blockages {
    if {[inside $x $y $box]} {
      return 1
    }
  }
  set level [expr {[lindex $level_ys 0] + ($y - [lindex $level_ys 0]) / $row_height * $row_height}]
  if {![dict exists $levels $level]} {
    return 1
  }
  foreach segment [dict get $levels $level] {
    if {$x >= [lindex $segment 0] && $x < [lindex $segment 1]} {
      return 0
    }
  }
  return 1
}

set islands {}
set island_counts [concat {*}[lmap region [layout_regions] {
  list [dict get $region name] [dict get $region spare_islands] [dict get $region spare_prefix]
}]]
foreach {region count prefix} $island_counts {
  lassign [dict get $regions $region] bx0 by0 bx1 by1
  set vertical [expr {$by1 - $by0 > $bx1 - $bx0}]
  for {set index 0} {$index < $count} {incr index} {
    set share [expr {($index + 0.5) / $count}]
    if {$vertical} {
      set x [expr {($bx0 + $bx1) / 2}]
      set y [expr {round($by0 + $share * ($by1 - $by0))}]
    } else {
      set x [expr {round($bx0 + $share * ($bx1 - $bx0))}]
      set y [expr {($by0 + $by1) / 2}]
    }
    lappend islands [list $prefix$index aon $region $x $y]
  }
}

set core [$block getCoreArea]
set columns 10
set grid_rows 10
# The grid spans the switched core between the west band and the horizontal
# bands along the core's south and north edges.
set grid_x [lindex [dict get $regions $west_region] 2]
set grid_y [$core yMin]
set grid_top [$core yMax]
foreach region [layout_regions horizontal] {
  lassign [dict get $regions [dict get $region name]] x0 y0 x1 y1
  if {$y0 == [$core yMin]} {
    set grid_y [expr {max($grid_y, $y1)}]
  }
  if {$y1 == [$core yMax]} {
    set grid_top [expr {min($grid_top, $y0)}]
  }
}
set pitch_x [expr {([$core xMax] - $grid_x) / double($columns)}]
set pitch_y [expr {($grid_top - $grid_y) / double($grid_rows)}]
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round($grid_x + ($column + 0.5) * $pitch_x)}]
    set y [expr {round($grid_y + ($row + 0.5) * $pitch_y)}]
    if {![covered $x $y]} {
      lappend islands [list r${row}c${column} sw switched $x $y]
    }
  }
}
puts "spares: [llength $islands] islands"

# Cells, ties and placement
# An always-on island's cells, its ties among them, join the region's group
# by name here, since join_domains follows input nets and a tie has none.
set aon_boxes [lmap name [dict keys $regions] {dict get $regions $name}]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set failed {}
set created 0
set untouchable {}
foreach island $islands {
  lassign $island name domain region target_x target_y
  if {$region eq "switched"} {
    set box $core_box
    set group NULL
    # The always-on islands come first, and the regions are then closed to
    # the switched ones
    if {![info exists fenced]} {
      foreach aon $aon_boxes {
        take [lindex $aon 1] [lindex $aon 3] [lindex $aon 0] [lindex $aon 2]
      }
      set fenced 1
    }
  } else {
    set box [dict get $regions $region]
    set group [$block findGroup $region]
  }

  # Two rows where the region is wide enough, more in a narrow band
  set box_width [expr {[lindex $box 2] - [lindex $box 0]}]
  set rows 2
  set cells_list [cells_of $region]
  while {[lindex [pack $rows $cells_list] 0] > $box_width - 4 * $site_width && $rows < 6} {
    incr rows
  }
  lassign [pack $rows $cells_list] width members
  # A switched island must stand within half a grid pitch of its point
  set limit [expr {$region eq "switched" ? min($pitch_x, $pitch_y) / 2 : $box_width + [lindex $box 3] - [lindex $box 1]}]
  set spot [find_spot $target_x $target_y $rows $width $box $limit]
  if {$spot ne "" && [lindex $spot 2] > $limit} {
    set spot {}
  }
  if {$spot eq ""} {
    lappend failed $name
    continue
  }
  lassign $spot x y

  set prefix u_$domain.u_spare_$name
  set nets [dict create]
  foreach tie {low high} {
    dict set nets $tie [odb::dbNet_create $block $prefix.$tie]
  }
  set insts [dict create]
  foreach {cell master tie} $cells_list {
    set inst [odb::dbInst_create $block [$db findMaster $master] $prefix.$cell]
    dict set insts $cell $inst
    if {$group ne "NULL"} {
      $group addInst $inst
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      if {$tie eq "-"} {
        set value [expr {$master eq "TIELOx1_ASAP7_75t_L" ? "low" : "high"}]
        $iterm connect [dict get $nets $value]
      } elseif {[[$iterm getMTerm] getIoType] eq "INPUT"} {
        $iterm connect [dict get $nets $tie]
      }
    }
    if {![string match DFF* $master]} {
      lappend untouchable $inst
    }
    incr created
  }
  lappend untouchable {*}[dict values $nets]

  foreach line $members {
    set cell_x $x
    set orient [lindex [dict get $levels $y] 0 2]
    foreach cell $line {
      set inst [dict get $insts $cell]
      $inst setOrient $orient
      $inst setLocation $cell_x $y
      $inst setPlacementStatus PLACED
      incr cell_x [[$inst getMaster] getWidth]
    }
    take $y [expr {$y + $row_height}] $x [expr {$x + $width}]
    incr y $row_height
  }
  puts [format "spares: island %-8s %-11s %d rows at %.3f %.3f, %.1f um from its grid point" $name $region \
    $rows [expr {double($x) / $dbu}] [expr {double([lindex $spot 1]) / $dbu}] [expr {[lindex $spot 2] / double($dbu)}]]
}
if {[llength $failed] > 0} {
  error "spares: no room for islands [join $failed {, }]"
}

# Gates, ties and tie nets are kept from repair once their supplies are
# connected, since a dont_touch cell takes no new connection
connect_supplies
foreach object $untouchable {
  $object setDoNotTouch 1
}

# Domains
# Each spare must stand in its island's region, the switched ones outside
# every always-on region, with the supply of that domain.
set faults {}
foreach inst [spare_cells] {
  set name [$inst getName]
  set box [$inst getBBox]
  set aon [string match u_aon.* $name]
  set group [$inst getGroup]
  set supply [spare_supply $inst]
  if {$aon && ($group eq "NULL" || $supply ne "VDD_AON")} {
    lappend faults "$name is in [spare_region $inst] on $supply"
  }
  if {!$aon && ($group ne "NULL" || $supply ne "VDD_SW")} {
    lappend faults "$name is in [spare_region $inst] on $supply"
  }
  foreach region [dict keys $regions] {
    lassign [dict get $regions $region] rx0 ry0 rx1 ry1
    set overlaps [expr {[$box xMin] < $rx1 && [$box xMax] > $rx0 && [$box yMin] < $ry1 && [$box yMax] > $ry0}]
    set within [expr {[$box xMin] >= $rx0 && [$box xMax] <= $rx1 && [$box yMin] >= $ry0 && [$box yMax] <= $ry1}]
    if {!$aon && $overlaps} {
      lappend faults "$name overlaps $region"
    }
    if {$aon && $group ne "NULL" && [$group getName] eq $region && !$within} {
      lappend faults "$name lies outside $region"
    }
  }
}
if {[llength $faults] > 0} {
  error "spares: [llength $faults] cells in the wrong domain, first [join [lrange $faults 0 4] {; }]"
}

# Lists
write_spare_list $reports/spare_cells.txt
set summary [open $reports/spare_summary.txt w]
puts $summary [format "%-9s %-12s %-8s %9s %9s %6s  %s" island region supply x y cells kinds]
set count [dict create]
foreach island $islands {
  lassign $island name domain region
  set members [lmap inst [spare_cells] {
    if {[spare_island $inst] ne "u_$domain.u_spare_$name"} continue
    set inst
  }]
  set x [tcl::mathfunc::min {*}[lmap inst $members {[$inst getBBox] xMin}]]
  set y [tcl::mathfunc::min {*}[lmap inst $members {[$inst getBBox] yMin}]]
  set kinds [dict create]
  foreach inst $members {
    dict incr count [list [[$inst getMaster] getName] $domain]
    dict incr kinds [lindex [split [[$inst getMaster] getName] _] 0]
  }
  puts $summary [format "%-9s %-12s %-8s %9.3f %9.3f %6d  %s" $name $region [spare_supply [lindex $members 0]] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $members] \
    [join [lmap kind [lsort [dict keys $kinds]] {string cat $kind " " [dict get $kinds $kind]}] ", "]]
}
puts $summary ""
puts $summary [format "%-22s %8s %8s %8s" master switched aon total]
set total(sw) 0
set total(aon) 0
foreach {cell master tie} $island_cells {
  set sw [expr {[dict exists $count [list $master sw]] ? [dict get $count [list $master sw]] : 0}]
  set aon [expr {[dict exists $count [list $master aon]] ? [dict get $count [list $master aon]] : 0}]
  if {[info exists seen($master)]} continue
  set seen($master) 1
  puts $summary [format "%-22s %8d %8d %8d" $master $sw $aon [expr {$sw + $aon}]]
  incr total(sw) $sw
  incr total(aon) $aon
}
puts $summary [format "%-22s %8d %8d %8d" total $total(sw) $total(aon) [expr {$total(sw) + $total(aon)}]]
close $summary
puts "spares: $created cells in [llength $islands] islands, $total(aon) of them always-on"
check_spares

write_db $::env(STAGE_OUT)
