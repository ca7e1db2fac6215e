# corr_chip memory BIST mode: functional clocks with the BIST ports selected

source flow/constraints/func.sdc

# The BIST controller sets these enables before a run and holds them through it, so the macros' BIST ports
# are timed and their functional ports are not.
set_case_analysis 1 [design_pins u_core.u_mbist.bist_enable_q*/Q]
