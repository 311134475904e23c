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

![Routed layout of the first full pass, metal layers in the kit's colours](runs/2026-12-24_first_full_pass.png)

The picture is the routed block of the run `2026-12-24 first full pass`
(RTL of 81a9880), streamed to GDS. The banks sit in two columns of four at
the east and west edges, and the logic fills the centre and the lane
channels between the banks.

## Status

The design is **not signed off**. Every stage runs to GDS, and the first
whole `signoff run` has run on the routed design of 81a9880. Its checks
of function, logic equivalence, placement, macros, grid, routing, power,
IR drop, LVS, corners, parasitics and constraints passed, and the others
are listed in signoff/pending with their figures. Since that pass the RTL was changed for
timing (the generators, lanes, divider, multiplier, tree and register
bridge), and every clock meets timing at placement (run `2026-12-24
fifth place`, 89cf04a). That RTL has been through the reworked tree and
global-route stages of d59a70a (run `2026-12-24 second full pass`): no
overflow, hold met at both corners, and clk_bf 9 ps short at one endpoint
at the slow corner, every other clock met, on global-route parasitics.
Its detailed routing ended with no router or antenna violation; the ECO,
final database and sign-off run are still to come.

Targets against measured results, with the run that gave each:

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | 118 M line-samples/s | 118.01 | bench `+test=workload`, fifth place, 89cf04a |
| Bench runs | all pass | 12 of 12 | `signoff --only bench`, fifth place, 89cf04a |
| Coverage, lines and branches | 90% | passes | `signoff --only coverage`, fifth place, 89cf04a |
| Mutants, all / control | 85% / 70% | 30 of 30 / 20 of 20 (one more in each set proved equivalent) | `signoff --only mutants` in CI on a clean clone of 635d674 |
| Cells (synthesised, logic) | at most 96,000 (1.5 x 64,000) | 94,868 (20,182 registers) | `signoff --only size`, fifth place, 89cf04a |
| Utilization at floorplan | 52% | 52.05% | fifth place, 89cf04a |
| Aspect | 1.6:1, long side east-west | 1.600, 3072.5 x 1920.2 um core | fifth place, 89cf04a |
| Placed WNS, slow, every clock | within 5% (clk_bf -0.42 ns) | 0.00 ns on every clock | fifth place, 89cf04a |
| Setup at global route, slow | met | clk_bf -0.009 ns (1 endpoint), others met | flow report, second full pass, d59a70a (miss) |
| Hold at global route, slow and fast | met | met | flow report, second full pass, d59a70a |
| Routed setup, slow | met | clk_bf -3.31 ns (982 endpoints) | whole sign-off, first full pass, 81a9880 (miss) |
| Routed hold, every corner | met | -0.26 ns (up to 18 endpoints) | whole sign-off, first full pass, 81a9880 (miss) |
| Insertion delay, slow | 2.7 ns clk_bf, 3.0 ns clk_h, clk_s | 3.23, 3.07, 2.71 ns | `scripts/clock_tree_report.tcl`, first full pass, 81a9880 (miss) |
| Insertion delay, slow, flow estimate | 2.7 ns clk_bf, 3.0 ns clk_h, clk_s | 2.85, 3.06, 2.90 ns | flow latency report at global route, second full pass, d59a70a (miss) |
| Skew within a domain, slow, flow estimate | 0.6 ns | clk_bf 0.81, clk_h 0.65, clk_s 0.51 ns | flow latency report at global route, second full pass, d59a70a (miss) |
| Skew within a domain, slow | 0.6 ns | clk_bf 1.62, clk_h 0.43, clk_s 0.72 ns | `scripts/clock_tree_report.tcl`, first full pass, 81a9880 (miss) |
| Skew clk_bf to divided leaves, slow | 0.8 ns | 1.00 ns (clk_bf to clk_h) | `scripts/clock_tree_report.tcl`, first full pass, 81a9880 (miss) |
| Detailed routing | no violation | 0 router violations, 1 antenna net | first full pass, 81a9880 |
| West and East internal paths | at most 6.55 ns | 5.64 ns | `scripts/port_paths.tcl`, first full pass, 81a9880 |
| Idle power | at most 15% of full load | 4.8% (5.91 of 124.1 mW) | `scripts/idle_power.py`, typical, SPEF, first full pass, 81a9880 |
| Static IR drop | 2% per rail | 0.12% VDD, 0.20% VSS | whole sign-off, first full pass, 81a9880 |
| No control output unknown after reset | none | none on the routed netlist | `scripts/reset_x.py`, first full pass, 81a9880 |
| Scan shift through every chain | 16 chains | 16 of 16 (18,991 flops) on the routed netlist | `scripts/scan_shift.py`, first full pass, 81a9880 |

The runs are recorded in runs/. The fifth placement is the flow of CI on a
clean clone of 89cf04a. `.ci/run` passed on a clean clone of 73e5540 with
an empty HOME in 31 minutes (`THREADS=6`, beside the second full pass);
the later commits change only run records, this README and the pending
list.

### Closed
- Interface specification, specification, review table and integration
  notes (doc/).
- Bit-exact reference model with the geometric delay check and a chain of
  eight slices, and the generated test cases (model/, tests/cases/).
- RTL of every unit at full size, inside the size ceiling, with every clock
  met at placement; self-checking testbench with twelve runs, all passing,
  including idle entry and exit at every phase, every decision of the delay
  update on its boundary, and window positions read after their samples
  leave.
- Constraints for the func and shift modes; early sign-off passes on the
  placed database.
- Flow to GDS: floorplan, scan, power grid, placement, clock hub and trunk
  with a tree per root and gate (regional datapath taps, copies of large
  local gates, a buffer per bank clock pin, balancing against the
  insertion limits), global routing with design-rule, setup and hold
  repair, detailed routing with antenna repair, an ECO stage on the routed
  database, fill, final database, GDS and timing views.
- A whole sign-off run on the routed design, and the project's own scripts
  on the same database: scan shift, four-state reset simulation, idle power,
  West and East paths and utilization pass.

### Open
- The RTL of the fifth placement is routed (second full pass): clk_bf
  misses setup by 9 ps at one endpoint at global routing, on the divider's
  first stage, and detailed routing ended clean. The ECO stage, the final
  database and a whole sign-off run are still to come, so routed timing,
  the clock targets on extracted parasitics, antennas, DRC and LVS are
  known only for the older RTL of the first full pass.
- 35 design-rule misses stay after the global-route repair (two bank
  control pins of banks 0 and 1 at 0.85 ns slew against 0.60, and 31 nets
  over the fanout limit of 8 in the flow's count, where antenna diodes
  make up the excess on the five worst); the ECO stage repairs design rules again on
  the routed wires.
- The clock tree misses the insertion targets on clk_bf (2.85 ns against
  2.7) and clk_h (3.06 against 3.0) and the skew target on clk_bf and
  clk_h (0.81 and 0.65 ns against 0.6), by the flow's estimate at global
  routing.
- The ECO stage (flow/eco.tcl, extraction in its own session by
  flow/extract.tcl) has run only as a trial on the first full pass's
  routed database (clk_bf -2.57 to -1.20 ns, hold met, but clk_h -0.43 to
  -2.37 ns from fanout buffers judged on wire-load models, since
  corrected in the stage); it has not run in a pass of the current RTL.
- The shift-mode constraint changes (the clk_cfg chain's scan ports on
  clk_cfg, 20 ns for the test-mode resets) have not been through a
  sign-off run.
- The crossing schemes are listed but were checked only on the first full
  pass's netlist.
- `make signoff` has not run from a clean checkout; the first full pass
  ran its parts stage by stage.
- The scan chains hold up to 1,456 flops against the plan's 600, since 16
  chains must hold about 20,000 flops.
- The DRC check of the first whole run had not ended when its figures
  were written; the parts that had ended found no error.
- Every open item of sign-off is listed in signoff/pending.
- RTL freeze has not been declared, since routed timing on the current RTL
  is still to come.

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
