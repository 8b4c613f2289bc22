# Carnation-CP floorplan: L outline, always-on regions, macros, taps and pins

source [file join [file dirname [info script]] settings.tcl]

foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $lib_files {
  read_liberty $lib
}
read_verilog $::env(STAGE_IN_NETLIST)
link_design carnation_cp
foreach sdc $::env(STAGE_IN_SDC) {
  read_sdc $sdc
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc snap {value step} {
  return [expr {round(ceil($value / $step - 1e-6)) * $step}]
}

# Floorplan targets

set utilization 0.62
set site_width 0.054
set row_height 0.27
set band_rows 8
set band_height [expr {$band_rows * $row_height}]
set notch_band_width $band_height
set domain_gap $site_width
set aspect 1.1
set west_least 5.4
set core_margin 1.08

# Clamps under the pins of the state buses, the command input and the fetch requests

proc port_driver {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set band_of_port {
  {^sb[0-9]_} AON_SOUTH
  {^cmd_ready$} AON_NOTCH_H
  {^fetch_req_(valid|addr|dwords|tag)} AON_NOTCH_V
}
array set band_insts {AON_SOUTH {} AON_NOTCH_H {} AON_NOTCH_V {}}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set driver [port_driver $bterm]
  if {$driver eq "" || ![regexp {^u_aon[./]} [$driver getName]]} {
    continue
  }
  foreach {pattern band} $band_of_port {
    if {[regexp $pattern [$bterm getName]]} {
      lappend band_insts($band) $driver
    }
  }
}
foreach band [array names band_insts] {
  set band_insts($band) [lsort -unique $band_insts($band)]
  foreach inst $band_insts($band) {
    set in_band([$inst getName]) $band
  }
  puts "floorplan: [llength $band_insts($band)] clamps for $band"
}
if {[llength $band_insts(AON_SOUTH)] == 0 || [llength $band_insts(AON_NOTCH_V)] == 0} {
  error "floorplan: no clamps found on the state-bus or fetch-request outputs"
}

# Domains and units of the unnamed cells
#
# Synthesis is flat, so only registers, clamps and macros keep their module's
# name, and two thirds of the cells are named by number. An unnamed cell
# belongs to the always-on domain when it lies in the fan-in of an always-on
# cell and nothing switched drives its cone; the data side of each clamp is
# switched and stays so. An always-on cell whose loads are all in one band
# goes to that band. Every other unnamed cell takes the unit that most of its
# neighbours belong to, over nets of 40 pins or fewer, so that each region is
# sized for the logic that is placed in it.

set fanout_limit 40
foreach net [$block getNets] {
  set iterms [$net getITerms]
  set driver ""
  foreach iterm $iterms {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    }
  }
  set driver_of([$net getName]) $driver
  if {[llength $iterms] <= $fanout_limit} {
    set pins_of([$net getName]) [lmap iterm $iterms {[$iterm getInst] getName}]
  }
}

proc named {name} {
  return [regexp {^u_(aon|sw)[./]} $name]
}

proc drivers {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && $::driver_of([$net getName]) ne ""} {
      lappend found $::driver_of([$net getName])
    }
  }
  return $found
}

# A cone is always-on when none of its drivers, back to the named cells and
# the ports, is switched.
proc aon_cone {name} {
  if {[info exists ::cone($name)]} {
    return $::cone($name)
  }
  if {[named $name]} {
    return [regexp {^u_aon[./]} $name]
  }
  set ::cone($name) 1
  foreach driver [drivers [$::block findInst $name]] {
    if {![aon_cone $driver]} {
      set ::cone($name) 0
      break
    }
  }
  return $::cone($name)
}

set aon_extra 0
set mixed 0
set pending {}
foreach inst [$block getInsts] {
  if {[regexp {^u_aon[./]} [$inst getName]]} {
    lappend pending [$inst getName]
  }
}

