Release 2.0: idle power and cells
=================================

Release 2.0 rebuilds every layer from release 1.3's RTL to win back
idle-power margin and cells. The function does not change, and the
testbench is locked. This record covers the tree-stage trials that chose the
clock changes (K1 to K5), the development runs D1 and D2, the clean runs C6
and C7 of the release and the metal-only trials on its databases.

Delay chains of the tree
------------------------

In release 1.3 the tree builder's latency balancing put 79 ``sg13g2_buf_8``
on each partition's ungated branches and 79 at the top (C5, runs/, Clock
crossings), in chains of up to 22 ahead of the clock gates and the
free-running registers. Ungated, they toggle in every cycle. The builder has
no control for them: ``-delay_buffer_derate 0`` still gave 117 in the
partition (K1's log: ``[INFO CTS-0036] inserted 117 delay buffers``).

Two changes were judged on the tree stage alone, from C5's placed partition
(``10_detail_place.odb``, about 70 s a trial):

- ``clk_ungated_buffer``: every clock pin on the port net except the root
  gate's moves behind one buffer before the tree is built. The builder then
  pads that buffer's subtree as one, and its chains shrank from 79 to 35 on the
  ungated side.
- ``rebuild_delay_chains`` (``flow/common/delay_chains.tcl``): each chain keeps
  its last buffer, and the stages before it become ``dlygate4sd3_1`` cells and
  ``buf_2`` for the remainder. Measured in a chain of its own kind, a
  ``buf_8`` stage gives 0.098 / 0.043 ns at slow / fast, a
  ``dlygate4sd3_1`` 0.593 / 0.255 ns (ratio 2.30 against 2.32) and a ``buf_2``
  0.108 / 0.046 ns. The first choice comes from these figures, and up to three
  more rounds trim each chain by the arrival measured at its end. A first
  version that replaced the last buffer as well missed by up to +0.41 ns at
  slow, and one that recomputed every chain from scratch in each round
  oscillated between +0.08 and -0.11 ns.

====  ===============================  =============  ===============  ==================
run   tree stage of the partition      arrival spread  mean arrival     setup / hold
                                       slow / fast     slow / fast      after repair
====  ===============================  =============  ===============  ==================
K1    as release 1.3                   0.505 / 0.181  2.439 / 1.078    +0.703 / +0.032
K2    ungated buffer                   0.362 / 0.128  2.245 / 0.988    +0.810 / +0.028
K4    ungated buffer, chains rebuilt   0.421 / 0.152  2.226 / 0.976    +0.788 / +0.053
K5    K4 with shared ties and slots    0.421 / 0.152  2.232 / 0.979    +0.798 / +0.030
====  ===============================  =============  ===============  ==================

Spread and mean are over the 2,779 registers on placement parasitics, in ns.
K3 rebuilt the chains without the ungated buffer: 117 buffers became 44
cells, but the spread grew to 0.568 ns at slow. K4's rebuilt chains came
within -0.059 / -0.025 ns of the old chain ends, and on the ungated side 27
``buf_8`` and 18 small cells remain of 93 ``buf_8``. The top takes the chain
rebuild only: its chains sit ahead of 44 gates spread over the spine, not
behind one branch point.

Clock slots for the spare flops
-------------------------------

With the tree as built, the new leaf check of the spare check found 4 of
the partition's 48 spare flops 220 to 271 um from a leaf with fewer than 8
sinks (clusters 0 and 1, beside the SRAMs, where every leaf is full). The tree
stage now clocks the spare flops from the gated root (the top: from the clock
port) while the tree is built and ties them again after
(``flow/common/clock_slots.tcl``). K5 then gave a leaf with a free load within
36.7 um of every spare flop of the partition and 41.2 um at the top. Two of
the leaves keep only the builder's dummy load, which the check counts as a
leaf.

Development run D1
------------------

D1 ran the release's flow on the RTL of release 1.3, before the filter
selects, the clock slots and the spare tie-highs were added. Its partition
took 508 s to route in detail against C5's 973 s.

=============================  ==================  ==================
figure                         C5 (release 1.3)    D1
=============================  ==================  ==================
partition setup / hold         +0.333 / +0.039 ns  +0.614 / +0.049 ns
top setup / hold               +0.147 / +0.029 ns  +0.303 / +0.056 ns
top global route, hold before  (tree stage)        -0.252 / -0.130 ns
repair, slow / fast
partition idle / full          1.960 / 23.558 mW   1.356 / 22.800 mW
top idle / full                6.950 / 11.764 mW   5.822 / 11.168 mW
block idle against full        13.95%              10.98%
=============================  ==================  ==================

The partition's delay buffers went from 0.822 to 0.162 mW in idle and the
top's from 1.074 to 0.672 mW (``make idle-breakdown``). Of the top's, 30
``buf_8`` remain as the chains' last stages and single-stage chains (0.532
mW).

