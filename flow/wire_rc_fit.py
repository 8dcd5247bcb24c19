#!/usr/bin/env python3
"""Wire capacitance per um of each routing layer, fitted to an extracted SPEF.

usage: flow/wire_rc_fit.py ROUTED.def EXTRACTED.spef
"""
import re
import sys

import numpy

LAYERS = ["met1", "met2", "met3", "met4"]


def routed_lengths(def_path):
    lengths = {}
    net = None
    in_nets = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("NETS"):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1].replace("\\", "")
                lengths[net] = [0.0] * len(LAYERS)
            match = re.search(r"(?:ROUTED|NEW)\s+(met\d)\s+(.*)", text)
            if not match or net is None or match.group(1) not in LAYERS:
                continue
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", match.group(2))
            x_last = y_last = None
            length = 0
            for x, y in points:
                x = x_last if x == "*" else int(x)
                y = y_last if y == "*" else int(y)
                if x_last is not None:
                    length += abs(x - x_last) + abs(y - y_last)
                x_last, y_last = x, y
            lengths[net][LAYERS.index(match.group(1))] += length
    return lengths


def extracted_caps(spef_path):
    names = {}
    caps = {}
    scale = 1.0
    with open(spef_path) as handle:
        in_names = False
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                in_names = True
            elif in_names and line.startswith("*") and line[1:2].isdigit():
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                in_names = False
                key, total = line.split()[1:3]
                caps[names.get(key, key.replace("\\", ""))] = float(total) * scale
    return caps


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    lengths = routed_lengths(sys.argv[1])
    caps = extracted_caps(sys.argv[2])
    nets = [net for net in lengths if net in caps and sum(lengths[net]) > 5000]
    if not nets:
        sys.exit("no routed net of the DEF has parasitics in the SPEF")
    matrix = numpy.array([lengths[net] for net in nets]) / 1000.0
    total = numpy.array([caps[net] for net in nets])
    fit = numpy.linalg.lstsq(matrix, total, rcond=None)[0]
    print(f"{len(nets)} nets, routed length {matrix.sum() / 1000:.0f} mm")
    for layer, value in zip(LAYERS, fit):
        print(f"{layer} {value * 1000:.4f} fF/um")
    print(f"all layers {total.sum() / matrix.sum() * 1000:.4f} fF/um")


if __name__ == "__main__":
    main()
