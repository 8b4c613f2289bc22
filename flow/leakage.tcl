# Leakage recovery on the routed design: SLVT cells back to their LVT twins

source flow/settings.tcl
source flow/supplies.tcl

set reports $::env(STAGE_REPORTS)
file delete $reports/leakage_figures.txt $reports/leakage.txt

load_design 1 {ss ff tt}
set started [clock milliseconds]

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$::timing_extraction_options

# Setup target
# The flow reads register, input and macro endpoints slower than the
# sign-off does, so the stage keeps the repair's margin. The one crossing
# that it read faster, from the port clamps' enable, is bounded tighter
# in the flow's constraints (settings.tcl), which replaced a guard of 3 ps
# here (R29, R31).
set setup_target $setup_margin

# Figures of the design
proc finite {value what} {
  if {![string is double -strict $value] || abs($value) > 1e29} {
    error "leakage: no figure for $what ($value)"
  }
  return $value
}

proc standard_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    lappend cells $inst
  }
  return $cells
}

proc design_figures {} {
  set figures [dict create]
  dict set figures setup_wns [finite [worst_slack -max -scene ss] "setup WNS"]
  dict set figures setup_tns [finite [total_negative_slack -max -scene ss] "setup TNS"]
  dict set figures hold_wns [finite [worst_slack -min -scene ff] "hold WNS"]
  dict set figures hold_tns [finite [total_negative_slack -min -scene ff] "hold TNS"]

  set cells [standard_cells]
  set slvt 0
  foreach inst $cells {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
  dict set figures cells [llength $cells]
  dict set figures slvt_cells $slvt
  dict set figures slvt_share_pct [expr {100.0 * $slvt / [llength $cells]}]

  # design_power gives internal, switching, leakage and total for the whole
  # design, then for registers, logic, clock, macros and pads.
  foreach scene {ss tt ff} {
    set power [sta::design_power [sta::find_scene $scene]]
    if {[llength $power] != 24} {
      error "leakage: no power figures at $scene"
    }
    set total [finite [lindex $power 2] "leakage at $scene"]
    set macros [finite [lindex $power 18] "macro leakage at $scene"]
    dict set figures leakage_${scene}_mw [expr {$total * 1e3}]
    dict set figures cell_leakage_${scene}_uw [expr {($total - $macros) * 1e6}]
  }
  return $figures
}

proc worst_setup {pins} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc worst_hold {pins} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Footprints
# A swap keeps the routes only if both flavours have the same outline, pin
# shapes and metal obstructions. Some cells mark their threshold implant as
# an obstruction, which differs by flavour on purpose and is left out.
proc box_list {boxes} {
  set result {}
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} {
      lappend result [list via [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } elseif {[$layer getType] in {ROUTING CUT}} {
      lappend result [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $result
}

proc shapes {master} {
  set result [list [$master getWidth] [$master getHeight] [box_list [$master getObstructions]]]
  foreach mterm [$master getMTerms] {
    lappend result [$mterm getName]
    foreach mpin [$mterm getMPins] {
      lappend result [box_list [$mpin getGeometry]]
    }
  }
  return $result
}

# Speed-up on the worst paths
# Extraction can leave a few endpoints just under the target that repair on
# the global routes met. Their LVT cells take the SLVT twin, worst path
# first, which keeps the routes. Registers and clock cells are left alone.
proc path_cells {path_end} {
  set names {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {$name ni $names} {
      lappend names $name
    }
  }
  return $names
}

proc faster_twin {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [$inst isDoNotTouch] || [string match u_*spare* $name]} {
    return ""
  }
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $master] || [[$inst getMaster] isSequential]} {
    return ""
  }
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[sta::is_clock $pin]} {
      return ""
    }
  }
  set twin [regsub {_L$} $master _SL]
  set twin_master [[ord::get_db] findMaster $twin]
  if {$twin_master eq "NULL" || [llength [get_lib_cells -quiet */$twin]] == 0} {
    return ""
  }
  if {[shapes $twin_master] ne [shapes [$inst getMaster]]} {
    return ""
  }
  return $twin
}

set sped_up {}
while {[worst_slack -max -scene ss] < $setup_target} {
  set path_end [lindex [find_timing_paths -path_delay max -scene ss -group_path_count 1] 0]
  set changed 0
  foreach name [path_cells $path_end] {
    set twin [faster_twin $name]
    if {$twin ne ""} {
      dict set sped_up $name $twin
      if {![replace_cell $name $twin]} {
        error "leakage: $name cannot take $twin"
      }
      set changed 1
    }
  }
  if {!$changed} break
}
puts "leakage: [dict size $sped_up] LVT cells on paths under the target took their SLVT twins"

