Eight-channel 8-VSB equalizer and trellis decoder
=================================================

The ``demod`` block equalizes and decodes eight ATSC 8-VSB channels in the
receive ASIC of a cable headend transcoder. It is built in IHP SG13G2 and
clocked at 117.5 MHz (8.51 ns). Release 1.3 is a speed grade at 125 MHz
(8.0 ns) that covers this part, because every setup path only gains at
8.51 ns and hold does not depend on the period. Four identical slices
(``demod_slice``) each time-share one decision-feedback equalizer and one
trellis decoder between two channels. The top holds the input distribution,
the AHB-Lite register file, the byte merge onto one link to the Reed-Solomon
decoder, and the memory BIST controller.

Slice k serves channels 2k and 2k+1. Inside a slice the data flows from the
sample ports through the input buffer, the equalizer and slicer, the trellis
decoder, byte packing and the convolutional deinterleaver to the byte port.
The ports, registers and concurrent cases are specified in the interface
description, "Interface". This document gives the function exactly
enough for the reference model (model/) to be bit-exact, and derives the main
sizes.

Release 1.0 of the block is commit d282891. Both levels passed sign-off's
release run on a clean checkout of it (runs/, run release_1_0). Release 1.1
is commit 4755ce4, which passed the release run at both levels of both
releases (run release_1_1). It changes one rule, the rounding of the tap
update (Tap update). Release 1.2 keeps the function, ports and outline of
1.1 and lowers the slice's power by clocking each tap group only when it is
updated, and by gating other registers that hold their value most of the
time (Tap banks and Clock gating). Release 1.3 keeps the function, ports,
pin order, outline and RAMs of 1.2 and closes ``core_clk`` at 8.0 ns. It also
holds each slice's ready status high through a BIST run, which releases 1.0
to 1.2.1 dropped for the whole run (design review, Release 1.3). The rules
below are those of 1.1 to 1.3.

All arithmetic below is two's complement. ``a >>> s`` is an arithmetic shift
right (rounding toward minus infinity). ``sat16`` clamps to [-32768, 32767].

Symbols and levels
------------------

A symbol is one of eight levels, coded by three bits ``L = Z2 Z1 Z0`` as in
the standard's symbol mapper. The level value is ``d = 2L - 7``, so code 0 is
-7 and code 7 is +7. Samples are 10-bit signed integers in which level d is
nominally ``64 d`` (full scale is +-448). The equalizer works in Q6 sample
units, in which level d is ``4096 d``.

Segments and fields
-------------------

A segment is 832 symbols. Positions 0 to 3 carry the segment sync (+5, -5,
-5, +5). In a data segment, positions 4 to 831 carry 828 trellis-coded data
symbols. A field sync segment is marked at the sample port by
``smp_field_sync`` together with ``smp_seg_sync`` on its first sample. Its
positions 4 to 514 carry the PN511 sequence, and the rest of it is not used.
A field holds one field sync segment and 312 data segments.

Segment framing
~~~~~~~~~~~~~~~

Each channel's samples are framed by ``slice_input`` as follows. A sample is
accepted only while the channel is enabled and its core domain is out of
reset.

1. A sample with ``smp_seg_sync`` starts a new segment. A segment that was
   still incomplete is discarded, and the new one starts at this sample.
2. After 832 samples the segment is complete and is queued for the
   equalizer. Further samples without ``smp_seg_sync`` are ignored.
3. Samples before the first ``smp_seg_sync`` after reset or after the
   channel is enabled are ignored.
4. A sample that finds the channel's buffer full is dropped, and the segment
   under way is discarded (input overflow). Samples are then ignored until
   the next ``smp_seg_sync``.
5. Disabling a channel discards the segment under way at once. Complete
   segments still in the buffer are equalized and decoded as usual.

A segment that follows a discarded one, or that is the first after reset, a
BIST run or enabling the channel, is marked as following a gap. An input
overflow always marks a gap, even when no segment was under way. The
equalizer's context runs on across a gap. The trellis decoder stops at a gap
and restarts at the next field sync (see Trellis decoder).

The stream of a channel is the sequence of samples of its complete
segments, in order. Everything below is defined on that stream, so it is
independent of when the slice runs the segments.

Equalizer
---------

Let ``x[n]`` be the n-th sample of the channel's stream (n = 0 for the first
sample after reset or a BIST run). Samples before the first are 0. The
equalizer has 24 feedforward taps ``f[k]`` (k = 0 to 23) and 48 feedback taps
``b[j]`` (j = 1 to 48), all 16-bit signed in Q2.14 (1.0 is 16384). The
feedback line holds the references ``r[m]`` of earlier symbols as signed
level values, with value 0 before the first symbol.

Output
~~~~~~

For every n the equalizer forms, modulo 2**20 as a 20-bit signed number::

    y[n] = sum(k=0..23)  (f[k] * x[n-k]) >>> 8
         + sum(j=1..48)  (b[j] * r[n-j]) >>> 2

Each product is shifted on its own, before it is added. ``y[n]`` estimates the
symbol at stream position ``n - 16`` (feedforward tap 16 is the main tap), so
it takes the position, segment kind and gap mark of sample ``x[n-16]``. The
first 16 outputs after reset or a BIST run belong to no position and are not
passed to the trellis decoder. They are sliced as usual, their decisions enter
the feedback line, and their errors update the taps.

