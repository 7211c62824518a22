# CORE CLOCK LINKS
# The west links abut the fetch unit, so they see a lighter load than the tester's in shift mode.
set_load 5 [matching_ports {ref_*}]
set_load 5 [matching_ports {cur_*}]

set core [at_mean_arrival clk]

set_input_delay {*}$core -max 400 [matching_ports ref_* input]
set_input_delay {*}$core -min 0 [matching_ports ref_* input]
set_output_delay {*}$core -max 400 [matching_ports ref_* output]
set_output_delay {*}$core -min 0 [matching_ports ref_* output]

set_input_delay {*}$core -max 450 [matching_ports cur_* input]
set_input_delay {*}$core -min 0 [matching_ports cur_* input]
set_output_delay {*}$core -max 450 [matching_ports cur_* output]
set_output_delay {*}$core -min 0 [matching_ports cur_* output]

set_input_delay {*}$core -max 500 [matching_ports res_* input]
set_input_delay {*}$core -min 0 [matching_ports res_* input]
set_output_delay {*}$core -max 500 [matching_ports res_* output]
set_output_delay {*}$core -min 0 [matching_ports res_* output]

# RING CLOCK PORTS
set ring [at_mean_arrival ring_clk]

set_input_delay {*}$ring -max 4000 [matching_ports ring_* input]
set_input_delay {*}$ring -min 0 [matching_ports ring_* input]
set_output_delay {*}$ring -max 4000 [matching_ports ring_* output]
set_output_delay {*}$ring -min 0 [matching_ports ring_* output]

# SCAN INPUTS
# scan_in reaches only the scan data pins of each chain's first flop. Their Liberty checks stand whatever
# scan_en is, so the pins keep a nominal half-period budget here rather than go unconstrained.
set_input_delay {*}$core -max 500 [matching_ports scan_in*]
set_input_delay {*}$core -min 0 [matching_ports scan_in*]

# RESETS
set_input_delay {*}$core -max 0 [matching_ports rst_n]
set_input_delay {*}$core -min 0 [matching_ports rst_n]

# rst_n and ring_rst_n are asynchronous and enter two-flop synchronizers, so only the wire to the first stage
# is bounded, to 1 ns inside the block, and the hold check is dropped.
set_max_delay 1000 -ignore_clock_latency -from [matching_ports rst_n]
set_false_path -hold -from [matching_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [matching_ports ring_rst_n]
set_false_path -hold -from [matching_ports ring_rst_n]

# CLOCK CROSSINGS
# Ring requests and core acknowledges pass two-flop synchronizers, and the address, data and read data
# beside them are held until the far side has synchronized the handshake. One core period bounds the skew
# between those bits, and hold does not apply between asynchronous clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# A scan chain passes between the domains where it enters or leaves the ring segment. Scan data moves only
# in shift mode, where both domains run on clk and that mode times it. scan_en is held at 0 here, so the
# scan data pins never capture across the crossing, and they are bounded by the ring period instead of the
# core period.
set scan_data_to_core [get_pins -of_objects [all_registers -clock clk] -filter "lib_pin_name == SI"]
set scan_data_to_ring [get_pins -of_objects [all_registers -clock ring_clk] -filter "lib_pin_name == SI"]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to $scan_data_to_core
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to $scan_data_to_ring
