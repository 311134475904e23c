.. ------------------------------------------------------------------
.. 2026-12-24_second_full_pass.rst   Current RTL with the reworked tree and repair
.. ------------------------------------------------------------------

=================================
Run 2026-12-24 Second Full Pass
=================================

This pass takes the RTL of the fifth placement (unchanged since 89cf04a)
through the flow of d59a70a: the tree stage with regional datapath taps,
copies of local clock gates over 64 registers, a buffer for each bank clock
pin, split buffers over eight loads and balancing against the insertion
limits, and a global-route stage that repairs design rules, setup and hold
on the global routes before the antenna repair. The gate balancing script
of 87ae678 is replaced by the tree stage's own balancing. It ran in a checkout of that
commit, 8 threads throughout, into an empty build folder, with
``make grt`` and then ``make drt``. The picture shows the cells of the
global-route database by unit (scripts/dump_boxes.py and
scripts/layout_picture.py).

.. image:: 2026-12-24_second_full_pass.png

1 Stages
========

Slack is the flow's own report at the slow corner (and hold at both
corners), with the specification's uncertainty and 5% derates: the tree
stage on placement parasitics, the global-route stage on global-route
parasitics.

=========  ========  ===============================================================
Stage      Time (s)  Result
=========  ========  ===============================================================
synth      219       4.05 mm2 of cells before placement (24.4% sequential)
place      802       every clock 0.00 ns at slow, as the fifth placement
cts        1,472     455 trees; 38 clock gate copies; the datapath tree split into
                     five regions; 16 bank clock buffers; 28 buffer copies for the
                     fanout limit; 25 delay cells ahead of early leaf groups;
                     13 delay cells on clk_s_o; 1,458 hold buffers; setup and hold
                     met on every clock at slow and fast
grt        2,568     no overflow, 10.18 m of wire; before repair clk_bf -1.10 ns
                     (41 endpoints) and clk_s -0.33 ns; after repair (33 buffers for
                     design rules, 29 cells resized and 3 buffers for setup, 103
                     hold buffers) clk_bf -0.009 ns at one endpoint, every other
                     clock met, hold met at slow and fast; antenna repair from 426
                     nets to none
drt        6,179     no router violation after the last iteration, two antenna
                     rounds, no antenna violation left (check_antennas report
                     empty); slack is not reported at this stage
=========  ========  ===============================================================

The worst path at global routing before repair, and its one endpoint left
after it, is the divider's first stage (``u_weight.u_ratio.remainder_1``),
fed from the chain's East register on ``clk_h``. The first full pass missed
the same path by 2.38 ns at this stage; the difference is the tree (the
weighting's divider gate trees arrive at 2.20 to 2.30 ns after global
routing, against 1.8 to 2.1 ns there)
and the repair after global routing, which the first pass did not have.

2 Clock Tree
============

Latest rising arrival at the register clock pins by domain, slow corner,
from the flow's latency report after global routing (``grt_latency.rpt``),
against the specification's targets:

===========  =====  ========  ========  =========  =================
Domain       Sinks  Min (ns)  Max (ns)  Skew (ns)  Target
===========  =====  ========  ========  =========  =================
clk_bf       13997  2.041     2.854     0.813      2.7 latest, 0.6
clk_h        5821   2.403     3.057     0.654      3.0 latest, 0.6
clk_s        287    2.391     2.898     0.507      3.0 latest, 0.6
clk_cfg      75     0.430     0.454     0.024      --
banks        16     2.341     2.565     --         --
===========  =====  ========  ========  =========  =================

Each domain is closer to its targets than in the first full pass (clk_bf
latest 3.23 ns and skew 1.62 ns there, by the project's clock-tree script on
extracted parasitics), but clk_bf still misses the latest-leaf target by
0.15 ns and the skew target by 0.21 ns, and clk_h misses the latest-leaf
target by 0.06 ns. These figures are the flow's estimate; the targets are
judged by scripts/clock_tree_report.tcl on the extracted final database,
which this pass has not yet reached.

