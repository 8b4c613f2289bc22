# Repair, legalization and timing repair of the stitched placement

source flow/settings.tcl
source flow/supplies.tcl
load_design

set_routing_layers -signal M2-M7 -clock M4-M7

# Port buffers
# Every port but the clocks meets a buffer next to its pin. An output's
# buffer joins the always-on group of the cell that drives the port. An input
# gets a buffer for each domain among its loads, in that domain; a switched
# one starts on the pin, and legalization takes it out of the fence there.
# Loads that are buffers already, as at the top of the scan_en trees, keep
# the port.
set block [ord::get_db_block]
set port_master [[ord::get_db] findMaster $port_buffer]

proc pin_center {bterm} {
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc into_box {point box master} {
  lassign $point x y
  list [expr {min(max($x, [$box xMin]), [$box xMax] - [$master getWidth])}] \
    [expr {min(max($y, [$box yMin]), [$box yMax] - [$master getHeight])}]
}

proc fence {group} {
  lindex [[$group getRegion] getBoundaries] 0
}

proc add_port_buffer {name input output location group} {
  set buffer [odb::dbInst_create [ord::get_db_block] $::port_master ${name}_buf]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  if {$group ne "NULL"} {
    $group addInst $buffer
  }
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
array set port_buffers {output 0 input_aon 0 input_sw 0}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
  set label [string map {[ _ ] {}} [$bterm getName]]

  if {[$bterm getIoType] eq "OUTPUT"} {
    set driver [driver_inst $net]
    if {$driver eq "NULL"} continue
    set group [$driver getGroup]
    if {$group eq "NULL"} {
      error "port buffers: [$bterm getName] is driven by [$driver getName] of the switched domain"
    }
    set inner [odb::dbNet_create $block ${label}_out]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    add_port_buffer ${label}_out $inner $net [into_box [pin_center $bterm] [fence $group] $port_master] $group
    incr port_buffers(output)
    continue
  }

  set loads [dict create]
  foreach iterm [$net getITerms] {
    set group [[$iterm getInst] getGroup]
    dict lappend loads [expr {$group eq "NULL" ? "sw" : [$group getName]}] $iterm
  }
  dict for {domain iterms} $loads {
    set logic 0
    foreach iterm $iterms {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        incr logic
      }
    }
    if {$logic == 0} continue
    if {$domain eq "sw"} {
      set group NULL
      set location [into_box [pin_center $bterm] [$block getCoreArea] $port_master]
      incr port_buffers(input_sw)
    } else {
      set group [$block findGroup $domain]
      set location [into_box [pin_center $bterm] [fence $group] $port_master]
      incr port_buffers(input_aon)
    }
    set suffix [string tolower $domain]
    set inner [odb::dbNet_create $block ${label}_$suffix]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    add_port_buffer ${label}_$suffix $net $inner $location $group
  }
}
puts "port buffers: $port_buffers(output) on outputs, $port_buffers(input_aon) always-on and\
  $port_buffers(input_sw) switched on inputs"

estimate_parasitics -placement
set before [cell_names]
repair_design
join_domains $before
detailed_placement

# Setup repair removes no buffer and rebuilds no logic, so that the port
# buffers and the clamps stay as they are
estimate_parasitics -placement
set before [cell_names]
repair_timing -setup -skip_buffer_removal {*}$::setup_repair_options
join_domains $before
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_tns > $::env(STAGE_REPORTS)/place_detail_timing.txt
report_wns >> $::env(STAGE_REPORTS)/place_detail_timing.txt

connect_supplies
check_spares
write_db $::env(STAGE_OUT)
write_def $::env(STAGE_OUT_DEF)
