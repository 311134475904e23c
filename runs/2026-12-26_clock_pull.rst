.. ------------------------------------------------------------------
.. 2026-12-26_clock_pull.rst   Latest clk_h leaves pulled in, rebuild
.. ------------------------------------------------------------------

==========================
Run 2026-12-26 Clock Pull
==========================

The run ``2026-12-26 fill timing`` left one miss: with the fill of the
GDS in the extraction as grounded metal, clk_h's latest leaf at slow
read 3.003 ns against the specification's 3.0 ns (2.983 without fill).
This run finds the cause, adds a stage after the trim stage that makes
the clock buffers ahead of the latest leaves stronger, and rebuilds from
the trim stage's database to sign-off: ``make signoff
SIGNOFF_FLAGS=--record`` in the clean clone of the earlier run, brought
to 5b17c55 (flow of 5b17c55, RTL of 89cf04a; the stages up to trim
unchanged, so not run again).

1 Cause
=======

The latest clk_h leaves, on the slow SPEF of the final database with
the fill (``scripts/cap_margin.tcl`` with ``FILL``), grouped by the tree
buffer that drives their clock gate (timing sessions of scratch scripts
outside the repository, as are the other figures of this section):

==========================  ===========  ======  ==================
Tree buffer (sg13g2_buf_4)  Latest leaf  Leaves  Slew at its gates
==========================  ===========  ======  ==================
clkbuf_leaf_54_clk_h_free   3.0035 ns    184     0.324 ns
clkbuf_leaf_31_clk_h_free   2.9835 ns    192     0.211 ns
clkbuf_leaf_33_clk_h_free   2.9385 ns    64
clkbuf_leaf_22_clk_h_free   2.9236 ns    176
==========================  ===========  ======  ==================

The slew column is without fill. Part of the latest leaf's clock path
with the fill, slow, from ``report_checks -format full_clock_expanded``
(the capture clock, so early arrivals with the early derate):

.. code-block:: text

   Fanout       Cap      Slew     Delay      Time   Description
        8    0.2027    0.3314    0.3359   19.0319 ^ clkbuf_leaf_54_clk_h_free/X (sg13g2_buf_4)
                       0.3331    0.0188   19.0507 ^ u_held_states.g_state[16].u_gate_decision.u_cell/CLK (sg13g2_slgcp_1)
        1    0.0188    0.1384    0.2963   19.3470 ^ u_held_states.g_state[16].u_gate_decision.u_cell/GCLK (sg13g2_slgcp_1)

A sg13g2_buf_4 drives eight clock gates of u_held_states over 0.2 pF,
and the slow slew at the gates' clock pins, 0.32 ns, slows the gates as
well. The trim stage makes a clock driver stronger where its pins are
over 0.13 ns of slew, but reads register clock pins and buffer inputs:
``all_registers -clock_pins`` gives 20,198 pins on this database, none of
them a clock gate's (447 gates), so the gates' pins were never read.

Swapping the two first buffers for sg13g2_buf_8 in a timing session on
the same wires gave 2.941 ns with the fill and 2.930 without; a
sg13g2_buf_16 in place of the first did not move the latest leaf, which
by then lay behind another tree buffer.

2 What Changed
==============

