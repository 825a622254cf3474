Tarn-TDA design plan
====================

Tarn-TDA is the digital path of a two-carrier TDD remote unit. It carries two
operators' 5 MHz NR carriers over one IF-over-fiber link to one antenna, and
each carrier keeps its own TDD frame configuration. The wideband fronthaul
stream enters on the west edge and the antenna converter stream on the east
edge, one complex sample (16-bit I, 16-bit Q) every 5 cycles of the
115.2 MHz clock. Four copies of one hardened partition, ``tda_chain``, each
carry one carrier in one direction. The top, ``tarn_tda``, sums the carriers
of each direction, runs the frame-timing loop, issues the TDD switch points
and handles configuration and status.

What is seen at the ports and registers is specified in the interface
specification. This document gives the structure, the
arithmetic, the timing inside the chain, the floorplan, clocking, reset, test
and power, and derives the main sizes and margins.

Names
-----

=================================  =========================================================
item                               name
=================================  =========================================================
block, top level                   ``tarn_tda``
partition                          ``tda_chain``
partition instances                ``u_chain_dl0``, ``u_chain_dl1``, ``u_chain_ul0``, ``u_chain_ul1``
clock                              port ``clk``, SDC clock ``clk`` in both modes
modes                              ``func`` (8.68 ns, ``scan_en`` = 0, ``test_mode`` = 0),
                                   ``shift`` (40 ns, ``scan_en`` = 1, ``test_mode`` = 1)
corners                            slow_1p08V_125C (setup), fast_1p32V_m40C (hold),
                                   typ_1p20V_25C (power, IR drop)
reset                              ``rst_n``, active low, synchronous to ``clk``
sizing parameter                   ``FILTER_COLUMNS``, planned 4, built 3
=================================  =========================================================

Rates and cycles
----------------

The clock runs at 115.2 MHz, 15 times the carrier sample rate of 7.68 Msps.
The wideband streams run at 23.04 Msps, one sample every 5 cycles. Inside a
chain everything is counted against an ungated phase counter ``ph``
(0 to 14). A *slot* is a cycle with ``ph`` in {0, 5, 10} (input slots) or
{4, 9, 14} (output slots). A *group* is the 15 cycles from ``ph`` = 0 to
``ph`` = 14, and one carrier sample is formed per group.

Throughout, *cycle k* is the interval from rising edge k to rising edge k+1.
A register loaded at edge k holds its new value in cycle k. An input that
is sampled at edge k was applied before edge k.

Chain phase counter
~~~~~~~~~~~~~~~~~~~

``ph`` is cleared by reset and then counts 0, 1, ..., 14, 0, ... every cycle.
The chain's input register holds the pin values ``in_data`` and
``in_valid`` one cycle after the pins. In a cycle where this register holds
``in_valid`` = 1 and ``ph`` is not a multiple of 5, the counter is realigned:
it takes the value 1 at the next edge, so the cycle of that sample counts as
``ph`` = 0. While a stream keeps its cadence of 5 cycles, this happens at
most once after reset. Both chains of one direction see the same valid at
the same edge and so keep equal counters.

At each input slot the chain takes the input register's sample, or zero when
its ``in_valid`` is 0. The samples of group g are x[3g], x[3g+1] and
x[3g+2], at ``ph`` = 0, 5 and 10.

Chain datapath
--------------

The chain runs as follows. All arithmetic is two's complement, ``>>>`` is an
arithmetic shift right (floor), and ``sat16`` clamps to -32768..32767.

NCO and down CORDIC
~~~~~~~~~~~~~~~~~~~

The down phase accumulator ``acc_down`` (32 bits) is on the ungated clock. It
is cleared by reset. At every input slot the sample of that slot is given the
phase ``phi = acc_down`` (the value held in that cycle), and the accumulator
then adds the chain register NCO_DOWN (wrapping modulo 2^32). It advances at
every input slot, with or without a valid sample, and whether or not the
chain is active, so the phase depends only on time since reset.

The sample is rotated to baseband: c[n] = rotate(x[n], -phi), where the
rotation angle is ``(2^32 - phi) mod 2^32`` in units of 2^-32 turn.

The rotator ``cordic_rotator`` is the same for both directions:

1. Angle: z0 is bits [31:12] of the angle, read as a 20-bit signed fraction of
   a turn (range -0.5 to 0.5 turn). x0 and y0 are the 16-bit inputs shifted
   left by 2 and sign-extended to 20 bits.
2. Quadrant: if z0[19:18] = 01, (x, y, z) = (-y0, x0, z0 - 2^18). If
   z0[19:18] = 10, (x, y, z) = (y0, -x0, z0 + 2^18). Otherwise they are
   (x0, y0, z0).
3. Sixteen micro-rotations, i = 0 to 15. If z >= 0:
   x' = x - (y >>> i), y' = y + (x >>> i), z' = z - T[i];
   otherwise x' = x + (y >>> i), y' = y - (x >>> i), z' = z + T[i].
   All of x, y, z are 20 bits wide and never overflow.
4. Output: out = sat16((x16 + 4) >>> 3) for each rail.

T[i] = round(atan(2^-i) / (2 pi) * 2^20):

======  ======  ======  =====  =====  ====  ====  ====
 i=0      1       2       3      4      5     6     7
131072  77376   40884   20753  10417  5213  2607  1304
======  ======  ======  =====  =====  ====  ====  ====

=====  ====  ===  ===  ===  ===  ===  ===
 i=8    9     10   11   12   13   14   15
 652   326   163   81   41   20   10    5
=====  ====  ===  ===  ===  ===  ===  ===

A sample arrives every 5 cycles, so the rotator is folded by four: four
pipeline stages each perform four micro-rotations, one a cycle, on the
sample that they hold. The result is the same as the sixteen-stage
unrolled form, which the first synthesis showed at about 6,750 cells per
rotator (runs/).

The rotator's gain is 1.6468 and the output shift divides by 2, so each
rotator scales by 0.8234. We keep that gain rather than spend a multiplier on
it: the chain's passband gain is 0.678 (-3.4 dB), which also leaves headroom
for the sum of two carriers.

Decimator
~~~~~~~~~

The decimator is a 22-tap symmetric FIR at 23.04 Msps, decimating by 3. At the
end of group g (after the ``ph`` = 10 slot) it forms, for I and Q separately,

  D[g] = sat16((sum over j = 0..21 of hd[j] * c[3g+2-j] + 2^14) >>> 15)

where c[n] is the down rotator's output for slot n. The sum is exact. The
coefficients are symmetric, hd[j] = hd[21-j], and sum to 32768:

==  =====  ==  =====  ==  =====
 j  hd[j]   j  hd[j]   j  hd[j]
==  =====  ==  =====  ==  =====
 0    -16   4    -47   8   2497
 1     30   5   -815   9   6558
 2    182   6  -1347  10   9524
 3    268   7   -450
==  =====  ==  =====  ==  =====

