# PORT DRIVERS (flow/eco_ports.tcl)
# The port buffers of the first ECO round are of the same cell. A weak driver reads its timing model several
# picoseconds off flat timing with only a few microns of wire on the port net, so every other output gets one.
set port_driver_cell BUFx4_ASAP7_75t_R
set port_driver_reach 5.0
