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

![Routed layout of the run 2026-12-26 closure, metal layers in the kit's colours](runs/2026-12-26_closure_routed.png)

The picture is the final GDS of the run `2026-12-26 closure` (RTL of
ab23c2f, flow of 1d196e4), drawn before fill. The banks sit in two
columns of four at the east and west edges, and the logic fills the
centre and the lane channels between the banks.

## Status

The RTL changed again after the closure run, to mend four reset faults
seen at the ports (runs/2026-12-27_reset_faults.rst): a write after a
`rst_cfg_n` pulse inside a `rst_bf_n` stop carried out with the dropped
request's address and data (A5 of the review, now fixed), a write that
met `rst_h_n` carried out twice with its late acknowledge answering the
next transfer, the last output of a receive open across `rst_h_n` added
to the first West word passed on after its close, and power-up states
from which `rst_bf_n` at its minimum length left the `clk_h` valids and
the East and beam words as they powered up. Each has a case in the
bench's sign-off runs that fails on the RTL of 3fb28cf and passes on the
RTL of 4a25342. Bench, coverage and mutants pass on it, and so does the
gate-level bench on its synthesised netlist from three random starts and
from all ones.

**The design of 4a25342 is not signed off.** Its layout is being rebuilt
from a clean checkout, `make` stage by stage in a clean clone at 8
threads (run `2026-12-27 reset rebuild`,
runs/2026-12-27_reset_rebuild.rst). It has reached the edit stages and
not the sign-off. The second table below holds the figures of the run
`2026-12-26 closure` and its rebuild from the pull stage, on the RTL of
ab23c2f,
whose sign-off failed on slew at slow (one bank data input, u_bank[7]
A_DIN[13] at 0.602 against 0.595 ns, the row in signoff/pending). The
pull stage now repeats its slew repair on each round's routed and
extracted result (de2f76f), which that miss called for; the rebuild is
the first run with it.

Figures of the RTL of 4a25342 and of its layout run so far:

| Figure | Specification | Measured | Run, commit |
|---|---|---|---|
| Bench runs | all pass | 12 of 12 runs, 16 of 16 items | `signoff run --only lock,design,bench,coverage,mutants`, b3276a9 |
| Coverage, lines and branches | 90% | 99.75% and 99.31% | as above, b3276a9 |
| Mutants, all / control | 85% / 70% | 30 of 30 / 20 of 20 | as above, b3276a9 |
| Throughput | 118 M line-samples/s | 118.01 | bench `+test=workload`, b3276a9 |
| Bench, gate level, synthesised netlist | all pass | 12 of 12 runs, each from three random starts and from all ones | `signoff run --only gatesim`, reset rebuild's netlist, b3276a9 |
| Cells (synthesised, logic) | at most 285,000 (1.5 x 190,000) | 95,264 (20,214 registers) | `signoff run --only size`, reset rebuild, 4a25342 |
| Utilization at floorplan | 52% | 52.26% (core fixed at 3072.48 x 1920.24 um) | reset rebuild, floorplan, 4a25342 |
| No control output unknown after reset | none | none on the RTL and on the synthesised netlist | `scripts/reset_x.py`, 4a25342 |
| Constraints on the placed database | pass | sdc, constrained, exceptions pass | `signoff run --early`, reset rebuild, place, 4a25342 |
| Hold cells, tree stage and global route | none set | 929 (15,170 um2) and 110 (1,796 um2) | reset rebuild, cts and grt, f96ae15 and b3276a9 |
| Setup at global route, slow | met at sign-off | -0.003 ns (global-route estimate, before the ECO stages) | reset rebuild, grt, b3276a9 |
| Detailed routing | no violation | 0 violations after 2 antenna repair rounds (3,891 s at 8 threads) | reset rebuild, drt, d55cf7a |
| ECO stage | setup and hold repaired on extracted wires | setup -0.275 ns (clk_h, slow), hold -0.046 ns (one endpoint, fast); 174 delay cells, 66 diodes, 0 router violations (3,287 s) | reset rebuild, eco, 87c43a8 |
| Crossings, structure, equivalence | pass | 13 of 13, 7 of 7, 6 of 6 items, on a copy of the global-route database read as the final layout (information, not the final netlist) | `signoff run --only crossings,structure,equiv`, reset rebuild, b3276a9 |

Figures of the RTL of ab23c2f from the run `2026-12-26 closure`, before
the rebuild from its pull stage:

| Figure | Specification | Measured | Run, commit |
|---|---|---|---|
| Bench runs | all pass | 12 of 12 runs, 16 of 16 items | `make ci` in a clean clone, f2629f0 |
| Coverage, lines and branches | 90% | 99.24% and 98.58% | `make ci` in a clean clone, f2629f0 |
| Mutants, all / control | 85% / 70% | 30 of 30 / 20 of 20 | `make ci` in a clean clone, f2629f0 |
| Throughput | 118 M line-samples/s | 118.01 | bench `+test=workload`, `make ci`, f2629f0 |
| Cells (synthesised, logic) | at most 285,000 (1.5 x 190,000) | 95,092 (20,211 registers) | `signoff run --only size`, closure, f930116 |
| Utilization at floorplan | 52% | 52.09% (core fixed at 3072.48 x 1920.24 um) | closure, floorplan, ad958be |
| Die area | at most 6,000,000 um2 | 5,992,804 um2 (3096.48 x 1935.36 um) | closure, floorplan, ad958be |
| Hold cells, tree stage | none set | 1,078 (17,603 um2) | closure, cts, ad958be |
| Hold cells, global route | none set | 92 (1,502 um2) | closure, grt, 7b24c84 |
| Setup at global route, slow | met at sign-off | -0.234 ns (global-route estimate, before the ECO stages) | closure, grt, 7b24c84 |
| Detailed routing | no violation | 0 violations, 0 antenna violations (5,760 s at 8 threads) | closure, drt, 7b24c84 |
| ECO stage | setup and hold repaired on extracted wires | 0 router violations, 71 diodes, 16 + 65 hold cells (3,674 s) | closure, eco, 2947ea2 |
| Setup at slow, after the edit stages | met | +0.070 ns (flow, slow alone, extracted); sign-off's slack check passed 39 of 39 items | closure, pull, 1d196e4 |
| Bench, gate level | all pass | 24 of 24 items (synthesised and final netlist, 4 start states each) | sign-off, closure, 1d196e4 |
| Equivalence, crossings, coverage, mutants | pass | pass | sign-off, closure, 1d196e4 |
| Slew at slow | within the limits | **7 bank data inputs over**, worst 0.659 against 0.595 ns (pending) | sign-off electrical, closure, 1d196e4 |
| Slew at slow, after the pull stage's repair | within the limits | **1 bank data input over**, 0.602 against 0.595 ns (pending) | sign-off electrical, rebuild from pull, c3f1233 |
| Timing with the fill in the extraction | met | setup +0.032 ns at slow with **10 pins over their slew limit** (pending); hold +0.048 ns at fast | `fill_timing`, closure, 1d196e4 |
| Insertion delay, latest leaf, slow | 2.7 ns clk_bf, 3.0 ns clk_h, clk_s | 2.672, 2.828, 2.715 ns | `scripts/clock_tree_report.tcl`, closure, 1d196e4 |
| Skew within a domain, slow | 0.6 ns | clk_bf 0.573, clk_h 0.441, clk_s 0.352 ns | `scripts/clock_tree_report.tcl`, closure, 1d196e4 |
| Skew clk_bf to divided leaves, slow | 0.8 ns | 0.618 ns (clk_h to clk_bf), 0.319 (clk_bf to clk_h), clk_s pairs at most 0.407 | `scripts/clock_tree_report.tcl`, closure, 1d196e4 |
| Clock-pin slew at typical | 150 ps | registers 133 ps, clock gates 131 ps, banks 51 ps | `scripts/clock_tree_report.tcl`, closure, 1d196e4 |
| West and East internal paths | at most 6.55 ns | at most 3.908 ns (`w_sum_i[44]`) | `scripts/port_paths.tcl`, closure, 1d196e4 |
| Scan shift through every chain | 16 chains | 16 of 16 (20,211 flops, longest 1,462) | `scripts/scan_shift.py`, closure, 1d196e4 |
| No control output unknown after reset | none | none | `scripts/reset_x.py`, closure, 1d196e4 |
| Restart | divided clocks resume in phase | `+test=restart` passes on the RTL and on both netlists (runs/2026-12-26_restart.rst) | sign-off bench and gatesim, closure, 1d196e4 |
| Idle power | at most 15% of full load | not measured (the simulator build failed, see above) | closure, 1d196e4 |

The target table below holds the figures of the last signed-off run,
`2026-12-26 clock pull`, on the RTL of 89cf04a, before the review fixes.
It stays as that run's record until the closure run replaces it.

Targets against measured results of the run `2026-12-26 clock pull` (RTL of 89cf04a), with the run that gave each:

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | 118 M line-samples/s | 118.01 | bench `+test=workload`, whole sign-off, clock pull, 5b17c55 |
| Bench runs | all pass | 16 of 16 items | whole sign-off, clock pull, 5b17c55 |
| Coverage, lines and branches | 90% | passes | whole sign-off, clock pull, 5b17c55 |
| Mutants, all / control | 85% / 70% | pass | whole sign-off, clock pull, 5b17c55 |
| Cells (synthesised, logic) | at most 96,000 (1.5 x 64,000) | 94,868 (20,182 registers) | `signoff --only size`, fifth place, 89cf04a |
| Utilization at floorplan | 52% | 52.05% (62.29% with the repair cells and the banks, final) | fifth place, 89cf04a; `scripts/utilization.py`, clock pull, 5b17c55 |
| Aspect | 1.6:1, long side east-west | 1.600, 3072.5 x 1920.2 um core | fifth place, 89cf04a |
| Placed WNS, slow, every clock | within 5% (clk_bf -0.42 ns) | 0.00 ns on every clock | fifth place, 89cf04a |
| Routed setup, slow | met | +0.105 ns, every clock, both modes | whole sign-off, clock pull, 5b17c55 |
| Routed hold, every corner | met | +0.050 ns (fast), slow, typical and fast, both modes | whole sign-off, clock pull, 5b17c55 |
| Insertion delay, latest leaf, slow | 2.7 ns clk_bf, 3.0 ns clk_h, clk_s | 2.594, 2.931, 2.764 ns (slow wire spread); with the fill in the extraction as grounded metal 2.615, 2.942, 2.790 | `scripts/clock_tree_report.tcl` and `fill_timing`, clock pull, 5b17c55 |
| Skew within a domain, slow | 0.6 ns | clk_bf 0.550, clk_h 0.495, clk_s 0.426 ns | `scripts/clock_tree_report.tcl`, clock pull, 5b17c55 |
| Skew clk_bf to divided leaves, slow | 0.8 ns | 0.750 ns (clk_h to clk_bf), 0.583 (clk_bf to clk_h), clk_s pairs at most 0.377 | `scripts/clock_tree_report.tcl`, clock pull, 5b17c55 |
| Insertion and skew, typical and fast | as at slow | met in every row, with and without the fill | `scripts/clock_tree_report.tcl` and `fill_timing`, clock pull, 5b17c55 |
| Detailed routing | no violation | no marker | whole sign-off, clock pull, 5b17c55 |
| Timing with the fill in the extraction (grounded) | met | setup +0.108 ns (slow), hold +0.050 ns (fast), both modes; no slew or capacitance violation; clock tree as above | `fill_timing` in `make signoff`, clock pull, 5b17c55 |
| DRC (the kit's main rules) | no marker | no marker on the filled GDS (extra rules not run) | whole sign-off, clock pull, 5b17c55 |
| Density (the kit's rules, not in the configuration) | every rule | every rule but TM2.c (TopMetal2, the chip's); least margin Metal3's central window, 25.95% against 25% (a window count outside the repository) | `signoff run --only drc` with `density = true`, clock pull, 5b17c55 |
| LVS | clean | clean on the filled GDS (banks as the kit's black boxes) | whole sign-off, clock pull, 5b17c55 |
| West and East internal paths | at most 6.55 ns | at most 4.096 ns (`w_valid_i`, slow wire spread) | `scripts/port_paths.tcl`, clock pull, 5b17c55 |
| Idle power | at most 15% of full load | 4.7% | `scripts/idle_power.py`, typical, SPEF, clock pull, 5b17c55 |
| Static IR drop | 2% per rail | 0.056% VDD, 0.040% VSS | whole sign-off, clock pull, 5b17c55 |
| No control output unknown after reset | none | none on the routed netlist | `scripts/reset_x.py`, clock pull, 5b17c55 |
| Scan shift through every chain | 16 chains | 16 of 16 (20,182 flops, longest 1,456) on the routed netlist | `scripts/scan_shift.py`, clock pull, 5b17c55 |

The runs are recorded in runs/. `.ci/run` passed on a clean clone of
d55cf7a with an empty HOME in 1,447 s (default thread count). The later
commits change only the ECO stage's hold mend (flow/edit.tcl), which CI
does not run, and the documents and run records.

### RTL freeze
The RTL is frozen at 4a25342, the last commit that changed rtl/. The
freeze of 89cf04a was reopened for the review's findings, and that of
ab23c2f for the reset faults seen at the ports, and for nothing else.
Each change after 89cf04a is listed below with its reason.

| Commit | Change | Reason |
|---|---|---|
| a2a1edb | Crossing model: the `clk_h` side sees the `clk_cfg` transfer fields 8 ns after they change (an RTL delay that synthesis ignores, `--ignore-timing`) | A1 hides in a simulation without delays |
| c7efb4d | Held-state decoders read the bridge's own `clk_h` copy of the address | A1 |
| 60c42f1 | Register port blocked for two `clk_h` edges after a `rst_bf_n` stop | A4 |
| 4c58553 | `LATENCY`, `CONTROL` and `APERTURE` copied at the held-state copy and kept while the receive is open | A2 |
| ab23c2f | Handoff words whose sums a new receive drops are marked and leave not valid at every position | A3 |
| 9f39058 | Register port: the request synchroniser and the acknowledge take no `rst_h`, and a request is raised only while the blocked level reads low | a write meeting `rst_h_n` carried out twice; A5 |
| 9f39058 | Chain: local sums added only for a receive taken since `rst_h` | a receive open across `rst_h_n` added its last output to a West word |
| 9f39058, 4a25342 | `rbf_stop_clear`: the chain and weighting valids, the East and beam words and the receive control cleared asynchronously while the divider is stopped in `rst_bf`, pulsing at every other `clk_bf` edge | power-up states that stop the divider before any divided edge |
| 86a95ec | The read schedule's registers take their synchronous clear through `open_next` alone (no change of behaviour) | the stop clear's branch in the same process |

### Closed
- The reset faults seen at the ports on the RTL of 3fb28cf, A5 of the
  review among them: each is mended at its cause, with a case in the
  bench's sign-off runs that fails on 3fb28cf and passes on 4a25342
  (runs/2026-12-27_reset_faults.rst), and the behaviour is stated in
  *Mures-RBF Interface*, sections 4.5, 5, 6.1 and 6.2. The shift
  constraints and the crossing entry say that `clk_cfg` and `clk_bf`
  shift in step and a capture cycle pulses only one of them.
- The review of the changed architecture: A1 to A4 are fixed at their
  cause, each with a bench case in the run that doc/design_review.rst
  names, which fails on the RTL of 89cf04a and passes on the fixed RTL;
  the behaviour is settled in *Mures-RBF Interface*, sections 4.1, 5 and
  6.1, and in the model. The specification carries the generators' clock
  as a departure, the crossings that the design has with their budgets,
  the window-depth decision and the corrected planned size, and the
  interface settles the held states legal at load, the host's rounding
  of `A0` and `A`, and the 31-bit running `E`.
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
  own extracted result, a pull stage that makes stronger the clock
  buffers ahead of the leaves within 0.06 ns of their domain's insertion
  target and buffers every net past 90% of its slew limit at slow next to
  its driver, in up to three rounds on its own routed and extracted
  result, fill, final database, GDS and timing views (each corner's view
  from its own parasitics, in a session of its own).
- `make mend` runs in one go from the ECO database and gives the mend
  stage's database byte for byte (trim stage run).
- Whole sign-off runs on the routed design of the current RTL, and the
  project's own scripts on the same database. Crossings, antennas, DRC of
  the kit's main rules and LVS pass.
- Routed setup and hold at every corner in both modes (setup +0.105 ns,
  hold +0.050 ns), every slew, capacitance and fanout limit in both
  modes, including the scan enable's buffer tree in shift mode, which
  the func constraints hold constant (whole sign-off, clock pull).
- Sign-off's clock checks: clock-pin slew at typical on every register
  clock pin (at most 127.3 ps against 150), and port skew in both modes
  at every corner, with the two divider flops listed as clocked apart
  (`[[timing.offset]]` in signoff/mures_rbf.toml, as the specification's
  section 3.1 sets them); 22 of 22 items (clock pull).
- The own clock report at every corner: every latest leaf, skew within
  each domain and every crossing between clk_bf and the divided clocks
  (at slow 0.750 ns at most, against 0.8), read with sign-off's spread
  of wire capacitance, and read again with the fill in the extraction
  (clk_h's latest leaf 2.942 ns at slow against 3.0) (clock pull).
- The internal West and East paths (at most 4.096 ns, `w_valid_i`).
- `SIGNOFF PASS` of the whole `signoff run`, with nothing pending, and
  of `signoff run --release` on the same database, and every one of the
  project's own scripts passing on it, so that `make signoff` passes as
  a whole (clock pull).
- Metal and Activ fill in the final GDS (`scripts/fill.py`, run by `make
  final`), clear of the clock nets and of the nets that fail setup, slew
  or capacitance with 1.5 times their wire capacitance
  (`scripts/fill_guard.tcl`): the kit's density rules pass on the block
  except TM2.c, which the chip meets with its own TopMetal2, and the whole
  sign-off and `signoff run --release` pass on the filled GDS (fill
  timing).
- The timing of the filled layout, read by `make signoff` with the fill
  in the extraction as grounded metal: setup, hold, slew and capacitance
  limits met in both modes at slow and fast, and every target of the
  clock report (clock pull).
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
- Layout and sign-off of the RTL of 4a25342: the run `2026-12-27 reset
  rebuild` (`make` from a clean checkout, stage by stage in a clean
  clone) has not reached the sign-off. Until `make signoff` passes as a
  whole on it, signoff/pending keeps the three misses of the last
  sign-off, on the RTL of ab23c2f: slew at slow on one bank data input
  (the row names the one item that failed, `slew/func/slow_1p08V_125C`,
  so a slew miss in shift mode fails rather than stands open),
  `fill_timing` on the same pin, and `idle_power`, which has not been
  measured on the corrected design. runs/signoff.csv still holds the
  record of the run `2026-12-26 clock pull`. Release 1.0 is not cut,
  `signoff run --release` has not run on the corrected design, and `make
  handoff` has passed only on the final database of the run `2026-12-26
  clock pull`.
- Sign-off and a release run need about 13 GB each, with their tools
  beside them; two at once with `make handoff` ran the machine (47 GB)
  out of memory.
- In the four-state reset simulation the stop clear's pulse flop starts
  unknown and stays so while the divider is stopped, so the simulation
  clears the divided registers only at the domain resets; it passes, with
  `e_valid_o` known from the 16th `clk_bf` edge and `b_valid_o` from the
  18th. The two-state bench shows the stop clear from every flop at one
  and from random states.
- The bench reaches neither line of the port's branch that drops
  `cfg_ack_o` for the blocked level while the host still holds its
  request (rtl/rbf_cfg_port.sv, the two lines below `blocked_sync`), since
  the bench's host lowers the request as soon as it sees the acknowledge.
- The stop variant of `+test=reset_bf` accepts either outcome for a write
  acknowledged after the stop, except one requested inside it. Where the
  request reached the `clk_h` side only after the last edge before the
  stop, only the written value is legal, and the bench does not record
  that edge's time to require it.
- The specification's limit `cells = 190000` is called a ceiling of twice
  the planned size in its comment, but sign-off reads it as the planned
  size and allows 1.5 times it (285,000). The design's 95,092 cells meet
  either reading, so no row is pending.
- Sign-off's own timing reads the database, which holds no fill; the
  project's `fill_timing` part stands in for the filled layout.
- The kit's extra DRC rules are not part of sign-off (`decks.extra_rules
  = false`, as a release does for a design of over 10,000 cells). Run by
  `signoff run --only drc` with them, in a copy of the configuration
  outside the repository, on the filled GDS of the run `2026-12-26 clock
  pull`, the extra deck ran flat on one thread for over 5 h 20 min without
  ending. The same deck on eight overlapping tiles of that GDS, each a job
  of its own, found no marker inside any tile
  (runs/2026-12-26_extra_rules.rst, information only). Neither has run on
  the corrected design's GDS.
- The density rules are not part of the sign-off configuration, because
  TM2.c (global TopMetal2 density of at least 25%) fails on the block
  alone: TopMetal2 is the chip's, which runs its supply straps there, and
  the block draws no TopMetal2 fill. A `signoff run --only drc` with
  `density = true` in a copy of the configuration passes every other
  density rule on the guarded fill, with 0.95 points of margin in
  Metal3's central window (run `2026-12-26 clock pull`).
- The antenna figures on the abstract's pins have not been read by a
  chip-level antenna check; the installed OpenROAD reads one gate and one
  diffusion figure a pin, without their layers. The kit's antenna deck
  with its diode test made strict, as sign-off's closing notes give it,
  found no marker on the first fill's GDS (information, not a check of
  the project's).
- Sign-off's clock-pin slew check reads the register clock pins and not
  the 447 clock gates' clock pins. The flow holds the gates as clock
  sinks (`clock_sink_pins` in flow/common.tcl), and the own clock report
  holds gate and bank clock pins to 150 ps at typical. It failed on the
  run `2026-12-26 clock pull` (0.191 ns) and passes on the closure run
  (131 ps at the worst gate). The tree-stage grouping of far clock sinks
  (baff75e on its branch) was kept back for that case and is not needed.
- The mend stage's repair sessions judge slew with both corners loaded
  and saw none of the seven slew misses that its slow-only report
  sessions read. The pull stage now catches them (dcec83e). The cause in
  the mend stage is not found.
- Grounded fill bounds the real, floating fill from above; the installed
  tools have no extraction of floating fill.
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

## Departures from the requirements

- The delay generators run on the datapath `clk_bf` as 16 engines in rings
  of four states, where the requirements' clock list puts them on `clk_h`.
  32 engines on `clk_h` would cost about 35,000 cells on a design already
  about three times the requirements' estimate, and every crossing between
  the divided clocks and `clk_bf` that the requirements name as a risk is
  still present and timed (*Mures-RBF Specification*, section 3.4).
- The block holds 95,092 logic cells against the requirements' estimate of
  about 32,000; the specification's planned size is corrected to the
  measured count (*Mures-RBF Specification*, sections 1, 2 and 13).
- The window depth stays at the planned 4 rather than the depth nearest
  32,000 cells: W = 3 saves at most about 3,200 cells, which leaves the
  design about 2.9 times the estimate, and halves the spread of the four
  lines that a channel serves without `SPAN` (*Mures-RBF Specification*,
  section 13).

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
checkout it takes about nine hours at 8 threads, across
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

`make handoff HANDOFF_RUN=NAME` gathers the final views and writes the
hand-off's constraints, pin table, timing, clock-tree and idle-power
reports and a manifest in `build/handoff`, without running a flow stage;
`make handoff-check` times the hand-off files in a plain session and
compares the slack with sign-off's (scripts/README.rst, section 7).

Other targets: `make synth`, `make cell-count`, `make floorplan scan pdn place`,
`make cts grt drt eco mend trim pull final views` and `make check`. Flow
stages run on 8 threads, and `THREADS=N` names another count for a trial
beside other work (results repeat exactly only at one count). Build output goes to `build/`,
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
