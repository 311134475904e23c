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

![Routed layout after the trim stage's two rounds, metal layers in the kit's colours](runs/2026-12-25_trim_rounds_routed.png)

The picture is the final GDS of the run `2026-12-25 trim rounds` (RTL of
89cf04a, flow of a2cd208), drawn before fill. The banks sit in two columns of four at the
east and west edges, and the logic fills the centre and the lane channels
between the banks.

## Status

The whole `signoff run` ends **SIGNOFF PASS** on the routed design of the
frozen RTL (89cf04a) with nothing pending, on the GDS with metal and
Activ fill: run `2026-12-26 fill timing`, made by `make signoff
SIGNOFF_FLAGS=--record` in a clean clone whose build folder began empty
and was carried to the end across sessions (stages of flow a2cd208,
fill of c8f9899; the command part was run again alone, after the kernel
had stopped it for want of memory); `signoff run --release` on the same
filled GDS passes too (30 checks, record 20 of 20). Every stage database
came out byte for byte that of the earlier, signed-off build (global
routing's with the same content in 96 fewer bytes), so the figures of
the run `2026-12-25 trim rounds` stand for this database. The project's own scripts pass on
it, except the clock tree read with the fill in the extraction: with the
fill taken as grounded metal, an upper bound, clk_h's latest leaf at
slow reads 3.003 ns against 3.0 (2.983 without fill). Setup, hold, slew
and capacitance limits are met in both modes with the fill in the
extraction. The fill now keeps clear of the clock nets and of the nets
whose timing hangs on their capacitance; the first fill had broken setup
at slow by 0.283 ns. The kit's density rules pass except TM2.c, which
the chip meets with its own TopMetal2. Still open: the extra DRC rules
are not run, and the clock tree misses its clk_h target by 3 ps under
the grounded-fill bound (see Open).

Targets against measured results, with the run that gave each:

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | 118 M line-samples/s | 118.01 | bench `+test=workload`, whole sign-off, trim rounds, a2cd208 |
| Bench runs | all pass | 16 of 16 items | whole sign-off, trim rounds, a2cd208 |
| Coverage, lines and branches | 90% | passes | whole sign-off, trim rounds, a2cd208 |
| Mutants, all / control | 85% / 70% | pass | whole sign-off, trim rounds, a2cd208 |
| Cells (synthesised, logic) | at most 96,000 (1.5 x 64,000) | 94,868 (20,182 registers) | `signoff --only size`, fifth place, 89cf04a |
| Utilization at floorplan | 52% | 52.05% (62.29% with the repair cells and the banks, final) | fifth place, 89cf04a; `scripts/utilization.py`, trim rounds, a2cd208 |
| Aspect | 1.6:1, long side east-west | 1.600, 3072.5 x 1920.2 um core | fifth place, 89cf04a |
| Placed WNS, slow, every clock | within 5% (clk_bf -0.42 ns) | 0.00 ns on every clock | fifth place, 89cf04a |
| Routed setup, slow | met | +0.105 ns, every clock, both modes | whole sign-off, trim rounds, a2cd208 |
| Routed hold, every corner | met | +0.051 ns (fast), slow, typical and fast, both modes | whole sign-off, trim rounds, a2cd208 |
| Insertion delay, latest leaf, slow | 2.7 ns clk_bf, 3.0 ns clk_h, clk_s | 2.594, 2.983, 2.764 ns (slow wire spread); with the fill in the extraction as grounded metal 2.615, **3.003 (missed by 3 ps)**, 2.790 | `scripts/clock_tree_report.tcl`, trim rounds, a2cd208; `fill_timing`, fill timing, c8f9899 |
| Skew within a domain, slow | 0.6 ns | clk_bf 0.550, clk_h 0.545, clk_s 0.426 ns | `scripts/clock_tree_report.tcl`, trim rounds, a2cd208 |
| Skew clk_bf to divided leaves, slow | 0.8 ns | 0.747 ns (clk_h to clk_bf), 0.583 (clk_bf to clk_h), clk_s pairs at most 0.377 | `scripts/clock_tree_report.tcl`, trim rounds, a2cd208 |
| Insertion and skew, typical and fast | as at slow | met in every row | `scripts/clock_tree_report.tcl`, trim rounds, a2cd208 |
| Detailed routing | no violation | no marker | whole sign-off, trim rounds, a2cd208 |
| Timing with the fill in the extraction (grounded) | met | setup +0.108 ns (slow), hold +0.050 ns (fast), both modes; no slew or capacitance violation; clock tree as above | `fill_timing` in `make signoff`, fill timing, c8f9899 |
| DRC (the kit's main rules) | no marker | no marker on the filled GDS (extra rules not run) | whole sign-off, fill timing, c8f9899 |
| Density (the kit's rules, not in the configuration) | every rule | every rule but TM2.c (TopMetal2, the chip's); least margin Metal3's central window, 25.95% against 25% | `signoff run --only drc` with `density = true`, fill timing, c8f9899 |
| LVS | clean | clean on the filled GDS (banks as the kit's black boxes) | whole sign-off, fill timing, c8f9899 |
| West and East internal paths | at most 6.55 ns | at most 4.106 ns (`w_valid_i`, slow wire spread) | `scripts/port_paths.tcl`, trim rounds, a2cd208 |
| Idle power | at most 15% of full load | 4.7% | `scripts/idle_power.py`, typical, SPEF, trim rounds, a2cd208 |
| Static IR drop | 2% per rail | 0.056% VDD, 0.040% VSS | whole sign-off, trim rounds, a2cd208 |
| No control output unknown after reset | none | none on the routed netlist | `scripts/reset_x.py`, trim rounds, a2cd208 |
| Scan shift through every chain | 16 chains | 16 of 16 (20,182 flops, longest 1,456) on the routed netlist | `scripts/scan_shift.py`, trim rounds, a2cd208 |

The runs are recorded in runs/. `.ci/run` passed on a clean clone of
c8f9899 with an empty HOME in 1,386 s (default thread count); the later
commits change only the documents, the run record and its pictures, and
the picture script.

### RTL freeze
The RTL is frozen at 89cf04a, the last commit that changed rtl/. Every
later RTL change needs a reason from a report, a review or a failing test,
written in its commit. No open item calls for one: the whole sign-off
passes on the routed design of this RTL.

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
  spread, a mend stage of named repairs in rounds, a trim stage that
  judges clock leaves with one corner loaded, in up to two rounds on its
  own extracted result, fill, final database, GDS and timing views (each
  corner's view from its own parasitics, in a session of its own).
- `make mend` runs in one go from the ECO database and gives the mend
  stage's database byte for byte (trim stage run).
- Whole sign-off runs on the routed design of the current RTL, and the
  project's own scripts on the same database. Crossings, antennas, DRC of
  the kit's main rules and LVS pass.
- Routed setup and hold at every corner in both modes (setup +0.105 ns,
  hold +0.051 ns), every slew, capacitance and fanout limit in both
  modes, including the scan enable's buffer tree in shift mode, which
  the func constraints hold constant (whole sign-off, trim rounds).
- Sign-off's clock checks: clock-pin slew at typical on every pin (at
  most 127.3 ps against 150), and port skew in both modes at every
  corner, with the two divider flops listed as clocked apart
  (`[[timing.offset]]` in signoff/mures_rbf.toml, as the specification's
  section 3.1 sets them); 22 of 22 items (trim rounds).
- The own clock report at every corner: every latest leaf, skew within
  each domain and every crossing between clk_bf and the divided clocks
  (at slow 0.747 ns at most, against 0.8), read with sign-off's spread
  of wire capacitance (trim rounds).
- The internal West and East paths (at most 4.106 ns, `w_valid_i`).
- `SIGNOFF PASS` of the whole `signoff run`, with nothing pending, and
  of `signoff run --release` on the same database, and the project's own
  scripts passing on it (trim rounds).
- Metal and Activ fill in the final GDS (`scripts/fill.py`, run by `make
  final`), clear of the clock nets and of the nets that fail setup, slew
  or capacitance with 1.5 times their wire capacitance
  (`scripts/fill_guard.tcl`): the kit's density rules pass on the block
  except TM2.c, which the chip meets with its own TopMetal2, and the whole
  sign-off and `signoff run --release` pass on the filled GDS (fill
  timing).
- The timing of the filled layout, read by `make signoff` with the fill
  in the extraction as grounded metal: setup, hold, slew and capacitance
  limits met in both modes at slow and fast (fill timing). The clock
  tree's clk_h target is not met so (see Open).
- `make signoff` from a clean checkout, run to its end in a clean clone
  across sessions (fill timing): the stage databases, the netlist, the
  DEF, the abstract and the unfilled GDS equal those of the signed-off
  build (the GDS but for its date fields), and the filled GDS repeats
  too now that the fill's pieces are sorted.
- Antenna figures on every connected signal pin of the abstract
  (`flow/abstract_antenna.tcl`, run by `make views`).
- A stage's database is moved into place only when the stage ends well,
  so `make` resumes a stopped rebuild from the last finished stage.

### Open
- The clock tree with the fill in the extraction: with the fill taken as
  grounded metal, clk_h's latest leaf at slow reads 3.003 ns against its
  3.0 ns target (2.983 ns without fill), and `make signoff` fails on its
  part `fill_timing` for that row alone. Grounded fill bounds the real,
  floating fill from above, so the true figure lies between. Stronger
  fill guards on the clock nets met the target (2.996 ns) but broke the
  density rule MFil.h in the central window, which holds the clock hub
  (run `2026-12-26 fill timing`). Closing it needs a faster clk_h tree
  (a change of the routed database) or an extraction of floating fill,
  which the installed tools do not have.
- Sign-off's own timing reads the database, which holds no fill; the
  project's `fill_timing` part stands in for the filled layout.
- The kit's extra DRC rules are not run (`decks.extra_rules = false`, as
  a release does for a design of over 10,000 cells, because with them the
  first whole run's DRC had not ended in two hours).
- The density rules are not part of the sign-off configuration, because
  TM2.c (global TopMetal2 density of at least 25%) fails on the block
  alone: TopMetal2 is the chip's, which runs its supply straps there, and
  the block draws no TopMetal2 fill. A `signoff run --only drc` with
  `density = true` in a copy of the configuration passes every other
  density rule on the guarded fill, with 0.95 points of margin in
  Metal3's central window (run `2026-12-26 fill timing`).
- The antenna figures on the abstract's pins have not been read by a
  chip-level antenna check; the installed OpenROAD reads one gate and one
  diffusion figure a pin, without their layers. The kit's antenna deck
  with its diode test made strict, as sign-off's closing notes give it,
  found no marker on the first fill's GDS (information, not a check of
  the project's).
- clk_h's latest leaf is 2.983 ns at slow against 3.0, 17 ps inside,
  without fill.
- The mend stage still judges clock leaves with two corners loaded, the
  cause of the crossing skew that the trim stage now corrects; changing
  mend.tcl reruns that stage (1 h 45 min).
- eco.tcl and mend.tcl carry copies of the snapshot, extraction, routing
  and hold procedures that the trim stage takes from flow/edit.tcl; they
  move there when those stages next run, since a change of their files
  reruns them.
- Eight antenna diodes on output nets without a load sit 71 to 262 um
  from their net's pins; the trim stage leaves them, with a warning.
- The flow's repairs before the trim stage read the func constraints
  only; the trim stage checks capacitance with the scan enable free, but
  slew and fanout in shift mode rest on sign-off alone (both pass).
- The scan chains hold up to 1,456 flops against the plan's 600, since 16
  chains must hold about 20,000 flops.
- The timing models for slow and fast list the two timing groups of
  `clk_s_o` in an order that can change from run to run; their content
  repeats.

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
and the timing of the filled layout, described in scripts/README.rst),
`SIGNOFF_JOBS` at a time (4). It fails if any of them fails. From a clean
checkout it takes about eight and a half hours at 8 threads, across
sessions if need be, since `make` resumes from the last finished stage,
and it is not part of CI.
`SIGNOFF_FLAGS=--record` makes the command renew runs/signoff.csv, which is
then committed.

`make final` writes the final database, the GDS as streamed
(`final_unfilled.gds`), the list of nets that fill keeps clear of
(`fill_guard.txt`) and the GDS with metal and Activ fill (`final.gds`),
which sign-off reads and the chip receives. `make views` writes the
abstract with its pins' antenna figures, the parasitics of each corner and
a timing model for each corner. `scripts/cap_margin.tcl` reads setup and
hold with scaled wire capacitance, or with the fill of a GDS in the
extraction (scripts/README.rst).

Other targets: `make synth`, `make cell-count`, `make floorplan scan pdn place`,
`make cts grt drt eco mend trim final views` and `make check`. Flow stages run on 8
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
