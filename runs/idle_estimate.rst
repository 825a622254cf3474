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
