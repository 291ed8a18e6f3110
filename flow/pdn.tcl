# Power grid
source $::env(FLOW_DIR)/setup.tcl
read_db $build/3_scan.odb
design_setup

source $::env(FLOW_DIR)/pdn_$level.tcl

check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/4_pdn.odb
