#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : floorplan and scan targets of a placed level
# ============================================================================

import json
import sys

# ---------------------------------------------------------------- targets
MACRO_AREA_UM2 = {"fakeram_256x128": 16.72 * 84.0, "fakeram_256x64": 16.72 * 42.0,
                  "fakeregfile_32x46": 6.08 * 16.8}
LANES = 4
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
KEEPOUT_UM = 1.0
CHAIN_LIMIT = 512
CHAIN_SLACK = 1.05
SLVT_SHARE = 0.35

TARGETS = {
    "bwca": {"pin_side": "west", "chains": 32, "max_layer": "M7", "supply_layers": ["M9"]},
    "bwca_lane": {"pin_side": "south", "chains": 3, "max_layer": "M6", "supply_layers": ["M6"]},
}


def lane_macro_area():
    return 4 * MACRO_AREA_UM2["fakeram_256x128"] + MACRO_AREA_UM2["fakeregfile_32x46"]


def check(facts):
    level = facts["level"]
    target = TARGETS[level]
    failures, notes = [], []
    core = facts["core"]
    core_width, core_height = core[2] - core[0], core[3] - core[1]

    # ---------------------------------------------------------------- outline
    if level == "bwca":
        aspect = core_width / core_height
        notes.append(f"core {core_width:.2f} x {core_height:.2f} um, aspect {aspect:.3f}")
        if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
            failures.append(("aspect", f"core aspect {aspect:.3f}, target {ASPECT}"))
        synthesized = facts["synthesized_cell_area_um2"]
        macros = sum(MACRO_AREA_UM2[m["master"]] for m in facts["macros"] if m["master"] in MACRO_AREA_UM2)
        macros += LANES * lane_macro_area()
        cells = synthesized["bwca"] + LANES * synthesized["bwca_lane"]
        utilization = (cells + macros) / (core_width * core_height)
        notes.append(f"synthesized cells {cells:.0f} um2 and macros {macros:.0f} um2 "
                     f"fill {100 * utilization:.1f}% of the core")
        if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
            failures.append(("utilization", f"utilization {100 * utilization:.1f}%, target {100 * UTILIZATION:.0f}%"))

    # ---------------------------------------------------------------- macros
    for macro in facts["macros"]:
        name, master, orient, box = macro["name"], macro["master"], macro["orient"], macro["box"]
        if level == "bwca_lane" and master == "fakeram_256x128":
            west = (box[0] + box[2]) / 2 < (core[0] + core[2]) / 2
            wanted = "MY" if west else "R0"
            if orient != wanted:
                failures.append(("orientation", f"{name} is {orient}, its {'west' if west else 'east'} column needs {wanted}"))
        elif level == "bwca" and master == "bwca_lane":
            if orient != "R0" or abs(box[3] - core[3]) > 0.1:
                failures.append(("orientation", f"{name} is {orient} with top edge {box[3]:.2f}, lanes need R0 on the north edge"))
        elif level == "bwca" and master.startswith("fakeram"):
            if orient != "MY":
                failures.append(("orientation", f"{name} is {orient}, the memory column needs MY"))
        elif orient != "R0":
            failures.append(("orientation", f"{name} is {orient}, needs R0"))
        rows = facts["row_keepout_um"][name]
        if rows < KEEPOUT_UM:
            failures.append(("keepout", f"a row comes {rows:.2f} um from {name}, keep-out {KEEPOUT_UM} um"))
        keepout = facts["keepout_um"][name]
        if facts["legal"] and keepout < KEEPOUT_UM:
            failures.append(("keepout", f"a cell stands {keepout:.2f} um from {name}, keep-out {KEEPOUT_UM} um"))

    if not facts["legal"]:
        notes.append("cells are not legalized yet, so keep-outs are judged by the rows alone")

    # ---------------------------------------------------------------- pins
    stray = [pin for pin in facts["pins"] if pin["side"] != target["pin_side"]]
    for pin in stray[:10]:
        failures.append(("pin_side", f"pin {pin['name']} is on the {pin['side']} edge, not the {target['pin_side']}"))
    if len(stray) > 10:
        failures.append(("pin_side", f"{len(stray) - 10} more pins are off the {target['pin_side']} edge"))

    # ---------------------------------------------------------------- layers
    settings = facts["settings"]
    if settings.get("MAX_ROUTING_LAYER") != target["max_layer"]:
        failures.append(("routing_layers", f"signals routed up to {settings.get('MAX_ROUTING_LAYER')}, target {target['max_layer']}"))
    limit = int(target["max_layer"][1:])
    for pin in facts["pins"]:
        if int(pin["layer"][1:]) > limit:
            failures.append(("routing_layers", f"pin {pin['name']} is on {pin['layer']}, above {target['max_layer']}"))
            break
    if facts["supply_pin_layers"] != target["supply_layers"]:
        failures.append(("supply_layers", f"supply pins on {facts['supply_pin_layers']}, target {target['supply_layers']}"))

    # ---------------------------------------------------------------- scan
    chains = facts["chains"]
    if len(chains) != target["chains"]:
        failures.append(("scan_count", f"{len(chains)} scan chains, target {target['chains']}"))
    longest = max((chain["length"] for chain in chains), default=0)
    notes.append(f"{len(chains)} chains, lengths {min(c['length'] for c in chains)} to {longest}")
    for chain in chains:
        if chain["length"] > CHAIN_LIMIT * CHAIN_SLACK:
            failures.append(("scan_length", f"chain {chain['index']} holds {chain['length']} flops, limit about {CHAIN_LIMIT}"))
        if len(chain["clocks"]) != 1:
            failures.append(("scan_clocks", f"chain {chain['index']} mixes clocks {chain['clocks']}"))
        if not chain["ends_at_port"]:
            failures.append(("scan_ends", f"chain {chain['index']} does not reach scan_out[{chain['index']}]"))
        if chain["ends_on_first_stage"]:
            failures.append(("scan_first_stage", f"chain {chain['index']} ends on a synchronizer's first stage"))
    if facts["unchained_flops"]:
        failures.append(("scan_unchained", f"{facts['unchained_flops']} scan flops are in no chain"))

    # ---------------------------------------------------------------- threshold voltage
    share = facts["slvt_cells"] / max(facts["std_cells"], 1)
    notes.append(f"SLVT share {100 * share:.1f}% of {facts['std_cells']} cells")
    if share > SLVT_SHARE:
        failures.append(("slvt_share", f"SLVT share {100 * share:.1f}%, limit {100 * SLVT_SHARE:.0f}%"))
    return failures, notes


