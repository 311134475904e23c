.. ------------------------------------------------------------------
.. 2026-12-24_second_full_pass.rst   Current RTL with the reworked tree and repair
.. ------------------------------------------------------------------

=================================
Run 2026-12-24 Second Full Pass
=================================

This pass takes the RTL of the fifth placement (unchanged since 89cf04a)
through the flow of d59a70a: the tree stage with regional datapath taps,
copies of local clock gates over 64 registers, a buffer for each bank clock
pin, split buffers over eight loads and balancing against the insertion
limits, and a global-route stage that repairs design rules, setup and hold
on the global routes before the antenna repair. The gate balancing script
of 87ae678 is replaced by the tree stage's own balancing. It ran in a checkout of that
commit, 8 threads throughout, into an empty build folder, with
``make grt`` and then ``make drt``. The picture shows the cells of the
global-route database by unit (scripts/dump_boxes.py and
scripts/layout_picture.py).

.. image:: 2026-12-24_second_full_pass.png

1 Stages
========

Slack is the flow's own report at the slow corner (and hold at both
corners), with the specification's uncertainty and 5% derates: the tree
stage on placement parasitics, the global-route stage on global-route
parasitics.

=========  ========  ===============================================================
Stage      Time (s)  Result
=========  ========  ===============================================================
synth      219       4.05 mm2 of cells before placement (24.4% sequential)
place      802       every clock 0.00 ns at slow, as the fifth placement
cts        1,472     455 trees; 38 clock gate copies; the datapath tree split into
                     five regions; 16 bank clock buffers; 28 buffer copies for the
                     fanout limit; 25 delay cells ahead of early leaf groups;
                     13 delay cells on clk_s_o; 1,458 hold buffers; setup and hold
                     met on every clock at slow and fast
grt        2,568     no overflow, 10.18 m of wire; before repair clk_bf -1.10 ns
                     (41 endpoints) and clk_s -0.33 ns; after repair (33 buffers for
                     design rules, 29 cells resized and 3 buffers for setup, 103
                     hold buffers) clk_bf -0.009 ns at one endpoint, every other
                     clock met, hold met at slow and fast; antenna repair from 426
                     nets to none
drt        6,179     no router violation after the last iteration, two antenna
                     rounds, no antenna violation left (check_antennas report
                     empty); slack is not reported at this stage
=========  ========  ===============================================================

The worst path at global routing before repair, and its one endpoint left
after it, is the divider's first stage (``u_weight.u_ratio.remainder_1``),
fed from the chain's East register on ``clk_h``. The first full pass missed
the same path by 2.38 ns at this stage; the difference is the tree (the
weighting's divider gate trees arrive at 2.20 to 2.30 ns after global
routing, against 1.8 to 2.1 ns there)
and the repair after global routing, which the first pass did not have.

2 Clock Tree
============

Latest rising arrival at the register clock pins by domain, slow corner,
from the flow's latency report after global routing (``grt_latency.rpt``),
against the specification's targets:

===========  =====  ========  ========  =========  =================
Domain       Sinks  Min (ns)  Max (ns)  Skew (ns)  Target
===========  =====  ========  ========  =========  =================
clk_bf       13997  2.041     2.854     0.813      2.7 latest, 0.6
clk_h        5821   2.403     3.057     0.654      3.0 latest, 0.6
clk_s        287    2.391     2.898     0.507      3.0 latest, 0.6
clk_cfg      75     0.430     0.454     0.024      --
banks        16     2.341     2.565     --         --
===========  =====  ========  ========  =========  =================

Each domain is closer to its targets than in the first full pass (clk_bf
latest 3.23 ns and skew 1.62 ns there, by the project's clock-tree script on
extracted parasitics), but clk_bf still misses the latest-leaf target by
0.15 ns and the skew target by 0.21 ns, and clk_h misses the latest-leaf
target by 0.06 ns. These figures are the flow's estimate; the targets are
judged by scripts/clock_tree_report.tcl on the extracted final database,
which this pass has not yet reached.

3 ECO Trial
===========

The ECO stage (flow/eco.tcl) ran as a trial, 6 threads, on the first full
pass's routed database (RTL of 81a9880), beside this pass. Slack is on
parasitics extracted from the routed wires before and after it, at the
slow corner for setup and both corners for hold:

==========  ===============  ===============
Clock       Before (ns)      After (ns)
==========  ===============  ===============
clk_bf      -2.57 / -0.30    -1.20 / met
clk_h       -0.43 / met      -2.37 / met
clk_s       -0.29 / -0.28    -0.54 / met
==========  ===============  ===============

(setup / hold). It resized 276 cells, added 73 buffers for design rules and
117 hold buffers, routed 1,539 nets again with no router violation, and
left no antenna violation. Two findings went into the stage before this
pass reaches it:

- The first try stopped in detailed routing with DRT-1010 (non-orthogonal
  wires at the bank pins): extraction in the same session reorders the
  wires that the router reads. Extraction now runs in a session of its own
  (flow/extract.tcl), and the ECO session only reads its SPEF.
- clk_h got worse on the old RTL's read path from the clk_cfg address
  register into ``u_cfg_port.read_hold`` (an 8 ns bound): two ``buf_1``
  fanout buffers that the repair added drive 0.27 and 0.19 pF at 1.69 and
  1.21 ns of slew. The repair had judged the new nets on wire-load models
  (EST-0027), since only the SPEF was loaded; the stage now estimates the
  global routes first, so that new and changed nets are estimated from
  their routes. The current RTL reads that word from clk_h copies of the
  transfer fields, so this path is not in it.

4 Open
======

- Detailed routing ended clean; the ECO stage (with its two fixes, not
  yet run since the trial), final database, GDS, views and the whole
  sign-off follow it, so routed slack on extracted parasitics is not yet
  known for this pass.
- 35 design-rule misses stay after the global-route repair: the bank
  pins ``A_WEN`` and ``A_MEN`` of banks 0 and 1 at 0.85 ns against their
  0.60 ns limit, and 31 nets over the fanout limit of 8 in the flow's count (worst 20, on
  placement buffers). On the five worst, antenna diodes make up the excess
  (the worst drives 8 gates and 12 diodes), so these are the antenna
  repair's doing; whether sign-off counts a diode as a load is to be seen
  in its run. The repair after global routing runs ahead of the antenna
  repair; the ECO stage runs ``repair_design`` again on the routed wires.
- The shift-mode changes of d59a70a (the ``clk_cfg`` chain's scan ports
  timed on ``clk_cfg``, a 20 ns bound on the test-mode resets) have not
  been through a sign-off run.
