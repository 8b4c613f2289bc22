# Supply connections by domain
#
# Every cell's power pin goes to VDD_AON when the cell belongs to an
# always-on group or, like taps and fill, stands inside an always-on region,
# and to VDD_SW otherwise. Rules with -region are not enough here, since they
# left region cells on the first rule's supply, so each pin is connected by
# name and the result is counted.

proc aon_boxes {} {
  set boxes {}
  foreach region [[ord::get_db_block] getRegions] {
    if {[string match AON_* [$region getName]]} {
      foreach box [$region getBoundaries] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc in_aon {inst boxes} {
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    return [string match AON_* [$group getName]]
  }
  if {![$inst isPlaced]} {
    return 0
  }
  set bbox [$inst getBBox]
  set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
  set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

proc supply_net {name type} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  $net setSpecial
  $net setSigType $type
  return $net
}

proc connect_supplies {} {
  set vdd_aon [supply_net VDD_AON POWER]
  set vdd_sw [supply_net VDD_SW POWER]
  set vss [supply_net VSS GROUND]
  set boxes [aon_boxes]
  array set count {aon 0 sw 0 ground 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set aon [in_aon $inst $boxes]
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type eq "POWER"} {
        if {$aon} {
          set supply $vdd_aon
          incr count(aon)
        } else {
          set supply $vdd_sw
          incr count(sw)
        }
      } elseif {$type eq "GROUND"} {
        set supply $vss
        incr count(ground)
      } else {
        continue
      }
      # A dont_touch spare refuses even the net it is on already
      if {[$iterm getNet] ne $supply} {
        $iterm connect $supply
      }
    }
  }
  puts "supplies: $count(aon) pins on VDD_AON, $count(sw) on VDD_SW, $count(ground) on VSS"
  return [array get count]
}
