#!/usr/bin/env python3
# ============================================================================
# check_idle_power.py : idle standard-cell power against the workload's
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys

import check_flat_timing
import check_scan_shift
import kit_cells

REPO = os.path.dirname(kit_cells.SCRIPTS)
DESIGN = os.path.join(REPO, "designs", "bwca.json")
WINDOW = os.path.join(kit_cells.SCRIPTS, "power_window.sv")
COUNTER = os.path.join(kit_cells.SCRIPTS, "activity_counter.cpp")
SESSION = os.path.join(kit_cells.SCRIPTS, "idle_power.tcl")

LIMIT_PCT = 15.0
LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
LEVELS = ["top"] + LANES

# The sign-off's power corner
CORNER = "TT"
CELL_KINDS = ("clock", "sequential", "combinational")

# Run, and the FIGURE lines that bound its window
RUNS = {"workload": ("+test=workload", "workload_from_ns", "workload_to_ns"),
        "idle": ("+test=idle", "idle_from_ns", "idle_to_ns")}

# Share of the design's nets that the simulation must annotate
ANNOTATED_PCT = 95.0
SIM_MINUTES = 20
STA_MINUTES = 30


class CheckError(Exception):
    pass


def run(command, log_path, minutes, cwd=REPO):
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd,
                                    timeout=minutes * 60)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{os.path.basename(command[0])} did not finish within {minutes:g} minutes, "
                         f"see {log_path}")
    return result.returncode


def tail(path, lines=15):
    return check_scan_shift.tail(path, lines)


# A file is rewritten only when its text changes, so that an unchanged
# netlist does not rebuild the simulation model.
def write_text(path, text):
    if os.path.isfile(path):
        with open(path) as handle:
            if handle.read() == text:
                return
    with open(path, "w") as handle:
        handle.write(text)


# ---------------------------------------------------------------- simulation copies
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+ |[A-Za-z_][\w$]*)\s*;\s*$")
SAMPLED = 64


def module_nets(text, path):
    """Every port and wire bit of each module, in the netlist's own spelling."""
    modules = {}
    current = None
    for number, line in enumerate(text.splitlines(), start=1):
        start = re.match(r"^\s*module\s+(\S+)\s*\(", line)
        if start:
            current = modules.setdefault(start.group(1), [])
            continue
        if current is None or not re.match(r"^\s*(input|output|inout|wire)\b", line):
            continue
        found = DECLARATION.match(line)
        if not found:
            raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
        name = found.group(4)
        if found.group(2) is None:
            current.append(name)
        else:
            low, high = sorted((int(found.group(2)), int(found.group(3))))
            current += [f"{name}[{bit}]" for bit in range(low, high + 1)]
    return modules


# Verilator's tracing fails on this testbench with an internal error, so
# each netlist module samples its own nets through DPI, 64 to a call.
def sampling(nets):
    lines = ["",
             '  import "DPI-C" function int activity_register(input string path, input int count);',
             '  import "DPI-C" function void activity_sample(input int index, input longint unsigned value);',
             f'  int activity_base = activity_register($sformatf("%m"), {(len(nets) + SAMPLED - 1) // SAMPLED});']
    for word, at in enumerate(range(0, len(nets), SAMPLED)):
        group = ", ".join(reversed(nets[at:at + SAMPLED]))
        lines.append(f"  always_comb activity_sample(activity_base + {word}, 64'({{{group}}}));")
    return "\n".join(lines) + "\n"


def simulation_copy(netlist, out_dir):
    with open(netlist) as handle:
        text = re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", handle.read())
    modules = module_nets(text, netlist)
    if not modules:
        raise CheckError(f"{netlist}: no module")
    pieces = re.split(r"^(\s*endmodule\b.*)$", text, flags=re.M)
    names = list(modules)
    if len(pieces) != 2 * len(names) + 1:
        raise CheckError(f"{netlist}: modules and endmodule lines do not pair up")
    body = ""
    for index, name in enumerate(names):
        body += pieces[2 * index] + sampling(modules[name]) + pieces[2 * index + 1]
    body += pieces[-1]
    os.makedirs(out_dir, exist_ok=True)
    copy = os.path.join(out_dir, os.path.basename(netlist).replace(".v", "") + ".sim.v")
    write_text(copy, body)
    return copy, modules


