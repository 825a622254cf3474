Budget revision and ECO stage
=============================

The partition was rebuilt from synthesis with the revised port budgets
(Port budgets, Partition), and both levels gained an ``eco`` stage between
detailed routing and the final files (``flow/common/eco.tcl``).

Why an ECO stage
----------------

The routed partition of T1 passed its sign-off run with 15 ps of hold at the
fast corner. The flow had repaired hold at global routing with 0.12 ns of
margin, and extraction still took 0.1 ns of it away. At the top (T3) three
slew pins and one load were over their limits after routing:

::

  u_sequencer.u_table_a.u_macro/A_ADDR[5]    0.60    0.66   -0.07 (VIOLATED)
  wire6494/A                                 2.51    2.54   -0.03 (VIOLATED)
  u_sequencer.u_table_b.u_macro/A_DIN[6]     0.60    0.61   -0.02 (VIOLATED)
  place1767/X                                0.60    0.64   -0.04 (VIOLATED)

The nets behind them are scan joins and event-table inputs that detailed
routing took far round a crowded channel mouth. ``net6486`` runs 460 um in a
straight line but was routed down the channel to the die's south edge, east
along it, up the east edge and back west along the spine, about 3,600 um and
866 fF. The resizer judges a net by its Steiner tree and so never saw it.

The stage reads the routed database, extracts it, and judges the slow corner
with its capacitance raised by a further 20%. Every driver of a net over its
slew or load limit then gets more strength: a buffer is swapped for a larger
one, and any other driver gets a buffer beside it. Hold is repaired on the
extracted wiring to 0.06 ns, then the resizer's own repair catches fanout.
Flat timing reads hold inside a partition a few ps worse than alone, which
that margin covers.

Three tool faults shaped the routing part. With only the changed nets
rerouted, the detailed router read wires of untouched nets back as diagonal
and stopped (DRT-1010). At the top, the incremental global route then
overflowed at the channel mouths (GRT-0232), and with ``-allow_congestion``
the detailed router refused its guides (DRT-0352). So the stage takes every
signal wire off and routes the whole level again from a new global route,
which must end without overflow, and the router's markers must be zero.

Partition (T4)
--------------

The partition's fanout check first read one driver at 9 loads after the ECO
(``place3638/X``). The ninth is an antenna diode that the router's antenna
round added, and the sign-off command counts diodes as load, not as fanout
(its electrical check passed).

::

                                      T1 (before)   T4 detail route   T4 after ECO
  setup, slow (ns)                    +0.845        +0.910            +0.487
  hold, fast (ns)                     +0.015        +0.049            +0.061
  ECO changes                         n/a           n/a               7 hold buffers, 1 driver buffer
  router markers                      0             0                 0

The new full route costs 0.42 ns of setup against the stage before it,
which is still within the partition's margin. Figures are the flow's own
extraction, which agreed with the sign-off command's slack check on T4
(setup +0.487, hold +0.061).

Top (T5 to T7)
--------------

The top was routed again from its clock tree on the T4 partition's views.
Extraction of the new detailed route read setup at -0.104 ns (the parser's
answer and clock-gate enables, which cross the spine's west end behind a hold
buffer) and two event-table inputs over their slew limit.

::

  run  ECO content                                        setup slow   hold fast   electrical misses
  T3   none (before the stage)                            +0.004       +0.088      3 slew, 1 load
  T5   7 drivers strengthened, hold                       -0.053       +0.055      none
  T6   T5, and setup repair to 0.2 ns margin              +0.093       +0.052      1 slew, A_DIN[14] 0.60 ns (limit 0.595)
  T7   T6, and a buffer at each event-table input over    +0.168       +0.056      none
       its slew limit (7 buffers)

