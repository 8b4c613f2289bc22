# Timing model of the block at one grade and corner
#
# A session holds a single corner: with several loaded, the model of the
# fast corner took the slow corner's delays.

source flow/settings.tcl

set grade $::env(HANDOFF_GRADE)
set corner $::env(HANDOFF_CORNER)

define_corners $corner
foreach file [corner_libs [string toupper $corner]] {
  read_liberty -corner $corner $file
}
read_db $::env(STAGE_IN)

# The constraints hold plain budgets and no driving cells, so that no port's
# driver counts into the arcs, the clock's least of all. The model keeps the
# derates and leaves the clock uncertainty to the top.
foreach sdc $::env(STAGE_SDC) {
  read_sdc $sdc
}
read_spef $::env(HANDOFF_SPEF)

write_timing_model -corner $corner -library_name carnation_cp_${grade}_$corner -cell_name carnation_cp \
  $::env(HANDOFF_WORK)/carnation_cp_${grade}_${corner}_written.lib
