source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/routed.tcl
# PORT DRIVERS
# A session of the last ECO round that gives each output port a driver of its own at its pin. For each
# output, write_timing_model (flow/views_corner.tcl) takes the block's arrival at the port and spreads it over
# the load axis of the driver cell's own delay table. The wire of the port net, and any loads inside the block
# on it, are not on that table, so an output whose port net runs back into the core reads its model several
# picoseconds off flat timing at the top's load. A buffer at the pin that drives the port alone leaves a port
# net a few microns long.
# An output is left as it is where a cell of the port driver's size, in any threshold voltage, drives the port
# alone from within port_driver_reach of the pin, as the first round's port buffers do.
# The new drivers' nets get global routes here and their wires in the round's route sessions; the func
# session after this one repairs them on estimated wires over the extracted parasitics of ECO_FROM.
set from $::env(ECO_FROM)
load_stage $from {slow}
source $::env(DESIGN_DIR)/eco_ports.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
if {![grt::have_routes]} { error "$build/$from.odb has no global routes" }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set margin [expr {2 * $dbu}]

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

remove_fillers
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { lappend placed $inst }
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}
global_route -start_incremental

set added 0
set kept 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL"} { error "output $name has no net" }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  # The farthest cell on the port net, by Manhattan distance from the pin to the cell's centre.
  set drivers {}
  set loads 0
  set reach 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers $iterm } else { incr loads }
    set bounds [[$iterm getInst] getBBox]
    set reach [expr {max($reach, (abs(([$bounds xMin] + [$bounds xMax]) / 2 - $pin_x) \
                                  + abs(([$bounds yMin] + [$bounds yMax]) / 2 - $pin_y)) / double($dbu))}]
  }
  if {[llength $drivers] != 1} { error "output $name has [llength $drivers] drivers" }
  set driver [[lindex $drivers 0] getInst]
  regsub {_ASAP7_75t_(R|L|SL)$} [[$driver getMaster] getName] {} footprint
  regsub {_ASAP7_75t_(R|L|SL)$} $port_driver_cell {} driver_footprint
  if {$loads == 0 && [llength [$net getBTerms]] == 1 && $footprint eq $driver_footprint && $reach <= $port_driver_reach} {
    incr kept
    continue
  }
  set x [expr {min(max($pin_x, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max($pin_y, [$core yMin] + $margin), [$core yMax] - $margin)}]
  set plain [string map {[ _ ] {}} $name]
  insert_buffer -load_pins [get_ports $name] -buffer_cell $port_driver_cell \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name port_driver_$plain -net_name port_drive_$plain
  puts [format "ECO: port driver for %s, driven by %s, %d loads inside the block, farthest cell %.1f um from the pin" \
    $name [[$driver getMaster] getName] $loads $reach]
  incr added
}
puts "ECO: $added port drivers added, $kept outputs already driven so"

# LEGALIZATION
# Every cell that was placed before is locked, so that only the new drivers move.
foreach inst $placed { $inst setPlacementStatus LOCKED }
detailed_placement
foreach inst $placed { $inst setPlacementStatus PLACED }
check_placement -verbose

# The nets whose pins changed lose their wires and are routed in the round's route sessions.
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
puts "ECO: [plain_names] instances and nets renamed for the SPEF reader"
save_stage ports