The coefficients are a Kaiser-windowed sinc (beta 5.25, cut-off 3.5 MHz),
rounded. The response is -0.46 dB at 2.25 MHz, the carrier's edge, and below
-56 dB from 5.4 MHz, the first band that aliases onto the carrier.

D[g] is presented to the gate in the cycle with ``ph`` = 13 of group g+3.

MAC columns
~~~~~~~~~~~

With the symmetry used, each filter needs as many multiplies per output
period as it has taps, for I and Q together. A column is one pipelined
multiplier with its accumulator, used once a cycle, so it gives 15
multiplies per 15 cycles, and each filter gets 7.5 taps per column.
``FILTER_COLUMNS`` sets the count and so the size: with 3 columns each filter
has 22 taps (the largest even count that fits 45 multiplies), with 4 it has
30. The first synthesis put the partition at 22,215 cells with 4 columns,
and 3 comes nearer the estimate of 18,000, so the design uses 3 (runs/,
first synthesis).

The three columns are built as one full column and one column of half width
in each of the decimator and the interpolator. A half column multiplies by
an 8-bit coefficient digit, so it forms each product in two passes, 7
products in 14 cycles. Sharing one column between the decimator and the
interpolator would save about 500 more cells, but the two sit on opposite
sides of the partition's U, so we keep each filter's multipliers beside its
data. The multipliers are pipelined in the RTL (partial products, then the
final adder), since a 16x16 product takes 6.8 ns at the slow corner against
the 8.68 ns period.

The RTL keeps ``FILTER_COLUMNS`` = 4 as the other accepted value, with 30-tap
sets (decimator first half 2, -41, -103, -97, 67, 341, 483, 190, -575,
-1356, -1317, 228, 3199, 6563, 8800; interpolator 7, -122, -309, -290, 200,
1024, 1448, 571, -1726, -4069, -3950, 684, 9598, 19689, 26397) and one full
column per filter and rail. Other values stop elaboration.

TDD gate
~~~~~~~~

The gate multiplies each carrier sample by a gain that depends on its state:

============  ===========================================================
state         sample G[g] from D[g]
============  ===========================================================
CLOSED        0
RAMP_UP, i    (D * ramp[i] + 2^14) >>> 15, each rail
OPEN          D unchanged
RAMP_DOWN, i  (D * ramp[31-i] + 2^14) >>> 15, each rail
============  ===========================================================

The ramp has 32 steps (4.17 us), ramp[i] = round(32767 * (1 - cos(pi * (i +
0.5) / 32)) / 2):

   20, 177, 491, 958, 1573, 2331, 3224, 4244, 5381, 6624, 7961, 9379, 10864,
   12403, 13980, 15580, 17187, 18787, 20364, 21903, 23388, 24806, 26143,
   27386, 28523, 29543, 30436, 31194, 31809, 32276, 32590, 32747

The gate *tick* for group g is the cycle with ``ph`` = 13 of group g+3. At a
tick the gate uses the state and index held in that cycle, and then advances:
RAMP_UP i becomes i+1, or OPEN after i = 31; RAMP_DOWN i becomes i+1, or
CLOSED after i = 31. The gate multiplier is time-shared between I and Q.

Switch-point actions reach the chain on ``sw_strobe`` with ``sw_action``
(0 none, 1 wake, 2 open, 3 close). The chain registers them at its pins,
and the action changes the gate state register at the next edge, 4 edges
after the frame counter reached the event's cycle. When an action and a
tick's advance fall on one edge, the action is applied to the advanced
state.

=========  ==============================================================
action     effect
=========  ==============================================================
wake       stopped chain: start the datapath clock, load the delay from
           DELAY, clear the fill counter, start the warm-up. Draining
           chain: cancel the stop. Otherwise none.
open       stopped chain: as wake, and mark an open as pending. Active,
           warm-up running: mark an open as pending. Active, warm-up done:
           CLOSED becomes RAMP_UP 0, RAMP_DOWN i becomes RAMP_UP 31-i;
           a drain is cancelled. Otherwise none.
close      stopped chain: none. Open pending: cancel it, and start the drain
           if the gate is CLOSED. OPEN becomes RAMP_DOWN 0, RAMP_UP i
           becomes RAMP_DOWN 31-i, CLOSED starts the drain. RAMP_DOWN: none.
=========  ==============================================================

The warm-up counts 16 ticks from the first tick at or after the wake. A
pending open takes effect on the edge at which the warm-up ends (CLOSED
becomes RAMP_UP 0). The wake-to-open distance is therefore 226 to 240
cycles. It covers the down rotator's pipeline, the 22-sample decimator
history and three groups of pipeline, so the first sample that the gate
passes depends only on input taken since the wake.

The drain starts when the gate reaches CLOSED after a ramp down, or on a
close of a CLOSED, active gate. It lasts DELAY + 16 ticks, with the delay
loaded at the wake. It covers the delay line, the interpolator's 8 input
samples and the up path's pipeline, so when the clock stops every register of
the up path holds zero. At its end the datapath clock stops and
``chain_active`` falls.

Delay line
~~~~~~~~~~

The delay line holds up to 1,024 carrier samples in two 512x32 SRAMs
(``RM_IHPSG13_1P_512x32_c2_bm_bist`` behind ``sram_512x32``). Address bit 9
selects the SRAM. At every tick while active, the delay line takes G[g] and
gives E[g]:

- DELAY = 0: E[g] = G[g], bypassing the SRAMs.
- DELAY = d >= 1: E[g] = G[g-d] if at least d samples have been written since
  the fill counter was cleared, else 0. The read of address (w - d) mod 1024
  comes before the write of G[g] at the write pointer w, so d = 1,024 reads
  the word about to be overwritten.

The fill counter saturates at 1,024. It is cleared by reset and by a wake of
a stopped chain. The delay in force is loaded from DELAY only at that wake,
so a new delay written while the chain runs or drains waits for the next
start. Nothing in an SRAM is trusted after reset, scan or a stop. E[g] is
presented to the interpolator in the cycle with ``ph`` = 10 of group g+4.

Interpolator
~~~~~~~~~~~~

The interpolator raises the rate by 3 with a 22-tap symmetric FIR at
23.04 Msps. With v[n] = E[n/3] when n is a multiple of 3 and 0 otherwise,

  U[n] = sat16((sum over j = 0..21 of hi[j] * v[n-j] + 2^14) >>> 15)

for each rail. The coefficients sum to 98304 (gain 3) and are symmetric:

==  =====  ==  =====  ==  =====
 j  hi[j]   j  hi[j]   j  hi[j]
==  =====  ==  =====  ==  =====
 0    -49   4   -140   8   7490
 1     91   5  -2445   9  19673
 2    545   6  -4041  10  28575
 3    803   7  -1350
==  =====  ==  =====  ==  =====

