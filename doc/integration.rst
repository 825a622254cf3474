Tarn-TDA integration notes
==========================

``tarn_tda`` goes into a chip as one hard block of 2653.44 x 1761.48 um. It
holds the top logic on a horizontal spine, four copies of the hardened
partition ``tda_chain`` at its corners and ten SRAMs. It runs on one clock,
``clk`` at 115.2 MHz (25 MHz in scan shift), and on one supply pair, VDD and
VSS at 1.2 V. The fronthaul converter bus has its pins on the west edge, the
antenna converter bus on the east edge, and clock, reset, straps, steering
word and test sit together in the middle of the south edge. Inside the
block, signals are routed on Metal1 to TopMetal1 and the supplies on
TopMetal1 and TopMetal2. The ports and registers are specified in the
interface specification, and the floorplan and clocking in the design plan.

The block is signed off in release 1.3 (commit 8c09dab, run C5): the
sign-off command gives SIGNOFF PASS at both levels in whole runs and in
release runs, and every own check passes. Release 1.3 is release 1.2 (commit
2c43561, run C4) with a metal-only ECO of the top, which adds the lock-lost
flag and block revision 2 (interface specification, Lock lost). Its base
layers, outline, pins, ports and partition are release 1.2's, so the tables
below, measured on C4's hand-off set and final databases unless a figure
names another run, hold for it too. Release 1.2 added spare cells to both
levels and re-implemented both inside release 1.1's outline, with its ports,
pins, supplies and port budgets.

Hand-off set
------------

``make views`` takes both levels to GDS if needed and gathers their views in
``build/handoff``, one folder for each level, with ``MANIFEST.txt``, which
gives the SHA-256 and size of every file. The chip needs the files of
``tarn_tda``. Those of ``tda_chain`` are for reference, with one exception.
The top's netlist holds the four partitions as instances of a module that it
does not define, so a gate-level simulation or an LVS netlist of the chip
needs ``tda_chain.v`` beside ``tarn_tda.v``.

===========================================  ================================================  ===============
file in ``build/handoff/tarn_tda``           contents                                          chip use
===========================================  ================================================  ===============
``tarn_tda.gds``                             the whole layout, with the partitions, the SRAMs  stream-in
                                             and the standard cells
``tarn_tda.lef``                             abstract: outline, pins, obstructions             place and route
``tarn_tda_slow.lib``, ``_typ``, ``_fast``   timing views at slow_1p08V_125C, typ_1p20V_25C    timing
                                             and fast_1p32V_m40C
``tarn_tda.v``                               routed netlist, fill and diodes included          LVS, simulation
``tarn_tda_slow.spef``, ``_typ``, ``_fast``  the top's own nets, extracted                     reference
``tarn_tda_func.sdc``, ``_shift.sdc``        the block's constraints of each mode              reference
``tarn_tda_spares.csv``                      spare cells: instance, cell, place, cluster       metal-only ECO
``tarn_tda_used_spares.csv``                 spares that release 1.3's ECO used, with their    metal-only ECO
                                             place and what each now does
``tarn_tda_masks.txt``                       GDS layers that differ from release 1.2's, by     mask order
                                             XOR, with the two files' SHA-256
===========================================  ================================================  ===============

The three SPEF files are one nominal extraction with its capacitance scaled
by 1.12 for the slow corner and 0.88 for the fast one. They hold the top's
nets only, and a flat timing run reads the partition's SPEF for each
instance as well. The project's SDC files take their port reference from a helper of the
sign-off command that only our build machine has. The hand-off copies are
written by ``scripts/resolve_sdc.tcl`` instead, which names the register
clock pin that the helper picks on the final database at the slow corner
(``-reference_pin``), so they load in any OpenSTA session. On T4 and T7 the
copies gave the same worst slack and the same port paths as the originals.
That comparison was not repeated on C4.
They are the record of the budgets, and the chip is timed with the Liberty
views.

Spare cells
-----------

Both levels hold spare cells for a metal-only ECO, in clusters spread over
their rows (design plan, Spare cells): 28 clusters of 17 cells in the top's
spine and 24 clusters of 22 cells in each partition. Every spare is named
``spare_N_CELL_K``, where N is its cluster. Its inputs are tied low, by tie
cells of the same cluster, and its output is open. The spare flops' clock
pins are tied too, so an ECO register takes its clock from the nearest leaf
net by metal. The spares are in the netlists and the GDS like any other cell.

