.. ------------------------------------------------------------------
.. interface.rst   Mures-RBF ports, registers and behaviour
.. ------------------------------------------------------------------

==============================
Mures-RBF Interface
==============================

1 Overview
==========

Mures-RBF is one slice of a 128-channel receive beamformer. It stores the
samples of 16 channels, delays each channel for four parallel receive lines,
interpolates to 1/16 sample, sums the 16 channels coherently and in magnitude,
and adds both sums to the running sums from its western neighbour. Eight slices
are chained west to east. The last slice weights each line by its coherence
factor and drives the beam output. This document specifies what is seen at the
ports and registers, to the bit and the cycle, so that the slice can be verified
from it.

The following symbols are used throughout.

=========  ===========================================================
Symbol     Meaning
=========  ===========================================================
``W``      window depth, the top-level parameter ``WINDOW_DEPTH`` (3 to 6)
``FILL``   ``ceil(W/2)``, clk_s cycles used to fill a window
``L``      receive latency, register ``LATENCY`` (samples)
``p``      slice position, register ``CONTROL.POSITION`` (0 to 7)
``S_j``    the clk_s rising edge at which sample ``j`` of a receive is captured
``T_h``    one clk_h period (16.948 ns)
``F(k)``   formation count of output ``k``: ``k + L + p``
=========  ===========================================================

2 Ports
=======

The ports are listed below by side of the block. Port budgets and loads are
given in the specification, section 6, and the pin order along each side in
*Mures-RBF Pin Order*.

=================  =====  ===  ============  =========================================
Port               Width  Dir  Clock         Function
=================  =====  ===  ============  =========================================
``clk_bf``         1      in   --            beamformer clock, 118 MHz
``clk_cfg``        1      in   --            register port clock, 25 MHz
``rst_bf_n``       1      in   clk_bf        clk_bf domain and divider reset, synchronous
``rst_h_n``        1      in   async         clk_h domain reset
``rst_s_n``        1      in   async         clk_s domain reset
``rst_cfg_n``      1      in   async         register port reset
``cfg_req_i``      1      in   clk_cfg       transfer request
``cfg_we_i``       1      in   clk_cfg       write (1) or read (0)
``cfg_addr_i``     16     in   clk_cfg       word address
``cfg_wdata_i``    32     in   clk_cfg       write data
``cfg_ack_o``      1      out  clk_cfg       transfer acknowledge
``cfg_rdata_o``    32     out  clk_cfg       read data, valid while ``cfg_ack_o`` is high
``test_mode_i``    1      in   static        scan test mode
``scan_en_i``      1      in   clk_bf        scan shift enable
``scan_in_i``      16     in   clk_bf        scan chain inputs
``scan_out_o``     16     out  clk_bf        scan chain outputs
``s_data_i``       224    in   clk_s_out     16 samples, channel ``c`` in bits ``14c+13:14c``
``s_valid_i``      1      in   clk_s_out     samples valid
``s_start_i``      1      in   clk_s_out     first sample of a receive
``clk_s_o``        1      out  --            forwarded clk_s, free running
``w_sum_i``        88     in   clk_h         West partial sums, two lines
``w_valid_i``      1      in   clk_h         West word valid
``w_phase_i``      1      in   clk_h         West word carries lines 0 and 1
``e_sum_o``        88     out  clk_h         East partial sums, two lines
``e_valid_o``      1      out  clk_h         East word valid
``e_phase_o``      1      out  clk_h         East word carries lines 0 and 1
``b_data_o``       48     out  clk_h         beam samples and weights, two lines
``b_valid_o``      1      out  clk_h         beam word valid
``b_phase_o``      1      out  clk_h         beam word carries lines 0 and 1
=================  =====  ===  ============  =========================================

Data words are packed as follows. The lower line is line 0 in a word with the
phase bit high and line 2 in the other.

================  ==========  ====================================================
Word              Bits        Field
================  ==========  ====================================================
sum word          21:0        coherent sum ``C`` of the lower line, two's complement
sum word          43:22       magnitude sum ``M`` of the lower line, unsigned
sum word          87:44       the same two fields for the upper line
beam word         15:0        beam sample of the lower line, two's complement
beam word         23:16       weight of the lower line, unsigned, 1/256 units
beam word         47:24       the same two fields for the upper line
================  ==========  ====================================================

