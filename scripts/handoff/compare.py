#!/usr/bin/env python3
"""Jackfruit-FP hand-off readback against sign-off"""

import argparse
import hashlib
import json
import sys
from pathlib import Path

SIGNOFF_CORNERS = {"slow": "SS", "fast": "FF"}
# Setup is compared at the slow corner and hold at the fast one.
CHECKS = (("setup", "slow"), ("hold", "fast"))
FIGURE_KEYS = ("level", "mode", "corner", "setup_ns", "hold_ns", "unannotated")


class Refused(Exception):
    pass


def read_figures(path):
    if not path.is_file():
        raise Refused(f"{path} is missing")
    figures = {}
    lines = path.read_text().splitlines()
    for number, line in enumerate(lines, 1):
        words = line.split()
        if words == ["end"]:
            break
        if len(words) != 2 or words[0] not in FIGURE_KEYS:
            raise Refused(f"{path} line {number} is not understood: {line!r}")
        figures[words[0]] = words[1]
    else:
        raise Refused(f"{path} is cut short")
    missing = [key for key in FIGURE_KEYS if key not in figures]
    if missing:
        raise Refused(f"{path} has no {', '.join(missing)}")
    for key in ("setup_ns", "hold_ns"):
        try:
            figures[key] = float(figures[key])
        except ValueError:
            raise Refused(f"{path}: {key} {figures[key]!r} is not a number") from None
    return figures


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--figures", type=Path, nargs="+", required=True)
    parser.add_argument("--same", nargs="*", default=[], metavar="FILE=INPUT",
                        help="a file that must equal the input of sign-off's run whose path ends in INPUT")
    options = parser.parse_args()

    try:
        if not options.report.is_file():
            raise Refused(f"{options.report} is missing")
        try:
            report = json.loads(options.report.read_text())
            signoff = report["figures"]
            inputs = report["inputs"]
        except (ValueError, KeyError, TypeError) as error:
            raise Refused(f"{options.report} cannot be read: {error!r}") from None
        print(f"handoff: {options.level}: sign-off's verdict was {report.get('verdict', 'not given')}")

        readback = {}
        for path in options.figures:
            figures = read_figures(path)
            if figures["level"] != options.level:
                raise Refused(f"{path} holds {figures['level']}, not {options.level}")
            readback[figures["mode"], figures["corner"]] = figures
    except Refused as error:
        print(f"handoff: {options.level}: FAIL: {error}")
        return 1

    failures = 0
    for mode in options.modes:
        for check, corner in CHECKS:
            label = f"{options.level} {mode} {check} at {corner}"
            key = f"{check}_slack_{mode}_{SIGNOFF_CORNERS[corner]}_ns"
            if (mode, corner) not in readback:
                print(f"handoff: {label}: FAIL: no readback figures")
                failures += 1
                continue
            if not isinstance(signoff.get(key), (int, float)):
                print(f"handoff: {label}: FAIL: sign-off's report has no figure {key}")
                failures += 1
                continue
            ours = readback[mode, corner][f"{check}_ns"]
            apart = abs(ours - signoff[key]) * 1000
            verdict = "agrees" if apart <= options.tolerance_ps else "FAIL: disagrees"
            failures += apart > options.tolerance_ps
            print(f"handoff: {label}: readback {ours:.6f} ns, sign-off {signoff[key]:.6f} ns, "
                  f"{apart:.3f} ps apart (tolerance {options.tolerance_ps:g} ps): {verdict}")

    for pair in options.same:
        path, _, suffix = pair.partition("=")
        matches = [name for name in inputs if name == suffix or name.endswith("/" + suffix)]
        if len(matches) != 1:
            print(f"handoff: {options.level}: FAIL: sign-off's inputs name {suffix} {len(matches)} times")
            failures += 1
        elif not Path(path).is_file():
            print(f"handoff: {options.level}: FAIL: {path} is missing")
            failures += 1
        elif sha256(path) != inputs[matches[0]]:
            print(f"handoff: {options.level}: FAIL: {path} is not the {matches[0]} that sign-off read")
            failures += 1
        else:
            print(f"handoff: {options.level}: {path} is the {matches[0]} that sign-off read")

    if failures:
        print(f"handoff: {options.level}: the readback FAILS in {failures} items")
        return 1
    print(f"handoff: {options.level}: the readback agrees with sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
