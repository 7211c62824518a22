# HOLD AT THE SCAN DATA PINS
# In a test mode most hold misses are at scan data pins (SI), whose net also feeds func's logic. The hold
# repair of a test mode's session knows only that mode's setup, which has a 10 ns period in shift, so a
# delay cell that it puts on the shared net lands on func's paths too: on the ECO run an HB4 (110 ps at the
# slow corner) behind pe_array.pair's QN led func's worst path at -66.9 ps when the func session began.
# Here each missing scan data pin gets its delay cells on a branch of its own, in front of that pin alone,
# one per round until no scan data pin misses; repair_timing then takes what remains (resets, scan_en).
# insert_buffer crashes without names here, and numbers the names that it is given. After each round the
# parasitics are estimated again, by the script given (placement estimates by default).
proc repair_scan_hold {margin_ps cell {estimate {estimate_parasitics -placement}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inserted 0
  for {set round 1} {$round <= 8} {incr round} {
    set names {}
    foreach end [sta::find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                   -slack_max [expr {$margin_ps * 1e-12}]] {
      set pin [$end pin]
      if {[get_property $pin lib_pin_name] eq "SI"} { lappend names [get_full_name $pin] }
    }
    puts "scan hold round $round: [llength $names] scan data pins within $margin_ps ps"
    if {![llength $names]} { return $inserted }
    foreach name $names {
      set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]]
      lassign [$inst getLocation] x y
      insert_buffer -load_pins [get_pins $name] -buffer_cell $cell -buffer_name scan_hold -net_name scan_hold_net \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr inserted
    }
    uplevel #0 $estimate
  }
  error "scan data pins still miss hold after 8 rounds of $cell"
}
