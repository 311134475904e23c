.. ------------------------------------------------------------------
.. 2026-12-25_trim_rounds.rst   Trim stage in two rounds, and sign-off
.. ------------------------------------------------------------------

==========================
Run 2026-12-25 Trim Rounds
==========================

This run takes the mend stage's database (RTL of 89cf04a, the ``make
mend`` database of the run ``2026-12-25 trim stage``) through the trim
stage as changed at a2cd208, and then through the final database, GDS,
timing views and a whole sign-off with ``--record``.

1 What Changed
==============

The run ``2026-12-25 trim stage`` left two misses, each read on its final
database:

- The crossing skew between clk_h and clk_bf leaves, 0.834 ns at slow
  against 0.8 (own clock report). The stage had one round: its clock
  session judged its edits on the parasitics of its input, and the three
  hub buffers that it sized up were then moved by legalisation, so that
  its estimate (0.770) was 0.064 ns short.
- ``fanout43939/X``, 300.3 fF against 300 in shift mode at slow. Read in
  openroad on that database with the slow SPEF: the func constraints hold
  ``scan_en_i`` at 0, and a net under a constant is not checked, so the
  func mode reports no pin over its limit, while the same session with
  the case analysis on ``scan_en_i`` taken off reports ``fanout43939/X``
  at 0.3003 pF against 0.3000. The pin is a ``buf_1`` in the scan
  enable's fanout tree, which the earlier stages' repairs, reading the
  func constraints, never saw. A ``buf_2`` there leaves hold in shift
  mode with room: the path from ``scan_en_i`` through it reaches the
  scan flops' enable about 1 ns after the reference leaf's clock, as
  sign-off's constraints take the port (its ``-reference_pin``).

flow/trim.tcl (a2cd208) now runs in rounds:

- A round is the same three sessions (clock, route, report). The first
  reads the mend stage's extracted database; a second runs only while
  the round before missed one of the own clock report's targets (latest
  leaf 2.7 / 3.0 / 3.0 ns, skew 0.6 ns within a domain, crossing 0.8 ns)
  or left a driver over its capacitance limit, and reads that round's
  extracted result. A round after the first routes only if its clock
  session made an edit. At most two rounds.
- The clock session first makes one size stronger each buffer whose load
  reaches 97% of its capacitance limit at slow, with the case analysis
  on ``scan_en_i`` taken off for that read, as in the shift mode.
- The crossing goal of the lift rule is 0.72 ns (was 0.74): lifts under
  the 0.03 ns minimum are not made, so a crossing may stay up to 0.75 ns
  before routing.
- New cells of each round are numbered apart, and each round's reports
  and logs carry the round's number (trim_clock_1.log,
  trim_after_1_slow.spef and so on).

Before the stage ran, the second round's sessions were tried in a folder
of their own on the first trim stage's database (the code of a2cd208's
round path, before a last change that took the shared buffer sizing
into one procedure): the clock session estimated the crossing at 0.751 ns
with 180 lifts and took ``fanout43939`` to ``buf_2``; the route session
added 21 hold cells and routed 394 nets with no router violation; the
report session read 0.747 ns after extraction, with every target met.

2 Stage Result
==============

``make trim`` (8 threads, 5,091 s) ran on the mend stage's database.
trim.rpt holds its lines, read with the slow corner alone and sign-off's
slow spread of wire capacitance (latest is the late arrival with derates,
skew the spread of the mean arrivals, as the own clock report takes
them):

===========================  ==============  ==============  ==============  ==============
Figure, slow                 Mend database   Round 1, clock  Round 1, after  Round 2, after
                                             session         extraction      extraction
===========================  ==============  ==============  ==============  ==============
clk_bf latest / skew (ns)    2.589 / 0.550   2.598 / 0.550   2.596 / 0.550   2.594 / 0.550
clk_h latest / skew (ns)     3.110 / 0.568   2.921 / 0.540   2.986 / 0.545   2.983 / 0.545
clk_s latest / skew (ns)     2.688 / 0.427   2.698 / 0.427   2.767 / 0.427   2.764 / 0.426
clk_bf and clk_h crossing    0.950           0.749           0.813           0.747
clk_bf and clk_s crossing    0.388           0.320           0.377           0.377
Clock pins over 0.13 ns      462             2               2               8
Setup (ns)                   +0.094          +0.094          +0.105          +0.105
Targets missed               --              --              crossing        none
===========================  ==============  ==============  ==============  ==============

Round 1: the clock session moved 31 stray antenna diodes, took
``fanout43939`` from ``buf_1`` to ``buf_2`` (the one pin at 97% of its
limit or over), made the same 85 sizing steps on clock drivers as the
run before, and then, with the lower crossing goal, made 17 lifts of
clk_bf leaves (16 ``buf_8`` by groups, one ``buf_1`` in front of a leaf
driver). The route session read hold at +0.017 ns (slow) and
+0.019 (fast) with both corners loaded, added 15 delay cells, legalised
140 cells, routed 240 nets with no router violation, and one antenna
round cleared the one net over the ratio. After extraction the crossing
was 0.813 ns, and no driver was at 97% of its capacitance limit.

Round 2, on round 1's extracted result: no diode, driver or clock buffer
needed a change; the lift rule made 166 lifts of clk_bf leaves, all on
leaf nets of the ``clk_bf_dp_centre`` tree (156 and 10 in its two
passes: 163 ``buf_8`` by groups of early leaves on a leaf net, and 3
``buf_1`` in front of a leaf driver whose leaves were all early), each
within the setup slack of the paths that its leaves launch, less 0.10 ns. The route session added 21 delay cells, routed 364 nets with no
router violation, and needed no antenna round. The estimate before
routing (0.751 ns) and the extracted figure (0.747) agree within 4 ps,
as in the trial. The eight clock pins over the slow goal of 0.13 ns are
judged at typical by sign-off (section 3).

