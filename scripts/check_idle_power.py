#!/usr/bin/env python3
# ---------------------------------------------------------------------
# check_idle_power.py
# Idle to full-load standard-cell power of each level
# ---------------------------------------------------------------------

import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
LIMIT_PCT = 15.0
WINDOWS = {"load": ("load_from_ns", "load_to_ns"), "idle": ("idle_from_ns", "idle_to_ns")}
LEVELS = ("mqm_slice", "mqm_top")


class PowerError(Exception):
    pass


def env(name):
    value = os.environ.get(name, "")
    if not value:
        raise PowerError(f"variable {name} is not set")
    return value


def run(command, variables, log):
    with open(log, "w") as handle:
        status = subprocess.run(command, env=variables, stdout=handle, stderr=subprocess.STDOUT).returncode
    return status, Path(log).read_text(errors="replace")


def figures(text):
    return {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M)
            if re.match(r"^-?[\d.]+$", value)}


# =====================================================================
# Inputs of each stage
# =====================================================================

def level_inputs(level, stage, work):
    """Netlist and parasitics of one level, and whether they are estimates."""
    results = Path(env("POWER_SLICE_RESULTS" if level == "mqm_slice" else "POWER_TOP_RESULTS"))
    if stage == "signoff":
        out = Path(env("SIGNOFF_SLICE" if level == "mqm_slice" else "SIGNOFF_TOP"))
        return out / "layout/final.v", out / f"parasitics/{env('POWER_CORNER')}.spef", False
    if stage == "final":
        return results / "6_final.v", results / "6_final.spef", False

    layout = results / f"{stage}.def"
    lefs = env("POWER_LEFS") + ("" if level == "mqm_slice" else f" {env('POWER_SLICE_LEF')}")
    for needed in [layout] + [Path(lef) for lef in lefs.split()]:
        if not needed.is_file():
            raise PowerError(f"stage {stage} lacks {needed}")
    netlist, spef = work / f"{level}_{stage}.v", work / f"{level}_{stage}.spef"
    variables = dict(os.environ, CHECK_LEFS=lefs, CHECK_DEF=str(layout), CHECK_NETLIST=str(netlist),
                     CHECK_SPEF=str(spef), CHECK_LIBS=env("POWER_LIBS"), CHECK_RC=env("POWER_RC"))
    command = shlex.split(env("POWER_LAYOUT_TOOL")) + [str(SCRIPTS / "export_layout.tcl")]
    status, _ = run(command, variables, work / f"{level}_{stage}_export.log")
    if status != 0:
        raise PowerError(f"export of {layout} failed, see {work}/{level}_{stage}_export.log")
    return netlist, spef, True


# =====================================================================
# Activity
# =====================================================================

def reference_windows():
    """Window times from the workload's run on the RTL."""
    status, text = run(shlex.split(env("POWER_REFERENCE")), dict(os.environ), Path(env("POWER_WORK")) / "reference.log")
    log = Path(env("POWER_REFERENCE_LOG"))
    if status != 0 or not log.is_file():
        raise PowerError(f"the workload failed on the RTL (exit {status}, see {log})")
    found = figures(log.read_text(errors="replace"))
    missing = [name for pair in WINDOWS.values() for name in pair if name not in found]
    if missing:
        raise PowerError(f"the workload printed no FIGURE {', '.join(missing)} in {log}")
    return {window: (found[start], found[end]) for window, (start, end) in WINDOWS.items()}


def simulate(window, times, netlists, work):
    dump = work / f"{window}.vcd"
    plusargs = f"+test=workload +period_ns={env('POWER_PERIOD_NS')} " \
               f"+window_from_ns={times[0]:.2f} +window_to_ns={times[1]:.2f} +window_file={dump}"
    tb = Path(env("POWER_BENCH_DIR")).resolve()
    files = [str(SCRIPTS / "power_window.sv"), f"+incdir+{tb}"] + \
            [str(tb / name) for name in env("POWER_BENCH_FILES").split()] + [str(Path(n).resolve()) for n in netlists]
    command = shlex.split(env("POWER_SIMULATE")) + [str((work / f"sim_{window}").resolve())] + files
    status, text = run(command, dict(os.environ, SIM_PLUSARGS=plusargs), work / f"sim_{window}.log")
    if "WINDOW END" not in text or not dump.is_file():
        raise PowerError(f"the {window} window was not simulated (exit {status}, see {work}/sim_{window}.log)")
    bad = [line for line in text.splitlines() if re.search(r"BENCH FAIL|\berror\b|ERROR", line)]
    if bad:
        raise PowerError(f"the workload failed on the netlist in the {window} run: {bad[0].strip()}")
    start = figures(text).get(WINDOWS[window][0])
    if start is None or abs(start - times[0]) > 0.01:
        raise PowerError(f"the netlist run's {WINDOWS[window][0]} is {start}, the RTL's {times[0]:.2f}")
    return dump


# =====================================================================
# Power
# =====================================================================

def level_power(level, netlist, spef, tree, dump, log):
    libs = env("POWER_LIBS")
    netlists = [str(netlist)]
    if level == "mqm_top":
        libs += " " + env("POWER_SLICE_LIB")
    variables = dict(os.environ,
                     POWER_LIBS=libs, POWER_NETLISTS=" ".join(netlists), POWER_TOP=level,
                     POWER_SPEF=str(spef), POWER_TREE="1" if tree else "0",
                     POWER_SDC=env("POWER_SLICE_SDC" if level == "mqm_slice" else "POWER_TOP_SDC"),
                     POWER_SCOPE="power_window/bench/dut" + ("/u_slice0" if level == "mqm_slice" else ""),
                     POWER_VCD=str(dump))
    status, text = run(shlex.split(env("POWER_TIMER")) + [str(SCRIPTS / "idle_power.tcl")], variables, log)
    return read_report(level, status, text, log)


