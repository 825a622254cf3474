Release 1.1 top rebuild
=======================

Release 1.1 changes the top's frame acquisition logic (287dbea) and
re-implements the top from synthesis around release 1.0's partition. The
top kept release 1.0's settings except for three changes, each made at the
cause of a margin that release 1.0 left thin. This record covers the runs
that decided them (R1, R2, R3) and the routed rebuild (R4).

Floorplan
---------

The new RTL adds 77 cells to the top's flat synthesis (10,224 to 10,301),
and the spine height, which the floorplan derives from the cell area, came
out one row taller (268.38 um). The die would then have been 2653.44 x
1765.26 um, or 4,684,000 um2, over the die-area goal of 4,680,000 um2. The
spine is now held at release 1.0's 70 rows (``floorplan(spine_rows)``), which
gives a spine utilization of 0.330 with the repair growth, so the outline,
pins and partition positions are release 1.0's.

Strict antenna markers of release 1.0
-------------------------------------

Release 1.0's top failed ``make strict-antenna`` with 6 markers (rule Ant.b
on Metal5, TopMetal1 and TopMetal2) at (1698.0, 937.4 to 940.0) um. They are
one net on three layers: ``net5031`` into ``A_ADDR[5]`` of
``u_sequencer.u_table_b.u_macro``, driven by a ``buf_4`` at (1415.0, 899.6)
um, with no diode. From the driver the net climbs to Metal5, runs east over
the table between its Metal5 supply straps, hops onto TopMetal1 for 7 um to
cross the VSS strap (Metal1 to Metal4 are blocked over the SRAM), and then
runs 180 um of Metal5 along the table's south edge down to the pin.

