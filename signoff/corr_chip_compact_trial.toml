# Trial metal-only change on release 2.1: version bit 0 moves from its tie-lo cell to the tie-hi partner beside it,
# so that ID reads 0x03 (make version-trial). Only the frozen and routing checks run on it: it is a record of a mask
# revision, not a release, and its function differs from the 2.1 sources by that one bit.
include = "signoff/corr_chip_compact.limits.toml"
design = "build/mask/design.json"

[files]
synth = "build/compact/synth/corr_chip.v"
def = "build/trial/flow/results/ihp-sg13g2/corr_chip/trial/6_final.def"
gds = "build/trial/final/corr_chip.gds"

[frozen]
start = "build/compact/results/ihp-sg13g2/corr_chip/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "a metal-only change: one version bit's net moves to the partner tie cell beside it, and every cell, fill cell and clock tree of release 2.1 stays as it was"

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

[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]
