#!/usr/bin/env python3
"""Points where the ECO's cone copy can stop and reuse the release's logic.

Both gate-level netlists are simulated on the same random values of their ports, register
outputs and macro outputs (matched by instance name), under several input biases. Two
kinds of point are written for eco/advance/cones.tcl:

  equal NET RELEASE_NET     a net of the resynthesised netlist whose values equal those of
                            a release net in every pattern, so the copy stops there
  rectify ROOT FORM NETS    a changed register whose new next state is its release D net
                            combined with nets of its new cone (FORM is mux with a select
                            and a data net, or, or_inverted, and, and_inverted or xor), when
                            their cones are cheaper to copy than the register's whole cone
  cube NAME NET VALUE ...   a select built as the AND of register outputs and ports at the
                            given values, which the cut names as NAME

Both are candidates from simulation, not proofs. Equivalence of the ECO's final netlist
with the resynthesised one is proved at sign-off.
"""
import argparse
import hashlib
import pathlib
import re
import subprocess
import sys

import numpy

WORDS = 1024
BIASES = (0.5, 0.42, 0.3, 0.12, 0.88)

# A net whose ones or zeros are rarer than this over all batches is not matched, since
# the patterns barely tell such functions apart.
MIN_MINORITY = 64

# A rectification must be seen to change the release's next state at least this often.
MIN_DIFFERENCE = 4

BUFFERS = re.compile(r"__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)\w*_\d+$")


def read_liberty(path):
    """Output functions of every cell, and the cells that hold state."""
    functions = {}
    sequential = set()
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = None
    with open(path) as file:
        for line in file:
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                cell_depth = depth
                functions[cell] = {}
            elif cell:
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    pin_depth = depth
                if re.match(r"\s*(ff|latch|statetable)\s*\(", line):
                    sequential.add(cell)
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and pin:
                    functions[cell][pin] = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    if not functions:
        sys.exit(f"patch points: no cells read from {path}")
    return functions, sequential


def odb_name(token):
    """The database's spelling of a Verilog name."""
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


