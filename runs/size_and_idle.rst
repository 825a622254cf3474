Unit sizes and idle power by unit
=================================

The plan's size estimate and the idle-power figure were so far known only as
totals. This record splits both by unit. The routed databases are those of
T4 (partition) and T7 (top), both built from RTL 9794378, and the power runs
are the ones that ``scripts/idle_power.py`` left for T4 and T7 (13.31%). The
synthesized figures come from the current RTL, whose last change is d9db1fb,
synthesized twice in ``build/h_analysis``. One run is flat, as the flow does
it, and the other keeps every module (``SYNTH_HIERARCHICAL=1``,
``SYNTH_MINIMUM_KEEP_SIZE=0``) with the flow's script and settings otherwise.
Since 9794378 the RTL has changed only in the filters' schedule registers,
and the flat partition went from 21,359 to 21,285 cells, the top from 10,213
to 10,218.

::

  make unit-sizes CHAIN_RUN=T4 TOP_RUN=T7        (scripts/unit_sizes.py, 95 s)
  make idle-breakdown CHAIN_RUN=T4 TOP_RUN=T7    (scripts/idle_breakdown.py, 5 s)

Synthesized cells per unit
--------------------------

Slang names each elaborated module after its instance path, so the kept
netlist gives every unit directly. Clock gates and ties are taken out of the
units into rows of their own, and the partition's own level (pin registers,
``in_data`` register, output stage) is one row. Keeping the modules apart
costs 1,109 cells (5%) at the partition and 690 (7%) at the top, since
constants and shared terms no longer cross a module boundary.

tda_chain synthesized from d9db1fb, macros left out (2 x RM_IHPSG13_1P_512x32_c2_bm_bist):

