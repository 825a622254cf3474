Idle power estimate
===================

Before the floorplan was fixed we estimated the idle-power ratio from the
synthesized netlists' flop counts (idle_estimate.py beside this record).
Power is taken as proportional to flops clocked per cycle, with the chains'
inner datapath gates open one cycle in five at full load. This leaves out
the datapath's combinational switching at full load, so the ratio it gives
is pessimistic.

::

  chain flops: 239 on the free clock, 1098 on the root gate only, 1704 behind inner gates
  top flops: 745 on the free clock, 1123 behind gates
  clocked flops per cycle: full load 8579, idle 1701, ratio 19.8%

The limit is 15%. Most free-clock flops have enables that synthesis did not
turn into clock gates, because their synchronous reset took priority over
the enable: the chains' output, phase accumulators and read data, and the
top's correlator (171 flops), PI filter (128) and register fields. The RTL
is being rewritten so that these resets go through the enable. The figure
that counts comes from the workload's activity on the final netlist.

After the rewrite (E2, RTL 05f63ec) the same estimate reads:

::

  chain flops: 17 on the free clock, 1098 on the root gate only, 1922 behind inner gates
  top flops: 169 on the free clock, 1700 behind gates
  clocked flops per cycle: full load 7867, idle 237, ratio 3.0%

The estimate counts the top's gated flops as idle in idle, but the
correlator's stages now clock on every fronthaul sample, idle or not; with
them the ratio is about 3.4%. The chain synthesizes to 21,990 cells (was
22,215) and the top to 10,212 (was 10,601), since the reset-priority
multiplexers went away. Not yet run: the idle-power script on the final
netlist with the workload's activity.
