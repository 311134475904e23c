.. ------------------------------------------------------------------
.. 2026-12-26_fill_timing.rst   Fill read by the extraction, guarded fill
.. ------------------------------------------------------------------

=============================
Run 2026-12-26 Fill Timing
=============================

This run reads the timing of the filled layout with the fill in the
extraction, finds that the fill of the run ``2026-12-25 fill and
rebuild`` breaks setup at slow, replaces it by a fill that keeps clear of
the nets whose timing hangs on their capacitance, corrects the
capacitance margin of scripts/cap_margin.tcl, and ends the clean rebuild
of ``make signoff``. The database is that of the run ``2026-12-25 trim
rounds`` throughout (stages of flow a2cd208, RTL of 89cf04a): only the
fill of the GDS changed.

1 What Changed
==============

- scripts/fill_boxes.py writes the metal fill of a GDS as a list of
  rectangles, and scripts/cap_margin.tcl with ``FILL`` adds them to the
  database as wires of the ground net before it extracts. Grounded fill
  bounds the capacitance of the real, floating fill from above.
- scripts/cap_margin.tcl scaled its second and later factors wrongly
  (section 2), and now holds each scaled SPEF to the nominal one.
- scripts/fill_guard.tcl lists the wires of the guarded nets, and
  scripts/fill.py keeps its fill clear of them (section 4). Its
  keep-away from the other signal wires came down to the kit's minimum
  on Metal2 and Metal3 (0.42 um), 0.6 um on Metal4 and 1.0 um on Metal5,
  and its pieces on Metal2 to Metal4 to 0.42 um apart, to hold the
  density rules. It inserts its pieces in sorted order.
- ``make final`` runs the guard in both modes before the fill, and
  ``make signoff`` has a part ``fill_timing``: setup and hold of both
  modes at slow and fast with the fill in the extraction, with no pin
  over its slew or capacitance limit.

2 Capacitance Margin Corrected
==============================

``adjust_rc`` scales the values of the extraction, not those of its last
call. The views stage relies on that (its fast SPEF holds 0.880 times the
nominal capacitance, read from the files). scripts/cap_margin.tcl assumed
the other, and divided each factor by the last one. Its rows after the
first were therefore read at other scales than they named. The totals of
the SPEFs that it wrote show it:

=========================  ================  ========================
Row as published           Scale named       Scale read (SPEF totals)
=========================  ================  ========================
slow 1.1                   1.232             1.100
slow 1.3                   1.456             1.182
fast 1.1                   0.968             1.100
fast 1.3                   1.144             1.182
=========================  ================  ========================

The published claim that setup and hold hold with 10% more capacitance
on every wire was wrong. Read again with the corrected script, on the same
database:

======  ======  =====  ========  ========
Corner  Factor  Scale  WNS (ns)  TNS (ns)
======  ======  =====  ========  ========
slow    1.0     1.120  +0.105    0.000
slow    1.05    1.176  -0.036    -0.069
slow    1.1     1.232  -0.198    -1.308
slow    1.3     1.456  -0.909    -37.900
fast    1.0     0.880  +0.051    0.000
fast    1.05    0.924  +0.048    0.000
fast    1.1     0.968  +0.044    0.000
fast    1.3     1.144  +0.028    0.000
======  ======  =====  ========  ========

Setup fails with 5% more capacitance on every wire.

3 The First Fill, Read
======================

With the fill of the run ``2026-12-25 fill and rebuild`` (836,113
rectangles) in the extraction as grounded metal, the total wire
capacitance rose from 1,243.0 to 1,356.4 pF (+9.1%). Per net (over 10 fF):
median +7.7%, 90th percentile +17%, largest +95%. A second extraction in
the same session and one in a fresh session gave the same total to the
last digit. At slow in the func mode:

.. code-block:: text

   func     slow     1.0      1.120        -0.283     -0.462
   fill_timing: FAIL, func setup at slow with fill, factor 1.0: -0.283 ns

Five endpoints failed. The worst path starts at
``u_bank[0].u_lane.u_window_odd.entry[35]``, whose Q drives 0.310 pF with
a 1.947 ns slew (its net grew from 244 to 303 fF, +24%), and ends through
``_211244_`` (sg13g2_nor2b_2), which drives 0.327 pF with a 2.098 ns
slew. Twelve pins broke their slew limit, among them
``u_bank[7].u_memory.u_sram/A_DIN[1]`` (0.63 against 0.60 ns). Over all
nets, the fill took up to 0.68 ns from the worst path through a net, and
every net on a failing path had had at most 0.63 ns of slack without
fill. Hold at fast stayed met (+0.048 ns).

