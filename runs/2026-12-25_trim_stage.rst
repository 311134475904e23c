.. ------------------------------------------------------------------
.. 2026-12-25_trim_stage.rst   Clock-leaf trim after the mend stage
.. ------------------------------------------------------------------

=========================
Run 2026-12-25 Trim Stage
=========================

This run takes the mend stage's database (RTL of 89cf04a, flow of 9ad38b3)
through a new stage, ``trim`` (flow/trim.tcl, flow of eadb001), and then
through the final database, GDS, timing views and a whole sign-off. It
also reran ``make mend`` in one go from the ECO database, which the last
run had not done.

1 Make Mend in One Go
=====================

``make mend`` (8 threads, 6,310 s) ran in a copy of the build folder from
the second full pass's ECO database, with the committed flow/mend.tcl.
Its rounds report has the same lines as the mend stage's run, and its
``mend.odb`` is byte for byte the database that the last run made from a
trial session and a resumed round (``cmp``). The build folder took that
database, so the stages after it stand on a ``make``-built input.

2 Diagnosis
===========

Read on the mend stage's database in an openroad session with the slow
corner alone and sign-off's slow spread of wire capacitance (as sign-off
and the own clock report read clocks):

- Crossing skew (own report 0.903 ns against 0.8): the mend stage judged
  clock leaves with the slow and fast corners loaded in one session.
  There the early arrival of a divided clock at slow takes the fast
  corner's latency up to the divider: at the output of clk_h's
  multiplexer that session reads 0.974 ns late and 0.386 ns early, where
  the slow corner alone reads 0.974 and 0.881; at ``u_chain.phase_error``
  it reads 3.110 and 2.314 against 3.110 and 2.809. The mean arrival of
  every clk_h leaf therefore read about 0.25 ns early against the clk_bf
  leaves (the stage's header says about 0.28, an estimate made before
  these two pins were read); skew within clk_h was right, but the stage
  never saw the crossing skew. With one corner loaded it is 0.950 ns, at
  ``u_regs.aperture[4]`` (clk_h) against ``u_bank[2].u_lane.flags[1]``
  (clk_bf).
- Clock slew (330 ps at typical on 7 pins): the mend stage's lift cells
  are ``buf_2`` at the centre of their leaves. ``mend_lift_67049805``
  drives 0.174 pF (0.556 ns of slew at slow) into ``aperture[15]`` and
  two ``buf_8`` that the second round put behind it for the far leaves;
  those see the slow edge too. 462 register clock pins are over 0.13 ns
  at slow.
- clk_h's latest leaf (3.110 ns at slow with the spread, against 3.0) is
  ``u_chain.phase_error``, behind that same chain: 0.48 ns in the
  ``buf_2`` and 0.32 ns in the ``buf_8`` after its slow edge.
- Bank 1 ``B_DOUT[19]`` (77.9 fF against 64): the diode beside the pin's
  old load stayed on the pin's net, 323 um from its nearest pin.
- Shift port skew (1.91 ns against 1.5): every flop is a port register in
  shift mode through ``scan_en_i``, the two divider flops among them; the
  specification (section 3.1) clocks them at the trunk end, about 1.9 ns
  ahead of the leaves at slow.

3 The Stage
===========

``trim`` runs after ``mend`` and before ``final``, in three openroad
sessions:

1. Clock, with the slow corner alone and the stage's own extraction of
   its input (slow and fast SPEF with sign-off's spread): antenna diodes
   farther than 60 um from every pin of their net move next to the net's
   nearest load; every clock driver with a register clock pin, or the
   input of a clock buffer, over 0.13 ns of slew becomes one size
   stronger, repeated while pins stay over; then each leaf earlier than
   its domain's latest less 0.54 ns, or earlier than a leaf of the other
   clock that it exchanges data with less 0.74 ns, gets a lift (a delay
   cell in front of its leaf driver, or a ``buf_8`` by its group of
   leaves with a delay cell in front), within the setup slack of the
   paths that it launches, measured and adjusted once.
2. Route, with both corners: the new and resized cells are legalised
   with every other cell locked, a delay cell goes in front of each pin
   within the hold margin, the changed nets are routed again, with up to
   three antenna rounds, then fill and extraction.
3. Report, with the slow corner alone on the extraction of the result.

The divider flops go under ``[[timing.offset]]`` in the sign-off
configuration, with the specification's reason; sign-off then leaves
them out of the port-register window and notes them. A clocks run on the
mend stage's database with that entry passed both shift port-skew items.

The timing views now read their own corner's parasitics (typical
nominal, slow and fast with sign-off's spread) and an SDC without the
driving cell on the two clock ports, since ``write_timing_model`` counts
that cell into every arc; the own clock report reads the same per-corner
SPEF, and the port path script the slow one.

4 Stage Result
==============

The stage ran with ``make trim`` (8 threads, 3,695 s) in the build folder
of the mend stage; trim.rpt holds its lines, read with the slow corner
alone and sign-off's slow spread (latest is the late arrival with
derates, skew the spread of the mean arrivals, as the own clock report
takes them):

