source $::env(DESIGN_DIR)/setup.tcl
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
# The Makefile's THREADS, where it is set, pins the count, so that CI can run the same stages on more cores.
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : $threads}]

# PLATFORM
proc load_platform {corners} {
  global platform vt_flavours
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour $vt_flavours {
    read_lef [glob $platform/lef/asap7sc7p5t_28_${flavour}_1x_*.lef]
  }
  foreach name {fakeram_256x64 fakeram_256x128 fakeram_32x46} {
    read_lef $platform/lef/$name.lef
  }

  # Standard cells first, so that the session keeps their picosecond and femtofarad units.
  define_corners {*}$corners
  foreach corner $corners {
    set process [dict get {slow SS fast FF} $corner]
    foreach flavour $vt_flavours {
      foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}VT_${process}_nldm_*.lib*] {
        read_liberty -corner $corner $lib
      }
    }
    foreach name {fakeram_256x64 fakeram_256x128 fakeram_32x46} {
      read_liberty -corner $corner $platform/lib/NLDM/$name.lib
    }
  }
}

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
proc set_parasitics {} {
  global platform
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10
  set_wire_rc -clock -layer M5
}

proc load_stage {stage corners} {
  global build
  load_platform $corners
  read_db $build/$stage.odb
  set_parasitics
}

# The flow leaves scan_en and BIST select free, so that the enable's tree and the shift and MBIST paths are
# repaired with the functional ones. scan_en only changes while the chains shift at 10 ns, so inside the flow
# its paths get the shift mode's 4 ns budget over ten core cycles, counted from the mean register arrival
# once the clock tree exists. The mode SDCs that sign-off reads hold scan_en by case analysis instead and
# time shift in a mode of its own.
proc read_constraints {mode} {
  global env
  read_sdc $env(SDC_DIR)/$mode.sdc
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [bist_select_inverse]
  set core {-clock clk}
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
    set core [at_mean_arrival clk]
  }
  set_input_delay {*}$core -max 4000 [get_ports scan_en]
  set_input_delay {*}$core -min 0 [get_ports scan_en]
  set_multicycle_path 10 -setup -from [get_ports scan_en]
  set_multicycle_path 9 -hold -from [get_ports scan_en]

  # The crossing bound of one core period to ring_clk would win over the shift budget at the ring segment's
  # scan enables and scan inputs, and after the clock tree it carries the whole insertion delay. The segment
  # shifts on clk in scan mode, where the shift mode times it.
  set_false_path -from [get_ports scan_en] -to [get_clocks ring_clk]
  set_false_path -from [get_ports scan_in*] -to [get_clocks ring_clk]
}

proc save_stage {stage} {
  global build
  write_db $build/$stage.odb
  write_sdc $build/$stage.sdc
}

# REPORTS
proc report_stage {stage} {
  global build
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set handle [open $build/$stage.figures w]
  puts $handle [format "setup_wns_ps %.1f" $worst]
  puts $handle [format "setup_tns_ps %.1f" $total]
  puts $handle [format "hold_wns_ps %.1f" $hold]
  puts $handle [format "utilization_pct %.1f" [expr {100.0 * [rsz::utilization]}]]
  puts $handle [format "design_area_um2 %.1f" [expr {1e12 * [rsz::design_area]}]]
  close $handle
  puts [exec cat $build/$stage.figures]
}
