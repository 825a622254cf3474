Tarn-TDA verification plan
==========================

The block is verified at the top level by one self-checking testbench,
``tb/tarn_tda_tb.sv``, against a bit-exact reference model, ``model/``. Both
are written from the design plan and the interface specification. The
partition is tested where it stands, as the four instances inside the top.

Each bench run plays one scenario from tests/cases/NAME.scn and checks the
block's outputs against tests/cases/NAME.exp, which the model writes from
the same scenario. The expected files are generated; ``make vectors``
remakes them. The bench reads only these two files and derives all stimulus
from them, so the vectors stay small.

Scenario files
--------------

A scenario is a list of commands, one a line, executed in order at the
bench's current cycle. ``#`` starts a comment. Numbers are decimal, or hex
with a ``0x`` prefix. Cycle 0 is the first rising edge of ``clk``. Inputs for
edge k are applied between edges k-1 and k, and outputs in cycle k are
sampled between edges k and k+1.

===============================================  ===========================================
command                                          meaning
===============================================  ===========================================
``straps UNIT EN``                               ``strap_unit_id`` = UNIT, ``strap_carrier_en`` = EN
``reset N``                                      ``rst_n`` = 0 for edges now .. now+N-1, then 1;
                                                 time advances by N cycles
``fh_stream OFFSET SEED SHIFT``                  fronthaul samples, first at edge now+OFFSET,
                                                 then every 5 cycles
``ant_stream OFFSET SEED SHIFT``                 antenna samples, alike
``fh_square OFFSET PERIOD AMPLITUDE``            fronthaul square wave, first sample at edge
                                                 now+OFFSET, then every 5 cycles
``ant_square OFFSET PERIOD AMPLITUDE``           antenna square wave, alike
``fh_stop``, ``ant_stop``                        no more valids on that stream
``pilot FIRST PERIOD [flip=K,...]``              the fronthaul pilot, with its last chip at the
                                                 sample of edge FIRST + n * PERIOD, n >= 0
                                                 (FIRST absolute; PERIOD 0 sends it once);
                                                 ``flip`` inverts the listed chips (0 to 63,
                                                 chip 0 sent first)
``pilot_off``                                    no more pilots
``packet UNIT OP SEQ ADDR DATA [FLAGS]``         queue a packet; FLAGS: ``badcrc`` inverts
                                                 CRC bit 0, ``truncate=K`` sends only K words
``wait N``                                       advance N cycles
``until CYCLE``                                  advance to the absolute cycle
``mark NAME``                                    print ``FIGURE NAME <time in ns>`` now
``measure_start``, ``measure_end``               window of the throughput figure
``end``                                          stop; the run passes if all checks passed
===============================================  ===========================================

Stream samples come from xorshift32 seeded with SEED (nonzero): for each
sample, ``r ^= r << 13; r ^= r >> 17; r ^= r << 5`` (32 bits), then
I = int16(r[31:16]) >>> SHIFT and Q = int16(r[15:0]) >>> SHIFT. SHIFT 0 is
full scale. A square wave has I = Q. Its sample k, counted from 0 at the
command, is AMPLITUDE (0 to 32767) where k / PERIOD, rounded down, is even,
and -AMPLITUDE - 1 (the complement) where it is odd, with PERIOD at least 1.
AMPLITUDE 32767 thus swings between the two 16-bit limits. A stream command
replaces the stream running on its bus. A pilot chip replaces the stream's
sample and the stream's generator still advances. Queued packets go out
back to back, a word in each idle cycle of ``fh_rx``; an idle cycle without
a packet word carries zero.

Expected files
--------------

==========================================  ==========================================
line                                        check
==========================================  ==========================================
``sig CYCLE ANT_CRC ANT_N FH_CRC FH_N``     over the cycles after the previous ``sig``
                                            up to CYCLE: ANT_N cycles with
                                            ``ant_tx_valid`` = 1, and the CRC-32 of
                                            their cycle numbers and data; alike for
                                            ``fh_tx``
``status CYCLE WORD``                       ``fh_tx_data`` = WORD in an idle cycle; every
                                            other idle cycle carries 0
``vcxo CYCLE WORD``                         ``vcxo_update`` = 1 with ``vcxo_word`` = WORD;
                                            no update in other cycles
``end CYCLE``                               the last cycle checked
==========================================  ==========================================

