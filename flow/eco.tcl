source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/routed.tcl
source $::env(FLOW_DIR)/scan_hold.tcl
set mode $::env(ECO_MODE)
set stage [expr {$mode eq "func" ? "eco" : "eco_$mode"}]
load_stage $::env(ECO_FROM) {slow fast}
source $::env(DESIGN_DIR)/clock.tcl

# PARASITICS
# Repairs are judged on the routed wires, extracted from the database that this session starts from in a
# session of its own (extract.tcl), and read for each corner.
foreach corner {slow fast} { read_spef -corner $corner $build/$::env(ECO_FROM).spef }
report_parasitic_annotation

# MODE
# Each test mode is repaired for hold in a session of its own ahead of func, since two modes in one session
# crash the timer. Their sessions leave the changed nets unrouted, and the func session routes them with
# its own.
set ::clock_tree_built 1
if {$mode eq "func"} {
  read_constraints func
} else {
  read_sdc $::env(SDC_DIR)/$mode.sdc
}
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use [get_lib_cells $dont_use_cells]
if {![grt::have_routes]} { error "$build/$::env(ECO_FROM).odb has no global routes" }
report_stage ${stage}_start

# A net's pins with their cells' masters and places. A net whose list changes in the edits is routed again.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

# EDITS
set block [ord::get_db_block]
remove_fillers
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}
global_route -start_incremental
if {$mode eq "func"} {
  source $::env(DESIGN_DIR)/eco.tcl
} else {
  unset_dont_use [get_lib_cells $hold_buffers]
  set estimate {
    estimate_parasitics -placement
    foreach corner {slow fast} { read_spef -corner $corner $build/$::env(ECO_FROM).spef }
  }
  puts "ECO: [repair_scan_hold $hold_margin [lindex $hold_buffers end] $estimate] delay cells at scan data pins"
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use [get_lib_cells $hold_buffers]
}

# LEGALIZATION
# Cells that the edits left alone are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The detailed router keeps the wires of a net whose pins changed, which would leave opens, so those wires
# are removed and the nets are routed afresh.
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
  incr changed
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: $changed nets to route again"
global_route -end_incremental
if {$mode ne "func"} {
  report_stage $stage
  puts "ECO: [plain_names] instances and nets renamed for the SPEF reader"
  save_stage $stage
  exit
}

# Nets left without wires by the test-mode sessions are routed here too.
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr changed }
}

# ROUTING
set_thread_count $::env(ROUTE_THREADS)
set route_options [list -output_drc $build/eco.drc -droute_end_iter 64 -verbose 1]

# On a routed block the router can stop with DRT-1231 (a pin without an access point) on a net that the
# edits did not touch. The wires of each net so named are removed and the route starts again, at most
# three times; any other error, or a fourth stop, ends the stage.
proc route_eco {options} {
  global block
  set log $::env(BUILD_DIR)/logs/eco.log
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route {*}$options} message]} return
    set text $message
    if {[file exists $log]} {
      set handle [open $log]
      append text "\n" [read $handle]
      close $handle
    }
    set pins [lsort -unique [regexp -all -inline -line {Pin \S+ does not have access point} $text]]
    if {$attempt > 3 || ![string match *DRT-1231* $text] || $pins eq {}} { error $message }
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
  }
}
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
puts $handle "eco_nets_rerouted $changed"
puts $handle "router_violations $violations"
puts $handle "antenna_violations $antennas"
close $handle
save_stage eco

if {![design_is_routed]} { error "the design has unrouted nets" }
if {$violations > 0} { error "$violations routing violations remain, see $build/eco.drc" }
if {$antennas > 0} { error "$antennas nets break the antenna rules, see $build/eco.antennas" }
