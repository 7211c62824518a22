source $::env(FLOW_DIR)/common.tcl
load_stage floorplan slow
read_constraints func
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use [get_lib_cells $dont_use_cells]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
# Flops are cut into chains of equal length along a serpentine through 10 um bands, so each chain stays
# local. Under the north store row the bands hold only the channels' flops, and with a turn at every band the
# path jumped 215 to 218 um from the west to the reset synchronizers by their pins in the north-east.
# A chain never ends on a synchronizer's first stage, and each chain's end is gated by scan_mode.
proc net_of_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set by_band [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  dict lappend by_band [expr {int($y / 10000)}] [list $x $y $inst]
}
# Each band runs west to east or east to west. The turns are chosen for the least wire between bands in
# total (dynamic programming over the two ways of each band), which alternates where the bands are full.
proc hop {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
set rows [lmap band [lsort -integer [dict keys $by_band]] {lsort -integer -index 0 [dict get $by_band $band]}]
set cost {0 0}
set choices {}
set previous {}
foreach row $rows {
  set ends [list [lindex $row end] [lindex $row 0]]
  set starts [list [lindex $row 0] [lindex $row end]]
  if {[llength $previous] == 0} {
    set next {0 0}
    set choice {0 0}
  } else {
    set next {}
    set choice {}
    foreach start $starts {
      set stay [expr {[lindex $cost 0] + [hop [lindex $previous 0] $start]}]
      set turn [expr {[lindex $cost 1] + [hop [lindex $previous 1] $start]}]
      lappend next [expr {min($stay, $turn)}]
      lappend choice [expr {$turn < $stay}]
    }
  }
  lappend choices $choice
  set cost $next
  set previous $ends
}
set way [expr {[lindex $cost 1] < [lindex $cost 0]}]
set ways {}
for {set index [expr {[llength $rows] - 1}]} {$index >= 0} {incr index -1} {
  set ways [linsert $ways 0 $way]
  set way [lindex $choices $index $way]
}
set flops {}
foreach row $rows way $ways {
  if {$way} { set row [lreverse $row] }
  lappend flops {*}$row
}
set total [llength $flops]
set scan_mode_net [net_of_port scan_mode]
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set stop [expr {($chain + 1) * $total / $scan_chains - 1}]
  set members [lmap entry [lrange $flops $start $stop] {lindex $entry 2}]
  set start [expr {$stop + 1}]
  # The nearest flop that is no synchronizer stage is moved to the chain's end: two stages may stand together.
  if {[string match $synchronizer_stage_pattern [[lindex $members end] getName]]} {
    set last [llength $members]
    while {[incr last -1] > 0 && [string match $synchronizer_stage_pattern [[lindex $members $last] getName]]} {}
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
  }

  set previous [net_of_port scan_in\[$chain\]]
  foreach flop $members {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$flop getName]_scan]
      [$flop findITerm QN] connect $previous
    }
  }

  set port [$block findBTerm scan_out\[$chain\]]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$old getITerms] 0] getInst]
      odb::dbNet_destroy $old
    }
  }
  set out_net [odb::dbNet_create $block scan_out_$chain]
  $port connect $out_net
  set gate [odb::dbInst_create $block [$db findMaster $scan_gate_cell] scan_out_gate_$chain]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_mode_net
  [$gate findITerm Y] connect $out_net
  $gate setLocation {*}[[lindex $members end] getLocation]
  $gate setPlacementStatus PLACED
  puts "chain $chain: [llength $members] flops"
}
global_connect

# CHECKS
check_setup -verbose > $build/global_place.check_setup

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {[incr unconnected] <= 5} { puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
}

# Standard cells are not legal yet, so check_placement would fail on them. Macros are held to the core,
# their fixed status and each other here instead.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set core [$block getCoreArea]
set illegal 0
foreach macro $macros {
  set box [$macro getBBox]
  set problems {}
  if {[$macro getPlacementStatus] ni {FIRM LOCKED}} { lappend problems "not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  foreach other $macros {
    if {$other eq $macro} continue
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      lappend problems "overlaps [$other getName]"
    }
  }
  if {[llength $problems]} {
    incr illegal
    puts "illegal macro [$macro getName]: [join $problems {, }]"
  }
}
save_stage global_place

# LEGAL COPY
# Global placement does not honour the macro halos, and some cells lie off the rows, so the keep-out check and
# the tap rule are run on a legalized copy. Repair continues from the database saved above.
detailed_placement
write_db $build/global_place_legal.odb

# The database is kept for inspection, but an unclean check stops the flow here.
if {[file size $build/global_place.check_setup] > 0} {
  error "check_setup is not clean: [exec head -3 $build/global_place.check_setup]"
}
if {$unconnected > 0} { error "$unconnected supply pins are unconnected" }
if {$illegal > 0} { error "$illegal macros are illegal" }
