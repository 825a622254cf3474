First synthesis and placement
=============================

The first full-size synthesis of the partition, with every unit and both
delay-line SRAMs, showed the signal-processing datapath alone at 24,445
mapped cells and 5,209 flops (S1, Yosys with the slow Liberty and inferred
clock gates), against about 18,000 cells for the whole partition. The two
sixteen-stage rotators took about 6,750 cells each, and the transposed
interpolator kept 58 partial sums of 32 bits (1,856 flops with reset).

A sample arrives every 5 cycles, so we folded each rotator by four (four
stages of four micro-rotations each) and built the interpolator in direct
form from the sum and difference of its mirrored phases. Both are bit-exact
to the plan's formulas, and the contract cycles did not move.

======================  =============  =============  ============  ===========
unit                    cells before   cells after    flops before  flops after
======================  =============  =============  ============  ===========
rotator, down / up      6,728 / 6,810  2,434 / 2,357  886 each      250 each
interpolator            7,910          5,162          2,151         727
decimator               4,316          4,306          1,286         1,231
datapath total          24,445         14,318         5,209         2,477
======================  =============  =============  ============  ===========

The placed runs then took the whole partition (P1, P2) and the top (P3)
through the flow. Hierarchical synthesis gave the partition 6% more cells
for the same slack, and the top 0.04 ns less slack than flat, so both levels
are synthesized flat. Flop names keep their RTL path, so the units can still
be counted.

::

  level          tda_chain                        level          tarn_tda
  core           1308.48 x 748.44 um              core           2693.76 x 1697.22 um
  cells          22204                            cells          11257
  flops          3042                             flops          1868
  utilization    53.4 % (cells and macros)        setup WNS      0.143 ns
  setup WNS      1.360 ns

The partition's worst paths are the SRAM reads into their pin registers
(6.73 ns, no logic), then the interpolator's operand select and the
down rotator's first stage, each with about 1.5 ns of slack. The top's worst
path runs from the FRAME_LENGTH register into the sequencer's frame-end
compare (19 levels, +0.143 ns).

Filter columns
--------------

With ``FILTER_COLUMNS`` = 4 the partition synthesizes to 22,215 cells. The
plan sets the column count to come nearest 18,000 cells. Three columns
remove one multiplier column (about 1,500 cells) and eight taps of decimator
history, about 20,000 cells by that estimate, so three comes nearer. The
22-tap filters of three columns keep 0.46 dB of droop at the carrier's edge
and 56 dB of alias rejection, against 0.32 dB and 60 dB with 30 taps. Three
columns is being added as a parameter value (the next run decides).

Not checked in these runs: hold, clock tree, routing and everything after.
