# The func SDC budgets a port that the netlist does not have.
s/\[get_ports {tdi}\]$/[get_ports {tdi_sync}]/
