Derivative tarn_tda_1k
======================

The derivative replaces each partition's two 512x32 delay-line SRAMs by one
1024x32 and shrinks the outline to match. Its levels are ``tda_chain_1k``
and ``tarn_tda_1k``, built beside release 2.0 with release 2.0's flow and
settings and the overrides in ``flow/tda_chain_1k`` and ``flow/tarn_tda_1k``.
Runs M1a and M1b placed and globally routed the partition with the SRAM in
two positions, M1 took the chosen one through sign-off and the top through
routing, M2 repeated the partition's route with the antenna fix below, and
C8 is the clean ``make signoff-1k``.

SRAM position (M1a, M1b)
------------------------

Both runs share one synthesis (21,168 cells, commit 66389ed) and the outline
of 1264.32 x 710.64 um core. Only ``macros(position)`` differs: 0.5 centres
the SRAM on the south edge, 0.0 puts it in the south-west corner.

=====================================  ===================  ===================
figure                                 M1a, centred         M1b, west corner
=====================================  ===================  ===================
worst setup, placed                    +0.452 ns            +0.432 ns
placed utilization without spares      53.16%               53.14%
SRAM read path after the clock tree    +0.247 ns            +0.092 ns
SRAM clock pin / read-data register    2.221 / 1.973 ns     2.296 / 1.875 ns
worst setup, global route              +0.225 ns            +0.100 ns
overflow                               0                    0
Metal2 / Metal3 usage                  55.21% / 55.44%      55.47% / 56.12%
wirelength                             1,342,850 um         1,354,507 um
=====================================  ===================  ===================

In both runs the worst path from placement on is the SRAM read, ``A_DOUT``
to ``u_delay_line.read_data``, with no logic between. In the corner the
tree reaches the SRAM's clock pin 0.42 ns after the registers, against
0.25 ns when centred. We took the centred position.

.. image:: tda_chain_1k_m1a_placed.png

.. image:: tda_chain_1k_m1b_placed.png

Read path (M1)
--------------

M1 is M1a taken on through routing, sign-off and the top. The read path
stays the partition's worst and closes with the pin register that release
2.0 has, so the derivative needs no exception:

=========================  ==========  ==========================================
stage                      slack (ns)  note
=========================  ==========  ==========================================
placed                     +0.452      ideal clocks
clock tree                 +0.247      SRAM clock 2.221 ns, register 1.973 ns
global route               +0.225
detail route, extracted    +0.23       before the ECO stage
final, extracted           +0.214      SRAM clock 2.20 ns, register 1.92 ns
=========================  ==========  ==========================================

The ECO stage read -0.167 ns on the extracted wiring before its repair, on
a different path: ``rst_n_pin`` through a ``nor2_1`` driving 0.19 pF with a
2.46 ns slew into the interpolator's coefficient register. Its weak-driver
search buffered five such nets, and the final netlist met setup by 0.214 ns.
The partition's sign-off run on M1 gave SIGNOFF PASS (with ``--record``),
and the top, routed on it, ended at +0.389 ns setup and +0.054 ns hold.
Flat timing across both levels (``make flat-timing DERIVATIVE=1k``) read
+0.214 / +0.054 ns, the read path again, with the 1024x32's Liberty linked.

Input port antennas (M1, M2)
----------------------------

``make strict-antenna`` on M1's partition found 8 markers (Ant.b, Metal4 up
to TopMetal2), all on the input of one hold cell::

    hold4353 (sg13g2_dlygate4sd3_1) A on cfg_wdata[17] at (708.1, 712.7)
    sum_m1_m3 85.53  m4_ratio 119.50  sum_m1_m4 205.03  has_diode 0

Hold repair at global routing had put the delay cell at the pin edge, 42 um
east of the pin, while the port's input diode sat where legalization had
found room, 60 um south. The cell's small gate saw 8.7 um2 of Metal3 and
13 um2 of Metal4 before the diode joined over Metal5, and the router's check
passed it. Release 2.0's partition has the same input diodes, equally far
from their pins (85 more than 15 um away in C7), and no delay cell at a pin
edge there.

The derivative's global-route hook (``flow/tda_chain_1k/macro_diodes.tcl``)
now also puts a diode beside every load of an input port, 87 in all, after
hold repair and before legalization. M2 repeated M1's partition from global
routing with it: 0 strict markers, setup +0.224 ns, hold +0.058 ns. C8's
partition GDS is byte for byte M2's.

Clean run (C8) and the ECO trial (X7)
-------------------------------------

C8 is ``make signoff-1k`` of a clean checkout of e40ae5b at NUM_CORES=4.
Every step passed::

    PASS  tda_chain_1k-route    2446 s      PASS  flat-timing      130 s
    PASS  tda_chain_1k-signoff   876 s      PASS  idle-gating       24 s
    PASS  tarn_tda_1k-route     4771 s      PASS  strict-antenna   522 s
    PASS  tarn_tda_1k-signoff   1196 s      PASS  spare-check        6 s
    PASS  scan-shift             230 s      PASS  clock-crossings  113 s
    PASS  reset-x                 17 s      PASS  idle-power       548 s
    PASS  latency                 15 s      PASS  views             25 s
    PASS  rtl-vs-netlist          95 s
    0 of 15 steps failed

================================  ====================  ====================
figure (sign-off command)         tda_chain_1k          tarn_tda_1k
================================  ====================  ====================
verdict                           SIGNOFF PASS          SIGNOFF PASS
setup / hold                      +0.224 / +0.057 ns    +0.317 / +0.066 ns
port skew                         0.207 ns              0.384 ns
static IR drop                    0.087%                0.165%
clock-pin slew                    71 ps                 74 ps
die                               914,929 um2           4,504,197 um2
placed cells                      24,106                16,388
================================  ====================  ====================

``signoff run --release`` on C8's build passed at both levels (30 and 31
checks). Flat timing across both levels read +0.224 ns setup (the SRAM read path) and
+0.058 ns hold. Idle power is 9.54% of full load for the block (102.58 mW
full) and 4.90% for the partition. The top holds 684 hold cells (682 from
global routing) and the block 2,078 ties outside the spare clusters. The
mean register insertion is 3.525 / 2.166 / 1.413 ns at slow, typical and
fast. The top's strict antenna check, which had found one near-limit gate
in M1 (``place1796`` on ``_04181_``, 200.48 against 200, the router's own
figure 199.75), found none in C8.

The block's port skew of 0.384 ns is over its 0.35 ns target, against
0.328 ns for release 2.0. The top's tree and its settings are release 2.0's,
and the cause was not traced in this run; it stays open in
``signoff/pending``.

X7 ran the partition's inverter-pair trial on a copy of C8's partition
(``make eco-trial-patches eco-trial mask-list DERIVATIVE=1k``). The patch
puts ``spare_8_inv_1_1`` and ``spare_8_inv_1_2`` in series on ``_13367_``,
halfway between clusters 8 and 12. Sign-off gave SIGNOFF PASS with the
frozen table's 0 changes to base layers, pins, outline and ports, setup
+0.223 ns and hold +0.058 ns, and the mask list shows Metal1 to Metal5 and
Via1 to Via4 changed and no base layer.

Release 2.0 unchanged
---------------------

Release 2.0's stage keys, computed by the old and the new ``flow/stages.py``
on C7's build for all 36 stages of both levels, are equal. ``make -n`` and
``make -n -B`` of 45 top-level targets give the same output before and after
the derivative's changes with ``DERIVATIVE`` unset. The scripts that gained
level names were run both ways on C7's databases under ``strace``, with the
same tools, files and results. No release 2.0 rebuild was run.
