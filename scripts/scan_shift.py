#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

SHIFT_PERIOD_NS = 10
MARGIN_CYCLES = 128
VTS = ("R", "L", "SL")


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def run(command, log, timeout):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        with open(log) as output:
            tail = output.read().splitlines()[-15:]
        print("\n".join(tail))
        fail(f"{command[0]} exited with {result.returncode}, see {log}")


# CELL MODELS
# The timing checks drove the delayed_ copies of the pins, so they are wired straight through.
def delayed_pins(match):
    pins = [pin.strip() for pin in match.group(1).split(",")]
    body = match.group(0)
    wires = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in pins if re.search(rf"\bdelayed_{pin}\b", body))
    return body + wires


# The kit ships RVT models only. The run-time copy renames them for each Vt and drops the specify
# blocks, which Icarus rejects, and the second copy of each primitive. Every flop and latch output
# gets one 10 ps step, so that zero-delay clock buffers never race the shift.
def cell_models(work):
    stdcell = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
    sources = sorted(glob.glob(os.path.join(stdcell, "asap7sc7p5t_*_RVT_*.v")))
    sources.append(os.path.join(stdcell, "empty.v"))
    if len(sources) != 6 or not all(os.path.isfile(path) for path in sources):
        fail(f"the kit's cell models are incomplete in {stdcell}")

    primitives = {}
    modules = []
    for path in sources:
        with open(path) as source:
            text = source.read()
        text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
        for match in re.finditer(r"\bprimitive\s+(\w+).*?\bendprimitive\b", text, flags=re.S):
            primitives.setdefault(match.group(1), match.group(0))
        text = re.sub(r"\bprimitive\s+\w+.*?\bendprimitive\b", "", text, flags=re.S)
        text = re.sub(r"\bbuf \((QN?), ", r"buf #(0.01) (\1, ", text)
        text = re.sub(r"\bmodule\s+\w+\s*\((.*?)\);.*?(?=\bendmodule\b)", delayed_pins, text, flags=re.S)
        modules.append(text)

    path = os.path.join(work, "cells.v")
    with open(path, "w") as output:
        output.write("`timescale 1ns/10ps\n")
        output.write("\n".join(primitives.values()) + "\n")
        for vt in VTS:
            for text in modules:
                output.write(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{vt}"))
    return path


def netlist(path, work):
    if path.endswith(".v"):
        return path
    if not path.endswith(".odb"):
        fail(f"{path} is neither a netlist nor a database")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    name = os.path.splitext(os.path.basename(path))[0]
    parent = os.path.basename(os.path.dirname(os.path.abspath(path)))
    verilog = os.path.join(work, f"{parent}_{name}.v")
    script = os.path.join(work, f"{parent}_{name}.tcl")
    with open(script, "w") as output:
        output.write(f"read_db {{{os.path.abspath(path)}}}\nwrite_verilog {{{os.path.abspath(verilog)}}}\n")
    run(["openroad", "-no_splash", "-exit", script], verilog + ".log", 600)
    return verilog


def top_ports(path, top):
    with open(path) as source:
        text = source.read()
    match = re.search(rf"\bmodule\s+{top}\b(.*?)\bendmodule\b", text, flags=re.S)
    if not match:
        fail(f"module {top} is not in {path}")
    ports = {}
    for direction, msb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;", match.group(1), flags=re.M):
        ports[name] = (direction, int(msb) + 1 if msb else 1)
    if not ports:
        fail(f"no ports found on {top}")
    return ports


def chain_plan(path):
    chains = {}
    try:
        with open(path) as report:
            lines = report.read().splitlines()
    except OSError:
        fail(f"chain report {path} is missing")
    for line in lines:
        fields = line.split()
        if not fields or fields[0] in ("chain", "left"):
            continue
        if not fields[0].isdigit() or len(fields) < 8 or not fields[2].isdigit() or fields[4] not in ("yes", "no"):
            fail(f"unparsed line in {path}: {line}")
        chains[int(fields[0])] = {"clock": fields[1], "length": int(fields[2]), "inverts": fields[4] == "yes"}
    if not chains:
        fail(f"no chains in {path}")
    return chains


# TESTBENCH
# Each clock drives and observes its own chains on its falling edge. Before the pattern the scan
# inputs are X, so the first known bit at a scan output marks the chain's length.
def testbench(path, top, ports, chains, cycles, shift_log):
    clocks = sorted({chain["clock"] for chain in chains.values()})
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for name, (direction, width) in ports.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  {'reg' if direction == 'input' else 'wire'} {vector}{name};")
    lines.append(f"  {top} dut ({', '.join(f'.{name}({name})' for name in ports)});")
    lines.append("  integer log;")
    lines.append("  initial begin")
    lines.append(f'    log = $fopen("{shift_log}");')
    for name, (direction, width) in ports.items():
        if direction != "input":
            continue
        value = {"scan_en": 1, "test_mode": 1, "rst_n": 1, "ring_rst_n": 1}.get(name, 0)
        if name == "scan_in":
            lines.append(f"    scan_in = {{{width}{{1'bx}}}};")
        else:
            lines.append(f"    {name} = {value};")
    lines.append("  end")
    for index, clock in enumerate(clocks):
        offset = SHIFT_PERIOD_NS / 4 * index
        members = sorted(number for number, chain in chains.items() if chain["clock"] == clock)
        lines.append(f"  initial begin #{offset + SHIFT_PERIOD_NS / 2}; forever #{SHIFT_PERIOD_NS / 2} {clock} = ~{clock}; end")
        lines.append(f"  integer cycle_{clock} = 0;")
        for number in members:
            lines.append(f"  reg [31:0] pattern_{number} = 32'h{(0x9E3779B9 * (number + 1)) & 0xFFFFFFFF | 1:08x};")
        lines.append(f"  always @(negedge {clock}) begin")
        for number in members:
            lines.append(f'    $fdisplay(log, "{number} %0d %b %b", cycle_{clock}, scan_out[{number}], pattern_{number}[0]);')
            lines.append(f"    scan_in[{number}] <= pattern_{number}[0];")
            lines.append(f"    pattern_{number} <= {{pattern_{number}[0], pattern_{number}[31:1]}} ^ (pattern_{number}[0] ? 32'h80200003 : 32'h0);")
        lines.append(f"    cycle_{clock} = cycle_{clock} + 1;")
        lines.append(f"    if (cycle_{clock} == {cycles}) begin $fclose(log); $finish; end")
        lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def check(path, chains):
    seen = {number: [] for number in chains}
    with open(path) as log:
        for line in log:
            fields = line.split()
            if len(fields) != 4 or int(fields[0]) not in seen:
                fail(f"unparsed line in {path}: {line.strip()}")
            seen[int(fields[0])].append((int(fields[1]), fields[2], fields[3]))

    failures = 0
    print(f"{'chain':>5} {'clock':<8} {'expected':>8} {'measured':>8} {'inverts':>8} {'bits':>6} {'errors':>6}  result")
    for number in sorted(chains):
        chain = chains[number]
        samples = seen[number]
        outputs = [sample[1] for sample in samples]
        inputs = [sample[2] for sample in samples]
        # Bit t is driven at falling edge t and leaves an L-flop chain by falling edge t + L.
        length = next((t for t, bit in enumerate(outputs) if bit in "01"), None)
        problem = ""
        errors = 0
        compared = 0
        inverts = None
        if length is None:
            problem = "scan output never known"
        else:
            inverts = outputs[length] != inputs[0]
            for t in range(length, len(outputs)):
                expected = inputs[t - length]
                if expected not in "01":
                    continue
                compared += 1
                if outputs[t] not in "01" or (outputs[t] != expected) != inverts:
                    errors += 1
            if errors:
                problem = "pattern corrupted"
            elif compared < 64:
                problem = "too few bits compared"
            elif length != chain["length"]:
                problem = "length differs from the chain report"
            elif inverts != chain["inverts"]:
                problem = "inversion differs from the chain report"
        failures += bool(problem)
        measured = "-" if length is None else str(length)
        parity = "-" if inverts is None else ("yes" if inverts else "no")
        print(f"{number:>5} {chain['clock']:<8} {chain['length']:>8} {measured:>8} {parity:>8} {compared:>6} {errors:>6}  {problem or 'pass'}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Flush a pattern through every scan chain of a netlist in shift mode.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="chain report of the top level")
    parser.add_argument("--work", required=True, help="folder for the run")
    parser.add_argument("--timeout", type=int, default=7200, help="seconds allowed for the simulation")
    parser.add_argument("designs", nargs="+", help="netlists or databases, the top first")
    options = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")
    os.makedirs(options.work, exist_ok=True)
    work = os.path.abspath(options.work)

    chains = chain_plan(options.chains)
    netlists = [netlist(design, work) for design in options.designs]
    ports = top_ports(netlists[0], options.top)
    for name in ("scan_in", "scan_out", "scan_en"):
        if name not in ports:
            fail(f"{options.top} has no port {name}")
    if sorted(chains) != list(range(ports["scan_in"][1])) or ports["scan_out"][1] != ports["scan_in"][1]:
        fail(f"the chain report lists chains {sorted(chains)} for {ports['scan_in'][1]} scan ports")
    for clock in {chain["clock"] for chain in chains.values()}:
        if clock not in ports:
            fail(f"clock {clock} is not a port of {options.top}")

    cycles = max(chain["length"] for chain in chains.values()) + MARGIN_CYCLES
    bench = os.path.join(work, "scan_shift_tb.v")
    shift_log = os.path.join(work, "shift.txt")
    testbench(bench, options.top, ports, chains, cycles, shift_log)
    models = sorted(glob.glob(os.path.join(os.path.dirname(os.path.abspath(__file__)), "../rtl/models/*.v")))
    if not models:
        fail("the macro models in rtl/models are missing")

    simulation = os.path.join(work, "scan_shift.vvp")
    run(["iverilog", "-g2005", "-o", simulation, "-s", "scan_shift_tb", bench, cell_models(work), *models, *netlists],
        os.path.join(work, "compile.log"), 1200)
    if os.path.exists(shift_log):
        os.remove(shift_log)
    run(["vvp", "-n", simulation], os.path.join(work, "simulate.log"), options.timeout)
    if not os.path.isfile(shift_log):
        fail("the simulation wrote no shift log")

    print(f"Scan shift of {options.top}: {len(chains)} chains, {cycles} cycles at {SHIFT_PERIOD_NS} ns")
    failures = check(shift_log, chains)
    print(f"FIGURE scan_chains {len(chains)}")
    print(f"FIGURE scan_flops {sum(chain['length'] for chain in chains.values())}")
    print(f"FIGURE scan_chain_max {max(chain['length'] for chain in chains.values())}")
    if failures:
        fail(f"{failures} of {len(chains)} chains")
    print("SCAN SHIFT PASS")


if __name__ == "__main__":
    main()