``sig`` lines come every 1,000 cycles. The CRC is the packets' CRC-32,
computed over each valid cycle's number (32 bits) and then its data (32 bits),
most significant bit first. A mismatch prints the window, so a failing run
points at its first bad thousand cycles. ``model/tarn_tda_model.py --trace``
prints every output cycle for comparison.

Runs
----

==============  ==============================================================
run             what it covers
==============  ==============================================================
workload        full-scale input on both streams, lock, all four chains open
                (full load), then all stopped (idle); ``cycles_per_sample``
                and the power windows
packets         good, bad CRC, truncated, back to back, wrong unit, broadcast,
                reads of every register kind, unknown op, read-only writes
swap            commits in each of the last 4 cycles of a frame, shadow writes
                and a second commit before the swap, adjacent events, events
                in the last cycle and in cycle 0, four chains in one entry
gate            ramps, close during ramp up, open during ramp down, open
                before the warm-up ends, open of a stopped chain, wake during
                a drain
delay           delay 0 and 1,024 from the first wake, a delay raised between
                bursts, a DELAY write during a drain
loop            acquisition from a pilot half a frame away, loop updates,
                loss of lock and reacquisition, PILOT_CYCLE writes with W3
                at s-1, s+1 to s+4 and s+6 of an acquiring pilot's last
                sample s and at s-1 and s+1 of a tracked pilot's,
                FRAME_LENGTH writes with W3 at e-6 and e-4 of a wrap at
                edge e, and at s-2, s-1 and s+1 (error) and s+3, s+4 and
                s+6 (correction) of an acquiring pilot, a lock dropped with
                W3 at s-2, s-1, s+1, s+2 and s+3 of a tracked pilot, a
                loss of lock at the boundary at s+4, a pilot tracked in
                the frame that holds a correction, and PILOT_THRESHOLD
                writes with W3 at s-1, s+1 and s+2 of an acquiring pilot
reset           reset in mid-traffic at the least length, reset in idle,
                an access in the first cycle after reset, the first sample in
                each of the 5 phases
straps          one carrier disabled, then the other, then full-scale square
                waves with slow, distinct NCO steps that drive both rotators,
                both filters and both sums to their limits in both
                directions, with one chain alone on each bus for part of
                every frame
idle            a whole frame with every chain stopped: both buses strobe
                every 5 cycles with zero data; both streams change their
                sample phase while every chain is stopped, and the chains
                then run on the new phases
frame_credit    a pilot tracked in the last cycle of its frame, whose loop
                update comes at that frame's boundary
acquire_settle  PILOT_THRESHOLD 0, so every sample is a detection: the 7
                detections after an acquiring one are ignored and the eighth
                is tracked and sets the error field
lock_lost       the lock lost flag (SYNC_STATUS bit 4): set by a loss of lock
                from missed pilots that is reacquired before the read, and by
                a drop-lock write while LOCKED but not while UNLOCKED, two
                reads in a row (1, then 0), a bad-CRC, broadcast and other
                unit's read of 007, a write to 007 and reads of 017, 107,
                207 and 203 between a loss and its read, losses at edge
                t+1, t+2 and t+3 of a clearing read with W3 at t, a reset
                before the read, and ID 7DA00002
==============  ==============================================================

The ``loop`` run's register writes beside a pilot pin down the cycles in
which the frame timer reads PILOT_CYCLE and FRAME_LENGTH (design plan, Pilot
correlator and acquisition). Expected files from copies of the model that
read FRAME_LENGTH for the error in cycle s or s+3, or for the correction in
cycle s+5, each fail the run on the RTL. Reads in s+1 (error) and s+7
(correction) pass as well, because no W3 can fall on the sample edges s and
s+5 that would tell them apart. Likewise, an expected file from the model
that judged a detection by the lock state of cycle s instead of s+4 fails
the run from the lock dropped with W3 at s-1 on.

The threshold writes pin down the cycle s+3 in which the correlator compares
its count with PILOT_THRESHOLD. Each write raises the threshold from 60 to
64 beside a pilot with 62 matching chips, while the frame timer is UNLOCKED,
so the pilot is acquired only if the read still finds 60. An expected file
from a copy of the model that reads the threshold in cycle s+2 fails the run
on the RTL at the write at s+1, and one that reads it in s+4 fails at the
write at s+2 (2 errors each). The model of commit dbba8a1, which read it in
cycle s, fails at the writes at s-1 and s+1 (5 errors).

