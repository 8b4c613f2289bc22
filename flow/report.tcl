# Placed timing of one mode at both corners

source flow/settings.tcl
load_design 0

set mode $::env(REPORT_MODE)
set reports $::env(STAGE_REPORTS)
estimate_parasitics -placement

check_setup -verbose > $reports/${mode}_check_setup.txt
report_checks -path_delay max -scenes ss -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} \
  > $reports/${mode}_setup_paths.txt
report_checks -path_delay min -scenes ff -group_path_count 10 > $reports/${mode}_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${mode}_electrical.txt

set summary [open $reports/${mode}_summary.txt w]
puts $summary [format "%-6s setup WNS %8.1f ps  TNS %10.1f ps (ss)  hold WNS %8.1f ps (ff, ideal clocks)" $mode \
  [worst_slack -max -scene ss] [total_negative_slack -max -scene ss] [worst_slack -min -scene ff]]
close $summary