The largest rises sit on long wires under and over fill on the layers
next to theirs, which no keep-away on a wire's own layer prevents.

4 Guarded Fill
==============

scripts/fill_guard.tcl extracts the database, sets every wire's
capacitance to 1.5 times sign-off's slow value, and guards every clock
net, every net that fails setup there, and every net with a pin over its
slew or capacitance limit there. It runs once for each mode, since the
func mode holds the scan enable and only the shift mode sees its buffer
tree. scripts/fill.py keeps 1.5 um from a clock or setup net's wires on
their layer and 0.5 um on the layers above and below, and 3.0 um from a
limit net's wires on their layer and 1.5 um on every other metal layer.

Trials on the same database, before the guard had classes or read the
shift mode, gave these global densities (fill.py's figures) and fill
timing:

===========================================  ======  ======  ===========
Trial                                        Metal2  Metal3  Setup, slow
===========================================  ======  ======  ===========
first fill, no guard                         37.95%  39.19%  -0.283 ns
guard 2.0 / 1.0 um, old keep-aways           31.42%  33.29%  not read
guard 2.0 / 1.0 um, keep-aways of the table  35.07%  35.56%  not read
guard 1.5 / 0.5 um, keep-aways of the table  37.88%  37.61%  +0.089 ns
===========================================  ======  ======  ===========

The last trial met setup and hold in both modes, but left
``u_bank[7].u_memory.u_sram/A_DIN[1]`` at its 0.60 ns slew limit in both
modes and ``fanout47276/X``, on the scan enable's tree, at its 0.30 pF
capacitance limit in the shift mode (slack -0.00 each). The first net was
guarded and needed more room; the second was not guarded, since the guard
then read the func mode only. That gave the guard its shift-mode
session and the limit class wider distances. At 3.0 and 1.5 um on the
layers next to its own, the SRAM pin still reached its limit: its net
(``net47608``, from the hold delay cell ``hold47630``) has 0.584 ns at
the pin without fill, and gained 2.3% with fill (61.5 to 62.9 fF). So a
limit net keeps the fill 1.5 um off on every metal layer.

The committed fill (c8f9899) also has fill pieces 0.42 um apart on
Metal2 to Metal4, in place of 0.6, to win back density. With it, on the
same database, fill.py gave these global densities, and a KLayout count
of the 28 windows of 800 um at a step of 400 um (the deck's MFil.h
windows; a script outside the repository, whose figures for the first
fill matched the deck's to 0.05 points) gave these lowest windows, all
but Metal1's in the central window (1,200 to 2,000 um east, 800 to
1,600 um north):

=========  ======  ==============
Layer      Global  Lowest window
=========  ======  ==============
Metal1     40.56%  36.85%
Metal2     37.90%  27.28%
Metal3     37.85%  25.95%
Metal4     44.17%  26.61%
Metal5     39.04%  30.53%
TopMetal1  34.23%  --
=========  ======  ==============

``signoff run --only drc -j 4`` with ``density = true``, in a copy of the
configuration outside the repository, on this filled GDS and the same
database, took 2,923 s and passed every main rule and every density rule
but TM2.c, which the chip meets with its own TopMetal2. Its density deck
read the same global figures (Metal1 40.58%, the rest equal to fill.py's).

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2923 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1548.24, 967.68) in mures_rbf

The pictures show Metal3 alone (drawn wires and fill), 80 x 50 um near
the die's centre (1,550 to 1,630 um east, 890 to 940 um north), with
the first fill and with the committed one (``scripts/gds_picture.py``
with ``-rd layers=30/0,30/22``). The committed fill leaves the guarded
wires' neighbourhood empty.

.. image:: 2026-12-26_first_fill_metal3.png
   :alt: Metal3 wires and the first fill near the die's centre

.. image:: 2026-12-26_guarded_fill_metal3.png
   :alt: Metal3 wires and the guarded fill in the same window

5 Fill Timing
=============

With this fill in the extraction, the four sessions of the part
``fill_timing`` gave (the total wire capacitance rose by 8.3%, against
9.1% with the first fill):

.. code-block:: text

   func     slow     1.0      1.120         0.108      0.000
   fill_timing: PASS, func setup at slow with fill, factor 1.0: 0.108 ns; 0 slew and 0 capacitance violations
   func     fast     1.0      0.880         0.050      0.000
   fill_timing: PASS, func hold at fast with fill, factor 1.0: 0.050 ns; 0 slew and 0 capacitance violations
   shift    slow     1.0      1.120         5.763      0.000
   fill_timing: PASS, shift setup at slow with fill, factor 1.0: 5.763 ns; 0 slew and 0 capacitance violations
   shift    fast     1.0      0.880         0.050      0.000
   fill_timing: PASS, shift hold at fast with fill, factor 1.0: 0.050 ns; 0 slew and 0 capacitance violations

Setup at slow reads 3 ps better than without fill (+0.105 ns); the path
behind the difference was not traced.

The clock tree, read with the same parasitics, misses one target:

.. code-block:: text

   slow     clk_bf             14005      2.615    2.70      0.548    0.60  PASS
   slow     clk_h               5821      3.003    3.00      0.551    0.60  FAIL
   slow     clk_s                295      2.790    3.00      0.437    0.60  PASS
   slow     clk_h>clk_bf        9059          -       -      0.747    0.80  PASS

Every other row at every corner passes. The clock nets are guarded, yet
the fill at the edge of the guard and on the layers two and more away
still adds 1 to 2% to most clock nets (``clkbuf_0_clk_h_free_regs`` drives
0.233 pF against 0.228 without fill), and the delays add up along the
tree: clk_h's latest leaf moves from 2.983 to 3.003 ns. Stronger clock
guards met the target but broke the density rules in the central
window, which holds the clock hub:

=====================================  =======  =======  ==============
Clock guard (own, other, layers)       Metal2   Metal4   clk_h, slow
                                       lowest   lowest
                                       window   window
=====================================  =======  =======  ==============
1.5, 0.5 um, next layers (committed)   27.28%   26.61%   3.003 ns, FAIL
1.5, 1.0 um, two layers                23.93%   23.37%   2.996 ns, PASS
1.0, 1.0 um, two layers                25.21%   23.88%   not read
1.5, 0.75 um, two layers               25.00%   24.34%   not read
=====================================  =======  =======  ==============

Grounded fill bounds the real, floating fill from above, so the true
figure lies between 2.983 and 3.003 ns. The miss stays in as a failing
part of ``make signoff``.

6 Checks Seen to Fail
=====================

- ``fill_timing`` on the first fill: ``fill_timing: FAIL, func setup at
  slow with fill, factor 1.0: -0.283 ns; 12 slew and 7 capacitance
  violations``, and on the committed fill the clock tree (section 5).
- ``cap_margin.tcl`` with an empty fill list: ``cap margin: FAIL, ...
  holds no fill``, exit 1.
- ``fill_boxes.py`` on the unfilled GDS: ``has no metal fill on Metal1,
  Metal2, Metal3, Metal4, Metal5, TopMetal1``, exit 1.
- ``fill.py`` with a guard line on Poly: ``is not 'CLASS METAL XL YL XH
  YH'``, exit 1.
- ``fill_guard.tcl`` stopped on its own first runs: on a crash of
  ``get_property`` on a port, which it no longer asks, and on a report
  line naming an SRAM pin that its first pattern could not find.

The check of the scaled SPEF totals in ``cap_margin.tcl`` has not been
seen to fail; it would have stopped the old script at its second factor.

7 Clean Rebuild, Ended
======================

The clean clone of the run ``2026-12-25 fill and rebuild`` (empty build
folder, 8 threads) had reached the mend stage. ``make signoff
SIGNOFF_FLAGS=--record`` was started again in it at b8a782e and resumed
at the trim stage:

==========  ========  ===========================================
Step        Time (s)  Result against the signed-off build
==========  ========  ===========================================
trim        4,883     the same database, byte for byte
final       394       the same database, byte for byte
gds         about 30  the same GDS but for 244 date fields
                      (a record-by-record comparison)
views       about     the same abstract, netlist, DEF and
            460       parasitics (the SPEFs but for their date
                      lines); the slow and fast timing models
                      hold the same lines, with the two timing
                      groups of ``clk_s_o`` in swapped order
==========  ========  ===========================================

The first fill was written too, and its pieces differed in order, not
in place, from the signed-off build's (a sorted comparison of the
rectangles). That run was stopped when its sign-off had begun, since
the fill was to change. After the commit c8f9899 the clone pulled main
and ``make signoff SIGNOFF_FLAGS=--record`` rebuilt only what changed:
the guard lists (about 8 minutes, two sessions side by side), the fill
(about 5.5 minutes) and the sign-off parts. The filled GDS equals the
one of the trials of section 4, record by record but for its date
fields, so the density trial of section 4 judged the same fill.

