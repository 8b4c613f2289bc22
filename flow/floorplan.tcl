# Carnation-CP floorplan: outline, always-on regions, macros, taps and pins of the described layout

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] supplies.tcl]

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

set utilization [dict get $layout utilization]
set site_width 0.054
set row_height 0.27
set domain_gap $site_width
set core_margin [dict get $layout core_margin]
set west_region [dict get [lindex [layout_regions west] 0] name]

# Clamps under the pins of the state buses, the command input and the fetch
# requests, in the region whose patterns their ports match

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

set band_of_port {}
foreach region [layout_regions] {
  if {[dict exists $region ports]} {
    foreach pattern [dict get $region ports] {
      lappend band_of_port $pattern [dict get $region name]
    }
    set band_insts([dict get $region name]) {}
  }
}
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
foreach band [array names band_insts] {
  if {[llength $band_insts($band)] == 0} {
    error "floorplan: no clamps found for $band"
  }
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
      lappend bands [expr {[info exists in_band($load_name)] ? $in_band($load_name) : $west_region}]
    }
  }
  set bands [lsort -unique $bands]
  if {[llength $bands] == 1 && [lindex $bands 0] ne $west_region} {
    set in_band($name) [lindex $bands 0]
  }
}

# Port clamps' enable
# The enable register drives all 562 port clamps through one gate and a
# buffer tree. Fenced in the west band with the rest of the sequencer, its
# tree spanned the whole south edge and was the worst path of the 1.2 GHz
# grade (R32, R33). The register and the cells of its tree that feed clamps
# in more than one band stand in the band that the layout names, the south
# band, which holds 480 of them.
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
set enable_band [dict get $layout enable_region]
set enable_inst [$block findInst [lindex $enable 0]]
set in_band([$enable_inst getName]) $enable_band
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
        set in_band($name) $enable_band
        incr cone_moved
      }
    }
  }
}
puts "floorplan: port clamps' enable and $cone_moved cells of its tree in $enable_band"

# The address map counts as a unit of its own only where an area names it;
# elsewhere it stays with the front end.
set map_unit 0
foreach unit_area [dict get $layout area] {
  if {"map" in [dict get $unit_area units]} {
    set map_unit 1
  }
}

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
  if {$::map_unit && [regexp {^u_sw[./]u_map[./]} $name]} {
    return map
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

foreach class {band aon queues map shadow engine stream} {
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

# Outline
# The outline was fixed at RTL freeze, and every release keeps each layout's
# outline with its regions, pins and their order and grid, so that chip
# integration sees the same abstract. The stage stops if the outline leaves a
# region of switched units over 70%.
set core_width [dict get $layout core_width]
set core_height [dict get $layout core_height]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" \
  $die_width $die_height $core_width $core_height]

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

set aon_boxes [dict create]
foreach region [layout_regions] {
  dict set aon_boxes [dict get $region name] [dict get $region box]
}

# Rows
#
# The switched rows stop one site short of each vertical domain boundary, and
# every horizontal boundary lies on an even row edge, where cells share the
# VSS rail, so the two VDD rails never touch.

set site_master [[lindex [$block getRows] 0] getSite]
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}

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

# Spans of a row: the core less the notches, and the always-on regions in it,
# neighbouring regions joined under the first one's row name
proc row_spans {y} {
  set spans {}
  foreach region [layout_regions] {
    lassign [dict get $region box] x0 y0 x1 y1
    if {$y >= $y0 && $y < $y1} {
      lappend spans [list $x0 $x1 [dict get $region row_name]]
    }
  }
  set joined {}
  foreach span [lsort -real -index 0 $spans] {
    if {[llength $joined] > 0 && abs([lindex $joined end 1] - [lindex $span 0]) < 1e-6} {
      lset joined end 1 [lindex $span 1]
    } else {
      lappend joined $span
    }
  }
  return $joined
}

proc core_end {y} {
  set end $::core_width
  foreach notch [layout_notches] {
    lassign [dict get $notch box] x0 y0 x1 y1
    if {$y >= $y0 && $y < $y1 && $x1 >= $::core_width - 1e-6} {
      set end [expr {min($end, $x0)}]
    }
  }
  return $end
}

set row_count [expr {int(round($core_height / $row_height))}]
for {set index 0} {$index < $row_count} {incr index} {
  set y [expr {$index * $row_height + 1e-6}]
  set end [core_end $y]
  set x 0
  set gap 0
  foreach span [row_spans $y] {
    lassign $span x0 x1 name
    if {$x0 > $x} {
      add_row ROW_SW $index [expr {$x + $gap}] [expr {$x0 - $::domain_gap}]
    }
    add_row $name $index $x0 $x1
    set x $x1
    set gap $::domain_gap
  }
  if {$x < $end} {
    add_row ROW_SW $index [expr {$x + $gap}] $end
  }
}

# Always-on regions
#
# Each band is a fence of one box, which the power grid also takes as a
# voltage domain. The port clamps go to their bands, and the rest of u_aon
# to the west band.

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
    $group($west_region) addInst $inst
    incr aon_count
  }
}
puts "floorplan: $aon_count always-on cells fenced"

