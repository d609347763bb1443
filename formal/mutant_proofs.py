#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FORMAL = os.path.join(ROOT, "formal")
PATCHES = os.path.join(ROOT, "tests", "cases", "mutants")

# name, mutant, tool, configuration, task, expected
PROOFS = [
    ("control path, legal inputs", None, "sby", "control.sby", "proof", "PASS"),
    ("control path, cover", None, "sby", "control.sby", "reach", "PASS"),
    ("m25 inverse engine, control outputs", "m25", "sby", "ifft.sby", "proof", "PASS"),
    ("m25 inverse engine, data outputs", "m25", "eqy", "ifft_data.eqy", None, "PASS"),
    ("m25 inverse engine, cover", "m25", "sby", "ifft.sby", "reach", "PASS"),
    ("m97 inverse engine, control outputs", "m97", "sby", "ifft.sby", "proof", "PASS"),
    ("m97 inverse engine, data outputs", "m97", "eqy", "ifft_data.eqy", None, "PASS"),
    ("m98 framer", "m98", "sby", "framer.sby", "proof", "PASS"),
    ("m98 framer, cover", "m98", "sby", "framer.sby", "reach", "PASS"),
]

BAD = [
    ("control path, rst_n of one clk_qtr edge", None, "sby", "control.sby", "short_reset", "FAIL"),
    ("m25 inverse engine, resets of three gated edges", "m25", "sby", "ifft.sby", "short_reset", "FAIL"),
    ("m1 inverse engine, data outputs", "m1", "eqy", "ifft_data.eqy", None, "FAIL"),
    ("m108 framer", "m108", "sby", "framer.sby", "proof", "FAIL"),
]

# what each scope reads, and the registers that the design and the mutant share at power-up
SCOPES = {
    "ifft": {
        "top": "rsmp_ifft",
        "files": ["rsmp_pkg.sv", "rsmp_tables_pkg.sv", "rsmp_complex_multiply.sv", "rsmp_sdf_radix2.sv",
                  "rsmp_sdf_radix3.sv", "rsmp_ifft.sv"],
        "options": ["--cone", "inv_valid", "--cone", "inv_first", "--cone", "inv_last", "--cone", "inv_index",
                    "--cone", "inv_ratio", "--cone", "inv_carry", "--cone", "busy"],
    },
    "framer": {
        "top": "rsmp_framer",
        "files": ["rsmp_pkg.sv", "../../sim/fakeram_32x46.v", "rsmp_sram_32x46.sv", "rsmp_framer.sv"],
        "options": ["--equal", "framer_equal.svh", "--except", "slot_last", "--except", "phase"],
    },
}

FORMAL_FILES = ["control.f", "control.sby", "control_check.sv", "step_past.v", "ifft.f", "ifft.sby",
                "ifft_miter.sv", "ifft_data.f", "ifft_data_mutant.f", "ifft_data.eqy", "ifft_data.sv",
                "framer.f", "framer.sby", "framer_miter.sv"]


def run(command, cwd, log, timeout):
    # SBY puts its engines in process groups of their own, and ends them only when it is terminated itself
    with open(log, "w") as out:
        process = subprocess.Popen(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=60)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            out.write(f"\nmutant_proofs: timed out after {timeout} s\n")
            return None


def kit_cells(build):
    # the bench's models of the kit's sequential cells and the platform's AO22x2, as the Makefile builds them,
    # without the timing block that read_verilog cannot parse
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    library = os.path.join(flow_home, "platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v")
    cells = re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_L", open(os.path.join(ROOT, "scripts/scan_shift/cells.v")).read())
    match = re.search(r"^module AO22x2_ASAP7_75t_R\b.*?^endmodule", open(library).read(), re.M | re.S)
    if not match:
        sys.exit(f"mutant_proofs: no AO22x2_ASAP7_75t_R in {library}")
    ao22 = re.sub(r"\bspecify\b.*?\bendspecify\b", "", match.group(0), flags=re.S).replace("_ASAP7_75t_R", "_ASAP7_75t_L")
    with open(os.path.join(build, "cells.v"), "w") as out:
        out.write(cells + "\n" + ao22 + "\n")


def mutant_copy(build, name):
    folder = os.path.join(build, name)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(folder, "rtl"))
    with open(os.path.join(PATCHES, name + ".patch")) as patch:
        result = subprocess.run(["patch", "-p1", "-d", folder], stdin=patch, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"mutant_proofs: {name}.patch does not apply\n{result.stdout}{result.stderr}")

    # every module of the copy gets its own name, so that both designs elaborate side by side
    files = [os.path.join(folder, "rtl", file) for file in sorted(os.listdir(os.path.join(folder, "rtl")))]
    modules = set()
    for file in files:
        modules.update(re.findall(r"^module\s+(\w+)", open(file).read(), re.M))
    pattern = re.compile(r"\b(" + "|".join(sorted(modules)) + r")\b")
    for file in files:
        text = open(file).read()
        open(file, "w").write(pattern.sub(r"\1_mutant", text))


