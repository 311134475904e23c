.. ------------------------------------------------------------------
.. 2026-12-27_register_port_eco.rst   Register port mend and its ECO
.. ------------------------------------------------------------------

=================================
Run 2026-12-27 Register Port ECO
=================================

Two faults of the register port on the RTL of 4a25342 break rules of
*Mures-RBF Interface*, sections 5 and 6.1, with legal inputs at the ports.
Both come from one cause: after ``rst_cfg_n`` the ``clk_cfg`` side raised
a request while the ``clk_h`` synchroniser still held an old request, or
a power-up value, and the ``clk_h`` side carried that out and acknowledged
it as the new transfer. The RTL is mended at the cause, each fault has a
case that fails on 4a25342 and passes on the mended RTL, and the change
goes into the pull stage's database of the run ``2026-12-27 reset
rebuild`` by an ECO (``eco/cfg_port.tcl``).

1 Cases and Failures
====================

The cases and their first failure on 4a25342 are listed below.

=====  ===========================================  ======================================================
Fault  Case, run                                    First failure on 4a25342
=====  ===========================================  ======================================================
1      ``bf_stop_cfg`` in ``+test=reset_cfg,        8 of 48 stops: ``write raised while clk_bf was stopped
       stop_cfg,bf_stop_cfg``: ``clk_bf`` stopped   after rst_cfg_n, phase 0, step 2, restart 1: read
       without ``rst_bf_n`` as a ``HELD`` write's   000bd09a from 0147, expected ffc1204d``
       request is raised or 1 to 3 ``clk_h``
       edges later, at 4 points of the ``clk_h``
       period; ``rst_cfg_n`` for 2 ``clk_cfg``
       cycles inside the stop, then a second
       write; the restart 0, 4 or 8 ``clk_cfg``
       edges later at 5 ``clk_bf`` phases
2      ``power_up_read`` and ``power_up_write``,    ``first write of LATENCY acknowledged at 533.7 ns,
       leading ``+test=power_up_read,pos0``         before the clk_h domain left reset at 597.4 ns`` (seed
       and ``+test=power_up_write,events`` (seed    6); from every flop at one the read passes
       6): ``rst_cfg_n`` released while
       ``rst_bf_n`` holds the divided clocks, and
       the first transfer raised at once
2      ``make power-up-test``                       read: ``first transfer, ID read during rst_bf_n:
       (tb/mures_rbf_power_up_tb.sv): the power-up  read 0000000b from 0000, expected 4d520001``; write:
       state set at time 0 (divider stopped from    ``LATENCY after the first write: read 00000020 from
       the first ``clk_bf`` edge, request stages    0002, expected 000000ab``
       11, acknowledge 0, restart guard 10,
       blocked level 0), then a first read and a
       first write
=====  ===========================================  ======================================================

Random start states reach the failing state of fault 2 too rarely for
the sign-off bench, which may not set registers inside the design. Over
Verilator seeds 1 to 4000 on 4a25342, ``power_up_write`` failed from 32
starts and ``power_up_read`` from 23, and seed 6 is the first that fails
both. Any edit of the RTL or the bench moves that draw, so the own test
``make power-up-test`` is the one that starts from the state every time.
It is part of ``make ci``, and it failed once on a bad input (a read of
address 0x0001 for ``ID``).

2 Mend
======

The first mend returned a level that was high while either ``clk_h``
request stage held a request. It passed the bench, but the crossing check
on the synthesised netlist rejected it::

    fail synchroniser/u_cfg_port.acknowledge: logic ahead of
    u_cfg_port.u_sync_pending.sync_q[0] joins u_cfg_port.request_stages[0],
    u_cfg_port.request_stages[1] and can glitch ..., stage 1 of 2
    (u_cfg_port.request_stages[0]) must feed one flip-flop of its own clock
    and nothing else