def build(args, design, out_dir):
    bench = design["bench"]
    packages = [os.path.join(REPO, name) for name in design["files"] if name.endswith("_pkg.sv")]
    bench_files = [os.path.join(REPO, name) for name in bench["files"]]
    models = [os.path.join(check_scan_shift.CELL_MODELS, name) for name in check_scan_shift.KIT_MODELS]
    models += [os.path.join(REPO, name) for name in check_scan_shift.OWN_MODELS]
    for path in packages + bench_files + models + [WINDOW, COUNTER]:
        if not os.path.isfile(path):
            raise CheckError(f"{path} not found")
    copies = [simulation_copy(netlist, os.path.join(out_dir, level))
              for level, netlist in (("top", args.top_netlist), ("lane", args.lane_netlist))]
    nets = {}
    for _, modules in copies:
        nets |= modules
    for name in ("bwca", "bwca_lane"):
        if name not in nets:
            raise CheckError(f"module {name} not found in the netlists")

    # Unoptimized C++ builds in about two minutes instead of eleven, and a
    # whole workload run still takes seconds. The kit's models are in 10 ps
    # steps, which would round the testbench's 588 ps half period of
    # clk_core to 590 ps unless the files without a timescale get 1 ps.
    program = os.path.join(out_dir, "obj", "power_sim")
    sources = packages + bench_files + [WINDOW] + [copy for copy, _ in copies] + models + [COUNTER]
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale") or "1ns/1ps",
               "--top-module", bench["top"],
               "-Mdir", os.path.join(out_dir, "obj"), "-o", "power_sim", "-j", str(args.threads),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD",
               "-Wno-MULTIDRIVEN", "-Wno-COMBDLY", "-Wno-LATCH", "-Wno-ZERODLY", "-CFLAGS", "-O0"] + sources
    stamp = os.path.join(out_dir, "verilator.cmd")
    write_text(stamp, " ".join(command) + "\n")
    if os.path.isfile(program) and all(os.path.getmtime(program) > os.path.getmtime(path)
                                       for path in sources + [stamp]):
        print("check_idle_power: simulation model is up to date")
        return program, nets
    log = os.path.join(out_dir, "verilator.log")
    print("check_idle_power: building the gate-level model of both levels")
    if run(command, log, 90) != 0 or not os.path.isfile(program):
        raise CheckError(f"Verilator failed, see {log}:\n{tail(log)}")
    return program, nets


# ---------------------------------------------------------------- runs
def figures_of(log):
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        raise CheckError(f"the run fails on the netlist, see {log}:\n{tail(log)}")
    return {fields[1]: float(fields[2]) for fields in (line.split() for line in lines)
            if len(fields) == 3 and fields[0] == "FIGURE"}


def simulate(program, name, plusargs, out_dir):
    """A whole run for its window, then the same run counting within it."""
    test, from_name, to_name = RUNS[name]
    log = os.path.join(out_dir, f"{name}.log")
    if run([program, test] + plusargs, log, SIM_MINUTES) != 0:
        raise CheckError(f"{name}: the run crashed on the netlist, see {log}:\n{tail(log)}")
    figures = figures_of(log)
    if from_name not in figures or to_name not in figures:
        raise CheckError(f"{name}: the run prints no FIGURE {from_name} and {to_name}, see {log}")
    window = (figures[from_name], figures[to_name])
    if not 0 <= window[0] < window[1]:
        raise CheckError(f"{name}: the window {window[0]:g} to {window[1]:g} ns is empty")

    counts = os.path.join(out_dir, f"{name}_counts.txt")
    if os.path.exists(counts):
        os.remove(counts)
    counted_log = os.path.join(out_dir, f"{name}_counted.log")
    command = [program, test] + plusargs + [f"+activity={counts}", f"+activity_from_ns={window[0]:g}",
                                            f"+activity_to_ns={window[1]:g}"]
    if run(command, counted_log, SIM_MINUTES) != 0 or not os.path.isfile(counts):
        raise CheckError(f"{name}: no activity counted, see {counted_log}:\n{tail(counted_log)}")
    if figures_of(counted_log) != figures:
        raise CheckError(f"{name}: the counted run differs from the first, see {counted_log}")
    return window, counts


