#!/usr/bin/env python3
# ---------------------------------------------------------------------
# check_flat.py
# Flat timing and clock tree across both levels
# ---------------------------------------------------------------------

import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent

INSERTION_LIMIT_PS = {"core_clk": 595.0, "axi_clk": 714.0}
SKEW_LIMIT_PS = 100.0
TREE_ROOT_FANOUT = 64

MODES = {"func": "FLAT_FUNC_SDC", "shift": "FLAT_SHIFT_SDC"}
CORNERS = {"SS": "FLAT_SLOW_LIBS", "FF": "FLAT_FAST_LIBS"}


def env(name):
    value = os.environ.get(name, "")
    if not value:
        raise KeyError(name)
    return value


def fail(check, text):
    print(f"FAIL  {check}  {text}")
    return 1


# =====================================================================
# Inputs of each stage
# =====================================================================

def signoff_inputs():
    slice_out, top_out = Path(env("SIGNOFF_SLICE")), Path(env("SIGNOFF_TOP"))
    inputs = {
        "slice_netlist": slice_out / "layout/final.v",
        "top_netlist": top_out / "layout/final.v",
    }
    for corner in CORNERS:
        inputs[f"slice_spef_{corner}"] = slice_out / f"parasitics/{corner}.spef"
        inputs[f"top_spef_{corner}"] = top_out / f"parasitics/{corner}.spef"
    return inputs, True, False


def flow_final_inputs():
    slice_results, top_results = Path(env("FLAT_SLICE_RESULTS")), Path(env("FLAT_TOP_RESULTS"))
    inputs = {
        "slice_netlist": slice_results / "6_final.v",
        "top_netlist": top_results / "6_final.v",
    }
    # The flow extracts one set of parasitics, which serves both corners
    for corner in CORNERS:
        inputs[f"slice_spef_{corner}"] = slice_results / "6_final.spef"
        inputs[f"top_spef_{corner}"] = top_results / "6_final.spef"
    return inputs, True, False


def estimated_inputs(stage, work):
    slice_results, top_results = Path(env("FLAT_SLICE_RESULTS")), Path(env("FLAT_TOP_RESULTS"))
    slice_def, top_def = slice_results / f"{stage}.def", top_results / f"{stage}.def"
    slice_lef = Path(env("FLAT_SLICE_LEF"))
    for needed in (slice_def, top_def, slice_lef):
        if not needed.is_file():
            raise FileNotFoundError(needed)

    work.mkdir(parents=True, exist_ok=True)
    inputs = {}
    jobs = []
    for level, layout, lefs in (("slice", slice_def, env("FLAT_LEFS")),
                                ("top", top_def, f"{env('FLAT_LEFS')} {slice_lef}")):
        netlist, spef = work / f"{level}_{stage}.v", work / f"{level}_{stage}.spef"
        inputs[f"{level}_netlist"] = netlist
        for corner in CORNERS:
            inputs[f"{level}_spef_{corner}"] = spef
        variables = dict(os.environ, CHECK_LEFS=lefs, CHECK_DEF=str(layout), CHECK_NETLIST=str(netlist),
                         CHECK_SPEF=str(spef), CHECK_LIBS=env("FLAT_SLOW_LIBS"), CHECK_RC=env("FLAT_RC"))
        jobs.append((level, variables, work / f"{level}_{stage}_export.log"))

    command = shlex.split(env("FLAT_LAYOUT_TOOL")) + [str(SCRIPTS / "export_layout.tcl")]
    with ThreadPoolExecutor(max_workers=2) as pool:
        results = list(pool.map(lambda job: run(command, job[1], job[2]), jobs))
    for (level, _, log), status in zip(jobs, results):
        if status != 0:
            raise RuntimeError(f"export of the {level} layout failed, see {log}")
    return inputs, not stage.startswith(("2_", "3_")), True


def run(command, variables, log):
    with open(log, "w") as handle:
        return subprocess.run(command, env=variables, stdout=handle, stderr=subprocess.STDOUT).returncode


