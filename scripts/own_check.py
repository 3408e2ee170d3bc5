# Shared frame of the own checks

import os
import sys
import traceback


class CheckFailed(Exception):
    pass


class Check:
    def __init__(self, name):
        self.name = name

    def say(self, text):
        print(f"{self.name}: {text}", flush=True)

    def fail(self, reason):
        raise CheckFailed(reason)

    def need_file(self, path, what):
        if not path or not os.path.isfile(path):
            raise CheckFailed(f"{what} {path or '(none given)'} is missing")
        self.say(f"reading {what} {path}")

    def finish(self, misses, figure):
        if misses:
            for miss in misses:
                self.say(f"miss: {miss}")
            raise CheckFailed(f"{len(misses)} miss{'es' if len(misses) > 1 else ''}, {figure}")
        self.say(f"PASS, {figure}")

    # Run the body, and turn any fault into a failure
    # A crash exits 1 with its trace, so a check that can't run never passes.
    def run(self, body):
        try:
            body()
        except CheckFailed as error:
            print(f"{self.name}: FAIL, {error}", flush=True)
            sys.exit(1)
        except Exception as error:
            traceback.print_exc()
            print(f"{self.name}: FAIL, the check crashed ({type(error).__name__}: {error})", flush=True)
            sys.exit(1)
