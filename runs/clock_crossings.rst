Clock crossings between ungated and gated sinks
===============================================

Both levels gate their clock near its root. In the partition a root gate
(``u_root_gate.u_cell``) sits at the clock pin, and 2,761 registers, both
SRAMs and 20 further clock gates are behind it. A few sinks stay on ungated
branches: the clock gates themselves, the pin registers and the phase
counters. The tree builder's latency balancing puts long chains of delay
buffers (``delaybuf_*``, all sg13g2_buf_8) in front of these sinks, so that
they are clocked at the gated registers' insertion delay. Before those
branches are rebuilt we list every path between the two kinds of sink, with
setup and hold slack, in the partition, the top and the flat block. This
record gives the figures of release 1.3 (run C5). The same command is meant
to be run on the next release's databases.

Method
------

The command is::

    scripts/clock_crossings.sh --chain-final C5/base/build/tda_chain/final \
      --top-final C5/tarn_tda/final --top-stages C5/base/build/tarn_tda \
      --signoff C5/signoff --out OUT

where ``C5`` is C5's build folder. By default the script reads
``build/tda_chain/final`` and ``build/tarn_tda/final``, the partition's
Liberty views from ``views`` beside the partition's final folder, and the
stage databases for the hold-cell count from the folder above each final
folder. C5's top is the metal-only ECO, whose stage databases are those of
release 1.2's base rebuild, hence ``--top-stages``.

Every session times func mode at one corner (slow or fast) on extracted
parasitics, with ``::clock_tree_built`` set and propagated clocks, and
reports setup and hold. There are three contexts:

- the partition alone, from its final database,
- the top alone, from its final database with the partition's Liberty views,
  as the flow times it,
- the flat block, through ``scripts/flat_timing.tcl``, which loads both
  netlists and SPEF files as for flat timing and then sources
  ``scripts/clock_crossings.tcl`` (``FLAT_EXTRA``).

Each session walks the clock network from the clock port through wires and
combinational arcs. A load with a clock-to-output arc is a sink, and a clock
gate's GCLK carries the clock on as gated. A register is ungated when no
clock gate lies between it and the clock port, and a clock gate is classed
the same way by its CLK pin. Every path class takes one path per endpoint:

=====================  ====================================================
class                  paths
=====================  ====================================================
ungated_to_gated       from an ungated register to a gated register
gated_to_ungated       from a gated register to an ungated register
enable_ungated_gate    any start to the GATE pin of an ungated clock gate
enable_gated_gate      any start to the GATE pin of a gated clock gate
=====================  ====================================================

In the flat block an endpoint counts with the partition instance that holds
it, or with ``top``, so a path from the top into a partition counts with
that partition. The sessions also count the delay cells on the clock
network. ``scripts/hold_cells.tcl`` counts the hold cells by stage, and
``scripts/clock_insertion.tcl`` gives the block's mean register insertion
delay at slow, typical and fast. Port skew is read from each level's
sign-off report (``figures.port_skew_ns``). Every context writes
``OUT/CONTEXT/summary.txt`` with the ten worst endpoints of every class,
check and corner, and ``OUT/summary.txt`` holds the tables below.

The run took 84 s at two sessions side by side, two threads each. The flat
sessions took 40 and 41 s, the hold-cell counts 18 and 21 s and every other
session 5 to 9 s.

Results on C5
-------------

Worst slack in ns. Endpoints are those with a timed path of the class.

