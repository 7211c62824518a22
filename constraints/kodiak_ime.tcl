# QUERIES
proc matching_ports {pattern {direction ""}} {
  switch $direction {
    input { set candidates [all_inputs -no_clocks] }
    output { set candidates [all_outputs] }
    default { set candidates [get_ports *] }
  }
  set ports {}
  foreach port $candidates {
    if {[string match $pattern [get_full_name $port]]} { lappend ports $port }
  }
  if {[llength $ports] == 0} { error "no $direction port matches $pattern" }
  return $ports
}

# The MBIST select register is found by name among the registers. ASAP7 flops have only an inverted output,
# so its QN pin carries the inverse of BIST select.
proc bist_select_inverse {} {
  set pins {}
  foreach cell [all_registers -cells] {
    if {[string match {*bist_sel$_*} [get_full_name $cell]]} {
      lappend pins [get_pins -of_objects $cell -filter "direction == output"]
    }
  }
  if {[llength $pins] != 1} { error "expected one BIST select register, found [llength $pins]" }
  return [lindex $pins 0]
}

# UNCERTAINTY
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 10 [all_inputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have only a typical view, so their delays are derated by 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

source /opt/signoff/sdc.tcl
