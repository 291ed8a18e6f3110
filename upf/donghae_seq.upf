# Power intent of donghae_seq
upf_version 2.1

# Supply ports and nets
create_supply_port VDD -direction in
create_supply_port VDD_SITE -direction in
create_supply_port VSS -direction in

create_supply_net VDD
create_supply_net VDD_SITE
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VDD_SITE -ports VDD_SITE
connect_supply_net VSS -ports VSS

# Domains
create_power_domain PD_TOP -elements {.}
set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS

create_power_domain PD_SITE -elements {u_site0 u_site1 u_site2 u_site3}
set_domain_supply_net PD_SITE -primary_power_net VDD_SITE -primary_ground_net VSS

# Supply states
# VDD_SITE is switched on the board, so the block has no switch cell and no switch control. Its state is seen
# on the vdd_site_good pin.
add_port_state VDD -state {ON 1.2}
add_port_state VDD_SITE -state {ON 1.2} -state {OFF off}
add_port_state VSS -state {GND 0}

create_pst donghae_seq_pst -supplies {VDD VDD_SITE VSS}
add_pst_state RUN -pst donghae_seq_pst -state {ON ON GND}
add_pst_state STANDBY -pst donghae_seq_pst -state {ON OFF GND}

# Both rails are 1.2 V
set_level_shifter site_no_shift -domain PD_SITE -applies_to both -no_shift

# Site output clamps
# Every site output passes an AND2 in the top whose other input is the inverse of an always-on enable, so the
# clamps sit in the parent on VDD and hold 0. The vector outputs of each site take a registered copy of iso_en
# beside their clamps (u_iso_codeK), which follows iso_en. The site inputs come from the top and need
# no isolation.
set_isolation site_clamp -domain PD_SITE -applies_to outputs -clamp_value 0 \
  -isolation_signal iso_en -isolation_sense high -location parent
foreach site {0 1 2 3} {
  set_isolation site${site}_code_clamp -domain PD_SITE -elements [list u_site$site/code u_site$site/code_valid] \
    -applies_to outputs -clamp_value 0 -isolation_signal u_iso_code$site/iso_en -isolation_sense high \
    -location parent
}
use_interface_cell site_clamp_and -domain PD_SITE \
  -strategy {site_clamp site0_code_clamp site1_code_clamp site2_code_clamp site3_code_clamp} \
  -lib_cells {sg13g2_and2_1 sg13g2_and2_2}

# Clamp instances, bit i of each clamp against the site port it takes, in the order of the clamp inputs in
# the RTL of the top
set clamp_order {req_valid req_demand}
for {set i 0} {$i < 10} {incr i} {
  lappend clamp_order "req_line\[$i\]"
}
for {set i 0} {$i < 32} {incr i} {
  lappend clamp_order "cfg_rdata\[$i\]"
}
lappend clamp_order busy
for {set i 0} {$i < 8} {incr i} {
  lappend clamp_order "scan_out\[$i\]"
}

set code_order {}
for {set i 0} {$i < 48} {incr i} {
  lappend code_order "code\[$i\]"
}
lappend code_order code_valid

set clamp_instances {}
foreach site {0 1 2 3} {
  set bit 0
  foreach port $clamp_order {
    lappend clamp_instances [list "u_clamp_site$site/g_bit\[$bit\].u_and" "u_site$site/$port"]
    incr bit
  }

  set code_instances {}
  set bit 0
  foreach port $code_order {
    lappend code_instances [list "u_clamp_site${site}_code/g_bit\[$bit\].u_and" "u_site$site/$port"]
    incr bit
  }
  set_isolation site${site}_code_clamp -domain PD_SITE -update -instance $code_instances
}
set_isolation site_clamp -domain PD_SITE -update -instance $clamp_instances