=========  ===========  ===================  =========  ==========  =========  ==========  =========
context    group        class                endpoints  setup slow  hold slow  setup fast  hold fast
=========  ===========  ===================  =========  ==========  =========  ==========  =========
partition  tda_chain    ungated_to_gated     1392       +1.849      +0.240     +5.885      +0.063
partition  tda_chain    gated_to_ungated     17         +3.933      +0.257     +6.752      +0.060
partition  tda_chain    enable_ungated_gate  13         +1.427      +0.780     +3.871      +0.251
partition  tda_chain    enable_gated_gate    20         +2.424      +0.992     +6.153      +0.353
top        tarn_tda     ungated_to_gated     1179       +0.479      +0.050     +5.354      +0.029
top        tarn_tda     gated_to_ungated     146        +0.336      +0.711     +5.298      +0.255
top        tarn_tda     enable_ungated_gate  44         +0.147      +0.273     +5.303      +0.131
top        tarn_tda     enable_gated_gate    0          -           -          -           -
flat       top          ungated_to_gated     1179       +0.479      +0.050     +5.354      +0.029
flat       top          gated_to_ungated     148        +0.336      +0.711     +5.298      +0.255
flat       top          enable_ungated_gate  44         +0.147      +0.273     +5.303      +0.131
flat       top          enable_gated_gate    0          -           -          -           -
flat       u_chain_dl0  ungated_to_gated     1424       +1.852      +0.242     +5.886      +0.063
flat       u_chain_dl0  gated_to_ungated     22         +3.935      +0.260     +6.752      +0.061
flat       u_chain_dl0  enable_ungated_gate  13         +1.430      +1.154     +5.834      +0.418
flat       u_chain_dl0  enable_gated_gate    20         +2.427      +0.992     +6.154      +0.353
flat       u_chain_dl1  ungated_to_gated     1425       +1.852      +0.242     +5.886      +0.063
flat       u_chain_dl1  gated_to_ungated     22         +3.935      +0.260     +6.751      +0.061
flat       u_chain_dl1  enable_ungated_gate  13         +1.430      +1.154     +5.834      +0.416
flat       u_chain_dl1  enable_gated_gate    20         +2.427      +0.992     +6.154      +0.353
flat       u_chain_ul0  ungated_to_gated     1392       +1.852      +0.242     +5.886      +0.063
flat       u_chain_ul0  gated_to_ungated     22         +3.935      +0.260     +6.751      +0.061
flat       u_chain_ul0  enable_ungated_gate  13         +1.430      +1.154     +5.834      +0.394
flat       u_chain_ul0  enable_gated_gate    20         +2.427      +0.992     +6.154      +0.353
flat       u_chain_ul1  ungated_to_gated     1392       +1.852      +0.242     +5.886      +0.062
flat       u_chain_ul1  gated_to_ungated     22         +3.935      +0.260     +6.751      +0.061
flat       u_chain_ul1  enable_ungated_gate  13         +1.430      +1.154     +5.834      +0.418
flat       u_chain_ul1  enable_gated_gate    20         +2.426      +0.992     +6.154      +0.353
=========  ===========  ===================  =========  ==========  =========  ==========  =========

Clock sinks and delay cells. The delay buffers are counted ahead of every
clock gate and behind one. No dlygate cell sits on a clock net.

=========  ===========  ============  ==========  =============  ===========  ==============  ===============  =======
context    group        ungated regs  gated regs  ungated gates  gated gates  delaybuf ahead  delaybuf behind  dlygate
=========  ===========  ============  ==========  =============  ===========  ==============  ===============  =======
partition  tda_chain    18            2761        13             20           79              38               0
top        tarn_tda     174           1700        44             0            79              0                0
flat       top          174           1700        44             0            79              0                0
flat       u_chain_dl0  18            2761        13             20           79              38               0
flat       u_chain_dl1  18            2761        13             20           79              38               0
flat       u_chain_ul0  18            2761        13             20           79              38               0
flat       u_chain_ul1  18            2761        13             20           79              38               0
=========  ===========  ============  ==========  =============  ===========  ==============  ===============  =======

The partition's 18 ungated registers are its pin registers for the control
inputs (``rst_n``, ``carrier_en``, the straps, ``sw_strobe``, ``sw_action``,
``cfg_wr`` and ``cfg_rd``), the four phase counter bits ``u_control.ph``,
``u_delay_line.filled``, ``u_delay_line.in_flight``, ``up_path_clear`` and
``out_valid``. The top has no root gate, so all 44 of its clock gates, its
two event tables and the four partition clock pins are ungated. Registers
that no clock reaches are the unused spare flops (48 per partition, 26 in
the top) and are left out of every class.

Every class has positive slack in every context. The top's worst setup path
is an enable check of an ungated gate, and it is the top's sign-off WNS::

    setup slow: 44 endpoints, worst +0.147
        +0.147  g_distribution[2].u_distribution.u_stage_gate.u_cell/GATE  from gated u_parser.header[4]$_DFFE_PP_/Q