``e_sum_o`` is zero while ``e_valid_o`` is low, and ``b_data_o`` is zero while
``b_valid_o`` is low.

3 Clocks
========

``clk_h`` and ``clk_s`` are divided from ``clk_bf`` on the block. Both rise
together on every fourth ``clk_bf`` edge, and ``clk_h`` also rises midway. The
four ``clk_bf`` cycles that follow a ``clk_s`` edge are slots 0 to 3. The
divider holds its state while ``clk_bf`` is stopped, so after any stop of
``clk_bf`` the divided clocks resume in their original phase. ``clk_s_o`` is
``clk_s`` forwarded and is never gated.

In each ``clk_s`` cycle the phase bits ``e_phase_o`` and ``b_phase_o`` are low
in the ``clk_h`` cycle that starts at the ``clk_s`` edge and high in the one that
starts midway. They toggle whenever the clocks run, valid or not.

4 Receive
=========

4.1 Samples and the write count
-------------------------------

A receive is opened by ``s_start_i`` high at a ``clk_s`` edge, which is ``S_0``.
The samples presented at that edge are sample 0, and the sample presented at
``S_j`` is sample ``j``. While the receive is open, every ``clk_s`` cycle writes
one sample time into the banks: the 16 samples presented with ``s_valid_i``
high, or 16 zeros where ``s_valid_i`` is low. Sample ``j`` is written to address
``j mod 512`` at ``S_(j+1)``. The write count ``w`` is ``j`` in the ``clk_s``
cycle that follows ``S_j``.

``s_start_i`` while a receive is open ends that receive at once and opens a new
one. ``s_valid_i`` while no receive is open is ignored.

Every ``s_start_i`` drops the East words of the three ``clk_h`` cycles that
start at ``S_1``, ``S_1 + T_h`` and ``S_2`` of the new receive. They leave
with ``e_valid_o`` low and ``e_sum_o`` zero at every position, whatever
``w_valid_i`` is, and give no beam word. These are the words whose local sums
the start drops. Of a previous receive, open or closed, with the new ``S_0``
at its ``S_n``, the East words that start before ``S_(n+1)`` leave complete.
These are lines 0 and 1 of output ``k`` when ``F(k) <= n - 2``, and lines 2
and 3 when ``F(k) <= n - 3``. No later output of it is formed. A slice
therefore never passes on a word that misses its own sums, and in a chain in
which every slice takes the same ``s_start_i`` no output that misses a slice
leaves valid. The beam words of the kept East words leave as in section 4.6,
also after the new ``S_0``.

Let ``z(j)`` be the number of consecutive samples with ``s_valid_i`` low that
end at sample ``j`` (0 if sample ``j`` is valid). The receive closes at the
``clk_s`` edge at which ``z`` reaches ``L + p + 8``. A closed receive writes
nothing.

4.2 Delay generators
--------------------

Each (channel ``c``, line ``l``) pair has a running state of four integers: the
delay ``q`` in 1/16-sample quanta, the decision variable ``E``, the threshold
``T`` and the first difference ``A``. The host writes the held copy of every
state through the register port (section 6.2). At the first ``clk_h`` edge
after ``S_0`` the held states are copied into the running states, which then
give the delay of output 0. Each further output index applies one step, in the
order below.

1. ``E = E + A - 32*T - 256``, ``A = A + 512``, ``T = T + 16``.
2. Up to two times: if ``E > 0`` then ``q = q + 1``, ``E = E - 4*T - 4``,
   ``T = T + 2``; else if ``E + 4*T - 4 < 0`` then ``q = q - 1``,
   ``E = E + 4*T - 4``, ``T = T - 2``; else stop.
3. If after two steps the condition of step 2 still holds, the slope flag of
   channel ``c`` is set and the state is left as it is.

The generators run ahead of the formation of outputs, so the steps for up to
five outputs after the last one that a receive forms are also made before it
closes, and their slope flags are set like any other.

Every held state is accepted at load, whether or not the host computed it as
below. The steps are exact integer arithmetic as long as every running field
stays within its running width (section 6.2) after each step of the receive,
the steps beyond its last output included. The outcome of a receive in which a
running field leaves its width is not specified.

