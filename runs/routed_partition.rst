Routed partition
================

The partition was taken through clock tree, global and detailed routing,
fill and GDS by the flow's own stages (``flow/stages.py tda_chain --route``)
and then through ``signoff run signoff/tda_chain.toml --only timing,layout``.
Every check of those two groups passed (verdict PARTIAL, since the other
groups were left out):

::

  setup_slack_func_slow_1p08V_125C_ns   0.845
  hold_slack_func_fast_1p32V_m40C_ns    0.015
  clock_latency_ns                      2.379   (slow; 1.481 typ, 0.986 fast)
  clock_skew_ns                         0.617
  port_skew_ns                          0.330   (limit 0.5)
  clock_slew_ps                         59      (typical, limit 150)
  router_violations                     0
  ir_drop_pct                           0.05    (limit 1.5)
  placed_cells                          26404
  utilisation_pct                       59.2    (with clock tree, ties, repair)

Two problems came up on the way. The first global route took 19 minutes,
because one tie cell drove all 3,041 flop resets and the SRAM pins, and
``scan_en`` and ``test_mode`` reached their 3,041 loads unbuffered: repair
skips nets that case analysis holds constant. The clock-tree stage now splits
the ties and buffers the test inputs with the case analysis lifted (3,001 tie
cells and 508 buffers), and global routing takes 80 to 90 seconds. Then the
first routed run missed hold by 0.056 ns at the fast corner on 15 scan paths
into the phase counter, where the global-route estimate had read +0.031 ns.
With a hold margin of 0.12 ns at global routing the routed result is
+0.015 ns.

==========================  ===============  ===============
figure                      first route      second route
==========================  ===============  ===============
hold, fast corner           -0.056 ns        +0.015 ns
setup, slow corner          +0.810 ns        +0.845 ns
global route                19 min           80 s
==========================  ===============  ===============

Open: the hold margin is thin, and no hold repair runs on the extracted
parasitics after routing yet. The clock spread of 0.62 ns comes from 22
delay buffers on the ungated branch that balance it against the root clock
gate at the slow corner but not at the fast one. The IR figure is fed from
all 17 TopMetal1 pins of the partition, so it says little until the top's
sources are given. DRC and LVS of the GDS were not part of this run.
