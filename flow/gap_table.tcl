# Setup endpoints of the final database under the flow's own parasitics and
# under the sign-off's, in one timer, for flow/gap_compare.py

source flow/settings.tcl
source flow/slack_table.tcl

load_design 1 {ss ff}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$::timing_extraction_options
slack_table $::env(GAP_TABLE).flow ss $::env(GAP_MARGIN)

read_spef -corner ss $::env(GAP_SPEF)
slack_table $::env(GAP_TABLE).signoff ss $::env(GAP_MARGIN)
