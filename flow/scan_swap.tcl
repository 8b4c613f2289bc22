# Scan flops in place of the plain ones, before placement

source flow/settings.tcl
source flow/supplies.tcl
load_design

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap DFFHQN for SDFH
# The scan twin has two more pins, so the cell is rebuilt under its own name
# with its place, group and nets. SE goes to scan_en, and SI stays open until
# the chains are stitched. Flops with an asynchronous reset have no twin and
# are left as they are: those are the synchronizers.
set swapped 0
set kept [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL)$} $master -> size vt]} {
    if {[regexp {^(DFF|ASYNC)} $master]} {
      dict incr kept $master
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]

  set name [$inst getName]
  set group [$inst getGroup]
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
  }
  incr swapped
}

set report [open $::env(STAGE_REPORTS)/scan_swap.txt w]
puts $report "swapped to SDFH: $swapped"
dict for {master count} $kept {
  puts $report "left as $master: $count"
}
close $report
puts "scan swap: $swapped flops, left [dict values $kept] ([dict keys $kept])"

foreach master [dict keys $kept] {
  if {![string match DFFASRHQN* $master]} {
    error "scan swap: $master has no scan twin"
  }
}
if {$swapped == 0} {
  error "scan swap: no flop swapped"
}

connect_supplies
write_db $::env(STAGE_OUT)
