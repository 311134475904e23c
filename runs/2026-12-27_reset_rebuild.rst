.. ------------------------------------------------------------------
.. 2026-12-27_reset_rebuild.rst   Rebuild of the layout on the mended RTL
.. ------------------------------------------------------------------

=============================
Run 2026-12-27 Reset Rebuild
=============================

The RTL of 4a25342 mends the reset faults of the run record
``2026-12-27 reset faults``, and the layout is rebuilt from it from a
clean checkout: ``make`` stage by stage in a clean clone with an empty
build folder, each stage taking the run branch's latest commit, at 8
threads. The flow is that of the closure run, with the pull stage in
rounds on its own routed result (de2f76f) and the dont_touch lift for
routing in the shared procedure that the ECO, mend and trim stages call.
A first start from the RTL of ca04dd8 was stopped during global routing
when the stop clear changed (4a25342); its stages are not counted here.
The pull stage was started four times from the trim stage's database,
each start with the fix that the previous figures called for (sections
2, 4 and 5), and the third sign-off, on the fourth start's final
database, passed as a whole.

1 Stages
========

The stages that ended are listed below, with the flow's own figures at
the slow corner (setup) and the fast corner (hold, after the stage's
repair).

=========  =======  ========  ======================================================
Stage      Commit   Time (s)  Result
=========  =======  ========  ======================================================
synth      4a25342  181       95,264 logic cells, 20,214 registers
floorplan  f96ae15  12        utilization 52.26% in the fixed core (3072.48 x
                              1920.24 um)
scan       f96ae15  3         16 chains
pdn        f96ae15  10
place      f96ae15  521       every clock met (WNS 0.000 ns)
cts        f96ae15  1,628     setup +0.060 ns, hold +0.050 ns; 929 hold cells
                              (15,170 um2)
grt        b3276a9  2,069     setup -0.003 ns (clk_bf, global-route estimate), hold
                              -0.049 ns at fast after repair; 110 hold cells
                              (1,796 um2); overflow 0
drt        d55cf7a  3,891     0 router violations after 2 antenna repair rounds
eco        87c43a8  3,287     extracted, before: setup clk_bf -1.339 ns, hold clk_h
                              -0.473 ns at fast; after: setup clk_bf -0.006, clk_h
                              -0.275 ns (TNS -0.677), hold clk_h -0.046 ns at fast
                              (1 endpoint); 174 delay cells, 795 cells added or
                              resized, 1,549 nets routed again, 66 diodes, 0 router
                              violations
mend       48fc6fc  2,945     2 rounds; at slow alone after round 2: setup +0.056 ns,
                              hold +0.117 ns, 7 pins over their slew limit; hold at
                              fast +0.042 ns with both corners loaded; 398 hold
                              cells, 36 clock cells, 48 group cells, 39 fanout cells,
                              0 router violations; clk_h latest leaf 3.030 ns
trim       828497e  1,203     no clock driver edit in its 2 rounds; 4 stronger
                              buffers, 1 hold cell; clk_h latest leaf 3.030 ns
pull       3a812b9  2,799     second start (section 2); 3 rounds; at slow alone:
                              setup +0.057 ns, no pin over 90% of its slew limit; 26
                              slew cells, 19 hold cells, 1 root buffer taken out;
                              clk_h latest leaf 3.023 ns
final      3a812b9  674       fill and GDS
views      3a812b9  240       abstract, parasitics and a timing model a corner
pull       0e9c30a  2,305     third start (section 4); 3 rounds; setup +0.222 ns at
                              slow alone; 41 slew cells, the trunk's hub buffer set
                              back; clk_h latest leaf 2.962 ns
final      3f366de  514       fill guard of 184 limit nets (func mode)
views      3f366de  223
pull       f2e355e  2,759     fourth start (section 5); 3 rounds; shift-mode hold
                              endpoints within 0.03 ns at fast 230, 16, 0; 246 delay
                              cells for them; setup +0.221 ns at slow alone; clk_h
                              latest leaf 2.964 ns
