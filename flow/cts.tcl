source $::env(FLOW_DIR)/common.tcl
load_stage place {slow fast}
read_constraints func
source $::env(DESIGN_DIR)/clock.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use [get_lib_cells $dont_use_cells]

# CLOCK TREE
repair_clock_inverters
set detached [detach_macro_clocks]
set segment_pin [detach_segment_clock]
puts "Clock gate copies: [split_clock_gates]"

# The copies of a split gate share its enable and test enable, which now reach across the array. The repair
# needs the placement's wire estimate to see them: without it, it took every net as wireless (EST-0027) and
# found nothing; with it, it buffers 4 nets on the release 1.1 run's placement.
estimate_parasitics -placement
repair_design

set tree_nets [build_clock_trunk clk]
set segment_net [[[$segment_pin getInst] findITerm Y] getNet]
clock_tree_synthesis -clk_nets [join [lmap net [concat $tree_nets [list $segment_net]] {$net getName}] " "] \
  -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -repair_clock_nets -apply_ndr none
attach_macro_clocks $detached clk

# Some leaves still reach far, such as the ring segment's leaf to its reset synchronizer (120 um of wire and
# 105 ps of slew at the slow corner), so long leaf wires are buffered again. A PE array leaf whose buffer
# sat 40 um from two of its sinks read 61.6 ps of clock slew at the typical corner after routing (limit 60
# ps), so no leaf wire is left longer than 40 um.
repair_leaf_wires $clock_max_wire

# CLOCK BRANCH BALANCE
# The second pass sees the delay buffers of the first on the trunk's loads.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
balance_clock_branches $tree_nets $gate_delay_step
estimate_parasitics -placement
balance_clock_branches $tree_nets $gate_delay_step
estimate_parasitics -placement
attach_segment_clock $segment_pin clk
detailed_placement

# Port budgets count from the mean arrival at the registers, so the constraints are read again once the tree
# exists.
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

# TIMING REPAIR
# Every setup move recomputes required times over both corners. The worst quarter of the 1,500 endpoints
# left by the tree takes 20 minutes to repair here, and the route stage repairs again.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 25

# The kit's hold buffers are slow, weak delay cells, which the dont-use list bars for the logic. Hold repair
# may use them, since delay is all it adds.
unset_dont_use [get_lib_cells $hold_buffers]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# TRUNK RULE
# The rule goes on after repair, since repair_timing stops on nets that already carry one (ODB-0445). The
# router takes one layer range for every clock net, so the trunk shares the route stage's clock layers.
# The trunk keeps the default width: at double width the router left its last markers (Rect Only on M4 and
# M5) at the trunk's vias, where the wider wire and the via's pad merge into shapes that are not rectangles.
create_ndr -name clock_trunk -spacing {*2}
foreach net [clock_trunk_nets clk] {
  assign_ndr -ndr clock_trunk -net $net
}

estimate_parasitics -placement
report_clock_skew > $build/cts.skew
report_stage cts
save_stage cts
