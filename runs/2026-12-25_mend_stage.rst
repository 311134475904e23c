.. ------------------------------------------------------------------
.. 2026-12-25_mend_stage.rst   Named repairs on the routed database
.. ------------------------------------------------------------------

==========================
Run 2026-12-25 Mend Stage
==========================

This run takes the ECO database of the second full pass (RTL of 89cf04a,
flow of c84e625) through a new stage, ``mend`` (flow/mend.tcl), and then
through the final database, GDS, timing views and a whole sign-off. The
stage reads the extracted wires with sign-off's corner spread and makes
named edits for what the second pass left open, in rounds, each routed
and extracted again. It ran in the build folder of the second pass with
``make mend`` (8 threads), which left every earlier stage as it was.

1 Diagnosis
===========

Each edit answers one finding on the second pass's final database, read
in an openroad session with sign-off's slow SPEF and the func constraints:

- Hold at bank 7 ``B_ADDR[1]`` (-0.126 ns): the address register's clock
  arrives at 1.81 ns through a leaf buffer, the bank's ``B_CLK`` at
  2.00 ns through its delay cell and buffer, and the bank asks 0.507 ns
  of hold. The register drives three loads, and the hold repair of the
  ECO gave up there (RSZ-0064).
- The clock hub's chain-gate enable (4.55 ns of slew): the ``nand4_1``
  sits with the nor gates of its cone at x = 2,360 um, and one wire of
  830 um (0.258 pF) runs from it to the gate at the hub (x = 1,529 um);
  the cell's delay alone is 3.67 ns of the 7.213 ns on the ``w_valid_i``
  path.
- Clock slew at typical (238 ps against 150): leaf nets of one ``buf_16``
  whose few sinks lie up to 1,000 um apart, such as four ``u_weight``
  registers on 0.255 pF of wire; the slow slew at those pins is about
  10% above the typical one.
- Skew at slow: the earliest clk_bf leaves are registers that hang
  directly on the fourth level of the regional datapath trees (1.64 to
  1.70 ns), the latest the lanes' gated branches (gate, two ``buf_16``
  levels, 2.31 to 2.34 ns). On clk_h the ungated registers under
  ``clk_h_free_regs`` arrive at 2.07 to 2.18 ns, and the held-state gated
  branches at 2.73 to 2.75 ns.
- Fanout in the shift mode: the nets over eight loads are constant in the
  func mode (``test_mode_i`` and ``scan_en_i`` held), so the ECO's repair,
  which reads the func constraints, never sees them.
- Capacitance: flop outputs and bank outputs whose rerouted nets grew
  past the limit after the ECO's own repair.

2 The Stage
===========

``mend`` runs after ``eco`` and before ``final``. Each round is an
openroad session of its own that reads the previous round's database and
its extraction (slow and fast SPEF with sign-off's spread, from
flow/extract.tcl), and makes these edits in this order:

1. Clock leaf nets with a sink over 0.13 ns of slew at slow: the sinks
   over 150 um from the driver are grouped by place, each group behind a
   ``buf_8`` at its centre.
2. A clock domain whose skew at slow is over 0.56 ns: every leaf earlier
   than the latest leaf less 0.54 ns gets a ``buf_2`` (or, for a
   shortfall over 0.16 ns, a ``dlygate4sd1_1``) in front of it on its
   leaf net, one cell for the early leaves of a net.
3. Data nets over eight loads (antenna diodes aside), in any mode: the
   loads are sorted along the longer side of their box and cut into
   groups of at most seven, each behind a ``buf_4``.
4. ``repair_design`` with 10% slew and capacitance margins, then a
   ``buf_8`` next to the driver (for a bank output, next to its pin) of
   every net that still breaks a slew or capacitance limit.
5. ``repair_timing -setup`` with a 0.05 ns margin, without buffer
   removal, so that the edits above stay.
6. A delay cell in front of each pin whose hold at slow or fast is
   within 0.05 ns, read from the session's own timing after the edits.

