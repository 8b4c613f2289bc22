# Repair, legalization and timing repair of the stitched placement

source flow/settings.tcl
source flow/supplies.tcl
load_design

set_routing_layers -signal M2-M7 -clock M4-M7

estimate_parasitics -placement
set before [cell_names]
repair_design
join_domains $before
detailed_placement

estimate_parasitics -placement
set before [cell_names]
repair_timing -setup
join_domains $before
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_tns > $::env(STAGE_REPORTS)/place_detail_timing.txt
report_wns >> $::env(STAGE_REPORTS)/place_detail_timing.txt

connect_supplies
write_db $::env(STAGE_OUT)
write_def $::env(STAGE_OUT_DEF)
