.. ------------------------------------------------------------------
.. specification.rst   Mures-RBF design specification
.. ------------------------------------------------------------------

==============================
Mures-RBF Specification
==============================

1 Design
========

Mures-RBF is one slice of a 128-channel receive beamformer in IHP SG13G2.
Each slice takes sixteen 14-bit samples per ``clk_s`` cycle, stores them in
eight two-port SRAMs, delays every channel for four parallel receive lines to
1/16 sample, interpolates, and sums the 16 channels coherently and in
magnitude. It adds both sums to the running sums from its western neighbour
and drives the totals East. Throughput is one weighted sample per line per
``clk_s`` cycle, four lines at 29.5 MHz, or 118 M line-samples/s.

The ports, registers and their behaviour are specified in *Mures-RBF
Interface* and are not repeated here. The slice is flat, with eight
``RM_IHPSG13_2P_512x32_c2_bm_bist`` macros and about 95,000 standard cells,
about three times the requirements' estimate of 32,000 (section 13).

Samples are written into the banks on ``clk_s``. On ``clk_bf`` each bank
serves its two channels in the four slots of a sample and fills a window of
``W`` samples for each of them. Sixteen interpolators form one line per slot,
and two adder trees sum the 16 results and their magnitudes. The sums of two
lines are handed to ``clk_h`` as one word, which the chain adds to the West
word. The delay generators, on the datapath ``clk_bf``, advance the 64 (channel, line)
delays once per sample from states that the host loads through the register
port for each transmit event.

Eight slices are abutted west to east with positions 0 to 7. Position 0 takes
the West sums as zero, and position 7 has ``CONTROL.LAST`` set, weights each
line by its coherence factor and drives the beam output to the back-end DSP.
Every slice passes the sums through in two ``clk_h`` cycles, so slice ``p``
forms output ``k`` when the write count reaches ``k + L + p`` and the chain
stays in step without any buffering between slices. The chip-level rules are
given in *Mures-RBF Integration Notes*.

2 Units and Clocks
==================

The units are listed below with the clock of each and the plan's estimate of
their size at a window depth of 4.

=======================================  =====  =============================  ===========================================  ========
Unit                                     Count  Clock                          Function                                     Estimate
=======================================  =====  =============================  ===========================================  ========
``rbf_capture``                          1      ``clk_s_free``, ``clk_s_cap``  sample register, receive control, writes     700
``rbf_sram_bank``                        8      ``clk_s_cap``, ``clk_bf_dp``   bank ports, read register at the pins        600
``rbf_delay_gen``, ``rbf_delay_engine``  1, 16  ``clk_bf_dp``                  64 running states, 16 update engines         16,000
``rbf_held_states``                      1      ``clk_h_free``, gated by word  64 held states of four fields                5,000
``rbf_lane``, ``rbf_window``             8, 16  ``clk_bf_dp``                  read sequencer, windows, age checks          5,000
``rbf_interp``                           16     ``clk_bf_dp``                  linear interpolation, one line per slot      8,000
``rbf_tree``                             1      ``clk_bf_dp``                  coherent and magnitude trees, handoff        3,500
``rbf_chain``                            1      ``clk_h_chain``                West plus local sums, East outputs           800
``rbf_weight``, ``rbf_ratio``            1, 1   ``clk_h_chain``, gated         coherence weight and beam of two lines       3,900
                                                ``clk_bf``
``rbf_regs``, ``rbf_cfg_port``           1, 1   ``clk_h_free``, ``clk_cfg``    registers, request/acknowledge port, bridge  1,200
``rbf_clock_hub`` and wrappers           1      all                            divider, test multiplexers, gates, resets    100
=======================================  =====  =============================  ===========================================  ========

The estimates sum to about 44,800 cells. The synthesised netlist of the
frozen RTL holds 94,868 logic cells, buffers and ties aside (run 2026-12-24
fifth place), and the planned size is corrected to that count, about
95,000 cells (section 13).

The hub derives six clock nets from ``clk_bf``, and ``clk_cfg`` is the seventh, as listed below.
``clk_bf``, ``clk_h`` and ``clk_s`` are timed together, with no false path or
clock group among them. ``clk_cfg`` is asynchronous to all three.

===============  ==================================  ============  ===========================================================
Net              Source                              Period (ns)   Registers
===============  ==================================  ============  ===========================================================
``clk_bf``       port, ungated                       8.474         slot counter, ``rst_bf`` capture, gate enables
``clk_bf_dp``    ``u_gate_bf``                       8.474         generators, lanes, windows, interpolators, trees, bank port B
``clk_h_free``   ``u_mux_h``, ungated                16.948        registers, bridge, phase, held-state word gates
``clk_h_chain``  ``u_gate_chain``                    16.948        chain and weighting
``clk_s_free``   ``u_mux_s``, ungated                33.896        receive control (open, write count, start, zero count)
``clk_s_cap``    ``u_gate_s``                        33.896        sample register, bank port A
``clk_cfg``      port                                40.0          register port
===============  ==================================  ============  ===========================================================

3 Clocking
==========

3.1 Clock Structure
-------------------

The ``clk_bf`` pin is at the middle of the north edge. A trunk on Metal4, at
double width and double spacing, carries it south to the clock hub at the die
centre (section 3.2). The hub holds these cells:

===================  ==================  ============================================================
Instance             Cell                Function
===================  ==================  ============================================================
``div_q[1:0]``       flip-flops          divide-by-2 (``clk_h``) and divide-by-4 (``clk_s``) counter
``u_mux_h``          ``sg13g2_mux2_2``   ``clk_h`` root, ``clk_bf`` in test mode
``u_mux_s``          ``sg13g2_mux2_2``   ``clk_s`` root, ``clk_bf`` in test mode
``u_gate_bf``        ``sg13g2_slgcp_1``  ``clk_bf_dp`` root gate
``u_gate_chain``     ``sg13g2_slgcp_1``  ``clk_h_chain`` root gate
``u_gate_s``         ``sg13g2_slgcp_1``  ``clk_s_cap`` root gate
``u_clk_s_buffer``   ``sg13g2_buf_8``    drives ``clk_s_o`` from the ungated ``clk_s`` root
===================  ==================  ============================================================