The ``lock_lost`` run places losses of lock exactly against the read that
clears the flag. A drop-lock write takes effect at edge t+2 of its own W3,
and no two packets share a W3, so a drop-lock write can never set the flag
at edge t+3 of a read. The run instead lets the lock drop at a frame
boundary B after four frames without a pilot, and puts the read's W3 at
B-1, B-2 and B-3. With W3 at B-2 the read takes bit 0 as 0 and bit 4 as 0
in cycle B, the fall sets the flag at B+1 over the read's clear, and the
next read shows 1.

On release 1.2's RTL the run fails, first at the ID read and then at the
first read of SYNC_STATUS after a loss (``ERROR cycle 45: fh_tx idle word
d7010000, expected d7020000`` and ``ERROR cycle 7016: fh_tx idle word
d7010006, expected d7110006``).

Hand-built mutants of the lock lost flag
----------------------------------------

The flag is two flops and a few gates, which a sign-off draw of 50 mutants
over the whole block can easily miss, so we built mutants of it by hand. ``make lock-lost-mutants``
(``scripts/lock_lost_mutants.sh``) copies the RTL under build/, changes one
line of ``top_registers`` or of the parser's ``read_taken`` strobe with sed,
and plays the ``lock_lost`` run on each copy through the sign-off command,
with a design file that holds only that run. It fails unless the unchanged
copy passes, every sed changed its file and every mutant fails the run. On
the RTL of release 1.3 each of the nine fails it.

===================================================  ==========================================
mutant                                               first error in the ``lock_lost`` run
===================================================  ==========================================
``crc_read``: cleared by a read with a bad CRC       read with W3 at 7,249 shows bit 4 as 0
``broadcast_read``: cleared by a broadcast read      the same read
``top_low_bits``: cleared by any read of a top       the same read
address with bits 3:0 equal to 7 (017)
``table_read``: cleared by any read answered with    the same read
code 1 and bits 3:0 equal to 7 (107)
``no_drop_set``: not set by a drop-lock write        the same read
``late_clear``: cleared one edge late                read after the loss at B with W3 at B-2
                                                     shows 0
``clear_wins``: a fall at the clearing edge lost     the same read
``no_reset``: no reset of the flag                   read after the reset shows 1
``late_set``: set one edge late                      read with W3 at B-1 shows 0, and the
                                                     next one 1
===================================================  ==========================================

A copy with the two terms of the flag's next state swapped, which changes
nothing, passes the run, and the script then fails and names it as a
survivor (``scripts/lock_lost_mutants.sh identity``).

Frame boundary runs outside the sign-off bench
----------------------------------------------

The sign-off command's bench takes at most twelve runs, and the twelve runs
above fill it. Eight more scenarios test the switch points around every kind
of frame boundary and the wrap of the timing error (design plan, Event
sequencer and Pilot correlator and acquisition), so they run outside it.
``make frame-scenarios`` (``scripts/frame_scenarios.sh``) copies the RTL and
the testbench under build/frame_scenarios/ with a design file whose bench
lists only these eleven runs, and plays them with ``signoff run --only
bench``, as the lock lost mutants are played. It fails when any run fails or
prints no verdict, when the command's bench check fails, and when the
command, a scenario or an expected file is missing. A run on its list of
misses must fail, and the script fails if it passes. With ``DERIVATIVE=1k``
it runs on ``tarn_tda_1k``, and CI runs it at both levels.

============================  ===================================================
run                           what it covers
============================  ===================================================
length_cut                    a FRAME_LENGTH cut in mid-frame below entries of
                              the active table, after which every frame still
                              issues its close in cycle 10
correction_last_cycle         a correction of the counter to FRAME_LENGTH, whose
                              next frame issues its wake in cycle 0
correction_second_last_cycle  the same with a correction to FRAME_LENGTH - 1
counter_wrap_events           the wrap at 2,097,151 after a length written below
                              the count, which is a boundary like any other
length_write_at_count         a FRAME_LENGTH write equal to the count in cycle
                              t+4 of its W3, which ends the frame at t+5
length_write_above_count      the same write one higher, which ends the frame at
                              t+6
error_wrap_far                the timing error of a pilot two frames from
                              PILOT_CYCLE, wrapped into half a frame (37)
pilot_above_length            PILOT_CYCLE 2,290 with FRAME_LENGTH 999: tracked
                              pilots wrap to 10 and keep the lock, and an
                              acquisition corrects the counter above
                              FRAME_LENGTH, where the next pilot reads 0
