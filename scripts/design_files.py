#!/usr/bin/env python3
"""Writes the design descriptions of release 2.0 (tarn_tda, tda_chain) and of the single-SRAM
derivative (tarn_tda_1k, tda_chain_1k) from the RTL tree.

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

# derivative: the delay line and its SRAM wrapper from rtl/chain_1k, which release 2.0 never reads
derivative_swap = {
    "rtl/chain/chain_delay_line.sv": "rtl/chain_1k/chain_delay_line.sv",
    "rtl/common/sram_512x32.sv": "rtl/chain_1k/sram_1024x32.sv",
}
derivative_macro = {"RM_IHPSG13_1P_512x32_c2_bm_bist": "RM_IHPSG13_1P_1024x32_c2_bm_bist"}


def derivative(design, level):
    copy = json.loads(json.dumps(design))
    copy["files"] = [derivative_swap.get(name, name) for name in design["files"]]
    copy["macros"] = [derivative_macro.get(name, name) for name in design["macros"]]
    copy["flow"]["config"] = f"flow/{level}/config.mk"
    return copy


designs = [("tarn_tda", block), ("tda_chain", partition),
           ("tarn_tda_1k", derivative(block, "tarn_tda_1k")), ("tda_chain_1k", derivative(partition, "tda_chain_1k"))]

for name, design in designs:
    path = root / "designs" / f"{name}.json"
    path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"wrote {path.relative_to(root)}: {len(design['files'])} RTL files")
