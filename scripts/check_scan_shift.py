#!/usr/bin/env python3
# ============================================================================
# check_scan_shift.py : shift simulation through every scan chain
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

import kit_cells
import verilog_netlist

REPO = os.path.dirname(kit_cells.SCRIPTS)
CELL_MODELS = os.path.join(kit_cells.PLATFORM, "verilog", "stdcell")
KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v",
              "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
              "dff.v",
              "empty.v"]
OWN_MODELS = ["tb/asap7_seq_cells.v",
              "tb/macros/fakeram_256x128.v",
              "tb/macros/fakeram_256x64.v",
              "tb/macros/fakeregfile_32x46.v"]

SHIFT_HALF_NS = 5
EXTRA_CYCLES = 64
SEED = 1


class CheckError(Exception):
    pass


def run(command, log_path):
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    return result.returncode


def tail(path, lines=15):
    with open(path) as handle:
        return "".join(handle.readlines()[-lines:])


# ---------------------------------------------------------------- netlists
def netlist_of(path, out_dir):
    """A Verilog netlist of path, written by OpenROAD for a database."""
    if not os.path.isfile(path):
        raise CheckError(f"{path} not found")
    if path.endswith(".v"):
        return path
    name = os.path.basename(os.path.dirname(os.path.dirname(path))) or "design"
    netlist = os.path.join(out_dir, f"{name}.{os.path.basename(path)}.v")
    script = os.path.join(out_dir, f"{name}.write_verilog.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {os.path.abspath(path)}\nwrite_verilog {os.path.abspath(netlist)}\n")
    log = script.replace(".tcl", ".log")
    if run(["openroad", "-no_init", "-exit", script], log) != 0 or not os.path.isfile(netlist):
        raise CheckError(f"OpenROAD could not write the netlist of {path}:\n{tail(log)}")
    return netlist


