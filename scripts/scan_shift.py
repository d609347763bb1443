#!/usr/bin/env python3
"""Shifts a pseudo-random pattern through the eight scan chains of a gate-level rsmp netlist.

usage: scripts/scan_shift.py [NETLIST] [--patch SED_SCRIPT] [--simulator verilator|icarus] [--build DIR]
"""
import argparse
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HARNESS = ROOT / "scripts" / "scan_shift"
CHAINS = 8
FLOP_PREFIX = "SDF"
LATCH_PREFIX = "DL"
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


# netlist

def identifier(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def split_top(text, separator):
    parts = []
    depth = 0
    start = 0
    escaped = False
    for index, char in enumerate(text):
        if escaped:
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
        elif char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return parts


def connection_nets(expression):
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        return [identifier(part) for part in split_top(expression[1:-1], ",")]
    return [identifier(expression)]


def parse_pins(body, where):
    pins = {}
    for part in split_top(body, ","):
        part = part.strip()
        if not part:
            continue
        match = re.fullmatch(r"\.(\w+)\s*\((.*)\)", part, re.S)
        if not match:
            fail(f"unparsed pin connection in {where}: {part[:80]}")
        pins[match.group(1)] = connection_nets(match.group(2)) if match.group(2).strip() else []
    return pins


def parse_netlist(path, top):
    text = path.read_text()
    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        fail(f"no module {top} in {path}")
    if len(re.findall(r"\bmodule\s", text)) != 1:
        fail(f"{path} holds more than the flat module {top}")
    statements = split_top(match.group(1), ";")
    ports = {}
    instances = []
    assigns = []
    for statement in statements[1:]:
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout"):
            declaration = re.fullmatch(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)", statement, re.S)
            if not declaration:
                fail(f"unparsed port declaration: {statement[:80]}")
            for name in declaration.group(5).split(","):
                name = identifier(name)
                if declaration.group(2):
                    high = int(declaration.group(3))
                    low = int(declaration.group(4))
                    for bit in range(min(low, high), max(low, high) + 1):
                        ports[f"{name}[{bit}]"] = keyword
                else:
                    ports[name] = keyword
            continue
        if keyword == "wire":
            continue
        if keyword == "assign":
            assignment = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, re.S)
            if not assignment:
                fail(f"unparsed assignment: {statement[:80]}")
            assigns.append((identifier(assignment.group(1)), identifier(assignment.group(2))))
            continue
        instance = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, re.S)
        if not instance:
            fail(f"unparsed statement: {statement[:80]}")
        cell, name, body = instance.groups()
        instances.append((cell, identifier(name), parse_pins(body, identifier(name))))
    return ports, instances, assigns


def name_clashes(ports, instances, assigns):
    names = {name for _, name, _ in instances}
    nets = set(ports)
    for _, _, pins in instances:
        for connected in pins.values():
            nets.update(connected)
    for target, source in assigns:
        nets.update((target, source))
    return sorted(names & nets)


def rename_nets(netlist, clashes, output):
    text = netlist.read_text()
    for name in clashes:
        if re.fullmatch(r"[A-Za-z_][\w$]*", name):
            pattern = r"(?<![\w$\\.\[])" + re.escape(name) + r"(?![\w$])(?!\s*\()"
            replacement = name + "_net"
        else:
            pattern = r"\\" + re.escape(name) + r"(?=\s)(?!\s*\()"
            replacement = "\\" + name + "_net"
        text, count = re.subn(pattern, lambda match: replacement, text)
        if count == 0:
            fail(f"net {name} not found for renaming")
    output.write_text(text)
    return output


# cell models

def read_modules(path):
    text = path.read_text()
    modules = {}
    for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule\b", text, re.S | re.M):
        modules[match.group(1)] = match.group(0)
    return modules


def model_outputs(source):
    outputs = set()
    for declaration in re.finditer(r"^\s*output\b([^;]*);", source, re.M):
        names = re.sub(r"\b(reg|wire|logic)\b|\[[^\]]*\]", "", declaration.group(1))
        outputs.update(name.strip() for name in names.split(",") if name.strip())
    return outputs


def single_input_function(source):
    body = re.sub(r"specify.*?endspecify", "", source, flags=re.S)
    gates = re.findall(r"^\s*(buf|not|and|or|nand|nor|xor|xnor)\s*\(", body, re.M)
    if gates == ["buf"]:
        return "buffer"
    if gates == ["not"]:
        return "inverter"
    return None


