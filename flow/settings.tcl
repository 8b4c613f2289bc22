# Libraries, views and design loading for every layout stage

set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set macros $::env(MACROS)
set python python3

# Options of the layout tool's own
source tools/layout.tcl

# Layout description
# Outline, always-on regions, macro groups, pin edges and bumps of the
# layout that LAYOUT_FILE describes, as a dictionary
set layout [exec $python [file join [file dirname [info script]] layout.py] --tcl $::env(LAYOUT_FILE)]

proc layout_regions {{kind ""}} {
  lmap region [dict get $::layout region] {
    if {$kind ne "" && [dict get $region kind] ne $kind} continue
    set region
  }
}

proc layout_notches {} {
  expr {[dict exists $::layout notch] ? [dict get $::layout notch] : {}}
}

# Views
# LVT and SLVT are the mapped flavours. RVT holds only the clamp and clock gate
# cells that the RTL instantiates.
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {L SL R} {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs [lmap macro $macros {string cat $lef_dir/$macro.lef}]

# Liberty of one corner
# The SRAMs have only a typical view, which serves every corner. The SDC
# derates those instances by 10%.
proc corner_libs {kit_corner} {
  global lib_dir macros
  set files {}
  foreach vt {LVT SLVT} {
    lappend files {*}[lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${kit_corner}_nldm_2*.lib*]]
  }
  lappend files $lib_dir/asap7sc7p5t_SIMPLE_RVT_${kit_corner}_nldm_211120.lib.gz
  lappend files $lib_dir/asap7sc7p5t_SEQ_RVT_${kit_corner}_nldm_220123.lib
  foreach macro $macros {
    lappend files $lib_dir/$macro.lib
  }
  return $files
}
set lib_files [corner_libs SS]

# Cells kept out of repair
# The same set as synthesis, less the scan flops, which may be sized once the
# swap has put them in. Hold repair alone may also use the kit's hold delay
# cells HB1xp67 to HB4xp67 in LVT, which give more delay per cell than BUFx2.
set dont_use {
  *x1p*_ASAP7*
  ICG* DFFHQx4* DFFLQx4* DFFLQN* DHLx* DLLx*
  *_ASAP7_75t_R
}
set dont_use_weak {*xp*_ASAP7*}
set hold_cells HB*_ASAP7_75t_L

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set scan_buffer BUFx4_ASAP7_75t_L
set port_buffer BUFx4_ASAP7_75t_L

# Routing layers
# M8 and M9 carry the supplies alone.
set signal_layers M2-M7
set clock_layers M4-M7

# Clock trees
# The own check holds every pin of the trees to 60 ps of slew at the typical
# corner. The tree is built at the slow corner with the same limit, and
# aimed a fifth below it at the registers, since one queue entry's flops
# behind their gate came to 60.8 ps at TT when aimed at the limit itself
# (R51). Tree cells stand at most 50 um apart, because the root nets' long
# wires gave level-2 inputs 86 ps at TT.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_slew 60
set clock_max_skew 40
set clock_buffer_distance 50
# SRAM clock gates, which the tree stage gives a buffer each beside the
# SRAM pin. The compact derivative's queue register files keep their gates
# as the tree builder leaves them.
set clock_gate_cell ICGx1_ASAP7_75t_R
set gated_sram_masters {fakeram_256x64 fakeregfile_128x64 fakeram7_256x32}

# Timing repair after the tree
# Setup repair aims for 25 ps at the tree and on the global routes, which
# detailed routing and extraction have so far given back with some to spare.
# Hold is repaired to its target only once, on the routed database with
# extracted parasitics, by the hold ECO stage. Its margin is the 5 ps that
# the block keeps at sign-off, plus 1.4 ps by which the flow read one path
# kinder than the sign-off in R11, rounded up. The earlier stages get only
# what the global routes' estimate lacks against the sign-off: R13's worst
# hold read 15.7 ps on the global routes and 9.1 ps at the sign-off, 6.6 ps
# apart, so they repair to 7 ps and leave the ECO the last few paths. The
# hold ECO's margin and the clamp enable's guard (below) are measured for
# each layout and come from its description.
set setup_margin 25
set clamp_enable_guard [dict get $layout flow clamp_enable_guard]
set hold_margin_placed 7
set hold_margin_global 7
set hold_margin_eco [dict get $layout flow hold_margin_eco]
set setup_nearly_met -45

