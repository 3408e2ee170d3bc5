#!/usr/bin/env python3
# Own checks on their good and bad cases

import argparse
import os
import shlex
import subprocess
import sys

CASES = "tests/cases"


def case_list(options):
    python = sys.executable
    scan = [python, "scripts/scan_shift.py", "--liberty", *options.liberty, "--models", *options.models]
    toy = f"{CASES}/scan_shift/toy_part"
    broken_copy = os.path.join(options.out, "scan_shift_broken", "decode_part_broken.v")
    utilization = [python, "scripts/utilization.py", "--lef", f"{CASES}/utilization/cells.lef"]
    vt_share = [python, "scripts/vt_share.py", "--lef", f"{CASES}/vt_share/cells.lef"]
    hold = [python, "scripts/hold_share.py", "--lef", f"{CASES}/hold_share/cells.lef", "--prefix", "hold"]
    arrivals = [python, "scripts/clock_arrivals.py", "--handoff", os.path.join(options.out, "handoff_case.tsv"), "--report"]
    good_ff = f"FF={CASES}/clock_arrivals/good_FF.txt"
    correlation_cases = f"{CASES}/clock_correlation"

    def correlation_case(name):
        return [python, "scripts/clock_correlation.py", "--bound", "3",
                "--pair", f"{correlation_cases}/flow_SS.txt={correlation_cases}/{name}_SS.txt"]
    unloaded_cases = f"{CASES}/unloaded_outputs"
    unloaded = [python, "scripts/unloaded_outputs.py", "--lef", f"{unloaded_cases}/cells.lef", "--top", "unloaded_top"]
    unloaded_allowed = ["--allow-pins", "FAx1_*/CON", "--allow-bits", "u_ram/rd_out=1"]

    def arrivals_case(name):
        return arrivals + [f"SS={CASES}/clock_arrivals/{name}_SS.txt", good_ff]

    def timing_case(**bad):
        reports = []
        for mode in ("func", "shift"):
            for corner in ("SS", "FF"):
                name = bad.get(f"{mode}_{corner}", "good")
                if name:
                    reports.append(f"{mode}:{corner}={CASES}/flat_timing/{name}_{mode}_{corner}.rpt")
        return [python, "scripts/flat_timing.py", "--report", *reports]

    # Run the flat scripts with the partition's parasitics missing
    timer = shlex.split(options.timer)
    absent = {"FLAT_PART_PARASITICS": os.path.join(options.out, "absent"), "FLAT_CORNER": "SS", "FLAT_MODE": "func"}

    def flat_case(script, report):
        return ["env", *(f"{name}={value}" for name, value in absent.items()),
                f"FLAT_REPORT={os.path.join(options.out, report)}", *timer, f"flow/flat/{script}"]

    # Name, command, expected verdict, text that the output must hold, and a command to run first
    return [
        ("scan_shift toy netlist", scan + ["--netlist", f"{toy}.v", "--top", "toy_part", "--chains", "2",
                                           "--out", os.path.join(options.out, "scan_shift_toy")],
         "PASS", "2 of 2 chains shift", None),
        ("scan_shift toy netlist, one enable tied low",
         scan + ["--netlist", f"{toy}_broken.v", "--top", "toy_part", "--chains", "2",
                 "--out", os.path.join(options.out, "scan_shift_toy_broken")],
         "FAIL", "miss: chain 1:", None),
        ("scan_shift placed partition, one enable tied low",
         scan + ["--netlist", broken_copy, "--top", "decode_part", "--chains", "8",
                 "--out", os.path.dirname(broken_copy)],
         "FAIL", "bits wrong", [python, "tests/cases/scan_shift/break_chain.py", options.placed_netlist, broken_copy]),
        ("scan_shift toy netlist, wrong chain count",
         scan + ["--netlist", f"{toy}.v", "--top", "toy_part", "--chains", "8",
                 "--out", os.path.join(options.out, "scan_shift_toy")],
         "FAIL", "not 8 chains", None),
        ("scan_shift missing netlist",
         scan + ["--netlist", f"{toy}_absent.v", "--top", "toy_part", "--chains", "2",
                 "--out", os.path.join(options.out, "scan_shift_toy")],
         "FAIL", "is missing", None),
        ("utilization partition at 54%", utilization + ["--level", "decode_part", "--def",
                                                        f"{CASES}/utilization/part_good.def"], "PASS", "54.0%", None),
        ("utilization partition at 49%", utilization + ["--level", "decode_part", "--def",
                                                        f"{CASES}/utilization/part_low.def"],
         "FAIL", "is under the target", None),
        ("utilization top L", utilization + ["--level", "feeder_top", "--def", f"{CASES}/utilization/top_good.def"],
         "PASS", "56.6% of the L", None),
        ("utilization top without a notch", utilization + ["--level", "feeder_top", "--def",
                                                           f"{CASES}/utilization/top_no_notch.def"],
         "FAIL", "the notch is unknown", None),
        ("utilization missing DEF", utilization + ["--level", "decode_part", "--def",
                                                   f"{CASES}/utilization/absent.def"], "FAIL", "is missing", None),
        ("vt_share at 28%", vt_share + ["--def", f"{CASES}/vt_share/at_limit.def"], "PASS", "SLVT 28.0%", None),
        ("vt_share at 32%", vt_share + ["--def", f"{CASES}/vt_share/over.def"], "FAIL", "over 28%", None),
        ("vt_share netlist through its hierarchy", vt_share + ["--netlist", f"{CASES}/vt_share/over.v",
                                                               "--top", "vt_top"], "FAIL", "SLVT 50.0%", None),
        ("vt_share unknown threshold", vt_share + ["--def", f"{CASES}/vt_share/unknown_vt.def"],
         "FAIL", "cannot be read from its name", None),
        ("hold_share partition at 4%", hold + ["--level", "decode_part", "--def", f"{CASES}/hold_share/low.def"],
         "PASS", "4.17%", None),
        ("hold_share partition at 13%", hold + ["--level", "decode_part", "--def", f"{CASES}/hold_share/high.def"],
         "FAIL", "not under 10%", None),
        ("hold_share top at 9%", hold + ["--level", "feeder_top", "--def", f"{CASES}/hold_share/nine_percent.def"],
         "FAIL", "not under 8%", None),
        ("hold_share missing DEF", hold + ["--level", "decode_part", "--def", f"{CASES}/hold_share/absent.def"],
         "FAIL", "is missing", None),
        ("clock_arrivals within limits", arrivals_case("good"), "PASS", "SS insertion 577 ps", None),
        ("clock_arrivals partition skew", arrivals_case("partition_skew"), "FAIL", "in u_dec0, over 80 ps", None),
        ("clock_arrivals insertion delay", arrivals_case("insertion"), "FAIL", "over 595 ps", None),
        ("clock_arrivals skew across levels", arrivals_case("total_skew"), "FAIL", "both levels 111.7 ps", None),
        ("clock_arrivals pin without arrival", arrivals_case("no_arrival"), "FAIL", "no clock arrival", None),
        ("clock_arrivals report cut short", arrivals_case("cut_short"), "FAIL", "no closing line", None),
        ("clock_arrivals missing report", arrivals_case("absent"), "FAIL", "is missing", None),
        ("clock_arrivals func report read as shift",
         arrivals + [f"SS_shift={CASES}/clock_arrivals/good_SS.txt", good_ff], "FAIL", "in mode shift", None),
        ("clock_correlation within 3 ps", correlation_case("flat"), "PASS", "1 listings within 3.0 ps", None),
        ("clock_correlation register 4.3 ps late", correlation_case("late"), "FAIL", "4.4 ps at the earliest and latest", None),
        ("clock_correlation register missing from the flat run", correlation_case("missing"), "FAIL",
         "missing from the flat run", None),
        ("clock_correlation pin line cut short", correlation_case("cut"), "FAIL", "unparsed line", None),
        ("clock_correlation missing report", correlation_case("absent"), "FAIL", "is missing", None),
        ("flat_timing closed", timing_case(), "PASS", "over 4 runs", None),
        ("flat_timing setup miss", timing_case(func_SS="setup_miss"), "FAIL", "setup WNS -6.2", None),
        ("flat_timing hold miss", timing_case(shift_FF="hold_miss"), "FAIL", "hold WNS -1.4", None),
        ("flat_timing nets without parasitics", timing_case(func_FF="unannotated"), "FAIL", "have no parasitics",
         None),
        ("flat_timing nothing timed", timing_case(func_SS="no_path"), "FAIL", "no setup path", None),
        ("flat_timing report cut short", timing_case(func_SS="cut_short"), "FAIL", "no closing line", None),
        ("flat_timing run left out", timing_case(shift_FF=None), "FAIL", "no report of the runs shift FF", None),
        ("flat_timing missing report", timing_case(func_SS="absent"), "FAIL", "is missing", None),
        ("unloaded_outputs carry and RAM bit allowed",
         unloaded + ["--netlist", f"{unloaded_cases}/good.v", *unloaded_allowed], "PASS", "2 of them allowed", None),
        ("unloaded_outputs nothing allowed", unloaded + ["--netlist", f"{unloaded_cases}/good.v"],
         "FAIL", "u_sum/CON (FAx1_ASAP7_75t_L) drives nothing", None),
        ("unloaded_outputs port of a held module unread",
         unloaded + ["--netlist", f"{unloaded_cases}/unread_port.v", *unloaded_allowed],
         "FAIL", "u_unit/u_second/Y (INVx1_ASAP7_75t_L) drives nothing", None),
        ("unloaded_outputs pin left open", unloaded + ["--netlist", f"{unloaded_cases}/open_pin.v", *unloaded_allowed],
         "FAIL", "u_spare/Y (INVx1_ASAP7_75t_L) drives nothing", None),
        ("unloaded_outputs allowed bit with a load",
         unloaded + ["--netlist", f"{unloaded_cases}/good.v", "--allow-bits", "u_ram/rd_out=1:0"],
         "FAIL", "u_ram/rd_out[0] is allowed but has a load", None),
        ("unloaded_outputs missing netlist", unloaded + ["--netlist", f"{unloaded_cases}/absent.v"],
         "FAIL", "is missing", None),
        ("flat clock arrival run without parasitics", flat_case("clock_arrivals.tcl", "clock_arrivals_case.txt"),
         "FAIL", "missing input", None),
        ("flat timing run without parasitics", flat_case("flat_timing.tcl", "flat_case.rpt"),
         "FAIL", "missing input", None),
    ]


