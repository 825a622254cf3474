# Tarn-TDA

Tarn-TDA is the digital path of a two-carrier TDD remote unit: it carries two
operators' 5 MHz NR carriers over one IF-over-fiber link to one antenna, each
carrier with its own TDD frame configuration. It is built in IHP SG13G2 at
115.2 MHz. One hardened partition, `tda_chain`, carries one carrier in one
direction (rotate to baseband, decimate, gate, delay, interpolate, rotate
back) and is placed four times around the top logic `tarn_tda`, which sums
the carriers, runs the frame-timing loop, issues the TDD switch points from
two event tables and parses configuration packets.

![tarn_tda after routing: the four partitions, the spine with its cells and the two event tables](runs/tarn_tda_routed.png)

**Status: release 2.0, signed off; release 2.1's RTL is in, and its layout is not yet signed off.** Release 2.1 mends the event sequencer's lost switch points at frame boundaries, wraps the timing error for every counter value and PILOT_CYCLE through residues modulo FRAME_LENGTH + 1 that are exact in every cycle after a FRAME_LENGTH or PILOT_CYCLE write, flags an acquiring correction that lands on FRAME_LENGTH from the register bank, and makes the flat timing check fail on slack that is not positive (section Release 2.1). Its function checks pass at both levels and in the derivative. Neither part is signed off with it. The last finished layout of release 2.1 is C17 (`make signoff` of 9789dd2, top RTL of 1ce4a7c): it routed to no marker, its partition signed off, and its top gave SIGNOFF FAIL on setup at the slow corner (-1.345 ns on 31 of 4,734 endpoints, the residue unit's W2 load first) and one event-table address pin's slew (`signoff/pending`, tarn_tda:slack and tarn_tda:electrical). Since then the residue unit loads the divisor's triple a cycle after W2, with the same values at every digit (commit 328f8c2; the residue check, the frame scenarios, the bench and both partitions' sign-off runs pass with it), and the top's tree stage evens out its gated branches; no layout of that RTL has reached detailed routing: C21 to C30 and the trials V25 and V26 stopped at the tree or global-route stage, the full-size top on global-route overflow and the derivative on a gate copy of the uplink sum's pipeline whose clock came 1.6 ns late (runs/, Release 2.1). The signed-off parts remain release 2.0 (run C7, commit 3e53815: SIGNOFF PASS at both levels, all 15 own steps, `signoff run --release` passed) and the derivative `tarn_tda_1k` of release 2.0's RTL (run C8, commit e40ae5b: SIGNOFF PASS at both levels, 15 of 15 own steps, port skew 0.384 ns against the 0.35 ns target, listed in `signoff/pending`).

## Targets and results

Figures come from run C7 (release 2.0, commit 3e53815), the signed-off part;
release 1.3's are in its section below. The flat timing across both levels
is from the same run. The run table in runs/ gives each run's commit.

| target | limit | measured | run |
|---|---|---|---|
| clock, slow corner, OCV 5% | 8.68 ns, setup slack at least 0 | partition +0.653 ns; top +0.192 ns; flat across both levels +0.192 ns, every partition pin +1.510 ns or more | C7 |
| hold, fast corner | slack at least 0 | partition +0.057 ns; top +0.076 ns; flat +0.057 ns, every partition pin +0.185 ns or more | C7 |
| scan shift at 25 MHz | timed in `shift`; every chain shifts | setup +25.93 ns or more in shift (flat); 4 partition chains and 8 block chains shift a pattern; 12,990 scanned registers, spare flops on no chain | C7; `make scan-shift` |
| throughput | at most 5.0 cycles per sample | 5.000 (bench workload) | bench |
| partition cells | about 18,000 | 21,350 synthesized, 24,235 routed (without fill, spares included) | C7 |
| top cells (own) | about 13,000 | 10,348 synthesized, 16,398 routed | C7 |
| partition utilization | 53% placed | 53.3% placed without spares, 54.2% with them; 57.6% routed (cells and SRAMs over the core) | C7 |
| spare cells | about 2% of the cell area; rows within 150 um (partition) and 120 um (top) of a cluster | partition 8,012 um2 (2.15%) in 24 clusters, worst 139.7 um; top 5,944 um2 (2.23%) in 28 clusters, worst 114.3 um; a leaf with a free load within 24.6 um (partition) and 41.5 um (top) of every spare flop | C7; `make spare-check` |
| outline | near 1.5:1; die goals 955,000 and 4,680,000 um2 | partition 1288.32 x 740.88 um = 954,491 um2; block 2653.44 x 1761.48 um = 4,673,980 um2, 1.51:1 | C7 |
| channels between partitions | at most 60 um | 57.6 um | C7 |
| idle power | at most 15% of full load | 9.19% block, 4.61% partition (standard cells, workload activity) | C7 |
| switch-point latency | at most 4 cycles, equal in all chains | 4 in all four chains | `make latency`, C7 |
| partition output to block output | at most 5 cycles | 4 in all four chains | `make latency`, C7 |
| static IR drop | 1.5% per level (3% per rail) | partition 0.049% (fed from its TopMetal1 pins); top 0.151% (fed at both ends of each TopMetal2 strap) | C7 |
| clock-pin slew, typical | at most 150 ps | partition 63 ps; top 91 ps | C7 |
| strict antenna deck | no marker | 0 at both levels | C7; `make strict-antenna` |

`runs/signoff.csv` holds the figures of each level's signed-off run (C7,
and C8 for the derivative) and of the metal-only trials; release 2.1's
failing run C17 is recorded in runs/ only. The hand-off files are described in the integration notes, and the
port budgets with their worst slack per context in the budget table.

## Derivative tarn_tda_1k

![tarn_tda_1k after routing (C8)](runs/tarn_tda_1k_routed.png)

![tda_chain_1k after routing (C8)](runs/tda_chain_1k_routed.png)

The derivative is release 2.0's block with one `RM_IHPSG13_1P_1024x32_c2_bm_bist`
in each partition's delay line in place of the two 512x32. Its levels
`tda_chain_1k` and `tarn_tda_1k` build the same modules (`tda_chain`,
`tarn_tda`, `chain_delay_line`) from their own design files, with the
delay line and `sram_1024x32` in `rtl/chain_1k`, and with release 2.0's flow
and settings under the overrides in `flow/tda_chain_1k` and
`flow/tarn_tda_1k` (design plan, Derivative tarn_tda_1k). The function,
registers, ID (7DA00002) and ports are release 2.0's, and the locked
testbench and expected files run on it unchanged. `DERIVATIVE=1k` runs any
of the Makefile's checks on the derivative, and `make signoff-1k` is its
whole sign-off. Release 2.0's 36 stage keys and the `make -n` output of its
45 top-level targets are unchanged by the derivative's files (runs/,
Derivative tarn_tda_1k).

Run C8 is `make signoff-1k` of a clean checkout of e40ae5b at NUM_CORES=4.
It gave SIGNOFF PASS at both levels, all 15 own steps passed, and
`signoff run --release` passed at both levels on its build.
The later commits add documents, records, the trial's patch and a column
of `scripts/utilization.tcl`.

| figure | target | release 2.0 (C7) | derivative (C8) |
|---|---|---|---|
| sign-off | SIGNOFF PASS at both levels, every own step | PASS, PASS; 15 of 15 | PASS, PASS; 15 of 15; `--release` PASS, PASS |
| setup / hold, partition | at least 0 | +0.653 / +0.057 ns | +0.224 / +0.057 ns |
| setup / hold, top | at least 0 | +0.192 / +0.076 ns | +0.317 / +0.066 ns |
| setup / hold, flat across both levels | at least 0 | +0.192 / +0.057 ns | +0.224 / +0.058 ns |
| partition die area | at most 928,000 um2, at least 1,273 um wide | 954,491 um2 | 1273.92 x 718.20 um = 914,929 um2 |
| block die area | at most 4,570,000 um2, near 1.5:1 | 4,673,980 um2, 1.51:1 | 2624.64 x 1716.12 um = 4,504,197 um2, 1.53:1 |
| channels; macro-free spine centre | at most 60 um; at least 300 um | 57.6 um; 315.8 um | 57.6 um; 300.96 um |
| partition placed utilization | 53.0% to 53.5% | 53.3% | 53.16% without spares, 54.0% with them |
| SRAMs | 6 | 10 | 6 |
| idle against full load, block | at most 11.5% | 9.19% | 9.54% (partition 4.90%) |
| full-load standard-cell power, block | at most 104.0 mW | 102.7 mW | 102.6 mW |
| port skew, partition / block | at most 0.35 ns | 0.165 / 0.328 ns | 0.207 / **0.384 ns, open** |
| ties outside the spare clusters, block | at most 2,500 | 2,138 | 2,078 (430 a partition, 358 top) |
| top hold cells | at most 750 | 674 | 684 |
| strict antenna markers | 0 at both levels | 0, 0 | 0, 0 |
| switch-point latency; partition output to block output | at most 4, same cycle in all four; at most 5 | 4; 4 | 4 in all four; 4 |
| static IR drop, partition / top | at most 1.5% | 0.049% / 0.151% | 0.087% / 0.165% |
| scan | every register scanned, every chain shifts | 12,990 | 12,858 scanned, 4 partition and 8 block chains shift |
| bench, workload | at most 5.0 cycles per sample | 5.000 | 5.000, all twelve runs at RTL and both gate levels |
| spare rows, partition / top | within 150 / 120 um of a cluster | 139.7 / 114.3 um | 136.9 / 113.2 um (`make spare-check`) |