# Enable branches
# A branch of the clamps' enable to a region that only switched core joins to
# the enable's region gets a driver of its own there and a chain of
# repeaters through always-on regions, each fixed in size and left alone by
# repair, so that no net of the branch crosses the switched core at length.
proc add_buffer {master name input_net output_net region_group} {
  set inst [odb::dbInst_create $::block $master $name]
  foreach mterm [$master getMTerms] {
    switch [$mterm getSigType] {
      SIGNAL {
        [$inst findITerm [$mterm getName]] connect \
          [expr {[$mterm getIoType] eq "INPUT" ? $input_net : $output_net}]
      }
      POWER {[$inst findITerm [$mterm getName]] connect [supply_net VDD_AON POWER]}
      GROUND {[$inst findITerm [$mterm getName]] connect [supply_net VSS GROUND]}
    }
  }
  # A dont_touch cell refuses its supply pins later, so they are joined above
  $region_group addInst $inst
  $inst setDoNotTouch 1
  return $inst
}

set branches [expr {[dict exists $layout enable_branch] ? [dict get $layout enable_branch] : {}}]
foreach branch $branches {
  set far_region [dict get $branch region]
  set label [string tolower [regsub {^AON_} $far_region {}]]
  set chain [concat [list [list $enable_band [dict get $branch driver]]] \
    [lmap repeater [dict get $branch repeaters] {list [dict get $repeater region] [dict get $repeater cell]}]]
  foreach stage $chain {
    if {[[ord::get_db] findMaster [lindex $stage 1]] eq "NULL"} {
      error "floorplan: no master [lindex $stage 1] for the enable branch to $far_region"
    }
  }
  set moved 0
  foreach name [lsort [array names in_band]] {
    if {$in_band($name) ne $enable_band} continue
    set inst [$block findInst $name]
    if {$inst ne $enable_inst && ![enable_cone_cell $inst]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set far {}
      foreach load [[$iterm getNet] getITerms] {
        set load_name [[$load getInst] getName]
        if {[info exists in_band($load_name)] && $in_band($load_name) eq $far_region} {
          lappend far $load
        }
      }
      if {[llength $far] == 0} continue
      set input [$iterm getNet]
      set index 0
      set nets {}
      foreach stage $chain {
        lassign $stage region cell
        set prefix u_aon.enable_${label}_${moved}_$index
        set output [odb::dbNet_create $block ${prefix}_net]
        set buffer [add_buffer [[ord::get_db] findMaster $cell] $prefix $input $output $group($region)]
        set in_band($prefix) $region
        set input $output
        lappend nets $output
        incr index
      }
      foreach load $far {
        $load disconnect
        $load connect $input
      }
      foreach net $nets {
        $net setDoNotTouch 1
      }
      puts "floorplan: enable branch from [$inst getName] through [llength $chain] buffers to [llength $far] pins in $far_region"
      incr moved
    }
  }
  if {$moved == 0} {
    error "floorplan: no enable net reaches $far_region"
  }
}

