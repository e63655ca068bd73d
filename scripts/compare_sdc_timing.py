#!/usr/bin/env python3
"""Compare the worst slacks that a hand-off SDC gives with the project's own.

Each input is written by flow/scripts/handoff_sdc_timing.tcl: a comment line,
then one figure a line, its name and its slack in ns separated by a tab. The
two files must name the same figures, and every slack must agree within the
tolerance. A missing or empty file, or a line that does not parse, fails.
"""

import argparse
import sys


def read(path):
    figures = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise SystemExit(f"sdc timing: FAIL cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        try:
            name, value = fields
            figures[name] = float(value)
        except ValueError:
            raise SystemExit(f"sdc timing: FAIL {path}:{number} does not parse: {line!r}")
    if not figures:
        raise SystemExit(f"sdc timing: FAIL {path} holds no figure")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("label", help="mode and corner, for the report")
    parser.add_argument("project", help="figures under the project's constraints and grade")
    parser.add_argument("handoff", help="figures under the hand-off SDC")
    parser.add_argument("--tolerance", type=float, default=0.001, help="largest difference in ns")
    args = parser.parse_args()

    project = read(args.project)
    handoff = read(args.handoff)
    faults = []
    for name in sorted(set(project) | set(handoff)):
        if name not in handoff:
            faults.append(f"{name}: no figure under the hand-off SDC")
        elif name not in project:
            faults.append(f"{name}: no figure under the project's constraints")
        elif abs(project[name] - handoff[name]) > args.tolerance:
            faults.append(f"{name}: {handoff[name]:+.4f} ns under the hand-off SDC, "
                          f"{project[name]:+.4f} under the project's")
    for check in ("setup", "hold"):
        names = [name for name in project if name.startswith(check + " clock ")]
        if names:
            worst = min(names, key=project.get)
            print(f"sdc timing: {args.label}: worst {check} {project[worst]:+.4f} ns ({worst[len(check) + 1:]})")
    for fault in faults:
        print(f"sdc timing: FAIL {args.label}: {fault}")
    if faults:
        print(f"sdc timing: FAIL {args.label}: {len(faults)} of {len(project)} figures differ "
              f"by more than {args.tolerance * 1000:g} ps")
        return 1
    print(f"sdc timing: PASS {args.label}: {len(project)} figures within {args.tolerance * 1000:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