pilot_write_tracked           PILOT_CYCLE writes with W3 at s-1, s-8 and s-14 of
                              tracked pilots, to values above FRAME_LENGTH 999
                              (errors -10, -20 and -30 and their loop updates)
pilot_write_acquired          the same for acquiring pilots, PILOT_CYCLE 2,500
                              to 2,580 against counters of 600 to 640 (errors
                              100, 80 and 60)
length_write_acquired         FRAME_LENGTH writes from 2,999 to 999 with W3 at
                              s-1, s-8 and s-14 of acquiring pilots at counters
                              2,600 to 2,700 (errors 200, 250 and 300)
============================  ===================================================

On the top RTL of release 2.0 (commit 585570c) the first seven fail at both
levels. ``error_wrap_far`` and ``pilot_above_length`` also fail on the RTL of
commit fb2e0f8, whose correlator adds or subtracts FRAME_LENGTH + 1 only
once (SYNC_STATUS word d6040d00 against d6002500 in cycle 2515, and d6000000
against d6000a00 in cycle 4465). The last three fail on the RTL of commit
57ded22, whose residues took 14 cycles to follow a write: it reported the
errors against the old PILOT_CYCLE or FRAME_LENGTH (SYNC_STATUS word
d6000000 against d60ff600 in cycle 2415, d600c800 against d6006400 in cycle
715, and d604b000 against d600c800 in cycle 2715). All eleven pass on the
present RTL.