3 ECO Trial
===========

The ECO stage (flow/eco.tcl) ran as a trial, 6 threads, on the first full
pass's routed database (RTL of 81a9880), beside this pass. Slack is on
parasitics extracted from the routed wires before and after it, at the
slow corner for setup and both corners for hold:

==========  ===============  ===============
Clock       Before (ns)      After (ns)
==========  ===============  ===============
clk_bf      -2.57 / -0.30    -1.20 / met
clk_h       -0.43 / met      -2.37 / met
clk_s       -0.29 / -0.28    -0.54 / met
==========  ===============  ===============

(setup / hold). It resized 276 cells, added 73 buffers for design rules and
117 hold buffers, routed 1,539 nets again with no router violation, and
left no antenna violation. Two findings went into the stage before this
pass reaches it:

- The first try stopped in detailed routing with DRT-1010 (non-orthogonal
  wires at the bank pins): extraction in the same session reorders the
  wires that the router reads. Extraction now runs in a session of its own
  (flow/extract.tcl), and the ECO session only reads its SPEF.
- clk_h got worse on the old RTL's read path from the clk_cfg address
  register into ``u_cfg_port.read_hold`` (an 8 ns bound): two ``buf_1``
  fanout buffers that the repair added drive 0.27 and 0.19 pF at 1.69 and
  1.21 ns of slew. The repair had judged the new nets on wire-load models
  (EST-0027), since only the SPEF was loaded; the stage now estimates the
  global routes first, so that new and changed nets are estimated from
  their routes. The current RTL reads that word from clk_h copies of the
  transfer fields, so this path is not in it.

4 ECO and Preliminary Sign-off
==============================

The ECO stage of 6c34f95 ran on this pass's routed database (8 threads,
4,015 s): nominal extraction read clk_bf -1.18 ns (one interpolator input
whose routed net carries 0.35 pF) and clk_bf hold -0.17 ns at a bank
address pin. The repair added 77 buffers for design rules and 1 for setup,
resized 6 cells, and routed 243 nets again with no router violation and no
antenna violation. On its own extraction afterwards every clock met setup,
but hold stayed at -0.171 ns (slow) and -0.064 ns (fast) at
``u_bank[7].u_memory.u_sram/B_ADDR[1]``: the hold repair gave up there
(RSZ-0064), since the address register also drives two other loads.

The final database, GDS and views of that ECO went through a whole
``signoff run`` as a preliminary run (``-D final=build/prelim``, a copy, so
that the flow could rebuild beside it; 63 minutes):

=================  ========  ==============================================================
Check              Result    Figure
=================  ========  ==============================================================
bench, coverage,   pass      every item (bench 16, gate simulation 24)
mutants, gatesim
equiv, rtl         pass      netlist against the RTL, scan and test mode held off
crossings          pass      every crossing listed (the pending row removed)
antenna            pass      none (the pending row removed)
routing, lvs       pass      no router marker; LVS clean, banks as the kit's black boxes
drc                pass      the kit's main rules, no marker (extra rules and density
                             not run, see below; the pending row removed)
grid, ir, power    pass      static IR within limits; 33.5 mW
slack              open      setup -0.190 ns at slow (10 endpoints, -0.78 ns in all, at
                             ``u_interp.value[12]`` of bank 1); hold -0.128 ns at slow,
                             -0.093 typical, -0.077 fast at ``B_ADDR[1]`` of bank 7
electrical         open      46 slew misses at slow (worst 4.55 ns at the clock hub's
                             chain gate enable), 15 capacitance misses (worst 349 fF at
                             ``u_weight.beam_line[20]``), 19 fanout misses in shift only
                             (worst 19 on a ``test_mode_i`` gate)
clocks             open      clock slew 240 ps against 150 at typical on 11 pins;
                             shift port skew 1.89 ns against 1.5 at the divider flops
=================  ========  ==============================================================

