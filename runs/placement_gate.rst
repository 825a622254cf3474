Placement gate
==============

The flow's placement gate (sourced by the stitch stage) stops the run on a
constraint that matches nothing, an unconstrained endpoint, an illegal macro
or an unconnected supply pin. Its first run on the stitched partition failed:

::

  GATE-FAIL supply pin place3157/VDD is not on a POWER net
  GATE-FAIL supply pin place3157/VSS is not on a GROUND net
  ...
  placement gate: 2 macros, 44048 supply pins, 2446 faults

Timing-driven global placement and repair insert buffers (``place*``) after
the power grid stage had run ``global_connect``, and nothing connected their
supply pins. The stages that add cells (global placement, repair, detailed
placement) now run ``global_connect`` before they write their database, and
the gate passes at both levels:

::

  placement gate: 2 macros, 44048 supply pins, 0 faults   (tda_chain)
  placement gate: 6 macros, 22132 supply pins, 0 faults   (tarn_tda)

On the database before stitching the same gate reports the scan flops' SCD
and SCE pins as unconstrained endpoints (6,082), which is why it runs after
the stitch.