final      f88e0d4  633       fill guard of 334 limit nets (func mode), nets past
                              90% of a limit included
views      f88e0d4  273
=========  =======  ========  ======================================================

The tree stage added 929 hold cells, against 1,078 in the closure run,
and global routing 110, against 92. Setup at global route is -0.003 ns,
against -0.234 ns in the closure run. Detailed routing took 3,891 s,
against 5,760, and ended with no violation. The ECO stage's figures are
the flow's own on the extracted wires before and after its repair; it
leaves setup 0.275 ns short on clk_h and one hold endpoint 0.046 ns
short at fast, which the mend stage's rounds take up next. The closure
run's ECO stage had ended at a similar point and its mend stage at
+0.070 ns.

A copy of the global-route database, with its nets renamed apart from
its instances as the final stage does, was read as the final layout by
``signoff run --only crossings,structure,equiv``: crossings 13 of 13,
structure 7 of 7 and equivalence 6 of 6 items pass. This shows that the
new stop clear and the register port's unreset synchroniser raise no
crossing or structure item; it stands in for no check of the final
netlist.

The ECO stage stopped on its first start, 14 minutes in, with
``STA-0511`` (``pin 'b_data_o[42]' not found``). Its hold mend inserts a
delay cell at each endpoint within the flow's 0.05 ns margin, and took
the output port ``b_data_o[42]``, at +0.031 ns of hold at fast after
``repair_timing``, for a pin. The mend now leaves ports with a warning,
since a port takes no located delay cell and sign-off reads its hold
against the port budget (87c43a8), and the stage was started again.

The picture shows the global-route database, cells coloured by unit.

.. image:: 2026-12-27_reset_rebuild_grt.png

2 Clock Insertion and the Trunk
===============================

The mend stage's two rounds took setup at slow from -0.251 to +0.056 ns
and hold at fast from -0.074 to +0.042 ns (both corners loaded), and
left clk_h's latest leaf at 3.030 ns against its target of 3.0 ns. After
the ECO stage it had been at 2.945 ns. The clock path of that leaf
(``u_held_states.g_state[37].threshold[8]``) was read on the ECO and the
trim databases, each with its own extraction at slow:

The table below lists the steps of that path that changed.

=======================================  =========  =========
Step                                     eco (ns)   trim (ns)
=======================================  =========  =========
``clk_bf`` pin buffer to divider clock   0.218      0.256
divider flop ``div_q[0]``, clock to Q    0.492      0.520
multiplexer to ``clk_h_free_buffer``     0.513      0.545
``clkbuf_0_clk_h_free``                  0.271      0.255
latest leaf                              2.945      3.026
=======================================  =========  =========

Round 1 of the mend made ``clk_bf_free_buffer``, one of the trunk's
loads at the hub, a ``buf_16`` in place of the tree stage's ``buf_8``,
and legalisation moved it 35 um west. The trunk was routed again to its
new pin, 54 um longer, and its load rose from 0.182 to 0.204 pF, so the
slew at the divider flops' clock pins went from 0.132 to 0.198 ns at slow
and each divided clock started 0.066 ns later. Round 2 put a ``buf_8``
after the hub's clk_h multiplexer for the clock gate
``u_clock_hub.u_gate_chain`` at 0.135 ns of slew. The global router
gave the trunk Metal2 guides (1,007 um), where the other clock nets lie
on Metal3 to Metal5 and the specification plans the trunk on Metal4
(section 3.2), and detailed routing follows them. The trunk reaches the
divider flops' clock pins, and OpenROAD's global router holds to the
clock layers only clock nets that reach no register (its change
"grt: layer restrictions"). That is the likely cause, not checked here.

The pull stage's first start (828497e) found no buffer over the slew goal
on the late clock paths and would have left the leaf as it was. It was
stopped after its first round, and its second start (3a812b9) took the
multiplexer's buffer out again. Timed without the new wire the leaf read
2.919 ns, and once routed 3.026 ns, because the multiplexer then drives
both loads through 0.038 pF at 0.154 ns of slew. That rule gained
0.007 ns and was taken back after the sign-off below.