# Gates between an always-on register and an output port (the inverters of
# ahb_irq and pwr_wake_req, the OR of pwr_sw_rst_n) lie in no always-on
# cell's fan-in, so the walk starts at the output ports' drivers too.
foreach bterm [$block getBTerms] {
  set driver [expr {[$bterm getIoType] eq "OUTPUT" ? [port_driver $bterm] : ""}]
  if {$driver eq ""} continue
  set name [$driver getName]
  if {![named $name] && ![info exists aon_cell($name)] && [aon_cone $name]} {
    set aon_cell($name) 1
    incr aon_extra
    lappend pending $name
  }
}

while {[llength $pending] > 0} {
  set name [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach driver [drivers [$block findInst $name]] {
    if {[named $driver] || [info exists aon_cell($driver)]} {
      continue
    }
    if {[aon_cone $driver]} {
      set aon_cell($driver) 1
      incr aon_extra
      lappend pending $driver
    } elseif {![regexp {^u_aon[./]u_iso[./]} $name]} {
      incr mixed
    }
  }
}
puts "floorplan: $aon_extra unnamed cells join the always-on domain, $mixed switched drivers of always-on logic"

foreach name [array names aon_cell] {
  set bands {}
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
    foreach load [$net getITerms] {
      set load_name [[$load getInst] getName]
      if {$load_name eq $name} continue
      lappend bands [expr {[info exists in_band($load_name)] ? $in_band($load_name) : "AON_WEST"}]
    }
  }
  set bands [lsort -unique $bands]
  if {[llength $bands] == 1 && [lindex $bands 0] ne "AON_WEST"} {
    set in_band($name) [lindex $bands 0]
  }
}

# Port clamps' enable
# The enable register drives all 562 port clamps through one gate and a
# buffer tree. Fenced in the west band with the rest of the sequencer, its
# tree spanned the whole south edge and was the worst path of the 1.2 GHz
# grade (R32, R33). The register and the cells of its tree that feed clamps
# in more than one band stand in the south band, which holds 480 of them.
set enable {}
foreach inst [$block getInsts] {
  if {[regexp {^u_aon[./]u_power[./]iso_port_q} [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend enable [$inst getName]
  }
}
if {[llength $enable] != 1} {
  error "floorplan: [llength $enable] registers match the port clamps' enable"
}
set scan_mode_net [[$block findBTerm scan_mode] getNet]
proc enable_cone_cell {inst} {
  if {[[$inst getMaster] isSequential] || [regexp {^u_aon[./]u_iso[./]} [$inst getName]]} {
    return 0
  }
  if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq $::scan_mode_net} {
      return 1
    }
  }
  return 0
}
proc feeds_clamp {inst depth} {
  if {$depth > 12} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set next [$load getInst]
      if {$next eq $inst} continue
      if {[regexp {^u_aon[./]u_iso[./]u_clamp_(cmd|fetch|sb)} [$next getName]]} {
        return 1
      }
      if {[enable_cone_cell $next] && [feeds_clamp $next [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}
set enable_inst [$block findInst [lindex $enable 0]]
set in_band([$enable_inst getName]) AON_SOUTH
set cone_moved 0
set frontier [list $enable_inst]
set seen [dict create]
while {[llength $frontier]} {
  set inst [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set next [$load getInst]
      set name [$next getName]
      if {[dict exists $seen $name] || ![enable_cone_cell $next] || ![feeds_clamp $next 0]} continue
      dict set seen $name 1
      lappend frontier $next
      if {![info exists in_band($name)]} {
        set in_band($name) AON_SOUTH
        incr cone_moved
      }
    }
  }
}
puts "floorplan: port clamps' enable and $cone_moved cells of its tree in AON_SOUTH"

proc named_class {name} {
  if {[info exists ::in_band($name)]} {
    return band
  }
  if {[regexp {^u_aon[./]} $name] || [info exists ::aon_cell($name)]} {
    return aon
  }
  if {[regexp {^u_sw[./]u_queue} $name]} {
    return queues
  }
  if {[regexp {^u_sw[./]u_shadow[./]} $name]} {
    return shadow
  }
  if {[regexp {^u_sw[./]u_(engine|events|bridge|fetch)[./]} $name]} {
    return engine
  }
  if {[regexp {^u_sw[./]} $name]} {
    return stream
  }
  return ""
}

set unlabelled {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set unit($name) [named_class $name]
  if {$unit($name) eq ""} {
    set neighbours {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [info exists pins_of([$net getName])]} {
        lappend neighbours {*}$pins_of([$net getName])
      }
    }
    set neighbours_of($name) $neighbours
    lappend unlabelled $name
  }
}
for {set round 0} {$round < 100 && [llength $unlabelled] > 0} {incr round} {
  set labels {}
  set left {}
  foreach name $unlabelled {
    array unset votes
    foreach neighbour $neighbours_of($name) {
      set label $unit($neighbour)
      if {$label ne "" && $label ne "band" && $label ne "aon"} {
        incr votes($label)
      }
    }
    if {[array size votes] == 0} {
      lappend left $name
      continue
    }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing [array get votes]] 0]
    lappend labels $name $best
  }
  if {[llength $labels] == 0} {
    break
  }
  foreach {name label} $labels {
    set unit($name) $label
  }
  set unlabelled $left
}
foreach name $unlabelled {
  set unit($name) stream
}
puts "floorplan: unnamed cells assigned to units in $round rounds, [llength $unlabelled] left to the stream region"

