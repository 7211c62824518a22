source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/routed.tcl
# One route session of the ECO stage. The first starts from the func session's edits (eco_edit); a session
# that the router stops with DRT-1231 saves eco_retry and exits with status 3, and eco_route.sh starts the
# next one from that database. A detailed route that stopped with an error leaves the router's state behind
# in its session: a second route in the same session kept 307 markers for 64 iterations.
set from $::env(ECO_ROUTE_FROM)
load_stage $from {slow fast}
source $::env(DESIGN_DIR)/clock.tcl
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
if {![grt::have_routes]} { error "$build/$from.odb has no global routes" }
set block [ord::get_db_block]

# The ECO sessions removed the wires of every net whose pins changed; those nets are routed here.
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unrouted }
}
puts "ECO: $unrouted nets without wires in $from"

set_thread_count $::env(ROUTE_THREADS)
set route_options [list -output_drc $build/eco.drc -droute_end_iter 64 -verbose 1]

# On a routed block the router can stop with DRT-1231 (a pin without an access point) on a net that the
# edits did not touch. The wires of each net so named are removed, the database is saved as eco_retry, and
# the session exits with status 3 for the next session to route it. Any other error ends the stage.
proc route_eco {options} {
  global block
  if {![catch {detailed_route {*}$options} message]} return
  set text $message
  set log $::env(BUILD_DIR)/logs/eco.log
  if {[file exists $log]} {
    set handle [open $log]
    append text "\n" [read $handle]
    close $handle
  }
  # Only this session's part of the stage log counts.
  set mark [string last "ECO: route session from" $text]
  if {$mark >= 0} { set text [string range $text $mark end] }
  set pins [lsort -unique [regexp -all -inline -line {Pin \S+ does not have access point} $text]]
  if {![string match *DRT-1231* $text] || $pins eq {}} { error $message }
  foreach line $pins {
    # The name is taken as printed: a list index would drop the backslashes of escaped brackets.
    regexp {^Pin (\S+) does not} $line -> pin
    if {[string match PIN/* $pin]} {
      set net [[$block findBTerm [string range $pin 4 end]] getNet]
    } else {
      # dbBlock findITerm misses names with escaped brackets, so the instance is found first.
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} { error "no instance for pin $pin in: $message" }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    }
    puts "ECO: $pin has no access point, the wires of [$net getName] are removed"
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  save_stage eco_retry
  puts "ECO: saved eco_retry for the next route session"
  exit 3
}
puts "ECO: route session from $from"
flush stdout
route_eco $route_options
set violations [drt::detailed_route_num_drvs]

# Rerouted long nets can break the antenna rules again.
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
  repair_antennas -ratio_margin 10
  route_eco $route_options
  set violations [drt::detailed_route_num_drvs]
}
set antennas [check_antennas -report_file $build/eco.antennas]

# DECAP AND FILL
# As in the route stage, after the router (routed.tcl).
place_fill

check_placement -verbose

estimate_parasitics -global_routing
report_stage eco
puts "ECO: [plain_names] instances and nets renamed for the SPEF reader"
set handle [open $build/eco.figures a]
puts $handle "eco_nets_rerouted $unrouted"
puts $handle "router_violations $violations"
puts $handle "antenna_violations $antennas"
close $handle
save_stage eco

if {![design_is_routed]} { error "the design has unrouted nets" }
if {$violations > 0} { error "$violations routing violations remain, see $build/eco.drc" }
if {$antennas > 0} { error "$antennas nets break the antenna rules, see $build/eco.antennas" }
