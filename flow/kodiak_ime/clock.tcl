# CLOCK TREE SETTINGS
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_cluster_size 24
set clock_cluster_diameter 30                ;# um, keeps a leaf net short enough for the clock slew limit
set clock_max_wire 40                        ;# um, longest clock wire left unbuffered
set macro_clock_buffer BUFx8_ASAP7_75t_R
set macro_clock_level 2                      ;# tree levels above the nearest ungated leaf
set gate_delay_buffer BUFx4_ASAP7_75t_R
set hold_buffers {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set gate_delay_step 45.0                     ;# ps, one delay buffer at the slow corner

# TREE QUERIES
# Register clock pins below a net, through the tree's buffers but not through clock gates.
proc clock_sinks_below {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
        lappend sinks "[$inst getName]/CLK"
      }
    }
  }
  return $sinks
}

# Nets of the tree that drive only its own buffers, from the clock pin down.
proc clock_trunk_nets {root_net} {
  set trunk {}
  set nets [list [[ord::get_db_block] findNet $root_net]]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    set buffers {}
    set others 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend buffers $output }
      } else {
        incr others
      }
    }
    if {$others == 0 && [llength $buffers] > 0} {
      lappend trunk [$current getName]
      lappend nets {*}$buffers
    }
  }
  return $trunk
}

proc mean_late_arrival {pin_names} {
  set total 0.0
  foreach name $pin_names {
    set total [expr {$total + [get_property [get_pins $name] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pin_names]}]
}

# MACRO CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well before the flops around them.
# Their clock pins are taken off before the tree is built and joined to the register tree after it.
proc detach_macro_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    $iterm disconnect
    lappend detached [list [$inst getName] [$net getName]]
  }
  return $detached
}

# Each macro gets its own buffer at its clock pin, fed from the ungated tree one level above the leaf nearest
# the pin. The macro is then clocked about a buffer ahead of the registers around it, which covers part of the
# 50 ps of hold that the SRAM view asks at every input, and its clock edge stays sharp. A leaf behind a clock
# gate is never used, or the macro would only see the clock while that gate is enabled.
proc attach_macro_clocks {detached root_net} {
  global macro_clock_buffer macro_clock_level
  set block [ord::get_db_block]
  set ungated {}
  set nets [list [$block findNet $root_net]]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      lappend nets $output
      foreach load [$output getITerms] {
        if {[[$load getMTerm] getName] eq "CLK" && ![string match ICG* [[[$load getInst] getMaster] getName]]} {
          lassign [$inst getLocation] x y
          lappend ungated [list $x $y $current]
          break
        }
      }
    }
  }
  if {[llength $ungated] == 0} { error "the ungated clock tree has no register leaves" }

  set units [$block getDbUnitsPerMicron]
  foreach entry $detached {
    lassign $entry name -
    set inst [$block findInst $name]
    set pin [$inst findITerm clk]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set source [lindex [lsort -real -index 0 [lmap leaf $ungated {
      lassign $leaf leaf_x leaf_y net
      list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $net
    }]] 0 1]
    for {set level 1} {$level < $macro_clock_level} {incr level} {
      set output [$source getFirstOutput]
      if {$output eq "NULL" || ![string match BUF* [[[$output getInst] getMaster] getName]]} break
      set driver [$output getInst]
      set source [[$driver findITerm A] getNet]
    }
    $pin connect $source
    set label [regsub -all {[^A-Za-z0-9]+} $name _]
    insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins $name/clk] \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name ${label}_clock_buffer -net_name ${label}_clock
  }
}

# SEGMENT CLOCK
# The ring segment's clock mux is taken off clk while the tree is built. Func constraints disable clk through
# the mux, so the tree builder finds no clk path to the segment's registers (CTS-0179), counts their arrival
# as zero and pads the mux input with a chain of delay buffers that puts the segment 700 ps behind the core
# in shift mode. Off clk, the segment gets its own tree under ring_clk.
proc detach_segment_clock {} {
  set pin [[[ord::get_db_block] findInst segment_clock_mux] findITerm A1]
  $pin disconnect
  return $pin
}

