#!/usr/bin/env python3
# Four-state reset check

import argparse
import glob
import json
import os
import shlex
import subprocess
import sys
import threading
import time

TOP = "xcheck_tb"
BENCH = "tb/xcheck_tb.sv"


def fail(reason):
    print(f"xcheck: FAIL, {reason}")
    sys.exit(1)


def bench_files(design_path, list_path):
    # Take an explicit list as given
    if list_path:
        print(f"xcheck: reading the file list {list_path}")
        with open(list_path) as handle:
            files = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
        return files + [BENCH], []

    # Otherwise take the macro models, the design's RTL and its bench files without the other testbench modules
    print(f"xcheck: reading the files of {design_path}")
    with open(design_path) as handle:
        design = json.load(handle)
    bench = design.get("bench") or {}
    files = (design.get("files") or []) + (bench.get("files") or [])
    if not files:
        fail(f"{design_path} lists no files")
    models = sorted(glob.glob("sram/*.sv"))
    kept = [path for path in files if not path.startswith("tb/") or path.startswith("tb/cells/")]
    return models + kept + [BENCH], (design.get("inc") or []) + (bench.get("inc") or [])


def main():
    parser = argparse.ArgumentParser(description="Simulate feeder_top in four states from an unknown start and "
                                                 "fail if a control output is X or Z after reset.")
    parser.add_argument("--design", default="design.json", help="design description with the bench files")
    parser.add_argument("--files", help="file list to use instead, one path a line, without the check's own bench")
    parser.add_argument("--simulator", default=os.environ.get("FOUR_STATE_SIM", ""),
                        help="four-state simulator command with the fields {files}, {top} and {plusargs}; "
                             "defaults to FOUR_STATE_SIM from the tools make include")
    parser.add_argument("--release-early", action="store_true",
                        help="never assert rst_n, a bad input on which the check must fail")
    parser.add_argument("--out", default="build/bench/xcheck", help="folder for the file list and the log")
    parser.add_argument("--timeout", type=int, default=900, help="seconds before the run counts as failed")
    options = parser.parse_args()

    if not options.simulator:
        fail("no simulator command; set FOUR_STATE_SIM or pass --simulator")
    for field in ("{files}", "{top}", "{plusargs}"):
        if field not in options.simulator:
            fail(f"the simulator command has no {field}")

    # Write the file list
    try:
        files, include_folders = bench_files(options.design, options.files)
    except (OSError, ValueError) as error:
        fail(f"cannot read the file list: {error}")
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        fail(f"missing sources: {', '.join(missing)}")
    os.makedirs(options.out, exist_ok=True)
    list_path = os.path.join(options.out, "files.f")
    with open(list_path, "w") as handle:
        for folder in include_folders:
            handle.write(f"+incdir+{os.path.abspath(folder)}\n")
        for path in files:
            handle.write(os.path.abspath(path) + "\n")
    print(f"xcheck: {len(files)} sources in {list_path}")

    # Build the command
    plusargs = ["+period_ns=1.111", "+reset_cycles=0" if options.release_early else "+reset_cycles=4"]
    command = []
    for word in shlex.split(options.simulator):
        if word == "{plusargs}":
            command.extend(plusargs)
        else:
            command.append(word.replace("{files}", list_path).replace("{top}", TOP))
    print("xcheck: " + ("rst_n never asserted, so the check must fail" if options.release_early
                        else "rst_n low for 4 cycles"))
    print("xcheck: running " + " ".join(shlex.quote(word) for word in command))

    # Run and echo the simulation
    log_path = os.path.join(options.out, "early.log" if options.release_early else "xcheck.log")
    start = time.time()
    lines = []
    try:
        with open(log_path, "w") as log:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            timer = threading.Timer(options.timeout, process.kill)
            timer.start()
            for line in process.stdout:
                log.write(line)
                lines.append(line.rstrip())
                print("  " + line.rstrip(), flush=True)
            code = process.wait()
            timer.cancel()
    except OSError as error:
        fail(f"the simulation did not run: {error}")
    if time.time() - start >= options.timeout:
        fail(f"no verdict within {options.timeout} s")

    # Judge the verdict line and the exit code
    verdicts = [line.strip() for line in lines if line.strip() in ("XCHECK PASS", "XCHECK FAIL")]
    seconds = time.time() - start
    if code != 0 or verdicts != ["XCHECK PASS"]:
        verdict = verdicts[-1] if verdicts else "no verdict"
        errors = [line.strip() for line in lines if "error" in line.lower() and "XCHECK" not in line]
        first = f", first error: {errors[0]}" if errors else ""
        fail(f"{verdict}, exit code {code}{first}, {seconds:.1f} s, log {log_path}")
    print(f"xcheck: PASS in {seconds:.1f} s, log {log_path}")


if __name__ == "__main__":
    main()