def shared_state(build, scope):
    settings = SCOPES[scope]
    files = " ".join(os.path.normpath(os.path.join("gold/rtl", file)) for file in settings["files"])
    netlist = os.path.join(build, scope + ".json")
    script = f"read_slang {files} --top {settings['top']}; proc; flatten; memory_collect; opt_clean; write_json {netlist}"
    if run(["yosys", "-q", "-p", script], build, os.path.join(build, scope + "_netlist.log"), 600) != 0:
        sys.exit(f"mutant_proofs: yosys could not read the {scope} scope, see {scope}_netlist.log")
    command = [sys.executable, os.path.join(FORMAL, "shared_state.py"), netlist, settings["top"], scope + "_state.svh"]
    if subprocess.run(command + settings["options"], cwd=build).returncode != 0:
        sys.exit(f"mutant_proofs: no shared state for {scope}")


def prepare(build, mutants):
    if os.path.exists(build):
        shutil.rmtree(build)
    os.makedirs(os.path.join(build, "gold"))
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(build, "gold", "rtl"))
    shutil.copytree(os.path.join(ROOT, "sim"), os.path.join(build, "sim"))
    kit_cells(build)
    for scope in SCOPES:
        shared_state(build, scope)
    for name in mutants:
        mutant_copy(build, name)


def workspace(build, mutant):
    folder = os.path.join(build, mutant or "control")
    os.makedirs(folder, exist_ok=True)
    for file in FORMAL_FILES:
        shutil.copy(os.path.join(FORMAL, file), folder)
    for file in ["cells.v", "ifft_state.svh", "framer_state.svh", "framer_equal.svh"]:
        shutil.copy(os.path.join(build, file), folder)
    for link in ["gold", "sim"]:
        os.symlink(os.path.join(build, link), os.path.join(folder, link))
    return folder


def verdict(tool, log, cover):
    text = open(log).read()
    if "mutant_proofs: timed out" in text:
        return "TIMEOUT", ""
    if tool == "sby":
        done = re.findall(r"DONE \((\w+), rc=\d+\)", text)
        status = done[-1] if done else "ERROR"
        if status == "FAIL" and "counterexample trace" not in text:
            status = "ERROR"
        if status == "PASS" and cover and "reached cover statement" not in text:
            status = "ERROR"
        detail = re.findall(r"summary:\s+(failed assertion .*|reached cover statement .*|successful proof .*|"
                            r"engine_0 \(abc pdr\) returned PASS)", text)
    else:
        done = re.findall(r"DONE \((\w+), rc=\d+\)", text)
        status = done[-1] if done else "ERROR"
        proved = len(re.findall(r"Successfully proved equivalence of partition", text))
        failed = re.findall(r"Could not prove equivalence of partition '([^']*)'", text)
        detail = [f"{proved} partitions proved"] + [f"not equivalent: {name}" for name in failed[:3]]
    return status, "; ".join(detail[:2])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "formal"))
    parser.add_argument("--bad", action="store_true", help="run the bad inputs, each of which must fail")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--only", help="run only the checks whose names contain this text")
    args = parser.parse_args()

    checks = [check for check in (BAD if args.bad else PROOFS) if not args.only or args.only in check[0]]
    if not checks:
        sys.exit(f"mutant_proofs: no check matches {args.only}")
    build = os.path.abspath(args.build)
    mutants = sorted({mutant for _, mutant, *_ in checks if mutant})
    prepare(build, mutants)
    folders = {mutant: workspace(build, mutant) for mutant in [None] + mutants}

    rows = []
    for name, mutant, tool, configuration, task, expected in checks:
        folder = folders[mutant]
        stem = os.path.splitext(configuration)[0] + (f"_{task}" if task else "")
        log = os.path.join(folder, stem + ".log")
        if tool == "sby":
            command = ["sby", "-f", configuration, task]
        else:
            command = ["eqy", "-f", "-j", str(args.jobs), "-d", stem, configuration]
        start = time.time()
        run(command, folder, log, args.timeout)
        seconds = time.time() - start
        status, detail = verdict(tool, log, task == "reach")
        rows.append((name, status, expected, seconds, detail))
        print(f"mutant_proofs: {name}: {status} (expected {expected}), {seconds:.0f} s, {detail}", flush=True)

    print()
    print(f"{'check':50} {'result':8} {'expected':8} {'seconds':>7}")
    for name, status, expected, seconds, _ in rows:
        print(f"{name:50} {status:8} {expected:8} {seconds:7.0f}")
    missed = [name for name, status, expected, *_ in rows if status != expected]
    if missed:
        print(f"mutant_proofs: FAIL {', '.join(missed)}")
        return 1
    print(f"mutant_proofs: PASS {len(rows)} of {len(rows)} as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
