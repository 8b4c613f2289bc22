# Power intent read against the final netlist and the RTL's switched ports

set platform_dir $::env(PLATFORM_DIR)
set upf_file $::env(UPF_FILE)

# Design
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform_dir/lef/$macro.lef
}
read_verilog $::env(NETLIST)
link_design carnation_cp
set block [ord::get_db_block]

# Ports that leave the switched domain, and the always-on signals, from the RTL
proc rtl_text {module} {
  set file [open rtl/$module.sv]
  set text [read $file]
  close $file
  return $text
}
set core_header [lindex [regexp -inline {module cp_core.*?\n\);} [rtl_text cp_core]] 0]
set switched_outputs [lmap {all name} [regexp -all -inline {output\s+logic\s*(?:\[[^\]]*\]\s*)*(\w+)} $core_header] {set name}]
if {[llength $switched_outputs] == 0} {
  error "upf: no outputs of cp_core found in the RTL"
}
set aon_text [rtl_text cp_aon]

# Options of a command: a dict of the given ones, with unknown ones refused.
# A repeated key keeps a list of its values.
proc options {command arguments keys flags {repeated {}}} {
  set found [dict create]
  set positional {}
  while {[llength $arguments]} {
    set arguments [lassign $arguments word]
    if {$word in $flags} {
      dict set found $word 1
    } elseif {$word in $keys} {
      if {![llength $arguments]} {
        error "upf: $command $word has no value"
      }
      set arguments [lassign $arguments value]
      if {$word in $repeated} {
        dict lappend found $word $value
      } else {
        dict set found $word $value
      }
    } elseif {[string match -* $word]} {
      error "upf: $command takes no option $word"
    } else {
      lappend positional $word
    }
  }
  dict set found positional $positional
  return $found
}

# Commands this OpenROAD lacks
# Its UPF reader takes domains, isolation and level shifting but not the
# supply network or the power states, so those are read here with their
# options checked, and their names kept for the checks at the end.
set supply_ports {}
set supply_nets {}
set domain_supplies [dict create]
set port_states [dict create]
set pst_states {}

proc upf_version {version} {
  if {$version ni {2.0 2.1}} {
    error "upf: version $version, not 2.0 or 2.1"
  }
}

proc set_design_top {top} {
  if {$top ne "carnation_cp"} {
    error "upf: design top $top"
  }
}

proc create_supply_port {args} {
  set given [options create_supply_port $args {-direction} {}]
  lappend ::supply_ports [lindex [dict get $given positional] 0]
}

proc create_supply_net {args} {
  set given [options create_supply_net $args {-domain} {-reuse}]
  set net [lindex [dict get $given positional] 0]
  if {$net in [dict keys $::supply_nets] && ![dict exists $given -reuse]} {
    error "upf: supply net $net created twice without -reuse"
  }
  dict lappend ::supply_nets $net [dict get $given -domain]
}

proc connect_supply_net {args} {
  set given [options connect_supply_net $args {-ports} {}]
  set net [lindex [dict get $given positional] 0]
  foreach port [dict get $given -ports] {
    if {$port ni $::supply_ports || ![dict exists $::supply_nets $net]} {
      error "upf: connect_supply_net $net to $port, one of them undefined"
    }
    dict set ::connected $net $port
  }
}

proc set_domain_supply_net {args} {
  set given [options set_domain_supply_net $args {-primary_power_net -primary_ground_net} {}]
  set domain [lindex [dict get $given positional] 0]
  foreach key {-primary_power_net -primary_ground_net} {
    set net [dict get $given $key]
    if {![dict exists $::supply_nets $net] || $domain ni [dict get $::supply_nets $net]} {
      error "upf: $domain $key $net is no supply net of that domain"
    }
    dict set ::domain_supplies $domain $key $net
  }
}

proc add_port_state {args} {
  set given [options add_port_state $args {-state} {} {-state}]
  set port [lindex [dict get $given positional] 0]
  foreach state [dict get $given -state] {
    lassign $state name value
    if {![string is double -strict $value] && $value ne "off"} {
      error "upf: port state $port $name has value $value"
    }
    dict set ::port_states $port $name $value
  }
}

proc create_pst {args} {
  set given [options create_pst $args {-supplies} {}]
  set ::pst_supplies [dict get $given -supplies]
}

proc add_pst_state {args} {
  set given [options add_pst_state $args {-pst -state} {}]
  set states [dict get $given -state]
  if {[llength $states] != [llength $::pst_supplies]} {
    error "upf: power state [dict get $given positional] names [llength $states] states for [llength $::pst_supplies] supplies"
  }
  foreach supply $::pst_supplies state $states {
    if {![dict exists $::port_states $supply $state]} {
      error "upf: power state [dict get $given positional] uses $supply $state, which is not defined"
    }
  }
  lappend ::pst_states $states
}