The divider flops are clocked from the trunk end, about 1.4 ns ahead of the
``clk_bf`` leaves (section 3.3). The divided leaves are then only a flop and a
multiplexer later than the ``clk_bf`` leaves, which keeps them inside the
0.8 ns limit between the two. Balanced with the leaves instead, the divider
flops would put the divided leaves about 2.1 ns behind the ``clk_bf`` leaves
and at about 3.7 ns from the pin, outside both that limit and the 3.0 ns
insertion target. The divider flops therefore form a clock-generation
group, which the ``clk_bf`` skew figure leaves out for that reason. Their
outputs are clocks only, and no leaf register takes data from them.
``rst_bf_n`` never reaches them directly. The stop condition that holds them
comes from ordinary ``clk_bf`` leaves (the ``rst_bf`` capture register, its
age count and the slot counter), and these paths from a late leaf to an early
flop lose about 1.4 ns of their 8.22 ns setup budget and gain the same in hold
margin.

In test mode (``test_mode_i`` high) the test multiplexers put ``clk_bf`` on
both divided roots, so every scan flop shifts on ``clk_bf``. The divider holds
its state while ``clk_bf`` is stopped, and the gates only gate, so after any
stop the divided clocks resume in their original phase.

Besides the three root gates, each held-state word has a gate of its own. Every enable
comes from a register or a port, as listed below, and is timed by the
clock-gating check of its gate. ``scan_en_i`` drives the ``SCE`` pin of every
gate and holds it open while the chains shift.

=================  =================  ======================================================================
Gate               Clock              Open while
=================  =================  ======================================================================
``u_gate_bf``      ``clk_bf``         a receive is open, for eight ``clk_bf`` edges after it closes, or
                                      ``rst_bf`` or the ``clk_h`` domain reset is high
``u_gate_chain``   ``clk_h``          a receive is open, ``w_valid_i`` is high, the chain holds a valid word,
                                      or the ``clk_h`` domain is in reset
``u_gate_s``       ``clk_s``          a receive is open, or ``s_start_i`` is high
word gates (256)   ``clk_h_free``     the word is written
=================  =================  ======================================================================

A receive stays open until ``L + p + 8`` consecutive samples are invalid
(*Mures-RBF Interface*, section 4.1), which covers the formation of its last
output. The eight ``clk_bf`` edges after it closes let the tree hand a zero
local sum to the chain before its clock stops. The domain resets open their
gates so that they can clear the gated registers.

Below the hub, ``clk_bf_dp`` branches as an H-tree to the four lane channels
(section 8), east-west on Metal5 and north-south on Metal4, after the
symmetric H-tree of *Design and Modeling of Optical Clock Distribution
Networks in Integrated Systems*, section 3.3.3. Each clock
net gets its own leaf tree in the regions that it serves. The slot counter
``slot[1:0]`` runs on the ungated ``clk_bf``. It is set by the same stop
condition as the divider and released with it, and the phase bit ``h_second``
is taken from it at every edge of the ungated ``clk_h``. Closing a root gate
for any number of cycles therefore never shifts the slot schedule.

The hub keeps one slot counter for its stop condition and one for the
generators. Every lane, the tree, the chain and the weighting keep their own
counter with the same stop condition, and the chain and the weighting their
own ``h_second``, so that no slot or phase register drives loads across the
die. Each region's copy of the counter and of the ``rst_bf`` capture is one
instance of a small shared block (``rbf_region_clock``), and the weighting
keeps its own register for the divider's line select. These copies carry a
keep attribute, because synthesis would otherwise merge the equal registers
into one. Registers that load once per sample (the
lane's delay copy, schedule, plan and fetch stages, each window entry, the
tree's handoff words and the weighting's divider) sit behind local clock
gates in place of an enable multiplexer on every bit.

The weighting shares one divider and one multiplier between the two lines of
a word on a gated ``clk_bf``. The lower line enters between two ``clk_h``
edges and the upper line at the next ``clk_h`` edge, while the East register
still holds the word, and both cross back to ``clk_h`` from a register that
loads between ``clk_h`` edges. The beam word keeps its ``clk_h`` cycle.

``clk_s_o`` is driven from the ungated ``clk_s`` root through
``u_clk_s_buffer``, so the link receivers keep their clock while the slice
idles. The South inputs are timed against ``clk_s_o`` at its pin (section 6),
so the difference between that pin and the ``clk_s_cap`` leaves enters the
South budget for setup and for hold.

3.2 Trunk Sizing
----------------

The trunk is sized by the RC repeater-insertion method of *Design and
Modeling of Optical Clock Distribution Networks in Integrated Systems*,
section 4.5.2. The line of length ``l`` has resistance ``R_int`` and
capacitance ``C_int``, and ``K`` repeaters of ``h`` times the minimum size
divide it into ``K`` sections. With ``R_o`` and ``C_o`` the output resistance
and input capacitance of the minimum-size repeater, the delay is::

    T = 0.377 R_int C_int / K + 0.693 (R_o C_int / h + R_int C_o h + K R_o C_o)     (4.50)

and setting its derivatives in ``K`` and ``h`` to zero gives::

    K_opt = sqrt( 0.377 R_int C_int / (0.693 R_o C_o) )                              (4.51)
    h_opt = sqrt( R_o C_int / (R_int C_o) )                                          (4.52)

The wire figures are taken from the kit at double width (0.40 um) and are
listed below. Resistance per length halves at double width. Capacitance is
the per-length figure of the flow's layer RC table plus the plate term of the
extra 0.20 um from the technology LEF. Coupling at double spacing is left at
its minimum-spacing value, which overstates it.

===============================  =========  ===========  ===========
Source                           Layer      r (ohm/um)   c (fF/um)
===============================  =========  ===========  ===========
flow layer RC table              Metal4     0.316        0.168
flow layer RC table              Metal5     0.342        0.087
technology LEF, ground only      Metal4     0.258        0.094
technology LEF, ground only      Metal5     0.258        0.090
===============================  =========  ===========  ===========