# Fill
# Decap cells are left out, because added after routing they can break
# spacing to the wires.
set fill_cells {}
foreach vt {L SL R} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Design and constraints
# Stages after the floorplan time both corners, slow for setup and fast for
# hold. The flow takes the functional mode with the scan controls free, so
# that shift paths are repaired for hold along with the rest. Reports read
# each mode as written. A stage may add the typical corner for its power
# figures.
proc load_design {{scan_free 1} {corners {ss ff}}} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [corner_libs [string toupper $corner]] {
      read_liberty -corner $corner $file
    }
  }
  read_db $::env(STAGE_IN)
  set ::clock_tree_built [expr {[info exists ::env(STAGE_CLOCKS)] && $::env(STAGE_CLOCKS) eq "propagated"}]
  read_constraints $scan_free
  set_dont_use $::dont_use
  set_dont_use $::dont_use_weak
  set_wire_values
}

# Hold repair alone may use the hold delay cells. Freed for every repair,
# HB1xp67 became setup repair's rebuffer and the port buffers' size.
proc repair_hold {margin args} {
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $margin {*}$args
  set_dont_use $::hold_cells
}

# The port budgets follow the mean clock arrival once the tree is built, so
# the constraints are read again after the tree.
proc read_constraints {{scan_free 1}} {
  foreach sdc $::env(STAGE_SDC) {
    read_sdc $sdc
  }
  # The scan controls are steady in every mode that the sign-off times and
  # change only between shift cycles, so their bound here is the one that
  # shift.sdc gives every port, half a shift period. One core period, as
  # before, made the flow repair paths from scan_mode to the state-bus
  # outputs that no mode has (trial at 0.833 ns, R25).
  if {$scan_free} {
    unset_case_analysis [get_ports {scan_en scan_mode}]
    set_max_delay 5000 -ignore_clock_latency -from [get_ports {scan_en scan_mode}]
  }
  # The flow's extraction reads the long nets of the port clamps' enable tree
  # 3.7 to 4.6 ps faster than the sign-off's parasitics do in one timer, and
  # every other class of endpoint slower or within 0.5 ps (R31, R32). The
  # flow therefore bounds that crossing tighter than the constraints, by the
  # larger gap and 3 ps more, so that repair leaves the sign-off its margin
  # there. Reports read the constraints as written.
  if {$scan_free && [info exists ::core_period]} {
    set enable [get_cells -quiet -filter "ref_name =~ DFF*" {u_aon.u_power.iso_port_q*}]
    if {[llength $enable] != 1} {
      error "read_constraints: [llength $enable] cells match the port clamps' enable register"
    }
    set_max_delay [expr {$::core_period - $::clamp_enable_guard}] -ignore_clock_latency \
      -from $enable -to [get_clocks core_clk]
  }
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
    if {[file tail [lindex $::env(STAGE_SDC) end]] eq "func.sdc"} {
      input_hold_at_fast_mean
    }
  }
}

# Input budgets count from the register closest to the mean clock arrival.
# The sign-off times one corner at a time and picks that register at FF for
# FF. A session with both corners picks one that suits both, and in R11 that
# was an SRAM's clock pin, 14 ps later at FF than the sign-off's register,
# which hid input hold misses from repair. The inputs' minimum delays
# therefore count, in the flow alone, from the register closest to the mean
# at FF, with the SRAMs left out as the sign-off leaves them out.
set budget_inputs {
  core_clk {cmd_valid cmd_data[*] cmd_tag[*] fetch_req_ready sb*_credit evt_pulse[*]}
  fabric_clk {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}
}