The wrap is also checked at random, apart from the testbench.
``make residue-check`` (``scripts/residue_check.sh``) runs
``tests/residue_tb.sv``, which drives the residue unit and the correlator
with its own counter and plays the parser and register bank. FRAME_LENGTH
and PILOT_CYCLE packets show their value at W2 and their W3 one to five
cycles later, one in eight of them fails, and a length write can make the
counter jump to any value at the edge before its W3, so that values near
2,097,151 come within reach (some jumps land on FRAME_LENGTH or 2,097,151,
which puts a boundary in W3's cycle). Corrections fall at random, announced three
cycles ahead as the acquisition does. Every sample's error is compared with
the design plan's formula, those within 15 cycles after a write or
correction included. Only samples in the 7 cycles up to a correction are not
judged, because the acquisition ignores their detections. The bench must
see at least 1,000 samples with the counter or PILOT_CYCLE above
FRAME_LENGTH, and 200 of those within 15 cycles of a write. The same bench
against a wrap that adds or subtracts once fails, and the script fails
unless it does. Six mutants of the residue unit are built into copies of
it, and each must fail the bench.

Idle clock gating
-----------------

The gated clocks cannot be seen at the ports, so the scenario runs above do
not test the rules in the design plan (Clocking and power) that say when each
gate is closed. A second testbench, ``tb/idle_gating_tb.sv``, instantiates
``tarn_tda_tb`` unchanged and counts the edges of every gated clock inside
the block: the four chains' datapath clocks, the four distribution stages,
the antenna data register, both sums and both output port data registers.
Each edge is judged against the plan's table from the partition pins that the
top sees (``chain_active``, ``sw_strobe``, ``cfg_wr``, ``cfg_rd``), the block
reset and the answers that the bench still waits for. An edge where the table
has the gate closed is an error. ``python3 tb/idle_gating.py`` builds it with
Verilator and plays every run of the sign-off bench through it. It passes
only when every run prints both ``BENCH PASS`` and ``GATING PASS`` and every
gate was judged closed in some cycle.

These checks run on the RTL only. The sign-off command requires that its
testbench does not reach inside the design (its ``bench/inside`` item), and it
runs the same testbench on the netlists, where the internal names differ. It
gives the testbench no define or plusarg that tells an RTL run from a netlist
run, so the checks live in their own testbench, outside the sign-off runs.
The sign-off mutant runs therefore do not include them. The idle gating run
is the ``make idle-gating`` target, which fails when the run fails, and it
is one of the own checks of ``make checks`` and ``make signoff``. At commit
287dbea, with the frame acquisition change and the runs ``frame_credit`` and
``acquire_settle``, it passes all eleven runs, with between 191,685 (the
``fh_tx`` port data register) and 370,920 (the ``dl1`` distribution stage)
cycles judged closed per gate. With the two runs extended for the hand
mutants (Surviving mutants) it still passes every run, with 196,579 to
375,920 closed cycles per gate. The nine runs of commit 1261ddf (RTL
unchanged since d9db1fb) gave 185,514 to 364,592.

Filter selects held while the chain is inactive
-----------------------------------------------

From release 2.0 the down and up paths get ``ph`` through the root clock
gate's enable and see 0 while it is low (design plan, Clocking and power).
Every datapath edge follows a cycle with the enable set, so each register
loads the same value as before and no output may change. The scenario runs,
unchanged, are therefore the test of the change, on the RTL and on the
synthesized netlists. The hold itself shows at no port, and the RTL of
release 1.3, which has none, passes the same runs. To see it work we played
the ``workload`` and ``idle`` runs once through a throwaway testbench around
``tarn_tda_tb`` (not kept) that counts, per chain, the cycles with the root
gate's enable low in which the ``ph`` input of the decimator or of the
interpolator changes.

==================  ==========================================  ==========================================
run                 what was run                                result
==================  ==========================================  ==========================================
chain_function      tda_chain: lock, design, bench, gatesim     lock, design and bench pass (12 runs);
                                                                gatesim passes every run on the
                                                                synthesized netlist from three random
                                                                starts and all ones, and fails on the
                                                                final netlist, which does not exist yet
top_function        tarn_tda, the same checks, with the         the same: all pass but the final
                    release configuration less its              netlist's gatesim (the partition enters
                    ``[frozen]`` table and release 1.3's        the synthesized top as its RTL)
                    partition views for the interface
idle_gating         ``make idle-gating``                        IDLE GATING PASS, every run, 219,495
                                                                to 399,160 cycles judged closed per gate
chain_mutants       tda_chain: mutants, coverage                mutants 29 of 30 and 18 of 20, the
                                                                survivors of release 1.3
top_mutants         tarn_tda: mutants, coverage                 mutants 27 of 30 and 18 of 20, the
                                                                survivors of release 1.3
hold probe          ``workload`` and ``idle`` through the       release 1.3: ``ph`` changes in all
                    counting testbench, release 1.3 and 2.0     closed cycles but one (26,764 to 27,890
                                                                per chain in ``workload``); release
                                                                2.0: at most once per closing of the
                                                                gate (1 per chain in ``workload``, 4 in
                                                                ``idle``)
==================  ==========================================  ==========================================

Coverage and mutant figures, before and after, are given below. The
release 1.3 figures come from the same checks on that RTL
(``base_chain_mutants``, ``base_top_coverage``), and the block's mutant
figures are those of the last draw above (Surviving mutants), which the
release 1.3 run record gives as 90%.

====================  ======================  ======================
figure                release 1.3             filter hold
====================  ======================  ======================
partition, all        29 of 30                29 of 30
partition, control    18 of 20                18 of 20
partition, lines      99.6% (509 of 511)      99.6% (511 of 513)
partition, branches   99.0% (285 of 288)      99.0% (289 of 292)
block, all            27 of 30                27 of 30
block, control        18 of 20                18 of 20
block, lines          99.1% (1,099 of 1,109)  99.1% (1,101 of 1,111)
block, branches       98.8% (596 of 603)      98.8% (600 of 607)
====================  ======================  ======================

The new lines add two lines and four branches at each level, all covered.
The one mutant drawn on them, the enable inverted in the up path's phase,
fails the ``swap`` run. A mutant that only undoes the hold (the enable stuck
at 1 in either multiplexer) changes no output. The sign-off command replaces
a mutant that it proves to change no output, with clock gates modeled, and
counts one that it cannot decide in about a minute as a survivor. No draw
here picked one, neither the default draw nor seeds 1 to 3 at the partition.
The nearest case drawn is power-only as well: with seed 2 on the RTL of
release 1.3, ``block_reset`` stuck at 1 in the root gate's enable survived.
Seeds 1 and 3 give the same verdicts on both RTLs, and seed 2 gives 27 of
30 against 26 of 30 only because that mutant is not drawn on the new text.

Differences from the specification found by short runs
-------------------------------------------------------

Short scenarios run on the RTL while the frame timing tests were written
showed three places where the RTL did not do what the specification or the
model does.

- A detection judged in the last cycle of a frame counted for the next frame
  in the RTL, not for the frame that holds that cycle as the interface
  specification says (Further rules, Frame timing). With PILOT_CYCLE 990 and
  pilots 1,005 cycles apart, the VCXO update from the second pilot came one
  frame later than the model's.
- The detection of the sample 5 cycles after an acquiring one was judged
  when the frame timer was already LOCKED, and it counted if its error was
  within 64, although the specification ignores detections in the 7 cycles
  after an acquiring one. It showed only in the error field of SYNC_STATUS,
  and only with a PILOT_THRESHOLD low enough for two samples in a row to
  match (0 in the scenario that showed it).
- The correlator compares its count with PILOT_THRESHOLD in cycle s+3, and
  the model compared it in cycle s, so a threshold write that landed in
  cycles s+1 to s+3 decided a detection differently. The specification gave
  no cycle for this read.

The third is settled at the RTL's cycle s+3 in the design plan (Pilot
correlator and acquisition), the model follows, and the ``loop`` run tests
it (Runs). The first two broke stated rules, so the specification was not
changed to follow them. Release 1.0 shipped with both as failing tests on
the RTL. Release 1.1 fixes both in the RTL (next section), and their
scenarios are now the bench runs ``frame_credit`` and ``acquire_settle``.