``LEVEL_spares.csv`` lists them, one line per cell, with the cell, the place
of its lower left corner in um (x, y), its orientation and its cluster. The
flow writes it from the final database (``flow/common/final.tcl``), and the
spare check (``make spare-check``) holds the final database to the list
written when the spares were placed. A partition's list gives places inside
the partition, in its own R0 frame, so in the block each copy's spares lie
where the copy's orientation (Floorplan, design plan) puts them. An ECO
inside a partition changes all four copies, since they share one GDS.

Release 1.3 used 14 of the top's spares, two flops among them, in clusters
7, 10, 11 and 12. They are still in ``tarn_tda_spares.csv`` and in place,
and ``tarn_tda_used_spares.csv`` lists them with what each does. The free set
keeps every row of the top within 114.5 um of a cluster with free gates and
within 193.0 um of one with a free flop (``make spare-check``, run C5).
Release 1.3 changes only Metal1 to TopMetal1 and their vias, listed in
``tarn_tda_masks.txt``; the chip's other masks are release 1.2's.

Pins
----

Every signal pin is 0.2 um wide and 1 um deep, at the block's edge. The side
pins are on Metal3 at a 1.26 um pitch, centred on the block's height. The
south pins are on Metal2 at a 0.96 um pitch, with ``clk`` on the vertical
centre line. The table is written by ``make pin-table`` from the hand-off
LEF, SDC and netlist, and it stops with an error when a pin of the list is
missing or a port has no budget.

.. include:: integration_pins.rst
   :start-after: .. pins
   :end-before: .. supplies

A budget is the delay outside the block that the chip may use, so the block
keeps the rest of the period for its side (Port budgets, Block). Take
``fh_rx_data``. The chip's converter register is clocked with the block's
registers and its data must reach the pin within 4.7 ns. The block then has
8.68 - 4.7 - 0.26 = 3.72 ns from the pin to its port register. With the
minimum delay at 0, the data must not change at the pin before the clock
edge has reached the block's registers. Every input but ``scan_en``,
``test_mode`` and ``scan_in`` is taken by a register at the port, and every
output leaves a register. The block was closed with an ``sg13g2_buf_4``
driving each input and 20 fF on each output. The Liberty views give the
delays for other drivers and loads.

A converter's valid strobe may pause or change its cadence only while both
chains of its direction are stopped (interface specification, Sample phase).
If it changes while a chain runs, that chain's output is undefined from the
realignment until the chain next stops (Open items).

The abstract obstructs every layer from Metal1 to TopMetal2 over the block,
so no chip wire may cross it. The obstruction stops 6.93 um short of the
north edge. That strip holds no shape in the GDS but the boundary, and we
still leave it free.

Power
-----

The supply pins are the block's TopMetal2 straps. Each runs the full width
of the block and is a pin over its whole length, with a 2 um pin end at the
west and at the east edge. The straps feed the partitions directly where
they cross the partitions' TopMetal1 supply pins, and the top's own cells
through a TopMetal1 grid down to the Metal1 rails.

.. include:: integration_pins.rst
   :start-after: .. supplies
   :end-before: .. clock

The chip's grid must feed every strap at both ends, 58 points for each net.
The top's static IR figure assumed exactly that, with an ideal source at
each strap end (1 um inside the edge, on the strap's centre line). Fed from
one edge only, the block's own drop would be larger than below and has to
be analysed again.

=========  ====  ==========================  =============================================  ==========
level      run   static drop, worse rail     fed from                                       power
=========  ====  ==========================  =============================================  ==========
tda_chain  C4    0.061% (0.73 mV)            its TopMetal1 supply pins, ideal               23.6 mW
tarn_tda   C4    0.190% (2.28 mV)            both ends of every TopMetal2 strap, each       106.3 mW
                                             partition drawing its own power at its pins
=========  ====  ==========================  =============================================  ==========

Both figures are the sign-off command's, at the typical corner with the
activity of the bench's full-load window (all four chains open, full-scale
input on both streams). The specification allows 3% per rail, which is
36 mV at 1.2 V. The drops of the levels add, so the block takes
2.28 + 0.73 = 3.01 mV of it and the chip's grid may drop up to 32.9 mV from
the supply to the strap ends on each rail. That holds at the power above.
A chip analysis at a higher power must scale the block's share with it.

