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