The top's worst hold path at fast (+0.029 ns, also its sign-off figure) runs
from an ungated to a gated register, ``u_frame_timer.count[8]`` to the scan
input of ``u_sequencer.slot_cycle[3]``. In the partition the hold margins
of both register classes at fast are about 60 ps, all at scan inputs
(``cfg_addr_pin[0]/SCD`` +0.063 ns, ``sw_action_pin[0]/SCD`` +0.060 ns). In the
partition alone the worst enable checks of ungated gates start at the
``cfg_wr`` and ``cfg_rd`` ports, whose input delays are the budgets. In the
flat block the top's own paths to those pins have more margin, so the
ungated enable checks read about 2 ns better in setup at fast, 0.37 ns
better in hold at slow and 0.14 to 0.17 ns better in hold at fast. Every
other figure agrees with the partition alone within 3 ps.

============================================  =====
figure                                        value
============================================  =====
mean register insertion delay, slow (ns)      3.963
mean register insertion delay, typ (ns)       2.426
mean register insertion delay, fast (ns)      1.582
port skew at port registers, tda_chain (ns)   0.306
port skew at port registers, tarn_tda (ns)    0.347
============================================  =====

The insertion delay covers the top's own 1,874 registers. The integration
notes give 3.958, 2.423 and 1.580 ns from run C4, whose top had 1,872
registers. The same script on release 1.2's top as rebuilt in C5 gives
those figures again, so the 5 ps at slow come from the two registers that
the lock-lost ECO added.

Hold cells (``hold*`` names and dlygate cells) by the stage that added them:

=========  =========  ===  ============  ============  ===  =====  =====  =======
level      placement  cts  global_route  detail_route  eco  final  cells  um2
=========  =========  ===  ============  ============  ===  =====  =====  =======
tda_chain  0          129  4             0             67   0      200    3265.9
tarn_tda   0          546  271           0             5    0      822    13314.1
=========  =========  ===  ============  ============  ===  =====  =====  =======

Bad inputs
----------

The script was run once with the partition's fast SPEF missing and once
with it empty. It stopped at the input check in the first case::

    clock_crossings: FAIL missing file .../final/tda_chain_fast.spef

In the second case every session that reads the file failed and the script
exited with 1::

    Error: 1670 .../final/tda_chain_fast.spef line 1, syntax error
    clock_crossings: FAIL session flat_fast (.../flat_fast.log)
    Error: hold_cells.tcl, 84 STA-1670
    clock_crossings: FAIL session hold_cells_tda_chain (.../hold_cells_tda_chain.log)
    Error: clock_crossings.tcl, 221 STA-1670
    clock_crossings: FAIL session partition_fast (.../partition_fast.log)

A copy of the C5 output with one slack changed to ``1.84x6`` made the table
step fail::

    clock_crossings: FAIL .../partition/slow/crossings.tsv: tda_chain ungated_to_gated setup 1392 1.84x6: '1.84x6' is not a number

Not checked
-----------

- Shift mode and the typical corner were not timed for the crossings.
- Ungated-to-ungated paths are not listed. Paths from input ports are
  listed only where they end at a clock gate's enable, and paths to output
  ports not at all.
- The top alone treats the partitions and event tables as macros, so
  crossings into the partitions appear only in the flat block.
- A count is of endpoints, each with its worst path of the class. The number
  of start and end pairs was not counted.
- The SCE pins of the clock gates are not counted as enable checks. Func mode
  holds ``test_mode`` low.
- The top's hold cells are assigned to stages from release 1.2's stage
  databases. The metal-only ECO added no cells.
- Port skew is read from the sign-off reports and was not measured again.

Release 2.0
-----------

Run C6 (commit 379fe98), ``make clock-crossings`` after the sign-off runs (97 s). Every
class of crossing has positive setup and hold slack in every context.

