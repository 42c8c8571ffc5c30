#!/usr/bin/env python3
# ============================================================================
# check_flat_timing.py : flat timing of the top with its four lanes
# ============================================================================

import argparse
import concurrent.futures
import gzip
import json
import os
import re
import subprocess
import sys

import kit_cells

REPO = os.path.dirname(kit_cells.SCRIPTS)
LIB_DIR = os.path.join(kit_cells.PLATFORM, "lib", "NLDM")
SETTINGS = os.path.join(REPO, "flow", "common", "settings.mk")
SESSION = os.path.join(kit_cells.SCRIPTS, "flat_timing.tcl")

# Sign-off's names of the kit's corners, with their roles
CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}
KIT_LIBS = ["asap7sc7p5t_AO_{vt}VT_{corner}_nldm_211120.lib.gz",
            "asap7sc7p5t_INVBUF_{vt}VT_{corner}_nldm_220122.lib.gz",
            "asap7sc7p5t_OA_{vt}VT_{corner}_nldm_211120.lib.gz",
            "asap7sc7p5t_SEQ_{vt}VT_{corner}_nldm_220123.lib",
            "asap7sc7p5t_SIMPLE_{vt}VT_{corner}_nldm_211120.lib.gz"]
MACRO_LIBS = ["fakeram_256x128.lib", "fakeram_256x64.lib", "fakeregfile_32x46.lib"]
LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]

# Settings of read_levels.tcl, which both checks share
LEVEL_KEYS = ("libs", "top", "lane", "lanes", "top_spef", "lane_spef")

SKEW_LIMIT_PS = 80.0
SESSION_MINUTES = 30

# The kit's clock gates pass no rising edge in OpenSTA once ENA or SE is
# held at 1, so in shift mode every register behind a gate would go untimed.
# The run-time copies of the sequential views drop that condition.
GATE_CONDITION = re.compile(r'^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$', re.M)


class CheckError(Exception):
    pass


def tail(path, lines=15):
    with open(path, errors="replace") as handle:
        return "".join(handle.readlines()[-lines:])


# ---------------------------------------------------------------- libraries
def flow_vts():
    """The Vt flavours that the flow maps to, from its shared settings."""
    with open(SETTINGS) as handle:
        found = re.search(r"^export ASAP7_USE_VT\s*=\s*(.+)$", handle.read(), re.M)
    if not found:
        raise CheckError(f"{SETTINGS}: ASAP7_USE_VT not found")
    return [name.removesuffix("VT") for name in found.group(1).split()]


def corner_libs(corner, out_dir, gate_copies=True):
    libs = []
    for vt in flow_vts():
        for pattern in KIT_LIBS:
            path = os.path.join(LIB_DIR, pattern.format(vt=vt, corner=corner))
            if not os.path.isfile(path):
                raise CheckError(f"{path} not found")
            if gate_copies and "_SEQ_" in pattern:
                path = gate_copy(path, out_dir)
            libs.append(path)
    for name in MACRO_LIBS:
        path = os.path.join(LIB_DIR, name)
        if not os.path.isfile(path):
            raise CheckError(f"{path} not found")
        libs.append(path)
    return libs


def gate_copy(path, out_dir):
    copy = os.path.join(out_dir, "liberty", os.path.basename(path).removesuffix(".gz"))
    if os.path.isfile(copy) and os.path.getmtime(copy) > os.path.getmtime(path):
        return copy
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text, count = GATE_CONDITION.subn("", handle.read())
    if count == 0:
        raise CheckError(f"{path}: no clock-gate condition found to drop")
    os.makedirs(os.path.dirname(copy), exist_ok=True)
    with open(copy, "w") as handle:
        handle.write(text)
    return copy


# ---------------------------------------------------------------- sessions
def tcl_list(items):
    return "[list " + " ".join("{" + item + "}" for item in items) + "]"


