Release 1.3: lock-lost flag by metal-only ECO
=============================================

Release 1.3 adds SYNC_STATUS bit 4 (lock lost) and block revision 2 to the
top of release 1.2, whose masks are fixed (interface specification, Lock lost
and Revisions). The partition is not touched. The top's base layers are
release 1.2's, and only wiring on Metal1 and above changes. This record
covers the rebuild of the base, the patch and its trials, and the clean run.

Base rebuild
------------

The ECO must go onto release 1.2's top exactly, and no database is
committed, so ``make base`` rebuilds release 1.2 from a tree of commit
2c43561 (``git archive``) with that commit's own scripts at 4 threads, and
``scripts/base_check.py`` hashes all 24 hand-off files again against the
README's list. Release 1.1's rebuild had matched the partition byte for
byte, but the top only by its slack.

B1 was that rebuild run by hand in a separate checkout of 2c43561, before
any other work of the release, at 4 threads, from 03:28 to 05:27 (6,874 s
in its stages, 43 minutes of it in the top's detailed routing). Every file
came out byte-identical, the top's included::

    tarn_tda/tarn_tda.gds                48382776      48382776  identical
    tarn_tda/tarn_tda.v                   3224432       3224432  identical
    ...
    tda_chain/tda_chain_typ.spef         22522537      22522537  identical
    base_check: PASS all 24 files of Release 1.2 byte-identical

So release 1.2's top rebuilds byte for byte from its commit, and the ECO
starts from release 1.2's own database. C5 ran the same rebuild again inside
``make signoff`` (Clean run).

``make base-check-faults`` copies the rebuilt set, changes one byte of the
top's netlist and requires the check to fail. On C4's set it failed as it
should::

    tarn_tda/tarn_tda.v                   3224432       3224432  differs
    base_check: FAIL 1 of 24 files differ from Release 1.2: tarn_tda/tarn_tda.v

Specification, model and bench
------------------------------

The flag sets one edge after ``locked`` falls, from a registered copy of
``locked``. Setting it at the fall itself would have put a new load on the
next state of ``locked``, whose worst path starts at the parser's header
registers and had +0.581 ns of setup slack in C4::

    Startpoint: u_parser.header[4]$_DFFE_PP_
    Endpoint: u_acquisition.locked$_SDFF_PN0_
       11.687   data required time
      -11.106   data arrival time
        0.581   slack (MET)

The model follows the specification, and ``make vectors`` wrote four
expected files again. Every changed line is the S2 word of an answered read
of 007 or 000: ``acquire_settle`` 1, ``loop`` 21, ``packets`` 3 and
``straps`` 1. The new run ``lock_lost`` (the twelfth) covers every case of
the rule (verification plan, Runs). On release 1.2's RTL it fails first at
the ID read and then at the first SYNC_STATUS read after a loss::

    ERROR cycle 45: fh_tx idle word d7010000, expected d7020000
    ERROR cycle 7016: fh_tx idle word d7010006, expected d7110006

On that RTL ``packets`` (5 errors), ``loop`` (21), ``straps`` (2) and
``acquire_settle`` (1) fail too. On the new RTL the bench passes at both
levels. ``make lock-lost-mutants`` builds nine mutants of the rule, and the
``lock_lost`` run catches each (2 min 31 s). A mutant that changes nothing
was seen to survive, and the script then failed.

The patch
---------

The new RTL was synthesized and its registers compared with release 1.2's
synthesis: ``u_registers.locked_last`` and ``u_registers.lock_lost`` are new,
and one of the merged ``chain_carrier_en`` registers now carries the name of
copy 0 rather than copy 2. The changed logic was then found in release 1.2's
final netlist by tracing the read multiplexer of answer bits 0, 1 and 4. In
each bit the register branch ends in an o21ai whose A1 or B1 is
``command_valid``, so a pin of that gate takes the new term and the command
branch is left alone. ``flow/tarn_tda/eco_lock_lost.tcl`` builds it from 14
spares in four clusters:

=======  =====================================================  =======================
cluster  cells                                                  logic
=======  =====================================================  =======================
7        and2, buf_4                                            read taken, buffered
10       sdfrbpq, mux2, nand2, and2                             ``locked_last``, lock
                                                                fell, index 0, ID bit 0
11       nand2, a21oi, inv_1, mux2, sdfrbpq                     clear, next state with
                                                                reset, ``lock_lost``
12       nand2, mux2, and2                                      answer bits 4 and 1
=======  =====================================================  =======================

Three pins of placed cells move to new nets (``_12172_/A2``, ``_12213_/A2``
and ``_12229_/B1``), 14 nets are new, and 40 nets are touched in all, tie
nets included.

Both registers take their clock from ``clknet_5_18_0_clk_regs``, the ungated
leaf of ``locked``'s own register, which had 6 sinks (three registers and
three buffers of single far registers) and now has 8, the Liberty fanout
limit. Their RESET_B pins are held high by the tie-high cell of ``locked``'s
register (net ``net3015``). Arrivals on that leaf, extracted, from
``scripts/leaf_arrivals.tcl`` one corner per session:

=================================  ===========================  ===========================
register clock pin                 slow, 1.2 / 1.3 (ns)         fast, 1.2 / 1.3 (ns)
=================================  ===========================  ===========================
``spare_10`` (``locked_last``)     - / 3.688                    - / 1.494
``spare_11`` (``lock_lost``)       - / 3.684                    - / 1.491
``u_acquisition.locked``           3.660 / 3.687                1.479 / 1.493
``u_acquisition.acquired_frame``   3.661 / 3.687                1.480 / 1.493
``u_frame_timer.count[1]``         3.658 / 3.665                1.477 / 1.475
three registers behind buffers     3.822-3.824 / 3.864-3.866    1.543-1.544 / 1.566-1.567
=================================  ===========================  ===========================

