#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

from mutant_proofs import kit_cells, run

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FORMAL = os.path.join(ROOT, "formal")
CASES = os.path.join(ROOT, "tests", "cases", "ratio_code_bad")

# name, patch, task, expected
PROOFS = [
    ("framer side, legal inputs", None, "frame", "PASS"),
    ("framer side, block schedule", None, "frame_schedule", "PASS"),
    ("engines, base case of 140 edges", None, "engines_base", "PASS"),
    ("engines, induction step of 140 edges", None, "engines_step", "PASS"),
    ("framer side, cover", None, "frame_reach", "PASS"),
    ("engines, cover", None, "engines_reach", "PASS"),
]

BAD = [
    ("register block takes code 3", "regs_accept_3.patch", "frame", "FAIL"),
    ("ramp block ratio loaded late", "ramp_late_ratio.patch", "engines_bad", "FAIL"),
    ("forward read pointer without reset", "fft_read_pointer.patch", "engines_bad", "FAIL"),
    ("s_axi_aresetn high at power-up", None, "axi_reset_free", "FAIL"),
    ("framer takes a new ratio without a drain", "framer_ratio_no_drain.patch", "frame_schedule", "FAIL"),
]

FILES = ["ratio_code.sby", "ratio_code.f", "ratio_code.sv", "step_past.v"]


def workspace(build, name, patch):
    folder = os.path.join(build, name)
    os.makedirs(folder)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(folder, "rtl"))
    os.symlink(os.path.join(ROOT, "sim"), os.path.join(folder, "sim"))
    for file in FILES:
        shutil.copy(os.path.join(FORMAL, file), folder)
    shutil.copy(os.path.join(build, "cells.v"), folder)
    if patch:
        with open(os.path.join(CASES, patch)) as text:
            result = subprocess.run(["patch", "-p1", "-d", folder], stdin=text, capture_output=True, text=True)
        if result.returncode != 0:
            raise RuntimeError(f"{patch} does not apply\n{result.stdout}{result.stderr}")
    return folder


def verdict(log, task):
    text = open(log).read()
    if "mutant_proofs: timed out" in text:
        return "TIMEOUT", "timed out"
    done = re.findall(r"DONE \((\w+), rc=\d+\)", text)
    status = done[-1] if done else "ERROR"
    failed = re.findall(r"failed assertion \S+ at (\S+)(?: step (\d+))?", text)
    if status == "FAIL" and "counterexample trace" not in text:
        status = "ERROR"

    # the induction step alone ends without a status of the task, since its base case is engines_base
    if task == "engines_step":
        if "Status returned by engine for induction: pass" in text and not failed:
            return "PASS", "induction step passed"
        return ("FAIL" if failed else "ERROR"), "; ".join(f"induction fails {place}" for place, _ in failed[:2])

    if status == "PASS" and task.endswith("reach"):
        reached = re.findall(r"reached cover statement \S+ at \S+ step (\d+)", text)
        if not reached:
            return "ERROR", "no cover reached"
        return "PASS", f"cover reached at step {reached[0]}"
    if status == "PASS" and task.startswith("frame") and "engine_0 (abc pdr) returned PASS" not in text:
        return "ERROR", "no result from abc pdr"
    if status == "PASS" and task == "engines_base":
        return "PASS", "no counterexample in 140 edges"
    if status == "PASS":
        return "PASS", "abc pdr proved every assertion"
    if status == "FAIL":
        return "FAIL", "; ".join(f"counterexample, {place} at step {step or '?'}" for place, step in failed[:2])
    return status, ""


def check(build, timeout, entry):
    name, patch, task, expected = entry
    folder = workspace(build, re.sub(r"\W+", "_", name).strip("_"), patch)
    log = os.path.join(folder, f"ratio_code_{task}.log")
    start = time.time()
    run(["sby", "-f", "ratio_code.sby", task], folder, log, timeout)
    status, detail = verdict(log, task)
    return name, status, expected, time.time() - start, detail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "ratio_code"))
    parser.add_argument("--bad", action="store_true", help="run only the bad inputs, each of which must fail")
    parser.add_argument("--proof", action="store_true", help="run only the proof and its covers")
    parser.add_argument("--task", action="append", help="run only the checks of this SBY task, can be repeated")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    checks = BAD if args.bad else PROOFS if args.proof else PROOFS + BAD
    if args.task:
        checks = [entry for entry in checks if entry[2] in args.task]
        if not checks:
            sys.exit(f"ratio_code: no check runs task {', '.join(args.task)}")
    build = os.path.abspath(args.build)
    if os.path.exists(build):
        shutil.rmtree(build)
    os.makedirs(build)
    kit_cells(build)

    # every check runs one single-threaded solver
    with ThreadPoolExecutor(max_workers=max(1, min(args.jobs, 4))) as pool:
        rows = list(pool.map(lambda entry: check(build, args.timeout, entry), checks))

    print(f"{'check':42} {'result':8} {'expected':8} {'seconds':>7}  detail")
    for name, status, expected, seconds, detail in rows:
        print(f"{name:42} {status:8} {expected:8} {seconds:7.0f}  {detail}")
    missed = [name for name, status, expected, *_ in rows if status != expected]
    if missed:
        print(f"ratio_code: FAIL {len(missed)} of {len(rows)} not as expected: {', '.join(missed)}")
        return 1
    print(f"ratio_code: PASS {len(rows)} of {len(rows)} as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
