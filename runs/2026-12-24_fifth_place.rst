.. ------------------------------------------------------------------
.. 2026-12-24_fifth_place.rst   Placement after the generator and lane timing work
.. ------------------------------------------------------------------

=================================
Run 2026-12-24 Fifth Place
=================================

This is the flow of CI (``make ci`` without the function checks, which ran
first in the same folder) on a clean clone of commit 89cf04a, with 8
threads. Since the fourth placement the generators advance their decision
variables one ring position ahead of the stepper and split the advance and
stepper sums at bit 16 with registered carries. The lanes start the bound
stage from registered whole-sample delays, the windows hold the present entry
one-hot, the divider finds two quotient bits a stage, the multiplier adds in
carry-save form, the tree adds its quarter sums over two stages, and the
register bridge copies the transfer fields into ``clk_h`` registers.

Function checks on this commit::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 105 s
    PASS  coverage     3 of 3 items passed, 118 s
    PASS  mutants      2 of 2 items passed, 282 s
            note: survivor 109 (control): rtl/rbf_lane.sv:502: u_bank[6].u_lane.u_window_even.line_load stuck at 0

The survivor got a bench case of its own (``limits_spread``), which fails on
this mutant in every lane window. It landed after this run, in e4f14dc.

Size. Sign-off's size check on this run's netlist::

    PASS  size         2 of 2 items passed, 62 s
    cells: 94868 cells (at most 96000), buffers and ties aside; 64000 planned

Early sign-off on the placed database::

    PASS  exceptions   3 of 3 items passed, 313 s
    PASS  constrained  19 of 19 items passed, 314 s
    PASS  sdc          21 of 21 items passed, 316 s

The timing work cost about 6,400 cells against the fourth placement
(88,450), so 1.2% of the ceiling is left. The floorplan check passed with
the core at 3072.5 x 1920.2 um and 52.05% utilization.

Slack at placement, slow corner, ideal clocks (``place_summary.rpt``):

=========  ============  ============
Clock      Fourth (ns)   Fifth (ns)
=========  ============  ============
clk_bf     -0.93         0.00
clk_h      -0.70         0.00
clk_s      0.00          0.00
clk_cfg    0.00          0.00
=========  ============  ============

No endpoint fails. The paths with the least slack::

    +0.53  u_bank[1].u_lane.u_window_odd.present_select[1] -> u_bank[1].g_channel[1].u_interp.value[12]
    +0.56  u_weight.line_upper -> u_weight.u_ratio.remainder_1[21]
    +1.35  u_capture.rst_bf -> u_capture.compute_index[9]

Diagnosis. Every clock is now inside 5% of its period at placement. The
margin is thin on the interpolator, the divider's first stage and the
multiplier, and global routing read about 0.6 ns worse than the tree stage
on the first full pass, so these paths are where routed timing will be
decided. The first full pass (run ``2026-12-24 first full pass``) shows the
divider's first stage, fed from the chain's East register on ``clk_h``, as
the worst routed path on the older RTL.

.. image:: 2026-12-24_fifth_place.png
   :width: 600
