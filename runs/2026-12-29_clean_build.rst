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
the stages of the table below. Its crossings failed with the crossing
list of 9122855 (section 2), and its exceptions cover another count of
endpoints than the record holds (section 3).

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
=========  ========  ======================================================

The eco and mend figures are the stages' own, with both corners loaded
in the mend. The stages after the mend (trim, pull, final, views) and
the whole sign-off had not run when this record was written; the make
that ran them was stopped with the session during the trim.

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
trunk ECO (recorded)          whole sign-off         1,892
============================  =====================  ==================

The early figures are the sdc check's, on the placed and clock-tree
databases; the exceptions check read the routed database with its
extraction. The two methods were not run on one database, so the rise
from 1,768 to 1,862 is not split between the method and the cells that
the stages add. A whole sign-off of a clean build of 9122855 on other
machines counted 1,894 on its final database, against the 1,892
recorded, and failed the record, since any widening of the exceptions
fails it. signoff/pending lists the record as open until the whole
sign-off of a clean build renews runs/signoff.csv.

4 Not Run
=========

- The stages from eco to views, and the whole sign-off of this build,
  which renews runs/signoff.csv and clears the pending row.
- The crossings check with the new list on the signed-off layout.