3 First Sign-off
================

``make signoff SIGNOFF_FLAGS=--record`` ran alone on the final database
of the pull stage's second start (flow of 3a812b9) in 1,416 s.

::

    SIGNOFF FAIL mures_rbf (not signed off): 25 passed; failed: slack, clocks, electrical
    fail hold/shift/fast_1p32V_m40C: -0.034857 ns (at least 0), u_held_states.g_state[55].difference[15]$_DFF_P_/Q
         to u_delay_gen.g_engine[13].u_engine.second_difference[15]$_DFF_P_/D; 49 of 61922 endpoints miss
    fail output_hold/shift/fast_1p32V_m40C: -0.016118 ns (at least 0), u_cfg_port.blocked$_DFF_P_/Q to scan_out_o[12]
    fail slew/func/typ_1p20V_25C: 166.69 ps (at most 150), u_clock_hub.div_q[0]$_SDFF_PP0_/CLK; 2 of 20214 pins over
    fail pending/slew/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row

The table below gives the project's own scripts on the same database.

==============  ======  ==========================================================
Script          Result  Figure
==============  ======  ==========================================================
clock_tree      FAIL    clk_h latest leaf 3.023 ns against 3.0 at slow; the two
                        divider flops at 167 ps and ``u_gate_bf`` at 166 ps of
                        clock-pin slew at typical, against 150
fill_timing     FAIL    u_bank[4].u_memory.read_data[27] 0.320 pF and
                        u_weight.beam_line[15] 0.304 pF against 0.3; shift hold
                        -0.037 ns at fast; func setup +0.026 ns, func hold
                        +0.032 ns; clk_h latest leaf 3.035 ns
idle_power      PASS    4.6% of full load (6.481 against 139.383 mW)
port_paths      PASS    at most 3.707 ns (``w_sum_i[24]``) against 6.55
reset_x         PASS    every control output known after reset
scan_shift      PASS    16 chains, 20,214 flops, longest 1,462
utilization     report  62.42% with the banks, from 52%
==============  ======  ==========================================================

The shift-mode hold misses come from the second start's rule: in shift
mode clk_h leaves the multiplexer's test input, so without the buffer
its leaves came about 0.035 ns earlier at fast against the clk_bf
registers that they feed, and the flow repairs hold in the func mode
only. The clock-pin slew is the trunk's, from the mend stage's hub
buffer. The bank data inputs' slew, the miss of the closure run, passes,
so its pending row was removed, and idle power, measured for the first
time on the corrected design, passes.

4 Hub Buffer and Second Sign-off
================================

The pull stage's third start (0e9c30a) ran from the trim stage's
database again. It drops the second start's rule, buffers pins past 90%
of their capacitance limit as it does for slew, and sets the trunk's hub
buffers back to the tree stage's ``hub_buffer``: it made
``clk_bf_free_buffer`` a ``buf_8`` beside the datapath gate, where the
legaliser placed it, and the trunk was routed to it again. The clk_bf_free
tree serves 17 registers, whose latest leaf was 2.399 ns against the
domain's 2.573, so the weaker buffer costs no skew.

The table below compares the two final databases.

==========================================  ===========  ===========
Figure                                      3a812b9      0e9c30a
==========================================  ===========  ===========
clk_bf latest leaf, slow                    2.572 ns     2.565 ns
clk_h latest leaf, slow                     3.023 ns     2.962 ns
clk_s latest leaf, slow                     2.684 ns     2.617 ns
clk_bf skew, slow                           0.534 ns     0.591 ns
divider clock-pin slew, typical             167 ps       101 ps
setup, slow (sign-off)                      +0.057 ns    +0.222 ns
hold in the shift mode, fast (sign-off)     -0.035 ns    -0.037 ns
==========================================  ===========  ===========