The trunk runs north-south, so it lies on Metal4, and the Metal4 row of the
flow's table (the largest ``r c``) is used: ``r = 0.316 ohm/um`` and
``c = 0.168 fF/um``.

The kit has no separate clock buffer, and the clock tree is built from the
``sg13g2_buf`` cells. Their figures from the typical (1.20 V, 25 C) and slow
(1.08 V, 125 C) Liberty are listed below. ``R`` is the slope of the cell delay
against load divided by 0.693, at an input transition of 0.097 ns, and the
intrinsic delay is the delay extrapolated to zero load.

=================  ===========  ===========  ===========  ===========  ===========  ===========
Cell               Cin typ      Cin slow     R typ        R slow       Intrinsic    Intrinsic
                   (fF)         (fF)         (kohm)       (kohm)       typ (ps)     slow (ps)
=================  ===========  ===========  ===========  ===========  ===========  ===========
``sg13g2_buf_1``   2.26         2.12         3.62         5.83         87           119
``sg13g2_buf_2``   2.62         2.45         1.82         2.92         104          140
``sg13g2_buf_4``   3.70         3.46         0.91         1.46         118          160
``sg13g2_buf_8``   8.57         8.00         0.46         0.73         108          146
``sg13g2_buf_16``  17.05        15.92        0.23         0.37         109          146
=================  ===========  ===========  ===========  ===========  ===========  ===========

The trunk runs from the pin at the middle of the north edge to the hub at the
die centre, which is half the core height plus the 7.56 um die margin. With
the planned core height of about 1,570 um (section 8), that is about 793 um,
and ``l = 0.80 mm`` is assumed. Then ``R_int = 253 ohm``, ``C_int = 135 fF``
and ``R_int C_int = 34.0 ps``. With ``sg13g2_buf_1`` as the minimum-size
repeater, the method gives the following results.

===========================================  =======  =======
Quantity                                     Typical  Slow
===========================================  =======  =======
``R_o C_o``                                  8.2 ps   12.4 ps
``K_opt`` (4.51)                             1.50     1.22
``h_opt`` (4.52)                             29       38
delay (4.50), ``K = 1``, ``h = 16``          45.9 ps  61.3 ps
delay (4.50), ``K = 2``, ``h = 16``          45.2 ps  63.4 ps
Liberty delay, ``K = 1``, ``sg13g2_buf_16``  0.16 ns  0.21 ns
Liberty delay, ``K = 2``, ``sg13g2_buf_16``  0.26 ns  0.35 ns
===========================================  =======  =======

``K_opt`` lies between one and two sections. The ideal model of (4.50)
charges each repeater only ``R_o C_o``, so it finds the two choices within
2 ps of each other. The ``sg13g2`` buffers are two-stage cells with an
intrinsic delay of about 0.15 ns at the slow corner, and with that delay
counted a second section costs 0.10 ns at the typical corner and 0.14 ns at
the slow corner. A second repeater pays off only on a trunk longer than about
3.3 mm (typical) or 3.8 mm (slow), which is more than twice the die height.
Fewer buffers also mean less skew from buffer variation and less clock power,
as section 3.3.2 of the same work notes. ``h_opt`` is above the largest cell,
and ``sg13g2_buf_16`` is within 12 ps of the optimum at the slow corner.
The Liberty delays above include a hub load of 40 fF at the trunk end (two
divider flops, two multiplexer inputs, ``u_gate_bf`` and the first buffer of
the ungated ``clk_bf`` tree).

The trunk therefore has one repeater, an ``sg13g2_buf_16`` at the ``clk_bf``
pin, driving one section of about 0.80 mm to the hub, with no repeater along
the line. The buffer also keeps the chip's clock net to one cell input
(15.9 fF) whatever the trunk load. Its delay, wire included, is 0.21 ns at the
slow corner, and the transition at the hub is about 0.09 ns. If the first
synthesis changes the core height, the trunk keeps this form for any length
up to the 3.3 mm above.

3.3 Insertion Delay
-------------------

The insertion delays below are estimates at the slow corner from the Liberty
figures of section 3.2, made before the clock tree is built. The branches to
the regions are taken as two ``sg13g2_buf_16`` stages, and each leaf tree as
three buffer levels of about 0.23 ns for about 1,000 sinks. The clock-tree run
measures the real figures with the project's skew script.

========================================  ==================  ======================
Stage                                     ``clk_bf`` leaves   divided leaves (ns)
                                          (ns)
========================================  ==================  ======================
pin buffer and trunk                      0.21                0.21
divider flop, clock to output                                 0.43
test multiplexer                                              0.30
root gate                                 0.26                0.26
branches to the regions                   0.41                0.41
leaf tree                                 0.70                0.70
total                                     1.58                2.31
with the 5% late derate                   1.66                2.43
target                                    2.70                3.00
========================================  ==================  ======================

The divided leaves trail the ``clk_bf`` leaves by the divider flop and the
multiplexer, about 0.73 ns, inside the 0.8 ns limit between leaves that
exchange data. The clock-tree run balances the two, and it may lengthen the
``clk_bf`` branches to do so within their 2.7 ns target. Hold on the
crossings from ``clk_bf`` to the divided clocks is then repaired on the
coincident edge at the slow and fast corners.

3.4 Generator Clock
-------------------

The requirements' clock list places the delay generators on ``clk_h``. They
run instead on the datapath clock ``clk_bf_dp``, as 16 engines, one for each
channel. Each engine keeps the four lines of its channel in a ring of four
states and steps one line in each slot. This is a departure from the
requirements, taken for size. At two states in each ``clk_h`` cycle the same
update needs 32 engines, which would cost about 35,000 cells on a design that
is already about three times the requirements' estimate (section 13). The
first synthesis had the generators on ``clk_h`` and counted 71,730 logic cells
in them alone (run 2026-12-23 first place).

Every crossing between the divided clocks and ``clk_bf`` that the
requirements name as a risk is still present, and every register path across
it is timed with one ``clk_bf`` period for setup and hold on the coincident
edge at both corners (section 7.2). The held states now cross from ``clk_h``
into the engines at the start of a receive, in place of the fractions. The
sums still return from the trees to ``clk_h``, and the banks are still written
on ``clk_s`` and read on ``clk_bf``, with the read schedule crossing from
``clk_s`` to the lanes. The generators keep the ``clk_h`` domain reset, which
also opens the datapath gate (section 3.1).

