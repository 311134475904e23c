.. ------------------------------------------------------------------
.. 2026-12-24_first_full_pass.rst   First pass to GDS and a whole sign-off run
.. ------------------------------------------------------------------

=================================
Run 2026-12-24 First Full Pass
=================================

This pass took the RTL of 81a9880 (the fourth placement) through every
stage to GDS, 8 threads throughout, and ran the whole
``signoff run signoff/mures_rbf.toml`` on the result. Three flow fixes that
the pass itself called for were applied on the way, and each is on main:
the tree builder names the free ``clk_bf`` registers' tree
``clk_bf_free_regs`` (bb4fa10), the GDS is written under a ``.gds`` name
(f422ec3), and the final stage renames nets that share a name with an
instance, while the views name the extraction rules (5ae0b54). The gate
balancing of 87ae678 and the RTL of the fifth placement came after the tree
was built and are not in this pass.

1 Stages
========

Each stage's time and main figure are listed below.

=========  ========  ===============================================================
Stage      Time (s)  Result
=========  ========  ===============================================================
place      682       clk_bf -0.93 ns, clk_h -0.70 ns (as the fourth placement)
cts        788       413 trees, 3,484 hold buffers; clk_bf -0.72, clk_h -0.51,
                     clk_s -0.57 ns at slow, hold met at slow and fast
grt        1,914     no overflow, 9.73 m of wire, 547 diodes, no antenna violation;
                     clk_bf -2.38 ns, hold -0.31 ns at fast
drt        6,146     no router violation after the last iteration, two antenna rounds
final      622       29 nets renamed apart from instances, 137,313 instances
                     besides 541,249 fill cells
=========  ========  ===============================================================

Global routing lost 1.7 ns of ``clk_bf`` slack against the tree stage. The
worst path at global routing runs from the chain's East register on ``clk_h``
into the divider's first stage on ``clk_bf``::

    2.93  u_chain.e_sum_o[0]/CLK            (clk_h chain tree, late)
    4.47  _182912_/Y  nand2b_2, 0.22 pF, slew 1.08 ns
   12.00  u_weight.u_ratio.remainder_1[16]/D
    1.79  capture clock at u_weight.u_ratio (clk_bf, weighting gate tree, early)
   -2.38  slack

Three causes add up there. The weighting's gate trees hang early (1.8 to
2.1 ns against a 2.48 ns mean), the long net from the chain to the weighting
has no repair after global routing, and the path has one ``clk_bf`` period
for a crossing that leaves ``clk_h``.

2 Whole Sign-Off
================

The whole run read the final database and GDS. Its verdict lines
(``build/flow/reports/signoff/command.txt``), but for the ``lock`` check's,
which is described below::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 112 s
    PASS  bench        16 of 16 items passed, 134 s
    OPEN  structure    5 of 6 items passed, 136 s
    FAIL  placement    3 of 4 items passed, 386 s
    OPEN  antenna      0 of 1 items passed, 489 s
    PASS  coverage     3 of 3 items passed, 611 s
    FAIL  grid         7 of 8 items passed, 641 s
    PASS  mutants      2 of 2 items passed, 644 s
    FAIL  equiv        6 of 7 items passed, 805 s
    FAIL  macros       7 of 8 items passed, 832 s
    OPEN  crossings    2 of 4 items passed, 877 s
    FAIL  gatesim      24 of 25 items passed, 1139 s
    FAIL  parasitics   3 of 4 items passed, 1288 s
    OPEN  electrical   1 of 19 items passed, 1288 s
    OPEN  slack        28 of 39 items passed, 1326 s
    FAIL  corners      12 of 13 items passed, 1330 s
    FAIL  power        4 of 5 items passed, 1438 s
    FAIL  ir           2 of 3 items passed, 2075 s
    FAIL  rtl          6 of 7 items passed, 2159 s
    PASS  exceptions   3 of 3 items passed, 2205 s
    PASS  constrained  19 of 19 items passed, 2206 s
    OPEN  clocks       18 of 22 items passed, 2207 s
    PASS  sdc          21 of 21 items passed, 2208 s
    FAIL  routing      6 of 7 items passed, 2771 s
    FAIL  lvs          10 of 11 items passed, 3199 s

