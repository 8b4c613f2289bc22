# Global placement, timing driven, ahead of scan stitching

source flow/settings.tcl
source flow/supplies.tcl
load_design

set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# The scan_en tree is built by place once the chains are stitched, with a
# part in each domain, so placement must not buffer that net first.
set_dont_touch [get_nets scan_en]

set before [cell_names]
global_placement -timing_driven -routability_driven -density 0.65
join_domains $before

estimate_parasitics -placement
report_tns > $::env(STAGE_REPORTS)/place_global_timing.txt
report_wns >> $::env(STAGE_REPORTS)/place_global_timing.txt

connect_supplies
write_db $::env(STAGE_OUT)
