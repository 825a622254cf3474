#!/usr/bin/env python3
"""Writes designs/tarn_tda.json and designs/tda_chain.json from the RTL tree.

Generated files: run `make designs` after adding or removing an RTL file.
"""
import json
import pathlib

root = pathlib.Path(__file__).resolve().parent.parent

common = sorted(str(p.relative_to(root)) for p in (root / "rtl/common").glob("*.sv"))
table_sram = "rtl/common/sram_256x32.sv"
partition_common = [name for name in common if name != table_sram]
chain = sorted(str(p.relative_to(root)) for p in (root / "rtl/chain").glob("*.sv"))
top = sorted(str(p.relative_to(root)) for p in (root / "rtl/top").glob("*.sv"))
bench_files = ["tb/tarn_tda_tb.sv"]
runs = ["workload", "packets", "swap", "gate", "delay", "loop", "reset", "straps", "idle",
        "frame_credit", "acquire_settle", "lock_lost"]
plusargs = [f"+case={name}" for name in runs]

clock = [{"port": "clk", "period_ns": 8.68, "target_ns": 8.68}]
reset = {"port": "rst_n", "active": "low", "sync": True}

block = {
    "top": "tarn_tda",
    "files": common + chain + top,
    "inc": [],
    "clocks": clock,
    "reset": reset,
    "bench": {"top": "tarn_tda_tb", "files": bench_files, "inc": [],
              "data": ["tests/cases"], "seconds": 40, "plusargs": plusargs},
    "spec": "doc/interface.rst",
    "model": "model/tarn_tda_model.py",
    "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist", "tda_chain"],
    "platform": "ihp-sg13g2",
    "flow": {"config": "flow/tarn_tda/config.mk",
             "sdc": ["constraints/tarn_tda_func.sdc"]},
    "goal": {"figure": "bench_cycles_per_sample", "claimed": None},
    "lineage": {"kind": "own", "documents": []},
}

partition = {
    "top": "tda_chain",
    "files": partition_common + chain,
    "inc": [],
    "clocks": clock,
    "reset": reset,
    "bench": {"top": "tarn_tda_tb", "files": [table_sram] + top + bench_files, "inc": [],
              "data": ["tests/cases"], "seconds": 40, "plusargs": plusargs,
              "instance": "dut.u_chain_dl0"},
    "spec": "doc/interface.rst",
    "model": "model/tarn_tda_model.py",
    "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist"],
    "platform": "ihp-sg13g2",
    "flow": {"config": "flow/tda_chain/config.mk",
             "sdc": ["constraints/tda_chain_func.sdc"]},
    "goal": {"figure": None, "claimed": None},
    "lineage": {"kind": "own", "documents": []},
}

for name, design in (("tarn_tda", block), ("tda_chain", partition)):
    path = root / "designs" / f"{name}.json"
    path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"wrote {path.relative_to(root)}: {len(design['files'])} RTL files")