# Only the RVT models ship, so every Vt flavour is simulated on them
def simulation_copy(netlist, out_dir):
    copy = os.path.join(out_dir, os.path.basename(netlist).replace(".v", ".sim.v"))
    with open(netlist) as source, open(copy, "w") as target:
        for line in source:
            target.write(re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", line))
    return copy


# ---------------------------------------------------------------- chain lists
def read_chains(path):
    """Chains of a list written by the scan step, as index: (clock, length, ends)."""
    if not os.path.isfile(path):
        raise CheckError(f"chain list {path} not found")
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if not line.strip():
                continue
            fields = line.split()
            if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
                raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
            index = int(fields[0])
            length = int(fields[2])
            if length == 0 or index in chains:
                raise CheckError(f"{path}:{number}: chain {index} is empty or listed twice")
            ends = [re.sub(r"\\([\[\]])", r"\1", name) for name in fields[3:5]]
            chains[index] = (fields[1], length, ends)
    if not chains:
        raise CheckError(f"chain list {path} holds no chain")
    return chains


def check_sources(path, chains, designs, modules):
    """The chain list must come from the run that wrote the databases."""
    for design in designs:
        if design.endswith(".odb") and os.path.getmtime(path) > os.path.getmtime(design):
            raise CheckError(f"{path} is newer than {design}, so the flow is being rerun")
    names = {name for module in modules for _, name, _ in module.instances}
    for index, (_, _, ends) in chains.items():
        for end in ends:
            # A chain can end on a block's segment, listed as INSTANCE/PIN
            name = end.split("/")[0]
            if name not in names:
                raise CheckError(f"{path}: {end}, an end of chain {index}, is not in the netlist")


# ---------------------------------------------------------------- bench
def write_bench(path, top, chains, cycles):
    ports = top.ports
    if "scan_in" not in ports or "scan_out" not in ports:
        raise CheckError(f"{top.name} has no scan_in or scan_out port")
    width = ports["scan_in"][1]
    if ports["scan_out"][1] != width:
        raise CheckError("scan_in and scan_out differ in width")
    missing = [index for index in range(width) if index not in chains]
    extra = [index for index in chains if index >= width]
    if missing or extra:
        raise CheckError(f"scan ports and chain list disagree: no chain listed for "
                         f"{missing or 'none'}, no port for {extra or 'none'}")
    clocks = sorted({clock for clock, _, _ in chains.values()})
    for clock in clocks:
        if ports.get(clock, ("", 0))[0] != "input":
            raise CheckError(f"clock {clock} of the chain list is no input of {top.name}")
    for name in ("scan_en", "test_mode"):
        if name not in ports:
            raise CheckError(f"{top.name} has no {name} port")

    held = {"scan_en": "1'b1", "test_mode": "1'b1"}
    randomized = []
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    for name in top.port_order:
        direction, bits = ports[name]
        declaration = f"  logic [{bits - 1}:0] {name};" if bits > 1 else f"  logic {name};"
        lines.append(declaration)
        if direction != "input" or name in clocks or name == "scan_in":
            continue
        if name in held:
            continue
        # Resets are held inactive and every other functional input changes
        # in each cycle
        if re.match(r"^rst.*_n$", name):
            held[name] = "'1" if bits > 1 else "1'b1"
        else:
            randomized.append((name, bits))

    connections = ",\n".join(f"    .{name} ({name})" for name in top.port_order)
    lines += ["", "  integer trace;", "  string trace_name;", "  string clock_name;"]
    lines += [f"  bit shift_{name};" for name in clocks]
    lines += ["", f"  {top.name} dut (", connections, "  );", ""]

    def random_value(bits):
        words = (bits + 31) // 32
        return f"{bits}'({{{', '.join(['$urandom'] * words)}}})"

    # Only the clock named by +clock= runs, so that a chain holding a flop
    # of another domain stops shifting.
    lines += ["  initial begin",
              f"    void'($urandom({SEED}));",
              "    if (!$value$plusargs(\"clock=%s\", clock_name) || !$value$plusargs(\"trace=%s\", trace_name))",
              "      $fatal(1, \"+clock= and +trace= are required\");",
              "    trace = $fopen(trace_name, \"w\");"]
    lines += [f"    shift_{name} = clock_name == \"{name}\";" for name in clocks]
    lines += [f"    {name} = 1'b0;" for name in clocks]
    lines += [f"    {name} = {value};" for name, value in held.items()]
    lines += [f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
              f"      scan_in = {random_value(width)};"]
    lines += [f"      {name} = {random_value(bits)};" for name, bits in randomized]
    lines += [f"      #{SHIFT_HALF_NS};"]
    lines += [f"      {name} = shift_{name};" for name in clocks]
    lines += [f"      #{SHIFT_HALF_NS};"]
    lines += [f"      {name} = 1'b0;" for name in clocks]
    lines += ["      $fwrite(trace, \"%b %b\\n\", scan_in, scan_out);",
              "    end",
              "    $fwrite(trace, \"end\\n\");",
              "    $fclose(trace);",
              "    $finish;",
              "  end",
              "",
              "endmodule",
              ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return width


# ---------------------------------------------------------------- analysis
def read_trace(path, width, cycles):
    inputs = []
    outputs = []
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.split()
            if fields == ["end"]:
                ended = True
                continue
            if ended or len(fields) != 2 or any(len(field) != width or set(field) - set("01")
                                               for field in fields):
                raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
            # Bit i of a port is character width-1-i of its binary string
            inputs.append(fields[0][::-1])
            outputs.append(fields[1][::-1])
    if not ended or len(inputs) != cycles:
        raise CheckError(f"{path} holds {len(inputs)} of {cycles} cycles")
    return inputs, outputs


def shifts_by(inputs, outputs, index, delay, inverted):
    """True when scan_out follows scan_in by delay cycles at every cycle it can."""
    flip = "1" if inverted else "0"
    for cycle in range(delay, len(inputs)):
        expected = inputs[cycle - delay][index]
        if flip == "1":
            expected = "1" if expected == "0" else "0"
        if outputs[cycle][index] != expected:
            return False
    return True


def judge(inputs, outputs, index, length):
    inverted = length % 2 == 1
    if shifts_by(inputs, outputs, index, length - 1, inverted):
        return True, f"{length} flops, pattern seen {'inverted' if inverted else 'true'}"
    # Each of the length stages inverts, so the wrong polarity means an
    # extra inverter or a flop that is not a scan flop.
    if shifts_by(inputs, outputs, index, length - 1, not inverted):
        return False, f"{length} flops but pattern seen {'true' if inverted else 'inverted'}"
    for delay in range(0, len(inputs) - 32):
        for flip in (False, True):
            if shifts_by(inputs, outputs, index, delay, flip):
                return False, (f"pattern emerges after {delay + 1} cycles "
                               f"({'inverted' if flip else 'true'}), list says {length}")
    values = "".join(sorted({output[index] for output in outputs[length:]}))
    return False, f"pattern never emerges (scan_out shows only {values or 'nothing'})"


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="scan shift through every chain")
    parser.add_argument("design", help="stitched netlist (.v) or database (.odb)")
    parser.add_argument("--chains", required=True, help="chain list written by the scan step")
    parser.add_argument("--block", action="append", default=[],
                        help="netlist or database of a hardened block that the design instantiates")
    parser.add_argument("--top", help="top module of the design")
    parser.add_argument("--out", default="build/checks/scan_shift", help="build folder")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    out = os.path.abspath(args.out)
    try:
        # ------------------------------------------------------------ inputs
        design = netlist_of(args.design, out)
        blocks = [netlist_of(block, out) for block in args.block]
        modules = verilog_netlist.read(design)
        top = verilog_netlist.top_module(modules, args.top)
        every_module = list(modules.values())
        for block in blocks:
            every_module += verilog_netlist.read(block).values()
        chains = read_chains(args.chains)
        check_sources(args.chains, chains, [args.design], every_module)
        cycles = max(length for _, length, _ in chains.values()) + EXTRA_CYCLES

        # ------------------------------------------------------------ build
        bench = os.path.join(out, "scan_shift_tb.sv")
        width = write_bench(bench, top, chains, cycles)
        sources = [bench, simulation_copy(design, out)]
        sources += [simulation_copy(block, out) for block in blocks]
        sources += [os.path.join(CELL_MODELS, name) for name in KIT_MODELS]
        sources += [os.path.join(REPO, name) for name in OWN_MODELS]
        for source in sources:
            if not os.path.isfile(source):
                raise CheckError(f"{source} not found")
        build = os.path.join(out, "obj")
        log = os.path.join(out, "verilator.log")
        command = ["verilator", "--binary", "--timing", "--top-module", "scan_shift_tb",
                   "-Mdir", build, "-o", "scan_shift", "-j", str(args.threads),
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
                   "-Wno-TIMESCALEMOD", "-Wno-MULTIDRIVEN", "-Wno-COMBDLY", "-Wno-LATCH",
                   "-CFLAGS", "-O1"] + sources
        print(f"check_scan_shift: building {top.name} with {len(chains)} chains, {cycles} cycles")
        if run(command, log) != 0:
            raise CheckError(f"Verilator failed, see {log}:\n{tail(log)}")

        # ------------------------------------------------------------ run
        traces = {}
        for clock in sorted({clock for clock, _, _ in chains.values()}):
            trace = os.path.join(out, f"{clock}.trace")
            log = os.path.join(out, f"{clock}.log")
            if os.path.exists(trace):
                os.remove(trace)
            command = [os.path.join(build, "scan_shift"), f"+clock={clock}", f"+trace={trace}"]
            if run(command, log) != 0:
                raise CheckError(f"simulation failed, see {log}:\n{tail(log)}")
            traces[clock] = read_trace(trace, width, cycles)
    except (CheckError, OSError, verilog_netlist.NetlistError) as error:
        print(f"check_scan_shift: FAIL: {error}")
        return 1

    # ---------------------------------------------------------------- verdict
    failed = 0
    for index in sorted(chains):
        clock, length, _ = chains[index]
        inputs, outputs = traces[clock]
        ok, note = judge(inputs, outputs, index, length)
        failed += not ok
        print(f"check_scan_shift: {'PASS' if ok else 'FAIL'}: chain {index:2d} on {clock}: {note}")
    print(f"check_scan_shift: {'FAIL' if failed else 'PASS'}: {len(chains) - failed} of "
          f"{len(chains)} chains of {top.name} shift as listed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