=================  ==========================================  ======================================
run                specification                               release 1.0 RTL
=================  ==========================================  ======================================
frame_credit       VCXO update to 32763 in cycle 3,017         no update then, the same update in
                                                               cycle 4,017 (2 differences)
acquire_settle     SYNC_STATUS read gives error 10 (the        error 35 from the sample at 1,513
                   sample at 1,518)                            (1 difference)
=================  ==========================================  ======================================

Frame timing fixes of release 1.1
---------------------------------

Release 1.1 fixes both listed misses in the frame acquisition logic of the
top (``frame_acquisition``). The partition and the model are unchanged. Each
fix touches state that other frame timing rules read, so the runs that cover
those rules are named here, ahead of the change.

The frame credit fix lets a detection counted in the last cycle of a frame
(the cycle in which ``frame_end`` is high) start that frame's loop update at
the boundary, with its own error, and clear the miss count there. It could
disturb the following rules.

=========================  ====================================================  ================
rule                       how the fix could break it                            run
=========================  ====================================================  ================
frame boundary             a detection in the last cycle carried over as the     frame_credit,
                           first of the next frame, or the next frame's first    loop
                           detection refused
loss of lock               a frame with a detection only in its last cycle       loop,
                           still counted as a miss, or lock lost at its end      frame_credit
PI update's cycle          the update from such a frame a cycle early or late,   frame_credit,
                           or with the previous frame's error                    loop, workload
frame number               the boundary itself moved                             packets, swap
acquisition                an acquiring detection in the last cycle of a frame   loop
                           counted as tracked
=========================  ====================================================  ================

The settling fix ignores every detection judged in the 7 cycles after an
acquiring one, where the RTL ignored only the 3 cycles before the counter's
correction. It could disturb these rules.

=========================  ====================================================  ================
rule                       how the fix could break it                            run
=========================  ====================================================  ================
acquisition                a second acquisition started in the window, or the    acquire_settle,
                           correction's cycle moved                              loop
tracking after a           a detection 8 or more cycles after the acquiring one  acquire_settle,
correction                 ignored, so a pilot tracked in the frame that holds   loop
                           the correction no longer sets the error field
loss of lock               a lock dropped with W3 beside a pilot, then a new     loop
                           acquisition refused by the window
PI update's cycle          the frame that holds the correction making an update  loop, workload
frame number               the correction's load of the frame counter moved      loop, swap
=========================  ====================================================  ================

The two scenarios that showed the misses become the bench runs
``frame_credit`` and ``acquire_settle``, so that the sign-off bench judges
them at both levels and in the mutant draws.

Surviving mutants
-----------------

The sign-off command draws 30 mutants over all modules and 20 more in
control logic, at each level. The figures below are the number caught.

====================  ================  ================  ================
draw                  commit d9db1fb    commit 58b2f46    commit 287dbea
====================  ================  ================  ================
block, all            27 of 30          27 of 30          27 of 30
block, control        18 of 20          18 of 20          18 of 20
partition, all        29 of 30          29 of 30          29 of 30
partition, control    18 of 20          18 of 20          18 of 20
====================  ================  ================  ================

The survivors are the same in all three runs. The scenario tests added since
d9db1fb cover frame timing and the phase realignment, and no survivor changes
what the ports show. The two power-only survivors are caught by the idle
gating run, which the sign-off mutant runs do not include.

