source $::env(FLOW_DIR)/common.tcl
load_stage route_global {slow fast}
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
if {![grt::have_routes]} { error "$build/route_global.odb has no global routes" }

# DETAILED ROUTE
# Detailed routing takes half the flow's time, so it runs on ROUTE_THREADS threads.
set_thread_count $::env(ROUTE_THREADS)
set route_options [list -output_drc $build/route.drc -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_options
set violations [drt::detailed_route_num_drvs]

# ANTENNAS
for {set round 1} {$round <= 5 && [check_antennas] > 0} {incr round} {
  repair_antennas -ratio_margin 10
  detailed_route {*}$route_options
  set violations [drt::detailed_route_num_drvs]
}
set antennas [check_antennas -report_file $build/route.antennas]

# DECAP AND FILL
# Placed after the route, as in the platform's own flow, so that the router does not carry 160,000 more
# instances. Decap cells come in even widths, so plain fillers close the odd gaps in the same call (DPL-0002
# on a gap of 75 sites otherwise), and each threshold voltage needs fill of its own implant (DPL-0050).
# ASAP7 in ORFS has no metal fill rules or fill layers, so no metal fill is added.
set fill_cells {}
foreach flavour $vt_flavours {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 FILLER FILLERxp5} { lappend fill_cells ${cell}_ASAP7_75t_$flavour }
}
filler_placement $fill_cells
global_connect

check_placement -verbose

# CHECKS
estimate_parasitics -global_routing
report_stage route
set handle [open $build/route.figures a]
puts $handle "router_violations $violations"
puts $handle "antenna_violations $antennas"
close $handle
save_stage route

# The database is kept for the DRC viewer, but an unrouted net, a router marker or an antenna violation
# stops the flow here.
if {![design_is_routed]} { error "the design has unrouted nets" }
if {$violations > 0} { error "$violations routing violations remain, see $build/route.drc" }
if {$antennas > 0} { error "$antennas nets break the antenna rules, see $build/route.antennas" }