The Liberty views carry no power data, so the chip's power budget takes the
block's figures from here.

=================================================  ==========  ====
figure                                             value       run
=================================================  ==========  ====
block, full load, typical corner                   106.3 mW    C4
one partition, full load                           23.6 mW     C4
standard cells, idle against full load (block)     13.94%      C4
=================================================  ==========  ====

Release 2.0 (run C7): block 102.7 mW and one partition 23.1 mW of standard
cells at full load, idle 9.19% of full load (block).

Clock
-----

``clk`` enters on the south edge on Metal2. A trunk of ``sg13g2_buf_8``
runs from the pin to a root at the block's centre and on, mirrored, to the
four partitions' clock pins. The top's own registers hang behind the root on
a tree of their own, padded so that their mean arrival meets that of the
partitions' registers. The chip sees the pin in the Liberty views, and the
block's actual arrivals on its final database are measured by
``make pin-table`` (``scripts/clock_insertion.tcl``).

.. include:: integration_pins.rst
   :start-after: .. clock

The views' min clock tree path matches the arrival at the partitions' clock
pins, less the port driver that the views leave out, and not that at any
register. The middle of min and max is therefore far too early. A chip
tree that balances on it at the slow corner would put the block's registers
about 1.1 ns after the chip's. The chip's tree must take the mean arrival at
the block's own registers as the pin's insertion delay, which is 3.958 ns
slow, 2.423 ns typical and 1.580 ns fast in release 1.3 (run C4). Release
2.0 changes it to 3.714, 2.282 and 1.493 ns (run C7, 244, 141 and 87 ps
earlier), because its partition's ungated sinks share one delay and its
delay chains are rebuilt, so a chip tree balanced for release 1.3 must be
balanced again. The port budgets count
from that mean, and the port registers are among those registers. After
extraction the top's registers arrive 0.165 ns after the partitions' at the
slow corner, which the flat timing of C4 covers. Note also that the views'
min rise paths (1.418 ns slow) and the fast view's max fall path (0.605 ns)
are not consistent with the max rise paths. Every register of the block is
clocked on the rising edge, so the max rise values are the ones to use.

=======================================================  ==========  ====
figure                                                   value       run
=======================================================  ==========  ====
spread at the block's port registers (port skew)         0.347 ns    C4
spread over all the top's own registers, slow            0.892 ns    C4
spread at the partition's port registers                 0.306 ns    C4
clock-pin slew inside the block, typical (limit 150 ps)  101 ps      C4
=======================================================  ==========  ====

In release 2.0 (run C7) the spread at the block's port registers is 0.328 ns,
that at the partition's 0.165 ns, and the clock-pin slew inside the block
91 ps at the typical corner.

The chip's clock must meet the block's constraints:

- a period of 8.68 ns (115.2 MHz) in function and 40 ns (25 MHz) in scan
  shift, with a 50% duty cycle, the only clock of the block;
- jitter, and the skew between the chip's registers at the block's ports and
  the block's mean register arrival, within the 0.26 ns setup and 0.05 ns
  hold uncertainty of the block's SDC, or else the excess comes out of the
  chip's share of each port budget;
- a driver at the pin at least as strong as an ``sg13g2_buf_4``, with which
  the block was timed.

Reset and straps
----------------

``rst_n`` is synchronous to ``clk`` and active low. The block has no
synchronizer on it. A port register takes it with the 3.1 ns budget of the
south edge, so the chip must assert and release it synchronously. It must be
low for at least 16 consecutive edges with the clock running. If it is first
sampled high at edge E, the block ignores its inputs up to edge E+2 and
takes its first sample, configuration word and strap value at edge E+3
(interface specification, Reset). The straps are static and may change only
while ``rst_n`` is low.

