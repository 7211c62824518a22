source $::env(FLOW_DIR)/common.tcl
load_platform slow
read_verilog $build/synth.v
link_design $design
set_parasitics
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS
# SDFH has no twin with a true output, so only the QN flops are swapped, keeping instance names.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_flop_map $master]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_flop_map $master]] $name]
  dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "swapped $swapped flops for scan flops"
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} { error "flop [$inst getName] has no scan twin" }
}

# CORE SIZE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set row_height 0.270
set site_width 0.054
# The outline was sized from the frozen RTL's netlist (see the specification's Floorplan) and is kept: a
# netlist of the same RTL from a later synthesis may round up to another pair of rows, and the die area is a
# locked goal. The utilization that this netlist gives in it is printed.
lassign $core_outline core_width core_height
set margin [expr {4 * $row_height}]
puts [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" $cell_area $macro_area \
  $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform/openRoad/make_tracks.tcl

# MACROS AND PINS
source $::env(DESIGN_DIR)/floorplan.tcl

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER GRID
source $::env(FLOW_DIR)/pdn.tcl

# PORTS
# A first quadratic placement gives the pin placer the cells' rough positions.
global_placement -skip_io -skip_nesterov_place
place_ports

# SUPPLY CONNECTIONS
# The drop itself is analysed after placement, once the cells draw their current where they stand.
foreach net {VDD VSS} { check_power_grid -net $net }

read_constraints func
save_stage floorplan
