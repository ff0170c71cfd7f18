#!/usr/bin/env python3
# ============================================================================
# scan_shift.py      Scan shift patterns and chain lengths
# ============================================================================

import argparse
import json
import pathlib
import random
import re
import shlex
import subprocess
import sys
import time

CHAIN_LINE = re.compile(r"^scan: chain scan_in\[(\d+)\] -> scan_out\[(\d+)\](?: through (\S+))?, (\d+) (?:top |cfg_clk )?flops")

# Bits compared beyond the chain, at least
MARGIN = 64


# ----------------------------------------------------------------------------
# Chain report of the flow
# ----------------------------------------------------------------------------

def read_chain_report(path):
    chains = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = CHAIN_LINE.match(line)
        if not match:
            continue
        scan_in, scan_out, through, flops = match.groups()
        if scan_in != scan_out:
            raise SystemExit(f"scan_shift: {path} pairs scan_in[{scan_in}] with scan_out[{scan_out}]")
        chains[int(scan_in)] = {"flops": int(flops), "through": through}
    if not chains or sorted(chains) != list(range(len(chains))):
        raise SystemExit(f"scan_shift: no complete chain report in {path}")
    return chains


def expected_lengths(report, partition_report):
    chains = read_chain_report(report)
    partition = sum(chain["flops"] for chain in read_chain_report(partition_report).values()) if partition_report else 0
    lengths = []
    for index in sorted(chains):
        chain = chains[index]
        if chain["through"] and not partition_report:
            raise SystemExit(f"scan_shift: chain {index} runs through {chain['through']}, but no partition report was given")
        lengths.append({
            "chain": index,
            "expected": chain["flops"] + (partition if chain["through"] else 0),
            "through": chain["through"] or "",
        })
    return lengths


# ----------------------------------------------------------------------------
# Patterns
# ----------------------------------------------------------------------------

def prepare(args):
    lengths = expected_lengths(args.report, args.partition_report)
    longest = max(entry["expected"] for entry in lengths)
    cycles = 2 * longest + 2 * MARGIN
    generator = random.Random(args.seed)
    chains = len(lengths)
    rows = ["".join(generator.choice("01") for _ in range(chains)) for _ in range(cycles)]

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    (work / "patterns.txt").write_text("\n".join(rows) + "\n")
    plan = {"chains": lengths, "cycles": cycles, "seed": args.seed}
    (work / "plan.json").write_text(json.dumps(plan, indent=1) + "\n")
    print(f"scan_shift: {chains} chains, longest {longest} flops, {cycles} shift cycles")


# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------

def columns(lines, chains):
    rows = [line.strip().lower() for line in lines if line.strip()]
    for row in rows:
        if len(row) != chains:
            raise SystemExit(f"scan_shift: record row '{row}' does not hold {chains} bits")
    return ["".join(row[chains - 1 - chain] for row in rows) for chain in range(chains)]


# Smallest delay at which the output repeats the input, plain or inverted,
# to the end of the record.
def measure(sent, seen):
    inverted = sent.translate(str.maketrans("01", "10"))
    for delay in range(0, len(seen) - MARGIN + 1):
        window = len(seen) - delay
        if seen[delay:] == sent[:window]:
            return delay, False
        if seen[delay:] == inverted[:window]:
            return delay, True
    return None, None


def judge(args):
    work = pathlib.Path(args.work)
    plan = json.loads((work / "plan.json").read_text())
    chains = len(plan["chains"])
    sent = columns((work / "patterns.txt").read_text().splitlines(), chains)
    record = pathlib.Path(args.record)
    if not record.exists():
        raise SystemExit(f"scan_shift: no record {record}; the simulation did not run to its end")
    seen = columns(record.read_text().splitlines(), chains)
    if len(seen[0]) != plan["cycles"]:
        raise SystemExit(f"scan_shift: record holds {len(seen[0])} cycles, {plan['cycles']} were shifted")

    misses = 0
    print(f"{'':6}{'chain':7}{'report':>8}{'measured':>10}{'inverted':>10}  through")
    for entry in plan["chains"]:
        chain = entry["chain"]
        expected = entry["expected"]
        delay, inverted = measure(sent[chain], seen[chain])
        want_inverted = expected % 2 == 1
        if delay is None:
            verdict = "MISS"
            detail = "no delay repeats the pattern"
        elif delay != expected:
            verdict = "MISS"
            detail = f"length {delay} against {expected} in the report"
        elif inverted != want_inverted:
            verdict = "MISS"
            detail = f"{'inverted' if inverted else 'true'} output after {delay} inverting stages"
        elif plan["cycles"] - delay <= expected:
            verdict = "MISS"
            detail = "pattern compared over less than the chain length"
        else:
            verdict = "pass"
            detail = ""
        misses += verdict == "MISS"
        measured = "-" if delay is None else str(delay)
        shown = "-" if inverted is None else ("yes" if inverted else "no")
        through = entry["through"].replace("\\", "") or "-"
        print(f"{verdict:6}{chain:<7}{expected:>8}{measured:>10}{shown:>10}  {through:16}{detail}".rstrip())

    print(f"scan shift {args.label}: {chains - misses} of {chains} chains pass over {plan['cycles']} cycles")
    return 1 if misses else 0


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# The simulator's command line comes as a template with {files} and {top}.
def simulate(args):
    work = pathlib.Path(args.work)
    plan = json.loads((work / "plan.json").read_text())
    record = work / "record.txt"
    record.unlink(missing_ok=True)
    files = work / "files.f"
    lines = [f"+define+{name}" for name in args.define] + args.models + args.netlists + [args.bench]
    files.write_text("\n".join(lines) + "\n")
    command = shlex.split(args.simulate.format(files=files, top="scan_shift_tb"))
    command += [f"+cycles={plan['cycles']}", f"+patterns={work / 'patterns.txt'}", f"+record={record}"]
    started = time.monotonic()
    with open(work / "simulation.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    print(f"scan_shift: simulation ended with {result.returncode} after {time.monotonic() - started:.1f} s, log {work / 'simulation.log'}")
    if result.returncode != 0:
        print("\n".join((work / "simulation.log").read_text().splitlines()[-15:]))
        raise SystemExit(f"scan_shift: the simulation of {args.label} failed to run")
    args.record = str(record)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("run")
    run.add_argument("--report", required=True)
    run.add_argument("--partition-report")
    run.add_argument("--seed", type=int, default=1)
    run.add_argument("--work", required=True)
    run.add_argument("--label", default="")
    run.add_argument("--simulate", required=True)
    run.add_argument("--bench", required=True)
    run.add_argument("--models", nargs="+", required=True)
    run.add_argument("--netlists", nargs="+", required=True)
    run.add_argument("--define", action="append", default=[])
    verdict = commands.add_parser("judge")
    verdict.add_argument("--work", required=True)
    verdict.add_argument("--record", required=True)
    verdict.add_argument("--label", default="")
    args = parser.parse_args()
    if args.command == "run":
        prepare(args)
        simulate(args)
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())
