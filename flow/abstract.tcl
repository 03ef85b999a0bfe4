read_db $::env(FLOW_BUILD)/final/6_final.odb
write_abstract_lef -bloat_occupied_layers $::env(FLOW_BUILD)/final/rhea_ess.lef