Clean run C6
------------

C6 is ``make signoff`` of a clean checkout of commit 379fe98 at NUM_CORES=4.
It routed both levels (1,688 s and 4,960 s), and 11 of its 15 steps passed.

=================================  ==================  ==================
figure                             C5 (release 1.3)    C6 (release 2.0)
=================================  ==================  ==================
partition setup / hold             +0.333 / +0.039 ns  +0.980 / +0.042 ns
top setup / hold                   +0.147 / +0.029 ns  +0.135 / +0.062 ns
flat setup / hold                  +0.147 / +0.029 ns  +0.135 / +0.042 ns
port skew, partition / top         0.306 / 0.347 ns    0.152 / 0.256 ns
block idle against full load       13.95%              8.94%
block full load, standard cells    106.0 mW            103.4 mW
ties outside the spare clusters    14,101              2,152
placed cells, block, with spares   124,822             113,014
top hold cells                     822                 568
block mean insertion, slow / typ   3.958 / 2.423 /     3.654 / 2.243 /
/ fast                             1.580 ns            1.465 ns
scanned registers                  12,988              12,990
partition die area                 954,491 um2         955,202 um2
=================================  ==================  ==================

The four failed steps:

- ``tda_chain-signoff``: ``fail die_area_um2: 9.552e+05 (at most
  9.55e+05)``, every other check passing. The floorplan stage sizes the core
  from the synthesized cell area, and the filter-select hold added 65 cells.
  The fix is to keep release 1.3's outline, since placed utilization moved by
  less than half a point. It was not run.
- ``tarn_tda-signoff``: only ``levels``, which reads the partition's verdict
  (29 checks passed).
- ``strict-antenna``: 10 markers in the partition's GDS, two on Ant.b of
  each of Metal3 to TopMetal2, and the top's GDS was not checked after it.
  The cause was not traced. The shared tie nets, up to 80 um long with seven
  gates, are the first suspect, since release 1.3's partition had none.
- ``clock-crossings``: it started before the top's sign-off report existed.
  Run again after, it passed (``make clock-crossings``, 97 s).

The partition's inverter-pair trial (``make eco-trial``) routed with the
metal-only stage and failed only the same die-area goal. The top's trials
were stopped unfinished.


Strict antenna markers of C6
----------------------------

All 10 markers of C6 lie on one gate, two poly fingers of 0.201 um2 at
(858.06, 153.6 to 156.2) inside ``u_delay_line.u_sram_low.u_macro``. A
clipped copy of the partition's GDS around the SRAM, run through the same
strict deck with each net's areas written out, and a KLayout net probe from
that gate traced it to the SRAM's ``A_ADDR[4]`` pin (net ``net3001``):

- driver ``place3001``, an ``sg13g2_buf_4`` at (704.2, 362.9), a placement
  buffer; loads ``A_ADDR[4]`` of both SRAMs and two diodes (``ANTENNA_15``,
  ``ANTENNA_16``) that the router's antenna repair had put beside
  ``u_sram_high``'s pin;