Each input sample E[g] gives three outputs, one per phase, from the last
eight E samples. Phase p uses the taps hi[3k+p]. Phase 0 (8 taps) is
symmetric in itself and takes 4 multiplies on pre-added sample pairs. Phases
1 and 2 (7 taps each) are mirror images of each other, so they are formed
from their sum S = P1 + P2, 4 multiplies on pre-added pairs, and their
difference D = P1 - P2, 3 multiplies on pre-subtracted pairs (the middle
term cancels). Then P1 = (S + D) / 2 and P2 = (S - D) / 2, exact because
S + D is always even. A rail thus takes 11 multiplies per group. The absolute
coefficient sums per phase are at most 49,132, so 32-bit sums cannot
overflow and the result equals the formula exactly.

A first version in transposed form kept 58 partial sums of 32 bits per
chain, 1,856 flops with reset. The direct form keeps the samples instead
(runs/, first synthesis).

U[3g], U[3g+1] and U[3g+2] are formed from E up to E[g].

Up CORDIC and output stage
~~~~~~~~~~~~~~~~~~~~~~~~~~

The up phase accumulator ``acc_up`` is on the ungated clock, cleared by reset,
and adds NCO_UP at every output slot. The sample U[3g+p] is rotated with
Y = rotate(U, phi), where phi is the value that ``acc_up`` holds in the cycle
with ``ph`` = 4+5p of group g+6.

Y[3g+p] leaves on ``out_data`` in the cycle with ``ph`` = 4+5p of group g+8,
with the delay in force adding 3d output samples. The output stage is on the
ungated clock. ``out_valid`` is 1 in every output slot after reset, active or
not. ``out_data`` is zero whenever ``chain_active`` is 0.

End-to-end latency
~~~~~~~~~~~~~~~~~~

For delay 0, the sample taken at ``ph`` = 0 of group g in the chain's input
register contributes first to the output in the cycle with ``ph`` = 4 of
group g+8, 124 cycles later. With the top's input register and four output
registers the block latency of that sample is 129 cycles from the edge at
which it is taken at the input port to the cycle in which the first output
that it affects is on the output port, plus 15 cycles per sample of delay.
The samples at ``ph`` = 5 and 10 first affect the same output, 124 and 119
cycles after their edge.

Top
---

Port stages
~~~~~~~~~~~

Every block input is captured by a register at its edge, and every output is
driven from a register at its edge. The fronthaul and antenna input
registers feed the chains' input pins directly. The valid registers of both
input stages are on the ungated clock, because the uplink and downlink
chains count their phase from them. The antenna data register is clock-gated
in idle.

Sums
~~~~

For each direction the top captures both chains' outputs in registers beside
the chains' output pins. A capture register takes zero while its chain's
``chain_active`` is 0 or its carrier is disabled. The sum register adds the
two captures per rail with saturation to 16 bits, a spare register carries
the sum along the spine, and the port register drives the output. A sample
takes 4 cycles from a chain's output register to the block's output
register, against the limit of 5. ``ant_tx_valid`` and ``fh_tx_valid`` are
the OR of the two chains' ``out_valid`` through the same four stages.

Frame timer
~~~~~~~~~~~

The frame counter counts cycles 0 to FRAME_LENGTH, then wraps. The default
FRAME_LENGTH of 1,151,999 gives 10 ms frames. A *frame boundary* is an edge at
which the counter wraps to 0 by counting. The frame number (16 bits) counts
boundaries. Both are cleared by reset.

Pilot correlator and acquisition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The central unit sends a 64-chip pilot at the start of each of its frames, as
64 consecutive fronthaul samples with I = +8192 for a one chip and -8192 for a
zero chip, and Q = 0. Chip k is bit 63-k of 0xA6E3_5C1B_9F04_72D8, so
chip 0 is sent first. The correlator keeps the sign bits (bit 31 of
``fh_rx_data``) of the last 64 valid fronthaul samples and counts the
positions where the sign matches the chip (a one chip matches sign 0).
Reset clears the history to 64 signs of 0. A *detection* is a valid sample
after which the count is at least PILOT_THRESHOLD (default 60).

The timing error of a detection is e = f - PILOT_CYCLE, wrapped into
[-(FRAME_LENGTH+1)/2, (FRAME_LENGTH+1)/2), where f is the frame counter's
value in cycle s, the cycle in which the fronthaul input register holds the
detected sample. The error takes PILOT_CYCLE as held in cycle s+1 and, for
the wrap, FRAME_LENGTH as held in cycle s+2. The counter correction of an
acquisition takes both as held in cycle s+6. A register write with W3 sampled
at edge t (interface specification, Command timing) is held from cycle t+2,
so it counts for the error if t <= s-1 and for the correction if t <= s+4.
Edges s and s+5 carry fronthaul samples, so no W3 is sampled there, and a
FRAME_LENGTH read in cycle s+1 would give the same error as the one in s+2.

The wrap must hold for every counter value up to 2,097,151 and every
PILOT_CYCLE, so the difference can be many frames long. We never divide on
the sample's path. A residue unit keeps the counter's and PILOT_CYCLE's
residues modulo FRAME_LENGTH + 1, and the correlator's third stage (cycle
s+3) takes their difference, which lies within one frame, so one add or
subtract of FRAME_LENGTH + 1 wraps it. The unit runs three cycles behind the
counter: in cycle c it holds the residue of the counter of cycle c-3 and of
PILOT_CYCLE of cycle c-2, both modulo FRAME_LENGTH + 1 of cycle c-2, which
is exactly what the rule asks for a sample with s = c-3.

Between writes the counter's residue steps as the counter does. It returns
to 0 at a boundary and after FRAME_LENGTH + 1 counts, and a correction
loads PILOT_CYCLE's residue plus 8, wrapped once. A FRAME_LENGTH or
PILOT_CYCLE packet is divided before its value is held. Its W2 carries the
value, and the divisor (the written FRAME_LENGTH + 1 for a length packet,
the current one otherwise) is loaded from it. Its odd multiples load a cycle
later from the divisor; in that cycle a first step takes the divisor's
triple from its low twelve bits, which is exact wherever a first step's
partial value, below 4,096, can reach it. At W3 (edge t) a restoring
division starts, three quotient bits a cycle. Bits 20:12 of a dividend are
below 512, so below any divisor, and four cycles cover bits 11:0. The last
three steps are formed in cycle t+3 and load at edge t+4, when a write held
from t+2 is two cycles old. The division runs for every such packet, and its
results are taken only if the write goes ahead.

There are two dividends. One is the written PILOT_CYCLE, or PILOT_CYCLE
itself for a length packet, taken at W2. The other is the counter's. From
W2 until W3 it follows the counter's value of the next cycle plus one, so
that at W3 it holds the value of cycle t+1 as the counter counts, and the
residue unit applies a boundary in cycle t afterwards. A length write takes
this result as the counter's residue. When a correction is due in cycle t,
t+1 or t+2, the dividend follows the frame timer's corrected value instead.
A correction in cycle t puts that value in the counter in cycle t+1. One in
cycle t+1 or t+2, after a write of either register, loads a value derived
from the registers before the write, so its residue is the result, and the
counter's own value of cycle t+1 or t+2 is then needed by no detection,
because the acquisition ignores the detection of every sample in the 7
cycles up to the correction. Any other correction loads a value derived
from the registers as they are, and its residue is PILOT_CYCLE's plus 8,
wrapped once.