Slicer and reference
~~~~~~~~~~~~~~~~~~~~

The decision is ``q = clamp(y[n] >>> 13, -4, 3)``, as code ``L = q + 4`` and
value ``d[n] = 2q + 1``. The thresholds are therefore 0, +-8192, +-16384 and
+-24576.

The reference ``r[n]`` is the training symbol where the position of ``y[n]``
holds a known symbol, and ``d[n]`` otherwise. Known symbols are positions 0 to
3 of every segment (+5, -5, -5, +5) and positions 4 to 514 of a field sync
segment (PN511). The reference enters the feedback line, so the feedback
taps see training symbols during training. The error is::

    e[n] = y[n] - 4096 * r[n]

computed without overflow. Only its sign is used, with ``e[n] = 0`` counted
as positive.

PN511
~~~~~

The training sequence is the PN511 sequence of the standard (ATSC A/53
Part 2, field synchronization), made by the generator X^9 + X^7 + X^6 + X^4 +
X^3 + X + 1 with the pre-load 010000000. In register form, a 9-bit register
``p[8:0]`` is loaded with ``9'b000000010`` at position 4 of each field sync
segment. For each of the 511 positions the symbol is +5 when ``p[8]`` is 1 and
-5 when it is 0, and then ``p`` becomes
``{p[7:0], p[8]^p[7]^p[5]^p[4]^p[2]^p[1]}``.

The unit bench ``pn511`` holds the sequences of the transmitter, the model
and ``dfe_training`` to three figures typed in from the standard: the first
28 symbols of the printed sequence (0000 0001 0111 1111 1100 1010 1010, with
1 for +5), the period of 511 and the count of 256 ones. The rest of the
printed sequence was not compared, nor were the PN63 sequences, which the
design does not use.

Tap update
~~~~~~~~~~

The taps are adapted by sign-error LMS, one symbol late: the taps used for
``y[n]`` include the updates from every error up to ``e[n-2]``. With
``s = +1`` for ``e[n-2] >= 0`` and ``s = -1`` otherwise, the step from
``y[n-1]`` to ``y[n]`` applies, for n >= 2::

    f[k] = sat16(f[k] - s * (x[n-2-k] >>> mu_ff))
    b[j] = sat16(b[j] - s * ((64 * r[n-2-j]) >>> mu_fb))

``mu_ff`` and ``mu_fb`` are the channel's step shifts (0 to 15) from the
register file. The value 15 freezes the taps of that kind (no update at all).
The slice takes both at the start of each segment run, so they are constant
within a segment, and the update that precedes ``y[n]`` uses the shifts of
the run that computes ``y[n]``. 0 is the largest step.

These are the formulas of release 1.0, whose terms round toward minus
infinity. Release 1.1 rounds both terms to nearest, with ties away from
zero::

    f[k] = sat16(f[k] - s * rnd(x[n-2-k], mu_ff))
    b[j] = sat16(b[j] - s * rnd(64 * r[n-2-j], mu_fb))

    rnd(v, m) = sign(v) * ((|v| + (2**m >>> 1)) >>> m)

so that ``rnd(-v, m) = -rnd(v, m)`` for every v whose negative is in range,
and ``rnd(v, m)`` lies within 1/2 of ``v / 2**m``. Shift 0 gives the operand
in both releases, and 15 still freezes the taps. The 1.0 term lies below
``v / 2**m`` by ``(1 - 2**-m) / 2`` on average over the bits shifted out, and
that bias moves the taps that the error holds only weakly, such as a
feedforward tap after the main tap and the feedback tap on the same symbol,
which drift apart (run ``tap_rounding_model``). With rounding, shifts 11 to
14 give a feedforward term of 0 for every sample, and shift 10 for every
sample but -512 (term -1). Shifts 10 to 14 give a feedback term of 0 for
every reference. In 1.0 these shifts gave -1 for every negative operand.

In the lanes, each of the three tap adders (one feedforward and two feedback
taps a cycle) takes a round bit beside the shifted operand: 1 when the
highest bit shifted out is 1 and either a lower bit shifted out is 1 or the
operand is not negative, and 0 at shift 15. A step up adds the round bit and
a step down subtracts it, as the adder's carry. The unit bench
``tap_rounding`` holds the steps of the tap file and the model's terms to
this rule for every sample, reference and shift.

Tap banks
~~~~~~~~~

The 72 taps form four groups of 18, one for each cycle of a symbol: group g
holds the feedforward and feedback taps that the lanes read in the cycle
after the one that updates them. In release 1.2 each group is a bank of 288
flops behind a clock gate of its own, clocked only in the cycle that steps
its group and in a context chain word. The lanes read the bank named by a
one-hot pointer through an AND-OR selection, and the tap adders take the
bank after it. The pointer moves on every update cycle and every chain word,
and rests on group 3 between runs and after reset, so the lanes see the taps
of release 1.1 in every cycle.

