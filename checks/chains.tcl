#!/bin/sh
# \
command -v openroad >/dev/null || { echo "FAIL chains: openroad not found"; exit 1; }
# \
exec env CHECK_INPUT="$1" openroad -no_init -no_splash -exit -threads 4 "$0"

set check chains
# In a band under a store row the only flops stand in the channels, so one hop can cross several facing
# pairs of macros. A single hop is held only to half the core's width, the whole order to a tenth of a random one.
set limits {chains 16 spread 0.05 wire_ratio 0.10 hop_core_share 0.5}
set failures {}
proc fail {reason} {
  global failures
  lappend failures $reason
  puts "failure: $reason"
}

# A tool error fails the check as well.
if {[catch {
  set database $::env(CHECK_INPUT)
  if {$database eq ""} { set database [file normalize [file join [file dirname [info script]] .. build kodiak_ime final.odb]] }
  if {![file readable $database]} {
    puts "FAIL $check: no database $database"
    exit 1
  }
  read_db $database
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # NETS AND BUFFERS
  # Repair may put buffers and hold delay cells on the scan path, so the trace steps through them.
  proc is_buffer {inst} {
    return [regexp {^(BUFx|INVx|HB[0-9])} [[$inst getMaster] getName]]
  }

  proc output_net {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
  }

  proc input_net {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { return [$iterm getNet] }
    }
    return NULL
  }

  proc driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
  }

  # Loads of a net behind any buffers: scan inputs of flops, and other cells.
  proc scan_loads {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending] > 0} {
      set pending [lassign $pending current]
      if {$current eq "NULL"} continue
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst]
        } elseif {[is_buffer $inst]} {
          lappend pending [output_net $inst]
        } else {
          lappend found [list cell $inst]
        }
      }
    }
    return $found
  }

  # CHAIN ENDS
  # Each scan_out port is driven, behind any buffers, by its scan_mode gate.
  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} { lappend scan_flops $inst }
  }
  set gates {}
  set scan_inputs {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^scan_in\[(\d+)\]$} $name - index]} { lappend scan_inputs [list $index $bterm] }
    if {[regexp {^scan_out\[(\d+)\]$} $name - index]} {
      set gate [driver [$bterm getNet]]
      while {$gate ne "NULL" && [is_buffer $gate]} { set gate [driver [input_net $gate]] }
      if {$gate ne "NULL"} { dict set gates [$gate getName] $index }
    }
  }
  set scan_inputs [lsort -integer -index 0 $scan_inputs]

  # TRACE
  set chains {}
  set on_chain [dict create]
  foreach entry $scan_inputs {
    lassign $entry index bterm
    set members {}
    set net [$bterm getNet]
    set end ""
    while {$end eq ""} {
      set loads [scan_loads $net]
      set flops [lsearch -all -inline -index 0 $loads flop]
      set ends [lmap load [lsearch -all -inline -index 0 $loads cell] {
        set name [[lindex $load 1] getName]
        if {![dict exists $gates $name]} continue
        dict get $gates $name
      }]
      if {[llength $flops] + [llength $ends] != 1} {
        set end "broken after [llength $members] flops ([llength $flops] scan inputs and [llength $ends] ports follow)"
        break
      }
      if {[llength $ends] == 1} {
        set end [lindex $ends 0]
        break
      }
      set flop [lindex $flops 0 1]
      if {[dict exists $on_chain [$flop getName]]} {
        set end "loops back at [$flop getName]"
        break
      }
      dict set on_chain [$flop getName] $index
      lappend members $flop
      set net [[$flop findITerm QN] getNet]
    }
    if {![string is integer $end]} {
      fail "chain $index $end"
    } elseif {$end != $index} {
      fail "chain $index from scan_in\[$index\] ends at scan_out\[$end\]"
    }
    lappend chains $members
  }

  # COUNT AND BALANCE
  set lengths [lmap members $chains {llength $members}]
  puts "chains [llength $chains]"
  if {[llength $chains] == 0 || [llength $chains] > [dict get $limits chains]} {
    fail "[llength $chains] chains, allowed 1 to [dict get $limits chains]"
  }
  set longest [tcl::mathfunc::max 0 {*}$lengths]
  set shortest [tcl::mathfunc::min $longest {*}$lengths]
  set spread [expr {$longest > 0 ? double($longest - $shortest) / $longest : 1.0}]
  puts [format "longest chain %d, shortest %d, spread %.2f%%" $longest $shortest [expr {100 * $spread}]]
  if {$spread > [dict get $limits spread]} {
    fail [format "chain lengths spread %.2f%%, limit %.0f%%" [expr {100 * $spread}] [expr {100 * [dict get $limits spread]}]]
  }
  puts "scan flops [llength $scan_flops], on chains [dict size $on_chain]"
  set missing [lmap flop $scan_flops {
    if {[dict exists $on_chain [$flop getName]]} continue
    $flop getName
  }]
  if {[llength $missing] > 0} {
    fail "[llength $missing] scan flops on no chain, first [lindex $missing 0]"
  }

  # PLACEMENT ORDER
  # The stitched wire length is compared with the same flops in a random order, split into the same chains.
  proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }

  proc path_length {points} {
    set total 0.0
    set longest 0.0
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
      set hop [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
      set total [expr {$total + $hop}]
      if {$hop > $longest} { set longest $hop }
    }
    return [list $total $longest]
  }

  set stitched 0.0
  set longest_hop 0.0
  set all_points {}
  foreach members $chains index [lmap entry $scan_inputs {lindex $entry 0}] {
    set points [lmap flop $members {centre $flop}]
    lassign [path_length $points] length hop
    puts [format "chain %d: %d flops, %.0f um, longest hop %.1f um" $index [llength $members] $length $hop]
    set stitched [expr {$stitched + $length}]
    set longest_hop [expr {max($longest_hop, $hop)}]
    lappend all_points {*}$points
  }

  expr {srand(1)}
  set shuffled [lmap point $all_points {list [expr {rand()}] $point}]
  set shuffled [lmap entry [lsort -real -index 0 $shuffled] {lindex $entry 1}]
  set random 0.0
  set start 0
  foreach length $lengths {
    set random [expr {$random + [lindex [path_length [lrange $shuffled $start [expr {$start + $length - 1}]]] 0]}]
    incr start $length
  }
  set ratio [expr {$random > 0 ? $stitched / $random : 1.0}]
  puts [format "scan wire %.0f um, random order %.0f um, ratio %.1f%%" $stitched $random [expr {100 * $ratio}]]
  puts [format "mean hop %.2f um, longest hop %.1f um" [expr {$stitched / max(1, [dict size $on_chain] - [llength $chains])}] $longest_hop]
  if {$ratio > [dict get $limits wire_ratio]} {
    fail [format "scan wire is %.1f%% of a random order's, limit %.0f%%" [expr {100 * $ratio}] [expr {100 * [dict get $limits wire_ratio]}]]
  }
  set hop_limit [expr {[dict get $limits hop_core_share] * [[$block getCoreArea] dx] / $dbu}]
  if {$longest_hop > $hop_limit} {
    fail [format "longest hop %.1f um, limit %.1f um" $longest_hop $hop_limit]
  }

  # SYNCHRONIZER ENDS
  # A first stage of an ime_sync is a register named stage inside an instance whose name holds sync.
  set sync_ends 0
  foreach members $chains index [lmap entry $scan_inputs {lindex $entry 0}] {
    if {[llength $members] == 0} continue
    set last [[lindex $members end] getName]
    if {[regexp {sync[^.]*\.stage(_?\$|\[|$)} $last]} {
      incr sync_ends
      fail "chain $index ends on synchronizer stage $last"
    }
  }
  puts "chains ending on a synchronizer's first stage $sync_ends"
} message]} {
  fail "openroad stopped: $message"
}

if {[llength $failures] > 0} {
  puts "FAIL $check: [join $failures {; }]"
  exit 1
}
puts "PASS $check"
