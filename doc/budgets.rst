Port budgets
============

Every port delay in the constraints counts from the mean clock arrival at the
registers of the level that is being timed (``at_mean_arrival clk``). Before
the clock tree is built that is the ideal clock edge. Once the tree exists,
each budget moves with the tree's mean insertion delay, so a budget never
has to carry the insertion delay of the level on the other side.

Partition
---------

Each partition input is captured by a register within 150 um of its pin, and
each output leaves a register within 150 um of its pin. On the top's side,
the driving and capturing registers (port registers, distribution registers,
capture registers) also sit beside the partition's pins. Neither side has
logic between its register and the pin, so the first budget gave each side
half the period (4.34 ns) on every port.

That budget was revised once, from the first flat timing run across both
levels with extracted parasitics (runs/, F1). For each port group we took the
top's worst delay to or from the partition pin over the four places (the
period less the partition's own delay less the flat slack) and the
partition's worst delay alone (from its routed netlist at the first budget,
``scripts/port_slack.tcl``). The revised budget is the top's delay plus half
of what the two delays leave of the period, so that both sides keep the same
margin. Figures are at the slow corner, in ns.

=============================================  =====  =======  =======  =======  ========  ===========
ports                                          dir    first    top      chain    revised   each side
                                                               delay    delay              keeps
=============================================  =====  =======  =======  =======  ========  ===========
``in_data[31:0]``, ``in_valid``                in     4.34     2.066    1.810    4.45      2.40
``rst_n``, ``carrier_en``, ``strap_*``          in     4.34     3.374    1.407    5.30      1.95
``sw_strobe``, ``sw_action[1:0]``              in     4.34     1.032    1.421    4.15      3.11
``cfg_wr``, ``cfg_rd``, ``cfg_addr[5:0]``,     in     4.34     1.117    2.043    3.90      2.76
``cfg_wdata[31:0]``
``scan_en``, ``test_mode``, ``scan_in[3:0]``   in     4.34     3.938    1.849    5.40      1.45
``cfg_rdata[31:0]``, ``chain_active``          out    4.34     4.342    1.447    5.80      1.45
``out_data[31:0]``, ``out_valid``              out    4.34     2.809    1.655    4.90      2.11
``scan_out[3:0]``                              out    4.34     4.050    1.797    5.45      1.42
=============================================  =====  =======  =======  =======  ========  ===========

The top's delay on ``cfg_rdata`` is the read-data path across the spine to
the capture registers, which the first budget had cut exactly at its half.
The scan pins in func are the scan flops' test inputs, which the partition
and the top both keep timed in func as well. In shift every port keeps the
block's own shift budget of 10 ns out of 40 ns, which leaves both sides far
more than a scan path needs.

The minimum delay stays 0 on every port. The earliest data from the top is a
register's clock-to-output delay after the same mean edge, so 0 is the
pessimistic bound for the partition's hold checks.

One constraint set holds for all four instances. The four copies sit at
different distances from the top logic, and the revised budgets take the
worst of the four for each port group.

Block
-----

The block's budgets are the specification's external delays. Each is the
delay outside the block, so the block keeps the rest of the period from its
port registers.

=====================================================  =====  ========  =========
ports                                                  edge   func      shift
=====================================================  =====  ========  =========
``fh_rx_data``, ``fh_rx_valid``, ``fh_tx_*``           west   4.7 ns    10.0 ns
``ant_rx_data``, ``ant_rx_valid``, ``ant_tx_*``        east   3.9 ns    10.0 ns
``vcxo_word``, ``vcxo_update``                         south  3.1 ns    10.0 ns
``strap_unit_id``, ``strap_carrier_en``, ``rst_n``     south  3.1 ns    10.0 ns
``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``  south  3.1 ns    10.0 ns
=====================================================  =====  ========  =========

Every port is driven by an ``sg13g2_buf_4`` and loaded with 20 fF, the
clock port included.

Worst slack per context
-----------------------

The first flat run across both levels with extracted parasitics (runs/, F1)
timed the routed partition in all four places inside the first routed top.
The worst slack through each port group, setup at the slow corner and hold
at the fast one, in ns, is the column before the revision. Per-port figures
are written by ``scripts/flat_timing.sh`` to ``build/flat_timing/ports.tsv``.