The correlator compares its count for the sample with PILOT_THRESHOLD as
held in cycle s+3, so a threshold write counts for the sample if t <= s+1.
The detection is known in cycle s+4 and is judged there with the lock state
held in that cycle. It is acquired if the frame timer is UNLOCKED in cycle
s+4 and tracked if it is LOCKED. A drop of the lock that takes effect by
then (a CONTROL write of bit 1 with W3 at s+2 or earlier) or a loss of lock
at a boundary at edge s+4 or earlier thus makes the pilot an acquiring one.
A drop-lock write with W3 at s+3 or s+4 of an acquiring detection changes
nothing, and the acquisition completes.

========  ================================================================
state     behaviour
========  ================================================================
UNLOCKED  The whole frame is searched. At the first detection the frame
          counter is corrected so that it would have held PILOT_CYCLE in
          cycle s. The correction shows from cycle s+8 and never counts as a
          frame boundary. Where PILOT_CYCLE + 8 is above FRAME_LENGTH, the
          correction subtracts FRAME_LENGTH + 1 once, and a counter still
          above FRAME_LENGTH counts on to 2,097,151. The state becomes
          LOCKED in cycle s+8, with the correction. The frame in which this
          happens makes no loop update.
LOCKED    Only detections with abs(e) <= 64 count, and only the first in a
          frame. A drop-lock write or a correction clears the frame's
          counted detection. At each boundary, a frame with a detection
          updates the loop with its e. After 4 frames in a row without one,
          the state returns to UNLOCKED.
========  ================================================================

Release 1.1 changed the acquisition logic in two places to follow the
interface specification's frame timing rules, where release 1.0 did not. A
3-bit settle counter, loaded with 7 by an acquiring detection, now makes the
logic ignore every detection judged in the 7 cycles after it (release 1.0
ignored only the 3 cycles up to the correction). A detection counted in the
last cycle of a frame now belongs to that frame. It starts the frame's loop
update at the boundary, with its own error through a 12-bit multiplexer ahead
of the loop error register, and clears the miss count. The change adds the 3
settle flops and removes no register. Flat synthesis of the top went from
10,224 cells (1,869 flops, 265,145 um2) to 10,301 cells (1,872 flops,
266,135 um2). The counter, its compare and the multiplexer account for only
a part of the 77 cells, and the rest is ABC mapping unchanged logic
differently.

Reset and a write of 1 to CONTROL bit 1 give UNLOCKED. This aligns the frame
counter once, from the pilot, and leaves only the residual drift to the
VCXO loop.

For example, a PILOT_CYCLE write from 400 to 430 with W3 at s+2 of an
acquiring pilot gives an error against 400 and a counter aligned to 430. The
next pilot is then measured against 430, as it would be after a write well
before the pilot.

Likewise, with PILOT_CYCLE 100 and f = 800, a FRAME_LENGTH write from 999 to
1,999 gives e = 700 with W3 at s-1 and e = -300 with W3 at s+1. With
PILOT_CYCLE 1,500, the same write corrects the counter to 1,508 with W3 at
s+4 and to 508 with W3 at s+6.

PI filter and VCXO word
~~~~~~~~~~~~~~~~~~~~~~~

At a boundary that ends a LOCKED frame with a detection, with CONTROL bit 0
(loop enable) set, and with e clamped to -2048..2047:

  integ = clamp(integ + KI * e, -2^23, 2^23 - 1)

  vcxo_word = clamp(32768 - ((KP * e + integ) >>> 6), 0, 65535)

KP and KI are unsigned 8-bit fields of LOOP_GAINS (defaults 64 and 4). A
positive e means that the pilot came later than expected, so our clock runs
fast and the word falls. The new word and a one-cycle ``vcxo_update`` appear
together in the 4th cycle after the boundary. A drop-lock write cancels
the loop update of its frame. Reset gives integ = 0 and vcxo_word = 32768.
While the loop is disabled, a write to VCXO_WORD sets the word and clears
integ, with an update strobe.

Event sequencer
~~~~~~~~~~~~~~~

Two event tables of 256 entries sit in ``RM_IHPSG13_1P_256x32_c2_bm_bist``
SRAMs behind ``sram_256x32``. One is active and the sequencer reads it; the
other is the shadow that configuration writes. An entry is:

=======  ==============================================
bits     field
=======  ==============================================
31       valid; an entry with 0 ends the table
30:29    0
28:27    action for ``u_chain_ul1``
26:25    action for ``u_chain_ul0``
24:23    action for ``u_chain_dl1``
22:21    action for ``u_chain_dl0``
20:0     frame cycle
=======  ==============================================

Actions are 0 none, 1 wake, 2 open, 3 close. One entry carries the actions of
all four chains for one frame cycle, so chains that switch in the same cycle
do so from one entry. Cycles must rise strictly within a table. An entry
whose cycle is not above the previous one's, or is above FRAME_LENGTH, ends
the table for that frame. Whether an entry between the old and the new
length acts is free in the frame in which FRAME_LENGTH changes and in the
next one. After entry 255 the table ends.

The sequencer issues an entry's actions when the frame counter equals its
cycle. The strobe then takes 4 edges to each gate's state register:
sequencer strobe register, distribution register, chain pin register, gate
state. The limit is 4, so no stage can be added for a far instance. The SRAM
read is registered at the SRAM's pins before the compare, so an entry is read
three cycles before its cycle comes up. The sequencer keeps up to three
entries of the frame under way read, at the pins or queued, which issues
events in adjacent cycles.

Three cycles before every boundary the sequencer starts reading the next
frame's table at entry 0, into a second queue of three. The frame timer flags
that cycle for each kind of boundary: counting up to FRAME_LENGTH (compared
with the FRAME_LENGTH of that cycle, as the wrap is), counting up to
2,097,151, and a correction that lands on FRAME_LENGTH or one below it. At the
boundary the second queue becomes the current one, and whatever the ending
frame still holds in the queue, at the pins or in flight is dropped. Events in
the last cycles of a frame and in cycles 0, 1 and 2 of the next thus all
issue. A correction drops the rest of its frame's entries the same way.

The sequencer issues events only in frames that begin at a boundary and are
LOCKED in their cycle 0, with a valid active table. The active table becomes
valid at the first swap after reset. A commit swaps the tables at the first
boundary that is at least 4 cycles after the commit reaches the sequencer.
From the commit until the swap, shadow-table writes and further commits are
refused.

Configuration parser
~~~~~~~~~~~~~~~~~~~~

