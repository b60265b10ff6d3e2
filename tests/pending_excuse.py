#!/usr/bin/env python3
"""Pending row against a check's misses"""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "pending"
ITEM = re.compile(r"^([\w.]+)\s*<=\s*([0-9.eE+-]+)$")


class CannotRun(Exception):
    pass


def pending_items(pending, key):
    """The items that the row of key names, each with the figure it allows."""
    rows = [line for line in Path(pending).read_text().splitlines() if line.split(maxsplit=1)[:1] == [key]]
    if len(rows) != 1:
        raise CannotRun(f"{pending} has {len(rows)} rows for {key}")
    found = re.match(rf"^{re.escape(key)}\s+\[([^\]]*)\]", rows[0])
    if not found:
        raise CannotRun(f"the row of {key} names no item in brackets")
    items = {}
    for text in found.group(1).split(","):
        item = ITEM.match(text.strip())
        if not item:
            raise CannotRun(f"the row of {key} has an unreadable item: {text.strip()!r}")
        items[item.group(1)] = float(item.group(2))
    return items


def result_misses(result):
    """The verdict and the missed items of a check's result file."""
    path = Path(result)
    if not path.is_file():
        raise CannotRun(f"{result} is missing, so the check did not finish")
    verdicts = []
    misses = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["result"]:
            verdicts.append(" ".join(fields[1:]))
        elif fields[:1] == ["miss"]:
            if len(fields) != 3:
                raise CannotRun(f"{result}: unreadable miss line {line!r}")
            try:
                misses[fields[1]] = float(fields[2])
            except ValueError:
                raise CannotRun(f"{result}: unreadable figure in {line!r}")
    if verdicts != ["FAIL"]:
        raise CannotRun(f"{result} gives the verdicts {verdicts}, not one FAIL")
    if not misses:
        raise CannotRun(f"{result} fails but lists no missed item")
    return misses


def excused(key, result, pending):
    """Say whether the row excuses every miss of the result, and why."""
    try:
        items = pending_items(pending, key)
        misses = result_misses(result)
    except (CannotRun, OSError) as error:
        return False, f"not excused: {error}"
    for name, figure in sorted(misses.items()):
        if name not in items:
            return False, f"not excused: {name} at {figure:g} is not named in the row of {key}"
        if figure > items[name]:
            return False, f"not excused: {name} at {figure:g} is worse than the row's {items[name]:g}"
    listed = ", ".join(f"{name} {figure:g} (row {items[name]:g})" for name, figure in sorted(misses.items()))
    return True, f"excused: {listed}"


def self_test():
    """Run the cases, each of which states the outcome it must give."""
    cases = sorted(CASES.glob("*.result"))
    if not cases:
        print(f"pending_excuse: no cases in {CASES}")
        return 2
    wrong = 0
    for case in cases:
        expected = case.stem.split("_", 1)[0]
        if expected not in ("excused", "failed"):
            print(f"pending_excuse: {case.name} does not begin with excused_ or failed_")
            return 2
        passed, reason = excused("sample_check", case, CASES / "pending")
        outcome = "excused" if passed else "failed"
        print(f"  {case.name}: {outcome}, {reason}")
        if outcome != expected:
            wrong += 1
    # A result file that does not exist must fail too.
    passed, reason = excused("sample_check", CASES / "absent.result", CASES / "pending")
    print(f"  absent.result: {'excused' if passed else 'failed'}, {reason}")
    wrong += passed
    print(f"pending_excuse: {len(cases) + 1 - wrong} of {len(cases) + 1} cases as stated")
    return 1 if wrong else 0


def main():
    parser = argparse.ArgumentParser(description="Whether a pending row excuses a check's misses.")
    parser.add_argument("key", nargs="?", help="the check's pending key")
    parser.add_argument("result", nargs="?", help="the check's result file")
    parser.add_argument("--pending", default=str(ROOT / "signoff" / "pending"))
    parser.add_argument("--self-test", action="store_true", help="run the cases in tests/cases/pending")
    options = parser.parse_args()
    if options.self_test:
        return self_test()
    if not options.key or not options.result:
        parser.error("give a key and a result file")
    passed, reason = excused(options.key, options.result, options.pending)
    print(reason)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