::

  Worst slack (ns) of each crossing class in func mode, with the endpoints that have a path of the
  class (setup/hold where the counts differ).
  
  =========  ===========  ===================  =========  ==========  =========  ==========  =========
  context    group        class                endpoints  setup slow  hold slow  setup fast  hold fast
  =========  ===========  ===================  =========  ==========  =========  ==========  =========
  partition  tda_chain    ungated_to_gated     1392       +1.712      +0.343     +5.873      +0.108
  partition  tda_chain    gated_to_ungated     17         +4.690      +0.319     +7.009      +0.083
  partition  tda_chain    enable_ungated_gate  13         +2.336      +1.033     +3.775      +0.367
  partition  tda_chain    enable_gated_gate    20         +2.502      +1.033     +6.155      +0.412
  top        tarn_tda     ungated_to_gated     1179       +0.135      +0.269     +5.218      +0.091
  top        tarn_tda     gated_to_ungated     147        +0.814      +0.461     +5.591      +0.132
  top        tarn_tda     enable_ungated_gate  44         +0.330      +0.382     +5.439      +0.167
  top        tarn_tda     enable_gated_gate    0          -           -          -           -
  flat       top          ungated_to_gated     1179       +0.135      +0.269     +5.218      +0.091
  flat       top          gated_to_ungated     149        +0.814      +0.461     +5.591      +0.132
  flat       top          enable_ungated_gate  44         +0.330      +0.382     +5.439      +0.167
  flat       top          enable_gated_gate    0          -           -          -           -
  flat       u_chain_dl0  ungated_to_gated     1424       +1.711      +0.343     +5.873      +0.108
  flat       u_chain_dl0  gated_to_ungated     22         +4.690      +0.319     +7.009      +0.083
  flat       u_chain_dl0  enable_ungated_gate  13         +2.336      +1.274     +6.181      +0.480
  flat       u_chain_dl0  enable_gated_gate    20         +2.502      +1.033     +6.155      +0.412
  flat       u_chain_dl1  ungated_to_gated     1426       +1.711      +0.343     +5.873      +0.108
  flat       u_chain_dl1  gated_to_ungated     22         +4.690      +0.319     +7.009      +0.083
  flat       u_chain_dl1  enable_ungated_gate  13         +2.336      +1.274     +6.181      +0.478
  flat       u_chain_dl1  enable_gated_gate    20         +2.502      +1.033     +6.155      +0.412
  flat       u_chain_ul0  ungated_to_gated     1392       +1.711      +0.343     +5.873      +0.108
  flat       u_chain_ul0  gated_to_ungated     22         +4.690      +0.319     +7.009      +0.083
  flat       u_chain_ul0  enable_ungated_gate  13         +2.336      +1.274     +6.181      +0.480
  flat       u_chain_ul0  enable_gated_gate    20         +2.502      +1.033     +6.155      +0.412
  flat       u_chain_ul1  ungated_to_gated     1392       +1.711      +0.343     +5.873      +0.108
  flat       u_chain_ul1  gated_to_ungated     22         +4.690      +0.319     +7.009      +0.083
  flat       u_chain_ul1  enable_ungated_gate  13         +2.336      +1.274     +6.181      +0.480
  flat       u_chain_ul1  enable_gated_gate    20         +2.502      +1.033     +6.155      +0.412
  =========  ===========  ===================  =========  ==========  =========  ==========  =========
  
  Clock sinks and delay cells (delaybuf_* ahead of every clock gate and behind one, dlygate* on clock nets).
  
  =========  ===========  ============  ==========  =============  ===========  ==============  ===============  =======
  context    group        ungated regs  gated regs  ungated gates  gated gates  delaybuf ahead  delaybuf behind  dlygate
  =========  ===========  ============  ==========  =============  ===========  ==============  ===============  =======
  partition  tda_chain    18            2761        13             20           11              16               1
  top        tarn_tda     174           1700        44             0            29              0                0
  flat       top          174           1700        44             0            29              0                0
  flat       u_chain_dl0  18            2761        13             20           11              16               1
  flat       u_chain_dl1  18            2761        13             20           11              16               1
  flat       u_chain_ul0  18            2761        13             20           11              16               1
  flat       u_chain_ul1  18            2761        13             20           11              16               1
  =========  ===========  ============  ==========  =============  ===========  ==============  ===============  =======
  
  ===========================================  =====
  figure                                       value
  ===========================================  =====
  mean register insertion delay, slow (ns)     3.654
  mean register insertion delay, typ (ns)      2.243
  mean register insertion delay, fast (ns)     1.465
  port skew at port registers, tda_chain (ns)  0.152
  port skew at port registers, tarn_tda (ns)   0.256
  ===========================================  =====
  
  Hold cells (hold* and dlygate*) by the stage that added them.
  
  =========  =========  ===  ============  ============  ===  =====  =====  ======
  level      placement  cts  global_route  detail_route  eco  final  cells  um2
  =========  =========  ===  ============  ============  ===  =====  =====  ======
  tda_chain  0          127  4             0             55   0      186    3035.5
  tarn_tda   0          0    567           0             1    0      568    9275.2
  =========  =========  ===  ============  ============  ===  =====  =====  ======