The draw of commit 287dbea holds the same 50 mutants at each level as the
one of 58b2f46. Two of them lie in ``frame_acquisition`` (``misses[0]``
stuck at 1 in the loss of lock compare, and ``acquire`` stuck at 1 in the
``frame_error`` enable), and the ``loop`` and ``packets`` runs catch them.
None touches the settle counter or the frame credit terms, so we built five
mutants of those terms by hand into copies of the RTL and played every
bench run on each. Three of them passed all eleven runs, because no run had
a sample exactly 7 cycles after an acquiring one or a frame credited in its
last cycle while the miss count mattered. The ``frame_credit`` run now goes
on with three frames without a pilot and a fourth credited in its last
cycle, followed by a tracked pilot, and ``acquire_settle`` drops the lock
and restarts the stream so that a sample lands 7 cycles after the acquiring
one. Between them the two runs fail on each of the five mutants, and both
pass on the RTL. With the extended runs (commit a4257e9) the sign-off draws
give the same figures and survivors at both levels, and coverage is unchanged
(block 99.1% of lines and 98.8% of branches).

============================================================  ==================  ======================================
hand mutant in ``frame_acquisition``                          runs before         runs after
============================================================  ==================  ======================================
``settle`` loaded with 6, not 7                               all pass            acquire_settle fails (error 27)
``lose_lock`` from ``frame_hit``, not ``frame_counted``       all pass            frame_credit fails (unlocked at 7,013)
miss count cleared from ``frame_hit``, not ``frame_counted``  all pass            frame_credit fails (unlocked at 6,013)
``loop_error`` without the ``count_hit`` multiplexer          frame_credit fails  frame_credit fails
``loop_start`` from ``frame_hit``, not ``frame_counted``      frame_credit fails  frame_credit fails
============================================================  ==================  ======================================

Line and branch coverage of the sign-off runs is given below. The earlier
figures are the last ones recorded, from the sign-off runs T4 and T7 of
commit 9794378 (run record, Budget revision and ECO stage), which predate the
RTL changes of d9db1fb and 287dbea. The points left uncovered at commit
287dbea are the PI filter's clamps at the top and, at both levels, a default
case in ``chain_control`` and in ``chain_gate`` and the gate's DELAY clamp.

=====================  ==============  =========================
coverage               commit 9794378  commit 287dbea
=====================  ==============  =========================
block, lines           98.6%           99.1% (1,095 of 1,105)
block, branches        98.7%           98.8% (596 of 603)
partition, lines       99.6%           99.6% (509 of 511)
partition, branches    99.0%           99.0% (285 of 288)
=====================  ==============  =========================

Each survivor was read against the specification. The partition's
interpolator and ``stop`` mutants were also built into a copy of the lockstep
bench (``tests/rtl_vs_netlist_tb.sv``) and run for four seeds of 400,000
cycles against the unchanged RTL without a difference at the partition pins.
The ``read_high`` mutant was built into a copy of the RTL, and all nine runs
pass with it. None changes what the ports or registers show.

=====================================================  ==========================================
mutant                                                 why no test sees it
=====================================================  ==========================================
``frame_timer`` reset branch of ``last_minus_one``     the frame length is reset by the first
lost (block)                                           reset cycle, so a reset of the specified
                                                       length reloads the same value
antenna data register clock always on                  power only; the idle gating run catches
(``uplink_active`` stuck at 1, block)                  it in every run (Idle clock gating)
``reset_busy`` of distribution 0 stays high (block)    power only; the idle gating run catches
                                                       it in every run
downlink sum pipe gate without ``live_b`` (block)      the gate opens one cycle late when
                                                       ``u_chain_dl1`` wakes alone, in a cycle
                                                       where that chain's output is still zero;
                                                       the gate is closed more, never less, so
                                                       the idle gating run does not see it either
sequencer ``sw_action`` enable lost (block)            chains read ``sw_action`` only with
                                                       ``sw_strobe``, which is unchanged; the
                                                       register is not one of the plan's gated
                                                       clocks
correlator ``difference`` loaded in every cycle        it reloads the same counter value and
(block)                                                PILOT_CYCLE until the next sample, since
                                                       no write can take effect in cycle s+2,
                                                       and the error stage takes it in cycle
                                                       s+2 only
interpolator input register enable with its reset      outside reset it reloads the delay-line
term inverted (partition)                              output, which changes only at its own load,
                                                       so the value stays the same; in a reset it
                                                       keeps its value, but loads zero again
                                                       before the history next shifts (``ph`` = 4)