``strap_carrier_en`` bit 0 enables carrier 0 (``u_chain_dl0`` and
``u_chain_ul0``) and bit 1 carrier 1 (``u_chain_dl1`` and ``u_chain_ul1``). A
carrier whose bit is 0 has both its chains held in reset through their
``carrier_en`` pins. They are reset with the block, then their datapath
clocks stop. They add zero to their sums, and a command to them has no
effect. Its answer is given in the interface specification (Further rules).
When both carriers are disabled, the buses carry no samples at all. In
``test_mode`` the held reset is overridden, so the chains shift like the
others.

Scan and test
-------------

Scan uses mux-D flops in 8 chains at the block, from ``scan_in[i]`` to
``scan_out[i]``. The top's own four chains each lead into a chain of
``u_chain_dl1`` and then one of ``u_chain_dl0``, and the uplink partitions'
chains make the other four. Shift runs at 25 MHz with ``scan_en`` and
``test_mode`` both held at 1, and every port has an external delay of 10 ns
in that mode. ``scan_en``, ``test_mode`` and ``scan_in`` are not registered
at the port, since a register there would sit in the chains that they
control.

==================================================  ======================  ==========
figure                                              value                   run
==================================================  ======================  ==========
chains 0 to 3 (top, then u_chain_dl1, u_chain_dl0)  1,856 to 1,858 flops    C4
chains 4 to 7 (u_chain_ul1, then u_chain_ul0)       1,388 to 1,390 flops    C4
flops on chains, of all flops but the spares        12,988 of 12,988        C4
spare flops, on no chain                            220                     C4
one load at 25 MHz (longest chain)                  1,858 cycles, 74.3 us   C4
shift setup, slow, and hold, fast, across both      +25.813 / +0.023 ns     C4
levels
==================================================  ======================  ==========

The shift check (``make scan-shift``) traced every chain back from its
``scan_out`` bit to its ``scan_in`` bit through the final netlists of both
levels, across buffers and inverters only. It required every flop to be a
scan flop on exactly one chain. It then simulated the netlists in Icarus
with the kit's cell and SRAM models, ``scan_en`` and ``test_mode`` at 1 and
the other inputs at 0, at 40 ns a cycle, and compared a random pattern of at
least 256 bits at every ``scan_out``. All 8 chains passed. The simulation
has no delays beyond 0.1 ns on each flop output, so the timing of shift rests
on the shift mode of the sign-off timing.

Capture is not constrained. The ``func`` mode holds ``test_mode`` at 0 and
``shift`` holds ``scan_en`` at 1, so a capture cycle with ``test_mode`` at 1
and ``scan_en`` at 0 is timed in neither mode. No test patterns are part of the
hand-off. The SRAMs' BIST ports are tied off and their arrays are on no
chain. The event tables can be written and read back through configuration
packets (shadow table), and the delay lines only through the data path.

Antenna protection
------------------

Neither LEF states an antenna value. There is no gate area on an input, no
diffusion area on an output and no antenna model, so a router at the level
above judges its wires into the block without the block's gates and its
wires out of the block without the block's drivers. Each level therefore
protects its own inputs. The flow puts an ``sg13g2_antennanp`` beside every
input pin of each level before global routing (the input diodes column of
the pin table), and at the top it puts one beside each partition input and
beside each gate that a partition drives. From release 1.1 the top also puts
one on every input of the two event tables. The tables' LEF counts up to 69
times a pin's gate area of the table's own Metal2 behind the pin, which the
router's antenna check leaves out, and in release 1.0 one address net that
crossed the table on Metal5 and TopMetal1 broke the strict deck.

=============================================  ===========  ===========
item                                           tarn_tda     tda_chain
=============================================  ===========  ===========
diodes beside the level's own input pins       84 (C3)      87 (C3)
diodes at the partitions' edges                620 (C3)     n/a
diodes at the event tables' inputs             308 (C3)     n/a
sign-off antenna check                         pass (C3)    pass (C3)
strict copy of the kit's antenna deck          0 markers    0 markers
(``make strict-antenna``)                      (C3)         (C3)
=============================================  ===========  ===========

