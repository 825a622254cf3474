Release 1.2: spare cells and hold repair
========================================

Release 1.2 adds spare cells to both levels for metal-only ECOs, takes one
flow change that release 1.1 left open (a diode at each partition pin in the
top), and repairs the partition's hold at the stage that caused its surplus.
The RTL is release 1.1's. Both levels were re-implemented from synthesis.
This record covers the runs that decided the changes (R7 to R10), the clean
run C4 and the trial of the metal-only ECO stage.

Runs
----

R7 is a rebuild of release 1.1 (2ba0c38) on the machine that built 1.2,
taken as the "before" of every comparison here. Its partition database is
byte-identical to release 1.0's and 1.1's (SHA-256 ``0cafd840...``), and its
top's final extraction gave release 1.1's +0.105 ns setup and +0.076 ns hold.
R8 added the spare stage at both levels and the top's partition-pin diodes.
R9 lowered the partition's global-route hold margin. R10 moved the top's
hold repair from the tree stage to global routing and was stopped before
its ECO stage (Top hold cells).

====  ==========================================  ================  ================
run   change                                      tda_chain         tarn_tda
                                                  setup / hold      setup / hold
====  ==========================================  ================  ================
R7    release 1.1 rebuilt                         +0.461 / +0.063   +0.105 / +0.076
R8    spares, partition-pin diodes                +0.394 / +0.065   +0.232 / +0.060
R9    partition global-route hold margin 0.03     +0.333 / +0.039   (not run)
R10   top hold repair at global route only        (R9's)            -0.824 / -0.052
                                                                    before the ECO
C4    clean run of the release                    +0.333 / +0.039   +0.154 / +0.023
====  ==========================================  ================  ================

Slack figures are the flow's final extraction (slow setup, fast hold), in ns.
R8's top was built on R8's partition, R10's and C4's on R9's, which C4
rebuilt byte for byte.

Spare cells
-----------

The ``spares`` stage runs after scan stitching, on the globally placed
database, and places each cluster FIRM on the row grid, so the detailed
placer legalizes the other cells around it. R8 moved no timing figure at
placement: the partition's tree stage read -0.395 ns of hold and +0.798 ns of
setup before repair (R7 -0.396 and +0.798), and global routing needed 282 hold
buffers against 278. The first grid put clusters of one column on top of
each other above the SRAMs, because a point in a keep-out moved to the
nearest free place. A column whose foot is taken by a macro now spreads its
clusters over the rest of its height. The top's spine is 265 um tall between
the partitions' pin bands, and a 13-column grid left the row ends and the
edges beside the event tables 132 to 212 um from a cluster. Two rows of 14
clusters at a quarter and three quarters of the spine reach every row within
114.5 um.

Partition hold cells
--------------------

``scripts/hold_cells.tcl`` counts the hold cells of a final database (every
``hold*`` instance and every delay cell) by the stage that added them, and
measures them on the 100 worst setup endpoints at the slow corner. It also
gives each cell's own delay and the worst hold slack through it over both
corners and modes. A cell whose slack is larger than its own delay is
counted as one that could go, which overstates the surplus where several
such cells sit in series on one path.

In R7 the partition held 430 hold cells (7,022 um2). The tree stage added
129, global routing 278 and the ECO stage 23. Global routing repaired hold to
a margin of 0.12 ns, set in release 1.0 because extraction read fast-corner
hold up to 0.09 ns below the global-route estimate. The ECO stage repairs hold
again on the extracted wiring in any case, so the margins stacked. On R7's
final wiring 249 of the 278 global-route cells left more hold slack than
their own delay. R9 repairs to 0.03 ns at global routing and leaves the rest
to the ECO stage, which then added 67 cells.

=========================================  ===============  ===============
partition, final extraction                R7 (1.1)         R9 (1.2)
=========================================  ===============  ===============
hold cells                                 430              200
hold cell area                             7,022 um2        3,266 um2
added by tree / global route / ECO         129 / 278 / 23   129 / 4 / 67
worst 100 setup paths through a hold cell  0                0
setup, slow                                +0.461 ns        +0.333 ns
hold, fast                                 +0.063 ns        +0.039 ns
=========================================  ===============  ===============

The partition's setup does not pass through hold cells either way, so the
change saves area (about 1% of the cell area) and leakage, not time.

Top hold cells
--------------

In R7 the top held 895 hold cells (14,488 um2): 569 from the tree stage, 315
counted at global routing and 11 from the ECO stage. 66 of the 100 worst
setup paths pass through at least one, with 1.234 ns of hold-cell delay on
average and 2.618 ns on the worst (``u_sequencer.read_stop``, four
``dlygate4sd3_1`` at about 0.65 ns each). By the per-cell measure 809 could
go, but the cells sit in series, and the path to ``read_stop`` still has
only 0.395 ns of fast-corner hold slack with all four in place, where each
cell is worth 0.25 ns. The measure is not a count of removable cells here.

The need shows at every stage's estimate. Right after the tree, on placement
parasitics, hold is -0.68 ns at the fast corner and -0.73 ns at the slow
one. R10 left hold in both modes to global routing, whose parasitics come
from routes. Global routing then read -0.44 ns and added 616 cells, against
817 from the tree and global-route stages together in C4, and the extraction
before the ECO read setup at -0.824 ns against C4's -0.815 ns. R10 was
stopped there, because at the time it was compared with R8 (-0.012 ns),
which was built on R8's partition views and so was not a like comparison.
The same change on release 1.1's flow, run in a scratch copy, read -0.822 ns
against R7's -0.617 ns before its ECO. So the top's hold repair stays at the
tree stage in release 1.2. R10 is the next candidate for it: fewer cells
for about the same setup before the ECO, with its ECO and final figures
still to be measured.

The cause was then traced on R7's databases, by dumping every endpoint's
hold slack just before each repair and timing the same endpoints on the
final extraction with the hold cells' delay set to zero. Of the 406
endpoints that the tree stage repaired, 300 pass at both corners on the
final wiring without any hold cell. Nearly all of the error is in the
capture clock: the tree stage's estimate gives every clock net the
platform's single clock wire resistance, and the register arrivals spread
over 0.773 ns at the fast corner there, against 0.346 ns extracted. The port
stage's registers, for example, are clocked 0.355 ns earlier on the final
wiring than on the estimate, so their 73 inputs went from -0.290 ns to
+0.007 ns without any hold cell. One tree-stage cell, ``hold6823`` behind
``u_parser.header[1]``, sits ahead of a fanout buffer on 40 of the 100 worst
setup paths. Global routing's estimate is within 0.002 ns of extraction on
average at the fast corner (1% of endpoints 0.12 ns worse).

The same change as R10, run to the end on release 1.1's flow in a scratch
copy (E1), confirms it. Sign-off was not run on E1.

=========================================  ==================  ==================
top, release 1.1's flow                    R7                  E1
=========================================  ==================  ==================
hold cells (tree / global route / ECO)     895 (569/315/11)    717 (0/706/11)
hold cell area                             14,488 um2          11,708 um2
worst 100 setup paths through a hold cell  66                  2
setup, slow                                +0.105 ns           +0.174 ns
hold, slow / fast                          +0.194 / +0.076 ns  +0.184 / +0.055 ns
=========================================  ==================  ==================

With a global-route margin of 0.08 ns instead of 0.15 (E2) the top kept 362
hold cells at +0.176 ns setup, but only +0.021 ns of fast hold. Release 1.2
does not carry the change, since no clean run was made with it. It is the
next flow change for the top. A clock wire resistance for the tree stage's
estimate nearer the routed value was not tried.

=========================================  ===============  ===============
top, final extraction                      R7 (1.1)         C4 (1.2)
=========================================  ===============  ===============
hold cells                                 895              822
hold cell area                             14,488 um2       13,314 um2
added by tree / global route / ECO         569 / 315 / 11   546 / 271 / 5
worst 100 setup paths through a hold cell  66               22
hold-cell delay on such a path, mean       1.234 ns         2.009 ns
hold-cell delay on such a path, largest    2.618 ns         2.624 ns
setup, slow                                +0.105 ns        +0.154 ns
hold, fast                                 +0.076 ns        +0.023 ns
=========================================  ===============  ===============

The stage counts come from comparing each stage's database with the one
before. C4's global-route log reports 271 hold buffers inserted, as counted.
R7's reports 44 against the count of 315, and that difference was not
traced.

Spare set of the release
------------------------

``make spare-check`` on C4's final databases:

============================================  ==================  ==================
figure (C4)                                   tda_chain           tarn_tda
============================================  ==================  ==================
clusters, cells                               24, 528             28, 476
spare area, share of the other cells          7,838 um2, 1.98%    6,604 um2, 2.33%
worst distance from a row to a cluster        139.8 um            114.5 um
  (limit)                                     (150 um)            (120 um)
worst spare flop clock pin to a register      45.8 um             41.2 um
  clock pin on a clock net (limit 60 um)
inputs tied, outputs open, none moved         pass                pass
placed utilization without / with spares      53.2% / 54.1%       n/a
============================================  ==================  ==================

The check failed as it should on two faulty copies of the partition's
database (``make spare-check-faults``): with cluster 9 removed it reported
23 clusters against 24 and the 22 listed cells missing, and with
``spare_9_nand2_1_1/B`` left open it reported that input. Both copies were
made from the placed partition of the first spare run, before C4.

Trial of the metal-only ECO
---------------------------

``make eco-trial-patches`` chose, at each level, the pair of neighbouring
clusters whose midpoint lies nearest the core's centre, and there the net
nearest the midpoint with at least 2 ns of setup slack. The patch puts two
inverters of the western cluster in series on it (``tests/cases/eco/``).
Each level's stage ran on a copy of C4's final database in a build folder
of its own, and then its sign-off variant with ``--record``.

=========================================  =====================  =====================
figure                                     tda_chain              tarn_tda
=========================================  =====================  =====================
net, clusters (spacing)                    ``_00080_``, 9 and 13  ``_02218_``, 13 and 15
                                           (213.1 um)             (188.2 um)
spares used                                ``spare_9_inv_1_1``,   ``spare_13_inv_1_1``,
                                           ``spare_9_inv_1_2``    ``spare_13_inv_4_1``
nets touched by the patch                  4                      4
stage run time (metal_eco, final, views)   391 s                  333 s
setup / hold through the net, before       +3.706 / +0.331 ns     +5.834 / +0.341 ns
setup / hold through the net, after        +3.239 / +0.432 ns     +5.479 / +0.463 ns
cells added, removed, resized, moved       0, 0, 0, 0             0, 0, 0, 0
nets_rerouted (frozen figure)              178                    237
sign-off variant                           SIGNOFF PASS, 30       SIGNOFF PASS, 31
                                           passed, 895 s          passed, 1,185 s
=========================================  =====================  =====================

The first partition trial failed ``routing`` and ``drc`` with 20,516
Metal2, 2,004 Metal3 and 788 Metal4 minimum-area misses. The stage had
extracted the wiring before writing the database, and extraction drops the
router's patches, as the final stage's notes already said. The stage now
writes the database first. That run also listed the two used spares under
``[frozen] except``. The frozen check failed on them as names that match no
change, since the spares keep their cells and places and the base layers
hold for them, so the variants carry no except list. The router changed
178 nets in the partition and 237 in the top for a patch that touched 4,
since it reroutes neighbours where the new wires pass. Slack at both levels
moved by under 0.006 ns.

Clean run C4
------------

C4 is ``make signoff`` of a clean checkout of commit 2c43561 with
``NUM_CORES=4``, started at 00:05 and ended at 02:07.

::

  PASS  tda_chain-route    2085 s
  PASS  tarn_tda-route     4358 s
  PASS  tda_chain-signoff   871 s   SIGNOFF PASS tda_chain: 28 passed
  PASS  tarn_tda-signoff   1001 s   SIGNOFF PASS tarn_tda: 29 passed
  PASS  scan-shift          246 s   8 chains, 220 spare flops on none
  PASS  reset-x              13 s
  PASS  latency              13 s
  PASS  rtl-vs-netlist       75 s
  PASS  flat-timing         112 s   func +0.154 / +0.023 ns, shift +25.813 ns
  PASS  idle-gating          23 s
  PASS  strict-antenna      680 s   0 markers at both levels
  PASS  spare-check           4 s
  FAIL  idle-power            0 s
  PASS  views                20 s   24 files
  1 of 14 steps failed

The idle-power step failed on its own script: it looked for the power
window's variables in ``signoff/LEVEL.toml``, and release 1.2 moved them
into ``signoff/LEVEL.common.toml``, which the configuration includes.
Commit d0b478b makes the script read the included files. ``make
idle-power`` on C4's build with that script passed: partition 8.32%,
block 13.94%. The partition's final database is byte-identical to R9's.
``signoff run --release`` on C4's build gave SIGNOFF PASS for tda_chain (29
passed) and for tarn_tda (30 passed).
