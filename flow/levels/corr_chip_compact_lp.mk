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