# A path that the speed-up could not bring to the target is left to the hold
# ECO's setup round, which can resize and buffer on the routed database. The
# swaps then keep the design's worst slack where it was (R37).
set before [design_figures]
set setup_floor [expr {min($setup_target, [dict get $before setup_wns])}]
if {$setup_floor < $setup_target} {
  puts [format "leakage: setup WNS %.1f ps at SS before any swap, under the target of %.1f ps; the swaps keep it" \
    $setup_floor $setup_target]
}
set slew_limits [sta::max_slew_violation_count]
set capacitance_limits [sta::max_capacitance_violation_count]
puts "leakage: before [dict get $before slvt_cells] SLVT cells, setup WNS [format %.1f [dict get $before setup_wns]] ps"

# Cells left alone
# Registers and everything on a clock pin are left out, since a register's
# own hold check and its clock pin load change with the flavour. Cells in
# front of a clock gate's enables are left out too, because the flow and the
# sign-off time clock gates differently.
set icgs [get_cells -quiet -filter "ref_name =~ ICG*" *]
set gate_cone {}
if {[llength $icgs] > 0} {
  set enables [get_pins -of_objects $icgs -filter "lib_pin_name == ENA || lib_pin_name == SE"]
  foreach cell [get_fanin -to $enables -only_cells] {
    dict set gate_cone [get_full_name $cell] 1
  }
}

set kept [dict create clock 0 clock_gate 0 clamp 0 port 0 spare 0 dont_touch 0 no_twin 0]
set candidates {}
set twins [dict create]
foreach inst [standard_cells] {
  set master_name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_SL $master_name]} continue
  set name [$inst getName]
  if {[string match u_*spare* $name]} {
    dict incr kept spare
    continue
  }
  if {[string match u_aon.u_iso.* $name]} {
    dict incr kept clamp
    continue
  }
  if {[$inst isDoNotTouch]} {
    dict incr kept dont_touch
    continue
  }
  set on_port 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getBTerms]] > 0} {
      set on_port 1
    }
  }
  if {$on_port} {
    dict incr kept port
    continue
  }
  set pins [get_pins -of_objects [get_cells $name]]
  set clocked 0
  foreach pin $pins {
    if {[sta::is_clock $pin]} {
      set clocked 1
    }
  }
  if {$clocked} {
    dict incr kept clock
    continue
  }
  if {[dict exists $gate_cone $name]} {
    dict incr kept clock_gate
    continue
  }
  set twin [regsub {_SL$} $master_name _L]
  if {![dict exists $twins $master_name]} {
    set lvt [[ord::get_db] findMaster $twin]
    dict set twins $master_name [expr {$lvt ne "NULL" && [llength [get_lib_cells -quiet */$twin]] > 0}]
  }
  if {![dict get $twins $master_name]} {
    dict incr kept no_twin
    continue
  }
  dict set candidates $name [dict create pins $pins slvt $master_name lvt $twin]
}
puts "leakage: [dict size $candidates] candidates; left alone: [join [lmap {key value} $kept {string cat $key " " $value}] {, }]"

dict for {slvt usable} $twins {
  if {!$usable} continue
  set lvt [regsub {_SL$} $slvt _L]
  if {[shapes [[ord::get_db] findMaster $slvt]] ne [shapes [[ord::get_db] findMaster $lvt]]} {
    error "leakage: $slvt and $lvt differ in outline or pins"
  }
}

# Swaps in batches
# Cells are taken by the worst setup slack through them, most slack first.
# After each batch the cells that sit on a path now under the target are
# put back, as is any cell whose own hold slack fell below both its value
# before and the hold margin. Should the design still miss the target, or a
# slew or capacitance limit, the whole batch goes back. Cells put back are
# tried again in smaller batches until a pass keeps none. A pass of single
# cells is the last, because later swaps only take slack away.
proc swap {name lib_cell} {
  if {![replace_cell $name $lib_cell]} {
    error "leakage: $name cannot take $lib_cell"
  }
}