Sign-off reads the kit's extraction rules as nominal and gives the slow
corner 12% more wire capacitance and the fast corner 12% less. The ECO
judged its repair on nominal parasitics, which is why it read setup met
where sign-off read -0.19 ns. The stage now writes one SPEF per corner
with that spread (``adjust_rc`` in flow/extract.tcl), repairs setup with a
0.05 ns margin, and puts a delay cell in front of each pin that the hold
repair leaves within its margin (insert_buffer on that load pin alone,
where setup can spare the delay). On the preliminary database that
mending put a ``dlygate4sd3_1`` at ``B_ADDR[1]`` and moved its hold from
-0.171 to +0.099 ns in a trial session.

The project's own scripts on the same copy: scan shift through 16 of 16
chains, no control output unknown after reset, idle power and utilization
pass. The clock-tree script now finds every latest leaf inside its
target at every corner (slow: clk_bf 2.455, clk_h 2.894, clk_s 2.500 ns),
but skew at slow misses on clk_bf (0.700 ns) and clk_h (0.690 ns) against
0.6, and clk_h to clk_bf leaves (0.931 ns) against 0.8; typical and fast
pass. The West and East path script fails on ``w_valid_i`` (7.215 ns
against 6.55), which reaches the enable of the clock hub's chain gate
through a ``nand4_1`` placed 830 um east of the hub, the same net as the
worst slew above.

5 ECO with the Corner Spread
============================

The ECO stage of c84e625 then ran again from the routed database (8
threads, 6,287 s). On the spread parasitics it read before repair clk_bf
-1.782 ns (TNS -20.9 ns) at slow, hold -0.128 ns (slow) and -0.077 ns
(fast) on clk_bf and -0.050 / -0.041 ns on clk_s. It added 84 buffers in 92
nets for design rules (38 slew, 39 fanout and 18 capacitance misses), 10
buffers and 16 resized cells for setup, no hold buffer, and 73 mending
cells (every one on a pin with hold between 0.00 and 0.05 ns). It routed 510
nets again with no router violation; two antenna rounds left one net over
the rule by the flow's check. On its own extraction afterwards:

==========  ===================  ===================
Clock       Before (ns)          After (ns)
==========  ===================  ===================
clk_bf      -1.782 / -0.128      -0.092 / -0.126
clk_h       met / met            met / met
clk_s       met / -0.050         met / -0.007 (fast)
==========  ===================  ===================

(setup at slow / worst hold). Setup misses on four bits of the divider's
first stage (``u_weight.u_ratio.remainder_1``), fed from the chain's East
register on ``clk_h`` within one ``clk_bf`` period, the path named in
section 1. The hold miss is again ``B_ADDR[1]`` of bank 7 (-0.126 ns slow,
-0.076 ns fast). The hold repair started from that pin at -0.128 ns and
ended at +0.027 ns with nothing inserted (RSZ-0064), and the mending, which
reads the same session, did not list the pin. The likely cause is that the
repairs re-estimate the nets that they visit from global routes in place
of the extracted values, so that after them the session no longer judges
hold on the extraction; this was not confirmed. Taking the mending's list
from the extraction before any repair, or reading the SPEF again ahead of
it, is the next change.

The picture is the final GDS of this ECO (scripts/gds_picture.py with the
kit's layer colours).

.. image:: 2026-12-24_second_full_pass_routed.png

6 Whole Sign-off
================

``make final views`` then ran on the ECO's database, and
``signoff run signoff/mures_rbf.toml --record`` on the result, with the
project's own scripts beside it (``make signoff-*``).

=================  ========  ==============================================================
Check              Result    Figure
=================  ========  ==============================================================
function, logic    pass      bench 16, coverage, mutants, gate simulation 24, equivalence,
                             crossings 13, structure
antenna            pass      none, by sign-off's own check
routing            pass      no marker; 7.76 m of wire
lvs                pass      clean, banks as the kit's black boxes
drc                pass      the kit's main rules, no marker (extra rules and density
                             not run)