# Notches
# A notch that reaches the core's edge runs on to the die's edge. The routing
# layers are blocked from 0.1 um inside it, so the rails and supply straps on
# its edges stay whole.

foreach notch [layout_notches] {
  lassign [dict get $notch box] x0 y0 x1 y1
  set notch_box [list [expr {$core_margin + $x0}] [expr {$core_margin + $y0}] \
    [expr {$x1 >= $core_width - 1e-6 ? $die_width : $core_margin + $x1}] \
    [expr {$y1 >= $core_height - 1e-6 ? $die_height : $core_margin + $y1}]]
  create_blockage -region $notch_box
  lassign $notch_box notch_x0 notch_y0 notch_x1 notch_y1
  set routing_notch [list [expr {$notch_x0 + 0.1}] [expr {$notch_y0 + 0.1}] $notch_x1 $notch_y1]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      create_obstruction -region $routing_notch -layer [$layer getName]
    }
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
    if {[regexp [format {^u_sw[./]%s[./\\[]} $unit] [$inst getName]] \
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
proc place_pairs {insts x y rows pair_pitch} {
  set pitch 48
  set master [[lindex $insts 0] getMaster]
  set width [um [$master getWidth]]
  set height [um [$master getHeight]]
  set channel [channel_width $master]
  set pair_nm [expr {round((2 * $width + $channel) * 1000)}]
  set channel [expr {$channel + (($pitch - ($pair_nm % $pitch)) % $pitch) / 1000.0}]
  set pair_width [expr {2 * $width + $channel}]
  # Pairs spread at a pitch of their own stand that far apart, rounded to
  # whole track pitches
  set pair_step $pair_width
  if {$pair_pitch > $pair_width} {
    set pair_step [expr {round($pair_pitch * 1000 / $pitch) * $pitch / 1000.0}]
  }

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
    set left [expr {($index / (2 * $rows)) * $pair_step}]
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
  set group_width [expr {$pairs * $pair_width + $pitch / 1000.0}]
  if {$pair_step != $pair_width} {
    set group_width [expr {($pairs - 1) * $pair_step + $pair_width + $pitch / 1000.0}]
  }
  return [list $group_width [expr {$rows * ($height + $stack_gap)}]]
}

proc require {insts count what} {
  if {[llength $insts] != $count} {
    error "floorplan: found [llength $insts] $what macros, expected $count"
  }
  return $insts
}

# Groups in the order described. A group starts at its x, or where the group
# that it follows ends, and at its y, or with its top rows at y_top.
set stack_gap [expr {4 * 48 / 1000.0}]
foreach macro_group [dict get $layout macros] {
  set name [dict get $macro_group group]
  set insts [require [macros_of [dict get $macro_group unit] [dict get $macro_group master]] [dict get $macro_group count] $name]
  set rows [dict get $macro_group rows]
  set height [um [[[lindex $insts 0] getMaster] getHeight]]
  if {[dict exists $macro_group x]} {
    set x [dict get $macro_group x]
  } else {
    set after [dict get $macro_group x_after]
    set x [expr {$group_x($after) + $group_width($after)}]
  }
  if {[dict exists $macro_group y]} {
    set y [dict get $macro_group y]
  } elseif {$rows == 1} {
    set y [expr {[dict get $macro_group y_top] - $height}]
  } else {
    set y [expr {[dict get $macro_group y_top] - $rows * $height - ($rows - 1) * $stack_gap}]
  }
  set pair_pitch [expr {[dict exists $macro_group pair_pitch] ? [dict get $macro_group pair_pitch] : 0.0}]
  lassign [place_pairs $insts $x $y $rows $pair_pitch] group_width($name) group_height($name)
  set group_x($name) $x
  puts [format "floorplan: macro group %-8s %2d x %s at %.3f %.3f, %.2f x %.2f um" $name [llength $insts] \
    [dict get $macro_group master] $x $y $group_width($name) $group_height($name)]
}

# Every macro inside the core and clear of the others, and with its halo
# clear of the always-on regions and the notches. Pairs abut back to back.
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}
}
set keep_outs [dict values $aon_boxes]
foreach notch [layout_notches] {
  lappend keep_outs [dict get $notch box]
}
set placed {}
foreach inst $macros {
  set box [$inst getBBox]
  set halo_box [list [expr {[um [$box xMin]] - $core_margin - $halo_x}] [expr {[um [$box yMin]] - $core_margin - $halo_y}] \
    [expr {[um [$box xMax]] - $core_margin + $halo_x}] [expr {[um [$box yMax]] - $core_margin + $halo_y}]]
  lassign $halo_box x0 y0 x1 y1
  if {$x0 + $halo_x < -1e-6 || $y0 + $halo_y < -1e-6 || $x1 - $halo_x > $core_width + 1e-6
    || $y1 - $halo_y > $core_height + 1e-6} {
    error "floorplan: [$inst getName] leaves the core"
  }
  foreach other $keep_outs {
    if {[overlaps $halo_box $other]} {
      error "floorplan: [$inst getName] with its halo meets [format {%.2f %.2f %.2f %.2f} {*}$other]"
    }
  }
  set macro_box [list [expr {$x0 + $halo_x}] [expr {$y0 + $halo_y}] [expr {$x1 - $halo_x}] [expr {$y1 - $halo_y}]]
  foreach other $placed {
    if {[overlaps $macro_box $other]} {
      error "floorplan: [$inst getName] overlaps another macro"
    }
  }
  lappend placed $macro_box
}

