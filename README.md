# Mures-RBF

Mures-RBF is one slice of a 128-channel ultrasound receive beamformer in IHP
SG13G2. Eight slices are chained west to east. Each stores the samples of its
16 channels in eight two-port 512x32 SRAMs, delays every channel for four
parallel receive lines with exact incremental focusing to 1/16 sample,
interpolates, sums coherently and in magnitude, and adds both sums to the
running sums from the west. The last slice weights each line by its coherence
factor. The block runs on `clk_bf` (118 MHz) with `clk_h` (59 MHz) and `clk_s`
(29.5 MHz) divided on the block, and a register port on an asynchronous
`clk_cfg` (25 MHz).

![Routed layout after the mend stage, metal layers in the kit's colours](runs/2026-12-25_mend_stage_routed.png)

The picture is the final GDS of the run `2026-12-25 mend stage` (RTL of
89cf04a, flow of 9ad38b3). The banks sit in two columns of four at the
east and west edges, and the logic fills the centre and the lane channels
between the banks.

## Status

The design is **not signed off**. The RTL is frozen at 89cf04a (see
below). The latest run, `2026-12-25 mend stage`, took the second full
pass's ECO database through a new stage of named repairs on the extracted
routed database (`make mend`, flow/mend.tcl), then the final database,
GDS, timing views and a whole `signoff run` with `--record`
(runs/signoff.csv). That run ended `SIGNOFF OPEN`, with every failing
item on the pending list. Function, logic
equivalence, crossings, antennas, routing, LVS, DRC of the kit's main
rules, the power grid, IR drop, power and now slack (setup and hold at
every corner, both modes) pass; clocks and electrical rules are open and
listed in signoff/pending.

Targets against measured results, with the run that gave each:

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | 118 M line-samples/s | 118.01 | bench `+test=workload`, whole sign-off, mend stage, 9ad38b3 |
| Bench runs | all pass | 16 of 16 items | whole sign-off, mend stage, 9ad38b3 |
| Coverage, lines and branches | 90% | passes | whole sign-off, mend stage, 9ad38b3 |
| Mutants, all / control | 85% / 70% | pass | whole sign-off, mend stage, 9ad38b3 |
| Cells (synthesised, logic) | at most 96,000 (1.5 x 64,000) | 94,868 (20,182 registers) | `signoff --only size`, fifth place, 89cf04a |
| Utilization at floorplan | 52% | 52.05% (62.20% with the repair cells and the banks, final) | fifth place, 89cf04a; `scripts/utilization.py`, mend stage, 9ad38b3 |
| Aspect | 1.6:1, long side east-west | 1.600, 3072.5 x 1920.2 um core | fifth place, 89cf04a |
| Placed WNS, slow, every clock | within 5% (clk_bf -0.42 ns) | 0.00 ns on every clock | fifth place, 89cf04a |
| Routed setup, slow | met | met on every clock, both modes | whole sign-off, mend stage, 9ad38b3 |
| Routed hold, every corner | met | met at slow, typical and fast, both modes | whole sign-off, mend stage, 9ad38b3 |
| Insertion delay, latest leaf, slow | 2.7 ns clk_bf, 3.0 ns clk_h, clk_s | 2.501, 2.990, 2.607 ns | `scripts/clock_tree_report.tcl`, mend stage, 9ad38b3 |
| Skew within a domain, slow | 0.6 ns | clk_bf 0.530, clk_h 0.519, clk_s 0.409 ns | `scripts/clock_tree_report.tcl`, mend stage, 9ad38b3 |
| Skew clk_bf to divided leaves, slow | 0.8 ns | 0.903 ns (clk_h to clk_bf), 0.851 (clk_bf to clk_h), clk_s pairs at most 0.397 | `scripts/clock_tree_report.tcl`, mend stage, 9ad38b3 (miss) |
| Insertion and skew, typical and fast | as at slow | met in every row | `scripts/clock_tree_report.tcl`, mend stage, 9ad38b3 |
| Detailed routing | no violation | no marker | whole sign-off, mend stage, 9ad38b3 |
| DRC (the kit's main rules) | no marker | no marker (extra rules and density not run) | whole sign-off, mend stage, 9ad38b3 |
| LVS | clean | clean (banks as the kit's black boxes) | whole sign-off, mend stage, 9ad38b3 |
| West and East internal paths | at most 6.55 ns | at most 3.976 ns (`w_valid_i`) | `scripts/port_paths.tcl`, mend stage, 9ad38b3 |
| Idle power | at most 15% of full load | 4.7% | `scripts/idle_power.py`, typical, SPEF, mend stage, 9ad38b3 |
| Static IR drop | 2% per rail | 0.058% VDD, 0.047% VSS | whole sign-off, mend stage, 9ad38b3 |
| No control output unknown after reset | none | none on the routed netlist | `scripts/reset_x.py`, mend stage, 9ad38b3 |
| Scan shift through every chain | 16 chains | 16 of 16 (20,182 flops, longest 1,456) on the routed netlist | `scripts/scan_shift.py`, mend stage, 9ad38b3 |

The runs are recorded in runs/. `.ci/run` passed on a clean clone of
9ad38b3 with an empty HOME in 32 minutes (`THREADS=6`, beside the mend
run's final stage and sign-off); the later commits change only run
records, this README, the pending list and runs/signoff.csv.

### RTL freeze
The RTL is frozen at 89cf04a, the last commit that changed rtl/. Every
later RTL change needs a reason from a report, a review or a failing test,
written in its commit. No open item calls for one yet: the setup miss
at the divider's first stage that the second full pass left is met after
the mend stage.

### Closed
- Interface specification, specification, review table and integration
  notes (doc/).
- Bit-exact reference model with the geometric delay check and a chain of
  eight slices, and the generated test cases (model/, tests/cases/).
- RTL of every unit at full size, inside the size ceiling, with every clock
  met at placement; self-checking testbench, all runs passing, including
  idle entry and exit at every phase, every decision of the delay update
  on its boundary, and window positions read after their samples leave.
- Constraints for the func and shift modes; early sign-off passes on the
  placed database.
- Flow to GDS: floorplan, scan, power grid, placement, clock hub and trunk
  with a tree per root and gate, global routing with design-rule, setup
  and hold repair, detailed routing with antenna repair, an ECO stage on
  the routed database on extracted parasitics with the sign-off corners'
  spread, a mend stage of named repairs in rounds on the extracted routed
  database, fill, final database, GDS and timing views.
- Whole sign-off runs on the routed design of the current RTL, and the
  project's own scripts on the same database. Crossings, antennas, DRC of
  the kit's main rules and LVS pass.
- Routed setup and hold at every corner in both modes, and the slew and
  fanout limits (whole sign-off, mend stage).
- The latest-leaf targets of every clock at every corner, and skew within
  each domain at every corner (own clock report, mend stage).
- The internal West and East paths (at most 3.976 ns, `w_valid_i`).

### Open
- Bank 1 `B_DOUT[19]` carries 77.9 fF at slow (71.1 typical, 64.4 fast)
  against its 64 fF limit, although the mend stage put a `buf_8` next to
  the pin: the antenna diode placed beside the bank output's old load
  stayed on the pin's net, 307 um away (69 fF of wire). The stage should
  move such a diode next to the new buffer.
- Clock slew at typical is 330 ps against 150 on 7 pins (worst
  `u_regs.aperture[15]`): a `buf_2` that the mend stage put at the centre
  of early leaves up to 500 um apart drives 0.139 pF of wire, there and to
  the two `buf_8` that its second round added for the far leaves; no
  later round checked it.
- The shift mode's port skew is 1.91 ns against 1.5 at the two divider
  flops, which sit at the trunk end so that the divided trees can start
  early; every scan flop is a port register in shift through the scan
  enable. A fix needs a faster divided tree (a tree-stage change), so that
  the divider flops can be clocked later.
- Skew between leaves that exchange data misses at slow: clk_h to clk_bf
  0.903 ns and clk_bf to clk_h 0.851 ns against 0.8. The mend stage lifts
  early leaves within each domain only, which took each domain's skew
  under 0.6 ns but moved clk_bf leaves later against the clk_h leaves that
  they feed.
- The mend stage's run was one trial session for its first round and a
  round session resumed from that round's database for the second (see
  the run record); `make mend` has not run in one go from the ECO
  database. Its second round lifted 541 more leaves after its own clock
  slew buffers moved clk_h's skew back over the trigger, and its
  `repair_design` stopped on RSZ-0074 (stale global
  routes after the edits), which the stage now catches and goes on.
- eco.tcl and mend.tcl share their snapshot, extraction and routing
  procedures as copies; moving them to one file would change the ECO
  stage's inputs and rerun it, which is left for the next full pass.
- The kit's extra DRC rules are not run (`decks.extra_rules = false`, as a
  release does for a design of over 10,000 cells, because with them the
  first whole run's DRC had not ended in two hours), and the density rules
  are not run (the block has fill cells but no metal fill).
- The scan chains hold up to 1,456 flops against the plan's 600, since 16
  chains must hold about 20,000 flops.
- `make signoff` has not run from a clean checkout; the passes ran their
  stages one by one into one build folder.
- Every open item of sign-off is listed in signoff/pending.

### Window depth
The window depth W is set at 4. The lanes were counted at W = 3 to 6
(3,068 to 3,474 cells a lane at the first synthesis), so W moves the total by
about 3,200 cells, and no W from 3 to 6 comes near the planned 32,000 cells.
The netlist is inside sign-off's ceiling of 96,000 at W = 4.

## Use

Tools the project needs: `signoff` (the sign-off command on this machine),
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`,
Verilator, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. Only `SIGNOFF PASS`
from `signoff` counts as signed off.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's self-tests and checks the committed cases against the
model, `signoff run signoff/mures_rbf.toml --only lock,design,bench,coverage,mutants`,
the flow through placement with the floorplan check, and
`signoff run --early` on the placed database.

`make signoff` rebuilds everything from the checkout to the final database,
GDS and timing views, and runs the whole `signoff run signoff/mures_rbf.toml`
beside the project's own scripts (scan shift, four-state reset simulation,
clock insertion and skew, West and East paths, utilization and idle power,
described in scripts/README.rst), `SIGNOFF_JOBS` at a time (4). It fails if
any of them fails. It takes about four hours and is not part of CI.
`SIGNOFF_FLAGS=--record` makes the command renew runs/signoff.csv, which is
then committed.

Other targets: `make synth`, `make cell-count`, `make floorplan scan pdn place`,
`make cts grt drt eco mend final views` and `make check`. Flow stages run on 8
threads, and `THREADS=N` names another count for a trial beside other work
(results repeat exactly only at one count). Build output goes to `build/`,
which may be a link to a folder outside the checkout.

## Layout

| Path | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench, and the benches of the reset and scan simulations |
| model/ | Python reference model, case generator and self-tests |
| tests/cases/ | generated test cases (from model/make_cases.py) |
| constraints/ | func and shift SDC |
| flow/ | ORFS synthesis settings and the own Tcl stages |
| scripts/ | cell count, floorplan check, layout picture, target scripts |
| signoff/ | sign-off configuration, locked limits, pending list |
| doc/ | specification (reStructuredText) |
| runs/ | table of runs and run records |