Logic may read only the last stage of a synchroniser. The mend of fa8af25
therefore returns the second request stage alone as the pending level,
through a two-flop ``clk_cfg`` synchroniser that ``rst_cfg_n`` sets, and
the ``clk_cfg`` reset clears the first stage, whose input is the request
that the same reset clears. A request is raised only while the
acknowledge, blocked and pending levels read low. For fault 2 the stop
clear of the port, pulsing as in the other units, clears the restart
guard and sets the blocked level while the divider is stopped in
``rst_bf``. The constraints bound the ``clk_cfg`` reset's path to the
first stage's reset pin as a crossing (max delay 8.0 ns, no hold), and
the crossing entries name the pending synchroniser's source and the new
reset crossing. With them the crossing check on the synthesised netlist
passed every entry but the scan output's, which needs the stitched
netlist.

3 ECO
=====

``eco/cfg_port.tcl`` edits the netlist of the pull database as synthesis
maps the mended RTL, in a session of its own, and stops if any cell or
net that it starts from is not as the reset rebuild left it. The trim
stage's route phase then legalises the new cells, routes their nets and
mends hold with the base's extracted wires, and the pull stage reads the
routed result for shift-mode hold, slew and the clock goals.

The edits are listed below.

==============================================  ==============================================
Edit                                            Cells
==============================================  ==============================================
Pending synchroniser                            two scan flops on the ``clk_cfg`` leaf of the
                                                acknowledge synchroniser, an inverter from the
                                                second request stage; stitched behind the
                                                acknowledge synchroniser
Raise term                                      the NAND3 of the acknowledge, blocked and
                                                request terms becomes a NAND4 with the pending
                                                level
First request stage                             reset pin from the tie cell to the ``clk_cfg``
                                                reset; renamed as synthesis names it
Stop clear                                      pulse flop on the hub's ``clk_bf`` leaf, NOR2,
                                                NAND3B, a delay gate before and after the
                                                NAND3B; stitched behind the hub's reset register
Restart guard and blocked level                 reset pins from tie cells to the stop clear;
                                                the blocked flop holds the inverted level, with
                                                an inverter for the last hold buffer ahead of it
                                                and the synchroniser's inverter removed
==============================================  ==============================================

Without the delay gates the stop clear missed removal at the ``clk_h``
flops by 0.57 ns at fast (the pulse flop's ``clk_bf`` leaf is early
against the ``clk_h`` leaves). With them the route phase still read
-0.298 ns on the placement estimates and put one more delay gate at each
of the three reset pins. The stage's report::

    edit: 11 new cells (+274.0 um2), 3 cells removed (-23.6 um2), 4 tie cells removed (-29.0 um2)
    round 9, route, before: setup 0.160, hold slow 0.114 fast -0.298 (both corners loaded)
    round 9, route, edits: 3 hold cells (+49.0 um2), setup repair not needed
    round 9, route: 14 cells, 28 nets, 0 router violations, 0 antenna rounds
    round 1, shift: 0 endpoints within 0.03 ns of hold in the shift mode
    round 1, clock: latest leaves at slow ... clk_bf 2.560, clk_s 2.620, clk_h 2.966
    round 1, clock: setup at slow 0.221 ns
    stage: no edit

