#!/usr/bin/env python3
"""Multicycle path check

Runs every bench test of design.json under the probe bench
tb/multicycle_tb.sv, which checks in each capture cycle that the registers
launching the functional SDC's two-cycle paths held their value from the
cycle before. Passes when every run passes, no capture saw a change, and
both path groups were checked at least once. A self-test run first adds a
comparison that is known to change and must fail, so that a silent probe
cannot pass.
"""

import argparse
import json
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

from history_loop import BENCH_FILES, ROOT, build

PROBE_FILES = [name for name in BENCH_FILES if name not in ("tb/lane_probe.sv", "tb/history_loop_tb.sv")]
PROBE_FILES.append("tb/multicycle_tb.sv")

COUNTS = re.compile(r"^MULTICYCLE list_captures (\d+) winner_captures (\d+) selftest_captures (\d+) violations (\d+)",
                    re.M)


def run(program, folder, name, plusargs):
    """Run one test; return its counts and the bench's verdict line, or None where either is missing."""
    argv = [str(program), *plusargs.split(), "+period_ns=10"]
    log = folder / f"{name}.log"
    with open(log, "w") as out:
        subprocess.run(argv, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT, timeout=600)
    text = log.read_text()
    found = COUNTS.search(text)
    verdict = re.search(r"^BENCH (PASS|FAIL).*$", text[found.end():], re.M) if found else None
    if not found or not verdict:
        return name, None, None
    return name, tuple(map(int, found.groups())), verdict.group(0)


def main():
    parser = argparse.ArgumentParser(description="Check the functional SDC's multicycle paths in every bench test.")
    parser.add_argument("--build", default="build/multicycle", help="build folder (default build/multicycle)")
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs and parallel runs (default 4)")
    args = parser.parse_args()

    folder = ROOT / args.build
    program = build(folder, args.jobs, top="multicycle_tb", bench_files=PROBE_FILES, name="multicycle")
    tests = json.loads((ROOT / "design.json").read_text())["bench"]["plusargs"]
    runs = [("selftest", tests[0] + " +multicycle_selftest")]
    runs += [(re.sub(r"[^a-z0-9=]+", "_", line.replace("+", "")).strip("_"), line) for line in tests]

    started = time.time()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda item: run(program, folder, *item), runs))
    print(f"multicycle: {len(runs)} runs in {time.time() - started:.0f} s, logs in {folder.relative_to(ROOT)}")

    status = 0
    lists = winners = 0
    for name, counts, verdict in results:
        if counts is None:
            print(f"FAIL: {name} gave no count or no verdict")
            status = 1
            continue
        listed, won, selftested, violations = counts
        print(f"multicycle: {name}: {listed} list captures, {won} winner captures, {violations} changes; {verdict}")
        if name == "selftest":
            if selftested == 0 or violations == 0 or not verdict.startswith("BENCH FAIL"):
                print("FAIL: the self-test's known change was not caught")
                status = 1
            continue
        lists += listed
        winners += won
        if violations or not verdict.startswith("BENCH PASS"):
            print(f"FAIL: {name}: {verdict}")
            status = 1
    if lists == 0 or winners == 0:
        print(f"FAIL: a path group was never checked ({lists} list captures, {winners} winner captures)")
        status = 1
    if status == 0:
        print(f"PASS: {lists} list captures and {winners} winner captures saw stable launch registers")
    return status


if __name__ == "__main__":
    sys.exit(main())
