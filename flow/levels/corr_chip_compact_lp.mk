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
# detours left 26 pins above 80% on the routed wires. Here the routed repair round holds them to 2.0 ns, 80% of
# the cells' 2.507 ns limit at the slow corner.
export ROUTED_SLEW_LIMIT = 2.0
SLEW_PINS_MAX = 0

# spare cells: each cluster's two flops behind a clock gate of their own, held shut by a tielo with a tiehi
# beside it, and the floorplan check's faulty cases for the gate besides release 2.1's
export SPARE_CLOCK_GATE = 1
CHECK_CASES += $(wildcard tests/cases/spares/clock_gate/*.sed)

# workload power by unit and class against release 2.2's sign-off run, with its failing cases
POWER_REPORT = 1
POWER_OUT = $(CHECKS)/power_report