The parser reads tagged words from ``fh_rx_data`` in cycles where
``fh_rx_valid`` is 0, checks the CRC-32 of each packet and executes its
command: a write or read of a top register, a chain register or the shadow
table, or a commit. It answers with status words in idle cycles of
``fh_tx``. The packet and status formats and the latencies are in the
interface specification.

Chain distribution
~~~~~~~~~~~~~~~~~~

For each chain, a register stage beside its control pins drives
``sw_strobe``, ``sw_action``, the configuration bus and ``rst_n``. Its reset
register is on the ungated clock. The rest of the stage is clock-gated in
idle and enabled whenever a strobe, a configuration access or a reset is
under way.

Reset
-----

``rst_n`` is synchronous and active low. It passes through a port register,
the chain distribution's reset register and the chain's pin register, so a
chain's registers are reset at the edge after its pin register holds the
reset. The top's own reset goes through two matching registers, so the top
and the chains leave reset on the same edge. If rst_n is first sampled high at
edge E, every register updates normally from edge E+3 on, and the port
registers take their first input at edge E+3.

The least reset length is 16 cycles of ``rst_n`` low. Reset reaches the gated
datapath because a chain's root clock gate is enabled while its reset is
asserted, and every top clock gate is enabled from the assertion of reset
until its release has passed every reset stage. A carrier whose
``strap_carrier_en`` bit is 0 keeps both its chains in reset through their
``carrier_en`` pin. A chain runs its datapath clock through the block reset
(``rst_n``) but not while ``carrier_en`` alone holds it, so a disabled
carrier's chains are reset with the block and then stop their clock. A first
version counted 8 cycles of any reset instead, and a counter that powered up
at its end value never opened the clock, which a gate-level simulation from
a random start showed. In ``test_mode`` no reset holds a flop: the
strap-held reset is overridden.

The registers reset are: every control register, the phase counters and phase
accumulators, the gate state, the delay line's pointers and fill counter, and
every register of the up path (interpolator, up rotator, output stage). The
down path (rotator pipeline, decimator history and MAC pipelines) and the
gate multiplier's pipeline are not reset. Their contents cannot reach an
output, because the gate is CLOSED from reset until the warm-up after a wake
has flushed them.

Clocking and power
------------------

One clock, ``clk``, enters at the south edge and feeds a root at the die
centre. The top tree reaches the four partition ``clk`` pins at equal distance
and balances them against the partition's own insertion delay, which is the
mean arrival at the partition's registers after its clock pin as its views
stage measures it at each corner. The middle of the view's min and max clock
tree paths, used up to release 1.3, follows the partition's earliest sinks
rather than its registers.

Every register, clock gate and port register of one level should be clocked
near that level's mean arrival, since the port budgets assume both sides at
the mean. The tree builder pads the ungated branches, which are short, to
the depth of the gated ones. In the partition every clock pin of the ungated
side except the root gate's sits behind one buffer (``clk_ungated_buffer``),
so that this padding is shared, and at both levels the padding chains of
``buf_8`` are rebuilt from delay cells (``dlygate4sd3_1``) with a few
``buf_2``, matched to each chain's delay at both corners. A delay cell gives
as much delay as six ``buf_8`` stages, so the ungated tree draws far less in
idle, where it is the largest consumer.

Inside the partition, a root clock gate (``sg13g2_slgcp_1`` behind
``tda_clock_gate``) stops the datapath while the chain is inactive. Control,
configuration, the phase counter, the phase accumulators, the output stage
and the reset logic stay on the ungated branch. The ``in_data`` pin register
is on the gated branch: its data is used only while the chain runs, and on
the ungated clock it would toggle with the fronthaul stream in idle. The
down and up paths take ``ph`` through the root gate's enable and see 0 while
it is low. The filters decode their coefficient and pair selects from it, and
with the free-running ``ph`` that logic and the inputs of the stopped
registers kept switching in idle, 0.33 mW per partition (runs/, Unit sizes
and idle power by unit). Every datapath edge follows a cycle with the enable
set, so the registers load the same values as with ``ph`` itself. The
configuration registers sit behind a write-enable clock gate. Enables in the
datapath become clock gates in synthesis. ``test_mode`` forces every clock
gate on, and the paths of an inactive chain then see ``ph`` as 0, which
matters only for what a scan capture loads.

Idle means no chain active: only the frame timer, correlator, PI filter and
parser are live. Full load means all four chains active with their gates
open and full-scale input on both streams. In idle every top unit outside the
timing loop and the parser is clock-gated: the sums, the capture and spare
registers, the chain distribution (but its reset register) and the antenna
data register. Only the output valid strobes stay clocked, and the data
registers hold zero. The idle standard-cell power must be at most 15% of full
load, both from the testbench's workload.

Each gated clock stops soon after the work that needs it, as the table below
gives. A gated clock has an edge at the end of cycle k only if its row holds
in cycle k. The rows leave a margin of 8 cycles, which covers the flush of
the sums to the port register, the lead of the antenna register ahead of a
wake and the capture of a chain read. Every gated clock also runs in a block
reset and in the 8 cycles after ``rst_n`` is last sampled low. The signals
named are the partition pins as the top sees them.

==============================================  ==========================================================
gated clock                                     runs in cycle k only if
==============================================  ==========================================================
datapath of one chain (its root clock gate)     ``chain_active`` is 1 in cycle k
antenna data register                           an uplink chain has ``chain_active`` = 1 in cycle k, or
                                                an uplink chain's ``sw_strobe`` is 1 in a cycle from
                                                k-8 to k+8
capture, sum and spare registers of one         a chain of that direction has ``chain_active`` = 1 in a
direction, and the ``ant_tx`` port data         cycle from k-8 to k
register
``fh_tx`` port data register                    as the uplink sum, or a status answer is queued or being
                                                sent in a cycle from k-8 to k
distribution stage of one chain                 that chain's ``sw_strobe``, ``cfg_wr`` or ``cfg_rd`` is 1
                                                in a cycle from k-8 to k+8
==============================================  ==========================================================

For example, when ``u_chain_ul1`` stops alone at the end of its drain while
``u_chain_ul0`` is stopped and no strobe is near, the antenna data register
has no edge after the last cycle with ``chain_active`` = 1, and the uplink
sum has none from 9 cycles after it.

Test
----

Scan uses mux-D flops. Each partition has 4 chains and the top 4 of its own,
joined into the block's 8 chains (``scan_in[7:0]``, ``scan_out[7:0]``). The
scan ports are declared in the RTL of both levels, with outputs tied low
until insertion. The chain lengths and the shift time at 25 MHz are set from
the first synthesis's flop count (runs/).

Spare cells
-----------

