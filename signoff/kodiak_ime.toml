include = "signoff/kodiak_ime.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/kodiak_ime/synth.v"
odb = "build/kodiak_ime/final.odb"
gds = "build/kodiak_ime/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/sram_fault_pkg.sv", "tb/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/sram_fault_pkg.sv", "tb/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/sram_fault_pkg.sv", "tb/fakeram_32x46.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are stitched after global placement; scan_out is tied low in the RTL"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "outside resets, each through a two-flop synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["cfg.request$_SDFF_PN0_", "acknowledge$_SDFFE_PN0P_", "cfg.overrun_sync_stage.d$_SDFFE_PN0P_"]
reason = "ring handshake: the ring segment's request into clk, the acknowledge back into ring_clk and the overrun flag into the status register, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["cfg.request_address*", "cfg.request_data*", "cfg.request_write*"]
reason = "held by the ring segment from the update until the acknowledge returns; the core loads them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["cfg.read_data*"]
reason = "held by the core from the perform until the request falls; the ring segment loads them into its frame only after the synchronized acknowledge"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = [
  "ref_data[0]", "ref_data[1]", "ref_data[8]", "ref_data[9]", "ref_data[16]", "ref_data[17]", "ref_data[24]", "ref_data[25]",
  "ref_data[32]", "ref_data[33]", "ref_data[40]", "ref_data[41]", "ref_data[48]", "ref_data[49]", "ref_data[56]", "ref_data[57]",
  "ref_data[64]", "ref_data[65]", "ref_data[72]", "ref_data[73]", "ref_data[80]", "ref_data[81]", "ref_data[88]", "ref_data[89]",
  "ref_data[96]", "ref_data[97]", "ref_data[104]", "ref_data[105]", "ref_data[112]", "ref_data[113]", "ref_data[120]", "ref_data[121]",
  "cur_data[0]", "cur_data[1]", "cur_data[8]", "cur_data[9]", "cur_data[16]", "cur_data[17]", "cur_data[24]", "cur_data[25]",
  "cur_data[32]", "cur_data[33]", "cur_data[40]", "cur_data[41]", "cur_data[48]", "cur_data[49]", "cur_data[56]", "cur_data[57]",
  "cur_data[64]", "cur_data[65]", "cur_data[72]", "cur_data[73]", "cur_data[80]", "cur_data[81]", "cur_data[88]", "cur_data[89]",
  "cur_data[96]", "cur_data[97]", "cur_data[104]", "cur_data[105]", "cur_data[112]", "cur_data[113]", "cur_data[120]", "cur_data[121]",
]
reason = "pixels are cut from 8 to 6 bits on entry by dropping the two low bits of each byte (Kodiak-IME specification, Main sizes)"

# MUTANTS
[[mutants.keep]]
module = "ime_clock_gate"
reason = "a clock path: in Yosys's form of the latch and AND gate the gated registers sample their inputs after the ungated ones have changed"

# PORTS
# Outside shift mode the scan inputs reach only the first flip-flop of each chain, whose scan data check
# stands whatever scan_en is. The SDC keeps them on half a core period rather than leave them unconstrained.
[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 0.5]
