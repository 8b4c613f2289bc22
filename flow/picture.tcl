# Layout picture for the README, from a DEF

source [file join [file dirname [info script]] settings.tcl]

foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(STAGE_IN_DEF)

# The supply mesh and the signal wires would hide the cells and macros, so the
# picture shows only what is placed
foreach net [[ord::get_db_block] getNets] {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
save_image -width 480 $::env(STAGE_OUT)
