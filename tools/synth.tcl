# Synthesis of carnation_cp with gatesyn, at the slow corner
# Run from the repository root: gatesyn tools/synth.tcl
# Inputs come from the environment that tools/flow.mk sets.

set top $::env(DESIGN_TOP)
set out $::env(SYNTH_OUT)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set lef_dir $::env(PLATFORM_DIR)/lef
set_thread_count $::env(SYNTH_THREADS)

# Libraries
# LVT comes first and sets the units. RVT is read only for the clamp and clock
# gate cells that the RTL instantiates, and is barred from mapping.
set libs {}
foreach vt {LVT SLVT} {
  lappend libs {*}[lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]]
}
lappend libs $lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
lappend libs $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach macro $::env(MACROS) {
  lappend libs $lib_dir/$macro.lib
}

# Barred cells
# Every flop must have a scan twin (DFFHQN to SDFH), and the scan flops go in
# after the floorplan. Latches, the Q-output flops and falling-edge flops have
# no place on the chains.
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DHLx* DLLx*
  *_ASAP7_75t_R
}
read_liberty -dont_use $dont_use {*}$libs

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $lef_dir/$macro.lef
}

set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Registers
# Every register of the RTL keeps its name and polarity, so the sign-off's RTL
# match and the scan swap can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# A run for the table of cells by unit keeps every module and writes no netlist
set by_unit [info exists ::env(SYNTH_BY_UNIT)]
if {$by_unit} {
  set_keep_hierarchy -all
}

# Reads past the end of an array take a fixed value, which the word-level
# reference of the equivalence check needs.
set defines {}
foreach name $::env(RTL_DEFINES) {
  lappend defines -define $name
}
read_rtl -top $top -ignore_assertions -undefined fixed {*}$defines {*}$::env(RTL_FILES)
# The speed grade's file sets the core period as a variable of this script,
# which read_sdc sees; the mode's constraints come last.
set sdc_files $::env(SYNTH_SDC)
foreach grade_sdc [lrange $sdc_files 0 end-1] {
  source $grade_sdc
}
read_sdc -read_dir /opt/signoff [lindex $sdc_files end]

# gatesyn times core_rst_n through the scan-mode reset select into every
# switched register, although case analysis holds scan_mode at 0, and then
# relaxes all of core_clk for it (FLOW-042). In this mode the port reaches only
# the reset synchronizer, whose bound layout and sign-off keep, so synthesis
# leaves the port untimed.
set_false_path -from [get_ports core_rst_n]

if {$by_unit} {
  synthesize -effort $::env(SYNTH_EFFORT)
  stat > $reports/synth_modules.txt

  # Cells of each module with its submodules, from the per-module tables
  set text [read [set file [open $reports/synth_modules.txt]]]
  close $file
  set own [dict create]
  set children [dict create]
  set module ""
  foreach line [split $text \n] {
    if {[regexp {^=== (.+) ===$} $line -> module]} {
      if {$module eq "design hierarchy"} {
        set module ""
      } else {
        dict set children $module {}
      }
    } elseif {$module ne "" && [regexp {^\s+(\d+)\s+[\d.]+\s+cells$} $line -> count]} {
      dict set own $module $count
    } elseif {$module ne "" && [regexp {^\s+(\d+)\s+-\s+(\S+)$} $line -> count child]
              && $child ni {ports submodules}} {
      dict lappend children $module $child $count
    }
  }
  proc total {module} {
    upvar own own children children
    set sum [expr {[dict exists $own $module] ? [dict get $own $module] : 0}]
    foreach {child count} [dict get $children $module] {
      incr sum [expr {$count * [total $child]}]
    }
    return $sum
  }
  set table [open $reports/synth_units.txt w]
  puts $table [format "%-24s %8s %8s" module own total]
  foreach module [lsort [dict keys $children]] {
    set mine [expr {[dict exists $own $module] ? [dict get $own $module] : 0}]
    puts $table [format "%-24s %8d %8d" $module $mine [total $module]]
  }
  close $table
  exit
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_STAGES) -words $::env(SYNTH_WORDS)

report_results
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_netlist $out
