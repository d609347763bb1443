#!/usr/bin/env python3
"""Four-state power-up simulation of the rsmp netlist in Icarus Verilog, from every register at X."""

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_DIR = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
CELL_FILES = [
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
SRAM_FILES = ["sim/fakeram_32x46.v", "sim/fakeram7_64x28.v"]
TESTBENCH = "scripts/reset_sim/rsmp_reset_tb.v"
DEFAULT_NETLIST = "build/flow/results/asap7/rsmp/base/6_final.v"

# Resets at their minimum lengths from power-up: together, the AXI reset first, div_sync as late as allowed,
# and rst_n released in each clk_core cycle of a clk_qtr period. clk_qtr rises at 4k + 0.5 ns once div_sync
# has cleared the divider, so a release at 32 ns falls 3.5 ns into a clk_qtr cycle.
# The divider counter has no reset, so clk_half and clk_qtr stay X until div_sync. Every run therefore pulses
# div_sync before s_axi_aresetn is released, or the AXI domain would never see a known clock edge in reset.
RUNS = [
    ("both", ["+sync_cycle=4", "+rst_cycles=32", "+axi_cycles=32"]),
    ("axi_first", ["+sync_cycle=4", "+rst_cycles=32", "+axi_cycles=16"]),
    ("late_sync", ["+sync_cycle=27", "+rst_cycles=32", "+axi_cycles=32"]),
    ("phase_1", ["+sync_cycle=4", "+rst_cycles=33", "+axi_cycles=16"]),
    ("phase_2", ["+sync_cycle=4", "+rst_cycles=34", "+axi_cycles=16"]),
    ("phase_3", ["+sync_cycle=4", "+rst_cycles=35", "+axi_cycles=16"]),
]
RUN_CYCLES = 200

# the models give no clock-to-output delay, so zero-delay races between gated and ungated clocks are
# avoided with a small delay on every flop and latch output (clock gates keep none)
CLOCK_TO_OUTPUT_NS = "0.02"

# the only complaint expected from the cell models, about their specify blocks, which are not used
KNOWN_COMPLAINT = re.compile(r"sorry: ifnone with an edge-sensitive path is not supported")

# every line of a run is one of these, or the run fails
TESTBENCH_LINE = re.compile(r"reset_tb: (rst_n low for|unknown|high_in_reset|no_window|rise|data|done) ")
SIMULATOR_LINE = re.compile(r"(\S+: \$finish called at \d+ \(1ps\)|VCD info: dumpfile \S+ opened for output\.)")

CELL_NAME = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", re.M)


class Failure(Exception):
    pass


def finish(passed, message):
    print(f"reset_sim: {'PASS' if passed else 'FAIL'} {message}")
    sys.exit(0 if passed else 1)


def elapsed(started):
    return f"{time.monotonic() - started:.0f} s in all"


def cell_library(netlist_text, path):
    """Write the models of exactly the cells the netlist uses, renamed from the RVT originals."""
    primitives = {}
    modules = {}
    for name in CELL_FILES:
        file_path = os.path.join(CELL_DIR, name)
        if not os.path.isfile(file_path):
            raise Failure(f"missing cell models {file_path}")
        text = open(file_path).read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M):
            modules[match.group(1)] = match.group(0)

    used = sorted(set(CELL_NAME.findall(netlist_text)))
    lines = ["`timescale 1ns/1ps"]
    lines += primitives.values()
    for cell in used:
        base = re.sub(r"_ASAP7_75t_(R|L|SL)$", "_ASAP7_75t_R", cell)
        if base not in modules:
            raise Failure(f"no model for cell {cell}")
        model = modules[base].replace(base, cell, 1)
        if "altos_dff" in model or ("altos_latch" in model and "GCLK" not in model):
            model, count = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);",
                                   rf"\1buf #({CLOCK_TO_OUTPUT_NS}) (\2, \3);", model, flags=re.M)
            if count != 1:
                raise Failure(f"cannot find the output of {cell} in its model")
        lines.append(model)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(used)


