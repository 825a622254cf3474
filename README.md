# Tarn-TDA

Tarn-TDA is the digital path of a two-carrier TDD remote unit: it carries two
operators' 5 MHz NR carriers over one IF-over-fiber link to one antenna, each
carrier with its own TDD frame configuration. It is built in IHP SG13G2 at
115.2 MHz. One hardened partition, `tda_chain`, carries one carrier in one
direction (rotate to baseband, decimate, gate, delay, interpolate, rotate
back) and is placed four times around the top logic `tarn_tda`, which sums
the carriers, runs the frame-timing loop, issues the TDD switch points from
two event tables and parses configuration packets.

![tarn_tda after routing, with the four partitions](runs/tarn_tda_routed.png)

**Status: not signed off.** Both levels are routed to GDS with the same
partition in all four places, and each has a whole sign-off run. The
partition's run gives SIGNOFF OPEN: every check passes except `rtl`, which
fails on a fault of the sign-off command (below). The top's run gives
SIGNOFF OPEN as well: 29 checks pass, and `levels` is open only because the
partition's run is OPEN. Every open item is a row of `signoff/pending`.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| clock, slow corner, OCV 5% | 8.68 ns, setup slack at least 0 | partition +0.487 ns; top +0.168 ns; flat across both levels +0.168 ns, every partition pin +0.366 ns or more | runs/ T4, T7, F2 |
| hold, fast corner | slack at least 0 | partition +0.061 ns; top +0.056 ns; flat +0.056 ns, every partition pin +0.164 ns or more | runs/ T4, T7, F2 |
| scan shift at 25 MHz | timed in `shift`; every chain shifts | setup +24.79 ns or more in shift (flat); 4 partition chains and 8 block chains shift a pattern | runs/ F2; `make scan-shift` |
| throughput | at most 5.0 cycles per sample | 5.000 (bench workload) | bench |
| partition cells | about 18,000 | 21,359 synthesized, 26,447 routed | runs/ T4 |
| top cells (own) | about 13,000 | 10,213 synthesized, 17,245 routed | runs/ T7 |
| partition utilization | 53% | 53.3% placed (cells and SRAMs over the core) | runs/ P4 |
| outline | near 1.5:1 | partition 1288.32 x 740.88 um; die 2653.44 x 1761.48 um, 1.51:1 | runs/ T7 |
| channels between partitions | at most 60 um | 57.6 um | runs/ P5 |
| idle power | at most 15% of full load | 13.31% block, 8.27% partition (standard cells, workload activity, T4 and T7) | runs/ F2 |
| switch-point latency | at most 4 cycles, equal in all chains | 4 in all four chains | `make latency` |
| partition output to block output | at most 5 cycles | 4 in all four chains | `make latency` |
| static IR drop | 1.5% per level | partition 0.05% (fed from its TopMetal1 pins); top 0.15% (fed at both ends of each TopMetal2 strap) | runs/ T4, T7 |
| clock-pin slew, typical | at most 150 ps | partition 71 ps; top 93 ps | runs/ T4, T7 |

The run names refer to the run table in runs/, which gives each run's
commit. `runs/signoff.csv` holds the figures of each level's last whole
sign-off run.

## RTL freeze

The RTL is frozen at commit 9794378. A later RTL change needs a reason from a
report, a review or a failing test, written in its commit message. There has
been none since.

## Open items

- `tda_chain:rtl` is a fault of the sign-off command, seen again with
  signoff 1.6d on the rebuilt partition. Synthesis merges flops that decode
  the same phase (for example the decimator's `cross_select[3]` and
  `half_round`), and the check takes the bus that lost one bit for a recoded
  state register and never pairs that bit, so its proof starts from states
  the netlist cannot reach. `equiv` and the gate-level runs pass. `make
  rtl-vs-netlist` stands in: a lockstep co-simulation of the RTL and the
  final netlist from random power-up states (4 seeds of 200,000 cycles,
  passing on T4). The partition's run is therefore OPEN, which leaves the
  top's `levels` check open too.
- The partition synthesizes to 21,359 cells, 19% above the estimate of 18,000.
- `make signoff` has not yet run to its end from a clean checkout. A run
  from a clean clone rebuilt the partition to the same final database,
  netlist, LEF and Liberty, byte for byte, as the build that gave the
  figures above (its GDS differs only in the structures' time stamps), and
  the top's placement and clock tree likewise. It was stopped before the
  top's routing ended. `make views` on this build gathered all 22 hand-off
  files.
- Every survivor of the mutant draws is explained in the verification plan
  (Surviving mutants). Two of them only weaken idle clock gating, which no
  function test sees; the idle-power figure is the only check of that gating.
- The timing error's PILOT_CYCLE and FRAME_LENGTH read times are specified
  and modelled, but only the PILOT_CYCLE ones are tested, and the model
  decides between acquiring and tracking a pilot in a different cycle from
  the RTL.
- The sign-off antenna check at the top reads the partitions' inputs
  without gate areas (their LEF has none), so a diode sits beside each
  partition input at both levels, and `make strict-antenna` runs a stricter
  copy of the kit's antenna deck on both GDS: 0 markers on T4 and T7.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | design plan, interface specification, verification plan, port budgets, design review |
| `rtl/` | SystemVerilog: `common/` wrappers, `chain/` the partition, `top/` the block |
| `model/` | bit-exact reference model in Python; writes `tests/cases/*.exp` |
| `tb/`, `tests/` | self-checking testbench and its scenarios; benches of the own checks |
| `constraints/` | SDC of each level and mode |
| `flow/` | synthesis and the physical stages (see `flow/README.rst`) |
| `signoff/` | sign-off configurations and `pending`; `*.limits.toml` are the specification's limits |
| `designs/` | design descriptions for the sign-off command, written by `scripts/design_files.py` |
| `scripts/` | own checks: floorplan and scan, scan shift, four-state reset, latencies, flat timing, idle power, RTL against netlist |
| `runs/` | run table, run records, pictures, recorded sign-off figures |

## Tools

The project needs the tools installed on the build machine: Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts, Verilator, Icarus Verilog,
KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`. Sign-off
is the machine's `signoff` command; only its verdict SIGNOFF PASS counts as
signed off.

## Use

The test command is `bash .ci/run`. It runs lock, design, bench, mutants and
coverage at both levels, the partition's flow through global placement and
its placement gate, `signoff run --early` on both levels and the floorplan
and scan check.

| command | what it does |
|---|---|
| `make bench` | lock, design, the nine testbench runs and mutants on the RTL |
| `make vectors` | regenerates the expected files from the model |
| `make designs` | rewrites `designs/*.json` from the RTL tree |
| `make flow` | synthesis and placement of both levels, the partition routed first |
| `make -C flow tda_chain-route` | the partition to GDS and its views |
| `make -C flow tarn_tda-route` | the routed partition, then the top to GDS and its views |
| `make check` | floorplan and scan check on both placed databases |
| `make early` | `signoff run --early` on both placed levels |
| `make checks` | scan shift, four-state reset, latencies, RTL against netlist, flat timing, idle power, strict antenna deck |
| `make views` | both levels to GDS, then GDS, LEF, Liberty, netlist, SPEF and SDC of each in `build/handoff/` with `MANIFEST.txt` |
| `make signoff` | both levels rebuilt to GDS, `signoff run --record` at each level, `make checks` and `make views`, with one PASS, OPEN or FAIL line per step |

`build/` holds every generated file and is not committed.
