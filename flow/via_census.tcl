# Census of the supply vias' M4 pieces, by place and height
#
# An M4 shape whose height is an even multiple of 24 nm breaks the deck's
# rule M4.W.3. The SRAMs have no layout, so the M4 piece of a via onto
# their pins stands alone in the GDS, as do the pieces of the M2-to-M5
# stacks. Every piece at one spot is merged first, since stacked vias draw
# their M4 pieces over each other.

proc via_census {report_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Places: the always-on regions, the macros with their halo, the rest
  set places {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend places [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set halo [expr {round(1.0 * $dbu)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend places [list "macro [[$inst getMaster] getName]" \
      [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }

  # M4 pieces of every via, merged by spot
  array set pieces {}
  foreach net {VDD_SW VDD_AON VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} continue
        lassign [$sbox getViaXY] x y
        foreach box [$sbox getViaBoxes] {
          if {[[$box getTechLayer] getName] ne "M4"} continue
          set key "$net $x"
          lappend pieces($key) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }

  array set counts {}
  set illegal 0
  foreach key [array names pieces] {
    set spans [lsort -integer -index 1 $pieces($key)]
    set merged {}
    foreach span $spans {
      lassign $span x0 y0 x1 y1
      if {[llength $merged] > 0} {
        lassign [lindex $merged end] mx0 my0 mx1 my1
        if {$y0 <= $my1 && $x0 < $mx1 && $x1 > $mx0} {
          lset merged end [list [expr {min($x0, $mx0)}] $my0 [expr {max($x1, $mx1)}] [expr {max($y1, $my1)}]]
          continue
        }
      }
      lappend merged $span
    }
    foreach span $merged {
      lassign $span x0 y0 x1 y1
      set place core
      foreach entry $places {
        lassign $entry name px0 py0 px1 py1
        if {$x0 >= $px0 && $x1 <= $px1 && $y0 >= $py0 && $y1 <= $py1} {
          set place $name
          break
        }
      }
      set height [expr {$y1 - $y0}]
      set unit [expr {round(0.024 * $dbu)}]
      set even [expr {$height % (2 * $unit) == 0 && $height <= 20 * $unit}]
      if {$even} {
        incr illegal
      }
      set width_nm [expr {round(($x1 - $x0) * 1000.0 / $dbu)}]
      set height_nm [expr {round($height * 1000.0 / $dbu)}]
      incr counts([list $place $width_nm $height_nm [expr {$even ? "even" : "odd"}]])
    }
  }

  set out [open $report_file w]
  puts $out [format "%-28s %8s %8s %6s %8s" place width height rule count]
  foreach key [lsort [array names counts]] {
    lassign $key place width height parity
    puts $out [format "%-28s %8d %8d %6s %8d" $place $width $height $parity $counts($key)]
  }
  puts $out "even-height pieces: $illegal"
  close $out
  return $illegal
}
