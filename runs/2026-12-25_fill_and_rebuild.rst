.. ------------------------------------------------------------------
.. 2026-12-25_fill_and_rebuild.rst   Fill, pin antennas, clean rebuild
.. ------------------------------------------------------------------

================================
Run 2026-12-25 Fill and Rebuild
================================

This run adds metal and Activ fill to the block's GDS and antenna figures
to the pins of its abstract, judges the filled GDS with a whole sign-off
on the database of the run ``2026-12-25 trim rounds``, and starts
``make signoff`` from a clean checkout.

1 What Changed
==============

- A stage writes its database under ``stages/partial`` and make moves it
  into place only when the stage ends well (956a315). The final database,
  the timing views and the abstract are renamed into place in the same
  way. A run that is stopped mid-write therefore leaves nothing that a
  later make takes as done, and a rebuild can resume in a later session.
- The abstract's signal pins carry their nets' antenna figures inside the
  block (flow/abstract_antenna.tcl, 0016322): gate and diffusion area by
  the layer at which the cells join the pin, and routed metal and cut
  area by layer. On this database 572 pins get figures, and the eight
  inputs ``cfg_wdata_i[31:24]``, which connect to nothing inside the
  block, get none. The timing views and parasitics were written again
  with it (``make views``).
- ``make final`` streams the database to ``final_unfilled.gds`` and writes
  ``final.gds`` through scripts/fill.py (500486c): Activ, Metal1 to Metal5
  and TopMetal1 fill on the kit's filler datatype in the top cell, kept
  off the cells (Activ), the logic cells (Metal1), the banks (up to
  Metal5), the supply grid and the signal wires (0.6 to 1.5 um). No
  TopMetal2 fill is drawn, since the chip runs its supply straps there.
- scripts/cap_margin.tcl reads setup at slow and hold at fast with every
  wire capacitance raised on top of the corner's spread, as a margin for
  the fill that no extraction reads.

2 Fill
======

fill.py took 4.5 to 6 minutes on 4 threads. A ``signoff run --only
drc,lvs`` on the filled GDS, with a copy of the configuration outside the
repository that differs only by ``[decks] density = true``, passed LVS
and every main and density rule of the kit but TM2.c (global TopMetal2
density of at least 25%, which the chip's straps must meet), in 52
minutes:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 3084 s
   FAIL  drc          3 of 4 items passed, 3122 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1548.24, 967.68) in mures_rbf

The global densities, as the kit's deck read them, are listed below.

=========  ==============  ===========
Layer      Before fill     After fill
=========  ==============  ===========
Activ      33.05%          36.20%
Metal1     28.24%          42.95%
Metal2     14.92%          37.95%
Metal3     19.52%          39.19%
Metal4     14.40%          46.13%
Metal5     16.75%          38.06%
TopMetal1  5.71%           41.39%
TopMetal2  0.00%           0.00%
=========  ==============  ===========

The before column is fill.py's own count. Before fill, the density trial
of the run ``2026-12-25 trim rounds`` had failed 12 rules.

.. image:: 2026-12-25_fill_south_edge.png
   :alt: Filled GDS at the south edge of the die, 40 x 25 um at 1,500 um east

The picture shows 40 x 25 um of the filled GDS at the die's south edge:
Activ and metal fill in the margin below the last row, and Metal1 fill
over the filler cells of the rows (``scripts/gds_picture.py`` with
``box``).

3 Capacitance Margin
====================

The extraction does not see the fill. ``cap_margin.tcl`` on the final
database, in a session for each corner with 2 threads, gave:

======  ======  =====  ========  ========
Corner  Factor  Scale  WNS (ns)  TNS (ns)
======  ======  =====  ========  ========
slow    1.0     1.120  +0.105    0.000
slow    1.1     1.232  +0.155    0.000
slow    1.3     1.456  -0.051    -0.101
fast    1.0     0.880  +0.051    0.000
fast    1.1     0.968  +0.032    0.000
fast    1.3     1.144  +0.025    0.000
======  ======  =====  ========  ========