def spef_of(pattern, corner):
    if not pattern:
        return ""
    path = pattern.replace("{corner}", corner)
    if not os.path.isfile(path):
        raise CheckError(f"parasitics {path} not found")
    return os.path.abspath(path)


def write_session(args, corner, mode, sdc, out_dir):
    name = f"{mode}_{corner}"
    settings = {
        "libs": tcl_list(corner_libs(corner, out_dir)),
        "top": "{" + os.path.abspath(args.top_netlist) + "}",
        "lane": "{" + os.path.abspath(args.lane_netlist) + "}",
        "lanes": tcl_list(args.lanes),
        "top_spef": "{" + spef_of(args.top_spef, corner) + "}",
        "lane_spef": "{" + spef_of(args.lane_spef, corner) + "}",
        "sdc": "{" + os.path.abspath(sdc) + "}",
        "clocks": args.clocks,
        "report": "{" + os.path.join(out_dir, name) + "}",
    }
    script = os.path.join(out_dir, f"{name}.tcl")
    with open(script, "w") as handle:
        for key, value in settings.items():
            array = "levels" if key in LEVEL_KEYS else "flat"
            handle.write(f"set {array}({key}) {value}\n")
        handle.write(f"source {{{SESSION}}}\n")
    return name, script


def run_session(name, script, out_dir, minutes):
    log = os.path.join(out_dir, f"{name}.log")
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", script]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    cwd=REPO, timeout=minutes * 60)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{name}: OpenSTA did not finish within {minutes} minutes, see {log}")
    if result.returncode != 0:
        raise CheckError(f"{name}: OpenSTA failed, see {log}:\n{tail(log)}")
    return log


# ---------------------------------------------------------------- results
def read_session(name, log, lanes):
    with open(log, errors="replace") as handle:
        text = handle.read()
    lost = re.findall(r"^.*(?:Error|ERROR).*$|^.*STA-\d+.* not found.*$", text, re.M)
    if lost:
        raise CheckError(f"{name}: OpenSTA reported {len(lost)} problems, first '{lost[0].strip()}', see {log}")
    lines = [line.split() for line in text.splitlines() if line.startswith("FLAT ")]
    if not lines or lines[-1] != ["FLAT", "end"]:
        raise CheckError(f"{name}: the session ended early, see {log}:\n{tail(log)}")
    found = {"registers": {}}
    for fields in lines[:-1]:
        try:
            if fields[1] in ("setup_ns", "hold_ns", "skew_ns"):
                value = None if fields[2] == "none" else float(fields[2])
                found[fields[1]] = {"value": value, "at": fields[3:]}
            elif fields[1] == "unreached" and len(fields) == 3:
                found["unreached"] = int(fields[2])
            elif fields[1] == "registers" and len(fields) == 7:
                found["registers"][fields[2]] = {
                    "clocked": int(fields[3]), "total": int(fields[4]),
                    "first_ns": None if fields[5] == "none" else float(fields[5]),
                    "last_ns": None if fields[6] == "none" else float(fields[6])}
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise CheckError(f"{name}: cannot read '{' '.join(fields)}' in {log}")
    for key in ("setup_ns", "hold_ns", "skew_ns", "unreached"):
        if key not in found:
            raise CheckError(f"{name}: no {key} line in {log}")
    for level in ["top"] + lanes:
        if level not in found["registers"]:
            raise CheckError(f"{name}: no register count of {level} in {log}")
    return found


