# Worst slack through each port under one mode's constraints at one corner,
# read as sign-off reads them

source flow/settings.tcl

set corner $::env(HANDOFF_CORNER)
define_corners $corner
foreach file [corner_libs [string toupper $corner]] {
  read_liberty -corner $corner $file
}
read_db $::env(STAGE_IN)

# Parasitics before the constraints, so that budgets pick their reference
# registers from routed timing, and again after them for the loads
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(STAGE_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
}
set slacks [open $::env(CHECK_OUT) w]
foreach port [concat [all_inputs] [all_outputs]] {
  if {[get_full_name $port] in $sources} continue
  set direction [get_property $port direction]
  foreach side {max min} {
    set worst none
    foreach end [find_timing_paths -through $port -path_delay $side] {
      set slack [get_property $end slack]
      if {$worst eq "none" || $slack < $worst} {
        set worst $slack
      }
    }
    puts $slacks "[get_full_name $port] $direction $side $worst"
  }
}
close $slacks
