Clean rebuilds and closure
==========================

The closing runs are whole ``make signoff`` runs of a fresh clone, at four
threads, with ``build/`` linked to an empty folder. Each builds both levels
from synthesis to GDS, runs the sign-off command at each level with
``--record``, then the own checks and ``make views``. The partition's
sign-off run goes on beside the top's route, and the own checks beside the
top's sign-off run.

C1, commit 83ae6c7
------------------

C1 was the first clean run with one register per filter phase (Register
comparison with the RTL). The partition routed in 48 minutes and gave
SIGNOFF PASS, 29 checks passed, ``rtl`` among them (6 of 6 items). Setup
slack was +0.461 ns at the slow corner and hold +0.066 ns at the fast one,
against +0.487 and +0.061 ns on T4.

The top stopped at global routing. The clock tree stage had ended with
+0.160 ns of setup and +0.100 ns of hold, but the first global route read
hold at -1.757 ns, all of it on the PI filter's product registers:

::

  clkbuf_4_0_0__08122_/X   fanout 4   0.643 pF
  clk_far_buffer_345/A     slew 3.104 ns   wire delay 1.637 ns
  u_pi_filter.kp_high[15]$_DFFE_PP_/CLK   3.821 ns (fast; the tree's mean is about 1.6 ns)

Placement had pulled 6 of the 64 registers behind that clock gate into the
channel between the lower partitions, towards the steering word's pins,
720 um from the gate. The branch to them runs through the corridor between
the east event table, whose pins all face down, and the partition's pin
edge. The router's overflow passes (23 of them) moved it round that
corridor to about four times its length. Hold repair then ran out of room
and the incremental route ended with congestion (GRT-0116).

Judged on C1's clock tree database at global route, alone:

==================================================  =================  ===========  ==================
change                                              overflow passes    setup slow   hold fast
==================================================  =================  ===========  ==================
none (Metal2 0.6, Metal3 0.3, Metal4 0.15, ...)     23                 -0.231       -1.757
clock nets from Metal4 up                           n/a                -0.199       -0.597
timing-critical nets first (30%)                    21                 -0.234       -1.763
derating halved (Metal2 0.3, Metal3 0.15, ...)      4                  -0.196       -0.016
no derating on Metal2 and Metal3                    4                  -0.310       -0.054
==================================================  =================  ===========  ==================

A copy of each clock gate beside its far registers was tried as well. It
removed the long branch, but with the old derating other clock nets beside
the same event table detoured instead (hold -2.067 ns), and with the halved
derating it gave about the same as without the copies. It was not kept. The
derating of the top's global route and of the ECO's reroute is now halved
(fb21e4b). No clock net then comes out at more than twice the capacitance
that its length gives.

C1b and C2, commit fb21e4b
--------------------------

C1b is ``make signoff`` again in C1's clone after the fix: the partition was
up to date, and the top was rebuilt from global routing. C2 is ``make
signoff`` of a fresh clone of fb21e4b from an empty build folder. Both gave
the same final databases of both levels, byte for byte, and the same
verdicts:

::

  PASS  tda_chain-route    3185 s      PASS  scan-shift       231 s
  PASS  tarn_tda-route     4788 s      PASS  reset-x            9 s
  PASS  tda_chain-signoff  1164 s      PASS  latency           12 s
  PASS  tarn_tda-signoff   1149 s      PASS  rtl-vs-netlist    85 s
  PASS  flat-timing         129 s      PASS  idle-gating       22 s
  FAIL  strict-antenna      908 s      PASS  idle-power       554 s
  PASS  views                19 s      (C2; 1 of 13 steps failed)

Both levels give SIGNOFF PASS (partition 29 checks, top 30). Release runs
(``--release``) on C1b's build gave SIGNOFF PASS at both levels (partition
30 checks, top 31). Top setup slack is +0.003 ns at the slow corner, hold
+0.072 ns at the fast one, the clock-pin slew 144 ps (limit 150). Idle power
is 13.81% of full load for the block and 8.33% for the partition.

The stricter antenna deck reports 6 markers at the top (Ant.b on Metal5,
TopMetal1 and TopMetal2, two gate shapes at (1698.0, 938 to 940) um, on the
pins of the event table ``u_sequencer.u_table_b.u_macro``); the partition has
none. The sign-off antenna check and the kit's deck pass. This is open.
