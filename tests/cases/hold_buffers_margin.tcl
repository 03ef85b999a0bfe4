source flow/setup.tcl
read_db $::env(CHECK_ODB)
read_sdc constraints/rhea_ess.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# HOLD REPAIR WITH A 150 PS MARGIN
# The margin is far above the 8 ps hold uncertainty, so the buffers exceed 8% of the cell area.
repair_timing -hold -hold_margin 150 -max_buffer_percent 50

file mkdir $::env(CHECK_CASES)
write_db $::env(CHECK_CASES)/hold_buffers_margin.odb