def session(script, inputs, mode, corner, tree, log):
    variables = dict(os.environ,
                     FLAT_LIBS=env(CORNERS[corner]),
                     FLAT_SLICE_NETLIST=str(inputs["slice_netlist"]),
                     FLAT_TOP_NETLIST=str(inputs["top_netlist"]),
                     FLAT_SLICE_SPEF=str(inputs[f"slice_spef_{corner}"]),
                     FLAT_TOP_SPEF=str(inputs[f"top_spef_{corner}"]),
                     FLAT_BOUNDARY_SPEF=str(inputs[f"boundary_spef_{corner}"]),
                     FLAT_SDC=env(MODES[mode]),
                     FLAT_TREE="1" if tree else "0",
                     FLAT_MODE=mode, FLAT_CORNER=corner)
    command = shlex.split(env("FLAT_TIMER")) + [str(SCRIPTS / script)]
    status = run(command, variables, log)
    return status, log.read_text(errors="replace")


# =====================================================================
# Flat timing
# =====================================================================

def timing(inputs, tree, estimate, work):
    sessions = [(mode, corner) for mode in MODES for corner in CORNERS]
    threads = max(1, min(int(os.environ.get("THREADS", "4")), len(sessions)))
    with ThreadPoolExecutor(max_workers=threads) as pool:
        outputs = list(pool.map(lambda key: session("flat_timing.tcl", inputs, *key, tree,
                                                    work / f"timing_{key[0]}_{key[1]}.log"), sessions))

    worst = {}
    problems = []
    for (mode, corner), (status, text) in zip(sessions, outputs):
        log = work / f"timing_{mode}_{corner}.log"
        results = re.findall(r"^FLAT-RESULT (\S+) (\S+) (setup|hold) (\S+) (\S+) (\d+)$", text, re.M)
        if status != 0 or len(results) != 2:
            problems.append(f"{mode} {corner} gave no result (exit {status}, see {log})")
            continue
        for clock, pin in re.findall(rf"^FLAT-REFERENCE {mode} {corner} (\S+) (\S+)$", text, re.M):
            print(f"      {mode:<5} {corner}  port budgets of {clock} count from {pin}")
        for _, _, check, wns, tns, count in results:
            if wns == "none":
                problems.append(f"{mode} {corner} {check} has no constrained path")
                continue
            print(f"      {mode:<5} {corner}  {check:<5}  WNS {float(wns):+8.1f} ps  TNS {float(tns):10.1f} ps  "
                  f"{count} failing endpoints")
            for line in re.findall(rf"^FLAT-PATH {mode} {corner} {check} (.*)$", text, re.M):
                print(f"            {line}")
            if check not in worst or float(wns) < worst[check][0]:
                worst[check] = (float(wns), f"{mode} {corner}")

    if problems:
        return fail("flat_timing", "; ".join(problems))
    figure = (f"worst setup {worst['setup'][0]:+.1f} ps ({worst['setup'][1]}), "
              f"worst hold {worst['hold'][0]:+.1f} ps ({worst['hold'][1]}), no negative slack allowed")
    if estimate:
        return fail("flat_timing", f"{figure}; estimated parasitics of placement, so not judged")
    met = worst["setup"][0] >= 0 and worst["hold"][0] >= 0
    print(f"{'PASS' if met else 'FAIL'}  flat_timing  {figure}")
    return 0 if met else 1


# =====================================================================
# Clock tree
# =====================================================================

