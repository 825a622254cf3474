# Tarn-TDA

Tarn-TDA is the digital path of a two-carrier TDD remote unit: it carries two
operators' 5 MHz NR carriers over one IF-over-fiber link to one antenna, each
carrier with its own TDD frame configuration. It is built in IHP SG13G2 at
115.2 MHz. One hardened partition, `tda_chain`, carries one carrier in one
direction (rotate to baseband, decimate, gate, delay, interpolate, rotate
back) and is placed four times around the top logic `tarn_tda`, which sums
the carriers, runs the frame-timing loop, issues the TDD switch points from
two event tables and parses configuration packets.

![tarn_tda after placement](runs/tarn_tda_placed.png)

**Status: not signed off.** Both levels are synthesized and placed at full
size. The partition is routed to GDS and passes the sign-off command's timing
and layout groups; the top is not routed yet. Open items are listed in
`signoff/pending`.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| clock, slow corner | 8.68 ns | placed, ideal clocks: partition WNS +1.36 ns, top WNS +0.89 ns | runs/ P4, P5 |
| throughput | at most 5.0 cycles per sample | 5.000 (workload run) | bench |
| partition cells | about 18,000 | 21,346 synthesized (3 filter columns) | runs/ P4 |
| top cells (own) | about 13,000 | 10,212 synthesized | runs/ P5 |
| partition utilization | 53% | 53.3% | runs/ P4 |
| outline | near 1.5:1 | 2657.28 x 1685.88 um, 1.58:1 (placed) | runs/ P5 |
| channels between partitions | at most 60 um | 57.6 um | runs/ P5 |
| idle power | at most 15% of full load | 3.0% (estimate from flop counts, not from activity) | runs/ E2 |
| switch-point latency | at most 4 cycles, equal in all chains | 4 in all four chains (RTL) | `make latency` |
| partition output to block output | at most 5 cycles | 4 in all four chains (RTL and netlist) | `make latency` |
| static IR drop | 1.5% per level | partition 0.05% fed from all its TopMetal1 pins; top not measured | runs/ T1 |
| setup and hold, both corners, OCV 5% | no negative slack | partition routed: setup +0.845 ns, hold +0.015 ns; top not routed | runs/ T1 |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | design plan, interface specification, verification plan, port budgets, design review |
| `rtl/` | SystemVerilog: `common/` wrappers, `chain/` the partition, `top/` the block |
| `model/` | bit-exact reference model in Python; writes `tests/cases/*.exp` |
| `tb/`, `tests/cases/` | self-checking testbench and its scenarios |
| `constraints/` | SDC of each level and mode |
| `flow/` | synthesis and the physical stages (see `flow/README.rst`) |
| `signoff/` | sign-off configurations; `*.limits.toml` are the specification's limits |
| `designs/` | design descriptions for the sign-off command, written by `scripts/design_files.py` |
| `scripts/` | floorplan and scan check, design description writer |
| `runs/` | run table, run records, pictures |

## Tools

The project needs the tools installed on the build machine: Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts, Verilator, KLayout, Python 3
with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`. Sign-off is the machine's
`signoff` command; only its verdict SIGNOFF PASS counts as signed off.

## Use

| command | what it does |
|---|---|
| `make bench` | lock, design, the nine testbench runs and mutants on the RTL (the test command of CI) |
| `make vectors` | regenerates the expected files from the model |
| `make designs` | rewrites `designs/*.json` from the RTL tree |
| `make flow` | synthesis and placement of both levels |
| `make check` | floorplan and scan check on both placed databases |
| `make early` | `signoff run --early` on both placed levels |
| `bash .ci/run` | everything that CI runs |

`build/` holds every generated file and is not committed.
