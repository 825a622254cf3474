Partition sign-off run
======================

``signoff run signoff/tda_chain.toml --record`` on the routed partition
(RTL 9794378, flow 21fca8d) gave SIGNOFF OPEN: 27 checks passed, and the one
that failed is listed as a fault of the command.

::

  PASS  bench coverage mutants gatesim size equiv structure crossings
  PASS  placement macros grid routing antenna power ir drc lvs
  PASS  corners parasitics slack clocks electrical sdc constrained exceptions
  FAIL  rtl  118 of 2798 registers' next states differ from the RTL [open: tool: ...]
  SIGNOFF OPEN tda_chain (not signed off): 27 passed; open: rtl

The ``rtl`` check compares the final netlist with the RTL. Synthesis merges
flops that decode the same phase, such as ``gen_three.cross_select[3]`` of
the decimator and ``half_round``. The check then takes the bus
``cross_select``, whose other bits kept their names, for a recoded state
register, never pairs the merged bit with the flop that holds its value, and
starts its proof from states the netlist cannot reach. A small module with
one bus bit and one duplicate flop shows the same false failure, and passes
when the bus becomes two scalars or the duplicate goes. ``equiv`` (final
against synthesized netlist) and the gate-level runs of the bench pass. In
its place the project's ``scripts/rtl_vs_netlist.py`` runs the RTL and the
final netlist in lockstep from random power-up states and random legal
stimulus, 4 seeds of 200,000 cycles, and compares every output in every
cycle. It passes, and fails on a copy of the netlist with one gate changed.

The own checks on the same databases:

::

  SHIFT PASS      4 chains of 694 to 695 flops, 2,779 flops on chains
  RESET_X PASS    no control output unknown after reset, carrier 1 disabled
  LATENCY PASS    strobe 4 cycles in all four chains; sample 4 register stages
  idle 1.9977 mW / full 23.8234 mW = 8.39% (partition, standard cells)