4 Resets
========

Each clock domain has its own reset. Their behaviour and minimum lengths are
given in *Mures-RBF Interface*, section 5. The implementation of each is
listed below.

=============  ================================================  =====================================
Reset          Implementation                                    Clears
=============  ================================================  =====================================
``rst_bf_n``   timed as a synchronous input and captured as      ``clk_bf`` datapath, ``clk_h`` valids
               ``rst_bf`` by a ``clk_bf`` leaf register in each  and the open receive, then stops
               region and in the hub, which stops the divider    ``clk_h`` and ``clk_s`` low
               after at least four more edges
``rst_h_n``    ``u_rst_h_sync``, a request flop set at the fall  generators, chain, weighting,
               and two flops on ``clk_h``                        registers, not the bridge's
                                                                 handshake
``rst_s_n``    ``u_rst_s_sync``, the same on ``clk_s``           capture and the open receive
``rst_cfg_n``  ``u_rst_cfg_sync``, asserted at once and          register port
               released on the second ``clk_cfg`` edge
=============  ================================================  =====================================

``rst_h_n`` and ``rst_s_n`` set their request flop at once, even while their
clock is stopped, and act on the domain's own edges. A reset that comes and
goes while ``rst_bf_n`` holds the divided clocks is therefore not lost, and it
puts the domain in reset at the third and fourth edges after the clocks start.
``rst_bf`` is also used as a synchronous clear in the ``clk_h`` chain and
weighting valids and in the ``clk_s`` receive control. The divider runs for at
least four ``clk_bf`` edges after ``rst_bf`` rises, so those clears act before
the divided clocks stop. A power-up state can stop the divider at once, so
``rbf_stop_clear`` also clears the same registers, with the East and beam
words, asynchronously from the ``clk_bf`` edge after the stop until ``rst_bf``
falls, one ``clk_bf`` period before the first divided edge. In test mode every synchroniser is bypassed, so that
the tester controls each domain reset directly.

5 Memories
==========

5.1 Bank Word
-------------

Bank ``b`` holds channels ``2b`` and ``2b+1``. Each word holds one sample time,
laid out as below.

=======  ================================================
Bits     Content
=======  ================================================
13:0     sample of channel ``2b``, two's complement
15:14    masked on write, never read
29:16    sample of channel ``2b+1``, two's complement
31:30    masked on write, never read
=======  ================================================

Port A writes on ``clk_s_cap`` and port B reads on ``clk_bf_dp``. ``A_DLY``
and ``B_DLY`` are tied high, and the BIST inputs are tied inactive. The read
data is registered against the macro pins. While a receive is open, port A
writes one word in every ``clk_s`` cycle, with zeros for a sample time in
which ``s_valid_i`` is low (*Mures-RBF Interface*, section 4.1). The address is
the low nine bits of the full-width sample count.

5.2 Slot Schedule
-----------------

The four ``clk_bf`` cycles of a sample are slots 0 to 3, and slot 0 starts at
the ``clk_s`` edge. Port B of each bank is shared between its channels as
follows.

======  ==================  ===============================================
Slot    Channel             Line presented to the interpolator
======  ==================  ===============================================
0       ``2b``              line 0
1       ``2b``              line 1
2       ``2b+1``            line 2
3       ``2b+1``            line 3
======  ==================  ===============================================

No two requests meet on one bank. The top of the window ``t(k)`` grows by at
most two from one output to the next, so two fetches per channel per sample
are enough. The second slot of a channel is spare in steady state, and it
fills the window after ``s_start_i`` and after a jump. A slot without a fetch
keeps ``B_MEN`` low. The fetches for output ``k`` are made in the cycle with
write count ``F(k) - 2``, their data enters the window at the slot-0 edge
``S_F(k)``, and in the cycle with write count ``F(k)`` line ``j`` is presented
to the interpolators in slot ``j``.

5.3 Invariants
--------------

The read sequencer keeps these invariants. The outcome of each violation,
with its status flag, is given in *Mures-RBF Interface*, section 4.3.

- Every line's ``n`` and ``n+1`` lie in the channel's window of ``W``
  samples.
- Every fetch lies at least two and at most 511 samples behind the write
  count, checked on full-width counts, so a fetch ahead of the writes or
  older than the bank holds is caught. A good fetch therefore never
  addresses the word that port A writes in the same ``clk_s`` cycle.
- A fetch of an index below zero reads as zero and never reaches the
  previous receive's samples.
- A window is complete before slot 0 of the sample that uses it, and the
  generators run at least two samples ahead of the fetches (section 11).

6 Port Budgets, Drivers and Loads
=================================

6.1 Budgets
-----------

The port budgets for ``func`` mode are listed below. Each counts from the
mean clock arrival at the registers, except the South inputs, which count from
``clk_s_o`` at its pin. The internal budget is the clock period less the
external delay and the setup uncertainty (0.25 ns, 1.0 ns on ``clk_cfg``).

=====  ==========================================  ===  ===============  ========  ========  ===========
Side   Ports                                       Dir  Reference        Max (ns)  Min (ns)  Inside (ns)
=====  ==========================================  ===  ===============  ========  ========  ===========
South  ``s_data_i``, ``s_valid_i``, ``s_start_i``  in   ``clk_s_o`` pin  15.0      0.0       18.65
West   ``w_sum_i``, ``w_valid_i``, ``w_phase_i``   in   ``clk_h``        6.8       0.0       9.90
East   ``e_sum_o``, ``e_valid_o``, ``e_phase_o``   out  ``clk_h``        6.8       0.0       9.90
East   ``b_data_o``, ``b_valid_o``, ``b_phase_o``  out  ``clk_h``        8.5       0.0       8.20
North  ``cfg_*_i``                                 in   ``clk_cfg``      20.0      0.0       19.0
North  ``cfg_*_o``                                 out  ``clk_cfg``      20.0      0.0       19.0
North  ``rst_bf_n``                                in   ``clk_bf``       4.0       0.0       4.22
=====  ==========================================  ===  ===============  ========  ========  ===========