The host computes each state from the geometry of output 0. Lengths are in
units of ``c/(2 f_s)``. ``rho`` is the depth of output 0, a multiple of 1/16,
``x`` is the position of the element less the origin of the line along the
array, ``theta`` is the steering angle of the line and ``q_off`` is an offset
in quanta that the host chooses. The receive path ``r`` of output 0 is given by
``r^2 = rho^2 - 2 rho x sin(theta) + x^2``, and the fields are loaded as
listed below. Rounding is to the nearest integer, with halves rounded up.

=========  ========================================================
Field      Value
=========  ========================================================
``q``      ``q_off + 8(r - rho)``, rounded
``T``      ``2(q - q_off) + 16 rho + 1``
``A``      ``256(2 rho + 1 - 2 x sin(theta))``, rounded
``E``      ``A0 - T^2``, where ``A0`` is ``256 r^2``, rounded
=========  ========================================================

``A0_k = A0 + k A + 256 k(k - 1)`` is then ``256`` times the squared path of
output ``k``, to within ``(1 + k)/2`` from the rounding. A state is settled
when ``4 - 4*T <= E <= 0``. From a settled state, ``q`` stays the quantum
nearest to ``q_off + 8(sqrt(A0_k)/16 - rho - k)``, exactly, as long as that
delay moves by at most two quanta per sample. The rounding moves the delay of
output ``k`` from the geometric delay by at most ``(1 + k)/(128 r_k)`` quanta,
with ``r_k`` the receive path of output ``k``, which is below 1/128 quantum
while ``r_k`` is longer than ``k + 1``. ``q`` is then within ``1/2 + 1/64``
quantum of the geometric delay. The reference model gives the host's
computation.

The read position of line ``l`` of channel ``c`` for output ``k`` is
``n = k + floor(q/16)`` with the fraction ``f = q mod 16`` (0 to 15).

4.3 Windows and reads
---------------------

Each channel has a window of ``W`` samples. For output ``k`` let
``b(k) = min n`` and ``t(k) = max n + 1`` over the four lines. The window for
output ``k`` holds samples ``b(k)`` to ``b(k)+W-1``. Both ``b`` and ``t`` never
decrease from one output to the next, and each grows by at most two.

Samples are fetched from the banks in increasing index order. For output 0 the
fetches are indices ``b(0)`` to ``t(0)``, made in the ``FILL`` ``clk_s`` cycles
with ``w = F(0)-1-FILL`` to ``F(0)-2``, two in each cycle. For output ``k >= 1``
they are indices ``max(b(k), t(k-1)+1)`` to ``t(k)``, made in the cycle with
``w = F(k)-2``. Indices above ``b(k)+W-1`` are never fetched. A fetch of index ``i`` in the cycle with write count ``w`` gives:

=========================  =============  =========================
Condition                  Sample used    Status
=========================  =============  =========================
``i < 0``                  0              none
``2 <= w - i <= 511``      bank contents  none
``w - i < 2``              0              ``AHEAD``
``w - i > 511``            0              ``STALE``
=========================  =============  =========================

Any other sample in the window that has not been fetched reads as zero. An
index that lay above ``b(k)+W-1`` when it was due is never fetched later, so
it reads as zero while it is inside the window. If
``t(k) - b(k) + 1 > W`` the ``SPAN`` flag is set, and a line whose ``n+1`` lies
above ``b(k)+W-1`` contributes zero to both sums for that output. Flags are set
only for channels enabled in ``APERTURE``.

4.4 Interpolation and sums
--------------------------

In the cycle with ``w = F(k)`` the slice forms output ``k``. For each channel
and line, with ``s0`` the sample at ``n`` and ``s1`` the sample at ``n+1``::

    v = (16*s0 + f*(s1 - s0) + 4) >> 3          (arithmetic shift)

``v`` is a 15-bit two's complement value with one fraction bit. A channel whose
``APERTURE`` bit is clear gives ``v = 0``. The local sums of line ``l`` are
``C = sum v`` and ``M = sum |v|`` over the 16 channels.

4.5 Chain
---------

Slice ``p`` adds its local sums of output ``k`` to the West sums of output ``k``
and drives the totals East. The East word carrying lines 0 and 1 of output
``k`` occupies the ``clk_h`` cycle that starts at ``S_(F(k)+2) + T_h``, and the
word carrying lines 2 and 3 the cycle that starts at ``S_(F(k)+3)``. The slice
takes the West word of lines 0 and 1 of output ``k`` from the ``clk_h`` cycle
that starts at ``S_(F(k)+1) + T_h``, where the western neighbour drives it, and
lines 2 and 3 from the cycle after. The pass-through latency is therefore two
``clk_h`` cycles in every slice. Sums wrap modulo ``2^22``, which never happens
for 128 channels.