A context chain word shifts the read bank down by 64 bits with the chain
input on top, and the pointer then moves on. The other banks keep their
contents, so the chain never passes the tap adders or the update's selection,
and the words leave and enter in the order of 1.1. An update cycle and a
chain word never coincide, since the context control shifts the chain only
while the equalizer is idle and a restart is taken only when it is not busy.
The unit benches ``tap_banks`` (the banks against 1.1's tap file, cycle by
cycle) and ``dfe_core`` (f[16] after reset and restart, and the taps across
a save and restore of both channels) check this.

Reset state
~~~~~~~~~~~

After reset or a BIST run every tap is 0 except ``f[16] = 16384``, and the
delay lines hold 0.

Soft output
~~~~~~~~~~~

The trellis decoder receives ``v[n] = clamp(y[n] >>> 9, -128, 127)``, in
which level d is nominally ``8 d``, for the data symbols of data segments
only (positions 4 to 831). Positions 515 to 831 of a field sync segment are
equalized and sliced, and their decisions enter the feedback line, but they
are not decoded.

Trellis decoder
---------------

The data symbols of a channel are dealt to twelve decoders. Let s be the
data segment counted from the decoder's start (the first data segment after
the arming field sync segment is s = 0, and field sync segments are not
counted), i the data symbol within the segment (0 to 827) and
``n = 828 s + i``. Data symbol n goes to decoder ``e = (i + 4 s) mod 12`` and
is step ``t = n div 12`` of that decoder. A segment holds 69 x 12 data
symbols, so every group of 12 data symbols holds one step of each decoder,
taken in the order r, r+1, ..., 11, 0, ..., r-1 with ``r = 4 (s mod 3)``. The
decoder of a segment's first data symbol thus moves on by four from one data
segment to the next, because the four segment sync symbols take encoder
slots in the standard's transmitter (832 mod 12 = 4).

Code
~~~~

Each decoder follows the standard's encoder. ``Z2`` is the precoded bit,
``Y2 = X2 ^ Y2'`` where ``Y2'`` is the same encoder's previous Y2. ``Z1 =
X1``. The 4-state code has state ``(s1, s0)``, numbered ``2 s1 + s0``, where
s1 is the first of the standard's two delay elements and s0 the second. Its
outputs are ``Z1 = u`` and ``Z0 = s0``, and its next state is ``(s0, u ^
s1)`` for input bit u, so that ``Z0(t) = Z1(t-1) ^ Z0(t-2)`` within one
encoder. Next state ``N = (n1, n0)`` therefore has the predecessors
``P = 2 (n0 ^ u) + n1`` for u = 0 and 1, on branches with ``Z1 = u`` and
``Z0 = n1``.

Branch metrics
~~~~~~~~~~~~~~

A branch ``(Z1, Z0)`` has the two levels ``A = 8 (2 (2 Z1 + Z0) - 7)`` (Z2 = 0)
and ``B = A + 64`` (Z2 = 1). The branch of input u into state N thus has
``A = 8 (2 (2 u + n1) - 7)``. For soft input v::

    metric = min(|v - A|, |v - B|)
    z2     = 1 when |v - B| < |v - A|, else 0

Add, compare, select
~~~~~~~~~~~~~~~~~~~~

Path metrics are 10-bit unsigned, ``PM[0..3]``. For each next state N the two
candidates are ``PM[P] + metric`` for u = 0 and u = 1. The smaller wins, and
u = 0 wins a tie. The state's survivor bits are the winning u, called c, and
the winning branch's z2. With ``m`` the smallest of the four winners, the new
metric is ``min(winner - m, 1023)``.

Traceback
~~~~~~~~~

After step t of decoder e, where ``t mod 8 = 7`` and ``t >= 23``, the decoder
traces back 24 steps. It starts from the state with the smallest metric after
step t (the lowest number on a tie). At each step k from t down to t - 23,
with current state ``N = (n1, n0)`` and survivor bits c and z2 of N at step k,
the decoded bits of step k are ``Z1 = c`` and ``Z2 = z2``, and the state
becomes ``2 (n0 ^ c) + n1``. Steps t - 23 to t - 16 are output. Each step is
output once, so the decoding delay is 16 to 23 steps.

The postcoder gives ``X2 = Z2 ^ Z2'`` with ``Z2'`` the decoded Z2 of the same
decoder's previous step (0 before step 0). ``X1 = Z1``.

Start and stop
~~~~~~~~~~~~~~

After reset or a BIST run the decoder waits. A field sync segment arms it,
and at the first data symbol of the next data segment it starts with every
path metric, step count and postcoder bit at 0. At the first symbol of a
segment that follows a gap it stops, drops every step not yet output, clears
the arming and waits again. A field sync segment that follows a gap therefore
stops the decoder and arms it again. Field sync segments that arrive while the decoder runs change
nothing, because a field of 312 data segments is a whole number of decoder
blocks, segment phases and byte groups.

Byte order
----------