``rst_h_n``, ``rst_s_n`` and ``rst_cfg_n`` are asynchronous, and their path
to the synchroniser is bounded at 8.0 ns. ``test_mode_i`` is static. In
``shift`` mode (50 ns) ``scan_in_i`` and ``scan_en_i`` have an input delay of
10.0 ns and ``scan_out_o`` an output delay of 10.0 ns on ``clk_bf``, and the
functional ports keep their values on ``clk_bf``. In ``func`` mode each
``scan_in_i`` bit reaches only the scan pin of its chain head and has an input
delay of 2.0 ns on the clock of that head, as from an on-chip neighbour.

6.2 West and East Paths
-----------------------

Each slice keeps its internal West and East paths within 6.55 ns, although the
port budget allows 9.90 ns, so that two abutted slices close in one ``clk_h``
period. The East path runs from the clock pin of the launching register to
the East pin, and the West path from the West pin to the capturing register,
setup included. The pair from one slice into the next must fit this
arithmetic:

=================================================  ==========
Item                                               ns
=================================================  ==========
``clk_h`` period                                   16.948
less setup uncertainty                             -0.250
less ``clk_h`` insertion delay of the launching     -3.000
slice, with no credit for the capturing one
less skew within the domain                        -0.600
left for East path and West path together          13.098
each, halved                                       6.549
=================================================  ==========

The limit is 6.55 ns on each side. The insertion delay is counted in full
because the launching register's clock arrives up to 3.0 ns after the
``clk_bf`` pin, while no credit is taken for the capturing slice's own
insertion delay, which covers a difference in ``clk_bf`` arrival between
neighbours. The skew term covers a launching register that is late against
the capturing one. The neighbour's 6.55 ns East path also fits the 6.8 ns
external delay assumed at the West port, with 0.25 ns left for the abutment.
The project's port-path script checks both limits on the routed block at the
slow corner.

6.3 Drivers and Loads
---------------------

The drivers and loads assumed at the ports are listed below. They apply in
every mode and corner.

=====================================================  ===========================================
Ports                                                  Driver or load
=====================================================  ===========================================
every input, ``clk_bf`` and ``clk_cfg`` included       driven by ``sg13g2_buf_4``
``e_*``, ``cfg_*_o``, ``scan_out_o``                   10 fF
``b_*``, ``clk_s_o``                                   20 fF
=====================================================  ===========================================

7 Timing Budgets
================

7.1 Paths
---------

The budgets are at the slow corner (1.08 V, 125 C) with 5% derates, 0.25 ns
setup uncertainty (1.0 ns on ``clk_cfg``) and 0.05 ns hold uncertainty. The
paths within one clock and at the ports are listed below.

============================================  ===========  =========================================================
Path                                          Budget (ns)  Derivation and placement
============================================  ===========  =========================================================
bank read, ``B_CLK`` to read register         8.22         8.474 - 0.25. The slow access of 6.56 to 6.70 ns with
                                                           5% derate and the scan flop's setup leave about
                                                           0.95 ns for wire and skew, so the read registers sit
                                                           against the pins.
``clk_bf`` register to register               8.22         8.474 - 0.25, pipelined to about 6.5 ns of logic
sample register to bank port A                33.65        33.896 - 0.25
West input to chain register                  9.90         16.948 - 6.8 - 0.25, design limit 6.55 (section 6.2)
chain register to East output                 9.90         16.948 - 6.8 - 0.25, design limit 6.55 (section 6.2)
weighting to beam output                      8.20         16.948 - 8.5 - 0.25, registers near the east edge
South input to sample register                18.65        33.896 - 15.0 - 0.25
register port                                 19.0         40.0 - 20.0 - 1.0
``rst_bf_n`` to its capture registers         4.22         8.474 - 4.0 - 0.25
============================================  ===========  =========================================================

7.2 Clock Crossings
-------------------

Every crossing among ``clk_bf``, ``clk_h`` and ``clk_s`` is timed from each
launch edge to the next edge of the receiving clock, with no exception. Into
or out of ``clk_bf`` the nearest pair of edges is one ``clk_bf`` period apart,
which leaves 8.474 - 0.25 = 8.22 ns, and between ``clk_h`` and ``clk_s`` it
is one ``clk_h`` period, which leaves 16.948 - 0.25 = 16.70 ns. Hold is met on
the coincident edge at the slow and fast corners, and the clock tree keeps the
leaves on the two sides of each crossing within 0.8 ns of each other. Most
crossings carry a held word, which the sending side changes only at edges
where the receiving side does not sample it, or only through a register
transfer. Static timing does not rely on this and checks every edge pair.

The crossings of the ``func`` mode are listed below.

===========  ===========  ===========================================  ================================================  ============
From         To           What crosses                                 How                                               Budget (ns)
===========  ===========  ===========================================  ================================================  ============
``clk_h``    ``clk_bf``   held states, 5,376 bits (64 states of 84),   held word, changed only by a register transfer;   8.22
                          into the engines at the copy                 the engines take it at the first ``clk_h`` edge
                                                                       after ``S_0``
``clk_s``    ``clk_bf``   receive start into the engines' copy flags   held level, high for the ``clk_s`` cycle after    8.22
                          and the tree's drop of old outputs           ``S_0``, taken by the engines at the edge that
                                                                       ends slot 0
``clk_bf``   ``clk_h``    slope flags, 16 bits, into ``SLOPE_CH``      held word, changed only at the ``clk_bf`` edges   8.22
                                                                       between ``clk_h`` edges
``clk_bf``   ``clk_h``    tree handoff, 88 bits, into the chain        held word, loaded between ``clk_h`` edges         8.22
``clk_h``    ``clk_bf``   East word into the weighting divider         the lower line is taken between ``clk_h`` edges,  8.22
                                                                       the upper line at the next ``clk_h`` edge while
                                                                       the East register still holds the word
``clk_bf``   ``clk_h``    beam word, 48 bits, into the beam register   held word, loaded between ``clk_h`` edges         8.22
``clk_h``    ``clk_bf``   East valid, ``LAST`` and the weighting       levels on ``clk_h``                               8.22
                          valids into the divider's gate enables
