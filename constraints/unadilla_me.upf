upf_version 2.1

set_design_top unadilla_me

# supplies
create_supply_port VDD
create_supply_port VDD_ME
create_supply_port VSS
create_supply_net VDD
create_supply_net VDD_ME
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_ME -ports VDD_ME
connect_supply_net VSS -ports VSS
create_supply_set ss_always_on -function {power VDD} -function {ground VSS}
create_supply_set ss_switched -function {power VDD_ME} -function {ground VSS}

# domains
create_power_domain PD_TOP -include_scope -supply {primary ss_always_on}
create_power_domain PD_CORE -elements {u_core} -supply {primary ss_switched}

# VDD_ME is switched by an external load switch that vdd_me_req drives, so no
# switch cell is inferred here
add_power_state ss_switched -state ON {-supply_expr {power == `{FULL_ON, 1.2} && ground == `{FULL_ON, 0.0}}}
add_power_state ss_switched -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}}}
add_power_state ss_always_on -state ON {-supply_expr {power == `{FULL_ON, 1.2} && ground == `{FULL_ON, 0.0}}}

# isolation
# the clamps are AND gates instantiated in the RTL (me_clamp, sg13g2_and2_1);
# this strategy names them so that tools see the outputs as isolated. the signal is
# named by the top's net, which the routed netlist keeps; the sequencer's output pin is
# flattened away there.
set_isolation iso_core_outputs -domain PD_CORE -applies_to outputs \
  -isolation_supply_set ss_always_on -clamp_value 0 \
  -isolation_signal clamp_pass -isolation_sense low \
  -location parent
use_interface_cell iso_core_outputs_cells -strategy iso_core_outputs \
  -domain PD_CORE -lib_cells {sg13g2_and2_1}