- routing: a Metal4 trunk at x = 703.2 from the driver down to y = 204.5,
  a Metal3 branch west to ``u_sram_high`` with the diodes, and a Metal3
  branch east to ``u_sram_low`` (703.2 to 859.2 um, with one Metal2 jog)
  that joins the trunk only through a Via3;
- up to Metal3 the ``u_sram_low`` branch holds the gate (0.201 um2), 0.18 um2
  of Metal1, 14.65 um2 of Metal2 (the SRAM's LEF gives 12.20 of it as its
  own) and 31.40 um2 of Metal3, and no diffusion: ratios 0.9, 73.0 and 156.4,
  cumulative 230 against 200. From Metal4 up the driver joins, and the
  cumulative figure stays at 230 on Metal4 to TopMetal2, hence two markers
  on each of five layers;
- the router's own check (``check_antennas -net net3001 -verbose``) reads
  11.88 on Metal2 and 168.23 cumulative on Metal3 for the same pin, against
  200: it leaves out the SRAM's own Metal2. The kit's deck passes it because
  it credits the driver's diffusion that only Metal4 joins.

It was not a tie net, and release 1.3's routing had no such branch. The top's
GDS (checked on C6 after the partition, 544 s) shows the same 10 markers in
its copies of the partition and none of its own. The fix is the top's for
its event tables: a diode 2.5 um outside each SRAM signal input's pin edge,
placed by the global-route stage after hold repair
(``flow/tda_chain/macro_diodes.tcl``, with the procedures shared in
``flow/common/diodes.tcl``): 88 per partition, none on tied or clock pins.

Development run D2
------------------

D2 ran commits a5ef127 to 3e53815 in the working build, from the partition's
floorplan on, with the outline, the SRAM diodes and the step order.

- Outline: the floorplan prints 1279.68 x 733.32 um from the synthesized
  cells and takes the committed 1278.72 x 733.32 um; die 1288.32 x 740.88 um
  = 954,491 um2 as in release 1.3.
- The ECO stage stopped in ``repair_design`` after its hold repair (RSZ-0074,
  "found route to 1 pins, expected 2" on net ``_10935_``), also with the
  incremental routes closed and opened again in between. Fanout repair there
  now runs on placement parasitics after the incremental routes are closed,
  since every signal net is routed again after it (26f47cf).
- The partition's sign-off then failed only ``electrical``:
  ``u_sram_high/A_DIN[29]`` had 0.623 ns of slew at slow against 0.595, behind
  the hold delay cell ``hold4426`` that drives 255 um to both SRAMs. On the
  wiring before the ECO it read 0.491 ns, and 0.569 with the stage's
  capacitance margin of 1.2, so the stage left it. With the top's margin of
  1.5, the same wiring shows 12 SRAM data pins within reach; the stage then
  put a stronger driver on 8 nets (4 buffers resized, 4 added), and the
  partition's sign-off passed every check but ``record``, which a run
  without ``--record`` fails on the new figures (3e53815).
- The strict antenna check of D2's partition GDS: 0 markers (260 s).

=============================  ==================  ==================
partition                      C6                  D2 (3e53815)
=============================  ==================  ==================
setup / hold                   +0.980 / +0.042 ns  +0.653 / +0.057 ns
die area                       955,202 um2         954,490 um2
cell area                      381,002 um2         381,050 um2
sign-off power, typical       23.311 mW           23.199 mW
strict antenna markers         10                  0
=============================  ==================  ==================

D2's partition equals C7's byte for byte (GDS, netlist, LEF, Liberty and
SPEF of all three corners, spare list). D2's top does not: D2 took C6's
placed top, whose stage keys did not name the partition's views, so its
global placement had timed against C6's partition Liberty. C7 placed the top
against the new one, and 10 of the top's 12 hand-off files differ (the LEF
and the spare list are the same). Commit 1e20ed6 adds the partition's views
to the key of every top stage that times the design. The top's trials were
therefore run again on C7's databases.