def build_cell_library(used_cells, platform, output):
    sources = {}
    for name, text in read_modules(HARNESS / "cells.v").items():
        sources[name] = ("harness", text)
    stdcell = platform / "verilog" / "stdcell"
    files = sorted(stdcell.glob("asap7sc7p5t_*_RVT_*.v")) + [stdcell / "empty.v"]
    for path in files:
        if not path.is_file():
            fail(f"missing cell models {path}")
        for name, text in read_modules(path).items():
            sources.setdefault(name, ("platform", text))
    for path in sorted((ROOT / "sim").glob("fakeram*.v")):
        for name, text in read_modules(path).items():
            sources.setdefault(name, ("project", text))

    cells = {}
    written = ["`timescale 1ns / 10ps\n"]
    for cell in sorted(used_cells):
        reference = VT_SUFFIX.sub("_ASAP7_75t_R", cell)
        if reference not in sources:
            fail(f"no simulation model for {cell}")
        origin, text = sources[reference]
        if re.search(r"\baltos_\w+\s", text):
            fail(f"the model of {cell} needs a UDP")
        text = re.sub(r"^module\s+\w+", f"module {cell}", text, count=1, flags=re.M)
        written.append(text + "\n")
        cells[cell] = {
            "origin": origin,
            "outputs": model_outputs(text),
            "function": single_input_function(text),
        }
    output.write_text("\n".join(written))
    return cells


# chains

def walk_chains(ports, instances, assigns, cells):
    drivers = {}
    for cell, name, pins in instances:
        for pin, nets in pins.items():
            if pin in cells[cell]["outputs"]:
                for net in nets:
                    if net in drivers:
                        fail(f"net {net} has two drivers")
                    drivers[net] = (cell, name, pins)
    for target, source in assigns:
        drivers[target] = ("assign", source, {})

    chains = []
    for chain in range(CHAINS):
        result = {"flops": 0, "latches": 0, "inversions": 0, "stages": 0, "members": [], "broken": None}
        chains.append(result)
        net = f"scan_out[{chain}]"
        if ports.get(net) != "output":
            result["broken"] = f"no output port {net}"
            continue
        visited = set()
        while True:
            if net == f"scan_in[{chain}]":
                break
            if net in ports and ports[net] == "input":
                result["broken"] = f"reaches input port {net}"
                break
            if net in visited:
                result["broken"] = f"loops at net {net}"
                break
            visited.add(net)
            if net not in drivers:
                result["broken"] = f"net {net} has no driver"
                break
            cell, name, pins = drivers[net]
            if cell == "assign":
                net = name
                continue
            if cell.startswith(FLOP_PREFIX):
                result["flops"] += 1
                result["inversions"] += 1
                result["members"].append(name)
                input_pin = "SI"
            elif cell.startswith(LATCH_PREFIX):
                result["latches"] += 1
                input_pin = "D"
            elif cells[cell]["function"] in ("buffer", "inverter"):
                result["stages"] += 1
                if cells[cell]["function"] == "inverter":
                    result["inversions"] += 1
                input_pin = "A"
            else:
                result["broken"] = f"reaches {cell} {name}"
                break
            if len(pins.get(input_pin, [])) != 1:
                result["broken"] = f"{name} has no {input_pin} net"
                break
            net = pins[input_pin][0]
    return chains