set hold_floor [expr {min([dict get $before hold_wns], $hold_margin_eco)}]
set swapped {}
set put_back 0
set batches 0
set batch_size 1000
set pass 0
while {1} {
  incr pass
  set ranked {}
  dict for {name candidate} $candidates {
    if {[dict exists $swapped $name]} continue
    set slack [worst_setup [dict get $candidate pins]]
    if {$slack > $setup_target} {
      lappend ranked [list $name $slack]
    }
  }
  set ranked [lsort -real -decreasing -index 1 $ranked]
  set kept_in_pass 0

  for {set first 0} {$first < [llength $ranked]} {incr first $batch_size} {
    set batch [lmap entry [lrange $ranked $first [expr {$first + $batch_size - 1}]] {lindex $entry 0}]
    incr batches
    # Slacks are read before the first swap, since a read after a swap
    # updates the timing first.
    set hold_before [dict create]
    foreach name $batch {
      dict set hold_before $name [worst_hold [dict get $candidates $name pins]]
    }
    foreach name $batch {
      swap $name [dict get $candidates $name lvt]
    }

    set live $batch
    while {1} {
      set back {}
      set stay {}
      foreach name $live {
        set pins [dict get $candidates $name pins]
        if {[worst_setup $pins] < $setup_target ||
            [worst_hold $pins] < min([dict get $hold_before $name], $hold_margin_eco) - 0.01} {
          lappend back $name
        } else {
          lappend stay $name
        }
      }
      if {[llength $back] == 0} break
      foreach name $back {
        swap $name [dict get $candidates $name slvt]
      }
      incr put_back [llength $back]
      set live $stay
    }

    if {[worst_slack -max -scene ss] < $setup_floor - 0.01 ||
        [worst_slack -min -scene ff] < $hold_floor - 0.01 ||
        [sta::max_slew_violation_count] > $slew_limits ||
        [sta::max_capacitance_violation_count] > $capacitance_limits} {
      foreach name $live {
        swap $name [dict get $candidates $name slvt]
      }
      incr put_back [llength $live]
      set live {}
    }
    foreach name $live {
      dict set swapped $name 1
    }
    incr kept_in_pass [llength $live]
  }

  puts [format "leakage: pass %d, batches of %d, %d of %d ranked cells swapped, %d in all, %.1f s" \
    $pass $batch_size $kept_in_pass [llength $ranked] [dict size $swapped] \
    [expr {([clock milliseconds] - $started) / 1000.0}]]
  if {$kept_in_pass == 0 || $batch_size == 1} break
  set batch_size [expr {max(1, $batch_size / 4)}]
}
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]

set after [design_figures]
if {[dict get $after setup_wns] < $setup_floor - 0.01} {
  error [format "leakage: setup WNS %.1f ps at SS, under %.1f ps" [dict get $after setup_wns] $setup_floor]
}

# Figures and report
proc figure {value} {
  expr {[string is integer -strict $value] ? $value : [format %.4f $value]}
}

set figures [open $reports/leakage_figures.txt w]
foreach key [dict keys $before] {
  puts $figures "${key}_before [figure [dict get $before $key]]"
  puts $figures "${key}_after [figure [dict get $after $key]]"
}
puts $figures "setup_target $setup_target"
puts $figures "setup_floor [figure $setup_floor]"
puts $figures "sped_up [dict size $sped_up]"
puts $figures "candidates [dict size $candidates]"
puts $figures "swaps [dict size $swapped]"
puts $figures "put_back $put_back"
puts $figures "batches $batches"
puts $figures "passes $pass"
puts $figures [format "swap_seconds %.1f" $seconds]
close $figures

set report [open $reports/leakage.txt w]
puts $report "SLVT to LVT swaps on the routed design, setup target $setup_target ps at SS\n"
puts $report [format "%-28s %12s %12s" figure before after]
foreach {key label} {
  setup_wns "setup WNS, SS (ps)" setup_tns "setup TNS, SS (ps)"
  hold_wns "hold WNS, FF (ps)" hold_tns "hold TNS, FF (ps)"
  slvt_cells "SLVT cells" slvt_share_pct "SLVT share (%)"
  leakage_tt_mw "leakage, TT (mW)" leakage_ss_mw "leakage, SS (mW)" leakage_ff_mw "leakage, FF (mW)"
  cell_leakage_tt_uw "cell leakage, TT (uW)" cell_leakage_ss_uw "cell leakage, SS (uW)"
  cell_leakage_ff_uw "cell leakage, FF (uW)"
} {
  puts $report [format "%-28s %12s %12s" $label [figure [dict get $before $key]] [figure [dict get $after $key]]]
}
puts $report ""
puts $report "[dict size $swapped] of [dict size $candidates] candidates swapped in $batches batches over $pass passes,"
puts $report "$put_back swaps put back, [format %.1f $seconds] s from extraction to the last batch."
puts $report "SLVT cells left alone: [join [lmap {key value} $kept {string cat $key " " $value}] {, }]."
puts $report "Cell leakage leaves out the SRAMs, whose typical view serves every corner."
close $report
puts "leakage: [dict size $swapped] cells swapped, [format %.1f $seconds] s"

connect_supplies
write_db $::env(STAGE_OUT)