grid, ir, power    pass      static IR 0.058% VDD, 0.047% VSS; 33.5 mW
slack              open      setup -0.032 ns at slow on 3 endpoints of the divider's first
                             stage; hold -0.126 ns slow, -0.092 typical, -0.076 fast at
                             bank 7 ``B_ADDR[1]``, func and shift
electrical         open      22 slew misses at slow (worst 4.55 ns, the hub's chain gate
                             enable), 12 capacitance misses (worst 345.6 fF), bank 1
                             ``B_DOUT[19]`` 85.6 fF against 64; 19 fanout misses in shift
clocks             open      clock slew 238 ps against 150 at typical on 11 pins; shift
                             port skew 1.89 ns against 1.5 at the divider flops
=================  ========  ==============================================================

Against the preliminary run, setup went from -0.190 ns (10 endpoints) to
-0.032 ns (3), slew misses from 46 to 22 and capacitance misses from 15 to
12; hold at ``B_ADDR[1]`` did not move. The shift-mode changes of d59a70a
hold: no shift setup miss from the test-mode resets and no output hold miss
at ``scan_out_o[15]`` (the first full pass read -1.86 and -0.95 ns). The own scripts: scan shift 16 of
16 chains (20,182 flops), no control output unknown after reset,
utilization 62.02% with the banks, idle power 4.5% of full load (6.24
of 137.6 mW, typical). The clock-tree script reads
the same as on the preliminary database (slow skew clk_bf 0.700, clk_h
0.686 ns, clk_h to clk_bf 0.929 ns; latest leaves 2.457, 2.891 and
2.500 ns), and ``w_valid_i`` reads 7.213 ns.

The command's own lines for the open checks (the pending reasons cut):

.. code-block:: text

   OPEN  slack        32 of 39 items passed, 1260 s
           fail setup/func/slow_1p08V_125C: -0.032261 ns (at least 0), u_weight.line_upper$_DFF_P_/Q
                to u_weight.u_ratio.remainder_1[21]$_DFF_P_/D; 3 of 41203 endpoints miss, by 0.05593 ns in all
           fail hold/func/slow_1p08V_125C: -0.12597 ns (at least 0), u_bank[7].u_lane.read_address[1]$_DFF_P_/Q
                to u_bank[7].u_memory.u_sram/B_ADDR[1]; 1 of 41198 endpoints miss, by 0.126 ns in all
   OPEN  electrical   8 of 19 items passed, 1241 s
           fail slew/func/slow_1p08V_125C: 22 pins over; worst u_clock_hub.u_gate_chain.u_cell/GATE 4.55 ns (at most 2.507)
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row mures_rbf:record: remove the row
           note: 18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL mures_rbf (not signed off): 26 passed; failed: record; open: slack, clocks, electrical;
           not applicable: frozen, rebuilt, levels, faults

The record row was left in the pending list by mistake; it is removed, and
the run has not been repeated since.

7 Open
======

- Setup at the divider's first stage (-0.032 ns, 3 endpoints): the ECO
  repaired it with a 0.05 ns margin before rerouting, and the rerouted
  wires took that back. A clk_bf copy of the East word for the weighting,
  or a multicycle with a proof, would remove the path at the RTL level.
- Hold at bank 7 ``B_ADDR[1]``: see section 5; the mending should read
  the extraction before the repairs change the session's parasitics.
- The hub's chain gate enable: its ``nand4_1`` is placed 830 um east of
  the hub, which gives the 4.55 ns slew and the 7.213 ns ``w_valid_i``
  path. The ECO's ``repair_design`` leaves this net; placing the gate by
  the hub, or buffering the net by script, is the fix to try.
- The fanout misses of the shift mode lie on ``test_mode_i`` and fanout
  nets that the func constraints, which the ECO reads, hold constant.
- Skew at slow on clk_bf and clk_h and between clk_h and clk_bf leaves, on
  extracted parasitics.