foreach box $soft_blockages {
  create_blockage -region [die_box {*}$box] -soft
}

# Taps
#
# Rows are cut around every macro with its halo, and the short rows in the
# channels get taps of their own.

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Enable repeaters
# Each repeater of an enable branch is fixed on the free sites of its region
# nearest the region that it feeds. Left to the placer, the west band's
# repeater once stood at the band's south end and drove the north clamps
# over 150 um of wire, 233 ps late (R43).
proc touching_point {box far} {
  lassign $box x0 y0 x1 y1
  lassign $far fx0 fy0 fx1 fy1
  set low_x [expr {max($x0, $fx0)}]
  set high_x [expr {min($x1, $fx1)}]
  set low_y [expr {max($y0, $fy0)}]
  set high_y [expr {min($y1, $fy1)}]
  set x [expr {$low_x <= $high_x ? ($low_x + $high_x) / 2.0 : ($x1 < $fx0 ? $x1 : $x0)}]
  set y [expr {$low_y <= $high_y ? ($low_y + $high_y) / 2.0 : ($y1 < $fy0 ? $y1 : $y0)}]
  list $x $y
}

proc fix_near {inst region_box target} {
  set box [die_box {*}$region_box]
  lassign [lmap value $box {dbu $value}] bx0 by0 bx1 by1
  lassign [lmap value $target {dbu [expr {$value + $::core_margin}]}] tx ty
  set width [[$inst getMaster] getWidth]
  set site [dbu $::site_width]
  set taken {}
  foreach other [$::block getInsts] {
    if {![$other isPlaced]} continue
    set obox [$other getBBox]
    if {[$obox xMax] <= $bx0 || [$obox xMin] >= $bx1 || [$obox yMax] <= $by0 || [$obox yMin] >= $by1} continue
    lappend taken [list [$obox xMin] [$obox yMin] [$obox xMax] [$obox yMax]]
  }
  set best {}
  foreach row [$::block getRows] {
    set rbox [$row getBBox]
    if {[$rbox yMin] < $by0 || [$rbox yMax] > $by1 || [$rbox xMin] < $bx0 || [$rbox xMax] > $bx1} continue
    if {abs([$rbox yMin] - $ty) > [dbu 20]} continue
    set y [$rbox yMin]
    for {set x [$rbox xMin]} {$x + $width <= [$rbox xMax]} {incr x $site} {
      set free 1
      foreach other $taken {
        lassign $other ox0 oy0 ox1 oy1
        if {$x < $ox1 && $x + $width > $ox0 && $y < $oy1 && [$rbox yMax] > $oy0} {
          set free 0
          break
        }
      }
      if {!$free} continue
      set distance [expr {abs($x + $width / 2 - $tx) + abs($y - $ty)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x $y [expr {[$row getOrient] eq "R0" ? "R0" : "MX"}]]
      }
    }
  }
  if {$best eq ""} {
    error "floorplan: no free site for [$inst getName]"
  }
  lassign $best distance x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s fixed at %.3f %.3f, %.2f um from its target" [$inst getName] \
    [um $x] [um $y] [um $distance]]
}