Both levels carry spare cells, so that a fix found after tape-out can be made
as a metal-only ECO: new wiring on Metal1 and above, with every base layer
as it was. The flow places them after global placement (``spares`` stage),
in clusters on an even grid, and names each ``spare_N_CELL_K`` after its
cluster N. A late fix in the top is most likely a register and a few gates
of control logic in the frame timer, the sequencer or the parser. In a
partition it is a gate or two in the control or gating logic, now and then
a register. The clusters follow the cells that the synthesized netlists use
most (NAND2, NOR2, inverters, OAI21, AOI21 and XNOR2 lead both), with a flop
and a clock gate for a new register.

================================  ================  ================
cells in one cluster              ``tda_chain``     ``tarn_tda``
================================  ================  ================
``sdfrbpq_1`` (scan flop)         2                 1
``slgcp_1`` (clock gate)          1                 0
``inv_1``, ``inv_4``              2, 1              1, 1
``buf_1``, ``buf_4``              1, 1              1, 1
``nand2_1``, ``nor2_1``           2, 2              1, 1
``and2_1``                        1                 1
``a21oi_1``, ``o21ai_1``          1, 1              1, 1
``mux2_1``, ``xnor2_1``           1, 1              1, 1
``tielo``, ``tiehi``              5, 1              4, 1
cluster area                      333.9 um2         212.3 um2
clusters                          6 x 4 = 24        14 x 2 = 28
spare area                        8,013 um2         5,945 um2
================================  ================  ================

Every spare input is tied low, by a tie cell of its own cluster that drives
at most 8 pins (the Liberty fanout limit), and every output is left open.
Each cluster also holds a tie-high with its output open, which holds the
RESET_B pin of an ECO register (every flop of the kit has an asynchronous
reset). Gates and ties are dont_touch, so that no repair resizes, buffers or
removes them, and the tie nets are dont_touch too. Every spare is FIRM from
the moment it is placed, so no later legalization moves it. The flops are
not dont_touch, since the tree builder stops on a dont_touch flop. Their
clock pins are tied low like their other inputs, so they draw no clock power.

An ECO flop takes its clock by metal from a leaf net of the tree, and that
leaf must have at most 7 sinks, because leaves are clustered up to the
fanout limit of 8. The tree stage therefore clocks the spare flops while the
tree is built and ties them again after, so that a leaf with a free load
stays beside every cluster. The spare check reports, for every spare flop,
the nearest such leaf and its cluster's tie-high, and holds the leaf within
the cluster distance below. The partition's clusters have a clock gate for a
new register with an enable. The top's have none, since with the ties shared
(Main sizes) a gate per cluster took the spares over 2.5% of the top's
other cells, and a register with an enable there recirculates through the
cluster's ``mux2_1``. Spare flops are on no scan chain, and the floorplan
and scan check and the scan shift script count them apart.

The clusters keep out of the SRAM and event-table halos (15 um from each
macro), of the partition's north band of 20 um where its input diodes sit,
and of the channels between the partitions and the 15 um bands at their pin
edges. The spread is measured as the straight-line distance from every row,
sampled every 4.8 um along its centre line outside the channels, to the
nearest cluster centre. A column whose foot or head is taken by a macro
spreads its clusters over the rest of its height. The limits are 150 um in
the partition and 120 um in the top, and the worst points of the release
(run C4) are 139.8 um and 114.5 um. The top's spine is 265 um tall, so it
needs two rows of 14 clusters for that reach, which comes to 2.24% (C6) of its
cell area rather than 2%.

The spares are ECO reserve and stay out of the partition's utilization
target of 53% (Main sizes), which is met without them: 53.2% placed, and
54.1% with the spares (C4).

Release 1.3 built the lock-lost flag and block revision 2 from 14 of the
top's spares. Release 2.0 synthesizes that logic, places the spares again,
all free, and scans the two registers like any other.

Floorplan
---------

The die is a row of two partitions above a horizontal spine of top logic and
a row of two below it. Data flows west to east along the spine.

=============  ===========  ===========  ==================================
instance       place        orientation  its input pins face
=============  ===========  ===========  ==================================
u_chain_dl0    north-west   MX           the spine, at the west end
u_chain_dl1    south-west   R0           the spine, at the west end
u_chain_ul0    north-east   R180         the spine, at the east end
u_chain_ul1    south-east   MY           the spine, at the east end
=============  ===========  ===========  ==================================

Downlink chains sit near the fronthaul input and uplink chains near the
antenna input. Both directions' chain outputs meet at the die centre, where
the two sums, the frame timer, the sequencer and the clock root sit. The
centre of the spine holds no macro. The tables can move outwards only as far
as the partitions' control pins, which leaves about 320 um (at least 300 is
required), enough for the sums and their routing. The two event tables
sit one on each side of it, against the spine's edge in the stretch of
partition edge between the control pins and the output pins, which holds no
partition pins, with their pin edge facing the middle of the spine. The
correlator, parser and status logic sit at the west end of the spine, beside
the fronthaul ports. The rows along each table's pin edge carry its pin
nets from the sequencer, so the placer keeps its cells 36 um from that edge
(a soft blockage beyond the 12 um halo), and only the pins' diodes and
repair buffers sit there. A clock gate whose registers the placer leaves in
groups more than 300 um apart gets a copy for each far group before the tree
is built, so that no leaf of the tree spans the spine. The south ports reach the spine through the plain
channel between the two southern partitions, at most 60 um wide, and the
northern channel matches it.

Inside the partition (R0), all pins are on the north edge. From west to east:
``in_data[31:0]`` and ``in_valid``; then ``clk``, ``rst_n``, ``carrier_en``,
``strap_carrier``, ``strap_dir``, ``sw_strobe``, ``sw_action[1:0]``,
``cfg_wr``, ``cfg_rd``, ``cfg_addr[5:0]``, ``cfg_wdata[31:0]``,
``cfg_rdata[31:0]``, ``chain_active``, ``scan_en``, ``test_mode``,
``scan_in[3:0]``, ``scan_out[3:0]``; then ``out_data[31:0]`` and
``out_valid`` at the east end. The ``clk`` and switch-point pins sit at the
middle of the edge, so by the mirror symmetry all four copies have them at
the same distance from the die centre. Every input is registered within
150 um of its pin and every output leaves a register within 150 um of its
pin.

The two delay-line SRAMs lie side by side, flush with the south core edge,
with their pin edge facing north into the logic. This keeps their Metal1 to
Metal4 blockage away from the pin edge. The chain runs as a U: input stage,
rotator and decimator down the west side, gate and SRAM write at the bottom,
SRAM read, interpolator and up rotator up the east side to the output pins.
The SRAM read-data registers sit at the SRAM pins and the root clock gate
beside the ``clk`` pin. Every SRAM signal input (address, data, enables) has
an antenna diode 2.5 um outside its pin edge, placed by the global-route
stage after hold repair, since the router's antenna check leaves out the
SRAM's own Metal2 behind each pin, up to 69 times the gate area
(``flow/tda_chain/macro_diodes.tcl``).

