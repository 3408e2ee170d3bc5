#!/usr/bin/env python3
# Floorplan check against its cases

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "floorplan")
CHECK = os.path.join(ROOT, "scripts", "check_floorplan.py")


def run_case(name, level, settings, expected):
    command = [sys.executable, CHECK, "--level", level, "--def", os.path.join(CASES, name),
               "--settings", os.path.join(CASES, settings), "--lef", os.path.join(CASES, "cells.lef")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    if expected == "-":
        if result.returncode == 0 and not failures:
            return True, "passes"
        return False, f"exit {result.returncode}, {failures[:1]}"
    if result.returncode == 0:
        return False, "passes, but must fail"
    if not any(line.startswith(f"FAIL  {expected}") or expected in line for line in failures):
        return False, f"fails elsewhere: {failures[:2]}"
    return True, f"fails in {expected}"


def main():
    passed = failed = 0
    with open(os.path.join(CASES, "cases.txt")) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            name, level, settings, expected, note = [field.strip() for field in line.split("|")]
            ok, outcome = run_case(name, level, settings, expected)
            print(f"{'ok' if ok else 'WRONG'}  {name} ({note}): {outcome}", flush=True)
            if ok:
                passed += 1
            else:
                failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
