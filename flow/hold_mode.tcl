source $::env(FLOW_DIR)/common.tcl
source $::env(DESIGN_DIR)/clock.tcl
source $::env(FLOW_DIR)/scan_hold.tcl
set mode $::env(HOLD_MODE)
load_stage $::env(HOLD_FROM) {slow fast}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# TEST MODE HOLD
# The functional stages repair hold with scan_en and the BIST select free, but the tester drives every port
# on clk in shift, which puts the reset and scan_en ports on synchronizer first stages that func leaves
# untimed for hold. The mode's own constraints are read alone, since two modes in one session crash the
# timer. Setup in the mode read stays guarded, and func is read again in the next stage.
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/$mode.sdc
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells $dont_use_cells]
unset_dont_use [get_lib_cells $hold_buffers]
estimate_parasitics -placement
puts "scan hold: [repair_scan_hold $hold_margin [lindex $hold_buffers end]] delay cells at scan data pins"
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage hold_$mode
save_stage hold_$mode