At position 0 the West inputs are ignored and taken as zero. At position 0,
output ``k`` is valid when its receive took position 0, is open at
``S_F(k)`` and ``z(F(k)) <= L``. At other positions, ``e_valid_o`` is
``w_valid_i`` of the word it carries, except in the cycles that a new receive
drops (section 4.1). In a cycle that carries no output that the slice forms, its
local sums are zero, so the East sums are the West sums. A slice at a position
other than 0 compares ``w_phase_i`` with its own phase in every ``clk_h`` cycle
in which ``w_valid_i`` is high, and sets the ``PHASE`` flag on a mismatch.

4.6 Weighting
-------------

When ``CONTROL.LAST`` is set, each East total ``(C, M)`` is also weighted::

    weight = 0                             if M = 0
    weight = min(255, floor(256*|C| / M))  otherwise
    beam   = (C*weight + 8192) >> 14       (arithmetic shift, 16 bits)

The beam word of lines 0 and 1 of output ``k`` occupies the ``clk_h`` cycle
that starts at ``S_(F(k)+4) + T_h``, four ``clk_h`` cycles after the East word,
and lines 2 and 3 the cycle after. ``b_valid_o`` follows ``e_valid_o``. When
``CONTROL.LAST`` is clear, ``b_valid_o`` stays low.

4.7 Limits on the latency
-------------------------

Every fetch of a receive is good, with no flag, when for every enabled channel
and every output ``k``:

- ``t(k) <= F(k) - 4`` for ``k >= 1``, and ``t(0) <= F(0) - 3 - FILL``,
- ``F(k) - b(k) <= 513``.

With ``Dq = floor(q/16)`` ranging from ``Dq_min`` to ``Dq_max`` over a receive,
this holds when ``Dq_max + 4 + FILL <= L + p`` and ``L + p - Dq_min <= 513``.
``L`` must also be at least ``FILL + 3``, so that the generators run two
samples ahead of the reads.

Stepping starts ``L + p - 4`` samples after the copy, so that the delay of
output 1 holds from ``S_(L+p-2)``. With ``L + p`` below 5, which the limit on
``L`` excludes, stepping starts as for ``L + p = 5`` and output ``k`` takes the
delay of output ``max(0, k - 5 + L + p)``.

4.8 Idle
--------

With no receive open, no West word valid and the chain drained, the slice gates
its internal clocks. ``clk_s_o`` and the phase outputs keep running, registers
can be read and written, and a new ``s_start_i`` is taken at once.

5 Resets
========

Each clock domain has its own reset. The minimum lengths below are needed for
the reset to clear everything listed, from any start state.

==============  ============================================  =====================================
Reset           Effect of this reset alone                    Minimum length
==============  ============================================  =====================================
``rst_bf_n``    clk_h valids cleared (``e_valid_o`` and       12 clk_bf cycles
                ``b_valid_o`` included), then the divider
                stops with clk_h and clk_s low; clk_bf
                datapath cleared; open receive closed
``rst_h_n``     generators, chain, weighting and registers    3 clk_h cycles with clk_h running,
                cleared; West ignored; East and beam not      or any length while clk_h is stopped
                valid
``rst_s_n``     capture stopped, open receive closed, South   3 clk_s cycles with clk_s running,
                ignored                                       or any length while clk_s is stopped
``rst_cfg_n``   register port idle, ``cfg_ack_o`` low         2 clk_cfg cycles
==============  ============================================  =====================================

``rst_bf_n`` is sampled at every ``clk_bf`` edge. When it is sampled low, the
divider runs on until it reaches the state with both divided clocks low at
least four ``clk_bf`` edges later, and the ``clk_h`` outputs are cleared at the
``clk_h`` edges in between. The East and beam words of the ``clk_h`` cycle that
starts at the sampling edge may leave or be cleared. When ``rst_bf_n`` is
sampled high again, ``clk_h`` and ``clk_s`` rise together on the next
``clk_bf`` edge. Every slice therefore releases its divider on the same edge.

