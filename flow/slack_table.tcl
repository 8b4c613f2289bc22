# Setup endpoints short of the repair's margin, by unit and by path class
#
# slack_table FILE SCENE MARGIN writes, for every setup endpoint whose worst
# path has less than MARGIN ps of slack at SCENE, one line with its class,
# unit, slack, start and end, and a table of counts and worst slack by unit
# and by class. The class follows the path's ends: a macro's output, a
# register or a port at the start, a register, a macro's input or a port at
# the end. The unit is the endpoint's instance path, cut after its second
# level, with the index of an array of units replaced by [*].

proc slack_table_unit {name} {
  if {[string first / $name] < 0} {
    return ports
  }
  set parts [split [string range $name 0 [expr {[string last / $name] - 1}]] .]
  set unit [join [lrange $parts 0 1] .]
  regsub -all {\[[0-9]+\]} $unit {[*]} unit
  return $unit
}

proc slack_table_kind {name macros} {
  if {[string first / $name] < 0} {
    return port
  }
  set cell [get_cells -quiet [string range $name 0 [expr {[string last / $name] - 1}]]]
  if {[llength $cell] == 1 && [get_property $cell ref_name] in $macros} {
    return macro
  }
  return register
}

proc slack_table {path scene margin} {
  set macros $::macros
  set paths [find_timing_paths -path_delay max -scene $scene -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $margin -unique_paths_to_endpoint]
  set rows {}
  foreach p $paths {
    set start [get_full_name [get_property $p startpoint]]
    set end [get_full_name [get_property $p endpoint]]
    set slack [get_property $p slack]
    set from [slack_table_kind $start $macros]
    set to [slack_table_kind $end $macros]
    set class [dict get {
      register,register register-register
      macro,register macro-register
      register,macro register-macro
      macro,macro macro-macro
      port,register input
      port,macro input
      port,port input-output
      register,port output
      macro,port output
    } $from,$to]
    lappend rows [list $class [slack_table_unit $end] $slack $start $end]
  }

  set file [open $path w]
  puts $file "Setup endpoints under +$margin ps at $scene: [llength $rows]"
  puts $file [format "Worst setup slack: %.1f ps" [worst_slack -max -scene $scene]]
  foreach {title index} {"By path class" 0 "By unit of the endpoint" 1} {
    puts $file ""
    puts $file $title
    set count [dict create]
    set worst [dict create]
    foreach row $rows {
      set key [lindex $row $index]
      dict incr count $key
      set slack [lindex $row 2]
      if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
        dict set worst $key $slack
      }
    }
    set keys {}
    dict for {key n} $count {
      lappend keys [list $key [dict get $worst $key] $n]
    }
    foreach entry [lsort -real -index 1 $keys] {
      lassign $entry key slack n
      puts $file [format "  %-28s %6d  worst %+7.1f" $key $n $slack]
    }
  }
  puts $file ""
  puts $file "Endpoints (class, unit, slack, start, end)"
  foreach row [lsort -real -index 2 $rows] {
    lassign $row class unit slack start end
    puts $file [format "  %-16s %-24s %+7.1f  %s -> %s" $class $unit $slack $start $end]
  }
  close $file
}
