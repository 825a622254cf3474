Release 2.1
===========

Release 2.1 mends two faults of the top's event sequencer and frame timer,
which release 2.0 and the derivative ``tarn_tda_1k`` share, wraps the timing
error for every counter value and PILOT_CYCLE, and makes the flat timing
check judge its slack. The partitions are unchanged. A first build of the
top with a divider in the correlator did not meet timing (Q1 to Q12 below),
so both parts were first rebuilt without the wrap (C9 is ``make signoff`` and
C10 is ``make signoff-1k``, both of a clean checkout of commit eb1bdf9, whose
flow inputs are fb2e0f8's). The wrap then came back as residues of the
counter and PILOT_CYCLE (commit 57ded22), built as C11 (``make signoff``
of ec0c5b4) and C12 (``make signoff-1k`` of 57ded22), all four at
NUM_CORES=4. That residue unit kept the old values' residues for 15 cycles
after a write. The residues are now exact in every cycle (V1 to V7 below
settled the logic), and the release is C13 and C14 (``make signoff`` and
``make signoff-1k`` of 7add296, NUM_CORES=6).

Lost switch points at frame boundaries
--------------------------------------

The sequencer read the next frame's first entries only from a prefetch that
the frame timer raised when the counter held FRAME_LENGTH - 2, and kept them
in the one three-slot queue behind whatever the ending frame had left. Two
things then went wrong.

A frame-length cut left an entry of the ending frame (cycle 1,501 in a
frame cut to 1,500) behind the head. Only the head was checked for staleness,
so that entry blocked the queue for two frames. Every boundary whose last
cycles the counter never showed at FRAME_LENGTH - 2 (a correction onto
FRAME_LENGTH or one below, the wrap at 2,097,151, a length write two or
three cycles before the end) had no prefetch, and the fetch restarted at the
boundary itself. Entry 0 then reached the queue in cycle 3 and every entry
for cycles 0 to 2 was dropped as passed.

The sequencer now fills a second queue with the next frame's entries from
its prefetch on, and at the boundary that queue becomes the current one
while every entry of the ending frame, in a slot, at the pins or in flight,
is dropped. The frame timer flags every boundary three edges ahead: the
counter at FRAME_LENGTH - 2 against the FRAME_LENGTH of that cycle
(``count_ahead``), the counter at 2,097,149, and a correction that lands on
FRAME_LENGTH (flagged the cycle before it, from PILOT_CYCLE) or one below it.
A simulation check in the sequencer requires every boundary to come exactly
three edges after its prefetch. It held in all 19 scenarios, and with the
correction's prefetch taken out it failed ``correction_last_cycle``. Neither
the old restart nor the passed-entry drop rose in any of them, so both were
removed.

The timing error's wrap
-----------------------

The correlator adds or subtracts FRAME_LENGTH + 1 once, which covers
differences of up to one and a half frames. A wrap of every value needs the
difference reduced modulo FRAME_LENGTH + 1 with a quotient of up to 12 bits
(FRAME_LENGTH is at least 999), inside the three stages between the sample
and the detection. We built it as restoring division in radix-8 steps. A
random check of that correlator alone (200,000 values of counter,
PILOT_CYCLE and FRAME_LENGTH against the exact formula) gave 0 mismatches,
against 147,525 for release 2.0's, and all 19 scenarios passed with it. It
met timing in synthesis alone (+1.4 to +2.0 ns a stage), but it added about
5,000 cells (the top went from 12,391 to 20,808 placed cells), and once
placed every variant missed by 2 ns or more:

====  =========================================================  ==========  ===========
run   change                                                     global      placed
                                                                 placement   (repaired)
====  =========================================================  ==========  ===========
Q1    radix-8, multiples of the live FRAME_LENGTH in stage 1     -3.14       -1.786
      (a first full build, stopped at the tree)
Q1    the same in the derivative's first full build              n/a         -1.983
Q2    a half-frame offset, so that the wrap is one subtraction   n/a         -3.054
Q3    Q2 with the correlator's registers in a region             n/a         stopped
                                                                             (DPL-0036)
Q4    multiples registered with FRAME_LENGTH                     -2.65       -2.302
Q5    Q4 at a placement density of 0.75                          -3.07       -2.371
Q6    Q4 with heavier timing weights in placement                -2.65       not read
Q7    Q4 with the registers held east of the east table          -7.14       -5.282
Q8    Q4 with the divider's 5,238 cells held there, region       -1.52       -8.566
      removed after global placement
Q9    a fourth stage in the sample's own cycle                   -3.61       -3.509
Q10   Q9, setup repair without buffering                         -3.61       -3.044
Q11   Q9, the 328 ``rebuffer`` cells of repair removed           -3.61       -2.823
Q12   radix-16 steps, one a stage                                -7.29       -6.068
Q13   release 2.0's correlator (fb2e0f8)                         +0.54       +0.471
====  =========================================================  ==========  ===========

Setup slack in ns at the slow corner, all runs of the top ``tarn_tda`` from
a routed partition built from release 2.0's partition inputs, the same as C9's. Each stage of the divider is 20 to 30 gates deep in
ripple form, since ABC's area script maps the prefix adders back to ripple
when the synthesized path meets the period. The placer then spread each
stage over 600 um to a millimetre of the spine, and repair strung chains of
up to 60 ``buf_1`` along the worst paths (about 6 ns of Q9's worst path).
Holding the divider to a region (Q8) made global placement better, but the
placer did not converge with the region (overflow 0.194 when it stopped),
and detailed placement moved cells up to 316.6 um. A lower delay target for
ABC changed no gate, because the area script does not read it.

We took release 2.0's correlator back (Q13) for C9 and C10, and moved the
division off the sample's path. The residue unit (``rtl/top/frame_residue.sv``)
keeps the counter's residue modulo FRAME_LENGTH + 1, which steps with the
counter, returns to 0 where the counter wraps and loads PILOT_CYCLE's residue
plus 8 at a correction, and PILOT_CYCLE's residue. A FRAME_LENGTH or
PILOT_CYCLE write, and a correction, start a radix-2 division of both (12
steps, one 22-bit subtraction a cycle), which divides the counter's value 14
cycles ahead and loads both results 14 cycles after it starts. The
correlator takes a residue in place of the counter or PILOT_CYCLE where
either is above FRAME_LENGTH, so its difference lies within one frame and
release 2.0's single add or subtract wraps it. Synthesis of the top went from
11,284 cells (C9) to 12,841 (C11), and after the tree the worst setup slack
was +0.023 ns against C9's +0.043 ns, on the sequencer's paths in both.

In that first residue unit, for 15 cycles after a write the residues are the old values' (a detection
with s in cycles t+1 to t+15 of a write with W3 at t), and likewise after a
correction that restarts a division. That is a listed departure (design
plan, Pilot correlator and acquisition; integration notes, Open items). The
random check ``make residue-check`` drives the unit and the correlator with
writes, corrections and jumps of the counter and compares every error with
the design plan's formula::

    seed 1: 184280 samples checked, 106114 of them with the counter or PILOT_CYCLE above FRAME_LENGTH, 0 wrong
    seed 1: 15719 samples within 14 cycles of a write or correction, 8067 of them wrong (not judged)
    seed 2: 184874 samples checked, 112631 of them with the counter or PILOT_CYCLE above FRAME_LENGTH, 0 wrong
    seed 2: 15125 samples within 14 cycles of a write or correction, 7933 of them wrong (not judged)
    seed 3: 184405 samples checked, 107689 of them with the counter or PILOT_CYCLE above FRAME_LENGTH, 0 wrong
    seed 3: 15594 samples within 14 cycles of a write or correction, 8056 of them wrong (not judged)
    fault: the bench fails a wrap that adds or subtracts FRAME_LENGTH + 1 once, as it must

Seeds 4 to 9 gave no mismatch either. The bench's first version left every
sample in the 14 cycles after any correction unjudged. Judging those after
a correction that falls outside a write's division, seed 4 showed one
mismatch: a second correction inside the division that a first correction
had restarted, which the design plan counts among the departure's cycles,
and the bench now does too.

Residues exact after a write
----------------------------

The first residue unit kept the old values' residues for 15 cycles after a
write, and the host cannot time a PILOT_CYCLE write against a pilot. The
residues now run three cycles behind the counter (design plan, Pilot
correlator and acquisition): a FRAME_LENGTH or PILOT_CYCLE packet loads the
divisor at W2 and starts its division at W3, one radix-8 digit a cycle, and
the last digit lands at t+4, two cycles after the write is held. The
correlator's third stage wraps the difference of the two residues. The
prefetch for an acquiring correction also takes a flag that the register
bank loads with PILOT_CYCLE and FRAME_LENGTH, in place of the compare of the
live registers that failed setup in C12.

The logic was settled in five builds of both tops, each from the routed
partitions (NUM_CORES=6, two at a time):

====  =======  ==============================================  ===========  ============  ===============================
run   commit   residue unit                                    placed area  placed setup  outcome
====  =======  ==============================================  ===========  ============  ===============================
V1    31dd2c3  three dividends, a start digit and a loop       324,979 um2  -1.874 ns     stopped after placement
               digit each
V2    2c8da6b  two dividends, one digit each                   not read     -0.060 /      global routing did not clear
                                                                            +0.009 ns     its overflow
V3    4e99a86  V2, placement also routability driven           289,716 um2  -0.418 /      global routing did not clear
                                                                            -0.038 ns     its overflow
V4    c317917  three radix-2 steps a cycle, no multiples       251,710 um2  -5.074 /      stopped after placement
                                                                            -4.454 ns
V5    144afb7  V2 less two delayed residues, global route      277,471 um2  +0.169 /      no overflow; -0.819 / -1.915
               derated less                                                 +0.320 ns     ns on global-route parasitics
V6    d28ecd8  V5, digit select as AND-OR                      275,976 um2  +0.076 /      no overflow; -1.298 / -1.426
                                                                            +0.089 ns     ns, repair to -0.513 ns
                                                                                          (1k), on the multiples at W2
V7    1ce4a7c  V6, packet kind from W0, larger multiples a     269,745 um2  +0.124 /      no overflow; repair to -0.661 /
               cycle after W2                                               -0.007 ns     -0.481 ns, then -1.307 ns (1k)
                                                                                          behind a rebuffer chain
====  =======  ==============================================  ===========  ============  ===============================

Setup slack is the tarn_tda / tarn_tda_1k pair at the slow corner. V1's
three digit circuits a dividend spread the unit over the spine, and repair
strung chains of up to 60 ``buf_1`` along its paths. In V2 the unit's
registers reached from x = 290 to 2,267 um along the spine, global-route
wirelength rose from 1.71 m (C12) to 2.34 m, and the router cycled through
its 50 extra iterations beside the two table SRAMs while dropping clock
NDRs. Routability-driven placement (V3) spread the top further, with 2,228
cells in the vertical channel against C12's 582, lost 0.3 to 0.5 ns after
the tree (-0.327 / -0.470 ns), and did not clear the overflow either. Three radix-2 steps a
cycle (V4) were mapped as ripple carry, about 4.3 ns a step. V5 kept V2's
digits, dropped two delayed copies of PILOT_CYCLE's residue, and derated
global routing about a third less (Metal2 0.2, Metal3 0.1, Metal4 0.05,
Metal5 0, TopMetal1 0.05), after which both tops routed globally with no
overflow. The digit then chose its result through a chain of seven selects,
which V6 replaced by an AND-OR of the eight candidates picked from the
thermometer of the compares. V6's worst paths ran from the parser's header
through the packet decode and three multiplier adders into the multiples at
W2, so the packet's kind is now registered at W0 and only the divisor and
its triple load at W2 (the first digit can take no multiple above four),
with five and seven times the divisor formed a cycle later (V7). V7's
derivative ended its global-route stage at -1.307 ns on a path into the
multiples that repair had lengthened by 32 fanout-one ``rebuffer`` cells in a
row, about 4 ns. Taking every chain of four or more such cells out of that
database removed 278 buffers and left -0.178 ns on placement parasitics::

    worst slack max -1.307
    rebuffer chains: 278 buffers removed
    worst slack max -0.178

The top's setup repairs are now followed by that removal and a second repair
without buffering (``flow/tarn_tda/rebuffer_chains.tcl``, commit 2e64503,
runs C13 and C14).

The random check on the final unit (``make residue-check``, commit
1ce4a7c's RTL) judges every sample, those right after a write included::

    seed 1: 196585 samples checked, 116077 of them with the counter or PILOT_CYCLE above FRAME_LENGTH, 0 wrong
    seed 1: 3414 samples in the 7 cycles up to a correction, ignored by the acquisition and not judged
    seed 1: 23939 samples within 15 cycles after a write or correction, 14483 of them above FRAME_LENGTH
    seed 2: 196551 samples checked, 119193 of them with the counter or PILOT_CYCLE above FRAME_LENGTH, 0 wrong
    seed 3: 196447 samples checked, 116274 of them with the counter or PILOT_CYCLE above FRAME_LENGTH, 0 wrong
    fault: the bench fails a wrap that adds or subtracts FRAME_LENGTH + 1 once, as it must
    mutant corrected_written_unused: caught (listed caught)
    mutant length_landing_ignored: caught (listed caught)
    mutant pilot_enable_inverted: caught (listed caught)
    mutant correction_soon_ignored: caught (listed caught)
    mutant landing_boundary_ignored: caught (listed caught)
    mutant seventh_multiple_dropped: caught (listed caught)
    residue_check: PASS

Scenarios
---------

Eight scenarios reproduce the faults (``make frame-scenarios``, verification
plan). They run outside the sign-off bench, whose twelve runs the locked
scenarios take. The first seven fail on release 2.0's top RTL at both
levels, for example::

    correction_last_cycle   FAIL, ERROR cycle 5619: fh_tx idle word d6003800, expected d6000700
    error_wrap_far          FAIL, ERROR cycle 2515: fh_tx idle word d6040d00, expected d6002500

On the RTL of fb2e0f8 (C9 and C10) the first six pass at both levels, and
``error_wrap_far`` and ``pilot_above_length`` fail::

    error_wrap_far                 FAIL, ERROR cycle 2515: fh_tx idle word d6040d00, expected d6002500
    pilot_above_length             FAIL, ERROR cycle 4465: fh_tx idle word d6000000, expected d6000a00

On 57ded22 all eight pass at both levels::

    frame_scenarios: PASS on tarn_tda, 8 runs (29 s), listed misses: none
    frame_scenarios: PASS on tarn_tda_1k, 8 runs (30 s), listed misses: none

With the divider's RTL in place of the correlator, the script, which then
listed ``error_wrap_far`` as a miss, failed because the miss passed.

Three more scenarios write PILOT_CYCLE or FRAME_LENGTH with W3 at s-1, s-8
and s-14 of a tracked or acquiring pilot, with the written value or the
counter above FRAME_LENGTH. On 57ded22 all three fail, each error taken
against the old value::

    pilot_write_tracked    ERROR cycle 2415: fh_tx idle word d6000000, expected d60ff600
    pilot_write_tracked    ERROR cycle 2978: vcxo_update 1 word 32768, expected an update to 32779
    pilot_write_acquired   ERROR cycle 715: fh_tx idle word d600c800, expected d6006400
    length_write_acquired  ERROR cycle 2715: fh_tx idle word d604b000, expected d600c800

All eleven pass at both levels on the residue unit of commit 1ce4a7c.

Flat timing judged
------------------

``scripts/flat_timing.tcl`` wrote the worst slack of each session and the
slack through every partition pin but compared none with 0. Each session now
fails on a worst setup or hold slack that is not positive, and the table step
fails on any partition pin in any of the four places at either corner that
is not positive, and on a missing or unparsed report. Its own test
(``scripts/flat_timing_faults.sh``, in CI) feeds it one good and seven bad
report sets. The bad ones fail as they should::

    setup_negative: status 1, fail as expected
        flat_timing: FAIL func slow: worst setup slack -1.325 ns, not positive
    hold_negative: status 1, fail as expected
        flat_timing: FAIL func fast: worst hold slack -0.024 ns, not positive
    pin_negative: status 1, fail as expected
        flat_timing: FAIL func slow: setup slack -0.105 ns through u_chain_ul1/cfg_rdata[0], not positive
    zero_slack: status 1, fail as expected
        flat_timing: FAIL func fast: hold slack 0.000 ns through u_chain_ul0/cfg_wr, not positive

The figures of the first two are those of the first routed flat run (F1).

Runs
----

C9 to C12 are clean checkouts at NUM_CORES=4, run side by side, with each
partition built in its own run (C11 took C9's routed partition by copying
its build folder, whose stage keys matched).

C9 (``make signoff`` of eb1bdf9) routed the partition and reached the top's
detailed routing: global routing +0.160 ns setup and +0.090 ns hold, no
overflow. Its detailed routing came down to 2 violations by the 21st
stubborn-tile pass, after more than two hours, and we stopped it so that
C11, which had passed it, got its cores. Both tops spent most of their time
in the router's stubborn-tile passes with four runs sharing 15 cores.

C10 (``make signoff-1k`` of eb1bdf9) gave SIGNOFF PASS at both levels and 14
of 15 own steps::

    PASS  tda_chain_1k-route    2189 s
    PASS  tarn_tda_1k-route     10806 s
    PASS  tda_chain_1k-signoff  1211 s
    PASS  tarn_tda_1k-signoff   1532 s
    FAIL  strict-antenna        858 s
    1 of 15 steps failed

=========================  ============  ============
figure                     tda_chain_1k  tarn_tda_1k
=========================  ============  ============
setup, slow (ns)           +0.224        +0.073
hold, fast (ns)            +0.057        +0.075
port skew (ns)             0.207         0.230
power, full load (mW)      23.14         104.13
static IR drop             0.087%        0.178%
placed cells               24,106        17,744
synthesized cells          21,168        11,278
=========================  ============  ============

Flat timing across both levels read +0.073 ns setup and +0.058 ns hold, and
every partition pin +1.609 ns setup and +0.202 ns hold or more. The block's
port skew, 0.384 ns in C8 with release 2.0's top RTL, is 0.230 ns here with
the same tree settings. The strict antenna deck found no marker in the
partition and 23 at the top, 5 gate shapes repeated on Metal3 to TopMetal2:
three at the input of the repair buffer ``wire3904`` (985, 912 um) and two
at input pins of the table SRAM ``u_sequencer.u_table_b`` (1665, 899 um).
Their cumulative ratios are 200.6 and 201.8 against the deck's 200, with no
diode on either net. The sign-off command's antenna check passed. Release 2.0's top had none in
C7 and C8; these nets were not mended in this release.

C11 (``make signoff`` of ec0c5b4, release 2.1) reached global routing with
+0.096 ns setup (the table SRAM ``u_sequencer.u_table_b`` from
``pilot_cycle``) and +0.135 ns hold, and routed with no violation. It was
stopped in its routed ECO stage when its session ended.

C12 (``make signoff-1k`` of 57ded22, release 2.1) routed and signed off its
partition (``tda_chain_1k-signoff`` passed). The top's sign-off failed
``slack``::

    FAIL  slack        29 of 30 items passed, 172 s
        fail setup/func/slow_1p08V_125C: -0.16898 ns (at least 0), u_registers.pilot_cycle[6]$_SDFFCE_PN0P_/Q to u_sequencer.read_pointer[7]$_SDFF_PN0_/D; 5 of 4658 endpoints miss, by 0.5784 ns in all

All five paths start at ``pilot_cycle[6]`` and run through the frame
timer's compare for a correction that lands on FRAME_LENGTH
(``prefetch_acquired``) into the sequencer's read pointer, ``read_stop``,
``slot_cycle[1]`` and a clock gate's enable. ``pilot_cycle`` is launched at
3.81 ns behind the registers' clock gate and the read pointer captures at
2.90 ns, so the path loses 0.9 ns to the gated clock, and its data part
(7.41 ns) crosses the spine through five repair buffers. The residue unit
and the correlator's compare add loads to ``pilot_cycle``; without them
(C10) the same RTL path met with +0.073 ns. Candidate mends for the next
build: the prefetch compare from registers that the frame timer already
derives from PILOT_CYCLE and FRAME_LENGTH, with the one cycle they lag
covered; or the registers' gated clock balanced against the sequencer's.
C12 was stopped when its session ended. The prefetch now takes a flag that
the register bank loads with PILOT_CYCLE and FRAME_LENGTH (commit 1ce4a7c).

C13 (``make signoff`` of 7add296) and C14 (``make signoff-1k`` of 7add296)
are the release with the exact residues, at NUM_CORES=6 side by side, each
partition taken from C11's and C12's build folders, whose stage keys
matched. Both tops routed globally without overflow. After the global-route
stage's repairs, diodes and incremental route::

    C13  global_route: repaired  slow setup -1.384 hold -0.822  fast setup 2.233 hold -0.957
    C14  global_route: repaired  slow setup -0.311 hold 0.271  fast setup 2.892 hold 0.138

C13's worst hold path runs between two bits of the frame number, whose
gated clock's leaf net ``clknet_2_2_0__13204_`` drives far-sink buffers
near x = 1,700 um and one at x = 382 um, whose register's clock therefore
arrives 1.3 ns late (0.661 pF on that leaf).
Its worst setup paths are in the uplink sum. C14's worst paths are the
residue unit's digits. Detailed routing converges far more slowly than
C12's, probably because the lower global-route derating leaves it less
room beside the tables. The
router's violations after its first route (0) and each optimization pass:

======  ======  ======  ======  =====  =====  =====  =====
run     0       1       2       3      4      5      6
======  ======  ======  ======  =====  =====  =====  =====
C12     10,317  6,219   5,700   866    255    179    135
C13     22,370  15,813  15,546  8,448  7,013  6,357  6,176
C14     20,761  15,042  12,995  5,804  5,069  4,718  4,217
======  ======  ======  ======  =====  =====  =====  =====

A pass took about 25 minutes and removed about 5% of the violations (C14's
seventh pass left 3,961), so both runs were stopped in detailed routing, and
neither part has a routed database of release 2.1's final RTL.

One more trial, V8, took C14's tree database (commit 77f6465 with the
global-route derating set between the two, Metal2 0.25, Metal3 0.12, Metal4
0.06, Metal5 0.03, TopMetal1 0.06, from a working copy, NUM_CORES=12). Global
routing cleared its overflow after 19 extra iterations, but clock branches
went the long way round, and the stage ended far worse than C14's::

    global_route: routed  slow setup -2.239 hold -2.244  fast setup 2.916 hold -1.677
    global_route: repaired  slow setup -5.088 hold -1.346  fast setup 1.912 hold -1.493

Its detailed routing started at 19,689 violations, and it was stopped there.
With release 2.0's derating (a copy of C13's tree database, the same way)
the routed figures were -4.227 ns setup and -2.833 ns hold. So no derating
serves this spine: more of it sends clocks round the corridor, less of it
leaves detailed routing without room. The next build has to take wiring out
of the spine beside the tables, for example by holding the residue unit to
the spine's centre between them or by a smaller divider, and must keep the
frame number's registers within one leaf of their gated clock.