``rst_h_n`` and ``rst_s_n`` are held as requests from the moment they fall,
even while their clock is stopped, and act on their own clock's edges: the
domain is in reset from the third edge after the fall (or after the clock
starts) until the fourth edge after the rise. A pulse that comes and goes while
the clock is stopped puts the domain in reset at the third and fourth edges
after the clock starts. A domain that stays out of reset never sees an
asynchronous change. ``rst_cfg_n`` clears the register port at once and
releases it on the second ``clk_cfg`` edge after the rise.

The outcome of each reset on the other interfaces is listed below.

========================================  =========================================================
Event                                     Outcome
========================================  =========================================================
``s_start_i`` during ``rst_s_n``          ignored, and the first sample accepted is at the fifth
                                          clk_s edge after ``rst_s_n`` rises. After a pulse that
                                          comes and goes while clk_s is stopped, the edges count
                                          from the start of clk_s, and ``s_start_i`` must not be
                                          given at the first four.
receive open at ``rst_h_n``               its outputs stay not valid, and West words are ignored,
                                          until it closes or the next ``s_start_i``. It keeps the
                                          ``L`` and ``p`` taken at its start and closes at
                                          ``z = L + p + 8``, or at the first clk_s edge in a
                                          ``rst_s_n`` reset, at the clk_s edge ``S_c``. The slice
                                          adds its local sums only for a receive that the chain
                                          has taken since the reset. West words are passed again
                                          from the word of the clk_h cycle that starts at
                                          ``S_c + T_h``. The flags that the receive sets until
                                          then are not specified.
receive open at ``rst_bf_n``              closed; the next ``s_start_i`` opens a new one
West word during ``rst_h_n``              ignored
register transfer meeting ``rst_h_n``     the transfer waits. It is carried out once the clk_h
                                          domain leaves reset, and acknowledged then. A transfer
                                          carried out at the first or second clk_h edge after the
                                          fall comes before the reset, which then clears what it
                                          wrote. It is not carried out again, and its acknowledge
                                          answers no later transfer.
register transfer meeting ``rst_bf_n``    the transfer waits until clk_h runs again, and is
                                          carried out from the third clk_h edge after the restart
``rst_h_n`` falling while ``rst_bf_n``    the reset enters the clk_h domain at the third clk_h
holds clk_h, with a transfer in flight    edge after the restart, before any transfer is carried
                                          out. The transfer is carried out once the domain leaves
                                          reset, and acknowledged then. A transfer carried out at
                                          the clk_h edges before the divider stopped comes before
                                          the reset, which then clears what it wrote, and is
                                          likewise acknowledged once the domain leaves reset.
register transfer meeting ``rst_cfg_n``   the port drops the request, which may still be carried
                                          out if it has reached the clk_h side. After the reset
                                          the port raises none until the internal acknowledge
                                          reads low, the dropped request has left the clk_h
                                          synchroniser, which needs clk_h to run, and the clk_h
                                          domain is neither in reset nor held by ``rst_bf_n``. A
                                          request that is high after the release, kept from
                                          before the reset or raised during it, is then taken as
                                          a new transfer.
========================================  =========================================================

``cfg_ack_o`` is held low while the ``clk_h`` domain is in reset or its clock
is held by ``rst_bf_n``. It goes low by the fourth ``clk_cfg`` edge after the
first ``clk_h`` edge that sees the reset, or that follows the edge where
``rst_bf_n`` is sampled low, also while ``cfg_req_i`` is high. A transfer
acknowledged before that is complete, and ``cfg_ack_o`` may rise again for it
after the reset while ``cfg_req_i`` stays high.

6 Register Port
===============

6.1 Handshake
-------------

A transfer is a four-phase handshake on ``clk_cfg``. The host raises
``cfg_req_i`` with ``cfg_we_i``, ``cfg_addr_i`` and ``cfg_wdata_i`` and holds
them until ``cfg_ack_o`` is high. For a read, ``cfg_rdata_o`` is valid while
``cfg_ack_o`` is high. The host then lowers ``cfg_req_i`` and the slice lowers
``cfg_ack_o``. The next request may be raised once ``cfg_ack_o`` is low. A
transfer takes at most 14 ``clk_cfg`` cycles from request to the fall of the
acknowledge. The cycles are counted from the first ``clk_cfg`` edge that samples
``cfg_req_i`` high to the edge at which ``cfg_ack_o`` falls, without the cycles
that the host keeps ``cfg_req_i`` high after it has seen ``cfg_ack_o`` high.
The bound does not apply across a ``clk_h`` reset or a ``rst_bf_n`` stop.
At the bound, loading all 256 held-state words takes about 150 us. This is the
shortest event period: a host writes the states of the next event while the
current one is received.

