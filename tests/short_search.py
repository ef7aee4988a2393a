#!/usr/bin/env python3
"""Short rotation search summary"""

import argparse
import re
import sys
from pathlib import Path

RESULT = re.compile(r"^SEARCH RESULT holdoff (\d+) samples (\d+) long_pass \d+: first drop after (\d+) rotations, "
                    r"first wrong record after (\d+) \(0: none up to (\d+)\)$")


def read_point(log, holdoff, samples):
    """Return (first drop, first wrong record, most) of one search log, or an error text."""
    if not log.is_file():
        return f"{log}: no log"
    lines = [line.rstrip("\n") for line in log.read_text(errors="replace").splitlines() if line.strip()]
    results = [RESULT.match(line) for line in lines if line.startswith("SEARCH RESULT")]
    if len(results) != 1 or results[0] is None:
        return f"{log}: no single readable SEARCH RESULT line"
    found = results[0]
    if (int(found.group(1)), int(found.group(2))) != (holdoff, samples):
        return f"{log}: result for holdoff {found.group(1)} samples {found.group(2)}, expected {holdoff} and {samples}"
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if not verdicts or lines[-1] != verdicts[-1]:
        return f"{log}: no bench verdict as the last line"
    wrong = int(found.group(4))
    if (wrong == 0) != (lines[-1] == "BENCH PASS"):
        return f"{log}: verdict '{lines[-1]}' does not match a first wrong record after {wrong}"
    return int(found.group(3)), wrong, int(found.group(5))


def main():
    parser = argparse.ArgumentParser(description="Summarize the short rotation search.")
    parser.add_argument("folder", type=Path)
    parser.add_argument("points", nargs="+", help="HOLDOFF:SAMPLES")
    parser.add_argument("--expect-wrong", action="store_true",
                        help="pass only if every point finds a wrong record (a design with the fault)")
    options = parser.parse_args()

    failures = 0
    print(f"{'holdoff':>8} {'samples':>8} {'first drop':>11} {'first wrong record':>19}")
    for point in options.points:
        try:
            holdoff, samples = (int(value) for value in point.split(":"))
        except ValueError:
            print(f"short search: FAIL point '{point}' is not HOLDOFF:SAMPLES")
            failures += 1
            continue
        outcome = read_point(options.folder / f"h{holdoff}_s{samples}.log", holdoff, samples)
        if isinstance(outcome, str):
            print(f"short search: FAIL {outcome}")
            failures += 1
            continue
        drop, wrong, most = outcome
        drop_text = str(drop) if drop else f"none in {most}"
        wrong_text = str(wrong) if wrong else f"none in {most}"
        print(f"{holdoff:>8} {samples:>8} {drop_text:>11} {wrong_text:>19}")
        if options.expect_wrong and wrong == 0:
            print(f"short search: FAIL holdoff {holdoff} samples {samples} found no wrong record")
            failures += 1
        if not options.expect_wrong and wrong != 0:
            print(f"short search: FAIL holdoff {holdoff} samples {samples} gave a wrong record after {wrong} rotations")
            failures += 1
    if failures:
        print(f"short search: FAIL, {failures} of {len(options.points)} points")
        return 1
    print(f"short search: PASS, {len(options.points)} points" +
          (", each with a wrong record, as the faulty design must give" if options.expect_wrong else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