========================================  ==============  ==============  ==============  ==============
ports (func)                              u_chain_dl0     u_chain_dl1     u_chain_ul0     u_chain_ul1
========================================  ==============  ==============  ==============  ==============
``in_data``, ``in_valid``                 4.808 / 0.468   4.811 / 0.557   5.877 / 0.377   5.873 / 0.378
``rst_n``, ``carrier_en``, straps         3.899 / 0.613   3.900 / 0.787   5.352 / 0.563   4.629 / 0.560
``sw_strobe``, ``sw_action``              6.537 / 0.231   6.638 / 0.186   6.334 / 0.202   6.227 / 0.307
``cfg_wr``, ``cfg_rd``, address, data     5.847 / 0.231   5.963 / 0.187   5.941 / 0.193   5.625 / 0.237
``scan_en``, ``test_mode``, ``scan_in``   5.245 / 0.562   4.252 / 0.460   5.258 / 0.550   2.894 / 0.327
``cfg_rdata``, ``chain_active``           3.152 / 0.220   3.273 / 0.258   2.891 / 0.259   2.907 / 0.216
``out_data``, ``out_valid``               4.721 / 0.241   4.882 / 0.254   4.616 / 0.287   4.216 / 0.287
``scan_out``                              2.833 / 0.516   5.245 / 0.562   2.849 / 0.510   5.258 / 0.550
========================================  ==============  ==============  ==============  ==============

Every port is positive in every context, in func and in shift. The worst are
``u_chain_dl0/scan_out[1]`` for setup (2.833 ns) and ``u_chain_dl1/sw_action[1]``
for hold (0.186 ns).

After the revision, the partition was rebuilt with the revised budgets (T4)
and the top routed again around it (T7). The second flat run (F2) gives the
column after the revision:

========================================  ==============  ==============  ==============  ==============
ports (func)                              u_chain_dl0     u_chain_dl1     u_chain_ul0     u_chain_ul1
========================================  ==============  ==============  ==============  ==============
``in_data``, ``in_valid``                 5.152 / 0.525   5.119 / 0.560   5.672 / 0.411   5.668 / 0.409
``rst_n``, ``carrier_en``, straps         4.988 / 0.645   4.467 / 0.797   5.134 / 0.733   5.183 / 0.586
``sw_strobe``, ``sw_action``              6.316 / 0.198   6.256 / 0.206   5.879 / 0.346   5.842 / 0.324
``cfg_wr``, ``cfg_rd``, address, data     5.941 / 0.176   5.903 / 0.164   5.627 / 0.277   5.485 / 0.237
``scan_en``, ``test_mode``, ``scan_in``   5.174 / 0.529   4.557 / 0.474   5.191 / 0.528   2.263 / 0.499
``cfg_rdata``, ``chain_active``           3.488 / 0.284   3.307 / 0.277   2.987 / 0.201   2.793 / 0.216
``out_data``, ``out_valid``               5.025 / 0.382   5.042 / 0.253   5.246 / 0.233   4.801 / 0.273
``scan_out``                              0.366 / 1.192   5.174 / 0.529   2.011 / 0.792   5.191 / 0.528
========================================  ==============  ==============  ==============  ==============

Every port is again positive in every context at both corners, in func and
in shift (shift setup 24.786 ns or more). The worst are
``u_chain_dl0/scan_out[0]`` for setup (0.366 ns) and ``u_chain_dl1/cfg_addr[1]``
for hold (0.164 ns). The first is the north-west partition's scan output on
its way to the block's ``scan_out`` port at the south edge, whose own budget
is 3.1 ns.
The flat run's own worst paths are inside the top (setup +0.168 ns, hold
+0.056 ns).

The closing build (runs/, C1 partition and C1b top, commit fb21e4b) was timed
flat the same way, and gives the closing column. The budgets are those of
the revision:

========================================  ==============  ==============  ==============  ==============
ports (func)                              u_chain_dl0     u_chain_dl1     u_chain_ul0     u_chain_ul1
========================================  ==============  ==============  ==============  ==============
``in_data``, ``in_valid``                 5.470 / 0.453   5.197 / 0.523   5.986 / 0.255   5.988 / 0.251
``rst_n``, ``carrier_en``, straps         5.507 / 0.381   5.515 / 0.446   6.269 / 0.284   6.460 / 0.258
``sw_strobe``, ``sw_action``              6.727 / 0.189   6.634 / 0.151   6.742 / 0.135   6.528 / 0.188
``cfg_wr``, ``cfg_rd``, address, data     6.197 / 0.154   6.309 / 0.130   6.375 / 0.086   6.013 / 0.136
``scan_en``, ``test_mode``, ``scan_in``   5.153 / 0.464   5.066 / 0.375   5.216 / 0.459   2.005 / 0.475
``cfg_rdata``, ``chain_active``           2.578 / 0.296   2.451 / 0.353   2.583 / 0.374   2.835 / 0.323
``out_data``, ``out_valid``               4.326 / 0.358   4.032 / 0.315   4.861 / 0.304   4.503 / 0.277
``scan_out``                              1.750 / 0.806   5.153 / 0.464   2.003 / 0.819   5.216 / 0.459
========================================  ==============  ==============  ==============  ==============

Every port is positive in every context at both corners, in func and in
shift (shift setup 26.077 ns or more). The worst are
``u_chain_ul1/scan_en`` group for setup (2.005 ns) and
``u_chain_ul0/cfg_*`` for hold (0.086 ns). The flat run's own worst paths
are inside the top, setup +0.003 ns at the slow corner and hold +0.072 ns at
the fast one (runs/flat_timing_closing.txt).