def main():
    parser = argparse.ArgumentParser(description="Run each own check on its cases and compare the verdicts.")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files for the scan models")
    parser.add_argument("--models", nargs="*", default=[], help="models that stand for cells and macros")
    parser.add_argument("--placed-netlist", required=True, help="placed partition netlist to break a chain in")
    parser.add_argument("--timer", required=True, help="command that runs a flat timing script")
    parser.add_argument("--out", required=True, help="folder for the case outputs and logs")
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)

    passed = 0
    failed = 0
    for number, (name, command, verdict, text, first) in enumerate(case_list(options), 1):
        log_path = os.path.join(options.out, f"case_{number:02d}.log")
        with open(log_path, "w") as log:
            if first:
                os.makedirs(os.path.dirname(first[-1]), exist_ok=True)
                setup = subprocess.run(first, stdout=log, stderr=subprocess.STDOUT)
                if setup.returncode != 0:
                    print(f"check-scripts: {name}: the case could not be made, log {log_path}")
                    failed += 1
                    continue
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            log.write(result.stdout)

        # Compare the exit code and the output with the expectation
        got = "PASS" if result.returncode == 0 else "FAIL"
        last = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else "(no output)"
        if got == verdict and text in result.stdout:
            passed += 1
            print(f"check-scripts: {name}: {got} as expected ({last})")
        else:
            failed += 1
            print(f"check-scripts: {name}: expected {verdict} with '{text}', got {got} ({last}), log {log_path}")
    print(f"check-scripts: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
