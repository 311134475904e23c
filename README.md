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

![Routed layout of the second full pass, metal layers in the kit's colours](runs/2026-12-24_second_full_pass_routed.png)

The picture is the final GDS of the run `2026-12-24 second full pass`
(RTL of 89cf04a, flow of c84e625). The banks sit in two columns of four at
the east and west edges, and the logic fills the centre and the lane
channels between the banks.

## Status

The design is **not signed off**. The RTL is frozen at 89cf04a (see
below). Its second full pass (run `2026-12-24 second full pass`) went
through every stage to GDS with the flow of c84e625 and through a whole
`signoff run` with `--record` (runs/signoff.csv). That run
ended `SIGNOFF FAIL`, and only because the pending list still held the
row for the record check, which the `--record` run itself made pass; the
row is now removed, and the run was not repeated. Function, logic
equivalence, crossings, antennas, routing, LVS, DRC of the kit's main
rules, the power grid, IR drop and power pass; slack, clocks and
electrical rules are open and listed in signoff/pending.

Targets against measured results, with the run that gave each:

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | 118 M line-samples/s | 118.01 | bench `+test=workload`, whole sign-off, second full pass |
| Bench runs | all pass | 16 of 16 items | whole sign-off, second full pass, c84e625 |
| Coverage, lines and branches | 90% | passes | whole sign-off, second full pass, c84e625 |
| Mutants, all / control | 85% / 70% | pass | whole sign-off, second full pass, c84e625 |
| Cells (synthesised, logic) | at most 96,000 (1.5 x 64,000) | 94,868 (20,182 registers) | `signoff --only size`, fifth place, 89cf04a |
| Utilization at floorplan | 52% | 52.05% (62.02% with the ECO's cells and the banks, final) | fifth place, 89cf04a; `scripts/utilization.py`, second full pass |
| Aspect | 1.6:1, long side east-west | 1.600, 3072.5 x 1920.2 um core | fifth place, 89cf04a |
| Placed WNS, slow, every clock | within 5% (clk_bf -0.42 ns) | 0.00 ns on every clock | fifth place, 89cf04a |
| Routed setup, slow | met | -0.032 ns at the divider's first stage (3 endpoints), every other clock met | whole sign-off, second full pass, c84e625 (miss) |
| Routed hold, every corner | met | -0.126 ns slow, -0.092 typical, -0.076 fast, at one bank address pin | whole sign-off, second full pass, c84e625 (miss) |
| Insertion delay, latest leaf, slow | 2.7 ns clk_bf, 3.0 ns clk_h, clk_s | 2.457, 2.891, 2.500 ns | `scripts/clock_tree_report.tcl`, second full pass, c84e625 |
| Skew within a domain, slow | 0.6 ns | clk_bf 0.700, clk_h 0.686, clk_s 0.307 ns | `scripts/clock_tree_report.tcl`, second full pass, c84e625 (miss) |
| Skew clk_bf to divided leaves, slow | 0.8 ns | 0.929 ns (clk_h to clk_bf), others at most 0.451 | `scripts/clock_tree_report.tcl`, second full pass, c84e625 (miss) |
| Insertion and skew, typical and fast | as at slow | met in every row | `scripts/clock_tree_report.tcl`, second full pass, c84e625 |
| Detailed routing | no violation | no marker | whole sign-off, second full pass, c84e625 |
| DRC (the kit's main rules) | no marker | no marker (extra rules and density not run) | whole sign-off, second full pass, c84e625 |
| LVS | clean | clean (banks as the kit's black boxes) | whole sign-off, second full pass, c84e625 |
| West and East internal paths | at most 6.55 ns | 7.213 ns at `w_valid_i`, every other bus at most 3.20 ns | `scripts/port_paths.tcl`, second full pass, c84e625 (miss) |
| Idle power | at most 15% of full load | 4.5% (6.24 of 137.6 mW) | `scripts/idle_power.py`, typical, SPEF, second full pass, c84e625 |
| Static IR drop | 2% per rail | 0.058% VDD, 0.047% VSS | whole sign-off, second full pass, c84e625 |
| No control output unknown after reset | none | none on the routed netlist | `scripts/reset_x.py`, second full pass, c84e625 |
| Scan shift through every chain | 16 chains | 16 of 16 (20,182 flops, longest 1,456) on the routed netlist | `scripts/scan_shift.py`, second full pass, c84e625 |

The runs are recorded in runs/. `.ci/run` passed on a clean clone of
c84e625 with an empty HOME in 32 minutes (`THREADS=6`, beside the second
full pass's ECO); the later commits change only run records, this README,
the pending list and runs/signoff.csv.

### RTL freeze
The RTL is frozen at 89cf04a, the last commit that changed rtl/. Every
later RTL change needs a reason from a report, a review or a failing test,
written in its commit. Neither miss of the second full pass calls for one
yet: the divider input is short by tens of picoseconds after an ECO that
judged it on other parasitics, and the `w_valid_i` path is long because of
where its gate was placed.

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
  spread, fill, final database, GDS and timing views.
- Whole sign-off runs on the routed design of the current RTL, and the
  project's own scripts on the same database. Crossings, antennas, DRC of
  the kit's main rules and LVS pass.
- The latest-leaf targets of every clock at every corner.

### Open
- Routed setup misses by 0.032 ns on three bits of the divider's first
  stage, fed from the chain's East register on clk_h within one clk_bf
  period; the ECO closed it with a 0.05 ns margin before rerouting.
- Routed hold misses at bank 7 `B_ADDR[1]` at every corner (-0.126 ns at
  slow). The ECO's hold repair gave up there (RSZ-0064) and read it met
  afterwards, so its mending did not take it.
- The enable of the clock hub's chain gate comes from a `nand4_1` placed
  830 um east of the hub: 4.55 ns of slew against 2.51, and 7.213 ns on
  the internal West path from `w_valid_i` against 6.55.
- Design-rule misses on the extracted database: 22 slew and 12 capacitance
  misses at slow besides that net, bank 1 `B_DOUT[19]` over its 64 fF
  limit, and 19 fanout misses in the shift mode on nets that the func
  constraints hold constant.
- Clock skew at slow misses on clk_bf (0.700 ns) and clk_h (0.686 ns)
  against 0.6, and between clk_h and clk_bf leaves (0.929 ns) against 0.8;
  clock slew at typical is 238 ps against 150 on 11 pins, and the shift
  port skew 1.89 ns against 1.5 at the divider flops.
- The kit's extra DRC rules are not run (`decks.extra_rules = false`, as a
  release does for a design of over 10,000 cells, because with them the
  first whole run's DRC had not ended in two hours), and the density rules
  are not run (the block has fill cells but no metal fill).
- The scan chains hold up to 1,456 flops against the plan's 600, since 16
  chains must hold about 20,000 flops.
- `make signoff` has not run from a clean checkout; this pass ran its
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
`make cts grt drt eco final views` and `make check`. Flow stages run on 8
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