======================================  ==========
strict deck figure on the pin's gates   ratio
======================================  ==========
Metal2 (the table's own, from its LEF)  70.3
Metal5                                  184.1
cumulative up to Metal5                 258.5
limit                                   200
======================================  ==========

The table's LEF gives each input pin an ANTENNAPARTIALMETALAREA of its own
Metal2, up to 13.93 um2 on ``A_ADDR[5]``, or 69 times the pin's gate area.
OpenROAD's antenna check leaves that metal out, so it read the net at 187.9
and ``repair_antennas`` never acted on it. The kit's deck credits the driver
wherever it joins the net, and passes too. Only the strict deck, which
credits a driver only below the layer that joins it, sees the gate exposed
from Metal5 up.

The fix puts an ``sg13g2_antennanp`` on every input of both event tables
before global routing (``table_diode_N``, 308 in all), placed outside the
table's pin edge. The band beside the pins is already close to full, so the
diodes land 30 to 90 um from their pins. Global routing of release 1.0's
placement with them (scratch run) left no table input at an estimated strict
ratio of 150 or more, against one at 248.7 without them, for 1,676 um2 of
cells.

Worst setup path of release 1.0
-------------------------------

Release 1.0's top met setup by +0.003 ns, on ``u_downlink_sum.capture_a[17]``
to ``sum[27]`` at the slow corner (extracted, sign-off's figure 0.002627).
Five of the ten worst endpoints were this family, and the uplink sum followed
at +0.131 ns.

========================================================  ===================
figure                                                    value
========================================================  ===================
data path, CLK to D                                       7.773 ns
cell delay, clock-to-Q included, 36 cells                 7.651 ns
wire delay, pin to pin                                    0.122 ns
carry chain, 25 gates of drive 1 (ripple)                 4.825 ns
6 buffers added by repair                                 1.789 ns
distance travelled, driver to load summed                 2,226 um
distance from start pin to end pin                        54 um
launch minus capture clock arrival, after CRPR            0.283 ns
========================================================  ===================

The capture registers were not beside their chain's pins, as the design plan
intends. ``capture_a[17]`` sat 836 um from ``u_chain_dl0/out_data[17]``, the
sum registers were drawn east towards the ``ant_tx`` port, and the adder lay
between them, so the path crossed about 450 um of spine four times, each
crossing with a repair buffer of about 0.3 ns. The launch clock came through
``clk_far_buffer_160``, which the tree's far-sink pass adds in front of a
register far from its leaf, and that buffer is more than half of the 0.283
ns. The ECO did not stop at zero: it repaired to +0.191 ns against its 0.2 ns
margin, and the full reroute after it took the path to +0.003 ns. The repair
also judges the nets it changes without wires (EST-0027).

Two fixes followed from the path:

- R1 held each capture register beside its chain's ``out_data`` pin during
  global placement. At placement it raised the capture-to-sum slack from
  1.622 to 1.798 ns (downlink) and from 0.987 to 2.097 ns (uplink). At global
  route it failed (table below), and it was taken out.
- The ECO now repairs setup to 0.4 ns (``eco(setup_margin)``), which covers
  what release 1.0 lost in the reroute.

Global route of the candidates
------------------------------

R1, R2 and R3 ran from the same synthesis, floorplan and settings, with 4
threads. R1 is the main build, and R2 and R3 are scratch copies that differ
from it in one change each. Slack is at global route before and after the
stage's repair, with the global-route parasitics.

====  ================  ============  ========  ========  ==============  ==============
run   captures held     table diodes  slow      hold      repaired slow   wirelength
                                      setup     (slow)    setup / hold    (um)
====  ================  ============  ========  ========  ==============  ==============
C2    no (release 1.0)  no            -0.196    +0.064    +0.198 / 0.291  1,467,799
R1    yes               yes           -1.534    -1.014    -0.292 / 0.223  1,565,503
R3    yes               no            -0.823    -2.029    -0.833 / 0.178  1,551,016
R2    no                yes           -0.491    -0.024    +0.170 / 0.260  1,448,373
====  ================  ============  ========  ========  ==============  ==============

With the captures held, wirelength rose 7% and nets detoured, so a scan
output's net of 727 um between its buffers carried 0.608 pF (2.46 ns), and
hold before repair fell to -1.0 to -2.0 ns, the same signature as the
detoured clock branches of run C1 (Clean rebuilds and closure). The table
diodes alone cost nothing at global route. R2's settings went on to detailed
routing as R4.

Clock-pin slew of release 1.0
-----------------------------

Release 1.0's worst clock-pin slew was 144 ps at the typical corner, against
the limit of 150 ps.

==========  =====================================  =================================  ======  ===============
slew (ps)   clock pin                              leaf net                           fanout  route / box (um)
==========  =====================================  =================================  ======  ===============
144.0       ``u_acquisition.loop_error[8]``        ``clknet_2_3_0__08134_`` (buf_8)   7       1,086 / 1,010
143.9       ``u_acquisition.loop_error[9]``        same                               7       1,086 / 1,010
143.0       ``u_acquisition.loop_error[11]``       same                               7       1,086 / 1,010
96.8        ``u_frame_timer.at_last``              ``clknet_5_23_0_clk_regs``         5       599 / 541
94.3        ``u_chain_ul1/clk``                    ``clk_east_4`` (trunk)             4       298 / 284
==========  =====================================  =================================  ======  ===============

The three worst pins share one leaf of the gated tree behind the acquisition
logic's clock gate. Its ``buf_8`` drives the three ``loop_error`` registers
within 70 um and also four far-sink buffers 400 to 500 um away in both
directions. The far-sink pass puts a buffer beside each far register but
leaves that buffer on the leaf net, so the ``buf_8`` still drives 1,086 um of
wire (235 of its 258 fF), and the near registers see its slow edge. The same
pattern holds over the top: 389 far buffers hang on 109 leaf nets, whose ten
longest span 900 to 1,440 um. The cause is that the registers of a gated
group are spread along the spine, so the builder's leaves reach across them
despite the 60 um cluster diameter. No change was made to the tree for
release 1.1, and the rebuild's figure is below.

Routed rebuild
--------------

R4 took R2's settings through detailed routing, the ECO and the final
extraction (main build, 4 threads). Its whole sign-off run (not recorded)
passed every check but two. The ``electrical`` check failed on one pin,
``u_sequencer.u_table_a.u_macro/A_ADDR[2]``, at 0.672 ns of slew against the
SRAM's 0.595 ns limit at the slow corner, and ``levels`` could not pass on a
partition that had no run on its new GDS (its dates changed, see Release
1.1 in the README). The ECO had judged the net at 0.531 ns on the wiring
before its reroute, with the slow capacitance raised by 1.2, and the
reroute then lengthened it. The top's ECO now raises the capacitance by 1.5
(``eco(capacitance_margin)``), which caught 29 event-table inputs for a pin
buffer, against 20 before, and no other driver. R5 is R4 with that change,
from the ECO on.

==============================  =================  =================  =================
figure                          C2 (release 1.0)   R4                 R5
==============================  =================  =================  =================
ECO start, slow setup           -0.253 ns          -0.617 ns          -0.617 ns
ECO repaired to (margin)        +0.191 (0.2)       +0.385 (0.4)       +0.385 (0.4)
final slow setup                +0.003 ns          +0.124 ns          +0.105 ns
final fast hold                 +0.072 ns          +0.074 ns          +0.076 ns
clock-pin slew, typical (1)     144 ps             87 ps              64.3 ps
macro input pin buffers         8                  20                 29
sign-off electrical             pass               1 slew miss        pass
==============================  =================  =================  =================

The slack figures of R5 are from the sign-off command's timing checks
(``--only timing``), which all pass. R4's come from the flow's final
extraction, which an own timing session matched to the picosecond. (1) The
R4 slew is from that own session and counts the partitions' clock pins,
while C2 and R5 give the sign-off command's figure.

Strict antenna deck on the rebuild
----------------------------------

R4's GDS had none of release 1.0's markers at the event tables, but 8 new
ones (Ant.b on Metal4, Metal5, TopMetal1 and TopMetal2, two gate shapes) at
(1921.1, 802 to 804) um. They are the input of the hold delay cell
``hold7390`` on ``g_distribution[3].u_distribution.chain_read_data[10]``,
which ``u_chain_ul1/cfg_rdata[10]`` drives. The cumulative ratio is 220.2
(200.3 of it on Metal4) and the net has no diode. The partition diode of
this net stands beside the gate that the partition drove when the tree was
built, and the hold buffer that a later repair put in front of that gate
left the diode behind it. R5, whose ECO reroute differs, gives 0 markers
(``make strict-antenna``, 694 s).

=========  ==============================================  =======
run        markers                                         verdict
=========  ==============================================  =======
C2         6, ``A_ADDR[5]`` of ``u_table_b``, ratio 258     FAIL
R4         8, ``hold7390`` input, ratio 220.2               FAIL
R5         0                                               PASS
=========  ==============================================  =======

R5 passes by its route, not because the cause of R4's markers is gone. A
diode beside each partition output pin, rather than beside each gate that
the pin drives, stays on the pin's net whatever a later repair puts in
front of a load. R6 tried that in a scratch copy of the flow at 7150ee1,
from the tree stage on: in ``flow/tarn_tda/cts.tcl`` each partition output
gets one diode placed like an input's, in place of one per load (628
partition diodes against 620). R6 routed with no router marker, gave 0
strict antenna markers (619 s), and ended at +0.178 ns setup and +0.079 ns
hold after the final extraction, against R5's +0.105 and +0.076. Its sign-off
run was not made. The change is not part of release 1.1, whose flow inputs
are those of 7150ee1, and is the next flow change for the top.

Worst setup path of the rebuild
-------------------------------

R4's worst setup path is no longer in the sums. It runs from
``u_frame_timer.frame_number[0]`` to ``u_sequencer.read_stop`` at +0.124 ns,
and the sums' capture-to-sum family starts at +0.394 ns.

========================================================  =============================
figure (R4, slow corner, extracted)                       value
========================================================  =============================
data path, CLK to D                                       7.372 ns, 28 cells
hold delay cells on the path (4 x ``dlygate4sd3_1``)      2.613 ns
repair buffers (4)                                        0.996 ns
logic, 19 gates                                           3.395 ns
wire delay, pin to pin                                    0.047 ns
distance travelled / start pin to end pin                 948 um / 108 um
launch minus capture clock arrival, after CRPR            0.575 ns
ECO repaired to / lost in the reroute                     +0.385 / 0.261 ns
========================================================  =============================

The largest item is the four hold delay cells, which the clock-tree stage's
hold repair put in (569 in all there). On the final database the worst hold
path through each of them has 0.49 to 0.85 ns of slack at the fast corner,
so most of their delay is no longer needed, but how much can go has to be
judged at both corners cell by cell, and that was not done. The launch
register sits behind a clock gate and two far-sink buffers and the capture
register on the ungated tree, which gives the 0.575 ns. The decode between
them lies 260 to 340 um east of both registers. The larger ECO margin is
what lifted the top from +0.003 ns, since the reroute again took about a
quarter of a nanosecond. Seven of the next ten endpoints start at
``u_parser.header[1]`` and pass the same kind of surplus hold cell.

Clock-pin slew of the rebuild
-----------------------------

R4's ten worst clock pins at the typical corner are the four partition clock
pins (83 to 87 ps) on the trunk's last nets of about 300 um, each with two
partition pins and two diodes, then frame timer and sequencer registers at
63 to 65 ps on leaves that also drive far-sink buffers 170 to 270 um away.
Release 1.0's worst pins (``loop_error``) are plain enable flops in the new
RTL, each behind its own far-sink buffer, and read 28 to 29 ps. R5's worst
is 64.3 ps (sign-off figure). The far-sink buffers' own inputs, which are no
register pins and are judged against the cells' slew limit only, still see
up to 306 ps.

Clean run C3
------------

C3 is ``make signoff`` of a clean checkout of commit 7150ee1 with
``NUM_CORES=4``, started at 17:46 and ended at 20:35. A first clean run
of a4257e9 was stopped once R4 had shown the slew miss that 7150ee1 fixes.

::

  PASS  tda_chain-route
  PASS  tarn_tda-route
  PASS  tda_chain-signoff     SIGNOFF PASS tda_chain: 29 passed
  PASS  tarn_tda-signoff      SIGNOFF PASS tarn_tda: 30 passed
  PASS  scan-shift            8 chains
  PASS  reset-x
  PASS  latency               4 register stages in every chain
  PASS  rtl-vs-netlist
  PASS  flat-timing           func +0.105 / +0.076 ns, shift +26.117 ns
  PASS  idle-gating
  PASS  strict-antenna        0 markers at both levels
  PASS  idle-power            block 13.93%, partition 8.33%
  PASS  views               22 files
  0 of 13 steps failed

The partition's final database is byte-identical to release 1.0's
(SHA-256 0cafd840...), and the top's final database and GDS to R5's.
``signoff run --release`` on C3's build gave SIGNOFF PASS for tda_chain (30
passed) and SIGNOFF PASS for tarn_tda (31 passed).

==============================  ============  ============
figure (C3)                     tda_chain     tarn_tda
==============================  ============  ============
setup slack, slow               +0.461 ns     +0.105 ns
hold slack, fast                +0.066 ns     +0.076 ns
clock-pin slew, typical         68 ps         64 ps
port skew, slow                 0.327 ns      0.384 ns
static IR drop                  0.061%        0.187%
power, workload                 23.68 mW      106.49 mW
standard-cell area              395,327 um2   284,280 um2
==============================  ============  ============