def read_report(level, status, text, log):
    """Standard-cell and macro power in mW, and the share of pins annotated."""
    total = re.search(r"^Total\s+\S+\s+\S+\s+\S+\s+(\S+)", text, re.M)
    macro = re.search(r"^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)", text, re.M)
    annotated = re.search(r"^vcd\s+(\d+)$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)$", text, re.M)
    if status != 0 or not (total and macro and annotated and unannotated):
        raise PowerError(f"no power report for {level} (exit {status}, see {log})")
    pins = int(annotated.group(1)) + int(unannotated.group(1))
    share = 100.0 * int(annotated.group(1)) / pins if pins else 0.0
    if share < 95.0:
        raise PowerError(f"{level}: the dump covers {share:.0f}% of the pins, see {log}")
    return (float(total.group(1)) - float(macro.group(1))) * 1e3, float(macro.group(1)) * 1e3, share


def saved_reports(folder):
    """Reports written earlier, named power_LEVEL_WINDOW.log, in place of a run."""
    powers = {}
    for level in LEVELS:
        for window in WINDOWS:
            log = Path(folder) / f"power_{level}_{window}.log"
            if not log.is_file():
                raise PowerError(f"no report {log}")
            powers[(level, window)] = read_report(level, 0, log.read_text(errors="replace"), log)
    return powers


def main():
    # Each level may be taken from its own stage while the other is behind
    stage = os.environ.get("POWER_STAGE", "signoff")
    stages = {"mqm_slice": os.environ.get("POWER_SLICE_STAGE", stage),
              "mqm_top": os.environ.get("POWER_TOP_STAGE", stage)}
    stages = {level: {"place": "3_place"}.get(name, name) for level, name in stages.items()}
    try:
        if os.environ.get("POWER_REPORTS"):
            return verdict(saved_reports(os.environ["POWER_REPORTS"]), None, [])
        work = Path(env("POWER_WORK")) / "-".join(stages.values())
        work.mkdir(parents=True, exist_ok=True)
        inputs = {}
        estimates = []
        for level in LEVELS:
            netlist, spef, estimated = level_inputs(level, stages[level], work)
            inputs[level] = (netlist, spef, not stages[level].startswith(("2_", "3_")))
            if estimated:
                estimates.append(level)
        needed = [str(path) for files in inputs.values() for path in files[:2] if not Path(path).is_file()]
        if not Path(env("POWER_SLICE_LIB")).is_file():
            needed.append(env("POWER_SLICE_LIB"))
        if needed:
            raise PowerError(f"stages {stages['mqm_slice']} and {stages['mqm_top']} lack {', '.join(needed)}")
        for level in estimates:
            print(f"      {level} at {stages[level]}: parasitics estimated from placement, so its figures are estimates")

        windows = reference_windows()
        netlists = [inputs["mqm_slice"][0], inputs["mqm_top"][0]]
        with ThreadPoolExecutor(max_workers=2) as pool:
            dumps = dict(zip(WINDOWS, pool.map(lambda w: simulate(w, windows[w], netlists, work), WINDOWS)))

        jobs = [(level, window) for level in LEVELS for window in WINDOWS]
        threads = max(1, min(int(os.environ.get("THREADS", "4")), len(jobs)))
        with ThreadPoolExecutor(max_workers=threads) as pool:
            powers = dict(zip(jobs, pool.map(
                lambda job: level_power(job[0], *inputs[job[0]], dumps[job[1]], work / f"power_{job[0]}_{job[1]}.log"),
                jobs)))
    except PowerError as error:
        print(f"FAIL  idle_power  {error}")
        return 1
    return verdict(powers, windows, estimates)


def verdict(powers, windows, estimates):
    parts = []
    met = True
    for level in LEVELS:
        load, load_macro, load_share = powers[(level, "load")]
        idle, idle_macro, idle_share = powers[(level, "idle")]
        ratio = 100.0 * idle / load if load > 0 else float("inf")
        met &= ratio <= LIMIT_PCT
        spans = {w: f" ({windows[w][0]:.0f} to {windows[w][1]:.0f} ns)" if windows else "" for w in WINDOWS}
        print(f"      {level:<9}  full load {load:8.3f} mW{spans['load']}  idle {idle:8.3f} mW{spans['idle']}  "
              f"ratio {ratio:5.1f}%  macros {load_macro:.3f} and {idle_macro:.3f} mW left out")
        parts.append(f"{level} {ratio:.1f}%")
    corner = os.environ.get("POWER_CORNER", "corner not given")
    figure = f"idle over full-load standard-cell power at {corner}: {', '.join(parts)} (at most {LIMIT_PCT:.0f}%)"
    if estimates:
        print(f"FAIL  idle_power  {figure}; parasitics of {' and '.join(estimates)} estimated, so not judged")
        return 1
    print(f"{'PASS' if met else 'FAIL'}  idle_power  {figure}")
    return 0 if met else 1


if __name__ == "__main__":
    sys.exit(main())