Four consecutive steps of one decoder make one byte, the first step in bits
7 and 6 (X2 then X1) and the last in bits 1 and 0. With ``m = j div 12`` and
``k = j mod 12``, byte j of the channel's byte stream is made of steps ``4m``
to ``4m+3`` of decoder ``e = (k + 4 r_m) mod 12``, where
``r_m = ((4m) div 69) mod 3`` is the data segment that holds step 4m, modulo
3. The byte count j is taken from the decoder's start. Bytes are released in
order of j, in groups of 24 (bytes 24q to 24q + 23, steps 8q to 8q + 7),
each completed by the twelfth traceback after step ``8q + 23``. A group that
is incomplete when the decoder stops is dropped. A field holds 312 data
segments, a multiple of 3, and 64,584 bytes (312 x 207), a multiple of 12,
24 and 52, so the order restarts with every field.

This is the standard's trellis code interleaver as it is read here (ATSC
A/53 Part 2, trellis coding): each byte is coded by one encoder in four
consecutive steps, most significant bit pair first, and the bytes are loaded
into the twelve encoders twelve at a time, starting at the encoder that takes
the first symbol of the twelve. The rule was compared with the chunk and
encoder process of an open implementation of the standard's transmitter
(GNU Radio, gr-dtv, ATSC trellis encoder), whose source was read and whose
process was simulated over a block of 12 segments (all 9,936 data symbols),
with no difference. The standard's printed interleaving table was not at
hand and has not been compared, so that comparison stays open.

The unit bench ``trellis_order`` holds the transmitter and the model to these
figures, which agree with that simulation:

.. list-table::
   :header-rows: 1

   * - data segment s
     - data symbol i
     - decoder e
     - byte j
     - bits
   * - 0
     - 0
     - 0
     - 0
     - 7:6
   * - 0
     - 12
     - 0
     - 0
     - 5:4
   * - 0
     - 827
     - 11
     - 215
     - 7:6
   * - 1
     - 0
     - 4
     - 208
     - 5:4
   * - 2
     - 0
     - 8
     - 412
     - 3:2
   * - 3
     - 0
     - 0
     - 616
     - 1:0

The RTL is held to the model, byte for byte, by the testbench.

Deinterleaver
-------------

The convolutional byte deinterleaver of each channel has 52 branches. Branch
i is a FIFO of ``4 (51 - i)`` bytes that moves one place when it receives a
byte (branch 51 passes its byte straight through). Byte c of the decoded
stream, counted from the decoder's start, enters branch ``c mod 52``, and the
byte that leaves that branch is output c. Every FIFO starts full of zeros
after reset or a BIST run. Branches that miss bytes when the decoder stops
keep their contents, and the count restarts at branch 0.

Output c is the first byte of a 207-byte block (``byte_sop``) when ``c mod
207 = 51``. The total delay through interleaver and deinterleaver is
``51 x 4 x 52 = 10,608`` bytes, and ``10,608 mod 207 = 51``. The first 10,608
outputs after a start carry the zeros of the cleared memory, so every output
byte is defined.

Scheduling and context switch
-----------------------------

``seg_sched`` starts a segment run when the equalizer is idle and either
channel has a complete segment in the buffer. When both have one, the channel
that did not run last goes first. A run of the same channel as before starts
at once, so back-to-back runs of one channel end 832 C + 9 cycles apart
(3,337 cycles at LANES = 6 and 2,505 at LANES = 8, run ``run_spacing``).
A run of the other channel first saves the outgoing channel's
context and restores the incoming one's (``ctx_ctrl``) within 100 cycles. The
switch time runs from the cycle in which the outgoing channel's equalizer
output and last traceback have finished, or from the cycle in which the
incoming segment is complete if that is later, to the cycle in which the
incoming channel's first sample enters the equalizer. After a restart
channel 0 counts as the channel that ran last. It is counted by the slice and
reported to the switch-time counters of the register file. Byte packing and
the deinterleaver keep both channels' state of their own, so they may still
be emptying the outgoing channel's last bytes during the switch.

The context holds the taps, both delay lines, the decoder's path metrics,
step counts, postcoder bits and running state, and the deinterleaver's branch
count. It is about 34 words of 64 bits, saved and restored at one word a
cycle each through the single-port context RAM. The trellis survivors stay in
the context RAM in a separate area for each channel, so they are never moved.

Byte merge and link
-------------------

Each channel's bytes enter a FIFO (with their ``sop`` flag) in the top, of 43
bytes at ``LANES`` = 6 and 49 bytes at ``LANES`` = 8. ``byte_merge`` derives the
depth from its ``LANES`` parameter, which must equal that of the slices. An
arbiter serves the non-empty FIFOs round-robin, starting after the channel
served last, and moves one byte a cycle into the output stage while the stage
can accept it. The link is valid/ready: a byte moves when
``rs_valid`` and ``rs_ready`` are both high at a clock edge. ``rs_valid`` never
falls before its byte has moved. A byte that finds its FIFO full is dropped
and counted.

A FIFO keeps its oldest byte in a head register, which alone feeds the
arbiter's select, and the others in an array of latches (``store_latch``, one
latch a bit). A byte to be stored is loaded into a write register of 9 flops
behind a clock gate. At the same edge the clock gate of its entry
(``clock_gate``, with ``scan_en`` as test enable) opens the entry's latches
for the high phase of the clock, and they close at the falling edge. The entry
is read into the head register only from the next cycle on, and in that cycle
a byte that the head register needs comes from the write register. A byte that
arrives while the head register is empty goes to it directly. One that arrives
while the head register is emptied by the arbiter is stored and reaches the
head register a cycle later, because the arbiter's grant comes late in the
cycle and only enables the head register and the pointers. The write register
has half a cycle to the latches, and the latches have a full cycle from the
rising edge of their gated clock to the head register. Pointers, count, head
and write register are flops with the asynchronous reset. The latches have no
reset and are never read before they are written, nor in the cycle in which
they open.

