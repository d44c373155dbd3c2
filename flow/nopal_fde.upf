upf_version 2.1
set_scope /

# power domains
create_power_domain PD_TOP -include_scope
create_power_domain PD_IT -elements {u_it}

# supply ports and nets
create_supply_port VDD
create_supply_port VDD_IT
create_supply_port VSS
create_supply_net VDD
create_supply_net VDD_IT
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_IT -ports VDD_IT
connect_supply_net VSS -ports VSS

# supply sets
create_supply_set SS_TOP -function {power VDD} -function {ground VSS}
create_supply_set SS_IT -function {power VDD_IT} -function {ground VSS}
associate_supply_set SS_TOP -handle PD_TOP.primary
associate_supply_set SS_IT -handle PD_IT.primary

# power states
# VDD_IT is switched by a board regulator, so the block holds no power switch
add_port_state VDD -state {ON 1.2}
add_port_state VDD_IT -state {ON 1.2} -state {OFF off}
add_port_state VSS -state {GND 0.0}
create_pst nopal_states -supplies {VDD VDD_IT VSS}
add_pst_state func -pst nopal_states -state {ON ON GND}
add_pst_state func_off -pst nopal_states -state {ON OFF GND}

# isolation
# the strategy is built in: 134 sg13g2_and2_1 clamps of the RTL in u_iso (u_clamp_sm, u_clamp_if,
# u_clamp_llr and u_clamp_busy) and 3 on the region's scan outputs (u_iso/u_clamp_scan, added when
# the chains are stitched), all on the always-on side, enabled low by iso_en_n from u_seq, so
# implementation tools must map the strategy to those cells and insert none. Four spare cells of the
# same kind (u_iso/spare_clamp_*) stand tied off in the clamp band for a clamp added in metal.
set_isolation iso_it_outputs -domain PD_IT -applies_to outputs \
  -clamp_value 0 -isolation_signal iso_en_n -isolation_sense low \
  -isolation_supply SS_TOP -location parent
use_interface_cell iso_it_clamps -strategy iso_it_outputs -domain PD_IT -lib_cells sg13g2_and2_1

# both rails are 1.2 V, so no level shifters
set_level_shifter no_shift_it -domain PD_IT -applies_to both -rule both -location parent -no_shift