In that second make, the project's own parts ended as below, and the
sign-off command was killed by the kernel for want of memory 42 minutes
in (its log stops after the power check, while DRC and LVS ran), since
fill trials, a density run and their timing sessions ran beside it. The
command alone was then run again in the same build folder with ``make
signoff-command SIGNOFF_FLAGS=--record`` (section 8).

.. code-block:: text

   fill_timing: PASS, func setup at slow with fill, factor 1.0: 0.108 ns; 0 slew and 0 capacitance violations
   fill_timing: PASS, func hold at fast with fill, factor 1.0: 0.050 ns; 0 slew and 0 capacitance violations
   fill_timing: PASS, shift setup at slow with fill, factor 1.0: 5.763 ns; 0 slew and 0 capacitance violations
   fill_timing: PASS, shift hold at fast with fill, factor 1.0: 0.050 ns; 0 slew and 0 capacitance violations
   fill_timing: FAIL, clock tree with fill
   PASS every control output known after reset
   PASS 16 chains, 20182 flops, longest 1456
   clock tree: PASS
   port paths: PASS
   utilization: REPORTED
   idle power: PASS

The clock report, West and East paths, idle power, reset and scan
figures equal those of the run ``2026-12-25 trim rounds``, as the
database does.

8 Sign-off Command
==================

