# The shift SDC holds scan_en at its port again, which shuts every clock gate.
s/^set_case_analysis 1 \[get_pins -of_objects .*"lib_pin_name == SE"\]$/set_case_analysis 1 [get_ports {scan_en}]/