# Area of each region's contents

foreach class {band aon queues shadow engine stream} {
  set area($class) 0.0
  set macro_area($class) 0.0
}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set inst_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set class $unit([$inst getName])
  set area($class) [expr {$area($class) + $inst_area}]
  if {[$master isBlock]} {
    set macro_area($class) [expr {$macro_area($class) + $inst_area}]
    lappend macros $inst
  }
}
set total_area 0.0
foreach class [array names area] {
  set total_area [expr {$total_area + $area($class)}]
  puts [format "floorplan: %-7s %9.1f um2 (macros %8.1f)" $class $area($class) $macro_area($class)]
}

# Outline from the area sums
#
# The aspect ratio of the bounding box is fixed, and the notch's lower edge is
# at half height. The west band keeps at least 5.4 um, room for a grid and a
# clock tree of its own. For a given utilization of the switched regions, the
# west band, the queue band and the notch's west edge are solved so that the
# always-on band, the queue band and the west half each hold their contents
# at it, and the core height is then found by bisection so that the
# south-east quarter does too. The always-on regions are nearly empty, so the
# switched regions run somewhat above the target while the whole L holds it,
# and their common utilization is found by a second bisection.

proc outline {height u} {
  upvar #0 area area band_height hb notch_band_width wv domain_gap gap aspect aspect
  set width [expr {$aspect * $height}]
  set west [expr {max($::west_least, $area(aon) / ($u * $height))}]
  set queue [expr {$area(queues) / ($u * ($width - $west - $gap))}]
  set queue_top [expr {$hb + $queue}]
  set notch_y [expr {$height / 2.0}]
  set notch_x [expr {$west + $gap + (($area(shadow) + $area(engine)) / $u \
    + ($wv + $gap) * ($height - $notch_y + $hb)) / ($height - $queue_top)}]
  set south_east [expr {($width - $notch_x) * ($notch_y - $hb - $queue_top)}]
  return [list $width $west $queue_top $notch_x $notch_y \
    [expr {$south_east - $area(stream) / $u}]]
}

proc core_height {u} {
  set low 40.0
  set high 2000.0
  for {set step 0} {$step < 60} {incr step} {
    set middle [expr {($low + $high) / 2.0}]
    if {[lindex [outline $middle $u] end] < 0} {
      set low $middle
    } else {
      set high $middle
    }
  }
  return $high
}

proc l_utilization {u} {
  set height [core_height $u]
  lassign [outline $height $u] width west queue_top notch_x notch_y
  set l_area [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]
  return [expr {$::total_area / $l_area}]
}