def apply_patch(netlist_text, patch_path):
    """Each patch line is: instance pin source. The source is another pin of the same instance, whose
    net is taken, or a constant such as 1'b0."""
    if not os.path.isfile(patch_path):
        raise Failure(f"missing patch {patch_path}")
    for number, line in enumerate(open(patch_path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 3:
            raise Failure(f"{patch_path}:{number}: expected instance, pin and source")
        instance, pin, source = fields
        pattern = re.compile(r"^\s*\w+\s+\\?" + re.escape(instance) + r"\s+\((.*?)\);", re.S | re.M)
        match = pattern.search(netlist_text)
        if not match:
            raise Failure(f"{patch_path}:{number}: instance {instance} not in the netlist")
        pins = dict(re.findall(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*[,)]|\s*$)", match.group(1) + ")"))
        if pin not in pins:
            raise Failure(f"{patch_path}:{number}: {instance} has no pin {pin}")
        net = pins[source] if source in pins else source
        body = re.sub(r"\." + pin + r"\(\s*.*?\s*\)(?=\s*[,)])", f".{pin}({net} )",
                      match.group(1) + ")", count=1)[:-1]
        netlist_text = netlist_text[:match.start(1)] + body + netlist_text[match.end(1):]
        print(f"reset_sim: patched {instance} pin {pin} from {pins[pin]} to {net}")
    return netlist_text


def rename_clashes(netlist_text):
    """Rename instances that share their name with a net, which Verilog does not allow in one scope."""
    nets = set(re.findall(r"^\s*(?:wire|input|output)\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;", netlist_text, re.M))
    instance = re.compile(r"^(\s*\w+\s+)(\\\S+|\w+)(\s+\()", re.M)
    clashes = []

    def rename(match):
        if match.group(2) not in nets:
            return match.group(0)
        clashes.append(match.group(2))
        return match.group(1) + match.group(2) + "_cell" + match.group(3)

    netlist_text = instance.sub(rename, netlist_text)
    return netlist_text, clashes


def run(command, log_path, timeout):
    """Run a tool in its own process group, so that a time-out also ends the compiler that iverilog starts."""
    started = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, text=True,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise Failure(f"time-out after {timeout} s in {command[0]}, log {log_path}")
    return status, open(log_path).read(), time.monotonic() - started


def main():
    parser = argparse.ArgumentParser(description="four-state power-up simulation of the rsmp netlist")
    parser.add_argument("netlist", nargs="?", default=DEFAULT_NETLIST)
    parser.add_argument("--patch", help="reconnections applied to a copy of the netlist")
    parser.add_argument("--out", default="build/reset_sim")
    parser.add_argument("--timeout", type=int, default=540, help="seconds for the whole run")
    parser.add_argument("--run", action="append", help="only this run, by name (repeatable)")
    parser.add_argument("--vcd", action="store_true", help="dump every run to a VCD file")
    args = parser.parse_args()

    os.chdir(ROOT)
    started = time.monotonic()
    deadline = started + args.timeout
    try:
        for tool in ("iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise Failure(f"{tool} not on PATH")
        for path in [args.netlist, TESTBENCH] + SRAM_FILES:
            if not os.path.isfile(path):
                raise Failure(f"missing file {path}")
        os.makedirs(args.out, exist_ok=True)

        netlist_text = open(args.netlist).read()
        if args.patch:
            netlist_text = apply_patch(netlist_text, args.patch)
        netlist_text, clashes = rename_clashes(netlist_text)
        if clashes:
            print(f"reset_sim: warning: {len(clashes)} instances named like a net in {args.netlist}, renamed "
                  f"with _cell in the copy: {' '.join(clashes)}")
        netlist = os.path.join(args.out, "netlist.v")
        open(netlist, "w").write(netlist_text)

        library = os.path.join(args.out, "cells.v")
        cells = cell_library(netlist_text, library)
        del netlist_text

        image = os.path.join(args.out, "rsmp_reset_tb.vvp")
        compile_command = ["iverilog", "-g2005", "-o", image, "-s", "rsmp_reset_tb",
                           library] + SRAM_FILES + [netlist, TESTBENCH]
        print("reset_sim: " + " ".join(compile_command))
        status, output, seconds = run(compile_command, os.path.join(args.out, "compile.log"),
                                      max(1, int(deadline - time.monotonic())))
        complaints = [line for line in output.splitlines() if line.strip() and not KNOWN_COMPLAINT.search(line)]
        for line in complaints:
            print("reset_sim: iverilog: " + line)
        if status != 0:
            raise Failure(f"iverilog exited with {status}")
        if any(re.search(r"\b(error|sorry)\b", line, re.I) for line in complaints):
            raise Failure("iverilog reported errors")
        print(f"reset_sim: compiled {netlist} with {cells} cell types in {seconds:.0f} s")

        runs = [run_entry for run_entry in RUNS if not args.run or run_entry[0] in args.run]
        if args.run and len(runs) != len(set(args.run)):
            raise Failure(f"unknown run in {' '.join(args.run)}")
        failures = {}
        for name, plusargs in runs:
            command = ["vvp", "-n", image] + plusargs + [f"+run_cycles={RUN_CYCLES}"]
            if args.vcd:
                command.append(f"+vcd={os.path.join(args.out, name + '.vcd')}")
            log = os.path.join(args.out, name + ".log")
            status, output, seconds = run(command, log, max(1, int(deadline - time.monotonic())))
            unexpected = [line for line in output.splitlines()
                          if not TESTBENCH_LINE.match(line) and not SIMULATOR_LINE.fullmatch(line)]
            for line in unexpected[:10]:
                print(f"reset_sim: {name}: vvp: {line}")
            if unexpected:
                raise Failure(f"run {name} printed {len(unexpected)} unexpected lines, log {log}")
            lines = [line[len("reset_tb: "):] for line in output.splitlines() if line.startswith("reset_tb: ")]
            if status != 0 or not any(line.startswith("done ") for line in lines):
                raise Failure(f"run {name} ended without its verdict (exit {status}), log {log}")

            window = "no window"
            data = []
            for line in lines:
                match = re.match(r"(unknown|high_in_reset|no_window) (\w+) at ([0-9.]+) ns", line)
                if match:
                    print(f"reset_sim: {name}: {line}")
                    failures.setdefault(match.group(2), []).append((name, match.group(1), match.group(3)))
                match = re.match(r"rise smp_ready first high after its reset at ([0-9.]+) ns", line)
                if match:
                    window = f"first window at {match.group(1)} ns"
                match = re.match(r"data (\w+) (?:known from ([0-9.]+) ns|unknown at the end, ([0-9]+))", line)
                if match:
                    known = f"known from {match.group(2)} ns" if match.group(2) else f"{match.group(3)} bits X"
                    data.append(f"{match.group(1)} {known}")
            print(f"reset_sim: {name}: {' '.join(plusargs)}, {window}, {seconds:.0f} s")
            print(f"reset_sim: {name}: data {', '.join(data)} at the end (scan_out is not checked in functional mode)")

        if failures:
            summary = []
            for port, seen in failures.items():
                run_name, kind, at = min(seen, key=lambda entry: float(entry[2]))
                runs_failed = len({entry[0] for entry in seen})
                summary.append(f"{port} {kind.replace('_', ' ')} at {at} ns in {run_name}, "
                               f"{runs_failed} of {len(runs)} runs")
            finish(False, f"{len(failures)} control outputs unknown or wrong after power-up ({'; '.join(summary)}), "
                          f"{elapsed(started)}")
        finish(True, f"0 control outputs unknown in {len(runs)} runs of {RUN_CYCLES} ns from power-up on {args.netlist}, "
                     f"{elapsed(started)}")
    except Failure as failure:
        finish(False, str(failure))


if __name__ == "__main__":
    main()
