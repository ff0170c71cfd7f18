#!/usr/bin/env python3
# ============================================================================
# reset_x.py         Four-state reset simulation of one netlist
# ============================================================================

import argparse
import pathlib
import shlex
import subprocess
import sys
import time

VERDICT_PASS = "reset_x_tb: every control output known after reset"
VERDICT_MISS = "control outputs unknown after reset"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--label", default="")
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--after-cycles", type=int, default=400)
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    files = work / "files.f"
    lines = [f"+define+{name}" for name in args.define] + args.models + args.netlists + [args.bench]
    files.write_text("\n".join(lines) + "\n")
    command = shlex.split(args.simulate.format(files=files, top="reset_x_tb"))
    command.append(f"+after_cycles={args.after_cycles}")

    started = time.monotonic()
    log_path = work / "simulation.log"
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - started
    log_lines = log_path.read_text().splitlines()
    shown = [line for line in log_lines if line.startswith(("MISS", "reset_x_tb:"))]
    print("\n".join(shown))

    # A clean exit needs the pass line, and a miss needs its lines; anything
    # else means the bench did not run to its end.
    passed = result.returncode == 0 and VERDICT_PASS in log_lines
    missed = any(line.startswith("MISS") for line in log_lines) and any(VERDICT_MISS in line for line in log_lines)
    if passed:
        print(f"reset unknown {args.label}: pass, {seconds:.1f} s")
        return 0
    if missed:
        print(f"reset unknown {args.label}: MISS, {seconds:.1f} s, log {log_path}")
        return 1
    print("\n".join(log_lines[-15:]))
    print(f"reset unknown {args.label}: the simulation did not run to its end (exit {result.returncode}), log {log_path}")
    return 2


if __name__ == "__main__":
    sys.exit(main())
