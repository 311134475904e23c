.. ------------------------------------------------------------------
.. 2026-12-27_reset_faults.rst   Reset faults at the ports and their mends
.. ------------------------------------------------------------------

============================
Run 2026-12-27 Reset Faults
============================

Four faults of the RTL of 3fb28cf break rules of *Mures-RBF Interface*,
section 5, with legal inputs at the ports. Each now has a case in the
bench's sign-off runs that fails on that RTL and passes on the mended RTL
of 4a25342. This record gives the cases, the failures, the mends and the
results. The layout is rebuilt from the mended RTL in the run
``2026-12-27 reset rebuild``, which the README's status follows.

1 Cases and Failures
====================

Each case was run on the bench binary that sign-off builds, once on the
RTL of 3fb28cf and once on the mended RTL. The bench now takes a list of
tests in one run (``+test=reset_h,reset_h_port``), each from its own
power-up, so the new cases join existing runs and the bench keeps its
twelve runs.

The cases and their first failure on 3fb28cf are listed below.

=====  ==========================================  =========================================================
Fault  Case, sign-off run                          First failure on 3fb28cf
=====  ==========================================  =========================================================
1      ``stop_cfg`` in ``+test=reset_cfg,          8 of 96 stops: ``write after rst_cfg_n during rst_bf_n,
       stop_cfg``: a write in flight at a           start 5, restart 3: read 000cb493 from 014d, expected
       ``rst_bf_n`` stop, ``rst_cfg_n`` inside      000dfa28``
       the stop, a second write before the
       restart, at each ``clk_bf`` phase of
       ``clk_cfg``
2      ``reset_h_port`` in ``+test=reset_h,         12 of 256 writes: ``ID read after a write of b8cee0c5 to
       reset_h_port``: 128 ``LATENCY`` and 128      0002 ... phase 3: read 00000020 from 0000, expected
       ``STATUS`` writes, the request at 8          4d520001``
       phases of ``clk_h``, ``rst_h_n`` falling
       2 to 17 ``clk_bf`` cycles later for 3 to
       5 ``clk_h`` cycles; then ``ID``, a held
       word and the register twice
3      ``reset_h_receive`` in ``+test=reset_s,      all 4 variants, on the first two words after the close:
       reset_h_receive``: position 2, ``L`` of      ``East 307e2700616905d0d406c84, expected
       152, receives of 200 to 500 samples,         30098d3fdb1d0025ac005f8 in clk_h cycle 725``, and with
       ``rst_h_n`` for 3 to 5 ``clk_h`` cycles      ``LAST`` set ``beam 373fdcafaf8eb, expected
       mid-receive, West words in every cycle,      3e3fc3bfff914``
       closed by invalid samples or by
       ``rst_s_n``, ``LAST`` clear and set
4      every run's power-up: ``e_valid_o``,         ``e_valid_o 1, e_sum_o ffffffffffffffffffffff after
       ``b_valid_o``, ``e_sum_o`` and               rst_bf_n for 12 clk_bf edges at power-up`` from every
       ``b_data_o`` after exactly 12 ``clk_bf``     flop at one (``+test=pos0 +verilator+rand+reset+1``),
       edges of ``rst_bf_n``, and ``STATUS``        and from random flops in 4 of 24 seeds
       after a receive that raises no flag          (``+test=events +verilator+rand+reset+2
                                                    +verilator+seed+2``)
=====  ==========================================  =========================================================

The variant of fault 2 with ``rst_h_n`` falling during a ``rst_bf_n``
stop, after a write carried out before the stop, passes on 3fb28cf: in
18 of the 41 stops of ``+test=reset_bf`` the old RTL carried the write
out again after the reset, but the ports then show one acknowledge and
the written value, which is also the outcome of a write carried out
after the reset. No port shows at which edge a write was carried out.

The run ``+test=reset_h`` checked that a write whose request was raised
before the fall of ``rst_h_n`` and acknowledged after the reset kept its
value, which holds only when the write is repeated. On the mended RTL a
write carried out at the second ``clk_h`` edge after the fall is cleared
by the reset, as the interface's reset table requires, and the check
was corrected to accept either value where the request may have reached
the ``clk_h`` side before the reset took hold.

2 Mends
=======

Each fault was mended at its cause:

1. Register port. A request is raised only while the returned blocked
   level reads low. A request that ``rst_cfg_n`` dropped during a stop
   can still sit in the ``clk_h`` synchroniser, and the old port raised
   the next request while the divider was stopped, so the first
   ``clk_h`` edge after the restart loaded the old fields and took the
   new request as the old one. The blocked level holds it back until the
   restart has flushed the synchroniser.
2. Register port. The request synchroniser and the acknowledge take no
   ``rst_h``. The old reset cleared both after a write carried out at the
   first or second ``clk_h`` edge after the fall, so the ``clk_h`` side
   carried the write out again after the reset, and its late acknowledge
   answered the next transfer. The ``rst_cfg_n`` reset of the request
   flushes them, as before.
3. Chain. Local sums are added only for a receive that the chain has
   taken since ``rst_h`` (``receive_live``). After ``rst_h`` the slice
   acted as position 0 until the receive closed, and when ``POSITION``
   came back one ``clk_h`` edge after the close, the tree's last output
   was added to the West word and left valid.
4. Chain, weighting and receive control. ``rbf_stop_clear`` clears the
   ``clk_h`` valids, the East and beam words and the ``clk_s`` receive
   control asynchronously while the divider is stopped in ``rst_bf``, off
   in test mode. A power-up state (the hub's ``rst_bf`` capture at 1 and
   ``reset_age`` full, for example) stops the divider at the first
   ``clk_bf`` edge, before any divided register has seen the synchronous
   clear. The clear starts one ``clk_bf`` edge after the stop, so a
   normal reset never cuts a word short, and ends when ``rst_bf`` falls,
   one ``clk_bf`` period before the first divided edge. It pulses at
   every other ``clk_bf`` edge, because a level held from power-up gave
   the registers no edge in the event-driven simulation, and the case
   still failed from every flop at one until it did.

3 Results
=========

The results on the mended RTL are listed below.

==========================================  ======================================================
Check                                       Result
==========================================  ======================================================
Sign-off bench, RTL of 4a25342, bench of    12 of 12 runs, 16 of 16 items; throughput 118.01 M
b3276a9                                     line-samples/s
Coverage                                    lines 99.75% (808 of 810), branches 99.31% (287 of
                                            289)
Mutants                                     30 of 30, and 20 of 20 in control logic
Gate level, synthesised netlist             every run passes from three random starts and from
                                            all ones (12 of 12 items of the synthesised netlist;
                                            the final netlist's item has no netlist yet)
Four-state reset (``scripts/reset_x.py``)   PASS on the RTL and on the synthesised netlist; on
                                            the RTL ``e_valid_o`` is known from the 16th
                                            ``clk_bf`` edge and ``b_valid_o`` from the 18th
Size                                        95,264 logic cells and 20,214 registers (95,092 and
                                            20,211 on ab23c2f)
Floorplan                                   utilization 52.26% in the fixed core (52.09%)
Early sign-off on the placed database       sdc, constrained and exceptions pass
==========================================  ======================================================

The two lines missed by coverage are the port's branch that drops
``cfg_ack_o`` for the blocked level while the host still holds its
request, which the bench's host never does.

In the four-state simulation the stop clear's pulse flop starts unknown
and stays unknown while the divider is stopped, so that simulation
clears the divided registers at the domain resets instead. The
two-state bench shows the stop clear from every flop at one and from
random states, and gate-level sign-off from three random starts and
from all ones.
