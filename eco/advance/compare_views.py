"""Timing arcs of two sets of Liberty views of prs_tx, side by side.

    python3 eco/advance/compare_views.py OLD_DIR NEW_DIR

For each prs_tx_MODE_CORNER.lib in OLD_DIR, reads the same file in NEW_DIR and pairs the
tables of every pin's timing groups by (pin, related pin, timing type, table). It prints,
per file, how many tables it paired, the largest change of any table value and where, and
every table found in one file only. It is a report for the integration notes and judges
nothing; it fails when a file is missing or unreadable, or when a file holds no table.
"""

import glob
import os
import re
import sys

PIN = re.compile(r'^\s*pin\("?([^")]+)"?\)\s*\{')
TIMING = re.compile(r'^\s*timing\(\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(related_pin|timing_type)\s*:\s*"?([^";]+)"?\s*;')
TABLE = re.compile(r'^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\s*\(')
VALUES = re.compile(r'values\s*\(([^)]*)\)')


def tables(path):
    """{(pin, related pin, timing type, table): [values]} of one Liberty file"""
    result = {}
    pin = None
    group = None
    table = None
    text = open(path).read()
    lines = text.split("\n")
    index = 0
    while index < len(lines):
        line = lines[index]
        match = PIN.match(line)
        if match:
            pin = match.group(1)
            group = None
        elif TIMING.match(line):
            group = {"related_pin": "", "timing_type": "combinational"}
        elif group is not None and ATTRIBUTE.match(line):
            name, value = ATTRIBUTE.match(line).groups()
            group[name] = value.strip()
        elif group is not None and TABLE.match(line):
            table = TABLE.match(line).group(1)
        elif table is not None and "values" in line:
            # values may run over several lines, up to the closing parenthesis
            chunk = line
            while ")" not in chunk.split("values", 1)[1]:
                index += 1
                chunk += lines[index]
            numbers = [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?",
                                                    VALUES.search(chunk.replace("\\", "")).group(1))]
            result[(pin, group["related_pin"], group["timing_type"], table)] = numbers
            table = None
        index += 1
    return result


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    old_dir, new_dir = sys.argv[1:]
    files = sorted(glob.glob(os.path.join(old_dir, "prs_tx_*_*.lib")))
    if not files:
        sys.exit(f"compare_views: no prs_tx_*_*.lib in {old_dir}")
    for old_path in files:
        name = os.path.basename(old_path)
        new_path = os.path.join(new_dir, name)
        if not os.path.exists(new_path):
            sys.exit(f"compare_views: {new_path} is missing")
        old, new = tables(old_path), tables(new_path)
        if not old or not new:
            sys.exit(f"compare_views: no timing table read from {old_path if not old else new_path}")
        worst = (0.0, None)
        for key in sorted(set(old) & set(new)):
            if len(old[key]) != len(new[key]):
                print(f"{name}: {key} has {len(old[key])} values against {len(new[key])}")
                continue
            for a, b in zip(old[key], new[key]):
                if abs(b - a) > abs(worst[0]):
                    worst = (b - a, key)
        paired = len(set(old) & set(new))
        where = "" if worst[1] is None else " at {} from {} ({}, {})".format(*worst[1])
        print(f"{name}: {paired} tables paired, largest change {worst[0] * 1000:+.1f} ps{where}")
        for key in sorted(set(old) - set(new)):
            print(f"{name}: only in {old_dir}: {key}")
        for key in sorted(set(new) - set(old)):
            print(f"{name}: only in {new_dir}: {key}")


if __name__ == "__main__":
    main()
