# ============================================================================
# kit_cells.py : ASAP7 cell classes and database summaries
# ============================================================================

import json
import os
import re
import subprocess
import tempfile

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
SCRIPTS = os.path.dirname(os.path.abspath(__file__))

# ---------------------------------------------------------------- cell names
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
SLVT_CELL = re.compile(r"_ASAP7_75t_SL$")

# Physical-only cells carry no logic and are left out of cell counts
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}


def is_standard(name):
    return bool(STANDARD_CELL.search(name))


def is_logic(name, kind=None):
    return is_standard(name) and not PHYSICAL_CELL.match(name) and kind not in PHYSICAL_TYPES


def kit_lefs():
    lef = os.path.join(PLATFORM, "lef")
    names = ["asap7_tech_1x_201209.lef",
             "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef",
             "fakeram_256x128.lef",
             "fakeram_256x64.lef",
             "fakeregfile_32x46.lef"]
    return [os.path.join(lef, name) for name in names]


# ---------------------------------------------------------------- databases
def summarize(path, extra_lefs=()):
    """Outline and master counts of an .odb, or of a .def on the kit LEFs."""
    if not os.path.isfile(path):
        raise FileNotFoundError(f"{path} not found")
    lefs = []
    if path.endswith(".def"):
        lefs = kit_lefs() + list(extra_lefs)
        for lef in lefs:
            if not os.path.isfile(lef):
                raise FileNotFoundError(f"{lef} not found")
    with tempfile.TemporaryDirectory() as work:
        out = os.path.join(work, "summary.json")
        command = ["openroad", "-python", "-no_init", "-exit",
                   os.path.join(SCRIPTS, "odb_summary.py"), out, path] + lefs
        result = subprocess.run(command, capture_output=True, text=True)
        # Stack frames of a crash are left out of the message
        lines = [line for line in (result.stdout + result.stderr).splitlines()
                 if not re.match(r"^\s*\d+# ", line)]
        errors = [line for line in lines if re.search(r"ERROR|error:|Error", line)]
        if result.returncode != 0 or errors or not os.path.isfile(out):
            shown = "\n".join(errors[:10] or lines[-10:])
            raise RuntimeError(f"OpenROAD could not read {path}:\n{shown}")
        with open(out) as handle:
            return json.load(handle)
