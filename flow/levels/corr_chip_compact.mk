# Layout settings of release 2.0, corr_chip_compact: the function of release 1.1 laid out anew from its patched
# RTL on a core at 65% utilization. The design notes' section "Release 2.0" derives each value.

# where the layout is built, and from which RTL and netlist: release 2.1's copy of the sources (mask/mask.mk), with
# the version field in tie cells, and its own synthesis
LEVEL_BUILD = build/compact
LEVEL_RTL = $(addprefix build/mask/src/,$(RTL_FILES) rtl/version_field.sv)
LEVEL_SYNTH = build/compact/synth

# floorplan: the cells and macros of the first compact placement at 65% utilization, and the accumulator
# column under the state macro's halo
CORE_SIDE = 1606
export ACC_COLUMN = below_state

# power grid
export GRID_PITCH = 75.0

# placement density target, from the row area left between the macros' halos
export PLACE_DENSITY = 0.68
# Global placement is timing-driven: without it the adder trees' sum registers were pulled some 550 um toward
# their loads, and the last gate before each drove the whole wire (1.7 ns at the slow corner). A net's timing
# weight is capped at 2, which left 0.3 ns more setup slack before the tree at release 2.0's placement.
export GPL_TIMING_DRIVEN = 1
export GLOBAL_PLACEMENT_ARGS = -timing_driven_net_weight_max 2

# Slew is repaired to 80% of the cells' limits. At release 2.0 an o21ai_1 under an accumulator macro drove a net
# that the router took 924 um round the macro pair, at 2.46 ns of a 2.51 ns limit, a 2.23 ns step on the worst
# path that the estimates before routing put at 1.5 ns.
export SLEW_MARGIN = 20
# Capacitance likewise to 90%: with the full limit, one rebuffer drove 302.5 fF of routed load against 300 fF.
export CAP_MARGIN = 10

# reset and scan-enable trees; the loads of rst_n that reach the ADC, ring and TAP reset synchronizers take a
# branch of their own from the pad, off the trunk that hold repair pads for the core registers' removal checks, as
# does the result clock divider, which is clocked near the root of the tree
export PORT_TREE_FANOUT = 8
export PORT_TREE_SPAN = 400.0
export PORT_TREE_DIRECT = rst_n {u_core.u_capture_reset_sync.stage* u_core.u_ring_reset_sync.stage* u_core.u_tap_reset_sync.stage* u_core.u_framer.divider_q*}

# clock tree: the kit's fanout limit of 8 binds the leaves, as at release 1.x. The leaves' slew is held to release
# 1.0's 0.114 ns, and the tree has buffers only: with a free target the builder drove release 2.0's leaves with 760
# buf_4 (1.0 had 219) for 95 ps, 1 mW more clock power at the same leaf wire.
export CTS_ARGS = -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew 0.3 -repair_clock_nets \
    -max_slew 0.114 -no_inverters

# The divider's output net, which the tree builder leaves untyped here, gives its data loads a buffer as a clock
# net does, and the time mark register's clock passes these cells (see MARK_INSERTION below). Without the buf_2
# this tree clocked the register 0.17 ns early at the slow corner, as release 2.0's did.
export CLOCK_DATA_NETS = traced
export MARK_CLOCK_CELLS = sg13g2_buf_2

# rounds of hold repair on the routed wires: three were asked for, and on this layout too the router stopped in
# the second round (LPN-0009, an index past the last row of buffer sites) after undoing the first, so one round,
# as at release 1.x (run record "Release 2.0 closure")
export ROUTED_HOLD_ROUNDS = 1

# fill: the compact core's cells leave 1.08 mm2 free of cells, in which release 1.x's unit of Activ and GatPoly
# fill gave 14.0% global GatPoly density against the kit's minimum of 15% (GFil.g); the poly unit gives more GatPoly
# and less Activ (flow/finish/fill.py)
FEOL_FILL = poly

# floorplan check
CHECK_CHANNEL = 170.0
CHECK_UTILIZATION_MIN = 64.0
CHECK_UTILIZATION_MAX = 66.0
# the routed figure is recorded beside the placed one, not judged
CHECK_UTILIZATION_ROUTED_MAX = none

# clock: the time-mark register's insertion at release 1.1 (slow, typical, fast, in ns), which the compact
# die's must equal within MARK_TOLERANCE, so that 1.1 and 2.0 chips on one time mark latch it at one instant
MARK_INSERTION_slow = 2.008
MARK_INSERTION_typ = 1.250
MARK_INSERTION_fast = 0.809
MARK_TOLERANCE = 0.1

# spare cells: clusters on a triangular lattice of SPARE_PITCH over the rows, each moved up to SPARE_SEARCH to fit
# two whole rows, and more added until every row lies within SPARE_REACH of a cluster; then the version field's
# pairs side by side after detailed placement
export SPARE_PITCH = 240.0
export SPARE_SEARCH = 30.0
export SPARE_REACH = 150.0
export PRE_GLOBAL_PLACE_TCL = $(CURDIR)/flow/place/spares.tcl
export POST_DETAIL_PLACE_TCL = $(CURDIR)/flow/place/version_pairs.tcl
CHECK_CASES = $(wildcard tests/cases/floorplan_*.sed tests/cases/spares/*.sed)