The stage took 1,359 s at 8 threads. A probe outside the repository
compared the next-state and reset functions of every register of the
port in the edited netlist with the resynthesised netlist (272 of them,
the read word's wide multiplexers aside) and found no difference, where
the base differed in 94. Sign-off's equivalence checks are the proof.

4 Sign-off
==========

The first whole sign-off, on the ECO of 8fb5368, failed on fanout alone.
The pending synchroniser had taken its input, reset and scan enable
from the acknowledge synchroniser's neighbours, each then at 9 or 10
loads against 8::

    fail fanout/func/slow_1p08V_125C: 3 pins over; worst _343002_/X 10 (at most 8), place43031/X 9 (at most 8)
    fail fanout/shift/slow_1p08V_125C: 4 pins over; worst _343002_/X 10 (at most 8), fanout47274/X 10 (at most 8)

The third pin in func was the second request stage itself (9 loads) and
the fourth in shift the scan-enable buffer. Every other check and every
own script passed on that database. The ECO of 59e344a takes the stage's
level from its buffer ``place40191`` and the reset and scan enable from
buffers of the same trees with loads to spare, and the stage ran again
from the reset rebuild's pull database with the same report.

The whole sign-off of 59e344a is compared with the reset rebuild's below.

==========================================  ===============  ===============
Figure                                      reset rebuild    register port
                                                             ECO
==========================================  ===============  ===============
verdict                                     PASS, 28 checks  PASS, 29 checks
                                                             (lock run too)
setup, slow                                 +0.2214 ns       +0.2214 ns
hold, worst (shift mode, fast)              +0.0283 ns       +0.0300 ns
cells of the final database besides fill    139,797          139,804
registers on the scan chains                20,214           20,217
synthesised logic cells                     95,264           95,810
clk_h latest leaf, slow                     2.964 ns         2.965 ns
clk_bf skew, slow                           0.584 ns         0.584 ns
fill_timing setup, slow, with fill          +0.138 ns        +0.138 ns
fill_timing hold, shift, fast, with fill    +0.028 ns        +0.028 ns
idle power, share of full load              4.6%             4.6%
coverage, lines and branches                99.75%, 99.31%   99.51%, 98.98%
==========================================  ===============  ===============

``signoff run signoff/mures_rbf_eco.toml --only frozen`` compares the
final database with the ECO's start and passed 4 of 4 items: the ports,
the pins, their order and the outline are unchanged. It counts 19 cells
added and 12 removed (14 new cells and 7 removed, and 5 registers under
the names that synthesis gives them), none moved or resized, and 36 nets
routed again.

The pictures show the final GDS, drawn before fill, and the north edge
at the register port (x 1500 to 1960 um, y 1740 um to the die's edge),
where the ECO's cells sit among the port's registers.

.. image:: 2026-12-27_register_port_eco_routed.png

.. image:: 2026-12-27_register_port_eco_window.png

5 Release
=========

``signoff run signoff/mures_rbf.toml --release`` on the same database
ended in ``SIGNOFF PASS mures_rbf: 30 passed`` in 1,910 s, its record
check within 2% of runs/signoff.csv on 20 of 20 figures. As in a release
of over 10,000 cells, it ran the kit's main DRC rules without the extra
rules, and no density rule.

``make handoff HANDOFF_RUN="2026-12-27 register port ECO"`` wrote the
hand-off in 2,263 s, at a980714 with the frozen configuration of 36ae13f
not yet committed. Its manifest lists these verdicts::

    clock_tree.rpt             clock tree: PASS
    clock_tree_fill.rpt        fill_timing: PASS, func setup at slow with fill, factor 1.0: 0.138 ns; 0 slew and 0 capacitance violations
    clock_tree_fill.rpt        fill_timing: PASS, func hold at fast with fill, factor 1.0: 0.035 ns; 0 slew and 0 capacitance violations
    idle_power.rpt             idle power: PASS
    pin_order.txt              pin order: PASS, 580 pins in 31 rows against doc/pin_order.rst, 0 differences
    timing_func_slow.rpt       Worst setup 0.221 ns, worst hold 0.118 ns
    timing_shift_fast.rpt      Worst setup 7.235 ns, worst hold 0.029 ns

``make handoff-check`` timed each mode and corner from the hand-off files
alone and passed::

    mode   corner  setup, sign-off  setup, plain  difference  hold, sign-off  hold, plain  difference
    func   fast           3.338089      3.335209   -0.002880        0.050258     0.050258   +0.000000
    shift  fast           7.235109      7.235109   +0.000000        0.029964     0.028977   -0.000987
    tolerance 0.0037 ns: reference pins up to 0.0027 ns from the mean, and 0.0010 ns beyond
    handoff check: PASS, 0 figures differ by more than the tolerance

6 Not Run
=========

A run from synthesis of fa8af25 has not been made, so the layout of a
plain ``make signoff`` of this commit is not known. The kit's extra DRC
rules and the density rules have not run on this GDS. The ECO stage's
report repeats the route phase's lines when the stage runs again in the
same build folder, since the route phase appends to its own report.
