# PORT BUFFERS
# Sign-off wants a buffer at every port that switches. The flow buffers no port, so each input whose loads
# are not all buffers, and each output that a logic gate drives, gets one at its pin here. scan_mode is
# held by case analysis but drives 18 loads across the die, so it is buffered too.
proc buffer_like {inst} { regexp {^(BUFx|INVx|HB[0-9])} [[$inst getMaster] getName] }
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {2 * $dbu}]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set bare 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$bterm getIoType] eq "INPUT" && ![buffer_like $inst]} { set bare 1 }
    if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal] && ![buffer_like $inst]} { set bare 1 }
  }
  if {!$bare} continue
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin)}]
  set name [string map {[ _ ] {}} [$bterm getName]]
  insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name port_buffer_$name -net_name port_net_$name
  incr port_buffers
}
puts "ECO: $port_buffers port buffers"

# SLEW AND CAPACITANCE
# The nets that the port buffers make have no extracted parasitics, and the repair would take them as
# wires of no length. Every net is estimated from its placement and the extracted ones are read again over
# them. scan_mode's case analysis would hide its slew from the repair.
estimate_parasitics -placement
foreach corner {slow fast} { read_spef -corner $corner $build/$::env(ECO_FROM).spef }
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]

# SETUP AND HOLD REPAIR
# Repairs run on the extracted parasitics of the frozen database, while the nets that the edits make are
# estimated. With no margin, a path that the repair left at +0.2 ps read -1.9 ps in sign-off, so setup is
# repaired with 5 ps to spare. Buffer removal is left out, since merging a net that the edits above made
# stops the incremental global router (GRT-0013). The hold buffers are freed for hold repair alone, as in
# the clock tree stage.
# The last round only swaps threshold voltages. Its cells keep their places and wires, so the extracted
# parasitics that the repair reads stay true once routed; resized and buffered cells moved and lost up to
# 16 ps to their new wires in earlier rounds. The buffering moves also stopped there on RSZ-0074 over
# global routes rebuilt from saved guides.
set setup_moves {}
if {[info exists ::env(ECO_VT_ONLY)]} { set setup_moves {-sequence vt_swap} }
repair_timing -setup -setup_margin 5.0 -skip_buffer_removal {*}$setup_moves
unset_dont_use [get_lib_cells $hold_buffers]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_buffers]
