#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_unit_tests.py : every unit's smoke test, side by side
# ----------------------------------------------------------------------------
# Each folder under tests/unit has a Makefile with a test target or a run.sh
# taking a build folder.  Its last "N passed, N failed" line is its result.
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

RESULT = re.compile(r"^(?:\w+: )?(\d+) passed, (\d+) failed", re.M)


def command(unit_dir, build):
    if os.path.exists(os.path.join(unit_dir, "Makefile")):
        return ["make", "-C", unit_dir, "test", "BUILD=" + build]
    if os.path.exists(os.path.join(unit_dir, "run.sh")):
        return ["sh", os.path.join(unit_dir, "run.sh"), build]
    return None


def run(unit_dir, build, timeout):
    argv = command(unit_dir, build)
    if argv is None:
        return unit_dir, None, "no Makefile or run.sh"
    os.makedirs(build, exist_ok=True)
    try:
        result = subprocess.run(argv, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return unit_dir, None, "timed out after %d s" % timeout
    with open(os.path.join(build, "test.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    found = RESULT.findall(result.stdout + result.stderr)
    if not found:
        return unit_dir, None, "no result line, exit %d" % result.returncode
    passed, failed = map(int, found[-1])
    if result.returncode != 0 and failed == 0:
        return unit_dir, None, "exit %d with no failure counted" % result.returncode
    return unit_dir, (passed, failed), "exit %d" % result.returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    units = sorted(os.path.join("tests/unit", d) for d in os.listdir("tests/unit")
                   if os.path.isdir(os.path.join("tests/unit", d)))
    if not units:
        sys.exit("run_unit_tests: no unit tests found")
    total_passed = total_failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(units)) as pool:
        jobs = [pool.submit(run, u, os.path.abspath(os.path.join(args.build, os.path.basename(u))),
                            args.timeout) for u in units]
        for job in jobs:
            unit_dir, counts, note = job.result()
            if counts is None:
                print("FAIL %s: %s" % (unit_dir, note))
                total_failed += 1
                continue
            passed, failed = counts
            print("%s %s: %d passed, %d failed (%s)" % ("PASS" if failed == 0 else "FAIL",
                                                       unit_dir, passed, failed, note))
            total_passed += passed
            total_failed += failed
    print("%d passed, %d failed" % (total_passed, total_failed))
    sys.exit(1 if total_failed else 0)


if __name__ == "__main__":
    main()