Layout of the final RTL
-----------------------

C15 to C19 are clean checkouts at NUM_CORES=6, run two side by side, each
partition copied from C13's or C14's build folder (whose stage keys
matched), so only the tops were built. V9 to V11 are trials on a copy of a
top build from a working copy; their figures are the slack right after
global routing, before the stage's repairs (``global_route: routed``).

Holding the residue unit in place (54e9841). The unit's registers and the
gates that only they read (4,204 cells, 50,417 um2) went to an exclusive
region of the spine's full height west of the west table during global
placement, removed after it. At half density the placer diverged
(GPL-0307); with a smaller step it converged, but other logic then filled
the rows along the tables::

    C15  tarn_tda     routed  slow setup -8.556 hold -3.569  fast setup 0.782 hold -3.105
    C16  tarn_tda_1k  routed  slow setup -3.164 hold -1.290  fast setup 2.002 hold -1.190
    V9   tarn_tda     routed  slow setup -3.214 hold -2.539  (C13's lower derating)

C15's stage then stopped in its repair on a router error (DRT-9419, an
instance missing from the router's set), and C16 was stopped. In C15 the
worst nets had 0.6 to 0.8 pF: a nand3 output and the delay chain into the
own registers' tree root, each routed several times its length.

V10 read C13's tree database with other derating: Metal2 0.3, Metal3 0.1,
Metal4 0.08, Metal5 0, TopMetal1 0.08 gave -0.85 ns setup and -0.27 ns hold,
about C13's own -0.866 / -0.344 ns with Metal2 at 0.2; the CUGR router
(``-use_cugr``) with release 2.0's derating ended with 2,657 overflowing
wire segments. V11 placed without the region and with the clock-gate copies:
-9.81 ns setup and -2.75 ns hold. Its two worst nets both start in the row
right above the west table's pin edge, at x = 1,005 and 1,018 um: a clock
branch of 583 um to a far-sink buffer with 0.790 pF, and an o21ai output of
276 um with 0.738 pF. The rows along a table's pin edge carry the
sequencer's nets to its hundred-odd pins, and a cell placed there has no
way out but round the full routing cells. C13 had 728 cells within 36 um
of the two pin edges.

So the next build (9789dd2) keeps the placer's cells 24 um beyond the 12 um
halo along each table's pin edge (a soft blockage, which later diodes and
repair buffers may enter; 128 cells ended there in C17), copies a clock gate
for each group of its registers more than 300 um from the rest before the
tree is built (C13's far frame-number register), and derates Metal2 0.3 as
in release 2.0 with Metal3 0.1 and Metal5 0, and has no region.

C17 (``make signoff`` of 9789dd2) placed at -0.164 ns with ideal clocks,
copied four clock gates at the tree stage (among them the frame number's
for 15 registers at x = 107 to 498 um and one at 1,396 um, and the uplink
sum's pipeline gate for 64 registers at x = 1,199 to 1,425 um), and routed
globally after 7 extra iterations::

    global_route: routed    slow setup -0.674 hold -0.339  fast setup 3.104 hold -0.352
    global_route: repaired  slow setup -0.663 hold 0.166  fast setup 2.670 hold 0.128

Its worst paths load the written value from the parser's ``data_high`` into
the residue unit's divisor multiples (``times_1``, ``times_3``), launched
0.49 ns later than they are captured. Its detailed routing went down much
faster than C13's (violations after the first route and each pass)::

    C17  15,347  8,272  7,432  1,755  1,183  683  446  430  399

The derivative did not take the same settings. C18 (``make signoff-1k`` of
9789dd2, then of f5caade) stopped twice in detailed placement on a
correlator register that global placement had left 650 um below the spine,
over a southern partition: the stage's reach is 100 um, which f5caade read
as rows. At 5629504 its global route read -12.27 ns: with Metal2 derated
0.3 the derivative's smaller die overflowed at the spine's west end and in
the south channel, and the router took nets there 4 to 20 times their
length (the parser's CRC gates, with 0.94 to 1.04 pF). C19 (cc61292, C14's
derating) routed at -1.700 ns, but its stage's repair ended at -8.485 ns
on the same kind of nets: the 24 um band had pushed the derivative's logic
to the west end (the status registers' tenth percentile from x = 227 um in
C14 to 54 um). V12 and V13
built the derivative's top from cc61292 with a band of 12 um and of none
(NUM_CORES=3); the figures are after the stage's repair::

    V12  band 12 um  routed -0.786 / -0.398 (3 extra iterations)  repaired -0.491 / +0.140
    V13  no band     routed -0.888 / -0.311 (7 extra iterations)  repaired -0.571 / +0.120

C20 is ``make signoff-1k`` of 6e9987b (band 12 um), whose top stages up to
global routing are V12's, copied with their matching keys; from detailed
routing on it ran at NUM_CORES=6.

C17's detailed routing ended with no marker after 6,849 s and one antenna
round. On its extracted wiring the top read -1.430 ns setup at the slow
corner and -0.070 ns hold at the fast one, with 558 endpoints short of the
ECO stage's 0.4 ns margin; the ECO stage's repair left -0.833 ns before it
routed the whole top again. The worst paths:

- ``u_parser.data_high`` to the residue unit's ``times_1`` and ``times_3``,
  which load the written FRAME_LENGTH or PILOT_CYCLE at W2 through the
  length clamp and, for ``times_3``, the adder that triples it: 8.6 ns of
  gates and wire, launched at 4.116 ns behind the parser's clock gate (two
  delay buffers and a far-sink buffer on its branch) and captured at 3.373
  ns behind the residue unit's gate, so 0.74 ns of skew against the path.
  On one of them the global-route stage's setup repair had strung 35
  fanout-one buffers (4.4 ns); three such chains of 28 to 43 buffers were
  left in the top.
- ``u_parser.header`` to ``u_parser.answer_data`` (-1.10 ns), the divider's
  ``count_remainder`` to ``count_residue`` (-0.88 ns), ``u_registers.frame_length``
  to the west table's address pins (-0.88 ns) and a clock gate's enable
  (-1.02 ns).

V14 tried a timing ECO on C17's detailed-routing database
(``eco/timing_eco_trial.tcl``, run by hand, outside the build): the three chains out
(106 buffers), setup and hold repaired on the extracted wiring, and only the
changed nets routed again. Its repair reached -0.605 ns at the slow corner
(``times_3[19]``, the path without a chain), and its incremental detailed
route then stopped on wires that the router read back as diagonal
(DRT-1010), which is why the ECO stage routes every net again. So the
chains are not the main cause: the top's gated branches arrive up to 0.74
ns apart, and the residue unit's write paths need most of the cycle.

The top's registers, grouped by the clock gate above them, arrive on C17's
extracted wiring (slow corner, no derating) at means from 3.512 ns (gate
``_26699_``, 35 registers) to 4.255 ns (``_26713__split0``, the copy for 24
of the divider's registers), with the ungated ones at 3.557 ns and the
partitions' registers at about 3.47 ns. With 5% OCV on clock paths that
deep, a path between two such branches also loses about 0.3 ns to derating
beyond the common trunk. The parser's data registers (``_26686_``) arrive
at 3.759 ns on average and up to 3.920 ns, the residue unit's divisor
registers (``_26710_``) from 3.555 ns.

C17's ECO stage routed the whole top again to no marker after two antenna
rounds, and its final stage read -1.345 ns setup at the slow corner and
+0.031 ns hold at the fast one on the extracted wiring. The top's sign-off
run (``signoff run signoff/tarn_tda.toml --record``) then failed two checks
of 29 judged::

    FAIL  slack        29 of 30 items passed
        fail setup/func/slow_1p08V_125C: -1.3451 ns (at least 0), u_parser.data_high[7]$_DFFE_PP_/Q to u_residue.times_1[2]$_SDFFCE_PN0P_/D; 31 of 4734 endpoints miss, by 23.46 ns in all
    FAIL  electrical   17 of 19 items passed
        fail slew/func/slow_1p08V_125C: 1 pins over; worst u_sequencer.u_table_a.u_macro/A_ADDR[4] 0.632 ns (at most 0.5952)
    SIGNOFF FAIL tarn_tda (not signed off): 27 passed; failed: slack, electrical

drc, lvs, antenna, equiv, rtl, gatesim, power (104.61 mW), ir, clocks and
the rest passed; hold was +0.028 ns. The partition's sign-off run passed.
Of the own steps, scan-shift, reset-x, latency, rtl-vs-netlist,
idle-gating, spare-check, clock-crossings, idle-power (10.70% of full load
at the top, 4.61% in the partition), views and the strict antenna deck (no
marker at either level, 658 s) passed, 13 of 15 steps in all, and flat
timing failed on the same
setup (-1.345 ns, -23.457 ns in all; hold +0.031 ns; every partition pin
+1.322 / +0.176 ns or more). C17's figures were not copied into
``runs/signoff.csv``, which keeps the signed-off runs' figures.

The triple a cycle after W2, and the gated branches evened out
---------------------------------------------------------------

C20 did not finish: the machine that held its build folder was replaced
while it was in detailed routing, and no figure of it was kept. Every build
of this section starts from new partition builds of 1a4043f, whose stage
keys match those of C13 and C14 (NUM_CORES=6): ``make -C flow
tda_chain-route`` and ``tda_chain_1k-route``, each in about 30 minutes.
``signoff run signoff/tda_chain.toml`` on the first gave SIGNOFF PASS
(29 checks, +0.653 / +0.057 ns). V15 to V22 are top builds up to the
global-route stage from clones of the commits named, partitions copied;
the figures are the stage's ``global_route: routed`` line unless the row
says repaired, at NUM_CORES=3 to 8.

The residue unit (c47d60f). The divisor's triple (``times_3``) no longer
loads from the packet at W2: it loads a cycle later from the divisor's
register, as the fifth and seventh multiples already did, so the written
value meets only the length clamp and an incrementer on its way to
``times_1``. In the cycle after W2 a first digit, whose partial value is
below 4,096, takes the triple from the divisor's low twelve bits
(``first_triple``, exact there). Simulation assertions hold the three
facts this rests on (times_3 is three times the divisor outside that cycle;
no later digit and no fourth digit that lands falls in it; a first
digit's partial value is below 4,096). ``make residue-check`` passed (3
seeds of a million cycles, no error line), and a copy whose digits ignore
``first_triple`` failed it with 10 mismatches in a million cycles;
``make frame-scenarios`` passed at both levels (11 runs each), and the
bench 15 of 15, mutants 2 of 2 items. At c47d60f the remainders' digits and
the fourth digits had become separate logic: synthesis grew from 325,425
um2 (15,670 cells) to 334,939 um2 (16,698). V15 (c47d60f) and V16 (with a
first version of the gate balance below) routed at -2.549 and -2.690 ns
with 16 extra global-route iterations, the worst net detoured to 0.61 pF
(2.6 ns), and both stages stopped in their repair on a wire buffer that
could not be legalized (DPL-0036). e6a8575 shares one digit's logic again,
the triple chosen by W3 (324,620 um2, 15,707 cells). In V18 its select,
decoded from the port register's tag in the same cycle, put the port on the
first digit (-0.561 ns after the stage's repair, from
``u_port_stage.fh_data[29]`` to ``u_residue.count_remainder[4]``), so
328f8c2 selects by the registered flag of the cycle after W2; the
residue check, the frame scenarios and the bench passed again.

Gated branches. V19 (e6a8575) routed at -1.043 ns. At V16's tree stage the
worst path ran from the residue unit's gated ``count_low`` (clocked at 3.920
ns) to its ungated ``count_residue`` (3.407 ns). ``flow/tarn_tda/gate_arrivals.tcl``
groups the top's registers by the clock gate above them and brings each
group's mean to the mean of all the top's registers: delay cells go in
ahead of an early gate, and a late gate loses the tree builder's delay
cells that clock it alone or moves up one level of the tree where the net
there has room. V20 (with it) cut the spread of the group means at the tree
stage from 0.424 to 0.236 ns, but routed at -1.122 ns (-0.693 / +0.112 ns
after the stage's repair): from the tree stage's estimate to global routing
the groups moved by -0.05 to +0.25 ns (standard deviation 0.074 ns, V17).

Placement. The congestion map of V15 showed the spine's centre, between
and beside the tables, red and its ends nearly empty: the placer, timing
driven only, packed the centre to its target density. The top now places
with ``-routability_driven`` as well (``flow/tarn_tda/global_place.tcl``);
the partitions keep the common script. V17 placed at -0.91 ns (V19:
-1.63), its tree stage ended at +0.015 ns, and global routing needed 3
extra iterations (V19: 6) for 2.09 m of wire (V19: 2.16 m), and routed at
-0.941 ns.

Balancing on global routing. V18 balances the groups a second time at the
end of the tree stage, on a global route of its own that is then dropped:
the spread of the group means on global-route parasitics fell from 0.456
to 0.161 ns, the stage's estimate read -0.695 ns, and the global-route
stage routed at -0.713 ns. Its repair ended at -0.561 ns setup and -0.592
ns hold at the slow corner: the tree builder had put eight delay stages
ahead of the west table's clock pin (4.221 ns against 3.424 ns at the
parser's data register), and hold repair stopped on the table's data pins
(RSZ-0064). V22 (the flow of 328f8c2 on e6a8575) counts each table's
clock pin as an item of its own, brought to the same mean, and chooses the
pad lines again on the global-route parasitics: the tables arrived at
3.507 and 3.458 ns against the ungated registers' 3.442 ns, the group
spread was 0.162 ns, and the stage routed at -0.688 / -0.548 ns (slow
hold) before its repair. V21 is the derivative with V18's flow: -0.880 ns
routed. A trial with ABC's delay target at 6,000 ps gave the same netlist
as 8,680 ps: the project's ABC script has no ``{D}``, so ``-D`` is not read.

C21 and C22 are ``make signoff`` and ``make signoff-1k`` of 328f8c2
(NUM_CORES=7, side by side), each partition build copied from the new
ones above with matching keys. Both were stopped:

- Both partitions' sign-off runs failed ``gatesim`` (0 of 24), on the
  residue unit's new assertions: the gate-level runs start from random
  state, and the assertions fired before the first reset. 2bc54ed checks
  them only once a reset has acted, as the sequencer's are;
  ``signoff run signoff/tda_chain.toml --only gatesim`` then passed 24 of 24.
- C21's tree stage ended its repair at -0.961 ns (its placement at -0.94
  ns with ideal clocks); it was stopped in the balance on global routing.
- C22's balance on global routing took the ungated registers from 3.5 to
  5.4 ns (up to 7.2 ns) on average, and its stage read -4.057 ns setup and
  -3.853 ns hold: a late gate had been moved up the tree several levels in
  one round, onto nets of the trunk and the pad lines. 2bc54ed moves a gate
  or table up one level a round, only onto nets of the tree builder's cells,
  of its rebuilt delay chains or of the balance, driven within 150 um.

C23 and C24 are the same commands on 2bc54ed, with the partition builds
copied again; the top's stages ran from synthesis, since the synthesized
netlist names its sources by the checkout's path. Both partitions' sign-off
runs passed (``tda_chain-signoff`` and ``tda_chain_1k-signoff``, gatesim
included). Both tops were stopped:

- C23's tree stage ended its repair at -0.961 ns as C21's had (the same
  placement). On its own global route the group means spread from 3.39 to
  10.85 ns: the uplink sum's pipeline gate copy (64 registers) arrived at
  10.85 ns and two more groups at 7.2 ns, and the balance, aiming at the
  mean that those groups pulled up, added 510 delay cells.
- C24's global-route stage routed at -3.741 ns setup and -1.578 ns hold
  (slow corner). On its tree database the latest registers arrived at 4.9
  ns on global routing: a builder's net of level 4 drove a leaf buffer 859
  um away (1.5 ns on that wire), and a leaf net drove the same gate copy's
  far-sink buffer 974 um away (1.3 ns). The far-sink step had put a lone
  buffer beside the sink, which left the long wire to the leaf's driver,
  and it skipped sinks that are buffers.

1f0efa8 gives each sink more than 150 um from its driver, buffers
included, a line of buffers from the driver with one every 150 um, and the
balance leaves alone a group more than 0.6 ns off its target. C25 and C26
are ``make signoff`` and ``make signoff-1k`` of 1f0efa8 in C23's and C24's
checkouts, whose build folders keep the stages up to the tree. Both were
stopped in their tree stage: on placement parasitics the group means
spread from 3.65 to 5.50 ns (C25) and from 3.13 to 5.76 ns (C26) after the
balance, which left 9 and 8 groups more than 0.6 ns off. The lines had
added up to 0.8 ns to the far sinks, of which the builder leaves a few
hundred.

112a873 moves a far sink (a register or gate copy more than 150 um from
its driver) onto the nearest leaf net of the builder's within 150 um that
has room under the fanout limit, and gives a buffer beside it only to one
with no such leaf. C27 and C28 are ``make signoff`` and ``make
signoff-1k`` of 112a873 in the same checkouts. Both were stopped in the
tree stage: 157 and 148 far sinks moved to a nearer leaf, but the gates
among them then arrived up to 1.1 ns after the rest (group means 2.46 to
3.60 ns as built in C27, 2.21 to 3.78 ns in C28), since a gate's own subtree
follows its clock pin. f6f3782 moves only registers; a far gate keeps a
buffer beside it.

C29 and C30 are ``make signoff`` and ``make signoff-1k`` of f6f3782 in the
same checkouts. The group means spread 0.458 and 0.412 ns as built, 0.417
and 0.331 ns after the balance on placement (148 and 137 far registers
moved to a nearer leaf), and the tree stages' repairs ended at -0.400 and
-1.467 ns. C30 was stopped: on the stage's own global route the uplink
sum's pipeline gate copy (68 registers, at x = 1,241 to 1,331 um) arrived
at 5.125 ns against 3.3 to 3.9 ns for the other groups, again behind a
leaf wire from a driver far from it, and the stage read -3.200 ns setup
and -3.351 ns hold at the slow corner. The same copy was the latest group
in C22 (4.317 ns), C23 (10.85 ns) and C24; the copies are made before the
tree is built (``flow/tarn_tda/gate_clones.tcl``), and why the builder
reaches this one from a leaf driver several hundred um away was not traced.
C29 was stopped at the end of its tree stage for the same reason: the copy
arrived 4.80 ns after the target on the stage's global route (9.28 ns),
and the stage read -12.656 ns setup and -7.726 ns hold at the slow corner.
The partition's sign-off run in C29 passed again.

V23 and V24 are two top builds of f6f3782's RTL to the global-route stage
(NUM_CORES=7). V23 uses 9789dd2's top flow (C17's: timing-driven placement,
no gate balance, a lone buffer at each far sink): placed at -2.15 ns with
ideal clocks, its tree stage ended at -0.830 ns and global routing at
-1.489 ns setup and -0.567 ns hold at the slow corner (-0.395 ns at the
fast one), with 9 extra iterations; C17 had routed there at -0.674 ns. V24
is f6f3782 with no gate copies (``cts(gate_gap)`` beyond the die): its tree
stage ended at -1.661 ns, and on the stage's own global route two other
gates' groups arrived at 6.56 and 6.88 ns, so the copy is not the cause.
Both C23's and V24's routes in the tree stage ended with overflow
(GRT-0115), where V18 and V22 had none: an overflowed route detours clock
nets that the next stage's route, which must end without overflow, does
not. d93031a runs the second balance only on a route without overflow.

