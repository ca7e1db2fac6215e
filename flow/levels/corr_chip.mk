# Layout settings of release 1.0, corr_chip. The ECO level corr_chip_eco1 starts from this layout's routed
# database, so its settings are these. The top make file reads the LEVEL_ entries; the flow's configuration
# reads the rest. A shared script that reads a setting has a default equal to the value here.

# where the layout is built, and from which RTL and netlist
LEVEL_BUILD = build/flow
LEVEL_RTL = $(RTL_FILES)
LEVEL_SYNTH = $(LEVEL_BUILD)/synth

# floorplan: the core side that holds the cells and macros measured at placement (1,648,800 um2) at 50%
# utilization, and the accumulator column centred on the core height
CORE_SIDE = 1816
export ACC_COLUMN = centred

# power grid: TopMetal1 and TopMetal2 straps of 10 um at this pitch for each net
export GRID_PITCH = 75.0

# placement density target, and global placement without timing
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0

# reset and scan-enable trees: loads a buffer, and the longest wire between repeaters (um)
export PORT_TREE_FANOUT = 8
export PORT_TREE_SPAN = 400.0

# rounds of hold repair on the routed wires
export ROUTED_HOLD_ROUNDS = 1

# fill: the unit of Activ and GatPoly fill (flow/finish/fill.py)
FEOL_FILL = standard

# floorplan check: the accumulator channel, the utilization range at placement and the routed ceiling (percent)
CHECK_CHANNEL = 170.0
CHECK_UTILIZATION_MIN = 0.0
CHECK_UTILIZATION_MAX = 70.0
CHECK_UTILIZATION_ROUTED_MAX = 70.0