The two new sinks make the leaf 27 ps later at slow and 14 ps at fast, and
the registers behind its buffers 42 and 24 ps later. The spread of the
leaf's own registers rose from 3 to 22 ps at slow.

Own checks of the ECO
---------------------

``scripts/mask_list.py`` compares the two top GDS files layer by layer with
KLayout's hierarchical XOR (``strmxor``), and fails unless every layer that
differs is Metal1 to TopMetal2 or a via between them, every child cell is
unchanged and no cell with base layers moved in the top. On release 1.2's GDS
against itself no layer differed (31 s), and a flat tiled XOR of the trial
X2 gave the same 11 layers and areas as the hierarchical one.
``make mask-list-faults`` moves one standard cell of release 1.2's GDS by
0.48 um in a scratch copy, and the list refused it::

    mask_list: FAIL placements changed in the top cell; base layer Activ.drawing 1/0 differs;
    base layer GatPoly.drawing 5/0 differs; base layer Cont.drawing 6/0 differs; base layer
    pSD.drawing 14/0 differs

Layer 235/4 is drawn inside the kit's SRAM cells and has no name in the
kit's layer table, so the list names it as unnamed when it is the same in
both files, and fails if it differs.

The floorplan and scan check names the ECO registers and fails on any other
spare flop whose clock pin is on a clock net. ``make scan-check-faults`` puts
cluster 20's spare flop on the nearest register's clock net, and the check
refused it::

    FAIL  every clocked spare flop a named ECO register (1 not: spare_20_sdfrbpq_1_1)

The check's layer test read wires through a method that this OpenROAD lacks,
so it could not run on a routed database before; it now decodes each wire.
Its chain trace follows the delay cells that hold repair put on the chains.

Trials on C4's database
-----------------------

X3a, the first patch, used ``_05608_`` (the decoder's NAND of index 0 and
``~command_valid``) for both ID bits. The stage routed with 0 markers and 0
antenna violations, and equiv and frozen passed, but electrical failed::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst _11885_/Y 10 (at most 8)

``_05608_`` already drove 8 pins. X3 builds ``~(read_index == 0)`` from the
decoder's two halves (``_05607_`` and ``net2068``, 3 loads each) with a spare
NAND, which is exact for both bits since their o21ai ignores the pin when
``command_valid`` is 1. That took 14 spares instead of 13. X3 gave SIGNOFF
PASS (32 checks, frozen included) on C4's database, with every own check.

Clean run
---------

C5 is ``make signoff`` of a clean checkout of 8c09dab at NUM_CORES=4, from
04:16 to 06:58. Its ECO output is byte-identical to X3's (top GDS
``587ae90c...``). Every step passed:

===================  =======  ========  ============================================================
step                 verdict  time      figure
===================  =======  ========  ============================================================
base                 PASS     6,787 s   24 of 24 files of release 1.2 byte-identical
tarn_tda-eco         PASS     420 s     0 router markers, 0 antenna violations; 14 spares used
tda_chain-signoff    PASS     957 s     SIGNOFF PASS, 30 checks; +0.333 / +0.039 ns
tarn_tda-signoff     PASS     1,245 s   SIGNOFF PASS, 31 checks; +0.147 / +0.029 ns; frozen: 0
                                        cells added, removed, resized or moved, 282 nets rerouted
scan-shift           PASS     289 s     4 partition and 8 block chains shift; 12,988 scanned;
                                        the ECO registers named, off the chains
reset-x              PASS     20 s      final netlists, no control output unknown after reset
latency              PASS     14 s      4 cycles in all four chains, 4 register stages out
rtl-vs-netlist       PASS     91 s      partition netlist against its RTL
flat-timing          PASS     130 s     func +0.147 / +0.029 ns; shift +25.811 / +0.029 ns
idle-gating          PASS     25 s      twelve runs
strict-antenna       PASS     836 s     0 markers at both levels
spare-check          PASS     8 s       476 top spares in place, 14 used; free flop within
                                        193.0 um of every row, free gates within 114.5 um
mask-list            PASS     70 s      Metal1 to Metal5, Via1 to Via4, TopVia1, TopMetal1 differ;
                                        no base layer differs
idle-power           PASS     479 s     8.32% partition, 13.95% block (limit 15%)
views                PASS     83 s      26 files in build/handoff
partition-unchanged  PASS     0 s       12 of 12 partition files byte-identical to release 1.2's
===================  =======  ========  ============================================================

``signoff run --release`` then passed at both levels on C5's build
(tda_chain: SIGNOFF PASS, 30 checks; tarn_tda: SIGNOFF PASS, 32 checks,
frozen included).

The sign-off command measured, on the ECO'd top: lines 99.1% and branches
98.8% covered, 90% of the mutants caught (the two idle-gating survivors of
release 1.2), 18,382 placed cells and 289,705 um2 as before, 106.28 mW, IR
drop 0.190%, clock-pin slew 101 ps and port skew 0.347 ns.

What was not checked
--------------------

The mask list compares the GDS files. It does not say which of the foundry's
mask layers each GDS layer feeds, which the mask order must add. The
exact-edge cases of the flag are tested on the RTL and, through the bench,
on the netlists; no formal proof of the rule was run beyond the sign-off
command's equivalence of the patched netlist with the new synthesis. The
stage's own timing report covers the paths through the used spares; the
whole top and the flat timing were judged by the sign-off command and
``make flat-timing``.