FIFO depth
~~~~~~~~~~

The depth is set by the worst pattern that the link's rule allows (interface
description, Byte link). The 512 low cycles that a window of 1,024 cycles may
hold can fall within 516 cycles, as four stalls of 120 cycles and one of 32,
each followed by one high cycle. The link then moves 4 bytes, and all of them
may belong to other channels.

A slice releases a channel's bytes in groups of 24 at one byte every 8
cycles, and a channel completes a group every 96 of its data symbols, so its
groups start at least 96 C - 7 cycles apart (the first byte of a group waits
0 to 7 cycles for its slot in the deinterleaver's frame of 8), also across
back-to-back runs of the channel. ``seg_sched`` does not wait for byte packing or the deinterleaver
before a switch, so the outgoing channel's last group can still be leaving
while the incoming channel's first group starts. Both channels of a slice can
therefore deliver at once, which adds one group for each switch, and a slice
switches at most once in 832 C cycles.

The merge as a whole empties within every 1,024 cycles. In that time the
eight channels bring at most 4 x (72 + 24) = 384 bytes at ``LANES`` = 6 and
4 x (92 + 24) = 464 bytes at ``LANES`` = 8, while the link moves at least 510,
its 512 high cycles less two to refill the skid register and the output
stage. A FIFO therefore stays occupied for less than 1,024 cycles at a time.
Over W cycles of that time it gains at most its channel's bytes less one byte
in every 8 high cycles of the link (round-robin among at most eight FIFOs),
and the link is high in at least W - 512 of them. The carry stages delay the
bytes by a fixed 0 to 3 cycles and hold none, so they change neither term.
The gain is largest for W near 516 cycles.

.. list-table::
   :header-rows: 1

   * - LANES
     - group spacing, cycles
     - most bytes of a channel
     - worst occupancy
   * - 6
     - 377
     - 24 + 19 = 43 in 522 cycles, with at least 10 high link cycles and so
       at least one byte served
     - 42
   * - 8
     - 281
     - 24 + 24 = 48 in 465 cycles
     - 48

A write does not count on the head leaving in the same cycle, so the depth is
the worst occupancy plus one. The write register adds no occupancy, because
its byte already has its entry in the array and can leave for the head
register in the next cycle.

Memory BIST
-----------

``mbist_ctrl`` runs March C- on all 20 RAMs in parallel at ``core_clk``, with
the address order and data backgrounds::

    up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)

A solid background (all 0 or all 1 in the word) is used for each element,
so the broadcast pattern is one bit. Each RAM's collar compares the
registered read data with the expected pattern one cycle after the data
register and holds a fail flag. A run takes 10 x 512 accesses plus the guard
cycles. The RAM wrapper holds ``A_MEN`` low from the cycle before each change
of ``A_BIST_EN`` to the cycle after, as the RAM's datasheet requires, and
BIST accesses are made only while the enable has been steady for at least
one cycle on each side. When a run ends, every slice restarts as after a
reset: it clears its RAMs and contexts, and every channel's decoder waits
for a field sync.

A run is started from the register file only while every channel is
disabled, every slice reports that it is idle with its byte path drained,
and the RAM clear after reset has finished. Otherwise the start is answered
with ERROR. Enabling a channel while a run is in progress is answered with
ERROR too.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - core_clk
     - 8.51 ns, closed at 8.0 ns in release 1.3
     - slices, input distribution, merge, BIST controller, core side of the crossings
   * - hclk
     - 10.0 ns
     - AHB-Lite interface and register file, asynchronous to core_clk
   * - scan_clk
     - 40.0 ns
     - every flop in scan shift and capture


A clock mux (``clock_mux``) at the root of each functional clock selects
``scan_clk`` when ``test_mode`` is high. Setup uncertainty is 0.255 ns and
hold uncertainty 0.05 ns on every clock. Setup and hold are closed at the
slow corner (1.08 V, 125 C, max RC) and at the fast corner, with 5% OCV, in
every mode.

.. list-table::
   :header-rows: 1

   * - mode
     - case analysis
     - clocks timed
   * - func
     - test_mode = 0, scan_en = 0, BIST enable left free so that its own paths are timed
     - core_clk, hclk
   * - shift
     - test_mode = 1, scan_en = 1
     - scan_clk
   * - capture
     - test_mode = 1, scan_en = 0
     - scan_clk
   * - mbist
     - test_mode = 0, scan_en = 0, BIST enable = 1
     - core_clk, hclk


The capture mode times the paths between the former ``core_clk`` and
``hclk`` domains, which both run on ``scan_clk`` during capture, for setup
and hold at both corners.

Resets
~~~~~~

``core_rst_n`` resets the core domain and ``hresetn`` the AHB interface. The
chip's reset controller asserts each asynchronously and releases it
synchronously to its own clock, so the block takes each directly in its own
domain and times its release by recovery and removal checks. Either reset
can be asserted alone.