===========================  ==============  ===================  ==============
Figure, slow                 Mend database   Clock phase, before  After routing
                                             routing              and extraction
===========================  ==============  ===================  ==============
clk_bf latest / skew (ns)    2.589 / 0.550   2.598 / 0.550        2.595 / 0.549
clk_h latest / skew (ns)     3.110 / 0.568   2.921 / 0.540        2.986 / 0.545
clk_s latest / skew (ns)     2.688 / 0.427   2.698 / 0.427        2.767 / 0.427
clk_bf and clk_h crossing    0.950           0.770                0.834
clk_bf and clk_s crossing    0.388           0.320                0.377
Clock pins over 0.13 ns      462             2                    2
Setup (ns)                   +0.094          +0.094               +0.134
===========================  ==============  ===================  ==============

The clock phase moved 31 antenna diodes next to their net's nearest load
(``bank_antenna_408`` of bank 1 ``B_DOUT[19]`` among them, 323 um from
its net's nearest pin before) and made 85 sizing steps on clock drivers:
the mend stage's lift ``buf_2`` cells to ``buf_4`` (73) and a few further,
and the hub's three free-root buffers (``clk_bf_free_buffer``,
``clk_h_free_buffer``, ``clk_s_free_buffer``) from ``buf_8`` to
``buf_16``. With the crossing at 0.770 against its goal of 0.74, no leaf
needed a lift of the 0.03 ns minimum. Eight diodes on nets without a load
(output nets) were left where they are, with a warning. The two pins still
over the slew goal are the divider flops' clock pins on the clk_bf trunk
(0.152 ns), which is fixed.

The route phase read hold at +0.017 ns (slow) and +0.019 ns (fast) with
both corners loaded, added 15 delay cells (bank enable and address pins,
capture and chain registers), legalised 122 cells (the three hub buffers
moved out of the hub cells that the larger cells overlapped, and were
made FIRM again), routed 206 nets with no router violation, and one
antenna round took the one net over the ratio to none.

