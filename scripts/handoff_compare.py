#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
PORTS = ("smp_data", "smp_valid", "div_sync", "smp_ready")
SIDES = ("max", "min")
LINE = re.compile(r"^slack (\w+) (\w+) (max|min) (-?\d+\.\d+)$")


def read_log(path, corner):
    slacks = {}
    if not path.is_file():
        raise SystemExit(f"handoff_compare: FAIL no log {path}")
    for line in path.read_text().splitlines():
        if not line.startswith("slack "):
            continue
        match = LINE.match(line)
        if not match or match[1] != corner or match[2] not in PORTS:
            raise SystemExit(f"handoff_compare: FAIL unparsed line in {path}: {line}")
        slacks[(match[2], match[3])] = float(match[4])
    return slacks


def main():
    parser = argparse.ArgumentParser(description="Slack at the clk_core ports from the routed block and from its timing model.")
    parser.add_argument("logs", type=Path, help="folder of the flat-CORNER.log and model-CORNER.log files")
    arguments = parser.parse_args()

    missing = []
    print(f"{'corner':<7}{'port':<11}{'side':<6}{'netlist':>10}{'model':>10}{'model - netlist':>17}")
    for corner in CORNERS:
        flat = read_log(arguments.logs / f"flat-{corner}.log", corner)
        model = read_log(arguments.logs / f"model-{corner}.log", corner)
        for side in SIDES:
            for port in PORTS:
                key = (port, side)
                if key not in flat or key not in model:
                    missing.append(f"{corner} {port} {side}")
                    continue
                print(f"{corner:<7}{port:<11}{side:<6}{flat[key]:>10.1f}{model[key]:>10.1f}{model[key] - flat[key]:>+17.1f}")
    if missing:
        print(f"handoff_compare: FAIL no slack for {', '.join(missing)}")
        return 1
    print("handoff_compare: done, slack in ps, port delays 0 at the clk_core port, no derate")
    return 0


if __name__ == "__main__":
    sys.exit(main())
