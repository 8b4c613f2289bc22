# One grade's mode, or shift, as evaluated at one corner, with the clock
# arrival at each register that a port budget counts from

source flow/settings.tcl

set corner $::env(HANDOFF_CORNER)
set name $::env(HANDOFF_NAME)
set work $::env(HANDOFF_WORK)

define_corners $corner
foreach file [corner_libs [string toupper $corner]] {
  read_liberty -corner $corner $file
}
read_db $::env(STAGE_IN)

# The budgets pick their reference registers from routed timing, as sign-off
# does, so the parasitics are read before the constraints. They are read
# again after them, since the loads that the constraints set count only from
# the next reading.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(STAGE_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

set evaluated $work/${name}_${corner}_evaluated.sdc
write_sdc -digits 4 $evaluated

# Reference registers
# A budget with -reference_pin counts from the clock's arrival at that pin,
# early or late, so both are listed.
set file [open $evaluated]
set text [read $file]
close $file
set pins [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]]

set arrivals [open $work/${name}_${corner}_references.txt w]
foreach reference $pins {
  regexp {\{([^\}]+)\}} $reference -> pin
  with_output_to_variable report [list report_arrival -digits 4 [get_pins $pin]]
  set found 0
  foreach {line clock early late} [regexp -all -inline -line {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $report] {
    puts $arrivals "$pin $clock $early $late"
    incr found
  }
  if {$found == 0} {
    error "handoff_sdc: no rising clock arrival at $pin: $report"
  }
}
close $arrivals
puts "handoff_sdc: $name at $corner, [llength $pins] reference registers"