proc input_hold_at_fast_mean {} {
  dict for {clock ports} $::budget_inputs {
    set arrivals {}
    dict for {pin arrival} [dict get [::clock_arrival::sinks $clock] ff] {
      if {[get_property [$pin instance] ref_name] ni $::macros} {
        dict set arrivals $pin $arrival
      }
    }
    if {[dict size $arrivals] == 0} {
      error "input_hold_at_fast_mean: no register of $clock at FF"
    }
    set mean [::clock_arrival::mean $arrivals]
    set best {}
    dict for {pin arrival} $arrivals {
      if {$best eq "" || abs($arrival - $mean) < $gap} {
        set best $pin
        set gap [expr {abs($arrival - $mean)}]
      }
    }
    set_input_delay -min 0 -clock $clock -reference_pin $best [get_ports $ports]
    puts [format "input hold: %s inputs from %s, %.1f ps from the mean of %d registers at FF" \
      $clock [get_full_name $best] $gap [dict size $arrivals]]
  }
}

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 to M7, so clock wires take the values of M5.
proc set_wire_values {} {
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Cells that repair adds belong to no domain. Each new cell joins the
# always-on group of its driver, or for a port's net that of its loads, so it
# is legalized inside that fence, unless it is a buffer of switched loads
# alone. The rest stay switched.
#
# Repair itself puts a new buffer into the group of the cells it drives. In
# front of an isolation clamp that makes an always-on buffer fed from the
# switched side, whose input floats while the rail is off. A buffer that
# drives a clamp therefore takes the domain of the cell it is fed from, and
# so do the new buffers before it.
proc cell_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_buffer {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

proc drives_clamp {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[string match u_aon.u_iso.* [[$load getInst] getName]]} {
        return 1
      }
    }
  }
  return 0
}

# Whether every load that a buffer reaches, through other buffers, is
# switched
proc switched_loads {inst {depth 0}} {
  set name [$inst getName]
  if {[dict exists $::switched_memo $name]} {
    return [dict get $::switched_memo $name]
  }
  if {$depth > 20} {
    return 0
  }
  set result [switched_loads_of $inst $depth]
  dict set ::switched_memo $name $result
  return $result
}

proc switched_loads_of {inst depth} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach load [$net getITerms] {
      set next [$load getInst]
      if {$next eq $inst} continue
      if {[$next getGroup] ne "NULL"} {
        return 0
      }
      if {[is_buffer $next] && ![switched_loads $next [expr {$depth + 1}]]} {
        return 0
      }
    }
  }
  return 1
}

# The always-on group of the first fenced load that a buffer reaches,
# through other buffers, or NULL
proc aon_load_group {inst {depth 0}} {
  if {$depth > 20} {
    return NULL
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set next [$load getInst]
      if {$next eq $inst} continue
      if {[$next getGroup] ne "NULL"} {
        return [$next getGroup]
      }
      if {[is_buffer $next]} {
        set group [aon_load_group $next [expr {$depth + 1}]]
        if {$group ne "NULL"} {
          return $group
        }
      }
    }
  }
  return NULL
}

proc join_domains {before} {
  set block [ord::get_db_block]
  set added [lmap inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    set inst
  }]

  # Clamp inputs
  set switched 0
  foreach inst $added {
    if {![is_buffer $inst] || ![drives_clamp $inst]} continue
    set chain {}
    set source $inst
    while {$source ne "NULL" && ![dict exists $before [$source getName]] && [is_buffer $source]} {
      lappend chain $source
      set net [input_net $source]
      set source [expr {$net eq "NULL" ? "NULL" : [driver_inst $net]}]
    }
    if {$source eq "NULL" || [$source getGroup] ne "NULL"} continue
    foreach buffer $chain {
      if {[$buffer getGroup] ne "NULL"} {
        [$buffer getGroup] removeInst $buffer
        incr switched
      }
    }
  }

  # A buffer whose loads are all switched stays switched where repair put
  # it. Fenced with its always-on driver, the slew buffer of the scan-enable
  # tree went back to the west band and drove 150 um of wire (R34).
  set joined 0
  set changed 1
  set ::switched_memo [dict create]
  while {$changed} {
    set changed 0
    foreach inst $added {
      if {[$inst getGroup] ne "NULL"} continue
      if {[is_buffer $inst] && [switched_loads $inst]} continue
      set net [input_net $inst]
      if {$net eq "NULL"} continue
      set group NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set group [[$iterm getInst] getGroup]
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        foreach iterm [$net getITerms] {
          if {[[$iterm getInst] getGroup] ne "NULL"} {
            set group [[$iterm getInst] getGroup]
          }
        }
        # A buffer on an input port's net that feeds always-on cells, where
        # nothing always-on sits on the port's net itself, takes their group.
        # Left switched, placement's buffer on core_rst_n of the rectangle
        # fed the west band's reset loads from the switched rail (R39, R40).
        if {$group eq "NULL" && [is_buffer $inst]} {
          set group [aon_load_group $inst]
        }
      }
      if {$group ne "NULL"} {
        $group addInst $inst
        incr joined
        set changed 1
        set ::switched_memo [dict create]
      }
    }
  }
  puts "join_domains: [llength $added] new cells, $joined always-on, $switched clamp buffers switched"
}