The sign-off check reads the partitions through their abstract, so at the
top it cannot see the gates behind their pins. The strict deck runs on the
GDS and counts them. For the chip, the diodes protect the block's gates
whatever the length of the chip's wire. The chip's own gates on the block's
outputs are judged by the chip's router as if no driver were there. A run of
the kit's antenna deck on the chip's GDS is the check that sees both sides
of the edge.

Figures that rest on the SRAM models
------------------------------------

The ten SRAMs are the kit's ``RM_IHPSG13_1P_512x32_c2_bm_bist`` (two in each
partition, the delay line) and ``RM_IHPSG13_1P_256x32_c2_bm_bist`` (the two
event tables). The kit gives Liberty views of both at slow_1p08V_125C,
typ_1p20V_25C and fast_1p32V_m55C, with timing tables over slew and load and
a scalar internal power for each pin and state. No figure rests on a
typical-only model. The fast view is characterised at -55 C and we use it in
the fast_1p32V_m40C corner, so the fast-corner hold of every path at an
SRAM pin is an estimate.

========================================  ====================  ====  ======================================
figure                                    value                 run   rests on
========================================  ====================  ====  ======================================
partition setup, slow                     +0.333 ns             C4    the partition's own paths
partition hold, fast                      +0.039 ns             C4    the partition's own paths
top setup, slow                           +0.154 ns             C4    the partition's views
top hold, fast                            +0.023 ns             C4    the partition's views
flat setup and hold, both levels          +0.154 / +0.023 ns    C4    both netlists and SPEF files
paths at SRAM pins, fast corner           not separated here    C4    the -55 C view: estimate
power and static IR drop                  106.3 mW, 0.190%      C4    the SRAMs' scalar internal power
idle against full load                    13.94%                C4    standard cells only, no SRAM
========================================  ====================  ====  ======================================

Which path each worst slack of C4 ends at, and whether it touches an SRAM,
was not read again for release 1.2. Release 1.0's worst paths (T4, T7) did
not.

The top's own sign-off figures rest on the partition's abstract and
Liberty views. The flat timing of C4 timed both levels' netlists and
parasitics together and found the same worst slacks. Every chip-level figure will rest
on the block's own Liberty views in the same way.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - figure
   * - The partition is larger than estimated.
     - 21,285 cells synthesized against 18,000 (C4)
   * - Two mutant survivors only weaken idle clock gating, which no function
       test sees.
     - idle 13.94% against the 15% limit (C4)
   * - Of the timing error's register read times, only the PILOT_CYCLE ones are
       tested, and the model decides between acquiring and tracking a pilot in
       a different cycle from the RTL.
     - no test of the FRAME_LENGTH cases
   * - A phase-counter realignment while a chain runs leaves wrong samples
       in the down path, which has no reset. The interface specification
       allows a change of cadence only while both chains of that direction
       are stopped.
     - output undefined from the realignment until the chain next stops
   * - Neither LEF states antenna values.
     - 0 markers of the strict deck on C4
   * - The Liberty views' min clock tree path stops short of the registers,
       and the fast view's max fall path differs from its rise path.
     - 1.418 ns against 3.571 ns at the first register, slow; 0.605 ns against
       1.760 ns, fast (C4)
   * - The Liberty views carry no power data.
     - 106.3 mW full load, given here (C4)
   * - Scan capture is timed in neither mode, no test patterns are delivered,
       and the SRAM arrays have no test access.
     - n/a

Derivative ``tarn_tda_1k``
--------------------------

The derivative ``tarn_tda_1k`` is the same block with one 1024x32 SRAM in
each partition's delay line, six SRAMs in all. Its ports, pin order and
edges, supplies, clock, modes and registers are release 2.0's, and its
outline is smaller: 2624.64 x 1716.12 um, with partitions of
1273.92 x 718.20 um (design plan, Derivative floorplan). Its hand-off set is
built by ``make views DERIVATIVE=1k`` in ``build/handoff_1k``, with the same
files and ``MANIFEST.txt``.

The derivative's cells carry release 2.0's names. Its block is ``tarn_tda``
and its partition ``tda_chain``, in the GDS, LEF, Liberty, netlists and SPEF
alike, so the views of the two parts can't share one library, one GDS
stream-in or one netlist search path. A chip that holds both must take each
part's views from its own library and rename one part's cells on the way in.
