.. ------------------------------------------------------------------
.. integration.rst   Chip integration notes for Mures-RBF
.. ------------------------------------------------------------------

==============================
Mures-RBF Integration Notes
==============================

1 Chain of Slices
=================

The receive ASIC uses eight Mures-RBF slices, abutted in one row from west to
east. Each slice's East pins meet its eastern neighbour's West pins, and
``e_sum_o[i]``, ``e_valid_o`` and ``e_phase_o`` lie level with ``w_sum_i[i]``,
``w_valid_i`` and ``w_phase_i``, so the 90 signals connect straight across
with no chip routing. The pin positions are given in *Mures-RBF
Specification*, section 8.4.

The West inputs of the westmost slice may be tied low, since position 0
ignores them. The East sum outputs of the eastmost slice and the beam outputs
of the other seven are left open. The beam outputs of the eastmost slice go
to the back-end DSP with an output budget of 8.5 ns.

Each slice keeps its internal West and East paths within 6.55 ns, so a pair
of abutted slices closes in one ``clk_h`` period without chip buffering
(*Mures-RBF Specification*, section 6.2).

2 Programming
=============

Every slice has its own register port. The host programs each slice as listed
below before the first receive.

==========================  ================================================================
Register                    Setting
==========================  ================================================================
``CONTROL.POSITION``        0 to 7 from west to east, each slice its own position
``CONTROL.LAST``            1 in the eastmost slice only
``LATENCY``                 the same ``L`` in every slice
``APERTURE``                channel enables of the slice's 16 elements
``HELD``                    the generator states of the slice's 16 channels for each event
==========================  ================================================================

The chain stays in step only if every slice uses the same ``L``, because
slice ``p`` forms output ``k`` at write count ``k + L + p``. The host chooses
``L`` for each event within the limits of *Mures-RBF Interface*, section 4.7,
taken at position 0 for the largest delay and at position 7 for the smallest
(*Mures-RBF Specification*, section 11). The held states of the next event
can be written during the current receive, and loading all 256 words of one
slice takes about 150 us. A slice at a position other than 0 sets
``STATUS.PHASE`` if its neighbour's phase differs, which shows a slice whose
divider was released on another edge.

3 Clocks and Resets
===================

``clk_bf`` (118 MHz) is distributed by the chip to all eight slices. The
block's budgets assume each input driven by an ``sg13g2_buf_4``, and the
``clk_bf`` pin is loaded by one ``sg13g2_buf_16`` input (15.9 fF at the slow
corner). The divided clocks of all slices must be in phase. Each slice
releases its divider on the ``clk_bf`` edge after it samples ``rst_bf_n``
high, so the slices stay in phase as long as they all see the same
``rst_bf_n`` edge. ``rst_bf_n`` is therefore a synchronous input with a budget
of 4.0 ns on ``clk_bf``, and the chip must deliver it to the eight slices
within that budget in the same ``clk_bf`` cycle. After any stop of ``clk_bf``
the divided clocks resume in their original phase, so the chip may stop and
restart ``clk_bf`` without a new ``rst_bf_n``.

The difference in ``clk_bf`` arrival between neighbouring slice pins must
stay below a slice's own ``clk_h`` insertion delay, on which the 6.55 ns
derivation takes no credit. A chip tree balanced to the slice pins meets this
with a large margin.

``rst_h_n``, ``rst_s_n`` and ``rst_cfg_n`` are asynchronous and may be shared
by all slices. Their minimum lengths and outcomes are given in *Mures-RBF
Interface*, section 5. ``clk_cfg`` (25 MHz) is asynchronous to ``clk_bf``.

4 South Link
============

Each slice forwards its ``clk_s`` on ``clk_s_o``. It runs whenever ``clk_bf``
runs and ``rst_bf_n`` does not hold the divider, also while the slice idles.
The output registers of that slice's link receivers must be clocked from its
own ``clk_s_o``, because the South inputs are timed against ``clk_s_o`` at its
pin. The data must be valid no later than 15.0 ns after a rising edge of
``clk_s_o``, and it may change at the edge itself at the earliest (minimum
delay 0.0 ns). The ``clk_s_o`` pin is loaded with 20 fF in the budgets, so a
receiver that needs more load buffers the clock near the pin.

5 Power
=======

The block's supply pins are its vertical TopMetal1 straps, ``VDD`` and
``VSS``. TopMetal2 is left to the chip, which runs its straps across the slices
on TopMetal2 and connects them to the TopMetal1 pins with TopVia2 wherever
they cross.

The block keeps its static drop within 2% of the supply on each rail, measured
from its TopMetal1 pins. Drops add from level to level, so this 2% is only the
block's share. The chip's own drop to those pins comes on top of it, and the
chip budget must leave room for both.

6 Test
======

Each slice has 16 scan chains on ``scan_in_i`` and ``scan_out_o``.
``test_mode_i`` is static and high in test. It puts ``clk_bf`` on the divided
clocks and bypasses the reset synchronisers, so the tester controls every
domain reset. ``scan_en_i`` is a ``clk_bf`` input. Shift and capture run at
20 MHz on ``clk_bf`` and ``clk_cfg``. In functional use ``test_mode_i`` and
``scan_en_i`` are tied low.

7 Abstract and GDS
==================

The abstract ``mures_rbf.lef`` gives each signal pin the antenna figures of
its net inside the block, in the LEF form of the cell libraries. Each
``ANTENNAGATEAREA`` and ``ANTENNADIFFAREA`` covers the cells on the net (gate
inputs, the driving output and any ``sg13g2_antennanp`` diode) that join the
pin through the named layer or below, and ``ANTENNAPARTIALMETALAREA`` and
``ANTENNAPARTIALCUTAREA`` give the routed metal and cuts that join the pin on
their own layer. No cumulative ratio (``ANTENNAMAXAREACAR``) is given, so the
block's metal counts at the chip level only on the layers where the chip's
routing meets the pin. The inputs ``cfg_wdata_i[31:24]`` connect to nothing
inside the block and carry no figures.

The GDS carries Activ fill and metal fill on Metal1 to Metal5 and
TopMetal1, on the kit's filler datatype, in the block's top cell. The
block draws no TopMetal2 fill, so the chip's TopMetal2 straps and fill
must meet the TopMetal2 density rules over the slices. The fill keeps
clear of the block's clock nets and of the nets whose timing hangs on
their capacitance. The parasitics and timing views do not include the
fill. Read with the fill in the extraction as grounded metal, the block
meets setup and hold in both modes with no slew or capacitance
violation, and its clock trees reach their latest leaves up to 26 ps
later at slow than the views give (Mures-RBF Target Scripts, section 6).