In the top, the assertion of ``core_rst_n`` is also sampled by a three-flop
chain on ``core_clk``. The link's output stage (``rs_valid``, ``rs_data``,
``rs_channel``, ``rs_sop``) is cleared synchronously while the second flop
shows the assertion, so at the third edge after it. The asynchronous reset of
the rest of the core domain, the slices included, is the OR of ``core_rst_n``
and the third flop, so it asserts just after that same edge, once the output
stage has been cleared, and releases at once. A byte on the link is therefore
either transferred whole or not at all. In the same way the AHB interface's
data-phase flops, which drive configuration writes, are reset by
``hresetn`` ORed with its two-flop copy on ``hclk``, so that their reset
asserts right after a clock edge. The chain flops sample the resets and have
no reset of their own. In ``test_mode`` both derived resets come straight
from the ports, so that scan controls them.

The configuration and status registers and both sides of ``cfg_sync`` are
reset by ``core_rst_n``, so a fabric reset alone leaves the configuration
unchanged. On the ``hclk`` side the assertion is sampled by a two-flop chain
on ``hclk``, and the second flop clears the register file and the ``hclk``
side of ``cfg_sync`` synchronously, their synchronizers included. The clear
therefore takes effect at the third ``hclk`` edge after ``core_rst_n`` falls,
20 to 30 ns after the fall, and is last applied at the second ``hclk`` edge
after ``core_rst_n`` rises. An edge within the first flop's setup and hold
window of a change may not be counted. These registers have no asynchronous
reset, so ``ahb_hrdata`` changes only at ``hclk`` edges, in reset too, and
its path from the registers is an ordinary register path within the 5 ns
output budget. The same second flop makes CORE_READY read as 0 in the
address-phase decode from the third edge on, so that no CFG write or START
is accepted while the clear is applied.

The core domain's reset asserts at the third ``core_clk`` edge after the
fall, 16 to 24 ns after it at 8.0 ns and 17.0 to 25.5 ns at 8.51 ns, so
either side can be reset first. A status word that the ``hclk`` side takes
while the core's reset clears it is overwritten by the clear at the next
edge at the latest. Transfers around the fall are answered as below, with
``hclk`` edges counted from the fall. A fall within the setup and hold window
of an edge may count from the next edge, so each outcome can come one edge
later.

.. list-table::
   :header-rows: 1

   * - address phase sampled
     - read
     - CFG write or START
   * - at the last edge before the fall, or at the first edge
     - old value
     - OKAY, then cleared by the register file's clear
   * - at the second edge
     - old value
     - OKAY, no effect
   * - at the third edge or later
     - reset value
     - ERROR, because CORE_READY reads 0

Crossings
~~~~~~~~~

Crossings use only ``sync_2ff``, its cleared twin ``sync_2ff_clear``, the
register file's clear chain and held-data handshakes, all in the top, so no slice port is
asynchronous. Configuration moves to the core domain as a held vector with a
toggle, and status moves back the same way.

Test
----

Every flop is a scan flop. The merge FIFOs' store latches are on no chain.
In shift their gates are open, so they follow the write registers, which are
on the chains. Each slice has four chains and the top four more,
stitched by location after the first global placement, with lock-up latches
where a chain passes between clock trees. Every clock gate's test enable is
on ``scan_en``. No chain ends on a synchronizer's first stage. The scan ports
stand in the RTL of both levels, with outputs tied low until the chains are
stitched.

Sizes and margins
-----------------

Cycles a symbol and busy fraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane handles one feedforward and two feedback taps a cycle, so a symbol
takes ``C = 24 / LANES`` cycles (48 feedback taps need the same number). A
segment takes 832 C cycles, and a slice runs one segment of each channel
with two switches in a segment period of 832 / 10.762 MHz = 77.31 us, which
is 9,084 cycles at 8.51 ns and 9,664 cycles at 8.0 ns. The table takes each
switch at its bound of 100 cycles.

.. list-table::
   :header-rows: 1

   * - LANES
     - C
     - segment, cycles
     - two segments and two switches, cycles
     - busy at 8.51 ns
     - busy at 8.0 ns
   * - 6
     - 4
     - 3,328
     - 6,856
     - 75.5%
     - 70.9%
   * - 8
     - 3
     - 2,496
     - 5,192
     - 57%
     - 54%

Seven lanes also take four cycles a symbol, so only 6 and 8 are used. With
the switch of 77 cycles that the workload shows, a source at the standard's
rate keeps a slice busy 6,810 of 9,664 cycles (70.5%) at 8.0 ns. This is
derived and no run shows it.

The testbench paces its sample sources in core cycles (10.88 a sample in the
workload) and takes the period from design.json, so a run at 8.0 ns is the
run at 8.51 ns cycle for cycle, compressed in time. Its workload feeds each
channel 11.49 Msymbol/s, ``channel_ksps`` reads about 11,480 against the
10,793 of release 1.2.1 (testbench description, Results), and a slice is
busy about 75% of its cycles at either period. These 8.0 ns figures are
derived from the run of 1.2.1. Every channel must take at least
10,762 ksymbol/s at either period.