``clk_bf``   ``clk_h``    phase, into ``h_second``, ``e_phase_o`` and  held level, changed only between ``clk_h``        8.22
                          ``b_phase_o``                                edges
``clk_bf``   ``clk_h``    ``AHEAD``, ``STALE`` and ``SPAN`` flags      sticky levels, read through a register transfer   8.22
                          into the ``STATUS`` read
``clk_h``    ``clk_bf``   ``APERTURE`` into the lanes, ``LATENCY``     register levels, changed only by a transfer       8.22
                          and ``POSITION`` into the generators,
                          ``STATUS`` clears into the tree
``clk_s``    ``clk_bf``   read schedule from the write count (fill,    held word, loaded at the ``clk_s`` edge and used  8.22
                          step, fill part, compute index, lag base)    by the lanes one slot later, with no multicycle
                          into the lanes                               exception
``clk_s``    ``clk_bf``   receive open and forming into the            levels on ``clk_s``                               8.22
                          generators and the tree, front activity
                          into the enable of ``u_gate_bf``
``clk_s``    ``clk_bf``   samples, through the bank array (port A on   a good fetch lies at least two samples behind     no path
                          ``clk_s_cap``, port B on ``clk_bf_dp``)      the write count (*Mures-RBF Interface*,
                                                                       section 4.3), so port B never reads the word
                                                                       that port A writes
``clk_s``    ``clk_h``    formation valid and receive start into the   levels on ``clk_s``                               16.70
                          chain valids, receive open into the enable
                          of ``u_gate_chain``
``clk_h``    ``clk_s``    ``LATENCY`` and ``POSITION`` into the        register levels, changed only by a transfer       16.70
                          receive control
``clk_cfg``  ``clk_h``    request                                      four-phase level handshake, two-flop              8.0 max,
                                                                       synchroniser (``rbf_sync``)                       no hold
``clk_cfg``  ``clk_h``    transfer fields, 41 bits (write, address,    held word on ``clk_cfg`` from the request to the  8.0 max,
                          write data)                                  acknowledge, taken on ``clk_h`` only once it has  no hold
                                                                       settled, at the edge at which the synchronised
                                                                       request rises
``clk_h``    ``clk_cfg``  acknowledge, blocked and pending level       two-flop synchronisers, set by ``rst_cfg_n`` so   8.0 max,
                                                                       that the port waits for the true level. The       no hold
                                                                       pending level is the second request stage
``clk_cfg``  ``clk_h``    ``clk_cfg`` reset into the first request     asynchronous clear, released while the request    8.0 max,
                          stage                                        is low                                            no hold
``clk_h``    ``clk_cfg``  read word, 32 bits                           held word on ``clk_h``, loaded into               8.0 max,
                                                                       ``cfg_rdata_o`` by the synchronised acknowledge   no hold
``clk_bf``   ``clk_h``,   ``rst_bf`` into the ``clk_h`` valids, the    synchronous clear. The divider runs four more     8.22
             ``clk_s``    bridge's blocked level and the receive       ``clk_bf`` edges, so the clears act before the
                          control, and the stop clear                  divided clocks stop. The stop clear acts on
                                                                       reset pins, with recovery and removal timed
``clk_h``    ``clk_bf``   ``clk_h`` domain reset into the generators,  synchronous clear, level on ``clk_h``             8.22
                          the ``STATUS`` flags of the tree and the
                          enable of ``u_gate_bf``
port         ``clk_bf``   ``rst_bf_n`` into the capture register of    synchronous input, a ``clk_bf`` leaf register     4.22
                          each region                                  in every region
port         ``clk_h``,   ``rst_h_n``, ``rst_s_n`` into their request  request flop set at once, passed to the domain    8.0 max,
             ``clk_s``    flops                                        through two flops on its own clock                no hold
port         ``clk_cfg``  ``rst_cfg_n`` into ``u_rst_cfg_sync``        asynchronous assertion, released on the second    8.0 max,
                                                                       ``clk_cfg`` edge                                  no hold
===========  ===========  ===========================================  ================================================  ============

In ``shift`` mode the test multiplexers put ``clk_bf`` on both divided roots,
so the crossings among the three clocks become ``clk_bf`` paths at 50 ns. The
register port still crosses between ``clk_cfg`` and ``clk_bf`` with the bound
of 8.0 ns, and the domain resets reach their whole reset trees through the
bypass of their synchronisers within 20.0 ns.

7.3 Exceptions
--------------

The exceptions of both modes are listed below, each with its reason.

=====================================================  ============================  ===============================================
Paths                                                  Exception                     Reason
=====================================================  ============================  ===============================================
``rst_h_n``, ``rst_s_n``, ``rst_cfg_n`` to their       max delay 8.0 ns, no hold     asynchronous ports that reach only their
synchronisers, ``func``                                                              synchronisers
``rst_h_n``, ``rst_s_n``, ``rst_cfg_n``, ``shift``     max delay 20.0 ns, no hold    the tester changes the port at the start of a
                                                                                     50 ns cycle and clocks at mid-cycle, and the
                                                                                     bound keeps 5 ns of the 25 ns
``clk_cfg`` to and from ``clk_bf``, ``clk_h``,         max delay 8.0 ns, no hold     level handshake through two-flop synchronisers,
``clk_s``, clock gate enables included                                               data held until acknowledged
``clk_cfg`` reset to the first request stage's reset   max delay 8.0 ns, no hold     the request is cleared by the same reset, so the
pin, ``func``                                                                        release cannot change the stage
``scan_out_o`` in ``func``                             false path                    nothing samples the scan outputs outside test
=====================================================  ============================  ===============================================

8 Floorplan
===========

8.1 Outline
-----------

The outline is a rectangle with an aspect ratio of 1.6, long side east-west,
sized at a utilization of 52% with the SRAMs counted. The core area and sides
follow from the cell area ``A_cells`` and the bank area ``A_banks``::

    A_core = (A_cells + A_banks) / 0.52
    height = sqrt(A_core / 1.6), rounded to whole rows of 3.78 um
    width  = 1.6 height, rounded to whole sites of 0.48 um

