# Release 2.2: the floor bit in the epoch record, a metal-only revision of the compact die. The sources are release
# 2.1's RTL with release 1.1's patched bench, model and model tests, patched again by metal/ (make metal-src) and
# synthesized in build/compact_eco1; the layout is release 2.1's routed database with the change list of metal/
# applied to its spare cells and routed in metal alone (make metal-eco LEVEL=corr_chip_compact_eco1).
include = "signoff/corr_chip_compact_eco1.limits.toml"
design = "build/compact_eco1/design.json"

[files]
synth = "build/compact_eco1/synth/corr_chip.v"
def = "build/compact_eco1/layout/corr_chip.def"
gds = "build/compact_eco1/final/corr_chip.gds"

# Every cell, place, fill cell and clock wire of release 2.1 stays: the change joins spare cells in metal, so no
# kept item may differ and nothing is excepted. The goals below hold the cell figures at 0 and the rerouted nets to
# the change list's.
[frozen]
start = "build/compact/results/ihp-sg13g2/corr_chip/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "a metal-only change on the routed release 2.1 database: spare cells of 2.1 take the floor bit, version bit 0 moves to its partner tie, and the inner supply ring's TopMetal2 sides move 1 um toward the core, in metal and vias alone"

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

# The sample buffer's two-port memory has no conflict handling between its ports, so its simulation model here
# flags both ports reaching one word on the same edge with either writing. The kit's model lets that pass.
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = "tests/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"

# The pad ring's cells and the flow platform's bond pad join the standard cells as platform cells.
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

# The tester changes the chain inputs from 5 ns after the rising edge of the 40 ns shift cycle, so their hold window is 5 ns.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [5.0, 10.0]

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

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_sbuf.u_capture.write_count_gray_q", "u_core.u_sbuf.u_capture.sample_count_gray_q",
        "u_core.u_sbuf.u_capture.overrun_toggle_q", "u_core.u_sbuf.read_count_gray_q",
        "u_core.u_ring.request_q", "u_core.u_config.acknowledge_q",
        "u_core.u_tap.request_q", "u_core.u_mbist.acknowledge_q", "u_core.u_mbist.bist_enable_q",
        "u_core.u_mbist.done_q", "u_core.u_mbist.pass_q",
        "u_core.g_buffer_collar[*].u_collar.fail_q", "u_core.g_strip_collar[*].u_collar.fail_q",
        "u_core.u_state_collar.fail_q"]
reason = "Gray-coded block and sample counts of the sample buffer, the overrun toggle, the ring's request and acknowledge, and the BIST request, acknowledge and status, each through two flops"

# The station releases rst_n on a core_clk edge, and the constraints time it against core_clk with recovery and
# removal checks, so the core domain takes it directly and it is no crossing there. The ADC, ring and TAP domains
# take it through two-flop reset synchronizers, as does the capture reset (CONTROL bit 0) into the ADC domain.
# The synchronizers' test-mode bypass is a kit mux whose select the case analysis holds, so in functional and BIST
# use the raw resets reach only the synchronizer stages. In shift mode rst_n is timed against core_clk like every
# other input.
[[crossing]]
scheme = "reset"
modes = ["func", "mbist"]
from = ["rst_n"]
to = ["u_core.u_capture_reset_sync.stage1_q", "u_core.u_capture_reset_sync.stage2_q",
      "u_core.u_ring_reset_sync.stage1_q", "u_core.u_ring_reset_sync.stage2_q",
      "u_core.u_tap_reset_sync.stage1_q", "u_core.u_tap_reset_sync.stage2_q"]
reason = "rst_n clears the two-flop reset synchronizers of the ADC, ring and TAP domains, which release it on their own clocks"

[[crossing]]
scheme = "reset"
modes = ["func", "mbist"]
from = ["u_core.u_config.control_q[0]"]
reason = "the capture reset from the core domain clears the ADC domain's two-flop reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring.header_q", "u_core.u_ring.data_q"]
to = ["u_core.u_config.command_address_q", "u_core.u_config.command_write_q", "u_core.u_config.command_wdata_q"]
reason = "a ring command is held while its request crosses; the core takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_config.response_q"]
to = ["u_core.u_ring.data_q"]
reason = "the response is held while the acknowledge crosses; the ring stage takes it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_tap.mask_q"]
to = ["u_core.u_mbist.mask_q"]
reason = "the BIST macro mask is held while the start request crosses; the controller takes it on the synchronized request"

[[crossing]]
scheme = "static"
from = ["u_core.u_sbuf.u_ram_high.u_macro.A_DOUT", "u_core.u_sbuf.u_ram_low.u_macro.A_DOUT"]
to = ["u_core.u_sbuf.port_a_data_q"]
reason = "port A of the sample buffer is read only by BIST, whose clock is core_clk; in functional use port A only writes, so its output holds still"

# The divider is clocked from the core trunk near its root, so that the divided tree also ends inside the
# insertion cap (review finding R6). Its clock pin therefore arrives well before the mean of the port registers,
# and the result port is timed against res_clk, which is generated from it at the port.
[[timing.offset]]
name = ["u_core.u_framer.divider_q*"]
reason = "clocked near the root of the core trunk by design, so that the divided clock's tree ends inside the insertion cap"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The change list moves pins on ten nets. One of them, the old net of version bit 0's partner tie, has a single pin
# and no wire before or after, so nine are rerouted. VSS is the tenth: its ring's two TopMetal2 sides move 1 um
# toward the core, 5 um from the VDD ring, the kit's space beside a TopMetal2 line wider than 5 um (TM2.bR).
[[goal]]
figure = "nets_rerouted"
max = 10

# Planted faults of release 1.0, made on the metal-only layout's DEF and netlist, which the project's hand-off checks
# must catch. The ECO's files have no rule at this level, so no check rebuilds them in the copy. A copy of a project
# over 3 GB leaves out large built files that the run does not read, so the netlist is named.
[[fault]]
name = "swapped_pad"
build = "sed -i -f tests/cases/floorplan_swapped_pad.sed build/compact_eco1/layout/corr_chip.def"
command = "make --no-print-directory check-floorplan-routed LEVEL=corr_chip_compact_eco1"
needs = ["build/compact_eco1/layout/corr_chip.def", "build/compact_eco1/layout/taken_cells.txt",
         "build/compact/results/ihp-sg13g2/corr_chip/base/spare_cells.txt"]
says = "FAIL west pads in order"

[[fault]]
name = "broken_scan_chain"
build = "python3 scripts/break_chain.py build/compact_eco1/layout/corr_chip.v build/compact_eco1/broken.v && mv build/compact_eco1/broken.v build/compact_eco1/layout/corr_chip.v"
command = "make --no-print-directory scan-shift LEVEL=corr_chip_compact_eco1 NETLIST=build/compact_eco1/layout/corr_chip.v"
needs = ["build/compact_eco1/layout/corr_chip.v", "build/compact_eco1/layout/chains.rpt"]
says = "BENCH FAIL"

[[fault]]
patch = "tests/faults/stuck_acc3.patch"
command = "make --no-print-directory bist-netlist LEVEL=corr_chip_compact_eco1 NETLIST=build/compact_eco1/layout/corr_chip.v"
needs = ["build/compact_eco1/layout/corr_chip.v"]
says = "failing macros: ACC3"

# the compact die's pad places in the hand-off notes, as the routed layout gives them; make pad-order also holds
# the pads, edges and order to release 1.0's table
[[rebuilt]]
committed = "doc/pad_order_compact.rst"
built = "build/checks-compact_eco1/pad_order/pad_order.rst"
