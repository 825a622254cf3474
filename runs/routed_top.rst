Routed top
==========

The top was taken through its own clock tree, routing, fill and GDS with the
routed partition's views in all four places (``flow/stages.py tarn_tda
--route``).

Clock tree
----------

A built trunk runs from the south ``clk`` pin to a root at the die centre
and on, mirrored, to the four partition clock pins, which it reaches within
1 to 2 ps of each other. The top's own registers hang behind the root on a
tree from the tree builder, with pad buffers that bring their mean arrival to
that of the partitions' registers (pin arrival plus the views' insertion):
-0.005 ns at the slow corner and +0.002 ns at the fast one.

First routed run (F1)
---------------------

The first flat timing across both levels, on the first routed top, read
every partition pin positive in all four contexts, and is the "before"
column of the budget table (Port budgets, Worst slack per context). The top itself missed:

::

  mode   corner check     WNS ns    TNS ns
  func   slow  setup     -1.325    -2.003   u_reset.top_rst_n -> u_sequencer.u_pin_gate enable
  func   fast  hold      -0.024    -0.033   u_sequencer.read_pointer[7] -> u_sequencer.u_table_a

Extraction reads the spine's long Metal5 wires far heavier than the
platform's RC estimate, so the reset net along the spine came out 1.3 ns
slower than placement said. Long nets are now buffered at 300 um after the
tree, and global-route repair runs with 0.3 ns setup and 0.15 ns hold
margin. The idle-power ratio of the block on this database, from the
workload's two windows:

::

  top's own standard cells   full 9.9977 mW   idle 5.3570 mW
  u_chain_dl0 standard cells full 23.8234 mW  idle 1.9977 mW
  block (5.3570 + 4 x 1.9977) / (9.9977 + 4 x 23.8234) = 12.68%   (limit 15%)

The four chains are counted as four times ``u_chain_dl0``, the instance the
sign-off command measures.

Second routed run (T2)
----------------------

``signoff run signoff/tarn_tda.toml --only timing,layout``:

::

  setup_slack_func_slow_1p08V_125C_ns   0.241
  hold_slack_func_fast_1p32V_m40C_ns    0.075
  clock_latency_ns                      3.957   (mean, slow)
  port_skew_ns                          0.182
  clock_slew_ps                         222.5   (limit 150)   FAIL
  router_violations                     0
  ir_drop_pct                           0.06    (fed at both ends of each TopMetal2 strap)
  die                                   2653.44 x 1761.48 um (1.51:1)

  FAIL clocks      slew/func/typ_1p20V_25C: 222.53 ps, 17 of 1869 pins over
  FAIL electrical  slew/func/slow: 9 pins over, worst fanout4976/A 3.975 ns (limit 2.507)
                   capacitance/func/slow: 2 pins over, worst u_table_b A_DOUT[4] 73.12 fF (limit 64)

Placement, macros, grid, routing, antenna, power, IR drop, corners,
parasitics, slack, SDC, constraints and exceptions passed. The global-route
overflow of the first attempt (42,000) went away once the spine was filled to
a third instead of half. The slew and load misses are listed in
signoff/pending. Not run at the top yet: the function, logic and deck groups
(gate-level simulation, equivalence, structure, crossings, DRC, LVS), the
scan shift through the block's chains, and flat timing on this database.

Third routed run (T3)
---------------------

The tree builder had left 339 registers more than 150 um from their leaf
buffer, which gave the 222.5 ps clock-pin slew. Each now gets a buffer, and
each event-table output gets one at its pin. The same sign-off groups then
read:

::

  setup func    +0.082 slow / +1.980 typ / +2.683 fast ns
  hold func     +0.196 slow / +0.130 typ / +0.088 fast ns
  clock_slew_ps 114      (limit 150)
  ir_drop_pct   0.171    (58 strap ends per net)
  FAIL electrical  u_table_a A_ADDR[5] slew 0.662 ns (limit 0.595); wire6494/A 2.538 ns (limit 2.507);
                   place1767/X 638 fF (limit 600)

A flat check of both levels' sign-off netlists and SPEFs put the top's own
registers 0.16 to 0.18 ns after the partitions' at the slow corner and 6 to
15 ps after them at the fast one, with flat setup +0.091 ns and hold
+0.015 ns (inside the partition). The spine is now 264.6 um high.
