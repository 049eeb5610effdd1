#!/usr/bin/env python3
# spef_compare.py OURS.spef REFERENCE.spef [--tolerance PCT]
import argparse
import re
import sys

UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3}


def read(path):
    names = {}
    caps = {}
    scale = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                parts = line.split()
                if len(parts) != 3:
                    sys.exit(f"{path}: unparsed line {line.strip()}")
                caps[names.get(parts[1], parts[1])] = float(parts[2])
            elif line.startswith("*C_UNIT"):
                found = re.match(r"\*C_UNIT\s+(\S+)\s+(\S+)", line)
                scale = float(found.group(1)) * UNITS[found.group(2).upper()]
            elif not caps:
                found = re.match(r"(\*\d+)\s+(\S+)$", line)
                if found:
                    names[found.group(1)] = found.group(2)
    if scale is None or not caps:
        sys.exit(f"{path}: no C_UNIT line or no D_NET")
    return {name: value * scale for name, value in caps.items()}


parser = argparse.ArgumentParser()
parser.add_argument("ours")
parser.add_argument("reference")
parser.add_argument("--tolerance", type=float, default=1.0, help="percent")
arguments = parser.parse_args()

ours = read(arguments.ours)
reference = read(arguments.reference)
total_ours = sum(ours.values())
total_reference = sum(reference.values())
deviation = 100.0 * (total_ours - total_reference) / total_reference
shared = ours.keys() & reference.keys()
worst_name = max(shared, key=lambda name: abs(ours[name] - reference[name]))
worst = ours[worst_name] - reference[worst_name]
largest = sorted(shared, key=lambda name: reference[name], reverse=True)[:3]

print(f"spef: {arguments.ours}: {len(ours)} nets, {total_ours:.3f} pF")
print(f"spef: {arguments.reference}: {len(reference)} nets, {total_reference:.3f} pF")
print(f"spef: total {deviation:+.3f}%, largest net difference {worst * 1e3:+.4f} fF"
      + (f" on {worst_name}" if worst else ""))
for name in largest:
    print(f"spef: {name} {ours[name] * 1e3:.3f} fF against {reference[name] * 1e3:.3f} fF")

failed = False
if ours.keys() != reference.keys():
    print(f"spef: FAIL {len(ours.keys() - reference.keys())} nets only in the first, "
          f"{len(reference.keys() - ours.keys())} only in the second")
    failed = True
if abs(deviation) > arguments.tolerance:
    print(f"spef: FAIL total capacitance differs by more than {arguments.tolerance}%")
    failed = True
sys.exit(1 if failed else 0)
