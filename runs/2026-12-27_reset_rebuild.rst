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

2 Not Run
=========

The mend stage and the later stages had not ended when this record was
written, so the run has no sign-off, no own clock report and no idle
power. signoff/pending keeps the misses of the last sign-off, on the
RTL of ab23c2f, until one of this run passes or fails.
