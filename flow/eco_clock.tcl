source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/routed.tcl
# CLOCK ECO
# One session of the clock round, on one corner, since a session with several corners reads a pin's slew and
# arrival as the worst of them. Clock buffers are swapped to their SLVT twins only: the flavours' LEF differ
# in the implant layers alone, so each swapped buffer keeps its place and wires, and the parasitics extracted
# from the database that the round starts from (ECO_SPEF) stay true.
#   typical: the driver of each clock net whose register clock pins see more than clock_slew_target of slew.
#   slow: each clock buffer below which every register of clk arrives more than clock_late_margin after the
#   mean late arrival of all of clk's registers.
set corner $::env(ECO_CLOCK_CORNER)
set from $::env(ECO_FROM)
set stage $::env(ECO_CLOCK_STAGE)
# The stages' platform loader knows the slow and fast corners; this session also takes the typical one.
proc load_platform {corners} [string map {{slow SS fast FF} {slow SS fast FF typical TT}} [info body load_platform]]
load_stage $from [list $corner]
source $::env(DESIGN_DIR)/clock.tcl
source $::env(DESIGN_DIR)/eco_clock.tcl
read_spef $::env(ECO_SPEF)
report_parasitic_annotation
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The SLVT twin of a cell, or "" where it has none or is SLVT already.
proc slvt_twin {inst} {
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} twin]} { return "" }
  if {[[ord::get_db] findMaster $twin] eq "NULL"} { return "" }
  return $twin
}

proc register_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne "" && [get_property $pin is_register_clock]} { lappend pins $pin }
  }
  return $pins
}

set swaps {}
if {$corner eq "typical"} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins [register_clock_pins $net]
    if {[llength $pins] == 0} continue
    set worst 0.0
    foreach pin $pins { set worst [expr {max($worst, [get_property $pin slew_max])}] }
    if {$worst <= $clock_slew_target} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set twin [slvt_twin $inst]
    puts [format "ECO: clock slew %.1f ps on %s (%d register pins), driver %s %s" $worst [$net getName] \
      [llength $pins] [$inst getName] [expr {$twin eq "" ? "has no SLVT twin" : "to $twin"}]]
    if {$twin ne ""} { lappend swaps [list $inst $twin] }
  }
} elseif {$corner eq "slow"} {
  set total 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock]} continue
    if {[get_full_name [get_property $pin clocks]] ne "clk"} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} { error "no register clock pins on clk" }
  set mean [expr {$total / $count}]
  set bound [expr {$mean + $clock_late_margin}]
  puts [format "ECO: mean late arrival of clk at %d register clock pins %.1f ps, buffers swapped above %.1f ps" \
    $count $mean $bound]
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set sinks [clock_sinks_below $output]
    if {[llength $sinks] == 0} continue
    set earliest ""
    foreach sink $sinks {
      set pin [get_pins $sink]
      if {[get_full_name [get_property $pin clocks]] ne "clk"} { set earliest ""; break }
      set arrival [get_property $pin arrival_max_rise]
      if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival }
    }
    if {$earliest eq "" || $earliest <= $bound} continue
    set twin [slvt_twin $inst]
    if {$twin eq ""} continue
    puts [format "ECO: %d registers below %s arrive from %.1f ps, to %s" [llength $sinks] [$inst getName] $earliest $twin]
    lappend swaps [list $inst $twin]
  }
} else {
  error "no clock rule for corner $corner"
}
foreach swap $swaps {
  lassign $swap inst twin
  $inst swapMaster [[ord::get_db] findMaster $twin]
}
puts "ECO: [llength $swaps] clock buffers swapped to SLVT at the $corner corner"
report_stage $stage
save_stage $stage
