# Global placement, timing driven, ahead of scan stitching

source flow/settings.tcl
source flow/supplies.tcl

# The scan controls stay held as in the functional mode here: scan_en is one
# net of twenty thousand loads until its tree is built, and would steer the
# placement.
load_design 0

set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# The scan_en tree is built with the chains, a part in each domain, so
# placement must not buffer that net first.
set_dont_touch [get_nets scan_en]

set before [cell_names]
global_placement -timing_driven -routability_driven -density 0.65
join_domains $before

estimate_parasitics -placement
report_tns > $::env(STAGE_REPORTS)/place_global_timing.txt
report_wns >> $::env(STAGE_REPORTS)/place_global_timing.txt

connect_supplies
write_db $::env(STAGE_OUT)
