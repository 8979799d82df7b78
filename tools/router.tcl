# laypnr settings, read with the constraints in every layout stage
# resets stay as synthesized, so equivalence and the RTL check pair every register
set_opt_config -keep_reset_gates 1
# every port keeps a buffer of its own at its pin, which sign-off asks for
set_opt_config -keep_port_buffers 1

# a functional ECO: the routed design takes on a new netlist, keeping the cells that still serve; new cells
# get a place nearby, which the stage then legalizes
proc take_netlist {netlist} {
  update_netlist $netlist
}
