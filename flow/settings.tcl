# Libraries, views and design loading for every layout stage

set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set macros $::env(MACROS)
set python python3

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
# swap has put them in.
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  ICG* DFFHQx4* DFFLQx4* DFFLQN* DHLx* DLLx*
  *_ASAP7_75t_R
}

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
# Sign-off holds clock pins to 60 ps of slew at the typical corner. The tree
# is built at the slow corner, where the same slew limit leaves a margin.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_slew 60
set clock_max_skew 40

# Timing repair after the tree
# Detailed routing and extraction take about 8 ps of hold and give back
# some setup against the global routes' estimate, and the block's hold will
# read 4 to 6 ps worse inside the GPU. Repair therefore aims for 16 ps of
# hold and 25 ps of setup.
set hold_margin 16
set setup_margin 25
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
  global dont_use
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [corner_libs [string toupper $corner]] {
      read_liberty -corner $corner $file
    }
  }
  read_db $::env(STAGE_IN)
  set ::clock_tree_built [expr {[info exists ::env(STAGE_CLOCKS)] && $::env(STAGE_CLOCKS) eq "propagated"}]
  read_constraints $scan_free
  set_dont_use $dont_use
  set_wire_values
}

# The port budgets follow the mean clock arrival once the tree is built, so
# the constraints are read again after the tree.
proc read_constraints {{scan_free 1}} {
  read_sdc $::env(STAGE_SDC)
  if {$scan_free} {
    unset_case_analysis [get_ports {scan_en scan_mode}]
    set_max_delay 909 -ignore_clock_latency -from [get_ports {scan_en scan_mode}]
  }
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
    if {[file tail $::env(STAGE_SDC)] eq "func.sdc"} {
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
# is legalized inside that fence. The rest stay switched.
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

  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst $added {
      if {[$inst getGroup] ne "NULL"} continue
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
      }
      if {$group ne "NULL"} {
        $group addInst $inst
        incr joined
        set changed 1
      }
    }
  }
  puts "join_domains: [llength $added] new cells, $joined always-on, $switched clamp buffers switched"
}

file mkdir $::env(STAGE_REPORTS)
