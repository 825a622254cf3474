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
R3    yes               no            -0.823    -2.029    n/a             1,551,016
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

R4 figures follow when the run ends.