==============================  ======  =====  ==========
unit                             cells  flops  area (um2)
==============================  ======  =====  ==========
down rotator                     3,606    250      40,713
decimator                        5,590  1,006      91,630
gate                             1,202    136      16,244
delay line                         644    132      10,866
interpolator                     6,227    708      85,710
up rotator                       3,564    270      41,921
control                          1,242    175      17,244
pin registers and output stage     253    114       6,610
clock gates                         33      0       1,018
ties and buffers                    33      0         294
total, units kept               22,394  2,791     312,248
total, flat (the flow's own)    21,285  2,779     301,876
kept minus flat                 +1,109    +12     +10,373
==============================  ======  =====  ==========

tarn_tda synthesized from d9db1fb, macros left out (2 x RM_IHPSG13_1P_256x32_c2_bm_bist, 4 x tda_chain):

============================  ======  =====  ==========
unit                           cells  flops  area (um2)
============================  ======  =====  ==========
port stage                       232     76       4,901
downlink sum                     743    168      13,151
uplink sum                       743    168      13,151
frame timer                    1,076    122      14,032
pilot correlator               1,500    194      20,948
frame acquisition                183     48       3,496
PI filter                      2,059    145      25,182
event sequencer                1,173    220      18,766
configuration parser           1,447    188      21,731
status sender                    852    143      13,380
chain distribution (4)           404    316      16,119
registers                        412     84       6,808
reset                              4      3         156
top glue                           4      0          31
clock gates                       44      0       1,357
ties and buffers                  32      0         232
total, units kept             10,908  1,875     173,441
total, flat (the flow's own)  10,218  1,869     166,168
kept minus flat                 +690     +6      +7,273
============================  ======  =====  ==========

Placed and routed cells
-----------------------

The final databases are read with ``openroad -python``. Fill cells are left
out, and the databases hold no tap or decap cells. A buffer or inverter on a
clock net is a clock-tree buffer, a ``dlygate`` or ``hold*`` cell a hold
buffer, and any other buffer not named by synthesis a repair buffer. The
totals match the run table (26,447 and 17,245 cells, 396,165 and
276,874 um2).

tda_chain placed and routed, build/tda_chain/final/tda_chain.odb (T4), without fill, 2779 scan flops, macros 2 x RM_IHPSG13_1P_512x32_c2_bm_bist:

============================  ======  ==========
class                          cells  area (um2)
============================  ======  ==========
flops (scan)                   2,779     176,478
clock gates                       33       1,018
logic                         17,182     151,506
timing and repair buffers      1,854      14,884
clock-tree buffers             1,033      22,765
hold buffers and delay cells     428       6,989
antenna diodes                   137         746
ties                           3,001      21,780
total                         26,447     396,165
============================  ======  ==========

tarn_tda placed and routed, build/tarn_tda/final/tarn_tda.odb (T7), without fill, 1869 scan flops, macros 2 x RM_IHPSG13_1P_256x32_c2_bm_bist, 4 x tda_chain:

============================  ======  ==========
class                          cells  area (um2)
============================  ======  ==========
flops (scan)                   1,869     118,691
clock gates                       44       1,357
logic                          7,642      67,336
timing and repair buffers      2,859      31,861
clock-tree buffers             1,363      27,980
hold buffers and delay cells     640      10,451
antenna diodes                   731       3,979
ties                           2,097      15,219
total                         17,245     276,874
============================  ======  ==========

Cells against the estimate, synthesized from d9db1fb, placed and routed (T4 and T7):

==============  ========  ================  =======================  =================
level           estimate  synthesized flat  synthesized, units kept  placed and routed
==============  ========  ================  =======================  =================
tda_chain (x4)    18,000            21,285                   22,394             26,447
tarn_tda          13,000            10,218                   10,908             17,245
block             85,000            95,358                  100,484            123,033
==============  ========  ================  =======================  =================

Placed cells by class against the estimate (T4 and T7):

====================================  =========  ========  =============
class                                 tda_chain  tarn_tda  block (4 + 1)
====================================  =========  ========  =============
flops (scan)                              2,779     1,869         12,985
clock gates                                  33        44            176
logic                                    17,182     7,642         76,370
ties                                      3,001     2,097         14,101
hold buffers and delay cells                428       640          2,352
clock-tree buffers                        1,033     1,363          5,495
timing and repair buffers                 1,854     2,859         10,275
antenna diodes                              137       731          1,279
function cells (flops, gates, logic)     19,994     9,555         89,531
added by the physical flow                6,453     7,690         33,502
estimate                                 18,000    13,000         85,000
placed minus the estimate                +8,447    +4,245        +38,033
function cells minus the estimate        +1,994    -3,445         +4,531
====================================  =========  ========  =============

The function cells come to 89,531, 5% over the estimate of about 85,000. The
routed block is 45% over it because of what the physical flow adds. Every
flop's reset pin is tied high by a tie cell of its own, since every flip-flop
of the kit has an asynchronous reset and the clock-tree stage splits the ties
one per pin. A netlist check confirmed all 2,779 partition flops and all
1,869 top flops with a ``sg13g2_tiehi`` on ``RESET_B``. Ties alone are
14,101 cells, then repair buffers 10,275, clock-tree buffers 5,495, hold
buffers 2,352 and antenna diodes 1,279.

Idle power by unit
------------------

Flops keep their RTL names through the flow, so they and the ties split off
their reset pins are given a unit by name. The clock tree is traced from
``clk`` through buffers and clock gates, and a buffer is ungated when no
clock gate lies between it and the port. Every other cell takes the unit of
the named cells that its output cone reaches first (by vote at the first
level reached), and the rest the unit of their input cone. A clock gate
passes on the unit of the registers it clocks, so its enable logic follows
them. The unattributed cells are antenna diodes on port nets and at the
partitions' pins. The partition's
figures come from its own run of ``u_chain_dl0`` and count four times, as in
``idle_power.py``. Powers are at the typical corner from the zero-delay
workload run.

Standard-cell power of tda_chain by unit (T4 T7), mW at the typical corner:

==============================  ======  ===============  =====  ================  =====  ======  =========
unit                             cells  by connectivity  flops  on ungated clock   idle    full  idle/full
==============================  ======  ===============  =====  ================  =====  ======  =========
down rotator                     3,688            3,188    250                 0  0.021   3.188       0.7%
decimator                        6,524            4,520  1,002                 0  0.166   4.483       3.7%
gate                             1,344            1,072    136                 0  0.009   0.428       2.0%
delay line                       1,163              677    132                 2  0.011   0.540       2.0%
interpolator                     6,810            5,410    700                 0  0.165   4.825       3.4%
up rotator                       3,750            3,210    270                 0  0.018   3.169       0.6%
control                          1,475            1,125    175                 4  0.212   0.226      93.8%
pin registers and output stage     540              312    114                12  0.188   0.403      46.7%
clock gates                         33               33      0                 0  0.034   0.096      35.6%
clock tree, ungated                 97               97      0                 0  1.033   1.033     100.0%
clock tree, behind gates           936              936      0                 0  0.117   5.461       2.1%
unattributed                        87               87      0                 0  0.000   0.000        n/a
total                           26,447           20,667  2,779                18  1.973  23.852       8.3%
==============================  ======  ===============  =====  ================  =====  ======  =========

Standard-cell power of tarn_tda by unit (T4 T7), mW at the typical corner:

========================  ======  ===============  =====  ================  =====  ======  =========
unit                       cells  by connectivity  flops  on ungated clock   idle    full  idle/full
========================  ======  ===============  =====  ================  =====  ======  =========
port stage                   656              504     76                44  0.445   0.650      68.4%
downlink sum               1,165              829    168                 8  0.070   1.072       6.6%
uplink sum                 1,219              883    183                 8  0.074   1.055       7.0%
frame timer                1,339            1,095    122                23  0.140   0.141      99.1%
pilot correlator           1,824            1,436    194                 4  0.405   0.411      98.4%
frame acquisition            275              179     48                12  0.068   0.068     100.0%
PI filter                  2,339            2,049    145                 4  0.020   0.025      79.9%
event sequencer            1,948            1,288    220                37  0.188   0.194      97.2%
configuration parser       1,734            1,358    189                13  0.355   0.357      99.4%
status sender              1,114              892    125                 9  0.047   0.049      95.7%
chain distribution (4)     1,720            1,098    313                 3  0.038   0.046      81.1%
registers                    403              235     84                 2  0.012   0.012      97.0%
reset                         13                9      2                 2  0.010   0.010     100.0%
clock gates                   44               44      0                 0  0.085   0.103      82.6%
clock tree, ungated          324              324      0                 0  3.909   3.909     100.0%
clock tree, behind gates   1,039            1,039      0                 0  0.438   3.151      13.9%
unattributed                  89               89      0                 0  0.000   0.000        n/a
total                     17,245           13,351  1,869               169  6.305  11.255      56.0%
========================  ======  ===============  =====  ================  =====  ======  =========

How the cells of tda_chain were given a unit (T4 T7):

=============  ======  =======  =======  =======  =======
attributed by   cells  idle mW  of idle  full mW  of full
=============  ======  =======  =======  =======  =======
name            5,780    0.483    24.5%    9.498    39.8%
clock tracing   1,066    1.185    60.0%    6.590    27.6%
output cone    19,394    0.304    15.4%    7.746    32.5%
input cone        120    0.002     0.1%    0.017     0.1%
none               87    0.000     0.0%    0.000     0.0%
=============  ======  =======  =======  =======  =======

How the cells of tarn_tda were given a unit (T4 T7):

=============  ======  =======  =======  =======  =======
attributed by   cells  idle mW  of idle  full mW  of full
=============  ======  =======  =======  =======  =======
name            3,894    1.352    21.4%    3.162    28.1%
clock tracing   1,407    4.432    70.3%    7.163    63.6%
output cone    10,969    0.518     8.2%    0.842     7.5%
input cone        886    0.003     0.1%    0.089     0.8%
none               89    0.000     0.0%    0.000     0.0%
=============  ======  =======  =======  =======  =======

By connectivity, 20,667 of the partition's cells (1.490 of 1.973 mW idle) and
13,351 of the top's (4.953 of 6.305 mW) got their unit, most of that power by
clock tracing. The totals equal ``idle_power.py``'s figures:

::

  check tda_chain idle: 1.9730 mW by unit, 1.9730 mW from idle_power.py
  check tda_chain full: 23.8516 mW by unit, 23.8516 mW from idle_power.py
  check tarn_tda idle: 6.3048 mW by unit, 6.3048 mW from idle_power.py
  check tarn_tda full: 11.2551 mW by unit, 11.2551 mW from idle_power.py
  check block idle: 14.1970 mW by unit, 14.1970 mW from idle_power.py
  check block full: 106.6615 mW by unit, 106.6615 mW from idle_power.py

Block standard-cell power by unit (T4 T7), mW, largest idle first, idle/full 13.31%:

============================================  ======  =======  =======  =======
unit                                            idle  of idle     full  of full
============================================  ======  =======  =======  =======
4 partitions: clock tree, ungated              4.134    29.1%    4.134     3.9%
top: clock tree, ungated                       3.909    27.5%    3.909     3.7%
4 partitions: control                          0.847     6.0%    0.903     0.8%
4 partitions: pin registers and output stage   0.753     5.3%    1.611     1.5%
4 partitions: decimator                        0.663     4.7%   17.930    16.8%
4 partitions: interpolator                     0.660     4.6%   19.299    18.1%
4 partitions: clock tree, behind gates         0.468     3.3%   21.845    20.5%
top: port stage                                0.445     3.1%    0.650     0.6%
top: clock tree, behind gates                  0.438     3.1%    3.151     3.0%
top: pilot correlator                          0.405     2.9%    0.411     0.4%
top: configuration parser                      0.355     2.5%    0.357     0.3%
top: event sequencer                           0.188     1.3%    0.194     0.2%
top: frame timer                               0.140     1.0%    0.141     0.1%
4 partitions: clock gates                      0.136     1.0%    0.382     0.4%
top: clock gates                               0.085     0.6%    0.103     0.1%
4 partitions: down rotator                     0.083     0.6%   12.752    12.0%
top: uplink sum                                0.074     0.5%    1.055     1.0%
4 partitions: up rotator                       0.071     0.5%   12.676    11.9%
top: downlink sum                              0.070     0.5%    1.072     1.0%
top: frame acquisition                         0.068     0.5%    0.068     0.1%
top: status sender                             0.047     0.3%    0.049     0.0%
4 partitions: delay line                       0.043     0.3%    2.160     2.0%
top: chain distribution (4)                    0.038     0.3%    0.046     0.0%
4 partitions: gate                             0.034     0.2%    1.714     1.6%
top: PI filter                                 0.020     0.1%    0.025     0.0%
top: registers                                 0.012     0.1%    0.012     0.0%
top: reset                                     0.010     0.1%    0.010     0.0%
4 partitions: unattributed                     0.000     0.0%    0.000     0.0%
top: unattributed                              0.000     0.0%    0.000     0.0%
block                                         14.197   100.0%  106.661   100.0%
============================================  ======  =======  =======  =======

What is still clocked in idle
-----------------------------

In idle no chain is active and only the timing loop and the parser are live.
The plan keeps on the ungated clock what must run regardless: the top's
frame timer, correlator, acquisition, PI filter, parser, status sender and
registers, the sequencer's frame logic, the fronthaul input registers that
the correlator and parser read, the output valid strobes, and in each
partition the control, phase counter, phase accumulators (which advance at
every input slot, active or not), pin registers and output stage. The top's
units draw 1.87 mW in idle, and each partition's control, pin registers and
output stage 0.40 mW, 24% of the block's idle power together.

The figures show two costs that the plan did not foresee:

- The ungated parts of the clock trees draw 8.04 mW, 57% of the block's idle
  power, and the same at full load. Of that, 4.36 mW are delay buffers from
  the tree builder's latency balancing, 80 on each partition's ungated
  branches (0.822 mW per copy) and 78 at the top (1.074 mW). They delay the
  clock gates and the few free-running registers to the insertion delay of
  the gated branches, so they toggle in every cycle. The clock-tree logs:

  ::

    tda_chain  [INFO CTS-0033] Balancing latency for clock clk
               [INFO CTS-0036]  inserted 118 delay buffers
    tarn_tda   [INFO CTS-0033] Balancing latency for clock clk
               [INFO CTS-0036]  inserted 78 delay buffers

  Without them the ratio would be about (14.197 - 4.362) / (106.662 - 4.362)
  = 9.6%, if the rest stayed the same.

- The filters draw 0.33 mW per partition (1.32 mW for four, 9% of idle
  power) while their clock is stopped. Their flops show internal power but
  no switching power (the decimator's 1,002 flops 0.084 mW, 0.000 mW
  switching) and their logic switches (0.081 mW). Their coefficient and pair
  selects are decoded from the free-running phase counter ``ph``, which
  keeps toggling the flops' D pins and the logic behind the stopped root
  gate.

The gated branches of each partition still draw 0.117 mW in idle, 2% of
their full-load figure. Read per gate from the same tables, nearly all of it
is in the branches of the two phase accumulators' gates and of the output
data register's gate (0.037, 0.039 and 0.041 mW), which open at every input
or output slot, active or not. The power check's own split agrees with the
tracing: at the top, 4.43 of 6.30 mW idle are clock power.

Rise from F1 to T7
------------------

The ratio rose from 12.68% (F1) to 13.31% (T7), with the top's own idle
power from 5.357 to 6.305 mW and full load from 9.998 to 11.255 mW, while
each partition went from 1.998 to 1.973 mW idle (T1 to T4). The per-instance
tables of F1 are gone: the ``build/signoff/idle_power_*`` folders hold T7's
runs, and the top's final database was replaced by later runs. The older
tables left (``build/signoff/tarn_tda.route``, ``tda_chain.full``) cover only
the full-load window, and the top one already has the far-sink buffers of
T3, so the rise cannot be split by unit from measured data.

From T7 alone we can size one cause. The 344 far-sink clock buffers
(``clk_far_buffer_*``), added after F1 to bring the clock-pin slew from
222.5 to 114 ps (Routed top, Third routed run), draw 0.666 mW idle and
0.925 mW at full load. Taken out of T7's figures they give (14.197 - 0.666) /
(106.662 - 0.925) = 12.80%, about 0.5 of the 0.63 points. The remaining
0.1 point is not assigned. The long-wire buffering at 300 um (T2) and the
ECO buffers changed the top as well.

Clock-tree cells of tarn_tda by name (T4 T7):

================  =====  =======  =======  =======
name              cells  ungated  idle mW  full mW
================  =====  =======  =======  =======
clkbuf              854       86    2.082    4.536
delaybuf             78       78    1.074    1.074
clk_far_buffer      344      117    0.666    0.925
clkbuf_leaf          12       12    0.199    0.199
clk_west_buffer       4        4    0.083    0.083
clk_east_buffer       4        4    0.082    0.082
clk_trunk_buffer      5        5    0.071    0.071
clk_own_pad           4        4    0.038    0.038
clk_root_buffer       1        1    0.025    0.025
clkload              56       12    0.016    0.016
clkbuf_regs           1        1    0.010    0.010
================  =====  =======  =======  =======

Clock-tree cells of tda_chain by name (T4 T7):

===========  =====  =======  =======  =======
name         cells  ungated  idle mW  full mW
===========  =====  =======  =======  =======
delaybuf       118       80    0.822    1.281
clkbuf         444       10    0.264    1.910
clkbuf_leaf    323        3    0.050    2.958
clkbuf_regs      2        1    0.010    0.020
clkload        146        3    0.005    0.325
===========  =====  =======  =======  =======

Checks on bad input
-------------------

The breakdown fails when its total departs from ``idle_power.py``'s by more
than 0.1%, when a line of a power table does not parse, and when netlist and
power run do not hold the same cells. Each was seen once on a copy of the
T7 top's idle table in ``build/h_analysis/bad_power`` (exit 1 each), and the
restored copy passed:

::

  cut to its first quarter of lines:
  idle_breakdown: FAIL tarn_tda idle: 1.7864 mW by unit, 6.3048 mW in build/idle_power/tarn_tda.txt (limit 0.1%)
  cut to half (the second half is fill, so the power is unchanged):
  idle_breakdown: FAIL tarn_tda: 25878 cells of the netlist are not in the power run (first FILLER_210_1003)
  cut in mid-line at 1,500,000 bytes:
  idle_breakdown: FAIL build/h_analysis/bad_power/idle_power_tarn_tda_idle/power/instances.tsv:15595: unparsed line 'table_buffer_39\tsg13g2_buf_2\t0.0'

``unit_sizes.py`` given the top's database in place of the partition's:

::

  unit_sizes: FAIL build/tarn_tda/final/tarn_tda.odb holds tarn_tda, not tda_chain

Not checked
-----------

- Synthesized and routed figures come from two commits (d9db1fb and
  9794378). The clean run C1 will give both from one.
- The output-cone rule is a heuristic. Logic shared by two units goes to the
  one with more loads at the first level reached, so the split between
  neighbouring units is approximate. It was not compared with a power run on
  a hierarchical netlist.
- Only ``u_chain_dl0``'s activity is measured. The other three partitions
  carry other carriers and directions and are taken as equal.
- Powers leave out glitches (zero-delay activity) and the SRAMs, as the power
  check and ``idle_power.py`` do.
- The delay-buffer and filter-select costs are not acted on here. The ratio
  meets the 15% limit without it.

Release 1.1
-----------

The breakdown was run again on release 1.1's databases. The top is R5 and
the partition is release 1.0's, whose database C3 rebuilt byte for byte.
C3 rebuilt the top too, and its final database and GDS are byte-identical to R5's (SHA-256 39af5d1d... and f6a3b712...). The power runs are ``make idle-power`` on that build.

::

  make idle-power
  make idle-breakdown CHAIN_RUN=C3 TOP_RUN=R5 ANALYSIS_OUT=build/h_analysis11

The partition's figures are unchanged (8.33%). Block idle power rose from
13.31% (T4 and T7) and 13.81% (C2) to 13.93%, under the 15% target. Nearly
all of the rise is the top's ungated clock tree, 4.475 mW in idle against
3.909 mW in T7, with 379 cells against 324. The frame acquisition unit, with
its three new flops, went from 0.068 to 0.080 mW in idle.

Standard-cell power of tarn_tda by unit (R5), mW at the typical corner:

========================  ======  ===============  =====  ================  =====  ======  =========
unit                       cells  by connectivity  flops  on ungated clock   idle    full  idle/full
========================  ======  ===============  =====  ================  =====  ======  =========
port stage                   713              561     76                44  0.466   0.675      69.0%
downlink sum               1,186              850    168                 8  0.077   1.075       7.1%
uplink sum                 1,143              807    168                 8  0.075   1.066       7.1%
frame timer                1,291            1,047    122                23  0.138   0.139      99.3%
pilot correlator           1,906            1,518    194                 4  0.403   0.411      98.1%
frame acquisition            317              215     51                15  0.080   0.081      98.0%
PI filter                  2,350            2,060    145                 4  0.021   0.027      76.4%
event sequencer            2,281            1,621    220                37  0.185   0.188      98.5%
configuration parser       1,774            1,398    188                13  0.364   0.371      98.1%
status sender              1,224              938    143                 9  0.047   0.052      90.9%
chain distribution (4)     1,784            1,162    311                 3  0.038   0.047      81.5%
registers                    454              286     84                 2  0.011   0.013      82.2%
reset                         19               15      2                 2  0.010   0.010     100.0%
clock gates                   44               44      0                 0  0.085   0.103      83.0%
clock tree, ungated          379              379      0                 0  4.475   4.475     100.0%
clock tree, behind gates   1,016            1,016      0                 0  0.450   3.038      14.8%
unattributed                  91               91      0                 0  0.000   0.000        n/a
total                     17,972           14,008  1,872               172  6.925  11.771      58.8%
========================  ======  ===============  =====  ================  =====  ======  =========

Block standard-cell power by unit (C3 partition, R5 top), mW, largest idle
first, idle against full load 13.93%:

============================================  ======  =======  =======  =======
unit                                            idle  of idle     full  of full
============================================  ======  =======  =======  =======
top: clock tree, ungated                       4.475    30.2%    4.475     4.2%
4 partitions: clock tree, ungated              4.080    27.6%    4.080     3.8%
4 partitions: control                          0.865     5.8%    0.944     0.9%
4 partitions: pin registers and output stage   0.736     5.0%    1.611     1.5%
4 partitions: interpolator                     0.702     4.7%   19.198    18.1%
4 partitions: decimator                        0.618     4.2%   17.907    16.9%
4 partitions: clock tree, behind gates         0.468     3.2%   21.225    20.0%
top: port stage                                0.466     3.1%    0.675     0.6%
top: clock tree, behind gates                  0.450     3.0%    3.038     2.9%
top: pilot correlator                          0.403     2.7%    0.411     0.4%
top: configuration parser                      0.364     2.5%    0.371     0.3%
top: event sequencer                           0.185     1.3%    0.188     0.2%
top: frame timer                               0.138     0.9%    0.139     0.1%
4 partitions: clock gates                      0.136     0.9%    0.383     0.4%
4 partitions: down rotator                     0.099     0.7%   12.641    11.9%
top: clock gates                               0.085     0.6%    0.103     0.1%
4 partitions: up rotator                       0.083     0.6%   12.607    11.9%
top: frame acquisition                         0.080     0.5%    0.081     0.1%
top: downlink sum                              0.077     0.5%    1.075     1.0%
top: uplink sum                                0.075     0.5%    1.066     1.0%
top: status sender                             0.047     0.3%    0.052     0.0%
4 partitions: delay line                       0.043     0.3%    2.138     2.0%
4 partitions: gate                             0.042     0.3%    1.705     1.6%
top: chain distribution (4)                    0.038     0.3%    0.047     0.0%
top: PI filter                                 0.021     0.1%    0.027     0.0%
top: registers                                 0.011     0.1%    0.013     0.0%
top: reset                                     0.010     0.1%    0.010     0.0%
4 partitions: unattributed                     0.000     0.0%    0.000     0.0%
top: unattributed                              0.000     0.0%    0.000     0.0%
block                                         14.796   100.0%  106.209   100.0%
============================================  ======  =======  =======  =======