def reported_chains(log):
    if not log.is_file():
        fail(f"missing scan stitch log {log}")
    lengths = {}
    latches = None
    for line in log.read_text(errors="replace").splitlines():
        match = re.match(r"scan: chain (\d+) has (\d+) flops", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
        match = re.match(r"scan: (\d+) lockup latches", line)
        if match:
            latches = int(match.group(1))
    if sorted(lengths) != list(range(CHAINS)) or latches is None:
        fail(f"{log} does not report {CHAINS} chains and the lockup latches")
    return [lengths[chain] for chain in range(CHAINS)], latches


# simulation

def run(command, log, timeout, cwd):
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except OSError as error:
            fail(f"{command[0]} did not start: {error}")
        try:
            returncode = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # the compiler jobs run in the tool's own process group
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            fail(f"{Path(command[0]).name} timed out after {timeout} s, see {log}")
    if returncode != 0:
        fail(f"{Path(command[0]).name} exited with {returncode}, see {log}")


def read_trace(trace, cycles, log):
    lines = trace.read_text().split() if trace.exists() else []
    if len(lines) != cycles + 1 or lines[-1] != "done":
        fail(f"the simulation stopped early, see {log}")
    samples = []
    for line in lines[:-1]:
        if len(line) != CHAINS:
            fail(f"unparsed trace line {line}")
        samples.append(line[::-1])
    return samples


def simulate(simulator, build, netlist, cycles, timeout):
    pattern = build / "pattern.hex"
    started = time.monotonic()
    if simulator == "verilator":
        objects = build / "obj"
        if objects.exists():
            shutil.rmtree(objects)
        run(["verilator", "--cc", "--exe", "--build", "--no-timing", "-j", "2", "--threads", "1", "--top-module", "rsmp",
             "-Mdir", str(objects), "-o", "scan_sim", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
             "--x-assign", "unique", "--x-initial", "unique", "-fno-dfg", "-CFLAGS", "-O0",
             str(build / "cells.v"), str(netlist), str(HARNESS / "harness.cpp")],
            build / "build.log", timeout, build)
        built = time.monotonic()
        # Verilator has two states, so each run starts from its own random state and a bit that differs
        # between the runs after the flush counts as unknown.
        runs = []
        for seed in (1, 2):
            trace = build / f"trace_{seed}.txt"
            log = build / f"run_{seed}.log"
            trace.unlink(missing_ok=True)
            run([str(objects / "scan_sim"), str(pattern), str(trace), "+verilator+rand+reset+2",
                 f"+verilator+seed+{seed}"], log, timeout, build)
            runs.append(read_trace(trace, cycles, log))
        samples = ["".join(a if a == b else "x" for a, b in zip(first, second)) for first, second in zip(*runs)]
    else:
        image = build / "scan_shift.vvp"
        trace = build / "trace.txt"
        trace.unlink(missing_ok=True)
        run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(image), str(build / "cells.v"), str(netlist),
             str(HARNESS / "scan_shift_tb.sv")], build / "build.log", timeout, build)
        built = time.monotonic()
        run(["vvp", "-n", str(image), f"+pattern={pattern}", f"+trace={trace}", f"+cycles={cycles}"],
            build / "run.log", timeout, build)
        samples = read_trace(trace, cycles, build / "run.log")
    return samples, built - started, time.monotonic() - built