# ---------------------------------------------------------------- activity
def activity_table(counts, nets, table):
    """Transitions per ns and duty of every sampled net, named as OpenSTA names them."""
    scopes = []
    words = {}
    window = None
    ended = False
    with open(counts) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.split()
            try:
                if fields[0] == "window" and len(fields) == 3:
                    window = (float(fields[1]), float(fields[2]))
                elif fields[0] == "scope" and len(fields) == 4:
                    scopes.append((fields[1], int(fields[2]), int(fields[3])))
                elif fields[0] == "word" and len(fields) == 2 + 2 * SAMPLED:
                    words[int(fields[1])] = (list(map(int, fields[2:2 + SAMPLED])),
                                             list(map(float, fields[2 + SAMPLED:])))
                elif fields == ["end"]:
                    ended = True
                else:
                    raise ValueError
            except (ValueError, IndexError):
                raise CheckError(f"{counts}:{number}: cannot read '{line.strip()[:80]}'")
    if not ended or window is None or window[1] <= window[0]:
        raise CheckError(f"{counts} is incomplete")
    length = window[1] - window[0]
    rows = 0
    with open(table, "w") as handle:
        for path, base, count in scopes:
            parts = path.split(".")
            if parts[:2] != ["bwca_tb", "dut"]:
                raise CheckError(f"{counts}: scope {path} is not inside bwca_tb.dut")
            prefix = "".join(f"{part}/" for part in parts[2:])
            module = "bwca_lane" if prefix else "bwca"
            names = nets[module]
            if count != (len(names) + SAMPLED - 1) // SAMPLED:
                raise CheckError(f"{counts}: scope {path} has {count} words for {len(names)} nets")
            for index, name in enumerate(names):
                toggles, high = words[base + index // SAMPLED]
                bit = index % SAMPLED
                plain = re.sub(r"[\\ ]", "", name)
                handle.write(f"{prefix}{plain}\t{toggles[bit] / length:.6g}\t{min(1.0, high[bit] / length):.6g}\n")
                rows += 1
    return rows, length


# ---------------------------------------------------------------- power
def power(args, name, table, out_dir):
    try:
        libs = check_flat_timing.corner_libs(CORNER, out_dir, gate_copies=False)
    except check_flat_timing.CheckError as error:
        raise CheckError(str(error))
    spef = {key: "" for key in ("top_spef", "lane_spef")}
    for key, pattern in (("top_spef", args.top_spef), ("lane_spef", args.lane_spef)):
        if pattern:
            spef[key] = os.path.abspath(pattern.replace("{corner}", CORNER))
            if not os.path.isfile(spef[key]):
                raise CheckError(f"parasitics {spef[key]} not found")
    settings = {"libs": "[list " + " ".join("{" + lib + "}" for lib in libs) + "]",
                "top": "{" + os.path.abspath(args.top_netlist) + "}",
                "lane": "{" + os.path.abspath(args.lane_netlist) + "}",
                "lanes": "[list " + " ".join(LANES) + "]",
                "top_spef": "{" + spef["top_spef"] + "}",
                "lane_spef": "{" + spef["lane_spef"] + "}",
                "sdc": "{" + os.path.abspath(args.sdc) + "}",
                "activity": "{" + table + "}",
                "report": "{" + os.path.join(out_dir, f"{name}_power.rpt") + "}"}
    script = os.path.join(out_dir, f"{name}_power.tcl")
    with open(script, "w") as handle:
        for key, value in settings.items():
            array = "levels" if key in check_flat_timing.LEVEL_KEYS else "power"
            handle.write(f"set {array}({key}) {value}\n")
        handle.write(f"source {{{SESSION}}}\n")
    log = os.path.join(out_dir, f"{name}_power.log")
    if run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", script], log, STA_MINUTES) != 0:
        raise CheckError(f"{name}: OpenSTA failed, see {log}:\n{tail(log)}")

    with open(log, errors="replace") as handle:
        text = handle.read()
    problems = re.findall(r"^.*(?:Error|ERROR).*$|^.*STA-\d+.* not found.*$", text, re.M)
    if problems:
        raise CheckError(f"{name}: OpenSTA reported {len(problems)} problems, first "
                         f"'{problems[0].strip()}', see {log}")
    lines = [line.split() for line in text.splitlines() if line.startswith("POWER ")]
    if not lines or lines[-1] != ["POWER", "end"]:
        raise CheckError(f"{name}: the power session ended early, see {log}:\n{tail(log)}")
    result = {"groups": {}, "trees": {}}
    for fields in lines[:-1]:
        try:
            if fields[1] == "nets" and len(fields) == 6:
                result["nets"] = dict(zip(("annotated", "design", "simulated", "found"), map(int, fields[2:])))
            elif fields[1] == "parasitics" and len(fields) == 4:
                result["unannotated_drivers"] = dict(zip(("loaded", "floating"), map(int, fields[2:])))
            elif fields[1] in ("group", "tree") and len(fields) == 9 and fields[2] in LEVELS \
                    and (fields[1] == "tree" or fields[3] in CELL_KINDS + ("macros",)):
                values = dict(zip(("count", "internal_w", "switching_w", "leakage_w", "total_w"),
                                  map(float, fields[4:])))
                values["count"] = int(values["count"])
                result[f"{fields[1]}s"][f"{fields[2]} {fields[3]}"] = values
            else:
                raise ValueError
        except ValueError:
            raise CheckError(f"{name}: cannot read '{' '.join(fields)}' in {log}")
    if "nets" not in result or not result["groups"]:
        raise CheckError(f"{name}: no net count or power groups in {log}")
    if spef["top_spef"]:
        drivers = result.get("unannotated_drivers")
        if drivers is None:
            raise CheckError(f"{name}: no parasitic annotation count in {log}")
        if drivers["loaded"]:
            raise CheckError(f"{name}: {drivers['loaded']} drivers of loaded nets have no parasitics, "
                             f"so the SPEF does not fit the netlists, see {log}")
    for level in LEVELS:
        if not any(key.startswith(f"{level} ") for key in result["groups"]):
            raise CheckError(f"{name}: no cells of {level} in {log}")
        if f"{level} clock" not in result["groups"]:
            raise CheckError(f"{name}: {level} has no clock tree in {log}")
    return result


def kind_power(result, kinds):
    return sum(values["total_w"] for key, values in result["groups"].items() if key.split()[1] in kinds)


def cell_power(result):
    return kind_power(result, CELL_KINDS)


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="idle standard-cell power against the workload's")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--top-spef", default="", help=f"SPEF of the top; {{corner}} stands for {CORNER}")
    parser.add_argument("--lane-spef", default="", help="SPEF of the lane, read for every copy")
    parser.add_argument("--sdc", required=True, help="function mode SDC, for port drivers and loads")
    parser.add_argument("--limit-pct", type=float, default=LIMIT_PCT)
    parser.add_argument("--activity", action="append", default=[], metavar="RUN=TABLE",
                        help="activity of a run from a table (net, transitions per ns, duty) instead of simulation")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--out", default="build/checks2/idle_power")
    args = parser.parse_args()

    out_dir = os.path.abspath(args.out)
    os.makedirs(out_dir, exist_ok=True)
    summary = {"top_netlist": args.top_netlist, "lane_netlist": args.lane_netlist,
               "top_spef": args.top_spef or None, "lane_spef": args.lane_spef or None,
               "limit_pct": args.limit_pct, "runs": {}}
    try:
        # ------------------------------------------------------------ inputs
        for path in (args.top_netlist, args.lane_netlist, args.sdc, DESIGN):
            if not os.path.isfile(path):
                raise CheckError(f"{path} not found")
        if bool(args.top_spef) != bool(args.lane_spef):
            raise CheckError("give SPEF for both levels or for neither")
        with open(DESIGN) as handle:
            design = json.load(handle)
        period_ns = design["clocks"][0]["period_ns"]
        plusargs = [f"+period_ns={period_ns:g}"]
        if not args.top_spef:
            print("check_idle_power: note: no SPEF given, so wires add no capacitance")

        # ------------------------------------------------------------ activity and power
        program, nets = build(args, design, out_dir)
        given = {}
        for entry in args.activity:
            name, _, table = entry.partition("=")
            if name not in RUNS or not os.path.isfile(table):
                raise CheckError(f"--activity {entry}: run name or table missing")
            given[name] = os.path.abspath(table)
        for name in RUNS:
            if name in given:
                print(f"check_idle_power: note: {name} activity is taken from {given[name]}, not simulated")
                table, window = given[name], None
            else:
                window, counts = simulate(program, name, plusargs, out_dir)
                table = os.path.join(out_dir, f"{name}_activity.tsv")
                activity_table(counts, nets, table)
            result = power(args, name, table, out_dir)
            result["window_ns"] = list(window) if window else None
            summary["runs"][name] = result
            counted = result["nets"]
            share = 100.0 * counted["annotated"] / max(1, counted["design"])
            span = f"{window[0]:g} to {window[1]:g} ns" if window else "given table"
            print(f"check_idle_power: {name}: {span}, {counted['annotated']} of "
                  f"{counted['design']} nets annotated ({share:.1f}%), "
                  f"{counted['simulated'] - counted['found']} simulated nets not in the netlist")
            if share < ANNOTATED_PCT:
                raise CheckError(f"{name}: only {share:.1f}% of the nets have simulated activity "
                                 f"(at least {ANNOTATED_PCT:g}% needed), see {table}")
    except (CheckError, OSError, KeyError, json.JSONDecodeError) as error:
        print(f"check_idle_power: FAIL: {error}")
        return 1

    # ---------------------------------------------------------------- verdict
    print(f"check_idle_power:   {'run':8s} {'level':8s} " + " ".join(f"{kind:>13s}" for kind in CELL_KINDS)
          + f" {'macros':>13s} {'total':>9s} (mW, corner {CORNER})")
    for name, result in summary["runs"].items():
        for level in LEVELS:
            row = [result["groups"].get(f"{level} {kind}", {"total_w": 0.0})["total_w"] * 1e3
                   for kind in CELL_KINDS + ("macros",)]
            print(f"check_idle_power:   {name:8s} {level:8s} " + " ".join(f"{value:13.3f}" for value in row)
                  + f" {sum(row):9.3f}")
        for key, values in sorted(result["trees"].items()):
            print(f"check_idle_power:   {name:8s} {key:24s} clock tree, {values['count']:5d} cells "
                  f"{values['total_w'] * 1e3:9.3f} mW")
    workload = cell_power(summary["runs"]["workload"])
    idle = cell_power(summary["runs"]["idle"])
    share = 100.0 * idle / workload if workload > 0 else float("inf")
    passed = workload > 0 and share <= args.limit_pct
    for name, result in summary["runs"].items():
        summary[f"{name}_clock_mw"] = kind_power(result, ("clock",)) * 1e3
        summary[f"{name}_macros_mw"] = kind_power(result, ("macros",)) * 1e3
        summary[f"{name}_total_mw"] = kind_power(result, CELL_KINDS + ("macros",)) * 1e3
    summary |= {"corner": CORNER, "workload_cells_mw": workload * 1e3, "idle_cells_mw": idle * 1e3,
                "idle_pct": share, "verdict": "PASS" if passed else "FAIL"}
    summary_path = os.path.join(out_dir, "idle_power.json")
    with open(summary_path, "w") as handle:
        json.dump(summary, handle, indent=2)
    print(f"check_idle_power: {'PASS' if passed else 'FAIL'}: idle standard-cell power {idle * 1e3:.3f} mW "
          f"is {share:.1f}% of the workload's {workload * 1e3:.3f} mW (limit {args.limit_pct:g}%), "
          f"with macros {summary['idle_total_mw']:.3f} and {summary['workload_total_mw']:.3f} mW, "
          f"figures in {summary_path}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
