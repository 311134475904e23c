.. ------------------------------------------------------------------
.. 2026-12-29_clean_build.rst   Build from a clean checkout, crossings
.. ------------------------------------------------------------------

=============================
Run 2026-12-29 Clean Build
=============================

A plain ``make signoff`` from a clean checkout does not rebuild the
signed-off layout, which is the reset rebuild's pull database with two
ECOs. It runs every stage from the synthesis of the present RTL. This run
is such a build: ``make`` at 8 threads in a clean clone of 9122855, with
the stages of the table below, then the whole sign-off with the crossing
list and pending list of b4595be. Its crossings failed with the crossing
list of 9122855 (section 2), and its exceptions cover another count of
endpoints than the record held (section 3). With the new list it passed
every check of the sign-off command, and the project's fill timing
failed on one net (section 4).

.. image:: 2026-12-29_clean_build_routed.png

The picture is the unfilled final GDS of this build
(``scripts/gds_picture.py``).

1 Stages
========

The stages that have ended are listed below, with the flow's
own figures at the slow corner (setup) and the fast corner (hold, after
the stage's repair).

=========  ========  ======================================================
Stage      Time (s)  Result
=========  ========  ======================================================
synth      229       201,262 cells with the mapper's buffers
floorplan  17        utilization 52.33% in the fixed core
scan       3         16 chains
pdn        16
place      661       20,217 scan flops stitched, the clk_cfg chain 77 long
cts        1,941     setup +0.387 ns, hold +0.050 ns; 38 clock gate copies,
                     1,337 hold cells (21,833 um2)
grt        2,208     setup -0.167 ns (global-route estimate), hold +0.014 ns
                     after 52 hold cells; overflow 0
drt        6,826     0 router violations; antenna repair 45, 1, 0 violations,
                     then 2, 0
eco        5,130     106 hold misses mended by delay cells; after it setup -0.165 ns
                     (clk_h, TNS -0.280 ns), hold -0.029 ns at fast;
                     0 router violations
mend       7,438     2 rounds; setup +0.057 ns, hold +0.054 ns at slow and
                     +0.025 ns at fast (both corners loaded); 340 hold
                     cells, 216 group cells, 128 lift cells; every clock
                     target met after round 2
trim       2,381     1 round; every clock target met, no clock edit; 7 hold
                     cells; setup +0.057 ns
pull       5,759     3 rounds; 25 slew cells, 6 shift-mode hold cells, 5
                     hold cells, the hub buffer set back; setup +0.105 ns,
                     0 pins over 90% of a slew or capacitance limit and
                     no late leaf at slow after round 3; 0 router
                     violations
final      385       the final database
fill       about     GDS, fill guard (func: 497 setup and 230 limit nets;
           760       shift: 242 limit nets) and fill
views      about     abstract, parasitics and a timing model a corner
           560
=========  ========  ======================================================

The figures are the stages' own, with both corners loaded in the mend
and the trim and pull routes. The make was stopped with a session during
the trim and started again with ``make final views THREADS=8``, which
resumed at the trim from the mend stage's database.

2 Crossings
===========

The stitch orders each chain along a serpentine over the placed flops, so
the register that ends a chain follows placement. In this build the
clk_cfg chain ends on ``u_cfg_port.write_data_hold[22]``; in the signed-off
layout it ends on a bit of ``u_cfg_port.cfg_rdata_o``. The func
constraints time every scan output on ``clk_bf`` and cut it with a false
path, so the chain's last register makes a ``clk_cfg`` to ``clk_bf``
crossing into ``scan_out_o[15]``.

The crossing list of 9122855 named that crossing by the register, as
an entry of scheme other from ``u_cfg_port.cfg_rdata_o`` to
``scan_out_o``. In this build the entry of the transfer fields (scheme
qualified, no ``to``) took the crossing first and failed, and the entry
for ``cfg_rdata_o`` then matched nothing. ``signoff run --only
crossings`` on a copy of the placed database gave:

::

    FAIL  crossings    12 of 14 items passed, 344 s
          fail qualified/u_cfg_port.address_hold: scan_out_o[15] takes
          u_cfg_port.write_data_hold with no select, enable or clock gate
          that follows from a listed synchroniser out of clk_cfg ...
          fail other/u_cfg_port.cfg_rdata_o: u_cfg_port.cfg_rdata_o,
          scan_out_o: matches no crossing that an earlier entry has not
          taken ...

The entry now stands first in the list, for the func mode, from every
register (``*``) to ``scan_out_o``, so it takes the crossing whichever
register ends the chain. A first try that named
``u_cfg_port.*`` and ``u_rst_cfg_sync.*`` failed, since each name must take
a crossing, and the reset synchroniser's last stage could end the chain
too. On the same database:

::

    PASS  crossings    14 of 14 items passed, 275 s
    func  u_cfg_port.write_data_hold[22]  clk_cfg  scan_out_o[15]  clk_bf  other/*

The chain order is set at placement and no later stage changes it. The
new list has not been run on the signed-off layout, whose database was
lost with the last machine.

3 Excepted Endpoints
====================

Sign-off records how many endpoints the exceptions cover, so that an
exception that widens fails the record. runs/signoff.csv holds 1892, from
the whole sign-off of the trunk ECO's database. The count follows the
netlist and the layout. It rose from 1736 to 1878 with the reset rebuild
and to 1892 with the register port ECO.

============================  =====================  ==================
Database                      Method                 Excepted endpoints
============================  =====================  ==================
this build, place             ``--early`` (sdc)      1,768
this build, cts               ``--early`` (sdc)      1,768
this build, drt               ``--only exceptions``  1,862
this build, final             whole sign-off         1,894
trunk ECO (recorded)          whole sign-off         1,892
============================  =====================  ==================

The early figures are the sdc check's, on the placed and clock-tree
databases; the exceptions check read the routed database with its
extraction. The two methods were not run on one database, so the rise
from 1,768 to 1,862 is not split between the method and the cells that
the stages add. A whole sign-off of a clean build of 9122855 on other
machines counted 1,894 on its final database, against the 1,892
recorded, and failed the record, since any widening of the exceptions
fails it. b4595be listed the record in signoff/pending until the whole
sign-off of a clean build renewed runs/signoff.csv. This build's whole
sign-off counted 1,894 too, the figure of the failed sign-off elsewhere,
and renewed the record (section 4).

4 Sign-off
==========

``make signoff SIGNOFF_FLAGS=--record`` ran on this build with the
crossing list and the pending row of b4595be (build folder linked into
a checkout of main). The sign-off command passed 29 checks and failed
the record alone, on the pending row, since nothing failed under it; it
wrote the build's figures to runs/signoff.csv, excepted endpoints 1,894::

    PASS  crossings    14 of 14 items passed, 800 s
    PASS  slack        39 of 39 items passed, 1675 s
    PASS  electrical   19 of 19 items passed, 1648 s
    PASS  exceptions   3 of 3 items passed, 2417 s
    PASS  clocks       22 of 22 items passed, 2419 s
    PASS  drc          3 of 3 items passed, 3452 s
    FAIL  record       0 of 1 items passed, 0 s
          fail pending/excepted_endpoints: nothing fails under the
          pending row mures_rbf:record:excepted_endpoints: remove the row
    SIGNOFF FAIL mures_rbf (not signed off): 29 passed; failed: record

Setup +0.105 ns (func, slow), hold +0.032 ns (shift, fast), slew at slow
0.532 ns worst against 0.595 ns (a bank data input). The row was removed.
``make signoff-command`` then ran the sign-off command again on the same
build with the renewed record and the pending list of ec762bd::

    PASS  crossings    14 of 14 items passed, 904 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS mures_rbf: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own scripts in the first make:

::

    fill_timing: FAIL, func setup at slow with fill, factor 1.0: 0.068 ns; 0 slew and 1 capacitance violations
    fill_timing: PASS, func hold at fast with fill, factor 1.0: 0.049 ns; 0 slew and 0 capacitance violations
    fill_timing: FAIL, shift setup at slow with fill, factor 1.0: 5.526 ns; 0 slew and 1 capacitance violations
    fill_timing: PASS, shift hold at fast with fill, factor 1.0: 0.029 ns; 0 slew and 0 capacitance violations
    fill_timing: PASS, clock tree with fill
    clock tree: PASS
    port paths: PASS
    idle power: PASS (4.5% of full load)
    PASS every control output known after reset
    PASS 16 chains, 20217 flops, longest 1462

The clock report at slow: latest leaves clk_bf 2.522, clk_h 2.898 and
clk_s 2.745 ns; skew clk_bf 0.569, clk_h 0.432, clk_s 0.416 ns; the
clk_h to clk_bf pairs 0.711 ns, the largest crossing figure. The worst
West path is 3.731 ns (``w_valid_i``) against 6.55 ns.

The fill-timing miss is one net in both modes.
``u_bank[4].u_memory.read_data[27]`` drives a 1.3 mm net to an output
buffer near the north edge. Its wire capacitance is 0.160 pF in the
typical extraction and 0.179 pF at slow; the fill in the extraction
raises it by 83%, to 0.328 pF at slow, and the pin carries 0.333 pF
against its 0.3 pF limit. The fill guard keeps fill off a net whose pin
passes 95% of a limit at 1.5 times the slow capacitance, 0.276 pF for
this net, so the guard left it open to fill. signoff/pending lists the
miss with its figure; it is not mended in this run.

5 Not Run
=========

- The trunk ECO is not part of a plain ``make signoff``, so this
  build's ``clk_bf`` trunk lies where the global router put it; its
  layers were not measured in this run.
- The crossings check with the new list on the ECO layout of release
  1.1, whose database was lost with an earlier machine.
- A mend of the fill-timing miss.
