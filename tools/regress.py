#!/usr/bin/env python3
# ============================================================================
# regress.py
# Seed regression of the bench runs of a design, in Verilator and poppy
# ============================================================================

"""Run every bench run of a design JSON at each seed of a list.

Each run of the design's bench (its plusargs entries) is repeated with
+seed=N for every seed of the list, in one simulator mode:

  verilator         the bench built by Verilator, as sign-off builds it, run
                    with +verilator+seed+N (the entry's own start state)
  verilator-random  the same build, started from a random state
                    (+verilator+rand+reset+2 +verilator+seed+N)
  four-state        poppy sim in four states, from X
  four-state-netlist  poppy sim in four states on routed netlists

Every run takes +period_ns=(--period-ns) last, as sign-off adds the first
clock's period. A run passes when its log has a line BENCH PASS, no line
BENCH FAIL, no error or failed assertion, the bench's own start line gives
that core period, and the simulator exits 0. A run that can't start,
crashes, times out or prints neither verdict fails. The script prints
one line a bench run with the seeds passed and failed, writes the same with
each seed's verdict and first failure to --report, and exits 1 on any
failure.
"""

import argparse
import concurrent.futures
import json
import math
import os
import re
import shlex
import subprocess
import sys
import time

MODES = ("verilator", "verilator-random", "four-state", "four-state-netlist")
FAIL_PATTERNS = re.compile(r"^BENCH FAIL|Assertion failed|^%Error|^\s*ERROR:|\$error|Segmentation|Aborted")
START_LINE = re.compile(r"^felis_rtr_tb: test \S+ seed -?\d+ core ([0-9.]+) ns")


def read_seeds(path):
    """Seeds from a file: integers and ranges A-B, '#' starts a comment."""
    seeds = []
    with open(path) as source:
        for line in source:
            for word in line.split("#", 1)[0].split():
                if "-" in word:
                    low, high = (int(part) for part in word.split("-", 1))
                    if high < low:
                        sys.exit(f"regress: bad range {word} in {path}")
                    seeds.extend(range(low, high + 1))
                else:
                    seeds.append(int(word))
    if not seeds:
        sys.exit(f"regress: no seeds in {path}")
    if len(set(seeds)) != len(seeds):
        sys.exit(f"regress: a seed is listed twice in {path}")
    return seeds


def period(text):
    """A core period in ns, kept as written for the plusarg."""
    try:
        value = float(text)
    except ValueError:
        raise argparse.ArgumentTypeError(f"period {text!r} is not a number of ns")
    if not math.isfinite(value) or value <= 0:
        raise argparse.ArgumentTypeError(f"period {text} ns is not a positive time")
    return text


def run_name(entry):
    """The run's name as sign-off gives it: its plusargs without '+'."""
    return ",".join(word.lstrip("+") for word in entry.split())


def seed_free(entry):
    """The entry's plusargs without a +seed= of its own."""
    return [word for word in entry.split() if not word.startswith("+seed=")]