Clean run C7
------------

C7 is ``make signoff`` of a clean checkout of commit 3e53815 at NUM_CORES=4
(1h46 to route both levels, 2121 s and 4225 s; 2h19 in all). All 15 steps
passed, and the step log shows ``clock-crossings`` after ``tarn_tda-signoff``.
``signoff run --release`` on its build then passed at both levels (30 and
31 checks). ``make -n clock-crossings`` with no reports in the sign-off
folder lists both sign-off runs ahead of the step.

=================================  ==================  ==================  ==================
figure                             C5 (release 1.3)    C6                  C7 (release 2.0)
=================================  ==================  ==================  ==================
sign-off, partition / top          PASS / PASS         FAIL / FAIL         PASS / PASS
partition setup / hold             +0.333 / +0.039 ns  +0.980 / +0.042 ns  +0.653 / +0.057 ns
top setup / hold                   +0.147 / +0.029 ns  +0.135 / +0.062 ns  +0.192 / +0.076 ns
flat setup / hold                  +0.147 / +0.029 ns  +0.135 / +0.042 ns  +0.192 / +0.057 ns
port skew, partition / top         0.306 / 0.347 ns    0.152 / 0.256 ns    0.165 / 0.328 ns
block idle against full load       13.95%              8.94%               9.19%
block full load, standard cells    106.0 mW            103.4 mW            102.7 mW
ties outside the spare clusters    14,101              2,152               2,138
placed cells, block, with spares   124,822             113,014             113,338
top hold cells                     822                 568                 674
partition hold cells               n/a                 n/a                 186
strict antenna, partition / top    0 / 0               10 / not run        0 / 0
partition die area                 954,491 um2         955,202 um2         954,491 um2
partition placed utilization,      53.2% / 54.1%       n/a / 54.1%         53.3% / 54.2%
without / with spares
scanned registers                  12,988              12,990              12,990
=================================  ==================  ==================  ==================

Block cells are four partitions and the top as routed, without fill: 4 x
24,235 + 16,398. The partition's placed utilization moved by 0.1 point from
release 1.3's, so its outline stays. The block's outline is release 1.3's,
2653.44 x 1761.48 um, with channels of 57.6 um between the partitions and
315.8 um of macro-free spine centre (``scripts/check_floorplan.sh`` on C7's
placed databases).

Hold cells on setup paths
~~~~~~~~~~~~~~~~~~~~~~~~~

From ``scripts/hold_cells.tcl`` (the clock-crossings step), on the final
extraction at slow in function mode:

==================================  =============  ==========  =============
top, 100 worst setup endpoints      C5 (1.3)       C6          C7
==================================  =============  ==========  =============
hold cells (tree / GR / ECO)        822            568         674 (0/673/1)
endpoints through a hold cell       23             0           50
hold-cell delay per path, mean      2.008 ns       -           0.669 ns
hold-cell delay per path, largest   2.613 ns       -           0.682 ns
==================================  =============  ==========  =============

C5's figure comes from C4's stage databases with C5's final database, since
release 1.3 changed the top only in metal. In C7 the 50 paths each carry one
hold cell, the largest at ``u_parser.answer_data[6]``; the partition's 100
worst carry none. Top setup is still +0.192 ns.

Ties
~~~~

``make tie-nets`` on C7: 446 ties in the partition and 354 at the top outside
the spare clusters (4 x 446 + 354 = 2,138), with 144 and 140 in the
clusters. The longest tie nets as routed are ``tie_high_net_88`` in the
partition (7 loads, 131.5 um) and ``tie_high_net_120`` at the top (7 loads,
193.2 um). The sign-off electrical and antenna checks and the strict deck
pass on them.

Insertion delay
~~~~~~~~~~~~~~~

The block's mean register insertion delay in C7 is 3.714 / 2.282 / 1.493 ns
at slow / typical / fast, against 3.958 / 2.423 / 1.580 ns in release 1.3
(244, 141 and 87 ps earlier). The integration notes give it.