delay line ``read_high`` loaded in every cycle but     ``read_high`` is used only in the cycle
the read command's (partition)                         with ``ph`` = 9. Between the read command
                                                       (``ph`` = 6) and then, the line passes
                                                       ``ph`` = 7 and 8 with the same write
                                                       pointer and delay, so the mutant's last
                                                       load takes the same bit. A realignment
                                                       sets ``ph`` to 1, which repeats the read
                                                       before ``ph`` = 9, and the datapath clock
                                                       stops only at a tick (``ph`` = 13). No
                                                       input gives another value at ``ph`` = 9,
                                                       so no test can see it
partition ``stop`` stuck at 0                          the drain leaves the up path at zero, so
                                                       the output register already holds zero
                                                       at the stop; the top also takes zero
                                                       while ``chain_active`` is low
=====================================================  ==========================================

The idle gating run was seen to fail in all nine runs on each of the two
power mutants, built into a copy of the RTL (the ``reset_busy`` one as a
``reset_busy`` held high, which is what the mutant gives after reset), while
``tarn_tda_tb`` passed every run on both. It also failed on three more gates
forced open in a copy of the RTL (a chain's root clock gate, the sums' pipe
gates and the sums' port gates).

Derivative ``tarn_tda_1k``
--------------------------

The derivative runs the same bench, scenarios and expected files, unchanged,
on its own design files (``designs/tarn_tda_1k.json`` and
``designs/tda_chain_1k.json``), which differ from release 2.0's only in the
delay line, its SRAM wrapper and the SRAM model. All twelve runs pass on its
RTL at both levels, and the workload measures 5.000 cycles per sample (run
M1, commit 66389ed). CI runs the partition's bench and mutants on the
derivative's RTL beside release 2.0's.

The sign-off command's draw on the derivative's partition (run M1) holds six
mutants of the new delay line and its wrapper. Five are caught (by ``idle``
and ``swap``). One survives, and it is the same line as in release 2.0's
delay line:

=====================================================  ==========================================
mutant                                                 why no test sees it
=====================================================  ==========================================
``in_flight`` not cleared by ``!active``               every register that reads ``in_flight``
(``active`` stuck at 1 in the clear term)              is on the gated clock, which gives no
                                                       edge while ``active`` is low; the wake
                                                       that ends a stop raises ``start``, which
                                                       clears ``in_flight`` on the edge before
                                                       the gated clock runs again, and a block
                                                       reset clears it through ``rst``
=====================================================  ==========================================

Coverage of the derivative's partition in the same run is 99.6% of lines
(498 of 500) and 99.0% of branches (285 of 288). The points left uncovered
are release 2.0's: the default case in ``chain_control`` and in ``chain_gate``
and the gate's DELAY clamp. The sign-off settings exclude nothing from
coverage, and 105 points in constant functions or code that constants switch
off are not counted by the command.

The sign-off runs of C8 (commit e40ae5b) drew the same mutants at the
partition, with the same survivor and the same coverage. At the block they
caught 26 of 30 mutants over all modules and 18 of 20 in control logic, and
covered 99.1% of lines (1,088 of 1,098) and 98.8% of branches (596 of 603),
both above the command's bars. The block's survivors in C8 were not read one
by one against the specification.

The RTL of release 2.1 changes the block's draw. A run of ``signoff run
--only lock,design,bench,mutants,coverage`` on the RTL of commit 1ce4a7c
caught 27 of 30 mutants over all modules and 18 of 20 in control logic, and
covered 99.2% of lines (1,208 of 1,218) and 98.8% of branches (675 of 683).
Four of its five survivors are the ``uplink_active``, distribution
``reset_busy``, ``live_b`` and sequencer ``sw_action`` rows of the table
above, each read against the specification. The fifth is new:

=====================================================  ==========================================
mutant                                                 why no test sees it
=====================================================  ==========================================
parser ``setting_packet`` stuck at 1 in the residue    every packet's W3 then starts a division,
unit's start (block)                                   but the residue unit takes a division's
                                                       results only for a write that lands, and
                                                       a FRAME_LENGTH or PILOT_CYCLE packet
                                                       reloads both dividends and the divisor at
                                                       its own W2, so a division started by
                                                       another packet leaves nothing behind;
                                                       power only
=====================================================  ==========================================

The twelve runs of the sign-off bench keep the counter and PILOT_CYCLE
within the frame, so they reach the residue unit's division only with small
values. One of its points stays uncovered there, a length write landing with
a boundary in its W3's cycle. ``make residue-check`` reaches it: a copy of
the unit with a counter added saw it 115 times in seed 1's million cycles
(on the unit of commit 2c8da6b, whose case logic is the same), and its
mutant ``landing_boundary_ignored`` fails the bench.
