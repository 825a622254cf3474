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
hold repair from the tree stage to global routing and was dropped.

====  ==========================================  ==============  ==============
run   change                                      tda_chain       tarn_tda
                                                  setup / hold    setup / hold
====  ==========================================  ==============  ==============
R7    release 1.1 rebuilt                         +0.461 / +0.063 +0.105 / +0.076
R8    spares, partition-pin diodes                +0.394 / +0.065 +0.232 / +0.060
R9    partition global-route hold margin 0.03     +0.333 / +0.039 (not run)
R10   top hold repair at global route only        (R9's)          -0.824 / -0.052
                                                                  before the ECO
====  ==========================================  ==============  ==============

Slack figures are the flow's final extraction (slow setup, fast hold), in ns.
R8's top was built on R8's partition, R10's on R9's.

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
one. R10 left hold to global routing, whose parasitics come from routes.
Global routing then read -0.44 ns and added 616 cells, about as many as the
tree stage had, and the extraction before the ECO read setup at -0.824 ns
against R8's -0.012 ns. The same change on release 1.1's flow, run in a
scratch copy, read -0.822 ns against R7's -0.617 ns. Setup came out worse
both times, so the top's hold repair stays at the tree stage, and the hold
delay on the top's setup paths stays open. Which of the top's clock arrivals
make the -0.68 ns was not traced.
