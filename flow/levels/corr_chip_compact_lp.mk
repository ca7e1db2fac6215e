# Layout settings of release 3.0, corr_chip_compact_lp: release 2.2's function with clock gates on the groups that
# idle, laid out anew on release 2.1's compact floorplan from its own copy of the sources (lp/lp.mk) and its own
# synthesis. Every layout setting of release 2.1 holds unless it is set again below.
include $(dir $(lastword $(MAKEFILE_LIST)))corr_chip_compact.mk

LEVEL_BUILD = build/compact_lp
LEVEL_RTL = $(addprefix build/lp/src/,$(RTL_FILES) rtl/version_field.sv rtl/flag_word.sv)
LEVEL_SYNTH = build/compact_lp/synth

# ID reads version 0x03, as at release 2.2
ID_VERSION = 03
ID_VERSION_BAD = 02

# At release 2.1 the repair to 80% of the slew limit acted on the global route's wires, and the detailed router's
# detours left 26 pins above 80% on the routed wires. Here the routed repair round holds them to 1.8 ns: with
# 2.0 ns, 80% of the cells' 2.507 ns limit at the slow corner, 13 pins stayed above it on sign-off's extraction (up
# to 2.13 ns), which reads the wires a little slower than the router's own, and with 1.9 ns two stayed at 2.01 ns.
export ROUTED_SLEW_LIMIT = 1.8
SLEW_PINS_MAX = 0

# The mend of the time-mark capture holds a second record store (1,396 flops), about 115,000 um2 of cells on the
# fixed outline, so placement utilization is 69.7% where the gated design without it was at 65.3%.
CHECK_UTILIZATION_MIN = 68.0
CHECK_UTILIZATION_MAX = 71.0

# spare cells: each cluster's two flops behind a clock gate of their own, held shut by a tielo with a tiehi
# beside it, and the floorplan check's faulty cases for the gate besides release 2.1's
export SPARE_CLOCK_GATE = 1
CHECK_CASES += $(wildcard tests/cases/spares/clock_gate/*.sed)

# workload power by unit and class against release 2.2's sign-off run, with its failing cases
POWER_REPORT = 1
POWER_OUT = $(CHECKS)/power_report

# Slew is repaired to 70% of the cells' limits before routing, since at 80% the collars' address and command nets,
# which run from the BIST controller to all nine macros, left seven pins above 2.0 ns after a routed repair to 1.9 ns.
export SLEW_MARGIN = 30

# The time-mark register's clock passes one added buf_2, as at release 2.1, so that it latches the mark within 0.1 ns
# of 1.1's instant: without it the gated tree of this layout clocks the register at 1.881, 1.172 and 0.767 ns at slow,
# typical and fast, 0.127 ns before 1.1's 2.008 ns at slow.
export MARK_CLOCK_CELLS = sg13g2_buf_2

# The core ring's VDD and VSS rings stand 5 um apart, the kit's space beside a TopMetal2 line wider than 5 um that
# runs beside it for more than 50 um (TM2.bR); the other levels' floorplans have them 4 um apart. VDD's ring lies
# 1 um further out than theirs, and the router sees it.
export RING_SPACING = 5.0

# Metal2 fill takes the free area itself, cut into pieces, since tiles 0.45 um from the wires left Metal2 at 34.4%
# of the die and 21.4% in one 800 um window (the kit's minimums are 35% and 25%): the denser cells' Metal2 wires
# leave few gaps of 1.9 um. The shaped fill gives 40.9% and 32.0%.
FILL_SHAPED = Metal2

# In shift mode the tester strobes the outputs from 10 ns after the rising edge of core_clk, so the outputs launched
# on that edge are held to it in the repair behind the clock tree and in the hand-off views, as in the level's
# sign-off configuration.
export SHIFT_OUTPUT_NS = 30.0

# the runs of the RTL defects that this level mends, with and without the mends
LP_DEFECT_CHECKS = 1
