Three filter columns
====================

The first synthesis put the partition at 22,215 cells with four filter
columns, against the estimate of 18,000, and the plan sets the column count
to come nearest that estimate. Three columns give each filter 22 taps. We
built them as one full and one half-width column in each filter, since a
column shared between the decimator and the interpolator would have to
reach across the partition's U. The bench passed on the first run against
the model's 22-tap vectors. Together with the idle-power rewrite of the
enables (E2), the runs gave:

=================================  ============  ============
figure                             before (P2)   after (P4)
=================================  ============  ============
partition cells, synthesized       22,215        21,346
partition cells, placed            22,204        21,331
partition flops                    3,042         2,782
partition clock gates              22            34
partition core                     1308.48 x     1280.64 x
                                   748.44 um     733.32 um
partition setup WNS, placed        +1.360 ns     +1.361 ns
top cells (own), placed            11,257        10,678
top setup WNS, placed              +0.143 ns     +0.891 ns
die                                2712.96 x     2657.28 x
                                   1712.34 um    1685.88 um
=================================  ============  ============

The saving is smaller than the one column's multiplier suggested, because
the half-width columns keep most of a multiplier's cells and the decimator
keeps its operand multiplexers. The partition stays 19% above the estimate;
five columns would only add cells, so three is the nearest value.

With the narrower partition the event tables can move out only as far as
the partitions' control pins, which leaves a macro-free spine centre of
319.7 um, against about 360 in the first estimate. The floorplan check now
asks for at least 300 um, which keeps the sums' stretch of the spine clear
(design review R7).

::

  floorplan: spine 189.00 um high, channel 57.60 um, die 2657.28 x 1685.88 um (1.58:1)
  macros: macro-free spine centre 319.68 um
  setup WNS      1.361 ns      (tda_chain)
  setup WNS      0.891 ns      (tarn_tda)

The worst paths of the partition are still the SRAM reads into their pin
registers (0 logic levels). Hold, the clock tree and routing were not run
here.