Writing a held state in the ``clk_h`` cycle in which ``s_start_i`` copies the
held states gives the running state the old value, and the held state the new
one.

``LATENCY``, ``CONTROL`` (``POSITION`` and ``LAST``) and ``APERTURE`` are
per-event registers. A receive takes them together with the held states, at
the first ``clk_h`` edge after ``S_0``, and keeps them until it closes, so a
write while a receive is open, up to and including its last ``L + p + 8``
invalid samples, takes effect once it has closed. A write in the ``clk_h``
cycle that ends at that edge is likewise kept from that receive. While no
receive is open, a write takes effect before it is acknowledged, which
matters for West words that pass through at a position other than 0. Reads,
and ``STATUS.SLOPE``, use the registers as written. Section 4 forms each
output with the values that its receive took. ``POSITION``, for the West word
of a ``clk_h`` cycle, and ``LAST``, for the East word of a cycle, are the
values that the open receive took, or the registers while none is open. A
receive counts as open from the ``clk_h`` cycle that starts at ``S_0 + T_h``
through the one that starts at ``S_c``, the ``clk_s`` edge at which it closes
or is ended.

6.2 Register Map
----------------

Registers are 32 bits wide at word addresses. Unused bits read as zero.
Unlisted addresses read as zero and ignore writes, and are acknowledged.

==========  ==============  ======  ==========  ==========================================
Address     Name            Access  Reset       Fields
==========  ==============  ======  ==========  ==========================================
0x0000      ``ID``          RO      0x4D520001  block identifier and version
0x0001      ``CONTROL``     RW      0x0         2:0 ``POSITION``, 3 ``LAST``
0x0002      ``LATENCY``     RW      0x20        8:0 ``L``
0x0003      ``APERTURE``    RW      0xFFFF      15:0 channel enables
0x0004      ``STATUS``      RW1C    0x0         0 ``SLOPE``, 1 ``AHEAD``, 2 ``STALE``,
                                                3 ``SPAN``, 4 ``PHASE``
0x0005      ``SLOPE_CH``    RW1C    0x0         15:0 slope flag of each channel
0x0100      ``HELD``        RW      none        held states, 256 words
==========  ==============  ======  ==========  ==========================================

``STATUS`` bits are sticky: a flag sets its bit, and writing 1 clears it. A
write of 1 to ``STATUS.SLOPE`` also clears ``SLOPE_CH``. ``STATUS.SLOPE`` is
the OR of ``SLOPE_CH`` over enabled channels; ``SLOPE_CH`` itself records every
channel. A read requested after ``S_(w+4)`` shows the ``AHEAD`` or ``STALE``
flag of a fetch in the cycle with write count ``w``, one requested after
``S_(F(k)+3)`` the ``SPAN`` flag of output ``k``, and one requested after
``S_(F(k)+2)`` the slope flag of the step to output ``k``. An earlier read may
show them.

The held state of channel ``c``, line ``l`` is at
``0x0100 + 16*c + 4*l + field``. Each field is listed below with its format
and the width of the running field into which the copy loads it.

=====  ========  ==================================  =================================
Field  Name      Held format                         Running width
=====  ========  ==================================  =================================
0      ``q``     16-bit two's complement, bits 15:0  16 bits, two's complement
1      ``T``     20-bit unsigned, bits 19:0          20 bits, unsigned
2      ``E``     24-bit two's complement, bits 23:0  31 bits, two's complement
3      ``A``     24-bit two's complement, bits 23:0  24 bits, two's complement
=====  ========  ==================================  =================================

Reads return the field sign-extended (``q``, ``E``, ``A``) or zero-extended
(``T``) to 32 bits. Held states are not changed by any reset. The copy
sign-extends the held ``E`` to 31 bits. A settled ``E`` lies above ``-2^22``,
and the wider running field lets a line that drifts while its slope flag is
raised return to the nearest quantum. Section 4.2 gives the rule for a running
field that leaves its width.