After routing, the crossing read 0.834 ns, 0.064 ns more than the clock
phase's estimate, and clk_h's latest leaf 2.986 ns: the clock phase judges
the new and moved cells on estimated wires (the hub buffers' new places
and their nets' new routes are not in its parasitics), and the stage has
no second round on its extracted result.

How the run was made: five earlier attempts in the same folder stopped
before writing a database, each on a fault that a later commit mends:
twice a SIGFPE in ``insert_buffer`` (the hold cells, with and without a
location) before the session's first placement; once, run phase by phase
with stray diodes removed rather than moved, a crash in
``repair_antennas`` (signal 11) after routing, so the stage moves them
now; then a check of the supplies before legalisation (PSM-0069 on the
moved diodes); then the placement check after the hub buffers were sized
up in place (DPL-0033). The stage's result comes from one ``make trim``
of 8ad9319.

5 Whole Sign-off
================

``make signoff SIGNOFF_FLAGS=--record`` (final 526 s, GDS, the three
timing views, then the command and the project's own scripts side by
side) ran on the stage's database. It ended ``SIGNOFF FAIL``: every
check but electrical passed, and clocks failed only on its pending row,
which the run had started with while the stage's edits were meant to
clear it; the row is removed, and a run with the pending list as it now
stands has not been made.

=================  ========  ==============================================================
Check              Result    Figure
=================  ========  ==============================================================
function, logic    pass      bench 16, coverage, mutants, gate simulation 24, equivalence,
                             crossings 13, structure, rtl
slack              pass      39 of 39 items, both modes, every corner: setup +0.134 ns
                             (was +0.094), hold +0.051 ns (was +0.047)
electrical         open      18 of 19 items: every slew and fanout limit met, bank 1
                             ``B_DOUT[19]`` passes; in shift mode at slow ``fanout43939/X``
                             carries 300.3 fF against 300
clocks             fail      22 of 23 items: clock slew at typical on every pin and port
                             skew in both modes at every corner pass; the 23rd item is the
                             pending row ``mures_rbf:clocks`` that the run started with,
                             under which nothing failed (the row is now removed)
antenna            pass      1 of 1
grid, ir, power    pass      static IR 0.056% VDD, 0.040% VSS; 34.44 mW (was 34.37)
routing            pass      6 of 6; 7.76 m of wire
lvs, drc           pass      LVS clean (banks as black boxes); the kit's main rules, no
                             marker (extra rules and density not run)
=================  ========  ==============================================================

The command's own lines for the checks that did not pass:

.. code-block:: text

   OPEN  electrical   18 of 19 items passed, 1337 s
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst fanout43939/X 300.3 fF (at most 300)
                [open: mend stage ... (the row as the run read it, cut)]
   PASS  slack        39 of 39 items passed, 1359 s
   FAIL  clocks       22 of 23 items passed, 2422 s
           fail pending/*: nothing fails under the pending row mures_rbf:clocks: remove the row
   figures: ... setup_slack_ns=0.13393 hold_slack_ns=0.050517 ... power_mw=34.441 ...
   SIGNOFF FAIL mures_rbf (not signed off): 27 passed; failed: clocks; open: electrical;
           not applicable: frozen, rebuilt, levels, faults, record

``fanout43939/X`` is a ``buf_1`` of the placement's fanout repair that
drives five ``buf_1`` across about 1,100 um (0.2896 pF of wire, 0.0104 of
pins, read with the final slow SPEF and the shift constraints); the func
mode passes the same pin, and the flow's repairs read the func
constraints only. The mend stage's run did not name it; whether the
trim stage's reroutes nearby moved it over was not read.

The project's own scripts on the same database:

==============  ======  ================================================================
Script          Result  Figure
==============  ======  ================================================================
scan shift      pass    16 of 16 chains, 20,182 flops, longest 1,456
reset           pass    every control output known after reset
utilization     report  62.22% with the banks (62.20% after the mend stage)
idle power      pass    4.8% of full load at typical
port paths      pass    at most 4.106 ns (``w_valid_i``), now with the slow spread
clock tree      fail    slow (with the slow spread): latest clk_bf 2.595, clk_h 2.986,
                        clk_s 2.767 ns; skew clk_bf 0.549, clk_h 0.545, clk_s 0.427;
                        clk_h to clk_bf 0.834 against 0.8, clk_bf to clk_h 0.584, clk_s
                        pairs at most 0.377; typical and fast pass every row
==============  ======  ================================================================

The picture is the final GDS (scripts/gds_picture.py with the kit's layer
colours).

.. image:: 2026-12-25_trim_stage_routed.png


6 Open
======

- Crossing skew clk_h to clk_bf, 0.834 ns at slow against 0.8 (own clock
  report): the stage's one round judged its edits on estimated wires,
  and the three hub buffers that it sized up moved in legalisation. A
  second round of the lift rule on the extracted result is the next step;
  on the mend database without the hub buffers sized up, the rule took
  the estimate from 0.851 to 0.773 with 174 lifts (a trial of the clock
  session only, not routed).
- clk_h's latest leaf is 2.986 ns at slow, 14 ps inside its 3.0 ns
  target; a lift on clk_h leaves would cross it, so the second round
  should lift clk_bf leaves.
- ``fanout43939/X``, 300.3 fF against 300 in shift mode at slow (section
  5).
- The mend stage still judges clocks with two corners loaded; the trim
  stage corrects the result, and mend.tcl changes when that stage next
  runs.
- Eight diodes on output nets without a load sit 71 to 262 um from their
  net's pins (warnings in trim_clock.log).