def judge(name, found, clocks, skew_limit_ps):
    verdicts = []

    def item(ok, text):
        verdicts.append(ok)
        print(f"check_flat_timing: {'PASS' if ok else 'FAIL'}: {name}: {text}")

    for key in ("setup_ns", "hold_ns"):
        slack = found[key]["value"]
        check = key.removesuffix("_ns")
        if slack is None:
            item(False, f"no constrained {check} path")
        else:
            item(slack >= 0, f"worst {check} slack {slack * 1e3:+.1f} ps at {' '.join(found[key]['at'])}")

    for level, count in found["registers"].items():
        ok = count["total"] > 0 and count["clocked"] == count["total"] if level != "top" else count["clocked"] > 0
        text = f"{level} has {count['clocked']} of {count['total']} registers on clk_core"
        if count["first_ns"] is not None:
            text += f", arrivals {count['first_ns'] * 1e3:.1f} to {count['last_ns'] * 1e3:.1f} ps"
        item(ok, text)

    if found["unreached"]:
        item(False, f"{found['unreached']} clk_core registers get no rising clock edge")

    skew = found["skew_ns"]["value"]
    if clocks != "propagated":
        item(False, "core clock skew not measured, because the clocks are ideal")
    elif skew is None:
        item(False, "no clk_core register reached, so the core clock skew is not measured")
    else:
        early, late = (found["skew_ns"]["at"] + ["?", "?"])[:2]
        item(skew * 1e3 <= skew_limit_ps,
             f"core clock skew {skew * 1e3:.1f} ps over both levels (limit {skew_limit_ps:.0f} ps), "
             f"from {early} to {late}")
    return all(verdicts)


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="flat timing of the top with its lanes")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--top-spef", default="", help="SPEF of the top; {corner} stands for SS, TT or FF")
    parser.add_argument("--lane-spef", default="", help="SPEF of the lane, read for every copy")
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=FILE")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--clocks", choices=["propagated", "ideal"], default="propagated")
    parser.add_argument("--lanes", nargs="+", default=LANES)
    parser.add_argument("--skew-limit-ps", type=float, default=SKEW_LIMIT_PS)
    parser.add_argument("--minutes", type=float, default=SESSION_MINUTES, help="time-out of each session")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--out", default="build/checks2/flat_timing")
    args = parser.parse_args()

    out_dir = os.path.abspath(args.out)
    os.makedirs(out_dir, exist_ok=True)
    summary = {"clocks": args.clocks, "top_netlist": args.top_netlist, "lane_netlist": args.lane_netlist,
               "top_spef": args.top_spef or None, "lane_spef": args.lane_spef or None,
               "skew_limit_ps": args.skew_limit_ps, "sessions": {}}
    try:
        # ------------------------------------------------------------ inputs
        for path in (args.top_netlist, args.lane_netlist):
            if not os.path.isfile(path):
                raise CheckError(f"netlist {path} not found")
        if bool(args.top_spef) != bool(args.lane_spef):
            raise CheckError("give SPEF for both levels or for neither")
        modes = []
        for entry in args.sdc:
            mode, _, sdc = entry.partition("=")
            if not mode or not os.path.isfile(sdc):
                raise CheckError(f"--sdc {entry}: mode name or SDC file missing")
            modes.append((mode, sdc))
        if not args.top_spef:
            print("check_flat_timing: note: no SPEF given, so every wire is ideal")

        # ------------------------------------------------------------ sessions
        sessions = [write_session(args, corner, mode, sdc, out_dir)
                    for corner in args.corners for mode, sdc in modes]
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            logs = {name: pool.submit(run_session, name, script, out_dir, args.minutes)
                    for name, script in sessions}
            results = {name: read_session(name, future.result(), args.lanes) for name, future in logs.items()}
    except (CheckError, OSError) as error:
        print(f"check_flat_timing: FAIL: {error}")
        return 1

    # ---------------------------------------------------------------- verdict
    passed = True
    for name, found in results.items():
        passed &= judge(name, found, args.clocks, args.skew_limit_ps)
        summary["sessions"][name] = found
    summary["verdict"] = "PASS" if passed else "FAIL"
    summary_path = os.path.join(out_dir, "flat_timing.json")
    with open(summary_path, "w") as handle:
        json.dump(summary, handle, indent=2)
    print(f"check_flat_timing: {summary['verdict']}: {len(results)} sessions, figures in {summary_path}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
