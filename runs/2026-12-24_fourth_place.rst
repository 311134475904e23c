.. ------------------------------------------------------------------
.. 2026-12-24_fourth_place.rst   Placement after the size and fan-out changes
.. ------------------------------------------------------------------

=================================
Run 2026-12-24 Fourth Place
=================================

This is the flow of CI (``.ci/run`` through ``make ci``) on a clean clone of
commit 112ba70, with an empty HOME and 8 threads. It took 33 minutes,
bench, coverage and mutants included. Since the third placement the lanes,
interpolators, tree and weighting were simplified, every region captures
``rst_bf`` and counts the slot itself, each generator engine has its own copy
and step flags, the divider's last stage finds three quotient bits from
compares side by side, and each ``scan_in_i`` is budgeted on the clock of its
chain head.

Size. Sign-off's size check on this run's synthesised netlist::

    PASS  size         2 of 2 items passed, 45 s
    cells: 88450 cells (at most 96000), buffers and ties aside; 64000 planned

The floorplan holds 109,529 cells (125,759 at the third placement), and the
core shrank to 3017.8 x 1886.2 um at 51.93% utilization.

The function checks and the floorplan check passed::

    PASS  bench        16 of 16 items passed, 97 s
    PASS  coverage     3 of 3 items passed, 157 s
    PASS  mutants      2 of 2 items passed, 306 s
    FLOORPLAN CHECK PASSED

Early sign-off on the placed database passed ``sdc``, ``constrained`` and
``exceptions`` (SIGNOFF PARTIAL). CI took longer than the 14 minutes of the
third placement because coverage joined it and a detailed routing run
shared the machine.

Slack at placement, slow corner, ideal clocks (``place_summary.rpt``), against
the third placement:

=========  ===========  ===========
Clock      Third (ns)   Fourth (ns)
=========  ===========  ===========
clk_bf     -4.52        -0.93
clk_h      +1.61        -0.70
clk_s      +0.61        0.00
clk_cfg    -4.17        0.00
=========  ===========  ===========

The worst path groups that remain, by start and end register::

    -0.929  192  u_delay_gen.g_engine[*].copy/Q -> ...u_step.pipe_offset[*]/D
    -0.837   82  ...u_step.pipe_offset[*]/Q -> u_engine.position_delay[*][*]/D
    -0.704   19  u_cfg_port.address[*]/Q -> u_cfg_port.read_hold[*]/D
    -0.697   58  u_bank[*].u_lane.slot[*]/Q -> u_bank[*].u_lane.bound_low[*]/D
    -0.327   22  u_weight.u_ratio.magnitude_2[*]/Q -> u_weight.u_ratio.remainder_3[*]/D

Diagnosis. ``clk_bf`` is still outside 5% of its period (-0.42 ns). Each
engine's copy flag still selects 364 ring bits through the copy
multiplexers ahead of the stepper's first stage, and the stepper's second
stage holds two carry chains and the next-state selection in one cycle. The
lane's bound stage takes two subtractions after a slot decode. The
``clk_h`` figure is the held-state read multiplexer on the 8.0 ns bound of
the ``clk_cfg`` crossing. The chains hold up to 1,429 flops.

Not checked in this run: the clock tree, routing, hold, parasitics.

.. image:: 2026-12-24_fourth_place.png