Each bank is 685.49 by 219.77 um, so ``A_banks = 8 x 0.1507 = 1.205 mm2``.
The netlist of the frozen RTL, with the mapper's buffers removed and each tie
cell counted once for each load, gives ``A_cells = 1.866 mm2`` and
``A_core = 5.906 mm2``. The height comes to 508 rows and the width to 6401
sites. A margin of 12.0 um east and west and 7.56 um north and south keeps
the die at the same aspect.

The outline is then fixed in the flow as the figures below, so that a small
change of the RTL does not move the die by a row. The utilization follows
from the netlist, and the floorplan check holds it within one point of 52%.

========================  ==================  ===================
Quantity                  Core                Die
========================  ==================  ===================
width                     3,072.48 um         3,096.48 um
height                    1,920.24 um         1,935.36 um
area                      5.900 mm2           5.993 mm2
========================  ==================  ===================

The die area meets the specification's limit of at most 6,000,000 um2. The
frozen netlist fills the core to 52.05%.

8.2 Bank Columns
----------------

The banks stand in two columns of four, flush with the west and east core
edges. Each macro has its Metal2 pins on one long edge, the bottom edge in
``R0``, and only ``R0`` and ``MX`` are used. Banks 0 to 3 fill the west column
and 4 to 7 the east column, from north to south, as listed below.

=======  ============  ===========  ================  ======================
Slot     West column   East column  Orientation       Pins face
=======  ============  ===========  ================  ======================
north    bank 0        bank 4       ``R0``            south, upper lane
                                                      channel
second   bank 1        bank 5       ``MX``            north, upper lane
                                                      channel
third    bank 2        bank 6       ``R0``            south, lower lane
                                                      channel
south    bank 3        bank 7       ``MX``            north, lower lane
                                                      channel
=======  ============  ===========  ================  ======================

Between the second and third banks of each column lies the corridor,
150 um high, on the die's centre line. The lane channels take the rest of the
column height, 445.58 um each. A lane channel must keep at least 160 um for
two halos, two pin bands and the read registers, and the flow stops with an
error below that.

8.3 Regions
-----------

The regions and their contents are listed below.

=============================  ===================================================  ===============================
Region                         Contents                                             Clocks
=============================  ===================================================  ===============================
lane channels, four            read registers against the pins, read sequencer,     ``clk_bf_dp``
                               windows, interpolators and the first two tree
                               levels for the four channels of the two facing
                               banks
centre band, north             generators and held states, split west and east to   ``clk_bf_dp``, ``clk_h_free``, 
                               face the channels that they feed, register port      ``clk_cfg``
                               under the North pins
corridor                       last tree levels, chain adders, weighting east of    ``clk_bf_dp``, ``clk_h_chain``,
                               them, clock hub at the die centre                    ``clk_bf``
centre band, south             sample register and receive control above the        ``clk_s_cap``, ``clk_s_free``
                               South pins
=============================  ===================================================  ===============================

The centre band is the core width less the two columns, 1,701.50 um. Each
macro keeps a halo of 20 um. A soft placement blockage of 20 um beyond the
halo runs along each pin edge, where the bank's signal pins fan out.

8.4 Pins
--------

The pins are placed by side as listed below. The pin order of each side is
kept in one table in the flow, which also writes the placed positions.

=======  =====  ==========  ===========  ===================================================================
Side     Pins   Layer       Pitch (um)   Ports and placement
=======  =====  ==========  ===========  ===================================================================
North    123    Metal2      4.80         ``clk_bf`` on the die's centre line, with ``clk_cfg``, the resets,
                                         the register port, ``test_mode_i``, ``scan_en_i``, ``scan_in_i``
                                         and ``scan_out_o`` along the centre band
South    227    Metal2      4.32         ``s_data_i`` (channels 0 to 7 west, 8 to 15 east), with
                                         ``s_valid_i``, ``s_start_i`` and ``clk_s_o`` in the middle
West     90     Metal3      0.84         ``w_sum_i``, ``w_valid_i`` and ``w_phase_i``, centred on the
                                         corridor
East     140    Metal3      0.84         ``e_sum_o``, ``e_valid_o`` and ``e_phase_o`` level with their
                                         West counterparts, ``b_*`` of the lower line below them and of
                                         the upper line above
=======  =====  ==========  ===========  ===================================================================

West and East use the same 140 slots at the same pitch and centre, so
``e_sum_o[i]`` lies level with ``w_sum_i[i]`` and abutted slices connect
straight across. The 140 slots take about 118 um of the 150 um corridor.

9 Power Grid
============

Metal1 rails follow the rows and are joined to horizontal Metal5 straps and
vertical TopMetal1 straps. The TopMetal1 straps are the block's supply pins,
and TopMetal2 is left to the chip. Each bank blocks Metal1 to Metal4 and
brings its supplies out as full-height Metal4 stripes (41 ``VDD!``, 41
``VSS!`` and 33 ``VDDARRAY!``). Denser Metal5 straps cross every bank and drop
vias onto those stripes. ``VDDARRAY!`` is joined to ``VDD``. The straps are
listed below.

==================  ===========  ==========  ==========  ===========
Layer               Direction    Width (um)  Pitch (um)  Offset (um)
==================  ===========  ==========  ==========  ===========
Metal1 rails        east-west    0.44        3.78        0.00
Metal5, cell area   east-west    2.20        50.40       12.60
Metal5, over banks  east-west    2.20        20.00       5.00
TopMetal1           north-south  2.20        75.60       13.60
==================  ===========  ==========  ==========  ===========

The static drop limit is 2% of the supply on each rail, ``VDD`` and ``VSS``
measured apart. In a hierarchy the limit is shared between the levels,
because their drops add. The 2% here is the block's share, measured from its
TopMetal1 pins, and the chip must budget its own drop to those pins on top of
it. The static IR run at sign-off confirms the strap sizes.

10 Scan and Test
================

