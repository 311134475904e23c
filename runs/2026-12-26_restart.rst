.. ------------------------------------------------------------------
.. 2026-12-26_restart.rst   Restart case on the RTL and final netlist
.. ------------------------------------------------------------------

========================
Run 2026-12-26 Restart
========================

The specification requires ``clk_h`` and ``clk_s`` to resume in their
original phase to ``clk_bf`` after any clock stop (*Mures-RBF
Specification*, section 3.1, and *Mures-RBF Interface*, section 3). The
divider holds its state while ``clk_bf`` is stopped, and the gates only
gate, so the design needs no logic for it. The bench shows it with the
run ``+test=restart``, which sign-off runs on the RTL and, in its
gate-level run, on the synthesised and the final netlist. This record
gives what the case does and its result in the run ``2026-12-26
closure`` (RTL of ab23c2f, database of the flow of 1d196e4).

1 The Case
==========

The run loads the workload case (position 7, not the last slice,
``L`` of 104, every channel enabled, 653 samples) with its held states
over the register port, and starts the receive. At 1/5, 2/5, 3/5 and
4/5 of the receive's samples, ``clk_bf`` is stopped low at the falling
edge in one slot of a ``clk_s`` cycle, a different slot each time.
``clk_cfg`` keeps running through every stop, with the register port
idle.

The four stops are listed below.

====  ======================  ================  =====================
Stop  Start, after sample     Slot of ``clk_s``  Length
====  ======================  ================  =====================
1     130                     0                 200.0 ns (23.6 cycles)
2     261                     1                 297.3 ns (35.1 cycles)
3     391                     2                 394.6 ns (46.6 cycles)
4     522                     3                 491.9 ns (58.0 cycles)
====  ======================  ================  =====================

The lengths are not whole ``clk_bf`` cycles, so each restart meets
``clk_cfg`` at another phase.

2 Checks
========

The bench's monitors run at every ``clk_bf`` edge and count edges, not
time, so they apply across a stop unchanged:

- ``clk_s_o`` rises exactly every fourth ``clk_bf`` edge, on the same
  edge count modulo 4 as before the stop, and is low in slot 3.
- ``e_phase_o`` and ``b_phase_o`` are low in slots 0 and 1 and high in
  slots 2 and 3, which places ``clk_h``.
- Every East and beam word is compared with the model's at every
  ``clk_bf`` edge, and must hold through its ``clk_h`` cycle.
- After the receive, ``STATUS`` and ``SLOPE_CH`` read over the register
  port give the model's words.

A stop of ``rst_bf_n`` is the other way the clocks stop. The divider is
then released on the ``clk_bf`` edge after ``rst_bf_n`` is sampled high,
so that every slice resumes in one phase. The run ``+test=reset_bf``
checks that release, in each slot, with the monitors above.

3 Result
========

The run passed on the RTL and on both netlists in the sign-off of the
run ``2026-12-26 closure``. The gate-level check runs each case from
four start states of the registers (three seeds and all ones), on the
synthesised netlist and on the final one:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 273 s
   PASS  gatesim      24 of 24 items passed, 1204 s

The gate-level check's 96 run logs (12 cases, 4 start states, 2
netlists) all end in ``BENCH PASS``, the restart case's eight among
them.

The command of that sign-off was stopped later by the machine running
out of memory (see the run's record), after both checks had ended. The
final netlist then changed by 19 buffers in the pull stage, and the
rebuild's sign-off runs the case again on it.

4 Bad Input
===========

The phase monitors were seen to fail once on a design that resumes in
the wrong phase: a scratch copy of the RTL whose divider restarts at 1
in place of 0 after a ``rst_bf_n`` stop (``signoff run --only
design,bench`` in that copy, outside the repository). Every run failed,
the restart run with:

.. code-block:: text

   ERROR 539.1 ns restart: e_phase_o 1 in clk_bf slot 1
   ERROR 539.1 ns restart: b_phase_o 1 in clk_bf slot 1
   ERROR 547.6 ns restart: e_phase_o 0 in clk_bf slot 2

5 Limits of the Case
====================

The simulations have no delays, so the case shows the logical
behaviour only. Logic clocked by ``clk_bf`` alone cannot tell a stop of
``clk_bf`` from a slow clock, so on this design the case can only fail
through the forwarded ``clk_s_o``, the inputs that follow it or the
register port's crossing, which is idle during the stops. That the gates pass no runt pulse when
``clk_bf`` stops low rests on the gates being latch-based cells (clock
gating checks in sign-off's timing), not on this case. The case stops
``clk_bf`` low only. A stop with ``clk_bf`` high is not run.
