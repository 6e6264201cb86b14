#!/usr/bin/env python3
"""Compare the testbench's findings on two designs, run by run and error by error."""
import argparse
import re
import sys
from pathlib import Path

ERROR = re.compile(r"^ERROR (.*?)(?: \(core cycle \d+, fab cycle \d+\))?$")
TOTAL = re.compile(r"^BENCH FAIL: (\d+) errors$")


def read_runs(folder):
    runs = {}
    for log in sorted(Path(folder).glob("run.*.log")):
        lines = log.read_text(errors="replace").splitlines()
        errors = [ERROR.match(line).group(1) for line in lines if ERROR.match(line)]
        totals = [int(TOTAL.match(line).group(1)) for line in lines if TOTAL.match(line)]
        # The simulator's own statistics follow the bench's last line, marked with "- ".
        own = [line for line in lines if line.strip() and not line.startswith("- ")]
        passed = bool(own) and own[-1].strip() == "BENCH PASS" and not errors
        runs[log.name[4:-4]] = (passed, errors, totals[0] if totals else None)
    return runs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--expected", required=True, help="bench folder of the reference run")
    parser.add_argument("--actual", required=True, help="bench folder of the run to judge")
    parser.add_argument("--kinds", nargs="+", required=True, help="the only error kinds allowed")
    args = parser.parse_args()

    expected = read_runs(args.expected)
    actual = read_runs(args.actual)
    misses = []
    if not expected:
        misses.append(f"no run logs in {args.expected}")
    if set(expected) != set(actual):
        misses.append(f"runs differ: {sorted(set(expected) ^ set(actual))}")
    failing = sorted(name for name, (passed, _, _) in expected.items() if not passed)
    if not failing:
        misses.append("the reference run fails nowhere, so it shows no changed check")
    for name in sorted(set(expected) & set(actual)):
        passed, errors, total = expected[name]
        other_passed, other_errors, other_total = actual[name]
        state = "pass" if other_passed else f"fail, {other_total} errors"
        print(f"INFO  {name}: {state}")
        if passed != other_passed or errors != other_errors or total != other_total:
            misses.append(f"{name}: reference {'pass' if passed else f'fail, {total} errors'}, "
                          f"judged {state}")
        for error in other_errors:
            kind = error.split(":", 1)[0]
            if kind not in args.kinds:
                misses.append(f"{name}: error of kind {kind} outside {args.kinds}")
            print(f"INFO    {error}")
    for miss in misses:
        print(f"FAIL  {miss}")
    print(f"{'PASS' if not misses else 'FAIL'}  bench on the judged design: failing runs "
          f"{failing}, {sum(len(errors) for _, errors, _ in actual.values())} errors, "
          "each as on the reference")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