def clock_tree(inputs, tree, estimate, work):
    if not tree:
        return fail("clock_tree", "the clock tree is not built at this stage, so clocks are ideal")
    log = work / "clock_tree_func_SS.log"
    status, text = session("clock_tree.tcl", inputs, "func", "SS", tree, log)
    root = re.search(r"^TREE-ROOT-FANOUT (\d+)$", text, re.M)
    if status != 0 or not root:
        return fail("clock_tree", f"no result (exit {status}, see {log})")
    if int(root.group(1)) > TREE_ROOT_FANOUT:
        return fail("clock_tree", f"the clk port drives {root.group(1)} pins, so no tree is built")

    pins = {}
    for clock, early, late, name in re.findall(r"^TREE-PIN (\S+) (\S+) (\S+) (\S+)$", text, re.M):
        pins.setdefault(clock, []).append((float(early), float(late), name))
    counts = dict(re.findall(r"^TREE-COUNT (\S+) (\d+)$", text, re.M))
    if set(counts) != set(INSERTION_LIMIT_PS) or any(int(counts[c]) != len(pins.get(c, [])) for c in counts):
        return fail("clock_tree", f"register list incomplete, see {log}")
    if not pins.get("core_clk"):
        return fail("clock_tree", f"no core_clk registers, see {log}")

    # Insertion is the late arrival. Skew is the spread of the midpoint
    # of early and late, as the sign-off command measures latency.
    verdicts = []
    for clock, limit in INSERTION_LIMIT_PS.items():
        found = pins.get(clock, [])
        if not found:
            verdicts.append((False, f"{clock}: no registers"))
            continue
        latest = max(found, key=lambda pin: pin[1])
        middle = sorted(found, key=lambda pin: (pin[0] + pin[1]) / 2)
        low, high = middle[0], middle[-1]
        skew = (high[0] + high[1]) / 2 - (low[0] + low[1]) / 2
        ocv = max(pin[1] for pin in found) - min(pin[0] for pin in found)
        print(f"      {clock}: {len(found)} registers, insertion {min(p[1] for p in found):.1f} to {latest[1]:.1f} ps "
              f"(latest {latest[2]}), skew {skew:.1f} ps between {low[2]} and {high[2]}, "
              f"late to early spread with OCV {ocv:.1f} ps")
        for part, members in (("top", [p for p in found if not p[2].startswith("u_slice")]),
                              ("slices", [p for p in found if p[2].startswith("u_slice")])):
            if members:
                print(f"        {part}: {len(members)} registers, late insertion {min(p[1] for p in members):.1f} "
                      f"to {max(p[1] for p in members):.1f} ps, mean {sum(p[1] for p in members) / len(members):.1f} ps")
        verdicts.append((latest[1] <= limit, f"{clock} insertion {latest[1]:.1f} ps (at most {limit:.0f})"))
        verdicts.append((skew <= SKEW_LIMIT_PS, f"{clock} skew {skew:.1f} ps (at most {SKEW_LIMIT_PS:.0f})"))

    figure = ", ".join(text for _, text in verdicts)
    if estimate:
        return fail("clock_tree", f"{figure}; estimated parasitics of placement, so not judged")
    met = all(ok for ok, _ in verdicts)
    print(f"{'PASS' if met else 'FAIL'}  clock_tree  {figure}")
    return 0 if met else 1


# =====================================================================
# Main
# =====================================================================

def main():
    if len(sys.argv) != 2 or sys.argv[1] not in ("timing", "clock-tree"):
        print("usage: check_flat.py timing|clock-tree")
        return 2
    check = "flat_timing" if sys.argv[1] == "timing" else "clock_tree"
    stage = os.environ.get("FLAT_STAGE", "signoff")
    stage = {"place": "3_place"}.get(stage, stage)

    try:
        work = Path(env("FLAT_WORK")) / stage
        work.mkdir(parents=True, exist_ok=True)
        if stage == "signoff":
            inputs, tree, estimate = signoff_inputs()
        elif stage == "final":
            inputs, tree, estimate = flow_final_inputs()
        else:
            inputs, tree, estimate = estimated_inputs(stage, work)
    except KeyError as error:
        return fail(check, f"variable {error.args[0]} is not set")
    except FileNotFoundError as error:
        return fail(check, f"no {error.args[0]} for stage {stage}")
    except RuntimeError as error:
        return fail(check, str(error))

    missing = [str(path) for path in sorted(set(inputs.values())) if not Path(path).is_file()]
    if missing:
        return fail(check, f"stage {stage} lacks {', '.join(missing)}")
    if estimate:
        print(f"      stage {stage}: parasitics estimated from placement, so the figures are estimates")

    # Nets across the slices' edges get one network of both halves
    # (spef_boundary.py), read after the rest
    made = {}
    for corner in CORNERS:
        pair = (str(inputs[f"slice_spef_{corner}"]), str(inputs[f"top_spef_{corner}"]))
        if pair not in made:
            boundary = work / f"boundary_{corner}.spef"
            log = work / f"boundary_{corner}.log"
            status = run([sys.executable, str(SCRIPTS / "spef_boundary.py"),
                          "--slice-netlist", str(inputs["slice_netlist"]), *pair, str(boundary)],
                         dict(os.environ), log)
            if status != 0:
                return fail(check, f"the boundary parasitics of {corner} were not written, see {log}")
            print(f"      {log.read_text().strip()}")
            made[pair] = boundary
        inputs[f"boundary_spef_{corner}"] = made[pair]

    if check == "flat_timing":
        return timing(inputs, tree, estimate, work)
    return clock_tree(inputs, tree, estimate, work)


if __name__ == "__main__":
    sys.exit(main())
