kind = "block"
kit = "asap7"
cells = 100000                          # ceiling: twice the planned 50,000 cells

[limits]
ir_drop_pct = 3.0                       # static drop per rail

[routing]
top_layer = "M7"                        # signals M1 to M7
top_supply_layer = "M9"                 # power grid on M8 and M9

[power]
macro_mw = { fakeram_256x64 = 3.0, fakeram_256x128 = 5.0, fakeram_32x46 = 1.0 }

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0                        # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift", "mbist"]
period_ns = 10.0                        # ring at 100 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORTS
[[timing.port]]
name = ["ref_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.4]                   # fetch abuts west
output_ns = [0.0, 0.4]
load_ff = 5

[[timing.port]]
name = ["cur_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
load_ff = 5

[[timing.port]]
name = ["res_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.5]                   # neighbour across a channel
output_ns = [0.0, 0.5]
load_ff = 10

[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
load_ff = 10

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]                   # functional ports while shifting at 100 MHz
output_ns = [0.0, 4.0]
load_ff = 10

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# GOALS
[[goal]]
figure = "slot_cycles_at_16_rows"       # the slot scales with the SAD rows
value = "bench_ctu_cycles * bench_sad_rows / 16"
max = 6144

[[goal]]
figure = "bench_mbist_cycles"
max = 19999

[[goal]]
figure = "die_area_um2"                 # outline from 52% starting utilization at 1.6:1 on the frozen netlist
max = 55613                             # die 297.65 x 186.84 um
