# SLEW AND CAPACITANCE
# scan_mode is held by case analysis but drives loads across the die, so its case is lifted for the repair
# to see its slew.
# The output ports' drivers are kept out of repair (placement stage), and repair_design stops when it would put
# a buffer ahead of one (RSZ-3006). They are freed for this repair alone: a buffer ahead of a driver leaves
# the port net as the views describe it.
set port_drivers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch] && [string match port_driver_* [$inst getName]]} { lappend port_drivers $inst }
}
foreach driver $port_drivers { $driver setDoNotTouch 0 }
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]
foreach driver $port_drivers { $driver setDoNotTouch 1 }
puts "ECO: [llength $port_drivers] output drivers kept out of repair but for repair_design"

# SETUP AND HOLD REPAIR
# Repairs run on the extracted parasitics of the routed database. With no margin, a path that the repair left
# at +0.2 ps read -1.9 ps in sign-off, so setup is repaired with 5 ps to spare. The round only swaps threshold
# voltages for setup: the swapped cells keep their places and wires, so the extracted parasitics stay true
# once routed, where resized and buffered cells moved and lost up to 16 ps to their new wires. The hold
# buffers are freed for hold repair alone, as in the clock tree stage, and only their nets are routed again.
repair_timing -setup -setup_margin 5.0 -skip_buffer_removal -sequence vt_swap
unset_dont_use [get_lib_cells $hold_buffers]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_buffers]