# The mux input then joins the ungated tree on the level whose arrival, plus the mux and the segment's own
# tree, lands the segment on the mean of the core registers at the slow corner, so that shift and capture
# between the segment and the core see a small skew. The search climbs from the leaf nearest the mux.
proc attach_segment_clock {pin root_net} {
  set block [ord::get_db_block]
  set mux [$pin getInst]
  set segment [clock_sinks_below [[$mux findITerm Y] getNet]]
  set offset [expr {[mean_late_arrival $segment] - [get_property [get_pins segment_clock_mux/B1] arrival_max_rise]}]
  set target [expr {[mean_late_arrival [clock_sinks_below [$block findNet $root_net]]] - $offset}]

  lassign [$mux getLocation] x y
  set nearest ""
  set best 0
  set nets [list [$block findNet $root_net]]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      lappend nets $output
      lassign [$inst getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $output
        set best $distance
      }
    }
  }

  set net $nearest
  while {1} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} break
    set here [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
    set above [get_property [get_pins [$driver getName]/A] arrival_max_rise]
    if {abs($above - $target) >= abs($here - $target)} break
    set net [[$driver findITerm A] getNet]
  }
  $pin connect $net
  puts [format "Segment clock on %s, aimed at %.1f ps" [$net getName] $target]
}

# CLOCK GATE BALANCE
# The tree builder balances each gated branch against the ungated registers only to within a buffer or two.
# Each gate's registers are brought to the ungated mean at the slow corner: a gate that is early gets delay
# buffers ahead of its clock pin, and one that is late by a whole buffer delay or more moves up the tree. Gates
# that share a driver load its input when they move, so a smaller offset is left alone.
proc balance_clock_gates {root_net step} {
  global gate_delay_buffer
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $gate_delay_buffer]
  set target [mean_late_arrival [clock_sinks_below [$block findNet $root_net]]]

  # All gates are measured before any is changed. The delay buffers are made in the database, because
  # insert_buffer here can stop on the estimated parasitics of the tree (EST-0104).
  set offsets {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set sinks [clock_sinks_below $output]
    if {[llength $sinks] == 0} continue
    lappend offsets $inst [expr {$target - [mean_late_arrival $sinks]}]
  }

  set moved {}
  foreach {inst offset} $offsets {
    set name [$inst getName]
    set label [regsub -all {[^A-Za-z0-9]+} $name _]
    if {$offset > 0.6 * $step} {
      set count [expr {int(round($offset / $step))}]
      set pin [$inst findITerm CLK]
      for {set i 0} {$i < $count} {incr i} {
        set buffer [odb::dbInst_create $block $master ${label}_delay_$i]
        $buffer setLocation {*}[$inst getLocation]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${label}_delay_$i]
        $net setSigType CLOCK
        set upper [$pin getNet]
        $pin disconnect
        $pin connect $net
        [$buffer findITerm A] connect $upper
        [$buffer findITerm Y] connect $net
      }
      lappend moved [format "%s +%d (%.0f ps early)" $name $count $offset]
    } elseif {$offset < -$step} {
      set pin [$inst findITerm CLK]
      set levels 0
      while {$levels < int(-$offset / $step)} {
        set output [[$pin getNet] getFirstOutput]
        if {$output eq "NULL" || ![string match BUF* [[[$output getInst] getMaster] getName]]} break
        set upper [[[$output getInst] findITerm A] getNet]
        $pin disconnect
        $pin connect $upper
        incr levels
      }
      lappend moved [format "%s up %d (%.0f ps late)" $name $levels [expr {-$offset}]]
    }
  }
  puts [format "Clock gates balanced against %.1f ps: %s" $target [join $moved ", "]]
}