The block's port skew misses its target by 34 ps. The top was built with
release 2.0's tree settings unchanged, and the cause is not yet traced; it is
listed in `signoff/pending`. The SRAM's position along the partition's south
edge was chosen from two placed and routed candidates (centred, +0.225 ns at
global routing, against +0.100 ns in the south-west corner), and the read
path keeps release 2.0's pin register with no timing exception: +0.452 ns
placed, +0.224 ns routed (C8). The derivative's partition puts a diode beside
every load of an input port, since its first build left a hold cell at the
pin edge with 205 against 200 in the strict antenna check (runs/, M1 and M2).
Release 2.0's flow can leave the same case, which its builds so far did not.

The partition's inverter-pair trial of the metal-only stage ran on C8's
partition database (X7): SIGNOFF PASS with its frozen table (0 changes to
base layers, pins, outline and ports), spares `spare_8_inv_1_1` and
`spare_8_inv_1_2`, 4 nets touched, and a mask list of Metal1 to Metal5 and
Via1 to Via4 only. `make spare-check` passed at both levels in C8.

`make views DERIVATIVE=1k` of C8 wrote the set below into `build/handoff_1k`,
SHA-256 from its `MANIFEST.txt`. A checkout of e40ae5b rebuilds it with
`make signoff-1k` at NUM_CORES=4.

```
e98e663fedf57cc5cdff1fbf7df8c393d3213e9961e634269e4b9c617f040685  46982506  tarn_tda/tarn_tda.gds
4a18d4e36952527507a2f270909b6ba5cb6bd7b528c5d1cb1e6229e1a74346b9  35248  tarn_tda/tarn_tda.lef
de38de6b8af90cf33ff4ee43ff579b7f74a04df1dcaeb5643b49d10bad6002ad  3054840  tarn_tda/tarn_tda.v
b6362536f67543484391b2b4b153978019e92e67352d089aae2160fe5d6922d0  142765  tarn_tda/tarn_tda_fast.lib
caf2354aad9e09911247d8b5478838a20fe694ee1eab6327db5a21f1cff8ec0c  16303721  tarn_tda/tarn_tda_fast.spef
704bcce21bd340339630ab138066ca7a0dc8831588e0b43e974685da5f22c69f  2377  tarn_tda/tarn_tda_func.sdc
2bccc233115392f4ac2265825e4c4b32bbe7bff3da044fe18faac1b16d4b5be3  1468  tarn_tda/tarn_tda_shift.sdc
5337ba825102fbb83899a555e6cf8378fa3d7d9f047787e42c1692abc806e383  142765  tarn_tda/tarn_tda_slow.lib
010595b78cdc0633c5d59193f8e80795001f88c88af702dae77a17cd049e6ffe  16303721  tarn_tda/tarn_tda_slow.spef
f4249e2506f6d963ce41284f2fa9e7673335fb06d90761ffb281a3aef349b5e6  24711  tarn_tda/tarn_tda_spares.csv
9d03f98dd0ff719f65e8af8394658e3a893772982c8a3517a02329b475dd6b8d  142763  tarn_tda/tarn_tda_typ.lib
11f3136909c0ccb16e18ba2018d29ba1f3d14a5a540b79168f103fa9f0d32f9c  16303720  tarn_tda/tarn_tda_typ.spef
a23c66578f4e680dce6185d02e357662fe1222474f0ac247ff1567bc644ec3a4  26708856  tda_chain/tda_chain.gds
70f99f2c6ce4e5eca564e9d77a7409a5bed0add528609551253cf3f3fa2462bf  26648  tda_chain/tda_chain.lef
a71a20b2261cabf50a120105ca2c0bd92a2adacb2d1bc193fcba5aa363beea2f  4422079  tda_chain/tda_chain.v
d47b39c8e1c4651fe4967db331b20b2a6095ee57b21c6b86f2351b4d7fccf66c  122316  tda_chain/tda_chain_fast.lib
aee30de2d205a9855361849f835dbbd4f5193567fbf489318bdf88d810dc2731  22084997  tda_chain/tda_chain_fast.spef
381df073a2d762b6550074c95413d19fbba2a3cff07cb0bb16257b1fdf114f22  2948  tda_chain/tda_chain_func.sdc
6026901dd309ae14c8e85b739bb1cecdab55e466317abd9434212773e413a7d8  1564  tda_chain/tda_chain_shift.sdc
83ecd75a2a420e652670f775b7efdad941230346937f25148b98311aad50212a  122316  tda_chain/tda_chain_slow.lib
7f47b7e4c60b8dd7836a53f5c83429bf03c10bad5378f935fd3f1ed2aafa6711  22084997  tda_chain/tda_chain_slow.spef
c8c35a06f8ef0c356e5aa1dc6b8069300dab5c337ba23120c6e40dde6fad5108  28394  tda_chain/tda_chain_spares.csv
a3c6210b2821c3b631ed87c40b01d1a30d0f6619d4c11ddb30c6b57a42604509  122314  tda_chain/tda_chain_typ.lib
27811a73db01026e41700c561ac12f2033974d19809dabf2ff464813e188ff39  22084996  tda_chain/tda_chain_typ.spef
```

## Release 2.1

Release 2.1 changes the top's RTL (`rtl/top`), which release 2.0 and the
derivative share, and the top's placement near the event tables, clock
gates and routing settings; the partitions, and the outlines and macro
places of both floorplans, are release 2.0's. Its records are in runs/ (Release 2.1).