set low $utilization
set high 0.9
for {set step 0} {$step < 40} {incr step} {
  set switched_utilization [expr {($low + $high) / 2.0}]
  if {[l_utilization $switched_utilization] < $utilization} {
    set low $switched_utilization
  } else {
    set high $switched_utilization
  }
}
set switched_utilization $high
set core_height [core_height $switched_utilization]
lassign [outline $core_height $switched_utilization] core_width west_width queue_top notch_x notch_y
puts [format "floorplan: switched regions sized at %.1f%% for the L at %.1f%%" \
  [expr {100.0 * $switched_utilization}] [expr {100.0 * $utilization}]]

set pair_height [expr {2 * $row_height}]
set core_height [snap $core_height $pair_height]
set core_width [snap $core_width $site_width]
set west_width [snap $west_width $site_width]
set queue_top [snap $queue_top $row_height]
set notch_x [snap $notch_x $site_width]
set notch_y [snap $notch_y $pair_height]
puts [format "floorplan: the present netlist would give a core of %.3f x %.3f um, notch corner %.3f %.3f" \
  $core_width $core_height $notch_x $notch_y]

# The outline was fixed at RTL freeze, and every release keeps it with the
# regions, the pins and their order and the grid, so that chip integration
# sees the same abstract. The solve above serves as a report for the present
# netlist, and the stage stops if the fixed outline leaves a region over 70%.
set fixed_outline {
  core_width  202.014
  core_height 184.140
  west_width  5.400
  queue_top   44.280
  notch_x     138.510
  notch_y     92.340
}
dict for {name value} $fixed_outline {
  set $name $value
}
if {$notch_x >= $core_width - 10 || $notch_y - $band_height <= $queue_top} {
  error "floorplan: no room for the south-east quarter"
}

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" \
  $die_width $die_height $core_width $core_height]
puts [format "floorplan: notch corner %.3f %.3f, west band %.3f um, queue band top %.3f um" \
  $notch_x $notch_y $west_width $queue_top]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Core coordinates from here on are shifted by the margin into die coordinates

proc die_box {x0 y0 x1 y1} {
  set m $::core_margin
  return [list [expr {$x0 + $m}] [expr {$y0 + $m}] [expr {$x1 + $m}] [expr {$y1 + $m}]]
}

set aon_boxes [dict create \
  AON_WEST [list 0 0 $west_width $core_height] \
  AON_SOUTH [list $west_width 0 $core_width $band_height] \
  AON_NOTCH_H [list $notch_x [expr {$notch_y - $band_height}] $core_width $notch_y] \
  AON_NOTCH_V [list [expr {$notch_x - $notch_band_width}] [expr {$notch_y - $band_height}] \
    $notch_x $core_height]]

# Rows
#
# The switched rows stop one site short of each vertical domain boundary, and
# every horizontal boundary lies on an even row edge, where cells share the
# VSS rail, so the two VDD rails never touch.

set site_master [[lindex [$block getRows] 0] getSite]
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
set notch_band_bottom [expr {$notch_y - $band_height}]
set switched_west [expr {$west_width + $domain_gap}]
set switched_east_high [expr {$notch_x - $notch_band_width - $domain_gap}]

proc add_row {name index x0 x1} {
  if {$x1 - $x0 < $::site_width} {
    return
  }
  set y [expr {$::core_margin + $index * $::row_height}]
  set orient [expr {$index % 2 == 0 ? "R0" : "MX"}]
  set sites [expr {int(round(($x1 - $x0) / $::site_width))}]
  odb::dbRow_create $::block ${name}_$index $::site_master \
    [dbu [expr {$::core_margin + $x0}]] [dbu $y] $orient HORIZONTAL $sites [dbu $::site_width]
}

