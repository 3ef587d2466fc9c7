#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan shift simulation through every chain of a level
# ============================================================================

import argparse
import glob
import os
import random
import re
import subprocess
import sys
import time

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "flow", "common"))
from tcl_settings import Settings  # noqa: E402

# ============================================================================
# Levels and views
# ============================================================================

LEVELS = {
    "part": {"top": "plb_part", "chains": 4, "clocks": ["clk"], "settings": "flow/part/settings.tcl"},
    "tile": {"top": "plb_tile", "chains": 9, "clocks": ["clk", "pclk"], "settings": "flow/tile/settings.tcl"},
}
SETTINGS_OF_TOP = {level["top"]: level["settings"] for level in LEVELS.values()}

# Shift mode, with both resets released. Every other input is held at 0.
HELD_HIGH = ["scan_en", "scan_mode", "rst_n", "presetn"]
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
SCAN_FLOP = re.compile(r"^SDF\w+_ASAP7_75t_\w+$")

MACRO_MODELS = ["tb/models/fakeram_256x64.sv", "tb/models/fakeram7_256x32.sv"]

# Taps and fill connect to nothing and have no model
PHYSICAL_CELL = re.compile(r"^[ \t]*\w+[ \t]+(\\\S+|\w+)[ \t]*\([ \t]*\)[ \t]*;[ \t]*\n", re.M)
CLOCK_GATE = re.compile(r"^ICG\w+_ASAP7_75t_\w+$")

# The kit's Verilog flops are tables that Verilator updates at once, so a
# chain shifted through several flops in one edge. The cells are modelled
# from their Liberty functions instead. Liberty gives no function for the
# clock gates, so they get the latch below.
CLOCK_GATE_MODEL = """module {name} (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA || SE;
    end
  end

  assign GCLK = CLK && enable_latched;

endmodule
"""

# Bits compared beyond the longest possible chain
MARGIN = 256
HALF_PERIOD_NS = 5


def fail(message):
    print(f"scan shift: FAIL: {message}")
    sys.exit(1)


def run(command, log, env=None):
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env).returncode
    if status != 0:
        with open(log) as handle:
            tail = handle.readlines()[-20:]
        sys.stdout.write("".join(tail))
        fail(f"{command[0]} exited with {status}, see {log}")


# ============================================================================
# Netlists
# ============================================================================


def def_design(path):
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["DESIGN"]:
                return words[1]
    fail(f"{path} names no design")


def netlist_of(path, build, lefs, threads):
    if not os.path.exists(path):
        fail(f"no input {path}")
    if path.endswith(".v"):
        return path
    if not path.endswith(".def"):
        fail(f"{path} is neither a DEF nor a Verilog netlist")

    design = def_design(path)
    if design not in SETTINGS_OF_TOP:
        fail(f"{path} holds {design}, which is no level of this design")
    out = os.path.join(build, design + ".v")
    env = dict(os.environ, NETLIST_SETTINGS=SETTINGS_OF_TOP[design], NETLIST_DEF=path,
               NETLIST_OUT=out, NETLIST_LEFS=" ".join(lefs))
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    command = ["openroad", "-exit", "-no_splash", "-threads", str(threads), "scripts/write_netlist.tcl"]
    run(command, os.path.join(build, design + "_netlist.log"), env)
    return out


def modules_of(text):
    modules = {}
    for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)^endmodule", text, re.S | re.M):
        modules[match.group(1)] = match.group(2)
    return modules


def ports_of(body):
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", body, re.M):
        direction, high, low, name = match.groups()
        width = abs(int(high) - int(low)) + 1 if high is not None else 1
        ports.append((direction, name, width))
    return ports