Input buffer
~~~~~~~~~~~~

Each channel has 256 words of six samples (1,536 samples). A segment starts
on a word boundary and takes 139 words. A complete segment waits at most for
one segment of its partner, the drain of the partner's pipeline and one
switch. That is 3,328 + 116 + 77 = 3,521 cycles at C = 4, the longest wait
seen in the slice's unit bench, in which 323 samples (54 words) arrive at
10.92 cycles a sample. During its own run the segment is read more than
2.7 times as fast as samples arrive. The worst occupancy is therefore the
complete segment, the words written during the wait and one partly filled
word, 139 + 54 + 1 = 194 words, against 256. A silent partner never delays a
channel, because ``seg_sched`` runs whichever channel has a segment. With a
partner faster by 0.5%, the peak stays the same, because every complete
segment is run within one partner segment. At 8.0 ns a nominal sample takes
11.62 cycles, so fewer words arrive during the wait and the bound holds.

Context
~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - bits
   * - 72 taps of 16 bits
     - 1,152
   * - feedforward line, 26 samples
     - 260
   * - feedback line, 50 references (4 bit)
     - 200
   * - position and training state
     - 32
   * - 48 path metrics of 10 bits
     - 480
   * - step count, group position, segment phase, postcoder, decoder state
     - 48


The equalizer's part takes 28 words and the decoder's 8, 36 words in all.
Byte packing and the deinterleaver keep both channels' state of their own,
so it is not part of the switch. A switch reads and writes each of the 36
words in two cycles of the single-port RAM and ends in 77 cycles, including
the RAM's read latency. When the units restart, the reset context is copied
into channel 1's area through the RAM, so that both channels start from it.
This makes the slice ready about 690 cycles after reset or a BIST run.

Deinterleaver memory
~~~~~~~~~~~~~~~~~~~~

The branches of one channel hold ``4 x (0 + 1 + ... + 51) = 5,304`` bytes, two
channels 10,608. The three deinterleaver RAMs hold 3 x 512 x 8 = 12,288 bytes,
written with byte masks. The rest holds the branch pointers.

Survivors
~~~~~~~~~

A decoder step leaves 8 survivor bits (c and z2 for each state). Each
decoder keeps 32 steps, four words of eight steps, written one byte at a
time. A traceback at step t reads the three words that hold steps t - 23 to
t, while step t + 1 goes to the fourth. Twelve decoders take 48 words a
channel.

Timing budgets
~~~~~~~~~~~~~~

At 8.0 ns only the block's own share of each ``core_clk`` path shrinks. The
chip's share of each port path (integration notes, Port budgets), the
uncertainties, OCV, ``hclk``, ``scan_clk``, the clock tree limits and the IR
limit stay as they are, because the chip's wires and far registers do not
speed up with the block. The block keeps the shares below, given before and
after the setup uncertainty of 0.255 ns. The 8.0 ns figures are derived, not
measured.

.. list-table::
   :header-rows: 1

   * - path
     - at 8.51 ns
     - at 8.0 ns
     - derivation
   * - byte link inside the block
     - 3.01 ns, 2.755 ns
     - 2.5 ns, 2.245 ns (28%)
     - the period less the chip's 5.5 ns
   * - samples inside the block
     - 4.71 ns, 4.455 ns
     - 4.2 ns, 3.945 ns
     - the period less the chip's 3.8 ns
   * - slice port paths, inside the slice
     - 2.51 ns, 2.255 ns
     - 2.0 ns, 1.745 ns
     - the period less the 6.0 ns that the top keeps of each
   * - RAM read into its data-out flop, slack
     - about +1.7 ns
     - about +1.2 ns
     - clock to data out about 6.45 ns at a flop's load and 6.79 ns with
       OCV, the RAM clock 0.65 ns ahead
   * - held data from ``hclk`` into ``core_clk``
     - 8.51 ns
     - 8.0 ns
     - one ``core_clk`` period (``set_max_delay``)

The reset's share of the period is derived in the floorplan description
(Reset).

IR drop split
~~~~~~~~~~~~~

The limit is 2% of 1.2 V (24 mV) at 1.25 times the power of the workload, so
1.6% at the power that sign-off computes. The two levels' drops add at a
slice cell, so each level gets 0.8%. The slice's IR run is fed only at the
strap ends where the top's own TopMetal2 buses join its straps. Any TopMetal2
strap that crosses a slice between those buses is modelled as a conductor,
never as a source, since its current comes through the same slice straps.

Static drop is linear in the load, so the drop at 1.25 times is that of the
sign-off run times 1.25. The drops of both levels are reported at that load,
each against its share of 12 mV and added at a slice cell against 24 mV,
with the top's drop taken at the slice's joints (floorplan description, IR
drop and Hot spots).

Utilization and outline
~~~~~~~~~~~~~~~~~~~~~~~

Utilization is standard-cell area over the core area less the RAMs, their
halos and pin channels, measured after scan insertion. A RAM is 784.48 x
191.34 um. The slice is about 990 um wide, and its height comes from the
north strip (two RAMs and one 80 um pin channel), the south strip (three RAMs
and two pin channels) and the logic region at 53%. The die is four slices in
a row with channels of at most 25 um, under a band of top logic at 58%, in
the ratio 2:1.