3 Whole Sign-off
================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on the stage's
database after ``make final views`` (final 371 s, then the GDS and the
three timing views, each in a session of its own), with the pending list
holding only the own clock report's row, a key that the command does not
read. The command ran 2,296 s beside the project's own scripts, and ended
``SIGNOFF PASS``: 29 checks passed, and frozen, rebuilt, levels, faults
and record had nothing to judge (record wrote runs/signoff.csv).

=================  ========  ==============================================================
Check              Result    Figure
=================  ========  ==============================================================
function, logic    pass      bench 16, coverage 3, mutants 2, gate simulation 24,
                             equivalence 6, crossings 13, structure 7, rtl 6
slack              pass      39 of 39 items, both modes, every corner: setup +0.105 ns
                             (``u_bank[1].u_lane.u_window_odd.present_select[0]`` to
                             ``u_bank[1].g_channel[1].u_interp.value[12]``, at slow),
                             hold +0.051 ns (at fast)
electrical         pass      19 of 19 items; in shift mode at slow the worst capacitance is
                             bank 3 ``B_DOUT[21]``, 56.4 fF against 64 (``fanout43939`` is
                             no longer among the worst)
clocks             pass      22 of 22 items: clock-pin slew at typical at most 127.3 ps
                             against 150 (``u_clock_hub.div_q[0]``); port skew in both
                             modes at every corner, shift clk_bf 0.382 ns against 1.5 at
                             slow
antenna            pass      1 of 1
grid, ir, power    pass      static IR 0.056% VDD, 0.040% VSS; 34.82 mW (was 34.44)
routing            pass      6 of 6; 7.77 m of wire
lvs, drc           pass      LVS clean (banks as the kit's black boxes); the kit's main
                             rules with no marker; the extra rules are left out
                             (``decks.extra_rules = false``, as a release does for a
                             design of over 10,000 cells) and density is not checked
=================  ========  ==============================================================

The command's last lines:

.. code-block:: text

   PASS  clocks       22 of 22 items passed, 1667 s
           note: 2 listed registers are not held to the mean arrival
   PASS  electrical   19 of 19 items passed, 1019 s
   PASS  slack        39 of 39 items passed, 1049 s
   PASS  drc          3 of 3 items passed, 2271 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   figures: ... power_mw=34.817 period_ns=8.474 setup_slack_ns=0.10483 hold_slack_ns=0.050535 ...
   SIGNOFF PASS mures_rbf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own scripts on the same database:

==============  ======  ================================================================
Script          Result  Figure
==============  ======  ================================================================
scan shift      pass    16 of 16 chains, 20,182 flops, longest 1,456
reset           pass    every control output known after reset
utilization     report  62.29% with the banks (62.22% after the first trim run)
idle power      pass    4.7% of full load at typical
port paths      pass    at most 4.106 ns (``w_valid_i``) against 6.55, slow spread
clock tree      pass    slow (with the slow spread): latest clk_bf 2.594, clk_h 2.983,
                        clk_s 2.764 ns; skew clk_bf 0.550, clk_h 0.545, clk_s 0.426;
                        clk_h to clk_bf 0.747, clk_bf to clk_h 0.583, clk_s pairs at
                        most 0.377 (0.8); typical and fast pass every row, with at most
                        1.903 ns of latest leaf and 0.469 of crossing at typical
==============  ======  ================================================================

The picture is the final GDS (scripts/gds_picture.py with the kit's layer
colours).

.. image:: 2026-12-25_trim_rounds_routed.png

4 Release Run
=============

After the whole run, with the pending list empty and runs/signoff.csv as
that run wrote it, ``signoff run signoff/mures_rbf.toml --release`` (its
own output folder, 2,900 s) on the same database ended ``SIGNOFF PASS``:
30 checks passed, record among them (20 of 20 items: the run's figures
equal the recorded ones), and frozen, rebuilt, levels and faults had
nothing to judge. Its DRC, as the whole run's, left out the kit's extra
rules (over 10,000 cells) and did not check density.

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mures_rbf: 30 passed; not applicable: frozen, rebuilt, levels, faults

5 Open
======

- The database comes from stages run one by one into one build folder
  across sessions (its mend stage from a ``make mend`` whose database was
  byte for byte the one before); ``make signoff`` has not rebuilt it from
  a clean checkout.
- clk_h's latest leaf is 2.983 ns at slow, 17 ps inside its 3.0 ns
  target, and clk_bf's skew 0.550 against 0.6.
- Eight register clock pins are over the stage's slow slew goal of
  0.13 ns after round 2 (two before it); sign-off's limit, 150 ps at
  typical, passes at 127.3 ps.
- The mend stage still judges clocks with two corners loaded, and the
  trim stage corrects the result.
- Eight diodes on output nets without a load sit 71 to 262 um from their
  net's pins (warnings in trim_clock_1.log).
- The kit's extra DRC rules and its density rules are not run (section
  3). A trial of the density rules alone, ``signoff run --only drc``
  with ``[decks] density = true`` in a copy of the configuration outside
  the repository (2,633 s), failed 12 rules on this database, since the
  block has fill cells but no metal or Activ fill:

  .. code-block:: text

     FAIL  drc          3 of 15 items passed, 2626 s
             fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
             fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
             fail rule/M2Fil.h: 28 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
             (and M2.j to M5.j, M3Fil.h 26, M4Fil.h 28, M5Fil.h 28, TM1.c, TM2.c)