# Commands OpenROAD takes in part
# The top domain is named with OpenROAD's '.', and an isolation strategy's
# elements, supplies and clamp instances are checked here before the rest
# goes to OpenROAD.
rename create_power_domain openroad_create_power_domain
proc create_power_domain {args} {
  set given [options create_power_domain $args {-elements} {-include_scope}]
  set domain [lindex [dict get $given positional] 0]
  if {[dict exists $given -include_scope]} {
    openroad_create_power_domain -elements {.} $domain
  } else {
    openroad_create_power_domain -elements [dict get $given -elements] $domain
  }
  lappend ::domains $domain
}

rename set_isolation openroad_set_isolation
set isolated {}
set clamps_named {}
proc set_isolation {args} {
  set given [options set_isolation $args {-domain -elements -applies_to -clamp_value -isolation_power_net
    -isolation_ground_net -isolation_signal -isolation_sense -location -instance} {}]
  set name [lindex [dict get $given positional] 0]

  foreach element [dict get $given -elements] {
    if {![regexp {^u_sw/(\w+)$} $element -> port] || $port ni $::switched_outputs} {
      error "upf: $name isolates $element, which is no output of u_sw"
    }
    lappend ::isolated $port
  }
  set power [dict get $given -isolation_power_net]
  if {$power ne [dict get $::domain_supplies PD_AON -primary_power_net]} {
    error "upf: $name clamps on $power, not on the always-on supply"
  }
  set signal [dict get $given -isolation_signal]
  if {![regexp {^u_aon/(\w+)$} $signal -> net] || ![regexp "logic\[^;\]*\\m$net\\M" $::aon_text]} {
    error "upf: $name is enabled by $signal, which the always-on RTL does not declare"
  }
  foreach pair [dict get $given -instance] {
    lassign $pair instance port
    set flat [string map {/ . [ \\[ ] \\]} $instance]
    if {[$::block findInst $flat] eq "NULL"} {
      error "upf: clamp $instance of $name is not in the netlist"
    }
    lappend ::clamps_named $flat
  }

  openroad_set_isolation -domain [dict get $given -domain] -applies_to [dict get $given -applies_to] \
    -clamp_value [dict get $given -clamp_value] -isolation_signal $signal \
    -isolation_sense [dict get $given -isolation_sense] -location [dict get $given -location] $name
}

read_upf -file $upf_file

# Whole-intent checks
set problems {}
foreach port $switched_outputs {
  set count [llength [lsearch -all -exact $isolated $port]]
  if {$count != 1} {
    lappend problems "u_sw/$port is isolated by $count strategies"
  }
}
set clamps_in_netlist {}
foreach inst [$block getInsts] {
  # The always-on scan chains 0 and 1 end on clamps that isolate nothing
  if {[string match u_aon.u_iso.* [$inst getName]]
      && ![regexp {^u_aon\.u_iso\.u_clamp_scan_out\\?\[[01]\\?\]} [$inst getName]]} {
    lappend clamps_in_netlist [$inst getName]
  }
}
if {[lsort $clamps_in_netlist] ne [lsort -unique $clamps_named] || [llength $clamps_named] != [llength $clamps_in_netlist]} {
  lappend problems "[llength $clamps_named] clamps named, [llength $clamps_in_netlist] in the netlist"
}
foreach domain $domains {
  if {![dict exists $domain_supplies $domain -primary_power_net] || ![dict exists $domain_supplies $domain -primary_ground_net]} {
    lappend problems "$domain has no primary supply"
  }
}
foreach net [dict keys $supply_nets] {
  if {![dict exists $connected $net]} {
    lappend problems "supply net $net reaches no port"
  }
}
set switched_power [dict get $domain_supplies PD_SW -primary_power_net]
set always_on_power [dict get $domain_supplies PD_AON -primary_power_net]
if {[dict get $domain_supplies PD_SW -primary_ground_net] ne [dict get $domain_supplies PD_AON -primary_ground_net]} {
  lappend problems "the domains do not share their ground"
}
set off_state 0
foreach states $pst_states {
  set state [dict create {*}[concat {*}[lmap supply $pst_supplies value $states {list $supply $value}]]]
  if {[dict get $port_states [dict get $connected $always_on_power] [dict get $state [dict get $connected $always_on_power]]] eq "off"} {
    lappend problems "a power state has the always-on supply off"
  }
  if {[dict get $port_states [dict get $connected $switched_power] [dict get $state [dict get $connected $switched_power]]] eq "off"} {
    set off_state 1
  }
}
if {!$off_state} {
  lappend problems "no power state has the switched supply off"
}

puts "upf: [llength $domains] domains, [llength [dict keys $supply_nets]] supply nets, [llength $pst_states] power states,\
  [llength $switched_outputs] switched outputs isolated, [llength $clamps_named] clamps named"
if {[llength $problems]} {
  error "upf: FAIL [join $problems {; }]"
}
puts "upf: PASS"