Factor 1.0 repeats sign-off's setup and hold. With 10% more capacitance
on every wire, setup and hold are met. Setup reads better there than at
factor 1.0 (+0.155 ns), and the paths behind that were not traced. With
30% more, setup fails by
0.051 ns. By a parallel-plate estimate, fill at 0.6 um on both sides of
a Metal2 to Metal4 wire adds about a third to its capacitance, so a wire
that runs beside fill over most of its length is not covered, and the
timing of the filled layout stays open until an extraction reads the
fill.

4 Whole Sign-off on the Filled GDS
==================================

``make signoff SIGNOFF_FLAGS=--record`` ran in the build folder of the
run ``2026-12-25 trim rounds``, after ``make views`` had written the
abstract, the parasitics and the timing views again. Its ``make final``
streamed the database to ``final_unfilled.gds`` and wrote the filled
``final.gds`` (no stage ran again, since no stage's input had changed).
The whole run took 3,157 s, against 2,296 s without fill, and ended
``SIGNOFF PASS``:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 2398 s
   PASS  lvs          10 of 10 items passed, 2724 s
   PASS  drc          3 of 3 items passed, 2780 s
   SIGNOFF PASS mures_rbf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup (+0.105 ns), hold (+0.051 ns), power (34.82 mW) and wire length
(7.77 m) are those of the run before, since the database is the same
and the extraction does not read the GDS. runs/signoff.csv was written
again with the same 18 figures. The project's own scripts passed on the
same database: scan shift through 16 chains (longest 1,456 flops), no
control output unknown after reset, the clock report at every corner
(at slow clk_bf 2.594 / 0.550 ns, clk_h 2.983 / 0.545, clk_s 2.764 /
0.426, crossings at most 0.747), the West and East paths, idle power
(4.7%) and utilization.

``signoff run --release``, with its own output folder, then passed on the
same filled GDS in 2,685 s:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 2579 s
   PASS  drc          3 of 3 items passed, 2665 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mures_rbf: 30 passed; not applicable: frozen, rebuilt, levels, faults

5 Clean Rebuild
===============

A fresh clone of 956a315, with an empty build folder of its own, ran
``make signoff SIGNOFF_FLAGS=--record`` at 8 threads. Each stage's
database was compared with that of the build folder that made the run
``2026-12-25 trim rounds``:

==========  ========  ===========================================
Stage       Time (s)  Database against the signed-off build
==========  ========  ===========================================
synthesis   232       netlist the same but for the source paths
                      in its attributes
floorplan   18        the same, byte for byte
scan        3         the same, byte for byte
pdn         15        the same, byte for byte
place       1,002     the same, byte for byte
cts         1,445     the same, byte for byte
grt         2,169     differs in storage (96 bytes shorter); the
                      same cells, places, nets, guides and pin
                      access points, and an identical log but for
                      times
drt         4,807     the same, byte for byte
eco         4,458     the same, byte for byte
mend        5,325     the same, byte for byte
==========  ========  ===========================================

The mend stage's two rounds gave the same figures as before, line for
line in mend_rounds.rpt. The trim stage started next. The stages run one
after another, and a stop ends them, so the rest of the rebuild (trim,
final, views and the sign-off run, about two and a half hours with
fill) is left to a later session, in which ``make`` resumes
from the last finished stage. The commits after 956a315 change no input
of a stage up to trim (their content hashes stay the same), only the
GDS, fill and views, which the rebuild has not reached.

6 Open
======

- The clean rebuild has not yet run the trim, final and views stages or
  the sign-off run, about two and a half more hours by the earlier
  stage times.
- The timing of the filled layout (section 3).
- TM2.c fails on the block alone, so the density rules stay out of the
  sign-off configuration. The kit's extra DRC rules are not run.
- The antenna figures on the abstract have not been read by a chip-level
  antenna check, since there is no chip design here. The installed
  OpenROAD reads one gate and one diffusion figure a pin, without their
  layers.
