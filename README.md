# Tarn-TDA

Tarn-TDA is the digital path of a two-carrier TDD remote unit: it carries two
operators' 5 MHz NR carriers over one IF-over-fiber link to one antenna, each
carrier with its own TDD frame configuration. It is built in IHP SG13G2 at
115.2 MHz. One hardened partition, `tda_chain`, carries one carrier in one
direction (rotate to baseband, decimate, gate, delay, interpolate, rotate
back) and is placed four times around the top logic `tarn_tda`, which sums
the carriers, runs the frame-timing loop, issues the TDD switch points from
two event tables and parses configuration packets.

![tda_chain after routing](runs/tda_chain_routed.png)

**Status: not signed off.** Both levels are routed to GDS with the same
partition in all four places. The partition's whole sign-off run gives
SIGNOFF OPEN: every check passes except `rtl`, which fails on a fault of the
sign-off command (below). The top passes the command's timing and layout
groups except three electrical items (two slews, one load); its function, logic
and deck groups have not been run at the top level yet. Every open item is a
row of `signoff/pending`.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| clock, slow corner, OCV 5% | 8.68 ns, setup slack at least 0 | partition +0.845 ns; top +0.082 ns; flat on the first routed top, every partition pin +2.83 ns or more | runs/ T1, T3, F1 |
| hold, fast corner | slack at least 0 | partition +0.015 ns; top +0.088 ns; flat on the first routed top, every partition pin +0.19 ns or more | runs/ T1, T3, F1 |
| scan shift at 25 MHz | timed in `shift` | partition +27.97 ns setup; chains shift (partition) | runs/ T1 |
| throughput | at most 5.0 cycles per sample | 5.000 (bench workload) | bench |
| partition cells | about 18,000 | 21,346 synthesized (3 filter columns) | runs/ P4 |
| top cells (own) | about 13,000 | 10,212 synthesized | runs/ P5 |
| partition utilization | 53% | 53.3% placed (cells and SRAMs over the core) | runs/ P4 |
| outline | near 1.5:1 | die 2653.44 x 1761.48 um, 1.51:1 | runs/ T2 |
| channels between partitions | at most 60 um | 57.6 um | runs/ P5 |
| idle power | at most 15% of full load | 12.68% block, 8.39% partition (standard cells, workload activity, first routed top) | runs/ F1 |
| switch-point latency | at most 4 cycles, equal in all chains | 4 in all four chains | `make latency` |
| partition output to block output | at most 5 cycles | 4 in all four chains | `make latency` |
| static IR drop | 1.5% per level | partition 0.05% (fed from its TopMetal1 pins); top 0.17% (fed at both ends of each TopMetal2 strap) | runs/ T1, T2 |
| clock-pin slew, typical | at most 150 ps | partition 59 ps; top 114 ps | runs/ T1, T3 |

The run names refer to the run table in runs/, which gives each run's
commit.

## RTL freeze

The RTL is frozen at commit 9794378. A later RTL change needs a reason from a
report, a review or a failing test, written in its commit message.

## Open items

- `tda_chain:rtl` is a fault of the sign-off command. Synthesis merges flops
  that decode the same phase (for example the decimator's
  `cross_select[3]` and `half_round`), and the check takes the bus that lost
  one bit for a recoded state register and never pairs that bit, so its
  proof starts from states the netlist cannot reach. `equiv` and the
  gate-level runs pass. `make rtl-vs-netlist` stands in: a lockstep
  co-simulation of the RTL and the final netlist from random power-up states.
- At the top: slew at one event-table address pin and one spine net, and one
  overloaded buffer output. The top's function, logic and deck
  groups, and the top's scan shift, are not run yet.
- The partition synthesizes to 21,346 cells, 19% above the estimate of 18,000.
- The partition's budget table has its "before" column from the first flat
  run; the single revision of the budgets has not been made.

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
| `make checks` | scan shift, four-state reset, latencies, RTL against netlist, flat timing, idle power |
| `make views` | both levels to GDS, then GDS, LEF, Liberty, netlist, SPEF and SDC of each in `build/handoff/` with `MANIFEST.txt` |
| `make signoff` | both levels rebuilt to GDS, `signoff run --record` at each level, `make checks` and `make views`, with one PASS, OPEN or FAIL line per step |

`build/` holds every generated file and is not committed.