Spare reserve
~~~~~~~~~~~~~

``make spare-check`` on C7 passed at both levels. Every partition spare
flop has a leaf with at most 7 sinks within 24.6 um (301 such leaves) and its
cluster's tie-high within 17.0 um; every top spare flop within 41.5 um (562
leaves) and 20.1 um. The step's log lists each spare flop's nearest leaf and
distance; rows lie within 139.7 um (partition) and 114.3 um (top) of a
cluster, and the spares take 2.15% and 2.23% of the cell area.

Idle power by unit
~~~~~~~~~~~~~~~~~~

``make idle-breakdown`` tables for C5 and C7 are in ``idle_by_unit_c5.txt``
and ``idle_by_unit_c7.txt``. The partition's idle fell from 1.960 to 1.065
mW: its ungated clock tree from 1.019 to 0.450 mW and the filters' logic
(decimator and interpolator) from 0.327 to 0.017 mW. The block's largest
idle items in C7 are the top's ungated clock tree (2.773 mW, 29% of the
block's idle; by name, the ``clkbuf`` cells draw 1.119 mW in idle, 40 of
them ungated, the 50 ungated leaf buffers 0.797 mW and the 32 ``buf_8`` left
as the delay chains' last stages 0.572 mW), the
partitions' ungated trees (4 x 0.450 mW) and their control units (4 x 0.216
mW), which run in idle by design. The next saving would be the top's
remaining ``buf_8`` chain ends, about 0.5 mW; it was not tried.

Metal-only trials
-----------------

Each trial patches a copy of a final database with the metal-only stage
(``flow/common/metal_eco.tcl``) and signs it off with its own configuration
and a frozen table against the release's database. X4 ran on D2's partition,
which equals C7's byte for byte; X5 and X6 on C7's top, in clones whose build
folders point at C7's.

====  =========  ==========================  ===========  ======  ==========  ======================
run   level      patch                       spares used  nets    rerouted    setup / hold
                                                          touched (frozen)
====  =========  ==========================  ===========  ======  ==========  ======================
X4    tda_chain  inverter pair on net4558    2 inv_1      4       160         +0.657 / +0.058 ns
X5    tarn_tda   inverter pair on _00422_    inv_1, inv_4 4       260         +0.199 / +0.077 ns
X6    tarn_tda   register copy of            sdfrbpq_1,   6       264         +0.195 / +0.077 ns
                 u_parser.header[0]          tiehi
====  =========  ==========================  ===========  ======  ==========  ======================

All three gave SIGNOFF PASS (30, 31 and 31 checks), with the frozen table's
base layers, pins, outline and ports unchanged, 0 cells removed, resized or
moved, and the fanout limit (electrical) and hold passing. X6's frozen
figures count one cell added, the spare flop that joins the clock tree; the
database holds 50,440 instances before and after. ``scripts/mask_list.py`` on
each gives Metal1 to Metal5 and Via1 to Via4 changed and every base layer
the same.

- X4 (``tests/cases/eco/tda_chain_inverter_pair.tcl``): cluster 9's two
  inverters on the net halfway between clusters 9 and 13, driven by
  ``hold4562``.
- X5 (``tests/cases/eco/tarn_tda_inverter_pair.tcl``): cluster 13's
  ``inv_1`` and ``inv_4`` on ``_00422_``, between clusters 13 and 15.
- X6 (``make eco-register-trial``): ``spare_6_sdfrbpq_1_1`` becomes a copy of
  ``u_parser.header[0]`` and drives D of ``u_parser.answer_address[0]``, clocked
  from the leaf ``clknet_2_2_0__08237_`` (6 sinks before, 35.6 um away) and
  held by its cluster's tie-high ``spare_6_tiehi_1``; its equivalence
  reference is its own RTL (``eco/register_trial.patch``). In release 2.0 the
  load's D sits behind ``wire3510`` and ``hold4551``, so the patch script now
  follows buffers and delay cells back to the register's Q.
