include = "signoff/corr_chip.limits.toml"
design = "design.json"

# The layout stops at placement for now, so the layout files are the placed design's.
[files]
synth = "build/flow/synth/corr_chip.v"
def = "build/flow/place/corr_chip.def"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/constraints/mbist.sdc"]

# the divided core clock of the result registers
[[timing.clock]]
name = "div_clk"
modes = ["func", "mbist"]
period_ns = 29.62
uncertainty_ns = [0.05, 0.889]

# JTAG, up to 10 MHz against tck
[[timing.port]]
name = "tms"
modes = ["func", "mbist"]
input_ns = [0.0, 30.0]

[[timing.port]]
name = "tdi"
modes = ["func", "mbist"]
input_ns = [0.0, 30.0]

[[timing.port]]
name = "trst_n"
modes = ["func", "mbist"]
input_ns = [0.0, 30.0]

[[timing.port]]
name = "tdo"
modes = ["func", "mbist"]
output_ns = [0.0, 30.0]
load_ff = 600

# board loads within the output pads' limits
[[timing.port]]
name = "scan_out*"
load_ff = 600

[[timing.port]]
name = "res_*"
load_ff = 2000

[[timing.port]]
name = "ring_*_out"
load_ff = 2000

[[timing.port]]
name = "tdo"
modes = ["shift"]
load_ff = 600
output_ns = [0.0, 10.0]

# scan shift at 25 MHz: the tester drives and strobes every port against core_clk
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# scan chains are stitched in the layout; in functional use test_mode and scan_en are held low
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches two chains after global placement; test_mode and scan_en are low in functional use"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"