Every flop except the SRAM contents is scanned, in 16 chains on
``scan_in_i[15:0]`` and ``scan_out_o[15:0]``. No chain crosses between the
``clk_bf``, ``clk_h``, ``clk_s`` and ``clk_cfg`` groups, so no lockup latch is
needed, and no chain ends on a synchroniser's first stage, so no port is
driven from a flop that samples an asynchronous input. Chains are balanced
within each group.

The split of the fifth placement (run 2026-12-24 fifth place) is listed
below. The flow sets it from the flop count of each group after scan
insertion, so it follows the RTL.

==============  ===========================================  ===========  ========  ================
Group           Content                                      Flops        Chains    Flops per chain
==============  ===========================================  ===========  ========  ================
``clk_bf``      generators, lanes, windows, interpolators,   13,999       10        1,399 to 1,400
                trees, weighting divider, hub
``clk_h``       held states, chain, weighting, registers     5,821        4         1,453 to 1,456
``clk_s``       sample register, receive control             287          1         287
``clk_cfg``     register port side                           75           1         75
==============  ===========================================  ===========  ========  ================

In test mode (``test_mode_i`` high) the test multiplexers put ``clk_bf`` on
the divided roots, ``scan_en_i`` holds every clock gate open while the chains
shift, and the reset synchronisers are bypassed so that the tester controls
every domain reset. Shift and capture run at 20 MHz (50 ns) on ``clk_bf`` and
``clk_cfg``, and a chain of 1,456 flops loads in about 73 us. The ``shift``
SDC holds ``test_mode_i`` high and leaves ``scan_en_i`` free, so that shift and
capture paths are both timed. The two clocks shift in step, and a capture
cycle pulses only one of them, because hold between ``clk_cfg`` and ``clk_bf``
registers is not timed in shift mode.

11 Receive Latency Limits
=========================

The limits of *Mures-RBF Interface*, section 4.7, follow from the fetch rule of
section 4.3 there. A fetch of index ``i`` in the cycle with write count ``w``
is good when ``2 <= w - i <= 511``.

For output ``k >= 1`` the fetches are made at ``w = F(k) - 2`` and reach up to
index ``t(k)``. The newest is good when ``F(k) - 2 - t(k) >= 2``, which is
``t(k) <= F(k) - 4``. For output 0 the fill fetches start at
``w = F(0) - 1 - FILL``. Requiring even the first fill cycle to find ``t(0)``
written gives ``t(0) <= F(0) - 3 - FILL``, which holds whatever order the fill
takes. The oldest fetch of output ``k`` is index ``b(k)`` at a write count of
at most ``F(k) - 2``, and it is good when ``F(k) - 2 - b(k) <= 511``, which is
``F(k) - b(k) <= 513``.

With ``n = k + Dq`` for every line, ``t(k) <= k + Dq_max + 1`` and
``b(k) >= k + Dq_min``. The condition on output 0 becomes
``Dq_max + 4 + FILL <= L + p``, which also covers ``k >= 1`` because
``FILL >= 2``. The age condition becomes ``L + p - Dq_min <= 513``.

The generators copy the held states at the first ``clk_h`` edge after
``S_0``, in the cycle with write count 0. The first fill fetch at position 0
is in the cycle with ``w = L - 1 - FILL``, so ``L >= FILL + 3`` puts it at
least two cycles after the copy. At ``W = 4`` (``FILL = 2``) the smallest
``L`` is 5.

Every slice of a chain uses the same ``L`` (*Mures-RBF Integration Notes*).
For each event the host chooses ``L`` so that both conditions hold at every
position, with the first taken at ``p = 0`` and the second at ``p = 7`` for
the widest delay range of the aperture.

12 Idle Power
=============

The idle standard-cell power, with the clocks running and no samples, must be
at most 15% of the power under sustained full load, both at the typical
corner (1.20 V, 25 C). Full load is the activity of the bench's workload run
and idle that of its idle run. The SRAM macros are outside this figure.

In idle the three root gates are closed, so the lanes, windows,
interpolators, trees, generators, chain, weighting, sample register and bank
port A stop. Bank port B sees no clock and keeps ``B_MEN`` low. The following
stay ungated:

- the ``clk_bf`` pin buffer and trunk, the divider, the test multiplexers and
  the clock pins of the root gates,
- the ungated ``clk_bf`` registers (slot counter, ``rst_bf`` capture, gate
  enables and drain count),
- the ``clk_h_free`` registers (register file, bridge, phase) and the clock
  pins of the 256 held-state word gates,
- the ``clk_s_free`` receive control,
- ``clk_s_o`` with its 20 fF load, and ``e_phase_o`` and ``b_phase_o``, which
  keep toggling,
- the ``clk_cfg`` register port and the reset synchronisers.

These are about 700 of some 20,700 clock sinks (about 20,200 registers and
447 clock gates), or 3%, together with the trunk. The
project's idle-power script measures the ratio from the two runs at the
typical corner.

13 Window Depth
===============

The window depth ``W`` (parameter ``WINDOW_DEPTH``) is the sizing parameter.
It sets the window storage (16 windows of ``W`` 14-bit samples), the fill
time ``FILL``, the smallest ``L`` and the spread of the four lines that a
channel can serve without the ``SPAN`` flag, which is ``W - 2`` samples. The
requirements accept values from 3 to 6 and plan 4.

The plan was to set ``W`` at the first synthesis to the value whose cell count
came nearest to the requirements' 32,000 cells, and to correct the planned
size if no value came near. None did. The first synthesis counted 141,060
logic cells at ``W = 4``, of which the generators and held states took
87,819 (run 2026-12-23 first place). The lanes, which hold the windows,
were counted at 3,068 to 3,474 cells each for ``W`` from 3 to 6, so over
eight lanes the whole range moves the total by about 3,200 cells.

``W`` therefore stays at 4, and the planned size is corrected to the measured
count. The synthesised netlist of the frozen RTL holds 94,868 logic cells,
buffers and ties aside (run 2026-12-24 fifth place), about three times the
requirements' estimate, so the planned size is about 95,000 cells.
``W = 3`` would save at most about 3,200 cells, which would leave the design
about 2.9 times the estimate, and it would halve the spread that a channel
serves without ``SPAN``, from 2 samples to 1. The specification's limits set
the size at 190,000 cells, twice the corrected figure.