# Spare cells
# The spares stage lists its cells in spare_cells.txt, and every later stage
# holds the database to that list: each spare keeps its master, group and
# supply, every input stays on a tie cell of its own island, no output gains
# a load, and the gates and ties keep dont_touch. The flops are left free of
# dont_touch, because the tree builder stops on a dont_touch flop.
proc is_spare {inst} {
  regexp {^u_(sw|aon)\.u_spare_\w+\.\w+$} [$inst getName]
}

proc spare_island {inst} {
  regsub {\.\w+$} [$inst getName] {}
}

proc spare_cells {} {
  lmap inst [[ord::get_db_block] getInsts] {
    if {![is_spare $inst]} continue
    set inst
  }
}

proc spare_supply {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER"} {
      return [expr {[$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]}]
    }
  }
  return -
}

proc spare_region {inst} {
  expr {[$inst getGroup] eq "NULL" ? "switched" : [[$inst getGroup] getName]}
}

proc write_spare_list {path} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set file [open $path w]
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [spare_cells]] {
    lassign [$inst getLocation] x y
    puts $file [format "%-34s %-22s %-8s %-12s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
      [spare_supply $inst] [spare_region $inst] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  close $file
}

proc spare_faults {listing} {
  set block [ord::get_db_block]
  if {![file exists $listing]} {
    return [list "no spare list $listing"]
  }
  set file [open $listing]
  set lines [split [string trim [read $file]] \n]
  close $file
  set faults {}
  set listed [dict create]
  foreach line $lines {
    if {[llength $line] != 6} {
      lappend faults "unread line in [file tail $listing]: $line"
      continue
    }
    lassign $line name master supply region
    dict set listed $name 1
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "$name is gone"
      continue
    }
    set kind [[$inst getMaster] getName]
    if {$kind ne $master} {
      lappend faults "$name is a $kind, listed as $master"
    }
    if {[spare_region $inst] ne $region || [spare_supply $inst] ne $supply} {
      lappend faults "$name is in [spare_region $inst] on [spare_supply $inst], listed in $region on $supply"
    }
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
    }
    set tie [string match TIE* $master]
    if {!$tie && ![string match DFF* $master] && ![$inst isDoNotTouch]} {
      lappend faults "$name lost dont_touch"
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        if {!$tie && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          lappend faults "$name/$pin drives a load"
        }
        continue
      }
      set driver [expr {$net eq "NULL" ? "NULL" : [driver_inst $net]}]
      if {$driver eq "NULL" || ![string match TIE* [[$driver getMaster] getName]]
          || [spare_island $driver] ne [spare_island $inst]} {
        lappend faults "$name/$pin is not on a tie of its island"
      }
    }
  }
  foreach inst [spare_cells] {
    if {![dict exists $listed [$inst getName]]} {
      lappend faults "[$inst getName] is not in [file tail $listing]"
    }
  }
  return $faults
}

# Stops the stage when a spare differs from the spares stage's list
proc check_spares {} {
  set faults [spare_faults $::env(STAGE_REPORTS)/spare_cells.txt]
  if {[llength $faults] > 0} {
    error "spares: [llength $faults] faults, first [join [lrange $faults 0 4] {; }]"
  }
  puts "spares: [llength [spare_cells]] spare cells as listed"
}

file mkdir $::env(STAGE_REPORTS)
