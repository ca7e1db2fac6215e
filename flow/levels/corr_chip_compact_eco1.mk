# Layout settings of release 2.2, corr_chip_compact_eco1: a metal-only change on release 2.1's routed database
# keeps every layout setting of release 2.1. The change list and the layout rules are in metal/.
include $(dir $(lastword $(MAKEFILE_LIST)))corr_chip_compact.mk

# The level is an ECO: its layout is made from another level's routed database by its own stage, so the sign-off
# rule runs no flow stage for it, and the checks read the DEF, netlist and chain report that the stage writes.
LEVEL_ECO = 1

# The ECO's own database is checked for the time mark's multicycle, after 2.1's stages that it starts from.
MARK_EXTRA_STAGES = $(METAL_RESULTS)/6_1_fill $(METAL_RESULTS)/6_final

# ID reads version 0x03
ID_VERSION = 03
ID_VERSION_BAD = 02

# the spares that the change list takes
SPARE_TAKEN = $(METAL_LAYOUT)/taken_cells.txt

# every clock sink's arrival is compared with release 2.1's at each corner
INSERTION_START = build/checks-compact