Every route of the top left one event-table input a few ps over its
0.595 ns limit, on a different pin each time, because the sequencer drives
the tables across the spine and the wire changes with each route. In T7 the
ECO puts a buffer at the SRAM pin, so that only a short wire sets the slew.
The setup repair resized 5 cells on the parser's paths to the answer
registers and clock-gate enables. The router left no marker after one
antenna round in every run.

Whole sign-off runs
-------------------

``signoff run ... --record`` on T4 and T7, whose figures are in
``runs/signoff.csv``:

::

  tda_chain  SIGNOFF OPEN  27 passed; open: rtl (a fault of the command, signoff/pending)
             setup +0.487 ns slow, hold +0.061 ns fast, IR 0.05%, clock-pin slew 71 ps,
             mutants 29/30 and 17/20, coverage 99.6% lines, 99.0% branches
  tarn_tda   SIGNOFF OPEN  29 passed; open: levels (the partition's run is OPEN)
             setup +0.168 ns slow, hold +0.056 ns fast, IR 0.15%, clock-pin slew 93 ps,
             port skew 0.30 ns, mutants 27/30 and 18/20, coverage 98.6% lines, 98.7% branches

At the top, equivalence and the RTL check now pass with each partition's
``scan_in`` held low (signoff/tarn_tda.toml, ``[[inserted]]``): the flow joins
those macro inputs to the top's chains, and the partition ignores them while
``scan_en`` is low. DRC, LVS, antenna, gate-level simulation and crossings
pass at both levels.

Own checks on T4 and T7
-----------------------

::

  flat timing (F2)   func setup +0.168 ns slow, hold +0.056 ns fast; shift setup +24.786 ns;
                     every partition pin positive in all four places (Port budgets)
  scan shift         partition 4 chains of 694-695 flops, block 8 chains of 1388-1390: PASS
  idle power         block 14.197 / 106.662 mW = 13.31%, partition 1.973 / 23.852 mW = 8.27%
  four-state reset   PASS; latencies 4 and 4 cycles in all chains: PASS
  RTL and netlist    4 seeds of 200,000 cycles, partition netlist of T4: PASS
  strict antenna     partition GDS: 0 markers (278 s); top GDS: 0 markers (640 s)

The idle ratio rose from 12.68% (F1) to 13.31%, mostly in the top's own
idle power (5.36 to 6.30 mW). Its cause was not analysed. It stays under the
15% limit.

Worst paths
-----------

Top (T7), setup at the slow corner, from the flow's final report
(abbreviated):

::

  Startpoint: u_parser.header[0]$_DFFE_PP_
  Endpoint: _16446_ (rising clock gating-check end-point clocked by clk)
                            4.119    4.119   clock network delay (propagated)
     5    0.028    0.161    0.449    4.568 v u_parser.header[0]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
     1    0.008    0.081    0.725    5.293 v hold6872/X (sg13g2_dlygate4sd3_1)
     ...  16 cells, 6 of them wire buffers along the spine
                   0.081    0.003   11.399 ^ _16446_/GATE (sg13g2_slgcp_1)
                            3.087   11.767   clock network delay (propagated)
                                     0.168   slack (MET)

The enable of a top clock gate is checked against the gate's own clock pin,
which sits 1.03 ns earlier in the tree than the parser's registers, and the
path also carries a 0.725 ns hold buffer that a short path from the same
register needed. This path sets the top's margin.

Partition (T4), hold at the fast corner:

::

  Startpoint: u_down_path.u_decimator.gen_three.branch1[0][9]$_DFFE_PP_
  Endpoint: u_gate.ramp_index[3]$_SDFFCE_PP0P_ (scan input)
                            0.860    0.860   clock network delay (propagated)
     1    0.004    0.027    0.241    1.227 v hold7493/X (sg13g2_dlygate4sd3_1)
                            1.218    1.218   clock network delay (propagated)
                                     0.061   slack (MET)

The worst hold paths are scan links between registers whose clocks arrive
0.36 ns apart. The ECO's margin of 0.06 ns is what is left there.