The partition's outline is a committed figure of its floorplan settings
(``floorplan(core_size)``), release 1.3's core of 1278.72 x 733.32 um. The
floorplan stage still prints the core that the synthesized cells would give at
53%, and the outline is computed again only when the placed utilization moves
by more than half a point from the mission's figure.

Main sizes
~~~~~~~~~~

=====================================  ==================================  ==================================
figure                                 planned                             built (runs/, T4 and T7 unless
                                                                           marked)
=====================================  ==================================  ==================================
partition cells                        18,000 (est.)                       21,285 synthesized (d9db1fb),
                                                                           26,447 routed
partition standard-cell area           about 450,000 um2 (est.)            396,165 um2 routed
SRAMs per partition                    2 x 416.64 x 191.34 um              the same
                                       = 159,440 um2
partition utilization                  53%: cells without fill or          53.3% placed
                                       decap, plus SRAMs, over the core
partition core                         about 1,150,000 um2,                1278.72 x 733.32 um = 937,711 um2
                                       near 1,380 x 835 um                 (die 1288.32 x 740.88 um)
top cells and SRAMs                    13,000 (est.) and                   10,218 synthesized (d9db1fb),
                                       2 x 416.64 x 118.78 um              17,245 routed
block cells, 4 partitions and top      about 85,000 (est.)                 95,358 synthesized (d9db1fb),
                                                                           123,033 routed
spine                                  full width, about 245 um high       full width, 264.6 um high
                                       (est.)
die                                    near 2,860 x 1,955 um, 1.46:1       2653.44 x 1761.48 um, 1.51:1
                                       (est.)
spare cells, partition                 about 2% of the cell area, every    7,838 um2 in 24 clusters (C4)
                                       row within 150 um of a cluster
spare cells, top                       about 2% of the cell area, every    6,604 um2 in 28 clusters (C4)
                                       row within 120 um of a cluster
=====================================  ==================================  ==================================

The partition core follows from the cells: (450,000 + 159,440) / 0.53 =
1,150,000 um2. Partition sizes are multiples of the row height (3.78 um) and
of the Metal4 pitch (0.48 um), and pin positions are symmetric under
mirroring, so every copy lands on the top's tracks. The core came out
smaller than planned because the first synthesis gave less cell area than
the estimate, and the 53% was kept.

We measure where the cells go with a synthesis that keeps every module as a
netlist of its own, with the flow's script and settings otherwise
(``make unit-sizes``). Keeping the units apart costs 5% at the partition and
7% at the top, because constants and shared terms no longer cross module
boundaries, so the units add up to a little more than the flat netlist that
the flow builds. Flops are counted before scan insertion, which swaps each
for its mux-D twin one for one. The partition (d9db1fb):

==============================  ======  =====  ==========
unit                             cells  flops  area (um2)
==============================  ======  =====  ==========
down rotator                     3,606    250      40,713
decimator                        5,590  1,006      91,630
gate                             1,202    136      16,244
delay line, without SRAMs          644    132      10,866
interpolator                     6,227    708      85,710
up rotator                       3,564    270      41,921
control                          1,242    175      17,244
pin registers and output stage     253    114       6,610
clock gates                         33      0       1,018
ties and buffers                    33      0         294
total, units kept               22,394  2,791     312,248
total, flat                     21,285  2,779     301,876
==============================  ======  =====  ==========

The two filters hold 53% of the partition, which is why the column count sets
its size. Each folded rotator holds about 3,600 cells, against about 6,750
unfolded. The top's own logic (d9db1fb), without the partitions and the event
tables:

============================  ======  =====  ==========
unit                           cells  flops  area (um2)
============================  ======  =====  ==========
port stage                       232     76       4,901
downlink sum                     743    168      13,151
uplink sum                       743    168      13,151
frame timer                    1,076    122      14,032
pilot correlator               1,500    194      20,948
frame acquisition                183     48       3,496
PI filter                      2,059    145      25,182
event sequencer                1,173    220      18,766
configuration parser           1,447    188      21,731
status sender                    852    143      13,380
chain distribution (4)           404    316      16,119
registers                        412     84       6,808
reset and glue                     8      3         187
clock gates                       44      0       1,357
ties and buffers                  32      0         232
total, units kept             10,908  1,875     173,441
total, flat                   10,218  1,869     166,168
============================  ======  =====  ==========

T4 and T7 were built from 9794378, whose flat synthesis gave 21,359 and
10,213 cells. The RTL has changed since only in the filters' schedule
registers. Placed and routed, the block holds 123,033 standard cells without
fill, 45% over the estimate of about 85,000:

====================================  =========  ========  =============
cells                                 partition  top       block (4 + 1)
                                      (T4)       (T7)
====================================  =========  ========  =============
flops (scan)                              2,779     1,869         12,985
clock gates                                  33        44            176
logic                                    17,182     7,642         76,370
ties                                      3,001     2,097         14,101
hold buffers and delay cells                428       640          2,352
clock-tree buffers                        1,033     1,363          5,495
timing and repair buffers                 1,854     2,859         10,275
antenna diodes                              137       731          1,279
function (flops, gates, logic)           19,994     9,555         89,531
added by the physical flow                6,453     7,690         33,502
estimate                                 18,000    13,000         85,000
====================================  =========  ========  =============

The function itself comes to 89,531 cells, 5% over the estimate. The
partition is 1,994 cells over its 18,000 with the fewest accepted filter
columns, and the top is 3,445 under its 13,000. The other 33,502 cells come
from the physical flow, and the estimate counted none of them. Ties are the
largest share. Every flip-flop of the kit has an asynchronous reset pin,
which we tie high, and the clock-tree stage gives every tied pin a tie cell of
its own, so the block holds a tie for each of its 12,985 flops and about
1,100 more for constant inputs. Port and long-wire buffers, the clock trees
with the delay buffers that balance them, hold buffers and antenna diodes
make up the rest. Synthesis leaves one tie per constant and none of these
buffers, which is why its count (95,358 flat) lies much nearer the estimate.

From release 2.0 nearby tied pins share a tie, at most 7 to a tie (one below
the fanout limit, so that an ECO can add a load) and within 80 um, which
takes the ties from 14,101 to 2,152 (run C6). The block then holds
113,014 placed standard cells without fill, spares included (C6).

Timing
------

The period is 8.68 ns with 0.26 ns setup and 50 ps hold uncertainty and 5%
OCV. The 512-word SRAM read (6.4 to 6.5 ns at the slow corner) and a 16x16
multiply (6.8 ns) nearly fill it. Multipliers are pipelined in the RTL, and
the SRAM read data is registered at the SRAM pins with no logic in front of
the register.

Partition port budgets count from the mean clock arrival at the partition's
registers. The first budget gives each side half the period on every
partition port, since both sides are registered near the pins. One
constraint set holds for all four places. It was revised once, from the first
flat timing run with extracted parasitics across both levels, so that both
sides of each port group keep the same margin, and each port's worst slack in
each of the four contexts is recorded before and after, at both corners
(Port budgets).