V25 and V26 build d93031a's tops to the global-route stage in C29's and
C30's checkouts (stages up to the tree's input reused, NUM_CORES=7 and 6).
V25's route in the tree stage stopped on overflow (GRT-0116), so the
balance stayed as on placement and the stage ended at -0.400 ns setup; its
global-route stage ended with overflow after its 50 extra iterations
(GRT-0116, about 30 minutes), where V17 had needed 3. V26's route in
the tree stage ended without overflow, the gate copy stayed 1.6 ns late
(left alone by the balance's 0.6 ns rule), and its global-route stage
routed at -3.678 ns setup and -1.914 ns hold at the slow corner (-1.769 ns
at the fast one); it was then stopped.

So no layout of the final top RTL (328f8c2 and later) has reached detailed
routing. Its synthesis is 327,329 um2 against e6a8575's 324,620 um2, and
after the placement stage's repair C23's placed cell area was 284,405 um2
(18,170 cells) against V17's 273,486 um2 (17,298 cells) with the same
placement settings; V23's (C17's flow) was 278,585 um2.

The OpenROAD viewer's routing-congestion map of the spine, drawn from a
global route of each tree database in a session of its own (with overflow
allowed, the global-route stage's derating; ``scripts/congestion_map.tcl``),
shows the difference:
``tarn_tda_v17_congestion.png`` (V17) and ``tarn_tda_v25_congestion.png``
(V25). In both the ends of the spine are green and blue; in V25 the whole
stretch from the west end of the west table to the east end of the east
table, above the west table and below the east one, is saturated, where V17
is red mainly above the west table's east half and between the tables. Its full-size placement crowds global routing far more than that
of e6a8575 (V17: 3 extra iterations), and in the derivative the uplink
sum's gate copy is reached by a long leaf wire. Both are causes for the
next runs; neither was mended here.