def instance_masters(body):
    masters = {}
    for match in re.finditer(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_]\w*)[ \t]*\(", body, re.M):
        master = match.group(1)
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        masters[master] = masters.get(master, 0) + 1
    return masters


def scan_flops(modules, name):
    total = 0
    for master, count in instance_masters(modules[name]).items():
        if SCAN_FLOP.match(master):
            total += count
        elif master in modules:
            total += count * scan_flops(modules, master)
    return total


# ============================================================================
# Cell models
# ============================================================================


def liberty_models(settings_path, build):
    settings = Settings(settings_path)
    platform = settings.text("PLATFORM_DIR")
    libraries = []
    for flavour in settings.words("VT_FLAVOURS"):
        for family in settings.words("LIBERTY_FAMILIES"):
            pattern = f"asap7sc7p5t_{family}_{flavour}VT_{settings.text('LIBERTY_CORNER')}_nldm_*"
            found = sorted(glob.glob(os.path.join(platform, "lib", "NLDM", pattern)))
            if not found:
                fail(f"no Liberty file {pattern} in {platform}")
            libraries += found

    out = os.path.join(build, "cells.v")
    script = f"read_liberty -ignore_miss_func {' '.join(libraries)}; write_verilog -noattr {out}"
    run(["yosys", "-q", "-p", script], os.path.join(build, "cells.log"))
    return [out] + MACRO_MODELS


def defined_modules(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    return names


# ============================================================================
# Harness
# ============================================================================


def harness(level, ports, cycles):
    chains = level["chains"]
    clock = "scan_clock"
    lines = [
        "module scan_shift_tb;",
        "",
        f"  logic {clock} = 1'b0;",
        f"  logic [{chains - 1}:0] pattern [{cycles}];",
        f"  logic [{chains - 1}:0] chain_in = '0;",
        f"  wire  [{chains - 1}:0] chain_out;",
        "",
        f"  always #{HALF_PERIOD_NS} {clock} = ~{clock};",
        "",
    ]

    connections = []
    for direction, name, width in ports:
        if name in level["clocks"]:
            connections.append(f".{name}({clock})")
        elif name == SCAN_IN:
            connections.append(f".{name}(chain_in)")
        elif name == SCAN_OUT:
            connections.append(f".{name}(chain_out)")
        elif direction == "input":
            value = f"{width}'b1" if name in HELD_HIGH else f"{width}'b0"
            connections.append(f".{name}({value})")
    lines.append(f"  {level['top']} dut (")
    lines.append(",\n".join("    " + connection for connection in connections))
    lines.append("  );")

    # Each chain's output is sampled ahead of the falling edge's new input,
    # so a chain of N flops returns the input of sample k at sample k + N.
    lines += [
        "",
        "  initial begin",
        '    $readmemb("pattern.mem", pattern);',
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        f"      @(negedge {clock});",
        '      $display("SCAN %b", chain_out);',
        "      chain_in = pattern[cycle];",
        "    end",
        f"    @(negedge {clock});",
        '    $display("SCAN %b", chain_out);',
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


# ============================================================================
# Chain analysis
# ============================================================================


def chain_delay(pattern, samples):
    """Cycles after which the input returns, with one inversion per flop."""
    found = []
    cycles = len(pattern)
    for delay in range(1, cycles - MARGIN + 1):
        expected = pattern[: cycles + 1 - delay] ^ (delay & 1)
        if numpy.array_equal(samples[delay:], expected):
            found.append(delay)
    return found


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a level")
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--design", required=True, help="the level's layout DEF or netlist")
    parser.add_argument("--block", action="append", default=[], help="layout DEF or netlist of a hardened block")
    parser.add_argument("--lef", action="append", default=[], help="abstract of a hardened block, to read a DEF")
    parser.add_argument("--build", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    level = LEVELS[args.level]
    os.makedirs(args.build, exist_ok=True)
    os.environ.setdefault("FLOW_HOME", "/opt/orfs/flow")
    models = liberty_models(level["settings"], args.build)
    for model in models:
        if not os.path.exists(model):
            fail(f"no cell model {model}")

    # One netlist of the level and its blocks
    sources = [netlist_of(args.design, args.build, args.lef, args.threads)]
    sources += [netlist_of(block, args.build, [], args.threads) for block in args.block]
    text = ""
    for source in sources:
        with open(source) as handle:
            text += PHYSICAL_CELL.sub("", handle.read())
    netlist = os.path.join(args.build, "netlist.v")
    with open(netlist, "w") as handle:
        handle.write(text)

    modules = modules_of(text)
    known = defined_modules(models) | set(modules)
    used = set()
    for body in modules.values():
        used.update(instance_masters(body))
    gates = sorted(name for name in used - known if CLOCK_GATE.match(name))
    if gates:
        gate_models = os.path.join(args.build, "clock_gates.sv")
        with open(gate_models, "w") as handle:
            handle.write("\n".join(CLOCK_GATE_MODEL.format(name=name) for name in gates))
        models.append(gate_models)
    missing = sorted(used - known - set(gates))
    if missing:
        fail(f"no model for {' '.join(missing[:10])}")
    if level["top"] not in modules:
        fail(f"the netlists hold no module {level['top']}")
    ports = ports_of(modules[level["top"]])
    widths = {name: width for direction, name, width in ports}
    for name in [SCAN_IN, SCAN_OUT] + level["clocks"]:
        if name not in widths:
            fail(f"{level['top']} has no port {name}")
    if widths[SCAN_IN] != level["chains"] or widths[SCAN_OUT] != level["chains"]:
        fail(f"{level['top']} has {widths[SCAN_IN]} scan inputs and {widths[SCAN_OUT]} scan outputs, "
             f"not {level['chains']}")
    flops = scan_flops(modules, level["top"])
    if flops == 0:
        fail("the netlist has no scan flop")

    # Random pattern longer than any chain can be
    cycles = flops + MARGIN
    generator = random.Random(args.seed)
    pattern = numpy.array([[generator.randint(0, 1) for chain in range(level["chains"])]
                           for cycle in range(cycles)], dtype=numpy.uint8)
    with open(os.path.join(args.build, "pattern.mem"), "w") as handle:
        for row in pattern:
            handle.write("".join(str(bit) for bit in reversed(row)) + "\n")
    bench = os.path.join(args.build, "scan_shift_tb.sv")
    with open(bench, "w") as handle:
        handle.write(harness(level, ports, cycles))

    # Build and run
    # The model is compiled without optimisation, which builds several times
    # faster, and the shift takes seconds either way.
    start = time.time()
    objects = os.path.join(args.build, "obj")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "--top-module", "scan_shift_tb", "-j", str(args.threads),
               "-Mdir", objects, "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
    command += [os.path.abspath(path) for path in models + [netlist, bench]]
    run(command, os.path.join(args.build, "verilator.log"))
    built = time.time()
    log = os.path.join(args.build, "simulation.log")
    with open(log, "w") as handle:
        status = subprocess.run([os.path.abspath(os.path.join(objects, "Vscan_shift_tb")),
                                 "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"],
                                cwd=args.build, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"the simulation exited with {status}, see {log}")

    rows = []
    with open(log) as handle:
        for line in handle:
            if line.startswith("SCAN "):
                rows.append([int(bit) for bit in reversed(line.split()[1])])
    if len(rows) != cycles + 1 or any(len(row) != level["chains"] for row in rows):
        fail(f"{log} holds {len(rows)} samples, not {cycles + 1}")
    samples = numpy.array(rows, dtype=numpy.uint8)

    # Report
    lines = [
        f"{'level':<24}{args.level} ({level['top']})",
        f"{'netlists':<24}{' '.join(sources)}",
        f"{'scan flops':<24}{flops}",
        f"{'shift cycles':<24}{cycles}",
        f"{'seed':<24}{args.seed}",
        f"{'build and run':<24}{built - start:.0f} s, {time.time() - built:.0f} s",
        "",
        f"{'chain':<8}{'flops':>8}{'output':>10}{'compared':>10}  result",
    ]
    total = 0
    failed = []
    for chain in range(level["chains"]):
        delays = chain_delay(pattern[:, chain], samples[:, chain])
        if len(delays) == 1:
            delay = delays[0]
            total += delay
            polarity = "inverted" if delay & 1 else "true"
            lines.append(f"{chain:<8}{delay:>8}{polarity:>10}{cycles + 1 - delay:>10}  pass")
        else:
            failed.append(chain)
            what = "pattern never returns" if not delays else f"ambiguous delays {delays[:4]}"
            lines.append(f"{chain:<8}{'-':>8}{'-':>10}{'-':>10}  FAIL: {what}")
    lines.append("")
    if not failed and total != flops:
        failed.append("sum")
        lines.append(f"the chains hold {total} flops, the netlist has {flops}: FAIL")
    verdict = "FAIL" if failed else "PASS"
    lines.append(f"scan shift: {verdict}")

    report = os.path.join(args.build, "scan_shift.rpt")
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