- flow/pull.tcl, a stage between trim and final (``make pull``). Its
  clock session reads the trim stage's database with sign-off's corner
  spread, at slow alone. Every leaf later than its domain's target less
  0.06 ns is late (0.06 ns: twice the most that grounded fill added to a
  domain's latest leaf, 0.026 ns on clk_s, with a little more). On each
  late leaf's clock path, through clock gates, the buffer whose loads see
  the most slew over 0.13 ns is made one size stronger, and the clocks
  are timed again, up to three passes. Its route session is the trim
  stage's own route phase, run as a third round with its reports in
  reports/pull. Its report session reads the result.
- The final stage reads the pull stage's database.

3 Pull Stage
============

From reports/pull.rpt (leaf names shortened):

.. code-block:: text

   clock: latest leaves at slow, 318 later than target less 0.06 ns: clk_bf 2.594, clk_s 2.764, clk_h 2.983 (u_held_states.g_state[16].decision[1]), clk_cfg 0.469
   clock: setup at slow 0.105 ns
   clock, pass 1: clkbuf_leaf_31_clk_h_free from sg13g2_buf_4 to sg13g2_buf_8 (load slew 0.211 ns)
   clock, pass 1: clkbuf_leaf_54_clk_h_free from sg13g2_buf_4 to sg13g2_buf_8 (load slew 0.324 ns)
   clock, pass 1: latest leaves at slow, 0 later than target less 0.06 ns: clk_bf 2.594, clk_s 2.764, clk_h 2.930 (u_held_states.g_state[60].decision[15]), clk_cfg 0.469
   route, before: setup 0.105, hold slow 0.055 fast 0.051 (both corners loaded)
   route, edits: 0 hold cells, setup repair not needed
   route: 2 cells, 4 nets, 0 router violations, 0 antenna rounds
   report: latest leaves at slow, 0 later than target less 0.06 ns: clk_bf 2.594, clk_s 2.764, clk_h 2.931, clk_cfg 0.469
   report: setup at slow 0.105 ns

The stage took 2,386 s at 8 threads, 31 minutes of it in the route
phase, whose global and detailed routing pass over the whole design for
four nets.

4 Rebuild and Sign-off
======================

In the clean clone, with the build folder of the fill timing run,
``make pull`` ran the new stage (2,386 s, with the files of 5b17c55 before
they were committed), and ``make signoff SIGNOFF_FLAGS=--record`` at
5b17c55 then ran final (436 s), the GDS, the fill guard in both modes,
the fill, the views and every part of the sign-off; it took 4,538 s and
ended with exit status 0. The fill guard listed 6,314 clock, 6,162 setup and 160
limit nets in the func mode and 6,314 clock and 171 limit nets in the
shift mode (the earlier run's counts were not recorded), and fill.py gave
the same global densities as the earlier run's fill to the hundredth of
a point. The command part:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 1211 s
   PASS  clocks       22 of 22 items passed, 1862 s
   PASS  lvs          10 of 10 items passed, 2777 s
   PASS  drc          3 of 3 items passed, 2839 s
   figures: ... power_mw=34.822 period_ns=8.474 setup_slack_ns=0.10483 hold_slack_ns=0.050351 ...
   SIGNOFF PASS mures_rbf: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

runs/signoff.csv changed in three figures: cell area (2.46995e+06 to
2.46997e+06 um2), hold slack (0.050535 to 0.050351 ns) and power
(34.8173 to 34.8222 mW). The lock check reads N/A in the clone, which
lies outside the working place, as in CI.

The project's own parts, every one passing:

.. code-block:: text

   PASS 16 chains, 20182 flops, longest 1456
   PASS every control output known after reset
   port paths: PASS            (worst 4.096 ns, w_valid_i, against 6.55)
   idle power: PASS            (idle / full load 4.7% against at most 15%)
   clock tree: PASS
   fill_timing: PASS, func setup at slow with fill, factor 1.0: 0.108 ns; 0 slew and 0 capacitance violations
   fill_timing: PASS, func hold at fast with fill, factor 1.0: 0.050 ns; 0 slew and 0 capacitance violations
   fill_timing: PASS, shift setup at slow with fill, factor 1.0: 5.763 ns; 0 slew and 0 capacitance violations
   fill_timing: PASS, shift hold at fast with fill, factor 1.0: 0.050 ns; 0 slew and 0 capacitance violations
   fill_timing: PASS, clock tree with fill

The clock report at slow, without fill (sign-off's slow wire spread) and
with the fill in the extraction as grounded metal, against the run
``2026-12-26 fill timing``:

==================  ======  ================  ================
Row, slow           Limit   Fill timing run   This run
==================  ======  ================  ================
clk_bf latest       2.7     2.594 / 2.615     2.594 / 2.615
clk_h latest        3.0     2.983 / 3.003     2.931 / 2.942
clk_s latest        3.0     2.764 / 2.790     2.764 / 2.790
clk_h skew          0.6     0.545 / 0.551     0.495 / 0.493
clk_h>clk_bf        0.8     0.747 / 0.747     0.750 / 0.745
clk_bf>clk_h        0.8     0.583 / 0.583     0.583 / 0.583
==================  ======  ================  ================

Typical and fast meet every row, with and without fill. The worst pair
from clk_h to clk_bf is the same as at the end of the trim stage
(``u_held_states.g_state[60].decision[15]`` to
``u_delay_gen.g_engine[15].u_engine.first_low[15]``), and it grew by
3 ps without fill: its clk_h leaf, now clk_h's latest, lies behind
clkbuf_leaf_33_clk_h_free, which shares its input net
(``clknet_4_12__leaf_clk_h_free``) with the stronger
clkbuf_leaf_31_clk_h_free, whose larger input adds load there; the leaf
came from 2.927 to 2.931 ns.

``signoff run --release`` in the working checkout, with ``-D final=``
naming the clone's build folder and with the renewed runs/signoff.csv
(committed as 1984580), ran from 07:31 to 08:15:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 2603 s
   PASS  drc          3 of 3 items passed, 2623 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mures_rbf: 30 passed; not applicable: frozen, rebuilt, levels, faults

``.ci/run`` passed on a clean clone of 1984580 with an empty HOME in
1,405 s, beside the release run.

Density: a KLayout count of the 800 um windows on this run's filled GDS
(the scratch script of the fill timing run, outside the repository)
gave the same lowest windows as that run to 0.02 points (Metal3 25.95%
in the central window). ``signoff run --only drc -j 4`` with ``density
= true``, in the copy of the configuration outside the repository that
the fill timing run used, on this run's filled GDS and database, took
2,941 s and passed every main rule and every density rule but TM2.c,
which the chip meets with its own TopMetal2:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2941 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1548.24, 967.68) in mures_rbf

5 Clock Gates' Slew
===================

The cause above holds for every clock gate: sign-off's clock check reads
the slew at typical on the 20,182 register clock pins, and the trim and
pull stages read register clock pins at slow, so no check reads a clock
gate's clock pin. A timing session on this run's final database (a
scratch script) read the 447 gates: at typical one is over 150 ps,
``u_tree_u_gate_handoff_u_cell_copy_1/CLK`` at 0.191 ns, about 360 um of
wire from its driver ``clkbuf_1_1__f_clk_bf_dp_south_east``
(sg13g2_buf_16, 0.269 pF on the net); at slow 123 gates are over
0.165 ns, the worst the same pin at 0.241 ns. The leaves behind the
gates meet every target of the own clock report. This is left open and
listed in the README.

6 Picture
=========

The picture is the final GDS before fill (``final_unfilled.gds``,
scripts/gds_picture.py with the kit's layer colours). At this scale it
does not differ from the run ``2026-12-25 trim rounds``: the two buffers
grew by 2.4 um each in their rows.

.. image:: 2026-12-26_clock_pull_routed.png
   :alt: Routed layout of the run, metal layers in the kit's colours