The RTL is frozen as of commit 0d99ede, and the outline below is fixed on it.
The floorplan description derives it and gives the measured utilization.
Two changes were made to the RTL after the freeze. ``dfe_training`` now makes
the standard's PN511 sequence, because its former generator gave another
sequence and the equalizer trained on 511 wrong reference symbols in every
field sync segment of an aired signal. ``trellis_dec`` and ``byte_pack`` now
follow the standard's trellis code interleave, because they dealt the first
data symbol of every segment to decoder 0, so that an aired signal was
decoded from the wrong symbols from the second data segment after each field
sync on.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - slice die
     - 1,016.64 x 1,912.68 um
   * - channels between slices
     - 20.16 um
   * - band over the slices
     - 132.3 um
   * - die
     - 4,147.20 x 2,062.62 um (8.554 mm2, 2.01:1)

Floorplan
---------

The die is twice as wide as it is tall. The top's band runs along the north
edge, with ``input_dist`` at its west end beside the sample pins,
``ahb_regs``, ``cfg_sync`` and ``mbist_ctrl`` in the middle under the AHB
pins, and ``byte_merge`` at its east end beside the link pins. The four
slices stand below it in a row, west to east, in orientation R0.

In a slice, a north strip stacks ``u_ctx_ram`` (facing the logic) over
``u_ibuf_ram``, and a south strip stacks the three deinterleaver RAMs with
``u_dint_ram0`` facing the logic. A RAM that faces another RAM or the slice
edge gets a pin channel of about 80 um for its data-out flops. The logic
region holds the lanes and the tap file at its centre, with ``trellis_dec``
and ``deinterleaver`` toward the south strip. The slice's signal pins lie on
its north edge above the column beside the north strip.

Slices route on Metal1 to TopMetal1, with their grid on Metal5 (horizontal,
crossing the RAMs' Metal4 supply pins) and TopMetal1 (vertical), and their
supply pins on TopMetal1. The top routes signals up to TopMetal1 and adds
TopMetal2 for power. The top's only supply pins are three TopMetal2 taps of
each net on the north edge and three on the south.

Clock tree
----------

``core_clk`` enters at the middle of the north edge. A balanced trunk along
the band reaches the four slice clock pins and the band's flops. Each slice
builds its own tree with clock gates on the equalizer datapath, the trellis
decoder and the deinterleaver. From the top's clock input to every slice
flop, skew is at most 0.7 ns and insertion delay at most 5.1 ns. The RAM clock
pins are scheduled 0.5 to 0.8 ns ahead of their flops, which helps the read
paths (clock to data out is 6.4 to 6.7 ns at the slow corner) and the RAM
inputs' hold time of about 1 ns.

Clock gating
~~~~~~~~~~~~

A flop that takes every edge draws about 5 uW at the workload whether its
data moves or not, and about 1.1 to 1.6 uW behind a gate that is mostly
closed. Every register that holds its value while its load condition is
false stands behind a clock gate (``clock_gate``, an ``sg13g2_slgcp_1`` whose
test enable is ``scan_en``) where its share of power justifies one. The
enable is exactly the register's load condition. Where a register was
reloaded every cycle, the enable is "the input differs from the value held",
which leaves its contents as before. Release 1.2 adds the gates below to
those of 1.1 (equalizer sample, reference, lane and multiple registers, the
trellis decoder, byte packing, the deinterleaver, the framers' slots and the
RAMs' read data).

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - enable
   * - ``dfe_tap_file``
     - four tap banks of 288 flops
     - the bank's update cycle or a chain word at the read bank
   * - ``dfe_core``
     - ``mu_ff``, ``mu_fb``; ``update_symbol``; ``dfe_training``; soft
       output value and flags
     - run start; start or symbol boundary; start or decision; decision
   * - ``sram_512x64`` (five)
     - BIST command, address and pattern
     - the wrapper's BIST inputs differ from the held copies
   * - ``mbist_collar`` (five)
     - read and pattern stages, ``fail``
     - a stage would change, BIST start, or a mismatch
   * - ``slice_framer`` (two)
     - count and slot, write pointer, segment start
     - their load conditions in the framer
   * - ``slice_reader``
     - word count, each channel's pointer
     - their load conditions in the reader
   * - ``seg_sched``
     - the run's step sizes
     - a run is picked or a switch ends
   * - ``ctx_ctrl``
     - ``elapsed``, ``switch_cycles``
     - switch start or counting
   * - ``slice_restart``
     - clear address
     - RAM clear under way
   * - ``slice_input``
     - late address
     - channel 1's write address moved
   * - ``merge_fifo`` (eight, in the top)
     - write register; each entry's nine store latches
     - a byte is stored; that entry is written

Pulses that a default assignment clears (``segment_end``, ``run_start``,
``done``, ``run_done``, ``soft_valid``), edge detectors (each collar's
``bist_en_last`` and the RAM wrappers' BIST enable stages) and the restart's
idle guard stay on the free clock. Behind a closed gate such a flop would
hold a pulse high or miss an edge. The slice's port registers also stay on
it, so that every input path still ends at a flop.