The ``drc`` check (the kit's KLayout decks, split into parts that run side
by side) and ``record`` had not ended an hour and fifty minutes after the run
started, when this record was written. The three parts that had ended
reported no error (``Number of DRC errors for maximum rule set: 0``), so the
check has no verdict yet and stands open in the pending list.

A FAIL line whose only failed item is ``pending/*`` marks a check that
passed while the pending list still held a row for it: placement, grid,
macros, equiv, rtl, gatesim, parasitics, corners, power, ir, routing and lvs.
Those rows leave the pending list. The checks that stay open are structure
(eight unread bits of ``cfg_wdata_i``, now listed under ``[[allow]]``),
antenna, crossings (no scheme was listed), electrical, slack and clocks. The
``lock`` check was N/A, because the pass was built in a clone outside the
working place, where it had nothing to compare.

The project's own scripts ran on the same database (``make signoff``'s
parts, side by side):

=====================  =======================================================  ======
Script                 Result                                                   Verdict
=====================  =======================================================  ======
scan shift             16 chains, 18,991 flops, longest 1,429, routed netlist   PASS
four-state reset       every control output known after reset, routed netlist   PASS
idle power             4.8% of full load (5.91 mW against 124.1 mW), typical,   PASS
                       SPEF
West and East paths    worst 5.64 ns (``w_valid_i``) against 6.55               PASS
utilization            62.96% with the banks, 52% at the floorplan              --
clock tree             clk_bf latest leaf 3.23 ns (2.7), clk_h 3.07 (3.0),      FAIL
                       clk_s 2.71; skew clk_bf 1.62, clk_s 0.72 (0.6), clk_bf
                       to clk_h 1.00 (0.8), slow corner
=====================  =======================================================  ======

3 Diagnosis and Fixes
=====================

Timing. The routed setup miss (-3.31 ns at slow, 982 endpoints) is the
chain-to-divider path above. In the RTL of the fifth placement the divider's
first stage forms both signs of its subtract side by side and takes the line
select from a register of its own, and every clock is met at placement, but
the crossing from ``clk_h`` still has one ``clk_bf`` period. The gate balancing of 87ae678 brings the
weighting's trees to the domain mean, which takes about 0.6 ns of skew off
this path. Repair after global routing and an ECO stage on the routed
database are still to come.

Hold. The func hold misses (-0.26 ns, up to 18 endpoints) run from the
weighting's handoff register into the scan data pin of the next flop of its
chain. In shift mode the tail of the ``clk_cfg`` chain misses output hold at
``scan_out_o[15]`` by 0.95 ns, because the shift SDC budgets every scan
output on ``clk_bf``; a budget on the clock of each chain's tail, as func
mode does for the heads, is the fix.

Clock tree. The lanes' sample registers sit behind a gate whose own tree is
1.2 ns deep, so they came out up to 1.2 ns late, and the weighting's trees
came out early. The balancing step of 87ae678 feeds each late gate from a
tap buffer higher up its domain's tree and delays the early ones; on this
pass's tree it brought the sample trees from 2.68 to 3.66 ns down to 2.29 to
3.06 ns against a 2.48 ns mean. Multi-corner hold repair at the tree stage
added 3,484 hold buffers, partly because the fast corner takes the slow
latency up to the divider.

Electrical. 216 pins miss the slew limit and 93 the capacitance limit at
slow, all on signal nets that global routing lengthened. Repair after global
routing is the fix.

Antenna. One clock net into bank 6 keeps a ratio of 340 on Metal3 after two
repair rounds.

Not run or not judged here: the hand-off views were written but not
compared by any check; ``make signoff`` itself has not run from a clean
checkout, since this pass was built stage by stage.

.. image:: 2026-12-24_first_full_pass.png
   :width: 600
