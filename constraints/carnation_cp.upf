# Carnation-CP power intent (IEEE 1801-2009)

upf_version 2.0
set_design_top carnation_cp

# Domains
# Everything outside the switched core stays on, the clamps and the power
# sequencer among them.
create_power_domain PD_AON -include_scope
create_power_domain PD_SW -elements {u_sw}

# Supply network
# The switched rail is switched outside the block, by the power controller
# that watches pwr_off_ack and reports pwr_rail_good, so the block holds no
# power switch. Both domains share VSS.
create_supply_port VDD_AON -direction in
create_supply_port VDD_SW -direction in
create_supply_port VSS -direction in

create_supply_net VDD_AON -domain PD_AON
create_supply_net VDD_SW -domain PD_SW
create_supply_net VSS -domain PD_AON
create_supply_net VSS -domain PD_SW -reuse

connect_supply_net VDD_AON -ports VDD_AON
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

set_domain_supply_net PD_AON -primary_power_net VDD_AON -primary_ground_net VSS
set_domain_supply_net PD_SW -primary_power_net VDD_SW -primary_ground_net VSS

# Supply states
add_port_state VDD_AON -state {on 0.7}
add_port_state VDD_SW -state {on 0.7} -state {off off}
add_port_state VSS -state {ground 0.0}

create_pst carnation_cp_states -supplies {VDD_AON VDD_SW VSS}
add_pst_state running -pst carnation_cp_states -state {on on ground}
add_pst_state switched_off -pst carnation_cp_states -state {on off ground}

# Level shifting
# Both rails run at the same voltage in every state.
set_level_shifter no_shift -domain PD_SW -applies_to both -no_shift

# Isolation
# The kit has no isolation cells, so the clamps are AND and OR cells that the
# RTL instances in u_aon.u_iso, on the always-on supply. Each strategy names
# them, so no tool adds cells of its own. The enables are active high here:
# the clamps take their inverse on the AND cells' B pins and the OR cell's B
# pin takes iso_status itself.
set clamps_status_low {}
foreach signal {db_ack br_ack br_err core_ready} {
  lappend clamps_status_low [list u_aon/u_iso/u_clamp_$signal/u_and u_sw/$signal]
}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend clamps_status_low [list u_aon/u_iso/u_clamp_br_rdata\[$bit\]/u_clamp/u_and u_sw/br_rdata\[$bit\]]
}
for {set bit 0} {$bit < 3} {incr bit} {
  lappend clamps_status_low [list u_aon/u_iso/u_clamp_core_error\[$bit\]/u_clamp/u_and u_sw/core_error\[$bit\]]
}

set clamps_port {}
foreach signal {cmd_ready fetch_req_valid} {
  lappend clamps_port [list u_aon/u_iso/u_clamp_$signal/u_and u_sw/$signal]
}
foreach {signal low high} {fetch_req_addr 2 47 fetch_req_dwords 0 19 fetch_req_tag 0 1 sb_valid 0 9} {
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend clamps_port [list u_aon/u_iso/u_clamp_$signal\[$bit\]/u_clamp/u_and u_sw/$signal\[$bit\]]
  }
}
foreach {signal width} {sb_offset 12 sb_data 32 sb_context 4} {
  for {set bus 0} {$bus < 10} {incr bus} {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend clamps_port [list u_aon/u_iso/u_clamp_$signal\[$bus\]/u_bit\[$bit\]/u_clamp/u_and \
        u_sw/$signal\[[expr {$bus * $width + $bit}]\]]
    }
  }
}
set clamps_scan {}
for {set chain 2} {$chain < 16} {incr chain} {
  lappend clamps_scan [list u_aon/u_iso/u_clamp_scan_out\[$chain\]/u_clamp/u_and u_sw/scan_out\[[expr {$chain - 2}]\]]
}

# Status into the always-on logic, held from the commit until the switched
# reset has been held long enough after the rail returned
set_isolation iso_status_low -domain PD_SW \
  -elements {u_sw/db_ack u_sw/br_ack u_sw/br_err u_sw/br_rdata u_sw/core_ready u_sw/core_error} \
  -applies_to outputs -clamp_value 0 \
  -isolation_power_net VDD_AON -isolation_ground_net VSS \
  -isolation_signal u_aon/iso_status -isolation_sense high -location parent \
  -instance $clamps_status_low

# Idle reads as set while the domain is off, so the sequencer never waits on it
set_isolation iso_status_high -domain PD_SW \
  -elements {u_sw/core_idle} \
  -applies_to outputs -clamp_value 1 \
  -isolation_power_net VDD_AON -isolation_ground_net VSS \
  -isolation_signal u_aon/iso_status -isolation_sense high -location parent \
  -instance [list {u_aon/u_iso/u_clamp_core_idle/u_or u_sw/core_idle}]

# Port outputs, held at 0 from the commit until the core reports ready
set_isolation iso_port -domain PD_SW \
  -elements {u_sw/cmd_ready u_sw/fetch_req_valid u_sw/fetch_req_addr u_sw/fetch_req_dwords
             u_sw/fetch_req_tag u_sw/sb_valid u_sw/sb_offset u_sw/sb_data u_sw/sb_context} \
  -applies_to outputs -clamp_value 0 \
  -isolation_power_net VDD_AON -isolation_ground_net VSS \
  -isolation_signal u_aon/iso_port -isolation_sense high -location parent \
  -instance $clamps_port

# Ends of the switched scan chains, passed only in scan mode, which also
# forces isolation off
set_isolation iso_scan -domain PD_SW \
  -elements {u_sw/scan_out} \
  -applies_to outputs -clamp_value 0 \
  -isolation_power_net VDD_AON -isolation_ground_net VSS \
  -isolation_signal u_aon/scan_mode -isolation_sense low -location parent \
  -instance $clamps_scan