| change | reason |
|---|---|
| the sequencer fills a second queue with the next frame's entries from the prefetch on, and drops every entry of the ending frame at the boundary | a frame-length cut left an ending frame's entry in the queue and blocked the next two frames |
| the frame timer flags every boundary exactly three edges ahead: from the live FRAME_LENGTH, at 2,097,149, and before a correction that lands on FRAME_LENGTH or one below it | a boundary without a prefetch lost the next frame's entries in cycles 0 to 2 |
| `frame_residue` keeps the counter's and PILOT_CYCLE's residues modulo FRAME_LENGTH + 1 three cycles behind the counter, divides a written FRAME_LENGTH or PILOT_CYCLE from its packet's W2 and W3 before the value is needed, and the correlator wraps the residues' difference | the timing error was wrapped by one add or subtract, wrong for differences beyond one and a half frames |
| the register bank flags whether an acquiring correction lands on FRAME_LENGTH, and the frame timer's prefetch takes the flag | the prefetch compared the live PILOT_CYCLE and FRAME_LENGTH, and those paths missed setup at the derivative's top (C12) |
| the top's placer keeps its cells 36 um from each event table's pin edge (a soft blockage beyond the 12 um halo, `flow/tarn_tda/macros.tcl`) | cells in the rows along the west table's pin edge had their nets routed 7 to 13 times their length (V11) |
| the tree stage copies a clock gate for each group of its registers more than 300 um from the rest (`flow/tarn_tda/gate_clones.tcl`) | a frame-number register 1.1 mm from the rest of its gated clock's leaf arrived 1.3 ns late (C13) |
| the top's global routing and ECO stage derate Metal2 0.3 as in release 2.0, Metal3 0.1, Metal4 0.08, Metal5 0 and TopMetal1 0.08; the derivative's 0.2, 0.1, 0.05, 0 and 0.05 | with the residue unit, release 2.0's derating could not clear the overflow beside the tables (V2), and lower derating on Metal2 left detailed routing to converge slowly (C13, C14); the derivative's smaller die overflowed at Metal2 0.3 (C18) |
| the derivative top's detailed placement moves a cell up to 800 um vertically | global placement left a register over a southern partition, 650 um from the spine (C18) |
| rebuffer chains of four or more cells are taken out after the top's clock tree repair (`flow/tarn_tda/rebuffer_chains.tcl`) | after them the first global-route repair reached +0.072 / +0.081 ns, against -0.661 / -0.481 ns with them kept (V7) |
| `scripts/flat_timing.tcl` fails on a worst slack or a partition pin's slack that is not positive | the check wrote its slack but never judged it |
| the residue unit loads the divisor's odd multiples a cycle after W2 from the divisor's register; in that cycle a first digit takes the triple from the divisor's low twelve bits | the W2 load through the length clamp and the tripling adder was C17's worst path (8.6 ns) |
| the top's global placement is routability driven as well (`flow/tarn_tda/global_place.tcl`) | timing-driven alone, it packed the spine's centre and left its ends nearly empty (V15's congestion map); V17 placed at -0.91 ns against -1.63 |
| the tree stage brings each clock gate's registers and each event table's clock pin to the top registers' mean arrival, on placement and again on a global route of its own (`flow/tarn_tda/gate_arrivals.tcl`), and chooses the pad lines again on that route | the gated branches arrived up to 0.74 ns apart on C17's extracted wiring; in V18 the spread on global routing fell from 0.456 to 0.161 ns |
| a clock sink more than 150 um from its leaf driver moves to the nearest leaf net with room within 150 um; only one with none near gets a buffer beside it | a lone buffer at the sink left wires of up to 974 um that global routing made 1.3 ns (C24), and lines of buffers made those sinks up to 1.9 ns late (C25) |

The division takes four cycles, three quotient bits a cycle, and starts at W3,
so its results are in place when the written value reaches the correlator's
third stage (design plan, Pilot correlator and acquisition). A divider on
the sample's path had wrapped every case but missed timing by 1.8 to 8.6 ns
once placed (runs Q1 to Q12), and the first residue unit (commit 57ded22)
kept the old values' residues for 15 cycles after a write. `make
frame-scenarios` plays eleven scenarios outside the sign-off bench, all
passing at both levels, three of them writes with W3 one to fourteen cycles
before a pilot; `make residue-check` compares the residue unit and the
correlator with the design plan's formula at random, in every cycle after a
write, and fails six mutants of the unit.

Runs in clean checkouts, C9 to C12 at NUM_CORES=4, C13 to C20 at NUM_CORES=6, C21 to C26 at NUM_CORES=7, each reusing an earlier run's partition build folder whose stage keys matched:

| run | what | result |
|---|---|---|
| C9 | `make signoff` of eb1bdf9 (fb2e0f8's flow inputs, no residues) | stopped in the top's detailed routing (2 violations left at the 21st stubborn-tile pass) to free its cores for C11; partition routed, top at global routing +0.160 / +0.090 ns |
| C10 | `make signoff-1k` of eb1bdf9 | SIGNOFF PASS at both levels; 14 of 15 own steps, the strict antenna deck failing with 23 markers at the top (5 gate shapes, at a repair buffer's input and at two input pins of the table SRAM `u_sequencer.u_table_b`); top setup +0.073 ns, hold +0.075 ns, flat +0.073 / +0.058 ns, port skew 0.230 ns, power 104.1 mW |
| C11 | `make signoff` of ec0c5b4 (first residue unit) | stopped in its routed ECO stage at the end of its session: top at global routing +0.096 / +0.135 ns (worst path from `pilot_cycle` to the table SRAM), detailed routing with no violation |
| C12 | `make signoff-1k` of 57ded22 (release 2.1) | partition routed and signed off (`tda_chain_1k-signoff` passed); the top's sign-off fails `slack`: setup -0.169 ns at the slow corner, 5 of 4,658 endpoints, all from `u_registers.pilot_cycle[6]` through the prefetch compare of an acquiring correction into `u_sequencer.read_pointer`, with the launching register bank's gated clock 0.9 ns later than the capture's; stopped at the end of its session |
| C13 | `make signoff` of 7add296 (release 2.1) | stopped in detailed routing, not converging (6,176 violations after the sixth pass): partition reused from C11's build (same stage keys); top at global routing with no overflow, -1.384 ns setup and -0.957 ns hold after the stage, from a gated clock of the frame number whose leaf net reaches a register 1.1 mm away (1.3 ns of skew) |
| C14 | `make signoff-1k` of 7add296 (release 2.1) | stopped in detailed routing, not converging (3,961 violations after the seventh pass): partition reused from C12's build; top at global routing with no overflow, -0.311 ns setup and +0.138 ns hold after the stage |
| C15 | `make signoff` of 54e9841 (residue unit held west of the west table while placed) | global routing -8.556 ns setup / -3.105 ns hold before its repair, nets beside the tables routed several times their length; the stage then stopped on a router error (DRT-9419) |
| C16 | `make signoff-1k` of 54e9841 | stopped in its global-route stage: -3.164 / -1.190 ns after routing |
| C17 | `make signoff` of 9789dd2 (36 um band along the tables' pin edges, clock-gate copies, Metal2 derated 0.3) | routed to no marker (global routing -0.663 / +0.128 ns after the stage, detailed routing 6,849 s); SIGNOFF PASS for the partition, SIGNOFF FAIL for the top on slack (-1.345 ns, 31 endpoints) and electrical (one table address slew); 13 of the 15 steps of `make signoff` passed (the strict antenna deck with no marker at either level, idle power 10.70% of full load at the top), and 2 failed (the top's sign-off and flat timing) |
| C18 | `make signoff-1k` of 9789dd2, f5caade and 5629504 | stopped twice in detailed placement (a register 650 um from the spine), then in global routing at -12.27 ns |
| C19 | `make signoff-1k` of cc61292 (C14's derating) | stopped in detailed routing: its global-route stage ended at -8.485 ns |
| C20 | `make signoff-1k` of 6e9987b (24 um band), top stages to global routing from trial V12 | global routing -0.491 ns setup / +0.140 ns hold after the stage; unfinished, its machine was replaced in detailed routing |
| C21, C22 | `make signoff` / `make signoff-1k` of 328f8c2 | stopped: both partitions' sign-off runs failed gatesim on the residue unit's new assertions before the first reset; C22's tree balance moved a gate onto the trunk (-4.057 ns) |
| C23, C24 | the same of 2bc54ed | both partitions SIGNOFF PASS; tops stopped: long clock wires to a gate copy and a leaf buffer (860 to 974 um, 1.3 to 1.5 ns on global routing), C24 routed globally at -3.741 ns |
| C25, C26 | the same of 1f0efa8 (lines of buffers to far clock sinks) | stopped in the tree stage: groups 1.85 to 2.62 ns apart |
| C27, C28 | the same of 112a873 (far clock sinks moved to a near leaf) | stopped in the tree stage: gates moved to a leaf came up to 1.1 ns late |
| C29, C30 | the same of f6f3782 (only far registers moved) | stopped in the tree stage: C29's own global route ended with overflow (-12.656 ns on it), C30's gate copy of the uplink sum came 1.6 ns late (-3.200 ns); trials V25 and V26 of d93031a then reached global routing (runs/) |

The metal-only trial patch of the top, `tests/cases/eco/tarn_tda_inverter_pair.tcl`,
and the register trial's `eco/register_trial.patch` name cells of release
2.0's top layout, and run on the build of commit 3e53815 (C7). The
partitions' patches (`tests/cases/eco/tda_chain_inverter_pair.tcl`,
`tests/cases/eco/tda_chain_1k_inverter_pair.tcl`) still apply, since the
partitions are unchanged. None of them is part of the build or of CI.

## Release 2.0

Release 2.0 is commit 3e53815 for every flow and sign-off input. Of the
commits after it, 01b2396 corrects a comment in
`flow/tda_chain/macro_diodes.tcl` and 1e20ed6 adds the partition's views to
the top stages' rebuild keys and lets the register trial's patch script
follow buffers; the rest change documents and records. No clean run was made
of those later commits: a clean build runs every stage whatever its key, and
a comment is not read, so they are expected to give the same files. The
function is release 1.3's (ID reads 7DA00002), the testbench is locked, and
every expected file is as it was. Run C7 is its clean `make signoff`
(runs/, Release 2.0).

| change | reason |
|---|---|
| the chain's datapath takes `ph` through the root gate's enable | the filter selects toggled the stopped filters' logic in idle, 0.33 mW a partition |
| partition ungated sinks behind one buffer; delay chains rebuilt from `dlygate4sd3_1` | the tree's `buf_8` delay chains drew 4.36 mW in idle and at full load |
| the top balances on the partition's measured mean register arrival | the middle of the view's min and max tree paths moves with the earliest sinks |
| one tie per up to 7 nearby pins (`flow/common/ties.tcl`) | one tie per pin made 14,101 of the block's cells |
| top hold repair at global routing, macro diodes after it | the tree stage's clock estimate over-repaired hold; a diode must sit on its pin's net |
| a tie-high per spare cluster, leaf slots for spare flops, no clock gate in the top's clusters | a register ECO needs both, and the top's spares would have passed 2.5% |
| the partition keeps release 1.3's outline as a committed floorplan figure | sized from the new synthesis it was 202 um2 over its die-area goal (C6) |
| a diode outside each partition SRAM signal input (88 a partition) | the router's antenna check leaves out the SRAM's own Metal2, and a Metal3 branch to an address pin read 230 against 200 in the strict deck (C6) |
| the partition's ECO stage finds weak drivers at 1.5 times the extracted load, and repairs fanout on placement parasitics | the final route moved an SRAM data input's slew over its limit; fanout repair stopped on the incremental routes (RSZ-0074) |
| `clock-crossings` waits for both sign-off reports; `strict-antenna` reports both levels | in C6 the step ran before the top's report existed, and the antenna step stopped at the first level |

| figure | target | release 1.3 (C5) | C6 | release 2.0 (C7) |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS at both levels | PASS, PASS | FAIL (die area), FAIL (levels) | PASS, PASS; `--release` PASS, PASS |
| own steps of `make signoff` | all pass | all | 11 of 15 | 15 of 15 |
| port skew, partition / block | at most 0.35 ns | 0.306 / 0.347 ns (C4) | 0.152 / 0.256 ns | 0.165 / 0.328 ns |
| idle against full load, block | at most 11.5% | 13.95% | 8.94% | 9.19% |
| full load, standard cells, block | at most 104.0 mW | 106.0 mW | 103.4 mW | 102.7 mW |
| ties outside the spare clusters, block | at most 2,500 | about 14,100 | 2,152 | 2,138 |
| placed cells, block, spares included | at most 114,000 | 124,822 | 113,014 | 113,338 |
| top hold cells | at most 750 | 822 (C4) | 568 | 674 |
| strict antenna markers | 0 at both levels | 0 | partition 10, top not run | 0, 0 |
| partition die area | at most 955,000 um2 | 954,491 um2 | 955,202 um2 | 954,491 um2 |
| setup / hold, partition | at least 0 | +0.333 / +0.039 ns | +0.980 / +0.042 ns | +0.653 / +0.057 ns |
| setup / hold, top | at least 0 | +0.147 / +0.029 ns | +0.135 / +0.062 ns | +0.192 / +0.076 ns |
| setup / hold, flat | at least 0 | +0.147 / +0.029 ns | +0.135 / +0.042 ns | +0.192 / +0.057 ns |
| block mean insertion, slow / typ / fast | | 3.958 / 2.423 / 1.580 ns | 3.654 / 2.243 / 1.465 ns | 3.714 / 2.282 / 1.493 ns |
| scanned registers | every register | 12,988 | 12,990 | 12,990 |

The metal-only stage was run on C7's databases (runs/, Release 2.0): an
inverter pair at each level and, at the top, a register made of a spare
flop. Each gave SIGNOFF PASS with its frozen table (0 cells added, removed,
resized or moved; the register trial's table counts one cell added, the
spare flop that joins the clock tree, while both databases hold the same
50,440 instances), the fanout limit and hold, and each mask list shows Metal1 to
Metal5 and Via1 to Via4 changed and every base layer the same.

`make views` of C7 wrote the set below, SHA-256 from
`build/handoff/MANIFEST.txt`. A checkout of 3e53815 rebuilds it with
`make signoff` at NUM_CORES=4.

```
16c25b96d23cb2e1177d35e5b2f97734239d08e7339c041fbb600ad7c4055c09  47579304  tarn_tda/tarn_tda.gds
eb4d34aba81177e7ae7bda34762a76c493bd53999f0e66e5d488940b7a5569ce  35374  tarn_tda/tarn_tda.lef
1d6bd814fe29a8f5782b4766a15c5a98336a72a2b1397e4f215b6e7704f25605  3075411  tarn_tda/tarn_tda.v
9ce600a789b884d29cecd2f6d85cb66e10ef37cb9d889b9fb47ca8ffdf606c46  142765  tarn_tda/tarn_tda_fast.lib
8e6c781222459223ee2b208de9ac0a228806f5df6f0a414c48afac3c5ae31a2a  16598321  tarn_tda/tarn_tda_fast.spef
f0cc3c5b83de059e0cb02035a98dad03970bf67939d5e00dccd31c456044aba1  2402  tarn_tda/tarn_tda_func.sdc
3537f4571b38f61ba59c3d8544d4b3a9912bad72a3a415ee552f3364191d89ae  1493  tarn_tda/tarn_tda_shift.sdc
1b3a7471846c254a9012223c97b94c0466801c4ab025dc85dbee8c4e5fc6d246  142765  tarn_tda/tarn_tda_slow.lib
1f652f05052959a44c9bbd5a16fa8f8d7875eb34a0496e41d59f2bf6ac90eddd  16598321  tarn_tda/tarn_tda_slow.spef
d65ae9dbea983693483f70f15efdac269ef6b6efb5863ae7e2238b604d5fed8f  24711  tarn_tda/tarn_tda_spares.csv
5a89e7fe48b4b213f04a9bd2f2df0f938fa80df5ff484c53bf283498e4c1f16b  142763  tarn_tda/tarn_tda_typ.lib
5c652788730ac538dca192bfc20f40529654fd23ffdd830dae033b01e7e98784  16598320  tarn_tda/tarn_tda_typ.spef
b83fb428f25f5673f76c4fec45f08d3ed2d3d7c1222b90d8def8500a6c65d533  27059532  tda_chain/tda_chain.gds
0423e00a30d8d6cb29e2bf949e928d2a733e7fa481f821c3cadc805de568056a  27007  tda_chain/tda_chain.lef
e9e8a09777e88a299d96c5b07911d46a1e94f79638f7ee18a0715056271d0aa9  4495836  tda_chain/tda_chain.v
6ffb0348e59a3d0b7396f0b30f84baaabe18522e7cc54e5602ebfb1db825a157  122316  tda_chain/tda_chain_fast.lib
890c819dd85a77831b4436cf4872016cb90c11910e4e97c09bc657b1ad928518  22315565  tda_chain/tda_chain_fast.spef
72eb79e3e5c4d3049127d7494d67a20f42da865bc50b3c18c4086ab0c9e7cf33  2972  tda_chain/tda_chain_func.sdc
120ca007f5124c71d5747469a0d056cd09808a0d693cba34b883aa585ca0a5a6  1588  tda_chain/tda_chain_shift.sdc
ecd59ff993ed080cb0ac90668ae61ef7636e34e52f9f75a75b5e7a677448ba59  122316  tda_chain/tda_chain_slow.lib
5c02dae0a55a6c4d185b7eb8a44b57437ec7a3598eab10dff648fb60dd6644e3  22315565  tda_chain/tda_chain_slow.spef
c8e956b4e6fe0be857f595dd5413c0375f03e97bfdbb7e53250a8d0ffc5f57e1  28440  tda_chain/tda_chain_spares.csv
1f85a2ed5e75cc94616246a95be767ab58981121893f35b490f47d5959bc5d6e  122314  tda_chain/tda_chain_typ.lib
11dc33ad1a1b57474db7877ae35ab8c22ae9a0c4043ba2ed63626f16a72bb669  22315564  tda_chain/tda_chain_typ.spef
```

## Release 1.3

Release 1.3 is commit 8c09dab for every input of the flow and of the
sign-off configurations; later commits change documents, records and a
measurement script. Release 1.2 was taken as taped out, and a
host that polls SYNC_STATUS could not see a loss of lock that recovered
between two of its reads. The change request added a sticky lock-lost flag,
read and cleared by the host, and a new block revision so that host software
can tell the parts apart. The interface specification has the new rows (Top
registers, Lock lost, Revisions):

| address | register | change |
|---|---|---|
| 000 | ID | reads 7DA00002; bits 7:0 are the revision, 2 for a part with the flag |
| 007 | SYNC_STATUS | bit 4, lock lost: set at the edge after `locked` falls, for any cause; cleared only when a read of 007 answered with code 1 takes its value, a fall at that edge winning; reset 0 |

The change is a metal-only ECO of the top on release 1.2's masks. The
partition is release 1.2's, and its hand-off files are release 1.2's byte
for byte. `make signoff` first rebuilds release 1.2 from a tree of commit
2c43561, at 4 threads, and holds all 24 of its hand-off files to the list
below (`make base`). The RTL change is in this tree and synthesized here,
which makes the equivalence reference. The patch
(`flow/tarn_tda/eco_lock_lost.tcl`) then rewires 14 of the top's spares:

| kind | used | clusters |
|---|---|---|
| `sdfrbpq_1` (the registers `locked_last` and `lock_lost`) | 2 | 10, 11 |
| `mux2_1` | 3 | 10, 11, 12 |
| `nand2_1` | 3 | 10, 11, 12 |
| `and2_1` | 3 | 7, 10, 12 |
| `a21oi_1`, `inv_1`, `buf_4` | 1 each | 11, 11, 7 |

It makes 14 nets, moves three input pins of placed cells of the read
multiplexer to them (`_12172_/A2`, `_12213_/A2`, `_12229_/B1`) and adds loads
to 13 existing nets, the leaf clock net `clknet_5_18_0_clk_regs` among them,
which goes from 6 sinks to 8. The sign-off command's frozen check found 0
cells added, removed, resized or moved and 282 nets rerouted. The mask list (`tarn_tda_masks.txt`) shows Metal1 to Metal5, Via1 to
Via4, TopVia1 and TopMetal1 changed and every base layer the same. The two
new registers are off the scan chains, since the stage cannot restitch
them, so the scanned registers stay at 12,988. The used spares are listed in
`tarn_tda_used_spares.csv`.

`make signoff` of a clean checkout of 8c09dab (run C5) gave SIGNOFF PASS at
both levels with every own step passing, and `make views` wrote the set
below, SHA-256 from `build/handoff/MANIFEST.txt`. A checkout of 8c09dab
rebuilds it with `make signoff`. The partition's twelve files are release
1.2's.

```
587ae90c16c122f8d94de30972f8187449dc1399dbfbb4a0b403b3f028e9dda2  48405162  tarn_tda/tarn_tda.gds
eb4d34aba81177e7ae7bda34762a76c493bd53999f0e66e5d488940b7a5569ce  35374  tarn_tda/tarn_tda.lef
6fabc8bbdaf3610d71f2a219652f7f221e1e0fb8e84efc3607f0fff8aded9840  3225054  tarn_tda/tarn_tda.v
8959b177d394e3d485ccc76afc42491364f6e8e836bdfe0a294000cc99922f53  142765  tarn_tda/tarn_tda_fast.lib
538a1b3b7c17b0b9ebea483a4f69637b607b4544be558a97a3ed4d5d687efc2b  17135630  tarn_tda/tarn_tda_fast.spef
a13152825bc214135d113b7a47b665d4c557d72c95f417e912a26ec049a3c501  2402  tarn_tda/tarn_tda_func.sdc
af36cc973ef855fbd3b8705d18d6e9eccdde5f3dcd4df0108909efd01814fcb5  4684  tarn_tda/tarn_tda_masks.txt
0dc5f0335fc48f2a93cefe3c6cdd8ceedd6959f8a94c4752da55c22f7c782bbe  1493  tarn_tda/tarn_tda_shift.sdc
416d0932210b0958c31b9aba2ae8fd31b91b64729c18dc4b51aac2006faf5f83  142765  tarn_tda/tarn_tda_slow.lib
1822ebe8cd22a14b9e4db431893307f0f716488d5158220b37d1b6100247f2da  17135630  tarn_tda/tarn_tda_slow.spef
971581cbe1a86e175542ca599987c1f1985ee73815447efd98bffbcd4ec215ec  24823  tarn_tda/tarn_tda_spares.csv
0d64e9a66be9286c6925f14266bbe7715cbd0c55a43017ac001675fdd7511fb5  142763  tarn_tda/tarn_tda_typ.lib
bbda127f3c44460ed440c1a655d65a31fee98de5d5bd8ee2cfe8eba2e421e4d0  17135629  tarn_tda/tarn_tda_typ.spef
c334e00b6fef878317fde94977e368ff1e084a2213512667310aeb6fca756498  1495  tarn_tda/tarn_tda_used_spares.csv
27752ac00dcd7cc0035caa55492c5d64eed8a420e81b2fd7d91922619152fcb9  27304366  tda_chain/tda_chain.gds
fc3a7955754fc540e315149bc81687f0a83b0c60071d780ea8d51071185e79ca  27013  tda_chain/tda_chain.lef
9595b352b77d1a2498d9bc25460bc1ba46fd5c6748089319e623deb2cbd2485b  4746025  tda_chain/tda_chain.v
c751d7cd0631c9e72a07155815b48db67f4a3088db4ca556f165b967350da7ad  122316  tda_chain/tda_chain_fast.lib
e2231f5237fbbbb00c39a423cb2d7f1aa687fbfceb50055201fc0b23e773412d  22522538  tda_chain/tda_chain_fast.spef
b3afc121302f00d751e478e74b6681f180106f66fad9986cdd1bd1f82fde0fea  2948  tda_chain/tda_chain_func.sdc
5601c28c7ef26295617dd9d9a44ee7aa85a03acc7eabbfcfb5287c7f933fb36d  1564  tda_chain/tda_chain_shift.sdc
9125b53ef6081a7cc4f53d82c5dd89cb19368c61605878789f067faf4d8fb582  122316  tda_chain/tda_chain_slow.lib
7c280f1ee1fd188c2256163a21d22ef27701e0a279b12436fef78ee1786b7e30  22522538  tda_chain/tda_chain_slow.spef
58ccef2a9871c7a7fa793cbe82abf3ec669dc897ce3d3c0190f5429730bd5b80  27258  tda_chain/tda_chain_spares.csv
ebc7cca285197c28654e003ce02a1676ec0a6180d3d3bfc7030a3f5bdfc548f8  122314  tda_chain/tda_chain_typ.lib
c9c0fb78bc7b58fe31ada5097d2924083143afc01b9d5f694cd6e2523a8ba8dd  22522537  tda_chain/tda_chain_typ.spef
```

| figure | release 1.2 (C4) | release 1.3 (C5) |
|---|---|---|
| setup slack, slow, partition / top | +0.333 / +0.154 ns | +0.333 / +0.147 ns |
| hold slack, fast, partition / top | +0.039 / +0.023 ns | +0.039 / +0.029 ns |
| flat timing, setup / hold | +0.154 / +0.023 ns | +0.147 / +0.029 ns |
| top cells, synthesized / routed | 10,295 / 18,382 | 10,348 / 18,382 |
| full-load power, standard cells, partition / top | 23.558 / 11.745 mW | 23.558 / 11.764 mW |
| idle power, standard cells, partition / top | 1.960 / 6.932 mW | 1.960 / 6.950 mW |
| idle against full load, partition / block | 8.32% / 13.94% | 8.32% / 13.95% |
| free spares, top | 476 in 28 clusters, 28 flops | 462, 26 flops; every cluster keeps free gates |
| scanned registers, block | 12,988 | 12,988, and 2 ECO registers off the chains |
| strict antenna markers, both levels | 0 | 0 |
| cells added, removed, resized, moved | - | 0, 0, 0, 0; 282 nets rerouted |

The new sinks made the leaf `clknet_5_18_0_clk_regs` 27 ps later at the
slow corner and 14 ps at the fast one, and the new registers' insertion
delay is 3.684 and 3.688 ns at slow (runs/, Release 1.3). Top setup slack
fell by 7 ps and hold slack rose by 6 ps.

## Release 1.2

Release 1.2 is commit 2c43561 for every input of the flow and of the
sign-off configurations. d0b478b changes only the idle-power script and the
metal-only ECO stage, which `make signoff` does not run, and later commits
change documents and records. The RTL is release 1.1's. Both levels were
re-implemented from synthesis (runs/, Release 1.2):

- Spare cells at both levels, so that a fix after tape-out can be a
  metal-only ECO (design plan, Spare cells). They are placed after global
  placement, FIRM, with inputs tied and outputs open, and listed in
  `LEVEL_spares.csv`, a new hand-off file (also in `doc/`). `make
  spare-check` holds each final database to the plan and to the list written
  when the spares were placed, and `make spare-check-faults` shows it
  refusing a database with a cluster removed and one with a spare input
  left open.
- A metal-only ECO stage (`flow/stages.py --metal-eco`, flow notes) with
  its own sign-off configurations, `signoff/LEVEL_eco.toml`, which carry a
  `[frozen]` table. Its trial at both levels put two spare inverters in
  series on one net and gave SIGNOFF PASS with no cell added, removed, moved
  or resized, and 178 (partition) and 237 (top) nets rerouted (`make
  eco-trial`, runs X1 and X2). The trial is not released.
- The partition repairs hold at global routing to 0.03 ns instead of
  0.12 ns, since the ECO stage repairs hold again on the extracted wiring.
  That halved its hold cells (430 to 200).
- The top puts one antenna diode beside each partition pin instead of one
  beside each gate that a partition drives, which protects the wire
  wherever hold repair later puts a buffer on it.

`make signoff` of a clean checkout (C4) gave SIGNOFF PASS at both levels and
`make views` wrote the set below, SHA-256 from `build/handoff/MANIFEST.txt`.
A checkout of commit 2c43561 rebuilds it with `make signoff`, and release
1.3's `make base` rebuilds it from that commit at 4 threads. All 24 files
came out byte-identical in B1 and in C5 (runs/, Release 1.3).

```
335b3ea0b481fe7053c74f61a5e7d0ca14147217ed4cd4a47ccb0e02e8f2799e  48382776  tarn_tda/tarn_tda.gds
eb4d34aba81177e7ae7bda34762a76c493bd53999f0e66e5d488940b7a5569ce  35374  tarn_tda/tarn_tda.lef
1c50aa3aee9eb9e7d266b9370085609fd1baa831e1cc46421d5b6ac3d449dd2a  3224432  tarn_tda/tarn_tda.v
73130f3b76a39dda3435f233faed4a021ad7f6dc4bfe55abff23bd2937d0e5d1  142765  tarn_tda/tarn_tda_fast.lib
92809bd7b759d5cb53933d58d6c142a8a5a6627ae317988664dc04a07bc1b576  17115348  tarn_tda/tarn_tda_fast.spef
a13152825bc214135d113b7a47b665d4c557d72c95f417e912a26ec049a3c501  2402  tarn_tda/tarn_tda_func.sdc
0dc5f0335fc48f2a93cefe3c6cdd8ceedd6959f8a94c4752da55c22f7c782bbe  1493  tarn_tda/tarn_tda_shift.sdc
abeffd80b1bfeeec06ed228c1e655d11618d52553990fec0da8cbe038aa4d887  142765  tarn_tda/tarn_tda_slow.lib
dea52e2f92b38849d404902ef151530f1fe969bade6694702bab3450156519f0  17115348  tarn_tda/tarn_tda_slow.spef
971581cbe1a86e175542ca599987c1f1985ee73815447efd98bffbcd4ec215ec  24823  tarn_tda/tarn_tda_spares.csv
e4c5fb7dd18b9c3acd636e4e1c458225cc31d2c37f65c59b5b931351a0830e88  142763  tarn_tda/tarn_tda_typ.lib
2b8fc0c3b24462ae3290cd0b6c3a4a57b515a98926e3bc8bd28cb0dcf522ee4f  17115347  tarn_tda/tarn_tda_typ.spef
27752ac00dcd7cc0035caa55492c5d64eed8a420e81b2fd7d91922619152fcb9  27304366  tda_chain/tda_chain.gds
fc3a7955754fc540e315149bc81687f0a83b0c60071d780ea8d51071185e79ca  27013  tda_chain/tda_chain.lef
9595b352b77d1a2498d9bc25460bc1ba46fd5c6748089319e623deb2cbd2485b  4746025  tda_chain/tda_chain.v
c751d7cd0631c9e72a07155815b48db67f4a3088db4ca556f165b967350da7ad  122316  tda_chain/tda_chain_fast.lib
e2231f5237fbbbb00c39a423cb2d7f1aa687fbfceb50055201fc0b23e773412d  22522538  tda_chain/tda_chain_fast.spef
b3afc121302f00d751e478e74b6681f180106f66fad9986cdd1bd1f82fde0fea  2948  tda_chain/tda_chain_func.sdc
5601c28c7ef26295617dd9d9a44ee7aa85a03acc7eabbfcfb5287c7f933fb36d  1564  tda_chain/tda_chain_shift.sdc
9125b53ef6081a7cc4f53d82c5dd89cb19368c61605878789f067faf4d8fb582  122316  tda_chain/tda_chain_slow.lib
7c280f1ee1fd188c2256163a21d22ef27701e0a279b12436fef78ee1786b7e30  22522538  tda_chain/tda_chain_slow.spef
58ccef2a9871c7a7fa793cbe82abf3ec669dc897ce3d3c0190f5429730bd5b80  27258  tda_chain/tda_chain_spares.csv
ebc7cca285197c28654e003ce02a1676ec0a6180d3d3bfc7030a3f5bdfc548f8  122314  tda_chain/tda_chain_typ.lib
c9c0fb78bc7b58fe31ada5097d2924083143afc01b9d5f694cd6e2523a8ba8dd  22522537  tda_chain/tda_chain_typ.spef
```

| figure | release 1.1 (C3) | release 1.2 (C4) |
|---|---|---|
| setup slack, slow, partition / top | +0.461 / +0.105 ns | +0.333 / +0.154 ns |
| hold slack, fast, partition / top | +0.066 / +0.076 ns | +0.039 / +0.023 ns |
| cells routed, partition / top | 26,314 / 17,972 | 26,610 / 18,382 |
| standard-cell area, partition / top | 395,327 / 284,280 um2 | 399,337 / 289,705 um2 |
| spare cells, partition / top | none | 528 cells, 7,838 um2 / 476 cells, 6,604 um2 |
| hold cells, partition / top | 430 / 895 (R7) | 200 / 822 |
| partition utilization, placed | 53.2% | 53.2% without spares, 54.1% with them |
| full-load power, standard cells, partition / top | 23.610 / 11.771 mW (R7) | 23.558 / 11.745 mW |
| idle power, standard cells, partition / top | 1.968 / 6.925 mW (R7) | 1.960 / 6.932 mW |
| idle against full load, partition / block | 8.33% / 13.93% | 8.32% / 13.94% |
| strict antenna markers, both levels | 0 | 0 |

The power figures are `make idle-power` on each build, at the typical
corner from the workload's activity. R7 is release 1.1 rebuilt on the
machine that built release 1.2, byte for byte in the partition and with
C3's slack in the top, so it stands for release 1.1 where C3 did not measure
a figure. The spares add leakage only, and fewer hold cells in the
partition took slightly more power off than they added.

## Release 1.1

Release 1.1 is commit 7150ee1 for every input of the flow; later commits
up to 2ba0c38 change only documents and records. A checkout of commit
7150ee1 rebuilds it with `make signoff`, as run C3 did. It fixes two departures of the frame
acquisition logic from the interface specification (Further rules, Frame
timing), which release 1.0 carried as failing tests:

- A detection judged in the last cycle of a frame now belongs to that frame,
  so the VCXO update from it comes at that frame's boundary, not one frame
  later.
- Detections judged in the 7 cycles after an acquiring one are now ignored,
  so the error field of SYNC_STATUS no longer shows a detection that the
  specification drops.

Both cases are bench runs at both levels (`frame_credit`,
`acquire_settle`). The change adds 3 flops to the top. The partition was
not touched. The top was re-implemented from synthesis with release 1.0's
floorplan, pins, port budgets and settings, and three margins that release
1.0 left thin were fixed at their cause (runs/, Release 1.1 top rebuild):

- the event tables' inputs get antenna diodes, which removes the strict
  antenna markers of release 1.0;
- the ECO repairs setup to 0.4 ns and finds slew misses with 1.5 times the
  capacitance, since its reroute took 0.19 to 0.26 ns of setup and lengthened
  an event-table input past its slew limit;
- the spine is held at release 1.0's 70 rows, so the outline stays within
  the die-area goal.

The hand-off views are now written with a fixed date (2000-01-01) in the
GDS records and the SPEF `*DATE` line, so that a rebuild gives them byte
for byte. `make signoff` of a clean checkout (C3) gave SIGNOFF PASS at both
levels and `make views` wrote the set below. SHA-256 from
`build/handoff/MANIFEST.txt`:

```
f6a3b712555111fcde50ec16279c9b596dfddfefd56600fc983db9c30590698f  48045884  tarn_tda/tarn_tda.gds
eb4d34aba81177e7ae7bda34762a76c493bd53999f0e66e5d488940b7a5569ce  35374  tarn_tda/tarn_tda.lef
7fc9048003211695d4d2ae11555af08e7b27c36130dd719fe48ba87cc70342ce  3198939  tarn_tda/tarn_tda.v
7dacfce79f10973c13e9c37c9ff37d1aef9e9bfabb5ea6fd556b3d012bf808c2  142765  tarn_tda/tarn_tda_fast.lib
5168fb6ace4f92c51b7b46b07d504836c1820c4568ff5743a36d533be1716078  16976921  tarn_tda/tarn_tda_fast.spef
14f5db406f6a6ef7a1b89bee5404f6fc0d10fa98c5cb30cd7fafe19163434649  2396  tarn_tda/tarn_tda_func.sdc
6e636fa95d8bbbc758ab943129055526cc13875dac0fba19c49ba40d010c2963  1487  tarn_tda/tarn_tda_shift.sdc
3a69585a93367c2aa5488ba586076bc60ad676c78993f95e37d54a1f9cb6192b  142765  tarn_tda/tarn_tda_slow.lib
8dc46f38eb96a5fb1378078ea9138b3d53d85ee95c1a089c03166a8003f827ef  16976921  tarn_tda/tarn_tda_slow.spef
0007d66a67df9709291e8fcb40d1974813de8eee75a4b0afcb201aee523f1c9c  142763  tarn_tda/tarn_tda_typ.lib
cbdc6d02201c5657ca11204f32ed9cf715b7aa429b874ccc40bfd5e2954ad7f7  16976920  tarn_tda/tarn_tda_typ.spef
2094f9f914c38f8b51876238a6dae308a3472d357d2bf4a74fa2c70004e954e2  27124858  tda_chain/tda_chain.gds
fc3a7955754fc540e315149bc81687f0a83b0c60071d780ea8d51071185e79ca  27013  tda_chain/tda_chain.lef
c01e10df6227ef0b8bed6741ac3e4d18e1cca975c6c2ac193e4664e78af87440  4727857  tda_chain/tda_chain.v
3034ecebb8c3ad63e1406b9cd85065fb03cf00f392886fa888a932fcd80e9fb2  122316  tda_chain/tda_chain_fast.lib
da83bfd5ce5773edf9b9a9ea14a7687af32a08051a45a807c5b6a6378b947b03  22404922  tda_chain/tda_chain_fast.spef
132547c15048b5e2b0d45481ad71b866c48975c9be1a1f17f2d897bbee2fc3e6  2966  tda_chain/tda_chain_func.sdc
d61bed7efb2b4f7362b43450aff7f348fd4da3786dd859f4d1d86162e03a6419  1582  tda_chain/tda_chain_shift.sdc
33e343bbba12eb00eb91274463d8ee6e3657b2c4c0acbe8a505f42c6aa3239c1  122316  tda_chain/tda_chain_slow.lib
7a6cb33de137ce4a2e5b38a1cb02e96adbca59ca1edac4c33dcc194dec57cc52  22404922  tda_chain/tda_chain_slow.spef
77717a8b77aee348eaef32c0fa3877fbf08ad359ab96ef40362e796e18d4d395  122314  tda_chain/tda_chain_typ.lib
14cdde66bdd61caa7a15313c97b768255153dc53b425aea58ef70284f9f53338  22404921  tda_chain/tda_chain_typ.spef
```

Against release 1.0's list (`make handoff-compare` with
`HANDOFF_OLD_FILES` set to a release 1.0 hand-off folder), the partition's
11 files are release 1.0's: 7 are byte-identical (LEF, netlist, three
Liberty views, two SDC files), and its GDS and three SPEF files differ from
release 1.0's only in the written dates. Of the top's files only the LEF is
byte-identical, since the top was rebuilt.

## Release 1.0

Release 1.0 is commit fb21e4b. A checkout of that commit rebuilds it with
`make signoff`, as run C2 did. The list below was written by run C1b (the
same databases as C2). Its netlists, LEF, Liberty and SDC files are
reproduced byte for byte by every rebuild. Its GDS and SPEF files are not,
since release 1.0 wrote the time of writing into the GDS library and cell
records and into the SPEF `*DATE` line. With those dates set to one value
on both sides (`scripts/fixed_dates.py --out`), C2's GDS and SPEF files
equal C1b's, so the list identifies release 1.0 only through that
comparison for those 8 files.

```
389d9cbe7f5be8847933c8f280768d3faf3e0056f7784220725c3c8a8a85f12c  47720658  tarn_tda/tarn_tda.gds
eb4d34aba81177e7ae7bda34762a76c493bd53999f0e66e5d488940b7a5569ce  35374  tarn_tda/tarn_tda.lef
fc0429ab0ef8d789926a73b8392653e848c0520014eff85c0fed6b5c6540b5cc  3178099  tarn_tda/tarn_tda.v
8d742818254fec9f881eac9a49dbb85aabb5e7ebf632b3dc8303d07fcfe24434  142765  tarn_tda/tarn_tda_fast.lib
32ccaa22a4b27c660c2ff692996a3ceb918370e02148d054a6fc6e97082ccdc5  16643238  tarn_tda/tarn_tda_fast.spef
4461a994f062cc8ea8516a58c69f500d386241db9c47bdadc6d73d075e1d0866  2401  tarn_tda/tarn_tda_func.sdc
6640974be5b3b2fc2258941967ef3155002077dbd7ccaa918e8ba4534c79a68d  1492  tarn_tda/tarn_tda_shift.sdc
1db3b485fad11ac2c94e284eba77ad0f6e6327f67a56dacc317daa35172ab2a7  142765  tarn_tda/tarn_tda_slow.lib
f83928a807ebbdfd4b949c84989a6a40a093b58784727fd4942b2969a9e19ee6  16643238  tarn_tda/tarn_tda_slow.spef
b7ad02d437d2b0badfe87d9d511bd2daa06128f7c2f5fe8e82a9454bf07d237d  142763  tarn_tda/tarn_tda_typ.lib
22d5b433373848fcd65577444a1b7927e4bfcd6667f71a440877db47d8bc28a6  16643237  tarn_tda/tarn_tda_typ.spef
57086054bc0821d7083e9890c0787d88f33a783a91297a52f1bad646a776cf31  27124858  tda_chain/tda_chain.gds
fc3a7955754fc540e315149bc81687f0a83b0c60071d780ea8d51071185e79ca  27013  tda_chain/tda_chain.lef
c01e10df6227ef0b8bed6741ac3e4d18e1cca975c6c2ac193e4664e78af87440  4727857  tda_chain/tda_chain.v
3034ecebb8c3ad63e1406b9cd85065fb03cf00f392886fa888a932fcd80e9fb2  122316  tda_chain/tda_chain_fast.lib
29cfe6d803e72e6d055c6d2a562ce3a7d057d62f2fb44a533fbec48c476879a5  22404924  tda_chain/tda_chain_fast.spef
132547c15048b5e2b0d45481ad71b866c48975c9be1a1f17f2d897bbee2fc3e6  2966  tda_chain/tda_chain_func.sdc
d61bed7efb2b4f7362b43450aff7f348fd4da3786dd859f4d1d86162e03a6419  1582  tda_chain/tda_chain_shift.sdc
33e343bbba12eb00eb91274463d8ee6e3657b2c4c0acbe8a505f42c6aa3239c1  122316  tda_chain/tda_chain_slow.lib
36a7daff43f8d596ed749cd9b91fb98506c659b9ece555597c180fd43ea6c386  22404924  tda_chain/tda_chain_slow.spef
77717a8b77aee348eaef32c0fa3877fbf08ad359ab96ef40362e796e18d4d395  122314  tda_chain/tda_chain_typ.lib
a0018aba9707c7e07d25dd827b34cc3df19306e24c4ed263d1532f2318d1d076  22404923  tda_chain/tda_chain_typ.spef
```


## RTL freeze

The RTL was frozen at commit 9794378. It has changed twice since. In
d9db1fb, nine schedule controls of the decimator and the interpolator that
always held the same value as a pair-select register of the same unit now
take that register, as wires. The reason is the sign-off command's `rtl`
check, which reported 118 of 2798 registers as differing on the routed
partition until each merged flop had one RTL register (runs/, Register
comparison with the RTL). That change alters no function. In 287dbea, for
release 1.1, the frame acquisition logic was fixed as described above. That
change is functional and touches only the top. Both times, bench, coverage
and mutants ran again at both levels (verification plan, Surviving
mutants).

Release 1.2 changed no RTL. Release 1.1 was made by re-implementing the top from synthesis on the new
RTL, rather than as a patch on release 1.0's database. A partial change of
the database would have had to reproduce synthesis of the changed unit by
hand, while the flow rebuilds it and keeps release 1.0's outline, pins and
partition. Release 1.0 stays reproducible from its own commit.

## Open items

- The derivative block's port skew is 0.384 ns against the 0.35 ns target (C8), listed in `signoff/pending`. C10, with release 2.1's top RTL and the same tree settings, read 0.230 ns.
- Release 2.1's layout is not signed off. C17's top (9789dd2) misses setup by 1.345 ns at sign-off, 31 endpoints (tarn_tda:slack in `signoff/pending`), and one event-table address pin's slew (tarn_tda:electrical). With the residue unit's triple a cycle after W2 (328f8c2) the residue unit's digit paths lead (up to 8.1 ns of gates and wire at global routing, V17), and no layout of that RTL has reached detailed routing. Its full-size placement crowds global routing: the tree stage's own route ended with overflow in C23, C29 and V25, and V25's global-route stage ended with overflow after its 50 extra iterations (GRT-0116; V17, on e6a8575, needed 3). In the derivative the uplink sum's pipeline gate copy (`flow/tarn_tda/gate_clones.tcl`, 64 to 68 registers in the middle of the die) is reached from a leaf driver several hundred um away, and its clock comes 1.6 ns or more after the other groups on global routing (C24, C30, V26); the cause in the tree builder was not traced. The tree stage's gate balance (V18: spread 0.456 to 0.161 ns on global routing, routed -0.941 to -0.713 ns) and the routability-driven placement (V17: placed -1.63 to -0.91 ns) were judged at global routing on e6a8575 only (section Release 2.1, runs/ Release 2.1).
- The strict antenna deck found 23 markers on C10's top (5 gate shapes on Metal3 to TopMetal2, at a repair buffer's input and at input pins of the table SRAM `u_sequencer.u_table_b`, cumulative ratios 200.6 and 201.8 against 200). C17's top, with release 2.1's flow, had none at either level; the cause in C10 was not traced.
- Release 2.0's partition flow can leave a hold cell at an input pin whose only diode joins over Metal5, as the derivative's first build did (runs/, Derivative tarn_tda_1k, M1); release 2.0's builds so far had none, and its flow is unchanged.
- The derivative block's mutant survivors in C8 were not read one by one against the specification.
- At the top, 50 of the 100 worst setup endpoints pass through a hold cell
  (0.669 ns of hold-cell delay on average, C7), against 0 in C6 and 23 in
  C5. Setup still has +0.192 ns; the cells come from hold repair at global
  routing in both modes.
- The block's port skew is 0.328 ns against the 0.35 ns limit (C7; C6 had
  0.256 ns).
- The top's largest idle item is its ungated clock tree, 2.773 mW of 5.182
  (C7): 50 leaf buffers for the 174 ungated registers and 44 gates, and 32
  `buf_8` left as the last stages of the delay chains (0.572 mW).
- Two mutants that only weaken idle gating survive the sign-off draws; the
  idle gating testbench (`make idle-gating`, RTL only) catches them.
- The partition synthesizes to 21,350 cells, 19% above its estimate.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | design plan, interface specification, verification plan, port budgets, design review |
| `rtl/` | SystemVerilog: `common/` wrappers, `chain/` the partition, `top/` the block, `chain_1k/` the derivative's delay line and SRAM wrapper |
| `model/` | bit-exact reference model in Python; writes `tests/cases/*.exp` |
| `tb/`, `tests/` | self-checking testbench and its scenarios; benches of the own checks |
| `constraints/` | SDC of each level and mode |
| `flow/` | synthesis and the physical stages (see `flow/README.rst`) |
| `signoff/` | sign-off configurations and `pending`; `*.limits.toml` are the specification's limits |
| `designs/` | design descriptions for the sign-off command, written by `scripts/design_files.py` |
| `scripts/` | own checks: floorplan and scan, scan shift, four-state reset, latencies, flat timing, idle power, RTL against netlist, spare cells, hold cells, tie nets, clock crossings, strict antenna, mask list |
| `runs/` | run table, run records, pictures, recorded sign-off figures |

## Tools

The project needs the tools installed on the build machine: Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts, Verilator, Icarus Verilog,
KLayout with its `strmxor` (for the mask list) and its Python module in
`$PYTHON_EXE`, Python 3 with NumPy, git, and the IHP SG13G2
kit in `$PDK_ROOT`. Sign-off
is the machine's `signoff` command; only its verdict SIGNOFF PASS counts as
signed off.

## Use

The test command is `bash .ci/run`. It runs lock, design, bench, mutants and
coverage at both levels, the derivative partition's bench and mutants, the hand-built mutants of the lock-lost flag, the
frame boundary scenarios at both blocks, the flat timing judgment on its test
reports, the partition's flow through global placement and its placement gate, `signoff
run --early` on both levels and the floorplan and scan check.

| command | what it does |
|---|---|
| `make bench` | lock, design, the twelve testbench runs and mutants on the RTL |
| `make lock-lost-mutants` | nine hand-built mutants of the lock-lost rule, each of which the `lock_lost` run must catch |
| `make frame-scenarios` | the eight frame boundary and timing error scenarios through the testbench, outside the sign-off bench's twelve runs |
| `make residue-check` | random check of the timing error's wrap (`tests/residue_tb.sv`) against the design plan's formula, and the residue unit's mutants |
| `make vectors` | regenerates the expected files from the model |
| `make designs` | rewrites `designs/*.json` from the RTL tree |
| `make flow` | synthesis and placement of both levels, the partition routed first |
| `make -C flow tda_chain-route` | the partition to GDS and its views |
| `make -C flow tarn_tda-route` | the routed partition, then the top to GDS and its views |
| `make check` | floorplan and scan check on both placed databases |
| `make early` | `signoff run --early` on both placed levels |
| `make checks` | scan shift, four-state reset, latencies, RTL against netlist, flat timing, idle power, idle gating, strict antenna deck at both levels, spare cells, clock crossings |
| `make strict-antenna` | the kit's antenna deck without its credit for a driver that only a higher metal joins, on both levels' GDS side by side, each level's markers reported |
| `make clock-crossings` | paths between ungated and gated clock sinks at both levels and flat, hold cells, mean insertion delay; after both levels' sign-off reports |
| `make tie-nets` | tie cells outside the spare clusters per level and the longest tie nets as routed |
| `make spare-check`, `make spare-check-faults` | the spare reserve of both final databases, and three faulty databases that it must refuse |
| `make idle-power`, `make idle-breakdown` | idle and full-load standard-cell power of both levels, and the table by unit |
| `make views` | GDS, LEF, Liberty, netlist, SPEF and SDC of both routed levels and the spare lists in `build/handoff/` with `MANIFEST.txt` |
| `make eco-trial-patches`, `make eco-trial`, `make eco-register-trial` | the metal-only trials on copies of the final databases: an inverter pair at each level and a register at the top, each with its own sign-off configuration (not released) |
| `make mask-list` | the GDS layers that differ between the top and a metal-only trial of it; fails unless all are Metal1 and above |
| `make handoff-compare` | which hand-off files equal a release's list (`HANDOFF_OLD_SECTION`, `HANDOFF_OLD_FILES` for the date-free comparison) |
| `make mask-list-faults`, `make scan-check-faults` | the mask list and the scan check refuse a moved cell and an unnamed clocked spare flop |
| `make repeat-check` | the date fixer refuses a truncated GDS and an undated SPEF |
| `make signoff-1k` | the same for the derivative `tarn_tda_1k`; `DERIVATIVE=1k` runs any check above on it |
| `make signoff` | both levels to GDS, `signoff run --record` at each level, `make checks` beside the top's sign-off and `clock-crossings` after it, and `make views`, with one PASS, OPEN or FAIL line per step |

`build/` holds every generated file and is not committed.
