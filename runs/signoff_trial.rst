First whole sign-off run
========================

The sign-off command was run whole, in all three modes at the slow, typical and fast corners, on the first routed
layout (18:26 build of commit f933a90's RTL, 1,816 um core, streamed before the seal ring and the fill). Its aim was
to see every class of violation while RTL and constraint changes were still cheap. 23 checks passed, among them
bench, gatesim (synthesized and routed netlists from random starts), coverage, mutants, equivalence, the RTL check,
crossings, structure, placement, routing (0 router violations), antennas, grid, power, IR drop and LVS.

Lines from the run::

    FAIL  slack        50 of 63 items passed
      recovery/func/slow_1p08V_125C: -0.81526 ns, rst_n to u_core.u_tap.mask_q[6]/RESET_B; 96 of 1244 endpoints miss
      setup/func/slow_1p08V_125C: -0.013095 ns, u_core.u_dump.read_strip_q[1]/Q to u_core.u_dump.pending_q[7]/D
      hold/func/slow_1p08V_125C: -0.63204 ns, u_core.u_framer.divider_q/Q to u_core.u_state.flip_armed_q[3]/SCD
    FAIL  clocks       port_skew/func/slow_1p08V_125C/core_clk: 1.2453 ns, u_core.u_framer.divider_q/CLK at 0.6339
    FAIL  sdc          input_delay/func: adc_i[0] ... [1.269, 10.27] ns against the pin edge (min at most 0, max at least 9)
    FAIL  exceptions   5 of 22 exceptions have no reason
    FAIL  electrical   capacitance: rebuffer13297/X 300.9 fF (at most 300)
    FAIL  drc          density rules before fill (AFil.g, GFil.g, M1.j to M5.j, M2Fil.h to M5Fil.h), TM2.bR (20)
    PASS  ir           ir_drop_pct 0.231, ir_drop_mv 2.769 at power_mw 60.9
    PASS  lvs          27 of 27 items passed

Diagnosis and fixes:

- The recovery misses into the TAP, ring and capture domains ran from ``rst_n`` through the reset synchronizers'
  test bypass. The constraints hold ``test_mode`` at 0 on its port, but the sign-off timer takes the pad cells for
  macros and carries no constant through them. The case values are now also set on the pads' core-side pins
  (commit b862e46).
- The port delays were written against the mean clock arrival, while the budgets at pads are pin timing, so every
  delay was off by the clock's insertion. They now count from each clock's pad edge (b862e46).
- Five exceptions shared one comment; each now has its own (b862e46).
- The divider is clocked near the trunk root on purpose (review finding R6), so its clock pin arrives 1.2 ns before
  the mean of the port registers. It is listed as a register clocked apart (b862e46). The hold miss on the scan
  path out of the divider came from data loads on its clock net, where hold repair cannot add delay; the layout now
  puts them behind a buffer of their own (19320f6).
- The density faults were those of a stream without fill, and TM2.bR was signal wire beside the 10 um supply
  stripes; the layout now fills the die and keeps signals on Metal2 to TopMetal1 (19320f6).

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - routed layout of 19320f6 (flow's extraction)
   * - setup slack, slow
     - -0.013 ns
     - +0.499 ns
   * - recovery slack, slow
     - -0.815 ns
     - +0.50 ns
   * - hold slack, slow / fast
     - -0.632 ns
     - +0.295 / +0.125 ns
   * - insertion, core_clk
     - 1.88 ns mean
     - 2.10 ns worst
   * - power (typical, workload)
     - 60.9 mW
     - not rerun
   * - IR drop
     - 0.23% (2.8 mV)
     - not rerun

The second column is the flow's own timing report, not the sign-off command's; the sign-off run on that layout is in
the run table once it has been made.