def judge(log_path, returncode, period_ns):
    """Verdict and a short reason from a run's log."""
    try:
        with open(log_path, errors="replace") as source:
            lines = source.read().splitlines()
    except OSError as error:
        return False, f"no log: {error}"
    first = ""
    for line in lines:
        if line.startswith("first failure:"):
            first = line[len("first failure:"):].strip()
            break
    bad = [line for line in lines if FAIL_PATTERNS.search(line)]
    passed = any(line.startswith("BENCH PASS") for line in lines)
    if bad:
        return False, first or bad[0].strip()
    if returncode != 0:
        return False, f"exit {returncode}" + (f": {lines[-1].strip()}" if lines else "")
    if not passed:
        return False, "no verdict: " + (lines[-1].strip() if lines else "empty log")

    # The bench takes the first +period_ns it finds, so a run entry that
    # carries its own would win over the one added last
    started = [match.group(1) for match in map(START_LINE.match, lines) if match]
    if not started:
        return False, "no start line with the core period"
    if abs(float(started[0]) - float(period_ns)) > 0.0005:
        return False, f"ran at a core period of {started[0]} ns, not {period_ns} ns"
    return True, ""


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--design", required=True, help="design JSON whose bench runs are repeated")
    parser.add_argument("--label", required=True, help="name of this bench in the report")
    parser.add_argument("--mode", required=True, choices=MODES)
    parser.add_argument("--seeds", required=True, help="file of seeds")
    parser.add_argument("--out", required=True, help="folder for the logs")
    parser.add_argument("--report", required=True, help="report file, rewritten")
    parser.add_argument("--jobs", type=int, required=True, help="runs side by side")
    parser.add_argument("--timeout", type=float, default=600.0, help="seconds a run may take")
    parser.add_argument("--period-ns", required=True, type=period,
                        help="core period in ns, added last to every run as sign-off adds the first clock's")
    parser.add_argument("--binary", help="Verilator bench binary (verilator modes)")
    parser.add_argument("--files", help="poppy file list (four-state modes)")
    parser.add_argument("--poppy", default="poppy", help="poppy command")
    parser.add_argument("--poppy-args", default="", help="more poppy options")
    parser.add_argument("--only", action="append", default=[], help="runs to take, by test name (all if none)")
    arguments = parser.parse_args()

    with open(arguments.design) as source:
        entries = json.load(source)["bench"]["plusargs"]
    if arguments.only:
        wanted = set(arguments.only)
        entries = [entry for entry in entries
                   if any(word[len("+test="):] in wanted for word in entry.split() if word.startswith("+test="))]
        if len(entries) != len(wanted):
            sys.exit(f"regress: --only names a run that {arguments.design} does not have")
    seeds = read_seeds(arguments.seeds)

    if arguments.mode.startswith("verilator"):
        if not arguments.binary or not os.access(arguments.binary, os.X_OK):
            sys.exit(f"regress: no Verilator bench binary {arguments.binary}")
    elif not arguments.files or not os.path.isfile(arguments.files):
        sys.exit(f"regress: no poppy file list {arguments.files}")

    os.makedirs(arguments.out, exist_ok=True)
    cache = os.path.join(arguments.out, "cache")

    def command(entry, seed):
        plusargs = seed_free(entry) + [f"+seed={seed}"]
        if arguments.mode == "verilator":
            return [arguments.binary, f"+verilator+seed+{seed}"] + plusargs + [f"+period_ns={arguments.period_ns}"]
        if arguments.mode == "verilator-random":
            plusargs = [word for word in plusargs if not word.startswith("+verilator+rand+reset+")]
            return ([arguments.binary, f"+verilator+seed+{seed}", "+verilator+rand+reset+2"] + plusargs
                    + [f"+period_ns={arguments.period_ns}"])
        plusargs = [word for word in plusargs if not word.startswith("+verilator+")]
        return ([arguments.poppy, "sim", "-f", arguments.files, "--top", "felis_rtr_tb", "--seed", str(seed),
                 "--threads", "1", "--cache", cache] + shlex.split(arguments.poppy_args) + plusargs
                + [f"+period_ns={arguments.period_ns}"])

    def one(entry, seed):
        name = run_name(" ".join(seed_free(entry)))
        log_path = os.path.join(arguments.out, f"{name}.seed{seed}.log")
        cmd = command(entry, seed)
        with open(log_path + ".cmd", "w") as script:
            script.write("cd " + shlex.quote(os.getcwd()) + " && " + " ".join(shlex.quote(word) for word in cmd) + "\n")
        start = time.monotonic()
        try:
            with open(log_path, "w") as log:
                result = subprocess.run(cmd, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
            passed, reason = judge(log_path, result.returncode, arguments.period_ns)
        except subprocess.TimeoutExpired:
            passed, reason = False, f"timed out after {arguments.timeout:.0f} s"
        except OSError as error:
            passed, reason = False, f"could not start: {error}"
        return name, seed, passed, reason, time.monotonic() - start

    jobs = [(entry, seed) for entry in entries for seed in seeds]
    began = time.monotonic()
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for name, seed, passed, reason, seconds in pool.map(lambda job: one(*job), jobs):
            results.setdefault(name, []).append((seed, passed, reason, seconds))

    lines = []
    details = []
    failed_any = False
    for entry in entries:
        name = run_name(" ".join(seed_free(entry)))
        outcome = results.get(name, [])
        passed = [seed for seed, ok, _, _ in outcome if ok]
        failed = [seed for seed, ok, _, _ in outcome if not ok]
        if failed or len(outcome) != len(seeds):
            failed_any = True
        slowest = max((seconds for *_, seconds in outcome), default=0.0)
        line = (f"regress {arguments.label} {arguments.mode} {name}: {len(passed)} of {len(seeds)} seeds passed, "
                f"{len(failed)} failed" + (f" (seeds {' '.join(map(str, failed))})" if failed else "")
                + f", slowest {slowest:.1f} s")
        lines.append(line)
        for seed, ok, reason, seconds in outcome:
            details.append(f"{arguments.label}\t{arguments.mode}\t{name}\t{seed}\t{'pass' if ok else 'FAIL'}\t"
                           f"{seconds:.1f}\t{reason}")

    good = sum(ok for outcome in results.values() for _, ok, _, _ in outcome)
    lines.append(f"regress {arguments.label} {arguments.mode}: {good} of {len(jobs)} runs passed "
                 f"at {arguments.period_ns} ns in {time.monotonic() - began:.0f} s")

    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
        report.write("# bench\tmode\trun\tseed\tverdict\tseconds\tfirst failure\n")
        report.write("\n".join(details) + "\n")
    print("\n".join(lines))
    for detail in details:
        if "\tFAIL\t" in detail:
            print("  " + detail.replace("\t", " | "))
    sys.exit(1 if failed_any else 0)


if __name__ == "__main__":
    main()