def read_netlist(path):
    """Input ports, and instances as (master, name, {pin: net})."""
    text = open(path).read()
    inputs = []
    for width, names in re.findall(r"^\s*input\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = odb_name(name)
            if width:
                high, low = map(int, width[1:-1].split(":"))
                inputs += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                inputs.append(name)
    instances = []
    pattern = re.compile(r"^\s*(sky130\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
    pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
    for master, name, body in pattern.findall(text):
        pins = {pin: odb_name(net) for pin, net in pin_pattern.findall(body) if net}
        instances.append((master, odb_name(name), pins))
    if not instances:
        sys.exit(f"patch points: no instances read from {path}")
    return inputs, instances


class Netlist:
    def __init__(self, liberty, path):
        self.functions, self.sequential = liberty
        inputs, instances = read_netlist(path)
        self.instances = {name: (master, pins) for master, name, pins in instances}
        self.driver = {}
        for master, name, pins in instances:
            for pin in self.output_pins(master, pins):
                if pins[pin] in self.driver:
                    sys.exit(f"patch points: {pins[pin]} has two drivers in {path}")
                self.driver[pins[pin]] = (master, name, pin)
        self.ports = [port for port in inputs if port not in self.driver]
        self.order = self.topological_order()
        self.code = {}

    def output_pins(self, master, pins):
        if master not in self.functions:
            return [pin for pin in pins if pin.startswith("dout")]
        if master in self.sequential:
            return [pin for pin in pins if pin in ("Q", "Q_N", "GCLK")]
        return [pin for pin in pins if pin in self.functions[master]]

    def is_source(self, master):
        return master not in self.functions or master in self.sequential

    def input_nets(self, net):
        master, name, pin = self.driver[net]
        if self.is_source(master):
            return []
        pins = self.instances[name][1]
        return [pins[input_pin] for input_pin in re.findall(r"[A-Za-z_]\w*", self.functions[master][pin]) if input_pin in pins]

    def topological_order(self):
        order = []
        state = {}
        for root in self.driver:
            if root in state:
                continue
            stack = [(root, False)]
            while stack:
                net, expanded = stack.pop()
                if expanded:
                    order.append(net)
                    continue
                if net in state:
                    continue
                state[net] = True
                stack.append((net, True))
                stack += [(other, False) for other in self.input_nets(net) if other in self.driver and other not in state]
        return order

    def compiled(self, master, pin):
        key = (master, pin)
        if key not in self.code:
            self.code[key] = compile(self.functions[master][pin].replace("!", "~"), master, "eval")
        return self.code[key]

    def evaluate(self, patterns):
        values = {port: patterns(("port", port)) for port in self.ports}
        for net in self.order:
            master, name, pin = self.driver[net]
            if master.endswith("__conb_1"):
                values[net] = patterns(("constant", pin == "HI"))
            elif self.is_source(master):
                value = patterns(("macro", name, pin) if master not in self.functions else ("state", name))
                values[net] = ~value if pin == "Q_N" else value
            else:
                pins = self.instances[name][1]
                local = {}
                for input_pin in set(re.findall(r"[A-Za-z_]\w*", self.functions[master][pin])):
                    input_net = pins.get(input_pin)
                    if input_net not in values:
                        values[input_net] = patterns(("undriven", input_net))
                    local[input_pin] = values[input_net]
                values[net] = eval(self.compiled(master, pin), {}, local)
        return values


def pattern_source(seed, bias):
    cache = {}

    def patterns(key):
        if key not in cache:
            if key[0] == "constant":
                cache[key] = numpy.full(WORDS, numpy.uint64(0xFFFF_FFFF_FFFF_FFFF if key[1] else 0), dtype=numpy.uint64)
            else:
                digest = hashlib.sha256(repr((seed, key)).encode()).digest()
                generator = numpy.random.default_rng(int.from_bytes(digest[:8], "little"))
                bits = generator.random((WORDS, 64)) < bias
                cache[key] = numpy.packbits(bits, axis=1, bitorder="little").view(numpy.uint64).reshape(WORDS)
        return cache[key]

    return patterns


def ones(value):
    return int(numpy.bitwise_count(value).sum())


STOP_PINS = {"CLK", "GATE_N", "RESET_B", "SET_B"}


def starts(patched, roots, rectify, name):
    master, pins = patched.instances[name]
    if roots[name] == "changed":
        if name in rectify:
            form, nets = rectify[name]
            if form == "cube":
                literals, data = nets
                return [net for net, polarity in literals] + ([] if data.startswith("1'b") else [data])
            return list(nets) if form == "mux" else [nets]
        return [pins["D"]]
    outputs = patched.output_pins(master, pins)
    return [net for pin, net in pins.items() if pin not in STOP_PINS and pin not in outputs]


def walk(patched, roots, equal, rectify):
    """Cells of the cut cones, and the equal nets where the walk stopped."""
    cells = set()
    stops = set()
    seen = set()
    pending = [net for name in roots for net in starts(patched, roots, rectify, name)]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in equal:
            stops.add(net)
            continue
        if net not in patched.driver:
            continue
        master, name, pin = patched.driver[net]
        if name in roots or patched.is_source(master):
            continue
        cells.add(name)
        pending += patched.input_nets(net)
    return cells, stops


def cut_cells(patched, roots, equal, rectify):
    return walk(patched, roots, equal, rectify)[0]


def used_points(patched, roots, equal, rectify):
    stops = walk(patched, roots, equal, rectify)[1]
    return {("equal", net) for net in stops} | {("rectify", name) for name in rectify}


def prove(work, name, release, patched, roots, equal, rectify, used):
    """Points of `used` that yosys does not prove, each over its whole combinational cone."""
    wires = {}
    inputs = {}
    lines = []

    def source(key):
        if key not in inputs:
            inputs[key] = f"i{len(inputs)}"
        return inputs[key]

    def wire(netlist, side, net):
        if (side, net) in wires:
            return wires[(side, net)]
        stack = [net]
        while stack:
            current = stack[-1]
            if (side, current) in wires:
                stack.pop()
                continue
            if current not in netlist.driver:
                wires[(side, current)] = source(("port", current) if current in netlist.ports else ("undriven", side, current))
                stack.pop()
                continue
            master, instance, pin = netlist.driver[current]
            if master.endswith("__conb_1"):
                wires[(side, current)] = "1'b1" if pin == "HI" else "1'b0"
                stack.pop()
                continue
            if netlist.is_source(master):
                key = ("macro", instance, pin) if master not in netlist.functions else ("state", instance)
                wires[(side, current)] = ("~" if pin == "Q_N" else "") + source(key)
                stack.pop()
                continue
            missing = [other for other in netlist.input_nets(current) if (side, other) not in wires]
            if missing:
                stack += missing
                continue
            pins = netlist.instances[instance][1]
            function = netlist.functions[master][pin].replace("!", "~")
            expression = re.sub(r"[A-Za-z_]\w*", lambda match: wires[(side, pins[match.group(0)])], function)
            wires[(side, current)] = f"w{len(lines)}"
            lines.append(f"  wire w{len(lines)} = {expression};")
            stack.pop()
        return wires[(side, net)]

    points = sorted(used)
    checks = []
    for kind, key in points:
        if kind == "equal":
            checks.append(f"({wire(patched, 'p', key)} == {wire(release, 'r', equal[key])})")
            continue
        form, nets = rectify[key]
        new = wire(patched, "p", patched.instances[key][1]["D"])
        old = wire(release, "r", release.instances[key][1]["D"])
        if form == "mux":
            select, data = (wire(patched, "p", net) for net in nets)
            checks.append(f"({new} == ({select} ? {data} : {old}))")
        elif form == "cube":
            literals, data = nets
            select = " & ".join(("" if polarity else "~") + wire(patched, "p", net) for net, polarity in literals)
            data = data if data.startswith("1'b") else wire(patched, "p", data)
            checks.append(f"({new} == (({select}) ? {data} : {old}))")
        else:
            other = wire(patched, "p", nets)
            operator = {"or": "|", "or_inverted": "| ~", "and": "&", "and_inverted": "& ~", "xor": "^"}[form]
            checks.append(f"({new} == ({old} {operator}{other}))")
    with open(work / f"{name}.v", "w") as file:
        file.write("module points (\n")
        file.write("".join(f"  input {wire_name},\n" for wire_name in inputs.values()))
        file.write(f"  output [{len(checks) - 1}:0] ok\n);\n")
        file.write("\n".join(lines) + "\n")
        for index, check in enumerate(checks):
            file.write(f"  assign ok[{index}] = {check};\n")
        file.write("endmodule\n")

    def run(label, signal):
        script = work / f"{name}_{label}.ys"
        script.write_text(f"read_verilog {work / name}.v\nhierarchy -top points\nproc\nopt_clean\n"
                          f"sat -timeout 300 -prove {signal} -verify\n")
        result = subprocess.run(["yosys", "-q", "-l", str(work / f"{name}_{label}.log"), str(script)],
                                stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
        return result.returncode == 0 and "SUCCESS!" in (work / f"{name}_{label}.log").read_text()

    if run("all", f"ok {len(checks)}'b{'1' * len(checks)}"):
        return []
    return [point for index, point in enumerate(points) if not run(f"point{index}", f"ok[{index}] 1")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--roots", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    liberty = read_liberty(arguments.liberty)
    release = Netlist(liberty, arguments.release)
    patched = Netlist(liberty, arguments.patched)

    roots = {}
    for line in open(arguments.roots):
        if line.strip():
            kind, name = line.split()
            roots[odb_name("\\" + name + " ")] = kind
    for name, kind in roots.items():
        if name not in patched.instances or (kind == "changed" and name not in release.instances):
            sys.exit(f"patch points: root {name} is missing from a netlist")

    # Nets of the roots' cones, whose full values are kept for the rectifications
    kept = set()
    for name, kind in roots.items():
        if kind != "changed":
            continue
        pending = [patched.instances[name][1]["D"]]
        while pending:
            net = pending.pop()
            if net in kept:
                continue
            kept.add(net)
            if net in patched.driver and patched.driver[net][1] not in roots:
                pending += patched.input_nets(net)
    release_d = {name: release.instances[name][1]["D"] for name, kind in roots.items() if kind == "changed"}

    hashes = {"release": {}, "patched": {}}
    counts = {"release": {}, "patched": {}}
    kept_values = {}
    d_values = {}
    for seed, bias in enumerate(BIASES):
        patterns = pattern_source(seed, bias)
        for side, netlist in (("release", release), ("patched", patched)):
            values = netlist.evaluate(patterns)
            for net, value in values.items():
                hashes[side].setdefault(net, hashlib.sha256()).update(value.tobytes())
                counts[side][net] = counts[side].get(net, 0) + ones(value)
            if side == "patched":
                for net in kept:
                    kept_values.setdefault(net, []).append(values[net])
            else:
                for name, net in release_d.items():
                    d_values.setdefault(name, []).append(values[net])
        print(f"patch points: batch {seed} at bias {bias} simulated", flush=True)

    total = 64 * WORDS * len(BIASES)
    usable = {side: {net: min(count, total - count) >= MIN_MINORITY for net, count in counts[side].items()}
              for side in counts}

    # Release nets by function, a net behind a buffer only where no other carries it
    by_function = {}
    for net, digest in hashes["release"].items():
        if net not in release.driver or not usable["release"][net]:
            continue
        rank = 1 if BUFFERS.search(release.driver[net][0]) else 0
        key = digest.hexdigest()
        if key not in by_function or rank < by_function[key][0]:
            by_function[key] = (rank, net)
    equal = {}
    for net, digest in hashes["patched"].items():
        if net in patched.driver and usable["patched"][net] and digest.hexdigest() in by_function:
            equal[net] = by_function[digest.hexdigest()][1]

    def cone_size(*nets):
        """Cells that a copy of these nets' cones takes, plus the nets where it stops."""
        cells = set()
        stops = set()
        pending = list(nets)
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in equal or net not in patched.driver:
                stops.add(net)
                continue
            master, name, pin = patched.driver[net]
            if name in roots or patched.is_source(master):
                stops.add(net)
                continue
            cells.add(name)
            pending += patched.input_nets(net)
        return len(cells) + len(stops)

    forms = {
        "or": lambda d, n: d | n,
        "or_inverted": lambda d, n: d | ~n,
        "and": lambda d, n: d & n,
        "and_inverted": lambda d, n: d & ~n,
        "xor": lambda d, n: d ^ n,
    }
    rectify = {}
    for name, kind in sorted(roots.items()):
        if kind != "changed":
            continue
        target = patched.instances[name][1]["D"]
        whole = cone_size(target)
        new = kept_values[target]
        old = d_values[name]
        difference = sum(ones(n ^ d) for n, d in zip(new, old))
        if difference < MIN_DIFFERENCE:
            print(f"patch points: {name} differs from its release D in {difference} patterns only, so its whole cone is copied")
            continue
        best = (whole, None, None)
        for net in kept:
            if net == target or net not in kept_values:
                continue
            size = cone_size(net) + 1
            if size >= best[0]:
                continue
            for form, combine in forms.items():
                if all(numpy.array_equal(combine(d, n), f) for d, n, f in zip(old, kept_values[net], new)):
                    best = (size, form, net)
                    break

        # mux: the register takes a new cone's value where a select is set, else its release D
        changed = [n ^ d for n, d in zip(new, old)]
        selects = [net for net in kept if net in kept_values
                   and all(not (c & ~v).any() for c, v in zip(changed, kept_values[net]))]
        for select in selects:
            if cone_size(select) + 1 >= best[0]:
                continue
            wanted = [f & v for f, v in zip(new, kept_values[select])]
            for net in kept:
                if net not in kept_values or net == target:
                    continue
                if all(numpy.array_equal(n & v, w) for n, v, w in zip(kept_values[net], kept_values[select], wanted)):
                    size = cone_size(select, net) + 1
                    if size < best[0]:
                        best = (size, "mux", (select, net))
        # cube: the select is an AND of the register outputs and ports that hold one value
        # wherever the new next state differs from the release's
        literals = []
        for net in sorted(kept):
            if net not in kept_values or not (net in patched.ports or
                                              (net in patched.driver and patched.is_source(patched.driver[net][0]))):
                continue
            if all(not (c & v).any() for c, v in zip(changed, kept_values[net])):
                literals.append((net, 0))
            elif all(not (c & ~v).any() for c, v in zip(changed, kept_values[net])):
                literals.append((net, 1))
        if 0 < len(literals) <= 16:
            cube = [numpy.full(WORDS, numpy.uint64(0xFFFF_FFFF_FFFF_FFFF), dtype=numpy.uint64) for _ in BIASES]
            for net, polarity in literals:
                cube = [c & (v if polarity else ~v) for c, v in zip(cube, kept_values[net])]
            cube_cost = len(literals) + (len(literals) + 3) // 4 + 1
            wanted = [f & c for f, c in zip(new, cube)]
            candidates = [(net, kept_values[net]) for net in kept if net in kept_values and net != target]
            candidates += [("1'b0", [numpy.zeros(WORDS, dtype=numpy.uint64)] * len(BIASES)),
                           ("1'b1", cube)]
            for net, values in candidates:
                if all(numpy.array_equal(v & c, w) for v, c, w in zip(values, cube, wanted)):
                    size = cube_cost + 1 + (0 if net.startswith("1'b") else cone_size(net))
                    if size < best[0]:
                        best = (size, "cube", (tuple(literals), net))
        if best[1]:
            rectify[name] = best[1:]
        print(f"patch points: {name}: whole cone costs {whole}, {'rectified by ' + best[1] + ' at ' + str(best[0]) if best[1] else 'copied whole'}")

    # Proof of every point that the copy uses
    # A point that fails or times out is dropped, and the cut is taken again without it.
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    for attempt in range(1, 6):
        used = used_points(patched, roots, equal, rectify)
        failed = prove(work, f"attempt{attempt}", release, patched, roots, equal, rectify, used)
        print(f"patch points: attempt {attempt}: {len(used)} points used, {len(failed)} not proved", flush=True)
        if not failed:
            break
        for kind, key in failed:
            if kind == "equal":
                del equal[key]
            else:
                del rectify[key]
    else:
        sys.exit("patch points: points still unproved after five attempts")

    with open(arguments.out, "w") as out:
        for kind, key in sorted(used):
            if kind == "equal":
                out.write(f"equal {{{key}}} {{{equal[key]}}}\n")
        cubes = {}
        for name in sorted(rectify):
            form, net = rectify[name]
            if form == "cube":
                literals, data = net
                if literals not in cubes:
                    cubes[literals] = f"eco_cube_{len(cubes)}"
                    terms = " ".join(f"{{{literal}}} {polarity}" for literal, polarity in literals)
                    out.write(f"cube {cubes[literals]} {terms}\n")
                if data == "1'b1":
                    form, net = "or", cubes[literals]
                elif data == "1'b0":
                    form, net = "and_inverted", cubes[literals]
                else:
                    form, net = "mux", (cubes[literals], data)
            nets = " ".join(f"{{{item}}}" for item in (net if form == "mux" else (net,)))
            out.write(f"rectify {{{name}}} {form} {nets}\n")
    cells = cut_cells(patched, roots, equal, rectify)
    print(f"patch points: {len([1 for kind, key in used if kind == 'equal'])} release nets and {len(rectify)} rectified"
          f" registers used, {len(cells)} cells left to copy")


if __name__ == "__main__":
    main()
