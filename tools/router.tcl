# laypnr settings, read with the constraints in every layout stage
# resets stay as synthesized, so equivalence and the RTL check pair every register
set_opt_config -keep_reset_gates 1
# every port keeps a buffer of its own at its pin, which sign-off asks for
set_opt_config -keep_port_buffers 1