``make signoff SIGNOFF_FLAGS=--record`` on the third start's final
database ran in 1,223 s::

    SIGNOFF FAIL mures_rbf (not signed off): 27 passed; failed: slack
    fail hold/shift/fast_1p32V_m40C: -0.036659 ns (at least 0), u_held_states.g_state[13].difference[12]$_DFF_P_/Q
         to u_delay_gen.g_engine[3].u_engine.u_step.hold_difference[12]$_DFF_P_/D; 39 of 61922 endpoints miss
    fail output_hold/shift/fast_1p32V_m40C: -0.016074 ns (at least 0), u_cfg_port.blocked$_DFF_P_/Q to scan_out_o[12]

The clock checks, the electrical check and the own clock report pass.
The shift-mode hold misses stay, so the second start's rule was not
their cause: the edit stages repair hold in the func mode alone, where
the divider's clock-to-output delay stands between clk_bf and the
clk_h launch. In the shift mode clk_h leaves the multiplexer's test
input, without that delay, and the paths from the held states into the
delay generators have less hold. fill_timing failed on one register
output, ``u_bank[4].u_memory.read_data[27]``, whose load the fill raised
from 0.198 to 0.320 pF, 1.62 times, where the fill guard's extraction
at 1.5 times read 0.294 pF and so left it unguarded, and on the same
shift-mode hold.

5 Shift-Mode Hold and Third Sign-off
====================================

The pull stage's fourth start (f2e355e) adds a session at fast alone
with the shift constraints before each round's clock session. It read
the same 39 misses and the same worst slack (-0.037 ns) as the second
sign-off, and listed every endpoint within 0.03 ns of hold, the margin
of the flow's repairs on routed wires. The clock session put a delay
cell in front of each where the func setup at slow left room, and a
delay gate, never a buffer, in front of a scan output's port buffer,
since that port's budget counts from a register that each session picks
by its own mean arrival (sign-off read ``scan_out_o[12]`` at -0.016 ns
where the flow read +0.008). The rounds found 230, 16 and 0 such
endpoints. The fill guard also takes, since ead25ef, every net with a
pin past 90% of its slew or capacitance limit at its 1.5 times wire
capacitance (334 nets in the func mode, against 184), and the final
stage ran again with it.

``make signoff SIGNOFF_FLAGS=--record`` on that final database (flow of
f88e0d4) ran in 1,430 s and passed as a whole::

    SIGNOFF PASS mures_rbf: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    fill_timing: PASS, func setup at slow with fill, factor 1.0: 0.138 ns; 0 slew and 0 capacitance violations
    fill_timing: PASS, shift hold at fast with fill, factor 1.0: 0.028 ns; 0 slew and 0 capacitance violations
    fill_timing: PASS, clock tree with fill
    clock tree: PASS
    idle power: PASS
    port paths: PASS

The table below gives the sign-off figures of the three final databases.

==========================================  =========  =========  =========
Figure                                      3a812b9    0e9c30a    f88e0d4
==========================================  =========  =========  =========
setup, slow                                 +0.057 ns  +0.222 ns  +0.221 ns
hold, worst of every corner and mode        -0.035 ns  -0.037 ns  +0.028 ns
clk_h latest leaf, slow, with the fill      3.035 ns   2.974 ns   2.974 ns
divider clock-pin slew, typical             167 ps     101 ps     101 ps
fill_timing capacitance violations          2          1          0
standard-cell area (sign-off)               2.478 mm2  2.478 mm2  2.480 mm2
==========================================  =========  =========  =========

The picture shows the signed-off final GDS, drawn before fill.

.. image:: 2026-12-27_reset_rebuild_routed.png

6 Not Run
=========

``signoff run --release``, ``make handoff`` and ``make handoff-check``
have not run on the signed-off database. The kit's extra DRC rules and
its density rules, which are outside the sign-off configuration, have
not run on its GDS. The pull stage's first start was stopped after its
first round, so it has no routed result of its own.