``make signoff-command SIGNOFF_FLAGS=--record`` in the clone, on the
database, the filled GDS and the views of the clean rebuild, ran alone
(beside the CI run of c8f9899) from 03:04 to 03:51 and ended:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 260 s
   PASS  ir           2 of 2 items passed, 1762 s
   PASS  lvs          10 of 10 items passed, 2443 s
   PASS  drc          3 of 3 items passed, 2516 s
   figures: ... power_mw=34.817 period_ns=8.474 setup_slack_ns=0.10483 hold_slack_ns=0.050535 ...
   SIGNOFF PASS mures_rbf: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check has no locked files to compare in the clone, which lies
outside the working place, and reads N/A, as in CI; it passed in the
working checkout's runs. runs/signoff.csv came out unchanged. With the
part ``fill_timing`` failing on one row, ``make signoff`` as a whole
fails in this run; every other part passes.

``signoff run --release`` in the working checkout, with ``-D final=``
naming the clone's build folder (its final database and filled GDS; the
synthesis netlist of the working build differs from the clone's only in
the source paths of its attributes), ran from 03:58 to 04:46:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 2964 s
   PASS  drc          3 of 3 items passed, 2972 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mures_rbf: 30 passed; not applicable: frozen, rebuilt, levels, faults

9 Strict Antenna Deck
=====================

Sign-off's closing notes give a copy of the kit's antenna deck in which a
diode counts for a net only where the metal below the checked layer
joins it, since the kit's deck counts a diode that only a higher metal
joins. The copy was made at run time from the kit's deck, as the notes
give it, and run on the GDS with the first fill (the metal of the nets is
the same in both fills; fill joins no net):

.. code-block:: sh

   klayout -b -r strict.drc -rd input=final.gds -rd topcell=mures_rbf \
       -rd report=antenna.lyrdb -rd threads=4

It ran 3,834 s on 4 threads and wrote no marker on any rule (Ant.a to
Ant.i). This is information: the deck is the kit's, not the project's,
and it was not seen to fail on a bad input here.

10 Open
=======

- The clock tree with the fill in the extraction: clk_h's latest leaf at
  slow reads 3.003 ns against 3.0 with grounded fill (section 5), so
  ``make signoff`` fails on its part ``fill_timing`` for that row.
- Sign-off's own timing reads the database without fill; the project's
  part ``fill_timing`` stands in, with grounded fill as an upper bound.
  No installed tool extracts floating fill.
- The kit's extra DRC rules are not run. TM2.c fails on the block alone,
  so the density rules stay out of the sign-off configuration; Metal3's
  central window keeps 0.95 points over MFil.h.
- The lock check has no locked files to compare in a clone outside the
  working place, and reads N/A there (as in CI); it passes in the working
  checkout.