set row_count [expr {int(round($core_height / $row_height))}]
for {set index 0} {$index < $row_count} {incr index} {
  set y [expr {$index * $row_height + 1e-6}]
  if {$y < $band_height} {
    add_row ROW_AON $index 0 $core_width
  } elseif {$y < $notch_band_bottom} {
    add_row ROW_AON $index 0 $west_width
    add_row ROW_SW $index $switched_west $core_width
  } elseif {$y < $notch_y} {
    add_row ROW_AON $index 0 $west_width
    add_row ROW_SW $index $switched_west $switched_east_high
    add_row ROW_AON_NOTCH $index [expr {$notch_x - $notch_band_width}] $core_width
  } else {
    add_row ROW_AON $index 0 $west_width
    add_row ROW_SW $index $switched_west $switched_east_high
    add_row ROW_AON_NOTCH $index [expr {$notch_x - $notch_band_width}] $notch_x
  }
}

# Always-on regions
#
# Each band is a fence of one box, which the power grid also takes as a
# voltage domain. The state-bus and notch clamps go to their bands, and the
# rest of u_aon to the west band.

dict for {name box} $aon_boxes {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  lassign [die_box {*}$box] x0 y0 x1 y1
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set group($name) [odb::dbGroup_create $region $name]
}
set aon_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists in_band($name)]} {
    $group($in_band($name)) addInst $inst
    incr aon_count
  } elseif {[regexp {^u_aon[./]} $name] || [info exists aon_cell($name)]} {
    $group(AON_WEST) addInst $inst
    incr aon_count
  }
}
puts "floorplan: $aon_count always-on cells fenced"

# Notch for the fetch unit

set notch [list [expr {$core_margin + $notch_x}] [expr {$core_margin + $notch_y}] \
  $die_width $die_height]
create_blockage -region $notch

# The routing layers are blocked from 0.1 um inside the notch, so the rails
# and supply straps on its edges stay whole.
lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
set routing_notch [list [expr {$notch_x0 + 0.1}] [expr {$notch_y0 + 0.1}] $notch_x1 $notch_y1]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    create_obstruction -region $routing_notch -layer [$layer getName]
  }
}

# Macros
#
# Pins of every SRAM lie on its left edge (M4), so a bank is placed R0 with
# its pins to the west or MY with them to the east, and two banks face each
# other across a channel. The channel leaves room for five hold buffers on
# each input at half density.

set hold_buffer_area [expr {0.216 * $row_height}]
set halo_x 0.54
set halo_y 0.54

