Register comparison with the RTL
================================

The sign-off command's ``rtl`` check compares the final netlist with the
RTL register by register. On the routed partition of T4 it left one item
open, and that item kept both levels from a whole pass:

::

  OPEN  rtl          5 of 6 items passed, 54 s
          fail registers: 118 of 2798 registers' next states differ from the RTL:
            u_down_path.u_decimator.gen_three.full_pair_q[0], ... and 113 more
          note: 5 registers of the RTL have no partner:
            u_up_path.u_interpolator.gen_three.q_p0_done,
            u_up_path.u_interpolator.gen_three.q_s_capture,
            u_down_path.u_decimator.gen_three.full_round,
            u_down_path.u_decimator.gen_three.result_q_load,
            u_down_path.u_decimator.gen_three.result_i_load

``equiv`` (netlist against synthesis), ``gatesim`` and the lockstep
comparison of ``scripts/rtl_vs_netlist.py`` all passed on the same
database, so the item was listed as a fault of the command. Two changes
were tried before keeping that row.

Flip-flop names in synthesis
----------------------------

The command's guidance is that flip-flops should keep their names: split the
buses and name each flop after its wire before the registers are mapped.
``flow/synth.tcl`` now runs ``splitnets`` and ``rename -wire t:*DFF*`` ahead
of ``dfflibmap``. The partition's synthesized netlist came out byte for byte
the same as before (SHA-256 ``ee11fd7c...`` both times). The flow's own
``renames -wire`` earlier in the script had already named every flop after
its bit, so nothing was left to rename. The steps stay in the script, since
they keep the names whatever earlier passes do, but they change nothing here.

A small design with the same pattern (two bits of a select bus, one of them
repeated by a scalar register, synthesized with and without the two steps)
failed the check in the same way both times, 8 of 14 registers.

One register per phase
----------------------

The registers in the report all read the filters' schedule. The decimator
and the interpolator each decode the same 15-cycle phase into pair selects
and into separate controls, and nine of those controls always hold the same
value as a select bit of the same unit (``half_round`` and
``branch2_shift`` as ``cross_select[3]``, ``full_round`` as
``cross_select[1]``, ``history_shift`` as ``i_p0_select[3]``, and so on).
Synthesis merged each pair into one flop. The fix keeps one register for
each phase and takes the other controls from it as wires (commit d9db1fb).
No function changes: each removed register had the same next-state function
of ``ph`` as the one kept.

=======================================  ===========================  =====================
netlist compared                         RTL before the change        RTL after the change
=======================================  ===========================  =====================
T4 final partition (routed, scan)        118 of 2798 differ (open)    6 of 6 items pass
partition synthesized from the new RTL   not run                      6 of 6 items pass
=======================================  ===========================  =====================

``equiv`` on the new synthesis passed too (6 of 6 items). The bench and
coverage passed at both levels on the new RTL. The partition's mutant run
passed both draws, with three survivors that the verification plan lists
(Surviving mutants).

The netlist of T4 was equivalent all along. From the report, the command
pairs a merged flop with one of its two RTL registers and, where the other
is a bus bit, takes that bus for a recoded state register whose proof starts
from states that the netlist cannot reach. With one RTL register for each flop there is
nothing to pair twice. The pending rows ``tda_chain:rtl:registers`` and
``tarn_tda:levels`` were removed. The whole result comes from the clean run
of both levels (C1).
