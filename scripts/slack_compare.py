#!/usr/bin/env python3
"""Endpoint slack of one report against another (OpenSTA -format end), with the change by class."""
import re
import statistics
import sys

LINE = re.compile(r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((?:MET|VIOLATED)\)")


def read(path):
    slacks = {}
    for line in open(path):
        match = LINE.match(line)
        if match:
            name = match.group(1)
            slacks[name] = min(float(match.group(5)), slacks.get(name, 1e9))
    if not slacks:
        sys.exit("no endpoints in " + path)
    return slacks


def kind(name):
    pin = name.rsplit("/", 1)[-1]
    if "u_macro" in name:
        return "SRAM pin"
    return {"SI": "scan SI", "D": "register D", "SE": "scan SE"}.get(pin, "other")


def main():
    first, second = read(sys.argv[1]), read(sys.argv[2])
    limit = float(sys.argv[3]) if len(sys.argv) > 3 else 20.0
    classes = {}
    for name, slack in first.items():
        if name in second and min(slack, second[name]) < limit:
            classes.setdefault(kind(name), []).append(second[name] - slack)
    print(f"{'class':<12} {'paths':>6} {'median':>7} {'p5':>7} {'p1':>7} {'min':>7} {'max':>7}")
    for name, changes in sorted(classes.items()):
        changes.sort()
        print(f"{name:<12} {len(changes):>6} {statistics.median(changes):>7.1f} "
              f"{changes[len(changes) // 20]:>7.1f} {changes[len(changes) // 100]:>7.1f} {changes[0]:>7.1f} {changes[-1]:>7.1f}")


if __name__ == "__main__":
    main()
