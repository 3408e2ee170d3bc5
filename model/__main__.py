"""Model command line"""

import argparse
import sys
from pathlib import Path

from . import cases, selftest
from .feeder import FeederModel, ModelError, parse_ingress

CASE_FILES = ("writes.txt", "completions.txt", "stats.txt")


def command_selftest(arguments):
    passed = selftest.run(trials=arguments.trials, broken=arguments.break_image, seed=arguments.seed)
    print("selftest: %s" % ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


def command_cases(arguments):
    names = arguments.only or list(cases.CASES)
    unknown = [name for name in names if name not in cases.CASES]
    if unknown:
        print("cases: unknown case %s" % ", ".join(unknown))
        return 2
    cases.generate(arguments.out, names, arguments.decoders)
    print("cases: wrote %d cases to %s" % (len(names), arguments.out))
    return 0


def expected_files(ingress, decoders):
    text = Path(ingress).read_text()
    outcome = FeederModel(decoders).run(parse_ingress(text))
    return cases.render(text, outcome), outcome


def command_run(arguments):
    files, outcome = expected_files(arguments.ingress, arguments.decoders)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in CASE_FILES:
        (out / name).write_text(files[name])
    print("run: %d writes, %d completions, %d symbols; files in %s" % (
        len(outcome.writes), len(outcome.completions), outcome.stats["symbols"], out))
    return 0


def command_check(arguments):
    root = Path(arguments.cases)
    folders = sorted(path for path in root.iterdir() if (path / "ingress.txt").is_file()) if root.is_dir() else []
    missing = [name for name in cases.CASES if not (root / name / "ingress.txt").is_file()]
    passed = 0
    for name in missing:
        print("check: %-13s FAIL no ingress.txt" % name)
    for folder in folders:
        try:
            files, _ = expected_files(folder / "ingress.txt",
                                      cases.OWN_DECODERS.get(folder.name, arguments.decoders))
        except ModelError as error:
            print("check: %-13s FAIL %s" % (folder.name, error))
            continue
        differ = [name for name in CASE_FILES
                  if not (folder / name).is_file() or (folder / name).read_text() != files[name]]
        if differ:
            print("check: %-13s FAIL %s differ from the model" % (folder.name, ", ".join(differ)))
        else:
            print("check: %-13s ok" % folder.name)
            passed += 1
    failed = len(missing) + len(folders) - passed
    print("check: %d passed, %d failed" % (passed, failed))
    return 1 if failed or not folders else 0


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("selftest", help="check the encoder, image compiler and decoder")
    command.add_argument("--trials", type=int, default=200)
    command.add_argument("--seed", type=int, default=1)
    command.add_argument("--break-image", action="store_true", help="corrupt the lookup image; the test must fail")
    command.set_defaults(handler=command_selftest)

    command = commands.add_parser("cases", help="write the test cases")
    command.add_argument("--out", default="tests/cases")
    command.add_argument("--only", nargs="+")
    command.add_argument("--decoders", type=int, default=8, help="decoder count of the cases without one of their own")
    command.set_defaults(handler=command_cases)

    command = commands.add_parser("run", help="expected outputs of one ingress file")
    command.add_argument("ingress")
    command.add_argument("--out", default="build/model/run")
    command.add_argument("--decoders", type=int, default=8)
    command.set_defaults(handler=command_run)

    command = commands.add_parser("check", help="compare committed cases with the model")
    command.add_argument("--cases", default="tests/cases")
    command.add_argument("--decoders", type=int, default=8, help="decoder count of the cases without one of their own")
    command.set_defaults(handler=command_check)

    arguments = parser.parse_args(argv)
    return arguments.handler(arguments)


if __name__ == "__main__":
    sys.exit(main())