Run C7 (commit 3e53815), the clean run of release 2.0: the step ran after
both sign-off runs in ``make signoff`` (101 s). Every class has positive
setup and hold slack in every context; the worst is the top's
ungated-to-gated hold at fast, +0.101 ns, and inside the partition +0.085 ns.

::

  Worst slack (ns) of each crossing class in func mode, with the endpoints that have a path of the
  class (setup/hold where the counts differ).
  
  =========  ===========  ===================  =========  ==========  =========  ==========  =========
  context    group        class                endpoints  setup slow  hold slow  setup fast  hold fast
  =========  ===========  ===================  =========  ==========  =========  ==========  =========
  partition  tda_chain    ungated_to_gated     1391       +0.653      +0.275     +5.551      +0.085
  partition  tda_chain    gated_to_ungated     16         +4.569      +0.404     +6.957      +0.105
  partition  tda_chain    enable_ungated_gate  13         +2.483      +0.900     +3.734      +0.324
  partition  tda_chain    enable_gated_gate    20         +1.603      +0.991     +5.871      +0.343
  top        tarn_tda     ungated_to_gated     1185       +0.569      +0.215     +5.438      +0.101
  top        tarn_tda     gated_to_ungated     153        +0.519      +0.407     +5.496      +0.151
  top        tarn_tda     enable_ungated_gate  44         +0.416      +0.723     +5.379      +0.288
  top        tarn_tda     enable_gated_gate    0          -           -          -           -
  flat       top          ungated_to_gated     1185       +0.570      +0.215     +5.439      +0.101
  flat       top          gated_to_ungated     155        +0.519      +0.407     +5.496      +0.151
  flat       top          enable_ungated_gate  44         +0.416      +0.723     +5.379      +0.288
  flat       top          enable_gated_gate    0          -           -          -           -
  flat       u_chain_dl0  ungated_to_gated     1423       +0.653      +0.275     +5.551      +0.085
  flat       u_chain_dl0  gated_to_ungated     21         +4.569      +0.404     +6.957      +0.105
  flat       u_chain_dl0  enable_ungated_gate  13         +2.483      +1.153     +6.221      +0.428
  flat       u_chain_dl0  enable_gated_gate    20         +1.603      +0.991     +5.871      +0.343
  flat       u_chain_dl1  ungated_to_gated     1425       +0.653      +0.275     +5.551      +0.085
  flat       u_chain_dl1  gated_to_ungated     21         +4.569      +0.404     +6.957      +0.105
  flat       u_chain_dl1  enable_ungated_gate  13         +2.483      +1.153     +6.221      +0.428
  flat       u_chain_dl1  enable_gated_gate    20         +1.603      +0.991     +5.871      +0.343
  flat       u_chain_ul0  ungated_to_gated     1391       +0.653      +0.275     +5.551      +0.085
  flat       u_chain_ul0  gated_to_ungated     21         +4.569      +0.404     +6.957      +0.105
  flat       u_chain_ul0  enable_ungated_gate  13         +2.483      +1.153     +6.221      +0.428
  flat       u_chain_ul0  enable_gated_gate    20         +1.603      +0.991     +5.871      +0.343
  flat       u_chain_ul1  ungated_to_gated     1391       +0.653      +0.275     +5.551      +0.085
  flat       u_chain_ul1  gated_to_ungated     21         +4.569      +0.404     +6.957      +0.105
  flat       u_chain_ul1  enable_ungated_gate  13         +2.483      +1.153     +6.221      +0.428
  flat       u_chain_ul1  enable_gated_gate    20         +1.603      +0.991     +5.871      +0.343
  =========  ===========  ===================  =========  ==========  =========  ==========  =========
