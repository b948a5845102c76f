#!/usr/bin/env python3
"""The routed layout of a level as its own flow reports it.

The last routed stage's final reports give the worst setup and hold slack: func from the route
stage, or from the routed shift stage where the level has one, which times both modes, and
shift from that stage; the router's report of detailed routing gives its violations. Each
prints one line: key, figure, limit, verdict. A miss whose key stands in the pending list
prints OPEN; a listed key whose figure passes fails until its row goes. A report that is
missing or that cannot be read fails the check.
"""
import argparse
import os
import re
import sys


def read_pending(path):
    pending = {}
    if not os.path.exists(path):
        return pending
    with open(path) as handle:
        for line in handle:
            if re.match(r"^\s*(#|$)", line):
                continue
            match = re.match(r"^(\S+)\s+(.+)$", line.rstrip("\n"))
            if not match:
                raise SystemExit(f"pending: cannot read the line {line!r}")
            pending[match.group(1)] = match.group(2)
    return pending


def read_summary(path):
    """The flow's summary: one 'name value' pair a line, in ps."""
    values = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if len(words) != 2:
                raise ValueError(f"{path}: cannot read the line {line.strip()!r}")
            values[words[0]] = float(words[1])
    for name in ("wns", "hold_wns"):
        if name not in values:
            raise ValueError(f"{path}: no {name}")
    return values


def count_violations(path):
    count = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("violation type:"):
                count += 1
            elif line.strip() and not line.startswith(("\t", " ")):
                raise ValueError(f"{path}: cannot read the line {line.strip()!r}")
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level")
    parser.add_argument("--reports", required=True, help="the level's reports folder")
    parser.add_argument("--shift", action="store_true", help="the level repairs shift hold when routed")
    parser.add_argument("--pending", default=os.environ.get("PENDING", "signoff/pending"))
    args = parser.parse_args()

    pending = read_pending(args.pending)
    failures = 0

    def figure(key, value, limit, passed):
        nonlocal failures
        key = f"{args.level}.{key}"
        listed = key in pending
        if passed and listed:
            verdict = "STALE"
        elif passed:
            verdict = "PASS"
        else:
            verdict = "OPEN" if listed else "FAIL"
        failures += verdict in ("STALE", "FAIL")
        print(f"{key:<36} {value:>10} {limit:>8} {verdict}")
        if verdict == "STALE":
            print(f"NOTE {key} passes: remove its row from {args.pending}")

    reports = [("func", "final.summary")] + ([("shift", "final_shift.summary")] if args.shift else [])
    try:
        for mode, name in reports:
            values = read_summary(os.path.join(args.reports, name))
            figure(f"routed.{mode}.setup_slack_ps", f"{values['wns']:.1f}", ">=0", values["wns"] >= 0)
            figure(f"routed.{mode}.hold_slack_ps", f"{values['hold_wns']:.1f}", ">=0", values["hold_wns"] >= 0)
        violations = count_violations(os.path.join(args.reports, "route_drc.rpt"))
        figure("routed.router_violations", str(violations), "0", violations == 0)
    except (OSError, ValueError) as error:
        print(f"{args.level + '.routed.check':<36} {'-':>10} {'-':>8} FAIL")
        print(f"NOTE {error}")
        return 1
    if args.shift:
        print("NOTE func and shift slacks both come from the routed shift stage, which times both modes")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
