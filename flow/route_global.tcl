source $::env(FLOW_DIR)/common.tcl
load_stage hold_mbist {slow fast}
source $::env(DESIGN_DIR)/clock.tcl
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# M2 and M3 carry the pin access, so the global router leaves them more room than the stock 0.25, and the
# upper layers, which were under a fifth used, take the difference.
foreach {layer adjustment} {M2 0.45 M3 0.35 M4 0.25 M5 0.2 M6 0.2 M7 0.2} {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use [get_lib_cells $dont_use_cells]

# GLOBAL ROUTE
# global_route stops with GRT-0116 while any overflow is left. The database is kept for the congestion
# viewer before the error is passed on.
set failed [catch {
  global_route -congestion_iterations 50 -congestion_report_file $build/route_global.congestion -verbose
} message]
if {$failed} {
  write_db $build/route_global_failed.odb
  error "global route overflows, see $build/route_global.congestion: $message"
}

# TIMING REPAIR
# Extraction after the detailed route reads slews up to about a fifth above the global router's estimate:
# vstore.read_gate's test enable net, 267.8 ps here, read 325.5 ps on the routed wires (limit 320 ps at SS),
# and the ECO round, which sees no wire on the nets that it adds (EST-0027), split it into a net that
# read 345 ps in sign-off. The repair here therefore keeps a quarter of the limit in hand.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 25
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
global_route -start_incremental
# As in the clock tree stage, each setup move recomputes required times over both corners, so the worst
# quarter of the violating endpoints is repaired.
repair_timing -setup -setup_margin $setup_margin -repair_tns 25
unset_dont_use [get_lib_cells $hold_buffers]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules and the library has no diode, so both commands find
# nothing today. They stay, so that a LEF with antenna values is repaired and checked without a change here.
repair_antennas -ratio_margin 10 -iterations 5
check_antennas -report_file $build/route_global.antennas
check_placement -verbose

estimate_parasitics -global_routing
report_checks -path_delay min_max -group_path_count 5 -format full_clock_expanded > $build/route_global.paths
report_stage route_global
write_guides $build/route.guide
save_stage route_global