New and resized cells are legalised with every other cell locked, the
nets whose pins changed or moved lose their wires and are routed again,
with up to two antenna rounds, and the round writes its database and
extracts it. The stage stops when a round changes nothing, and after two
rounds.

3 Rounds
========

Figures are the stage's own state lines (flow/mend.tcl), at slow with
sign-off's capacitance spread (hold also at fast); skew is the spread of
the leaves' mean clock arrivals within each domain, as the own clock
report takes it.

=======  ======  ===============  =====  ====  ======  ===============
Round    Setup   Hold slow/fast   Slew   Cap   Fanout  Skew clk_bf/clk_h
=======  ======  ===============  =====  ====  ======  ===============
before   -0.092  -0.126 / -0.076  22     12    3       0.723 / 0.729
1 after  +0.095  -0.041 / -0.033  0      1     2       0.515 / 0.558
2 after  +0.094  +0.055 / +0.041  0      1     1       0.550 / 0.568
=======  ======  ===============  =====  ====  ======  ===============

Round 1 put 26 buffers on 10 clock leaf nets, lifted 2,594 leaves of
clk_bf and clk_h behind 652 cells, split 19 nets (among them the
``test_mode_i`` gate's 19 loads into 3 groups), and added 19 buffers
(repair_design), 13 ``buf_8`` on nets still over a limit (among them
bank 1 ``B_DOUT[19]`` and the worst flop outputs), 1 buffer and 5
resized cells for setup and 19 hold cells, ``B_ADDR[1]`` of bank 7 among
them. It moved or added 779 cells and routed 1,523 nets again with no
router violation; one antenna round took 15 nets to none. The hub's
chain-gate enable was not among the named edits: the repair commands of
round 1 took it, and its West path now reads 3.976 ns.

Round 2 added 64 clock buffers, mostly behind round 1's lift cells whose
``buf_2`` drives eight sinks at over 0.13 ns; those buffers moved clk_h's
skew back over the trigger, so 541 more leaves were lifted. repair_design
stopped on RSZ-0074 (a net's global route no longer reached all its pins
after the edits) and the stage went on, as written; one net was buffered
by the named edit, and 29 hold cells were added. It routed 358 nets
again, clean.

How this run was made: round 1 ran in one trial session of the stage
(8 threads), whose second round stopped on that RSZ-0074 before the
stage caught it. The stage was then written as one session a round, the
trial's crossing rule (lifts for leaves that exchange data with the
other clock) was left out, since it had lifted no leaf beyond the skew
rule, and the skew rule got its trigger. Round 1's code path is the same
in both, so round 2 ran as the stage's round session from the trial's
round-1 database and extraction, and its output became ``mend.odb``
(``make final views -o build/flow/stages/mend.odb``). A ``make mend``
from the ECO database in one go has not been run.

4 Whole Sign-off
================

``make final views`` (final 592 s) and ``make signoff
SIGNOFF_FLAGS=--record`` then ran on the stage's database: the command
with ``--record`` (55 minutes) and the project's own scripts beside it.

=================  ========  ==============================================================
Check              Result    Figure
=================  ========  ==============================================================
function, logic    pass      bench 16, coverage, mutants, gate simulation 24, equivalence,
                             crossings 13, structure
slack              pass      39 of 39 items: setup +0.094 ns at slow (was -0.032), hold
                             +0.047 ns at worst (was -0.126), both modes, every corner
electrical         open      every slew and fanout limit met (were 22 slew misses and 19
                             fanout misses in shift); one capacitance miss: bank 1
                             ``B_DOUT[19]`` 77.9 fF slow, 71.1 typical, 64.4 fast (64)
clocks             open      clock slew 330 ps against 150 at typical on 7 pins (was 238 on
                             11); shift port skew 1.91 ns against 1.5 at the divider flops
antenna, routing   pass      no antenna, no router marker; 7.77 m of wire
lvs, drc           pass      LVS clean (banks as black boxes); the kit's main rules, no
                             marker (extra rules and density not run)
