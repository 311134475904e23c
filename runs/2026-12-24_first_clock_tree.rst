.. ------------------------------------------------------------------
.. 2026-12-24_first_clock_tree.rst   First clock tree and global route
.. ------------------------------------------------------------------

====================================
Run 2026-12-24 First Clock Tree
====================================

This is the first run of the ``cts`` and ``grt`` stages (``make grt``), on the
placed database of the RTL of commit 5904a42, which is the RTL of the third
placement (85cd554). It used the constraints of that commit, so the
``scan_in_i`` head of the ``clk_cfg`` chain was still budgeted on ``clk_bf``.
The stages ran with 8 threads. The tree took 21 minutes.

The hub is placed at the die centre, the ``clk_bf`` trunk is one
``sg13g2_buf_16`` at the pin driving a single section to the hub
(*Mures-RBF Specification*, section 3.2), and each root gate and each
held-state word gate roots a tree of its own. Latest leaf arrivals from the
``clk_bf`` pin at the slow corner, after global routing, from the stage's own
report (``grt_latency.rpt``)::

    domain                     sinks  min (ns) mean (ns)  max (ns) skew (ns)
    clk_bf                     12868     2.344     2.569     2.987     0.643
    clk_bf banks                   8     1.396     1.404     1.412     0.016
    clk_cfg                       75     0.629     0.690     0.733     0.104
    clk_h                       6118     2.546     2.899     3.203     0.657
    clk_s                        287     2.730     2.944     3.078     0.348
    clock_generation               2     0.371     0.371     0.371     0.000

Slack by clock after global routing (``grt_summary.rpt``)::

    clock      corner  WNS (ns)    TNS (ns)  WHS (ns)    THS (ns) endpoints
    clk_bf     slow      -5.067   -4307.206     0.000       0.000     25829
    clk_cfg    slow      -5.437      -5.437     0.000       0.000       242
    clk_h      slow      -0.749      -6.280     0.000       0.000     12965
    clk_s      slow      -0.805      -9.693    -0.292      -3.891       887
    clk_h      fast       0.000       0.000    -0.318      -1.103     12965
    clk_s      fast       0.000       0.000    -0.248      -8.147       887

Global routing ended with no overflow (33.1% of the resources used, 10.96 m
of wire), and antenna repair after it left no violation in three rounds::

    Total          3432510       1135822           33.09%             0 /  0 /  0
    [INFO GRT-0012] Found 0 antenna violations.

The project's clock-tree script (``scripts/clock_tree_report.tcl``) on the
database after the tree, with estimated parasitics, failed at the slow
corner: ``clk_bf`` latest leaf 2.96 ns against 2.7, ``clk_h`` 3.22 and
``clk_s`` 3.24 ns against 3.0, and ``clk_bf`` skew 1.23 ns against 0.6, the
latest leaves being the ``rst_bf`` capture registers. The divider flops
(0.34 ns) are listed apart. Between ``clk_bf`` and the divided clocks the
worst exchanging pair was 0.47 ns, inside 0.8 ns. The port-path script gave
at most 3.99 ns (``w_valid_i`` into the ``u_gate_chain`` enable) against
6.55 ns.

Diagnosis. The setup misses are those of the RTL of this commit: the
generators' single copy flag and the stepper's second stage on ``clk_bf``,
the held-state read multiplexer on the ``clk_cfg`` crossing and the
``clk_cfg`` chain head. The per-engine copy flags and the scan-input budget
that followed address the first and the last. The stepper's second stage and
the held-state read multiplexer are still open. Hold misses at global routing
(``clk_s`` -0.29 ns slow, -0.25 ns fast) came after the tree's repair had met
hold at both corners, and need a repair round at global routing. The
insertion delays of the divided clocks are over their target by up to
0.2 ns, and the ungated ``clk_bf`` leaves sit 0.4 ns later than the gated
ones.

Not checked in this run: detailed routing, extracted parasitics, sign-off.

.. image:: 2026-12-24_first_clock_tree.png
