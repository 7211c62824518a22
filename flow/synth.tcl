yosys -import

source $::env(DESIGN_DIR)/setup.tcl
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
file mkdir $build/lib

# LIBERTY AT THE SLOW CORNER
proc unpacked {path} {
  global build
  if {[file extension $path] ne ".gz"} { return $path }
  set target $build/lib/[file rootname [file tail $path]]
  if {![file exists $target]} { exec gunzip -c $path > $target }
  return $target
}

set logic_libs {}
foreach flavour $vt_flavours {
  foreach group {INVBUF SIMPLE AO OA} {
    lappend logic_libs [unpacked [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_SS_*.lib.gz] 0]]
  }
}
set flop_lib [unpacked [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_*.lib] 0]]
set macro_libs [glob $platform/lib/NLDM/fakeram_*.lib]

foreach lib [concat $logic_libs [list $flop_lib]] { read_liberty -lib $lib }
foreach lib $macro_libs { read_liberty -lib $lib }

# ELABORATION
if {[info exists ::env(SAD_ROWS)]} { set sad_rows $::env(SAD_ROWS) }
read_slang --best-effort-hierarchy --top $design -G SAD_ROWS=$sad_rows {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Slang gives each instance its own module, so the clock gates and the clock mux are retyped to one name
# before the cell map. The mux becomes one named AO22 cell, on which each mode's SDC disables the arc of the
# clock that it does not select.
chtype -set ime_clock_gate t:ime_clock_gate$*
delete ime_clock_gate$*
chtype -set ime_clock_mux t:ime_clock_mux$*
delete ime_clock_mux$*
techmap -map $::env(FLOW_DIR)/clock_gate_map.v
techmap -map $::env(FLOW_DIR)/clock_mux_map.v
hierarchy -check -top $design

# GENERIC SYNTHESIS
# Immediate assertions in the RTL describe the bench's checks and build no logic.
chformal -remove
synth -top $design -flatten -noabc
opt -purge

# Each flip-flop takes the name of the register bit that it holds, with its cell type as a suffix
# (pe_array.row_second[6]$_DFF_P_), so that sign-off's comparison with the RTL pairs the registers by name.
splitnets
yosys rename -wire {t:$_*DFF*}
autoname

# FLOPS AND LOGIC
set dont_use_args {}
foreach pattern $dont_use_cells { lappend dont_use_args -dont_use $pattern }
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_R"
puts $handle "set_load 3.898"
close $handle
set liberty_args {}
foreach lib $logic_libs { lappend liberty_args -liberty $lib }
abc -D $clock_period -constr $constraints {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# TIES AND BUFFERS
setundef -zero
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean -purge
check -assert -mapped

# NETLIST AND CELL COUNT
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
set stat_args {}
foreach lib [concat $logic_libs [list $flop_lib] $macro_libs] { lappend stat_args -liberty $lib }
tee -q -o $build/synth_stats stat {*}$stat_args

# Threshold flavour shares, from the cell names in the netlist
set handle [open $build/synth.v]
set netlist [read $handle]
close $handle
set counts [dict create]
foreach {match flavour} [regexp -all -inline -line {^\s*\S+_ASAP7_75t_(R|L|SL)\s} $netlist] { dict incr counts $flavour }
set total [tcl::mathop::+ {*}[dict values $counts]]
set handle [open $build/synth_stats a]
dict for {flavour count} $counts {
  puts $handle [format "flavour %-3s %7d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
close $handle
if {[dict exists $counts SL] && [dict get $counts SL] > $slvt_limit * $total} {
  error "SLVT cells exceed [expr {100 * $slvt_limit}]% of the netlist"
}