# A known miss stands in signoff/pending as a row whose key is
# check_floorplan.LEVEL.ITEM, and is then reported without failing. A row
# under which nothing fails is itself a failure.
def pending_rows(path="signoff/pending"):
    rows = {}
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.split(None, 1)
                if fields and fields[0].startswith("check_floorplan."):
                    rows[fields[0]] = fields[1].strip() if len(fields) > 1 else ""
    except FileNotFoundError:
        pass
    return rows


def main():
    status = 0
    paths = [path for path in sys.argv[1:] if path != "--no-pending"]
    pending = {} if "--no-pending" in sys.argv else pending_rows()
    for path in paths:
        with open(path) as handle:
            facts = json.load(handle)
        level = facts["level"]
        failures, notes = check(facts)
        for note in notes:
            print(f"{level}: {note}")
        missed, failed = set(), False
        for item, message in failures:
            key = f"check_floorplan.{level}.{item}"
            if key in pending:
                print(f"{level}: PENDING {message} ({key}: {pending[key]})")
            else:
                print(f"{level}: FAIL {message}")
                failed = True
            missed.add(key)
        for key in pending:
            if key.startswith(f"check_floorplan.{level}.") and key not in missed:
                print(f"{level}: FAIL pending row {key} covers nothing that fails")
                failed = True
        verdict = "FAIL" if failed else ("OPEN" if missed else "PASS")
        print(f"{level}: {verdict} floorplan and scan targets ({path})")
        status |= failed
    return status


if __name__ == "__main__":
    sys.exit(main())