grid, ir, power    pass      static IR 0.058% VDD, 0.047% VSS; 34.4 mW (was 33.5)
=================  ========  ==============================================================

The command's own lines for the open checks (the pending reasons, which
the run read from the list of the second full pass, cut):

.. code-block:: text

   OPEN  electrical   13 of 19 items passed, 1300 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_bank[1].u_memory.u_sram/B_DOUT[19] 77.94 fF (at most 64)
           fail capacitance/func/typ_1p20V_25C: 1 pins over; worst u_bank[1].u_memory.u_sram/B_DOUT[19] 71.1 fF (at most 64)
           fail capacitance/func/fast_1p32V_m40C: 1 pins over; worst u_bank[1].u_memory.u_sram/B_DOUT[19] 64.36 fF (at most 64)
   PASS  slack        39 of 39 items passed, 1322 s
   OPEN  clocks       19 of 22 items passed, 2372 s
           fail slew/func/typ_1p20V_25C: 329.75 ps (at most 150), u_regs.aperture[15]$_SDFFE_PP1P_/CLK; 7 of 20182 pins over
           fail port_skew/shift/slow_1p08V_125C/clk_bf: 1.9143 ns (at most 1.5), u_clock_hub.div_q[0]$_SDFF_PP0_/CLK at 0.219,
                mean 2.133; 2 of 20107 port registers over
   SIGNOFF OPEN mures_rbf (not signed off): 27 passed; open: clocks, electrical;
           not applicable: frozen, rebuilt, levels, faults, record

The project's own scripts on the same database:

==============  ======  ================================================================
Script          Result  Figure
==============  ======  ================================================================
scan shift      pass    16 of 16 chains, 20,182 flops, longest 1,456
reset           pass    every control output known after reset
utilization     report  62.20% with the banks (62.02% before the stage)
idle power      pass    4.7% of full load at typical
port paths      pass    at most 3.976 ns (``w_valid_i``, was 7.213)
clock tree      fail    slow: latest clk_bf 2.501, clk_h 2.990, clk_s 2.607 ns; skew
                        clk_bf 0.530, clk_h 0.519, clk_s 0.409 (were 0.700, 0.686,
                        0.307); clk_h to clk_bf 0.903 (was 0.929) and clk_bf to clk_h
                        0.851 (was 0.331) against 0.8; typical and fast pass
==============  ======  ================================================================

The picture is the final GDS (scripts/gds_picture.py with the kit's layer
colours).

.. image:: 2026-12-25_mend_stage_routed.png

5 Open
======

- Bank 1 ``B_DOUT[19]``: the stage's ``buf_8`` sits 30 um from the pin,
  but the antenna diode that the flow put beside the pin's old load
  (``bank_antenna_408``, 307 um away) stayed on the pin's net, since the
  stage leaves diodes out of a net's loads: 69 fF of wire (read in a
  session on the final database with sign-off's slow SPEF). The stage
  should move such a diode next to the new buffer.
- Clock slew at ``u_regs.aperture[15]`` and six other pins: a lift
  ``buf_2`` placed at the centre of early leaves up to 500 um apart drives
  0.139 pF of wire (read in a session on the final database with
  sign-off's typical SPEF). The lift should go next to each group of
  leaves, or use a stronger cell, and a round should check the slew of
  its own lift cells.
- Crossing skew: the stage lifts early leaves by domain only; clk_bf
  leaves moved later against the clk_h leaves that they feed (0.851 ns).
  The trial's crossing rule, which lifted no leaf beyond the skew rule,
  is not in the stage; the cause of that is not established, and a
  session that ran its path query alone crashed (signal 11).
- Shift port skew at the divider flops: a tree-stage matter (see the
  README).
- The stage has not run in one go from the ECO database (section 3).
- The trigger keeps a domain within 0.56 ns from being lifted again, but
  round 2 showed that the stage's own clock-slew buffers can push a domain
  back over it; the slew edit should come after the lifts are settled, or
  count against the trigger.