proc macros_of {unit master_name} {
  set found {}
  foreach inst $::macros {
    if {[regexp "^u_sw\[./\]$unit\[./\]" [$inst getName]] \
      && [[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc channel_width {master} {
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  set height [um [$master getHeight]]
  set needed [expr {2 * $inputs * 5 * $::hold_buffer_area / (0.5 * $height) + 2 * $::halo_x}]
  return [snap [expr {max(4.0, $needed)}] $::site_width]
}

set soft_blockages {}

# The macros' pins are 24 nm squares on M4 along one vertical edge, with
# centres 12 nm above a multiple of 48 nm, and the M4 and M5 tracks are 48 nm
# apart at a 12 nm offset. The router reaches the pins only when they lie on
# M4 tracks, so each group's origin moves down to a multiple of 48 nm. With an
# M5 track at an R0 macro's pin inner edge, the router drops its via there and
# the via's M4 enclosure breaks the end-of-line rule against the macro's own
# supply straps 24 nm further in (seen on the scratch register files), so the
# group also moves left until the R0 pins' outer edge sits 20 nm to the right
# of a track. Pairs are widened to a whole number of pitches, so one shift
# serves the whole group and neighbouring pairs keep abutting exactly.
proc place_pairs {insts x y rows} {
  set pitch 48
  set master [[lindex $insts 0] getMaster]
  set width [um [$master getWidth]]
  set height [um [$master getHeight]]
  set channel [channel_width $master]
  set pair_nm [expr {round((2 * $width + $channel) * 1000)}]
  set channel [expr {$channel + (($pitch - ($pair_nm % $pitch)) % $pitch) / 1000.0}]
  set pair_width [expr {2 * $width + $channel}]

  # Stacked macros keep four pitches apart: abutting, the wire to a lower
  # bank's top pin was too close to the upper bank's obstruction
  set stack_gap [expr {4 * $pitch / 1000.0}]

  set origin_x [expr {round(($::core_margin + $x) * 1000)}]
  set origin_y [expr {round(($::core_margin + $y) * 1000)}]
  set first_r0 [expr {$origin_x + round(($width + $channel) * 1000)}]
  set shift_x [expr {($first_r0 - 32) % $pitch}]
  set shift_y [expr {$origin_y % $pitch}]
  set origin_x [expr {($origin_x - $shift_x) / 1000.0}]
  set origin_y [expr {($origin_y - $shift_y) / 1000.0}]

  set index 0
  foreach inst $insts {
    set left [expr {($index / (2 * $rows)) * $pair_width}]
    set bottom [expr {(($index / 2) % $rows) * ($height + $stack_gap)}]
    if {$index % 2 == 0} {
      set orient MY
      lappend ::soft_blockages [list [expr {$x + $left + $width}] [expr {$y + $bottom}] \
        [expr {$x + $left + $width + $channel}] [expr {$y + $bottom + $height}]]
    } else {
      set orient R0
      set left [expr {$left + $width + $channel}]
    }
    place_macro -macro_name [$inst getName] -orientation $orient -exact \
      -location [list [format %.3f [expr {$origin_x + $left}]] [format %.3f [expr {$origin_y + $bottom}]]]
    $inst setPlacementStatus FIRM
    incr index
  }
  set pairs [expr {($index + 2 * $rows - 1) / (2 * $rows)}]
  # One pitch more, since the next group's own shift may move it left
  return [list [expr {$pairs * $pair_width + $pitch / 1000.0}] [expr {$rows * ($height + $stack_gap)}]]
}

proc require {insts count what} {
  if {[llength $insts] != $count} {
    error "floorplan: found [llength $insts] $what macros, expected $count"
  }
  return $insts
}

set shadow [require [macros_of u_shadow fakeram7_256x32] 16 shadow]
set firmware [require [macros_of u_engine fakeram_256x64] 4 firmware]
set scratch [require [macros_of u_engine fakeregfile_128x64] 2 scratch]
set stream [require [macros_of u_stream fakeregfile_128x64] 2 "stream buffer"]

# Shadow: four facing pairs, two banks high, on the queue band
set shadow_x [expr {$switched_west + $halo_x}]
set shadow_y [expr {$queue_top + $halo_y}]
lassign [place_pairs $shadow $shadow_x $shadow_y 2] shadow_width shadow_height
set shadow_top [expr {$shadow_y + $shadow_height}]

# Engine: firmware in a row along the north edge, scratch at its east end,
# beside it where the row has room and under it otherwise
set firmware_height [um [[[lindex $firmware 0] getMaster] getHeight]]
set scratch_height [um [[[lindex $scratch 0] getMaster] getHeight]]
set firmware_bottom [expr {$core_height - $firmware_height}]
lassign [place_pairs $firmware $shadow_x $firmware_bottom 1] firmware_width
set scratch_width [expr {2 * [um [[[lindex $scratch 0] getMaster] getWidth]] \
  + [channel_width [[lindex $scratch 0] getMaster]]}]
set engine_limit [expr {$switched_east_high - $halo_x}]
if {$shadow_x + $firmware_width + $scratch_width <= $engine_limit} {
  place_pairs $scratch [expr {$shadow_x + $firmware_width}] \
    [expr {$core_height - $scratch_height}] 1
  set engine_bottom $firmware_bottom
} else {
  set engine_bottom [expr {$firmware_bottom - 2 * $halo_y - $scratch_height}]
  place_pairs $scratch [expr {$shadow_x + $firmware_width - $scratch_width}] $engine_bottom 1
}
if {$shadow_x + $firmware_width > $engine_limit} {
  error [format "floorplan: firmware macros reach %.2f um, past the notch band at %.2f um" \
    [expr {$shadow_x + $firmware_width}] $engine_limit]
}
if {$engine_bottom - $halo_y < $shadow_top + 4} {
  error "floorplan: no room for the engine's logic between its macros and the shadow"
}

# Stream buffer: one facing pair under the command pins, at the elbow
set stream_height [um [[[lindex $stream 0] getMaster] getHeight]]
place_pairs $stream $notch_x [expr {$notch_band_bottom - $halo_y - $stream_height}] 1

foreach box $soft_blockages {
  create_blockage -region [die_box {*}$box] -soft
}

# Taps
#
# Rows are cut around every macro with its halo, and the short rows in the
# channels get taps of their own.

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Starting utilization by region

proc box_area {x0 y0 x1 y1} {
  return [expr {($x1 - $x0) * ($y1 - $y0)}]
}
set region_area(aon) [box_area 0 0 $west_width $core_height]
set region_area(bands) [expr {[box_area {*}[dict get $aon_boxes AON_SOUTH]] \
  + [box_area {*}[dict get $aon_boxes AON_NOTCH_H]] + [box_area {*}[dict get $aon_boxes AON_NOTCH_V]]}]
set region_area(queues) [box_area $switched_west $band_height $core_width $queue_top]
set region_area(west) [expr {[box_area $switched_west $queue_top $notch_x $core_height] \
  - [box_area $switched_east_high $notch_band_bottom $notch_x $core_height]}]
set region_area(stream) [box_area $notch_x $queue_top $core_width $notch_band_bottom]
set region_area(L) [expr {$core_width * $core_height - ($core_width - $notch_x) * ($core_height - $notch_y)}]
set contents(aon) $area(aon)
set contents(bands) $area(band)
set contents(queues) $area(queues)
set contents(west) [expr {$area(shadow) + $area(engine)}]
set contents(stream) $area(stream)
set contents(L) $total_area
foreach region {aon bands queues west stream L} {
  puts [format "floorplan: region %-6s %9.1f um2 of %9.1f um2, %5.1f%%" $region \
    $contents($region) $region_area($region) [expr {100.0 * $contents($region) / $region_area($region)}]]
  if {$contents($region) > 0.70 * $region_area($region)} {
    error "floorplan: region $region over 70% in the fixed outline"
  }
}

# Pins

set reports $::env(STAGE_REPORTS)
set geometry [open $reports/floorplan_geometry.txt w]
puts $geometry "die 0 0 $die_width $die_height"
puts $geometry "core [die_box 0 0 $core_width $core_height]"
puts $geometry "notch [expr {$core_margin + $notch_x}] [expr {$core_margin + $notch_y}]"
puts $geometry "west_band [expr {$core_margin + $west_width}]"
puts $geometry "target $utilization"
foreach region {aon bands queues west stream L} {
  puts $geometry "area $region $contents($region)"
}
puts $geometry "halo $halo_x $halo_y"
puts $geometry "region queues [die_box $switched_west $band_height $core_width $queue_top]"
puts $geometry "region west [die_box $switched_west $queue_top $notch_x $notch_band_bottom]"
puts $geometry "region west [die_box $switched_west $notch_band_bottom $switched_east_high $core_height]"
puts $geometry "region stream [die_box $notch_x $queue_top $core_width $notch_band_bottom]"
foreach layer {M4 M5 M6 M7} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
    puts $geometry "track $layer y [um $origin] [um $step]"
  } else {
    lassign [$grid getGridPatternX 0] origin count step
    puts $geometry "track $layer x [um $origin] [um $step]"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" || [$bterm getSigType] eq "CLOCK"} {
    puts $geometry "port [$bterm getName] [$bterm getIoType]"
  }
}
close $geometry
puts [exec $python [file join [file dirname [info script]] pins.py] \
  $reports/floorplan_geometry.txt $reports/floorplan_pins.tcl]
source $reports/floorplan_pins.tcl

write_db $::env(STAGE_OUT)
if {[info exists ::env(STAGE_OUT_DEF)]} {
  write_def $::env(STAGE_OUT_DEF)
}