foreach branch $branches {
  set far_box [dict get $aon_boxes [dict get $branch region]]
  set label [string tolower [regsub {^AON_} [dict get $branch region] {}]]
  foreach inst [$block getInsts] {
    if {![regexp "^u_aon\\.enable_${label}_(\\d+)_(\\d+)\$" [$inst getName] -> branch_index stage]} continue
    if {$stage == 0} continue
    set region [lindex [dict get $branch repeaters] [expr {$stage - 1}]]
    set region_box [dict get $aon_boxes [dict get $region region]]
    fix_near $inst $region_box [touching_point $region_box $far_box]
  }
}

# Starting utilization by region

proc box_area {x0 y0 x1 y1} {
  return [expr {($x1 - $x0) * ($y1 - $y0)}]
}
set west_box [dict get $aon_boxes $west_region]
set region_area(aon) [box_area {*}$west_box]
set contents(aon) $area(aon)
set region_area(bands) 0.0
dict for {name box} $aon_boxes {
  if {$name ne $west_region} {
    set region_area(bands) [expr {$region_area(bands) + [box_area {*}$box]}]
  }
}
set contents(bands) $area(band)
set region_names {aon bands}
foreach unit_area [dict get $layout area] {
  set name [dict get $unit_area name]
  set region_area($name) 0.0
  foreach box [dict get $unit_area boxes] {
    set region_area($name) [expr {$region_area($name) + [box_area {*}$box]}]
  }
  set contents($name) 0.0
  foreach unit_name [dict get $unit_area units] {
    set contents($name) [expr {$contents($name) + $area($unit_name)}]
  }
  lappend region_names $name
}
set region_area(core) [expr {$core_width * $core_height}]
foreach notch [layout_notches] {
  set region_area(core) [expr {$region_area(core) - [box_area {*}[dict get $notch box]]}]
}
set contents(core) $total_area
lappend region_names core
foreach region $region_names {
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
foreach notch [layout_notches] {
  lassign [dict get $notch box] x0 y0 x1 y1
  puts $geometry "notch [die_box $x0 $y0 $x1 $y1]"
}
puts $geometry "target $utilization"
foreach region $region_names {
  puts $geometry "area $region $contents($region)"
}
puts $geometry "halo $halo_x $halo_y"
foreach unit_area [dict get $layout area] {
  foreach box [dict get $unit_area boxes] {
    puts $geometry "region [dict get $unit_area name] [die_box {*}$box]"
  }
}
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
puts [exec $python [file join [file dirname [info script]] pins.py] $::env(LAYOUT_FILE) \
  $reports/floorplan_geometry.txt $reports/floorplan_pins.tcl]
source $reports/floorplan_pins.tcl

write_db $::env(STAGE_OUT)
if {[info exists ::env(STAGE_OUT_DEF)]} {
  write_def $::env(STAGE_OUT_DEF)
}
