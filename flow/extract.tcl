source [file join [file dirname [info script]] settings.tcl]

# Extraction runs in a session of its own, since it drops the router's patches from the database that it reads.
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
file mkdir [file dirname $::env(EXTRACT_SPEF)]
write_spef $::env(EXTRACT_SPEF)