def observed_latency(inputs, outputs, limit):
    for latency in range(limit):
        for polarity in (0, 1):
            compared = 0
            for cycle in range(latency, len(outputs)):
                value = outputs[cycle]
                if value not in "01" or int(value) != inputs[cycle - latency] ^ polarity:
                    break
                compared += 1
            else:
                if compared:
                    return latency, polarity
    return None, None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", nargs="?", type=Path,
                        default=ROOT / "build/flow/results/asap7/rsmp/base/6_final.v")
    parser.add_argument("--stitch-log", type=Path,
                        default=ROOT / "build/flow/logs/asap7/rsmp/base/3_3_place_gp.log",
                        help="flow log with the 'scan:' lines of the chain stitching")
    parser.add_argument("--patch", type=Path, help="sed script applied to a copy of the netlist")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--build", type=Path, default=ROOT / "build/scan")
    parser.add_argument("--timeout", type=int, default=540, help="seconds for each of build and run")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    started = time.monotonic()

    # inputs
    if not args.netlist.is_file():
        fail(f"missing netlist {args.netlist}")
    platform = Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7"
    if "FLOW_HOME" not in os.environ or not platform.is_dir():
        fail("FLOW_HOME does not hold the ASAP7 platform")
    tool = "verilator" if args.simulator == "verilator" else "iverilog"
    if shutil.which(tool) is None:
        fail(f"{tool} is not installed")
    build = args.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    netlist = args.netlist.resolve()
    if args.patch:
        if not args.patch.is_file():
            fail(f"missing patch {args.patch}")
        patched = build / "netlist.v"
        with open(patched, "w") as handle:
            subprocess.run(["sed", "-f", str(args.patch), str(netlist)], stdout=handle, check=True)
        if subprocess.run(["cmp", "-s", str(netlist), str(patched)]).returncode == 0:
            fail(f"{args.patch} changes nothing in {netlist}")
        netlist = patched
    print(f"netlist {netlist}")

    # chains in the netlist
    ports, instances, assigns = parse_netlist(netlist, "rsmp")
    clashes = name_clashes(ports, instances, assigns)
    if clashes:
        print(f"note: {len(clashes)} nets share their name with an instance ({' '.join(clashes[:4])}), "
              f"which simulators reject, so they are renamed in a copy")
        netlist = rename_nets(netlist, clashes, build / "netlist_renamed.v")
    used_cells = {cell for cell, _, _ in instances}
    cells = build_cell_library(used_cells, platform, build / "cells.v")
    harness_cells = sorted(cell for cell in cells if cells[cell]["origin"] == "harness")
    print(f"{len(instances)} instances of {len(used_cells)} cells, harness models for {' '.join(harness_cells)}")
    chains = walk_chains(ports, instances, assigns, cells)
    reported, reported_latches = reported_chains(args.stitch_log)
    flops = sum(1 for cell, _, _ in instances if cell.startswith(FLOP_PREFIX))
    latches = sum(1 for cell, name, _ in instances if cell.startswith(LATCH_PREFIX) and "lockup" in name)

    problems = []
    members = [name for chain in chains for name in chain["members"]]
    if len(set(members)) != len(members):
        problems.append("a flop is on two chains")
    if len(members) != flops:
        problems.append(f"{flops - len(members)} of {flops} scan flops are on no chain")
    if sum(chain["latches"] for chain in chains) != reported_latches or latches != reported_latches:
        problems.append(f"{sum(chain['latches'] for chain in chains)} lockup latches on the chains, "
                        f"{latches} in the netlist, {reported_latches} reported")

    # pattern
    expected = [chain["flops"] if chain["broken"] is None else reported[index] for index, chain in enumerate(chains)]
    longest = max(expected + reported)
    pattern_length = longest + 64
    cycles = pattern_length + longest + 16
    generator = random.Random(args.seed)
    inputs = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(CHAINS)]
    with open(build / "pattern.hex", "w") as handle:
        for cycle in range(cycles):
            handle.write(f"{sum(inputs[chain][cycle] << chain for chain in range(CHAINS)):02x}\n")

    samples, build_seconds, run_seconds = simulate(args.simulator, build, netlist, cycles, args.timeout)
    print(f"{args.simulator}: build {build_seconds:.0f} s, {cycles} scan_clk cycles in {run_seconds:.0f} s")

    # per chain
    print(f"{'chain':>5} {'length':>6} {'reported':>8} {'latches':>7} {'buffers':>7} {'inversions':>10} "
          f"{'observed':>8} {'cycles':>6} {'compared':>8} {'mismatches':>10} {'unknown':>7}  verdict")
    for index, chain in enumerate(chains):
        outputs = [samples[cycle][index] for cycle in range(cycles)]
        length = expected[index]
        polarity = chain["inversions"] % 2
        compared = cycles - length
        mismatches = 0
        unknown = 0
        for cycle in range(length, cycles):
            value = outputs[cycle]
            if value not in "01":
                unknown += 1
            elif int(value) != inputs[index][cycle - length] ^ polarity:
                mismatches += 1
        latency, observed_polarity = observed_latency(inputs[index], outputs, cycles - pattern_length + 1)
        verdicts = []
        if chain["broken"]:
            verdicts.append(f"broken: {chain['broken']}")
        elif chain["flops"] < reported[index]:
            verdicts.append("too short")
        elif chain["flops"] > reported[index]:
            verdicts.append("too long")
        if mismatches:
            verdicts.append(f"{mismatches} mismatches")
        if unknown:
            verdicts.append(f"{unknown} X after the flush")
        if latency is None:
            verdicts.append("pattern not returned")
        elif latency != length or observed_polarity != polarity:
            verdicts.append(f"returned after {latency} cycles, {'inverted' if observed_polarity else 'true'}")
        problems.extend(f"chain {index} {verdict}" for verdict in verdicts)
        observed = "-" if latency is None else str(latency)
        length_text = "-" if chain["broken"] else str(chain["flops"])
        print(f"{index:>5} {length_text:>6} {reported[index]:>8} {chain['latches']:>7} {chain['stages']:>7} "
              f"{chain['inversions']:>10} {observed:>8} {cycles:>6} {compared:>8} {mismatches:>10} {unknown:>7}  "
              f"{'; '.join(verdicts) or 'ok'}")

    print(f"runtime {time.monotonic() - started:.0f} s")
    total = sum(chain["flops"] for chain in chains)
    if problems:
        fail(", ".join(problems))
    print(f"scan_shift: PASS {CHAINS} chains, {total} flops")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"scan_shift: FAIL {error}")
        sys.exit(1)
    except Exception as error:
        print(f"scan_shift: FAIL {type(error).__name__}: {error}")
        sys.exit(1)
