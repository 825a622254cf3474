#!/usr/bin/env python3
"""Idle over full-load standard-cell power from the workload run, by signoff's own power check."""

import argparse
import concurrent.futures
import json
import pathlib
import re
import subprocess
import sys
import time

LIMIT = 0.15
WINDOWS = {"full": ("full_from_ns", "full_to_ns"), "idle": ("idle_from_ns", "idle_to_ns")}
ROOT = pathlib.Path(__file__).resolve().parent.parent
OUT = ROOT / "build/idle_power"


def fail(message):
    print(f"idle_power: FAIL {message}")
    sys.exit(1)


def power_run(config, level, window, cores):
    start, end = WINDOWS[window]
    out = ROOT / f"build/signoff/idle_power_{level}_{window}"
    command = ["signoff", "run", str(config), "--only", "power", "-j", str(cores), "--out", str(out),
               "-D", f"power_from={start}", "-D", f"power_to={end}"]
    began = time.time()
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (OUT / f"{level}_{window}.log").write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    return window, out, result.returncode, time.time() - began


def standard_cell_mw(out, window):
    report = out / "report.json"
    table = out / "power/instances.tsv"
    if not report.exists() or not table.exists():
        fail(f"{window}: the power check wrote no report ({out})")
    check = json.loads(report.read_text())["checks"].get("power", {})
    if check.get("status") != "pass":
        fail(f"{window}: the power check did not pass ({out}/report.json)")

    # The window is checked, since a configuration without the variables times full load twice.
    counted = [re.search(r"counted from ([\d.]+) to ([\d.]+) ns", note) for note in check.get("notes", [])]
    counted = [match.groups() for match in counted if match]
    if not counted:
        fail(f"{window}: the power check gives no activity window")

    # Only kit cells count: SRAMs and hardened blocks are left out.
    total = 0.0
    macros = 0.0
    rows = table.read_text().splitlines()[1:]
    for row in rows:
        fields = row.split("\t")
        watts = float(fields[5])
        if fields[1].startswith("sg13g2_"):
            total += watts
        else:
            macros += watts
    if not rows or total <= 0.0:
        fail(f"{window}: no standard-cell power in {table}")
    figures = json.loads(report.read_text())["figures"]
    return {"standard_mw": total * 1e3, "macro_mw": macros * 1e3, "power_mw": figures["power_mw"],
            "window_ns": tuple(float(value) for value in counted[0])}


def config_text(config):
    """A configuration with the files that it includes, where the [power] window may stand."""
    text = config.read_text()
    included = re.search(r'^include\s*=\s*(\[[^\]]*\]|"[^"]*")', text, re.M)
    if included:
        for name in re.findall(r'"([^"]+)"', included.group(1)):
            path = ROOT / name
            if not path.exists():
                fail(f"{config} includes {name}, which does not exist")
            text += "\n" + path.read_text()
    return text


def level_power(level, config, cores):
    text = config_text(config)
    if "$power_from" not in text or "$power_to" not in text:
        fail(f"{config} takes no [vars] power_from and power_to in its [power] window")
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        runs = list(pool.map(lambda window: power_run(config, level, window, cores), WINDOWS))
    figures = {}
    for window, out, code, seconds in runs:
        print(f"idle_power: {level} {window}: signoff exit {code}, {seconds:.0f} s, {out.relative_to(ROOT)}")
        if code != 0:
            fail(f"{level} {window}: signoff run failed (build/idle_power/{level}_{window}.log)")
        figures[window] = standard_cell_mw(out, window)
    if figures["full"]["window_ns"] == figures["idle"]["window_ns"]:
        fail(f"{level}: both runs counted the same window {figures['full']['window_ns']}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["tda_chain", "tarn_tda", "tda_chain_1k", "tarn_tda_1k"])
    parser.add_argument("--config", help="default: signoff/LEVEL.toml (and signoff/tda_chain.toml or signoff/tda_chain_1k.toml for the chains)")
    parser.add_argument("--chain-config", help="the partition's configuration, at the top level")
    parser.add_argument("-j", type=int, default=2, help="cores for each signoff run (two run at once)")
    arguments = parser.parse_args()
    OUT.mkdir(parents=True, exist_ok=True)

    level = arguments.level
    config = pathlib.Path(arguments.config or ROOT / f"signoff/{level}.toml")
    if not config.exists():
        fail(f"missing configuration {config}")
    lines = [f"idle power of {level}, standard cells only, from the workload run"]

    # The derivative's top (tarn_tda_1k) holds its own partition (tda_chain_1k).
    partition = level.replace("tarn_tda", "tda_chain")
    if level == partition:
        figures = level_power(level, config, arguments.j)
        idle = figures["idle"]["standard_mw"]
        full = figures["full"]["standard_mw"]
        for window in WINDOWS:
            entry = figures[window]
            lines.append(f"{window:5} {entry['window_ns'][0]:.0f} to {entry['window_ns'][1]:.0f} ns: "
                         f"standard cells {entry['standard_mw']:.4f} mW, macros {entry['macro_mw']:.4f} mW, "
                         f"power_mw {entry['power_mw']:.4f}")
    else:
        # The top times each chain as a macro with its own run's power, so the chains' standard
        # cells come from the partition's runs of the same two windows, counted four times.
        chain_config = pathlib.Path(arguments.chain_config or ROOT / f"signoff/{partition}.toml")
        if not (ROOT / f"build/{level}/final/tarn_tda.odb").exists():
            fail(f"the top has no final database (build/{level}/final/tarn_tda.odb)")
        top = level_power(level, config, arguments.j)
        chain = level_power(partition, chain_config, arguments.j)
        for window in WINDOWS:
            lines.append(f"{window:5} {top[window]['window_ns'][0]:.0f} to {top[window]['window_ns'][1]:.0f} ns: "
                         f"top standard cells {top[window]['standard_mw']:.4f} mW, "
                         f"u_chain_dl0 standard cells {chain[window]['standard_mw']:.4f} mW (x4)")
        idle = top["idle"]["standard_mw"] + 4 * chain["idle"]["standard_mw"]
        full = top["full"]["standard_mw"] + 4 * chain["full"]["standard_mw"]

    ratio = idle / full
    verdict = "PASS" if ratio <= LIMIT else "FAIL"
    lines.append(f"idle {idle:.4f} mW / full {full:.4f} mW = {100 * ratio:.2f}% (limit {100 * LIMIT:.0f}%): {verdict}")
    (OUT / f"{level}.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