Power grid
----------

The partition grid is Metal5 straps, also over the SRAMs whose supply pins
run on Metal4, and TopMetal1 straps, which are its supply pins. The top grid
is TopMetal1 and TopMetal2, joined to the partitions' TopMetal1 pins. The
block is fed at both ends of each TopMetal2 strap, at the west and east edges,
and these points are the sign-off sources. The static IR-drop limit of 3% is
shared as 1.5% for the partition and 1.5% for the top, because the drops of
the two levels add.

Derivative ``tarn_tda_1k``
--------------------------

The derivative is the same block with one 1024x32 SRAM
(``RM_IHPSG13_1P_1024x32_c2_bm_bist``, 416.64 x 336.46 um) in each
partition's delay line in place of the two 512x32, so the block holds six
SRAMs instead of ten and each partition 19,257 um2 less macro area. Its
function, registers, ports, pins, clocks, modes, corners and port budgets are
release 2.0's, and its builds sit beside release 2.0's without changing any
file that release 2.0 reads.

=================================  =========================================================
item                               name
=================================  =========================================================
levels                             ``tda_chain_1k`` (partition), ``tarn_tda_1k`` (block)
modules                            ``tda_chain``, ``tarn_tda``, ``chain_delay_line``, as in
                                   release 2.0
delay line and SRAM wrapper        ``rtl/chain_1k/chain_delay_line.sv``,
                                   ``rtl/chain_1k/sram_1024x32.sv``
design files                       ``designs/tda_chain_1k.json``, ``designs/tarn_tda_1k.json``
flow settings                      ``flow/tda_chain_1k/settings.tcl``,
                                   ``flow/tarn_tda_1k/settings.tcl``, each release 2.0's
                                   settings with the derivative's changes after them
sign-off                           ``signoff/tda_chain_1k.toml``, ``signoff/tarn_tda_1k.toml``
build folders                      ``build/tda_chain_1k``, ``build/tarn_tda_1k``
=================================  =========================================================

The derivative's RTL sits in a folder of its own because release 2.0's file
lists, ORFS configurations and synthesis keys read every file under
``rtl/common`` and ``rtl/chain``. A second ``chain_delay_line`` there would
give release 2.0 two definitions of the module, and even a new wrapper there
would change release 2.0's synthesis key.

Delay line and read path
~~~~~~~~~~~~~~~~~~~~~~~~

The ring of 1,024 words is one SRAM, addressed by the whole write or read
pointer. The schedule is release 2.0's: the read command is held in
``ph`` = 7, the write command in ``ph`` = 8, the read data is registered at
the SRAM's pins at the end of ``ph`` = 8, and ``dly_sample`` takes it
through the bypass and fill select at the end of ``ph`` = 9.

The 1024x32's clock-to-output at the slow corner is 7.14 to 7.55 ns over its
Liberty table, about 0.87 ns longer than the 512x32's, which leaves 0.66 to
0.81 ns of the period for the pin register's setup, its wire and the skew
between the SRAM's clock pin and the register. Two schedules keep the delay
line's latency. One keeps the pin register, as above. The other drops it
and lets ``dly_sample`` take the SRAM's outputs two edges after the read,
under a two-cycle exception from the SRAM's clock pin. Moving only the pin
register's capture to the end of ``ph`` = 9, or ``dly_sample`` to
``ph`` = 10, would make every delayed sample one tick late, which the
locked ``delay`` case catches.

We kept the pin register, because the first placed path report showed
the read path as the partition's worst, with margin at every stage, and a
single-cycle path needs no exception. The path is the SRAM's ``A_DOUT`` to
``u_delay_line.read_data``, with no logic between:

=============================  ==============  ====================  ====================
stage (run M1a)                slack (ns)      SRAM clock pin (ns)   register clock (ns)
=============================  ==============  ====================  ====================
placed, ideal clocks           +0.452          0                     0
clock tree                     +0.247          2.221                 1.973
global route                   +0.225
routed, extracted              +0.214          2.20                  1.92
routed, sign-off (C8)          +0.224
=============================  ==============  ====================  ====================

The clock-to-output with 5% OCV is 7.65 ns and the scan flop's setup 0.32 ns.
The SRAM's clock pin sits 0.28 ns later in the tree than its registers. Taking
it early would add that much margin, but the path closes without it.

Derivative floorplan
~~~~~~~~~~~~~~~~~~~~

The partition is as wide as the spine allows and as tall as 53% placed
utilization needs. Each event table at the top sits 12 um beyond its
neighbouring partition's control pins, which start at the partition's middle,
so the macro-free spine centre shrinks one for one with the partition's
width: at 1,269.6 um it would be about 297 um against the 300 um required.
The core is therefore 1264.32 um wide, the narrowest multiple of the Metal4
pitch pair whose die (1273.92 um) reaches 1,273 um. Its height of 188 rows
(710.64 um) gives 53.16% placed utilization in run M1a, counted as for
release 2.0 (standard cells without spares or fill, plus the SRAM, over the
core). The die is 1273.92 x 718.20 um, 914,925 um2.

The SRAM lies flush with the south core edge, pins north, away from the
partition's pin edge, where the delay line's write and read meet at the bottom
of the chain's U. We placed and routed two positions along that edge:

=====================================  ===================  ===================
figure                                 centred (M1a)        west corner (M1b)
=====================================  ===================  ===================
SRAM x in the core                     423.84 um            0
worst setup, placed                    +0.452 ns            +0.432 ns
SRAM read path, clock tree             +0.247 ns            +0.092 ns
worst setup, global route              +0.225 ns            +0.100 ns
global-route overflow                  0                    0
Metal2 / Metal3 usage                  55.2% / 55.4%        55.5% / 56.1%
global-route wirelength                1,342,850 um         1,354,507 um
=====================================  ===================  ===================

Both worst paths are the SRAM read. In the west corner the tree reaches the
SRAM's clock pin 0.42 ns after the read-data registers (2.296 against 1.875
ns), against 0.25 ns when centred, so the read path loses 0.155 ns there.
Routing is a little longer too, with no overflow in either. We chose the
centred position.

The block keeps release 2.0's arrangement: four mirrored partitions around
the full-width spine of 70 rows, 57.6 um channels, and the event tables
beside the spine's centre. It comes to 2624.64 x 1716.12 um (4,504,157 um2,
1.53:1), with 300.96 um of macro-free spine centre. On this smaller die the
placer keeps its cells 24 um from each table's pin edge (12 um beyond the
halo) rather than 36 um, and global routing derates Metal2 0.2 rather than
0.3, since the deeper band and derating crowded the spine's west end until
its nets were routed many times their length (runs/, Release 2.1). The IR-drop
sources of its sign-off settings are the two ends of each TopMetal2 strap at
this outline, written by ``scripts/derivative_signoff.py`` and checked against
the straps of the placed grid.
