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

![Placed layout: lanes blue, delay generators red, held states pink, chain and weighting green, capture purple, banks hatched](runs/2026-12-24_fourth_place.png)

The picture is the placed block of the run `2026-12-24 fourth place`
(112ba70). Registers are coloured by unit, and logic that synthesis
flattened is grey. The lanes sit in the four lane channels between the
banks, and the generators and held states fill the centre band.

## Status

The design is **not signed off**. The RTL of every unit, the testbench, the
constraints, the flow through placement with its checks, and first versions
of the clock-tree, routing and final stages are in. The design has not yet
been routed in detail, so no GDS exists and the whole sign-off has not run.
The synthesised netlist is now inside the size ceiling.

Targets against measured results, with the run that gave each:

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | 118 M line-samples/s | 118.01 | bench `+test=workload`, fourth place, 112ba70 |
| Bench runs | all pass | 12 of 12 | `signoff --only bench`, fourth place, 112ba70 |
| Coverage, lines and branches | 90% | passes | `signoff --only coverage`, fourth place, 112ba70 |
| Mutants, all / control | 85% / 70% | 29 of 30 / 20 of 20 | `signoff --only mutants`, fourth place, 112ba70 |
| Cells (synthesised, logic) | at most 96,000 (1.5 x 64,000) | 88,450 (18,991 registers) | `signoff --only size` on the netlist of fourth place, 112ba70 |
| Utilization at floorplan | 52% | 51.93% | fourth place, 112ba70 |
| Aspect | 1.6:1, long side east-west | 1.600, 3017.8 x 1886.2 um core | fourth place, 112ba70 |
| Placed clk_bf WNS, slow | within 5% (-0.42 ns) | -0.93 ns (generator copy flags and stepper) | fourth place, 112ba70 (miss) |
| Placed clk_h WNS, slow | within 5% (-0.85 ns) | -0.70 ns | fourth place, 112ba70 |
| Placed clk_cfg WNS, slow | within 5% (-2.0 ns) | 0.00 ns | fourth place, 112ba70 |
| Insertion delay, slow | 2.7 ns clk_bf, 3.0 ns clk_h, clk_s | 2.99, 3.20, 3.08 ns | first clock tree, 5904a42 (miss) |
| Skew within a domain, slow | 0.6 ns | clk_bf 1.23 ns with the bank clock pins (script, after the tree); 0.64 ns over registers alone, clk_h 0.66, clk_s 0.35 ns (stage report, global routing) | first clock tree, 5904a42 (miss) |
| Skew clk_bf to divided leaves | 0.8 ns | 0.47 ns | first clock tree, 5904a42 (script, estimated parasitics) |
| Hold after the tree, slow and fast | met | met (-0.29 ns on clk_s after global routing) | first clock tree, 5904a42 |
| Global routing overflow | none | none | first clock tree, 5904a42 |
| West and East internal paths | at most 6.55 ns | 3.99 ns | first clock tree, 5904a42 (script, estimated parasitics) |
| Idle power | at most 15% of full load | 12.0% | placed database without a tree, 5904a42 (estimate) |
| Static IR drop | 2% per rail | not measured | no routed database yet |
| No control output unknown after reset | none | none on the RTL | `scripts/reset_x.py rtl`, 112ba70 |
| Scan shift through every chain | 16 chains | 16 of 16 (19,350 flops) | `scripts/scan_shift.py`, placed netlist of 5904a42 |

The runs `2026-12-24 fourth place` and `first clock tree` are recorded in
runs/. The fourth placement is `.ci/run` on a clean clone of 112ba70, which
passed in 33 minutes with an empty HOME.

### Closed
- Interface specification, specification, review table and integration
  notes (doc/).
- Bit-exact reference model with the geometric delay check and a chain of
  eight slices, and the generated test cases (model/, tests/cases/).
- RTL of every unit at full size, inside the size ceiling; self-checking
  testbench with twelve runs, all passing, including idle entry and exit at
  every phase the ports allow (review finding S2).
- Constraints for the func and shift modes; early sign-off of the SDC on the
  placed database.
- Flow through placement with its own checks, and the floorplan check.
- The project's own scripts: scan shift, four-state reset simulation,
  insertion delay and skew, West and East paths, utilization, idle power.

### Open
- Placed `clk_bf` timing is outside 5% (-0.93 ns against -0.42 ns). The
  worst paths are each engine's copy flag into the stepper's first stage,
  the stepper's second stage (two carry chains and the next-state selection
  in one cycle) and the lane bound stage. The held-state read multiplexer
  misses the 8.0 ns bound of its `clk_cfg` crossing by 0.70 ns.
- The clock tree misses the insertion targets by up to 0.3 ns and the
  `clk_bf` and `clk_h` skew by about 0.05 ns at global routing; the ungated
  `clk_bf` leaves (slot and reset copies) sit latest.
- Detailed routing, fill, the final database, GDS and hand-off views have
  run on no database yet; the whole sign-off (`make signoff`) has not run.
- Mutant 20 survives: it inverts bit 2 of the beam product below the rounding
  offset, and a Yosys SAT miter run here found no input for which an output
  changes. It stays listed, as the rules keep the draw as it is.
- The scan chains hold up to 1,430 flops against the plan's 600, since 16
  chains must hold about 19,000 flops.
- Every open item of sign-off is listed in signoff/pending.
- RTL freeze has not been declared.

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
GDS and timing views, runs the whole `signoff run signoff/mures_rbf.toml`,
and then the project's own scripts (scan shift, four-state reset
simulation, clock insertion and skew, West and East paths, utilization and
idle power, described in scripts/README.rst). It takes hours and is not
part of CI.

Other targets: `make synth`, `make cell-count`, `make floorplan scan pdn place`,
`make cts grt drt final views` and `make check`. Build output goes to `build/`, which may be a link to a folder
outside the checkout.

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
