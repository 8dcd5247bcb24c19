#!/usr/bin/env python3
"""Reset assertions that reach clock-gate enables in the gate-level netlist of prs_tx.

A net asserts asynchronously when a reset port reaches it through combinational cells, or
through a register's reset or set pin to that register's outputs. Its sources are the port
and the synchroniser flops that the port resets through buffers only. Each reached net carries
the edges that the assertion can make on it, from the port's fall through the timing senses
of the Liberty arcs; a non-unate or unknown arc gives both edges.

A source may reach a clock gate's GATE or SCE only if every register behind the gate that has
a reset is reset by that source. Registers without reset and macros may sit behind it only
where the gate is on the port's own clock, and then only where the reset abandons what they
hold (SCRATCH) or where the assertion can only lower the enable, so that the gate can only
stop passing clock. A view of another domain's reset may not reach a gate with such
registers behind it at all.
"""
import argparse
import collections
import json
import os
import re
import subprocess
import sys
import tempfile

DOMAINS = "rst_core_n=clk_core,rst_smp_n=clk_smp,rst_cfg_n=clk_cfg"
MACRO = re.compile(r"sky130_sram_\w+")

# Registers without reset behind these gates hold only work that their own domain's reset
# abandons: the IFFT and numerology builds (rst_core_n) and the DPLL arithmetic (rst_smp_n).
# Behind any other gate they may hold what a reset keeps, such as the layer staging registers
# and the held DPLL set across rst_cfg_n.
SCRATCH = ("u_fft.u_clock_gate.", "u_nge.u_clock_gate.", "u_dpll.u_product_gate.", "u_dpll.u_work_gate.")


# Edges that an input edge makes on an output through an arc of each timing sense
RISE, FALL = "rise", "fall"
SENSES = {"positive_unate": {RISE: {RISE}, FALL: {FALL}}, "negative_unate": {RISE: {FALL}, FALL: {RISE}}}


def output_edges(cell, pin, output, edges):
    """Edges on an output for edges on an input; both where the arc is missing or non-unate"""
    senses = cell.senses.get((pin, output), {"unknown"})
    if not senses <= SENSES.keys():
        return {RISE, FALL}
    return {edge for sense in senses for start in edges for edge in SENSES[sense][start]}


class InputError(Exception):
    pass


class Cell:
    def __init__(self):
        self.inputs, self.outputs, self.power, self.asynchronous, self.enables = set(), set(), set(), set(), set()
        self.sequential = self.clock_gate = self.inverting = False
        self.clock = self.gated = self.test = None
        self.senses = {}


# cell library
def read_liberty(path):
    cells, stack, cell, pin, arc = {}, [], None, None, None
    header = re.compile(r'\s*(\w+)\s*\(([^)]*)\)\s*\{')
    attribute = re.compile(r'\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    with open(path) as handle:
        for line in handle:
            if match := header.match(line):
                stack.append(match.group(1))
                name = match.group(2).strip().strip('"')
                if stack == ["library", "cell"]:
                    cell = cells[name] = Cell()
                elif stack == ["library", "cell", "pin"]:
                    pin = name
                elif stack == ["library", "cell", "pg_pin"]:
                    cell.power.add(name)
                elif stack[:2] == ["library", "cell"] and stack[2:] in (["ff"], ["latch"], ["statetable"]):
                    cell.sequential = True
                elif stack[:2] == ["library", "cell"] and stack[2:] == ["pin", "timing"]:
                    arc = {}
            elif cell and (match := attribute.match(line)):
                key, value = match.groups()
                if stack[2:] == [] and key == "clock_gating_integrated_cell":
                    cell.clock_gate = True
                elif stack[2:] == ["pin", "timing"] and key in ("related_pin", "timing_sense"):
                    arc[key] = value.strip()
                elif stack[2:] in (["ff"], ["latch"]) and key in ("clear", "preset"):
                    cell.asynchronous.update(re.findall(r"[A-Za-z_]\w*", value))
                elif stack[2:] == ["pin"]:
                    if key == "direction":
                        {"input": cell.inputs, "output": cell.outputs}.get(value, set()).add(pin)
                    cell.inverting |= key == "function" and "!" in value
                    if value == "true" and key in ("clock_gate_enable_pin", "clock_gate_test_pin"):
                        cell.enables.add(pin)
                    cell.test = pin if value == "true" and key == "clock_gate_test_pin" else cell.test
                    cell.clock = pin if key == "clock_gate_clock_pin" else cell.clock
                    cell.gated = pin if key == "clock_gate_out_pin" else cell.gated
            for _ in range(line.count("}")):
                if not stack:
                    raise InputError(f"{path}: unbalanced braces")
                if stack[:2] == ["library", "cell"] and stack[2:] == ["pin", "timing"]:
                    for related in arc.get("related_pin", "").split():
                        cell.senses.setdefault((related, pin), set()).add(arc.get("timing_sense", "unknown"))
                stack.pop()
    if not any(cell.sequential for cell in cells.values()) or not any(cell.clock_gate for cell in cells.values()):
        raise InputError(f"{path}: no registers or clock gates read")
    return cells


# netlist, read by yosys
class Design:
    def __init__(self, path, cells, top):
        with tempfile.TemporaryDirectory() as folder:
            output = os.path.join(folder, "netlist.json")
            run = subprocess.run(["yosys", "-q", "-f", "verilog", "-b", "json", "-o", output, path],
                                 capture_output=True, text=True)
            if run.returncode != 0 or not os.path.isfile(output):
                raise InputError(f"yosys could not read {path}: {(run.stdout + run.stderr).strip()[-400:]}")
            with open(output) as handle:
                modules = json.load(handle)["modules"]
        if list(modules) != [top]:
            raise InputError(f"{path}: expected the flat module {top} alone, found {', '.join(modules) or 'none'}")

        self.ports = {bit: name for name, port in modules[top]["ports"].items() for bit in port["bits"]}
        self.instances, self.driver, self.loads, self.physical = {}, {}, collections.defaultdict(list), 0
        for name, instance in modules[top]["cells"].items():
            kind = instance["type"]
            cell = cells.get(kind)
            if cell is None and not MACRO.fullmatch(kind):
                if instance["connections"]:
                    raise InputError(f"{path}: cell {kind} of {name} is not in the Liberty file")
                self.physical += 1
                continue
            pins = {}
            for pin, bits in instance["connections"].items():
                if cell and pin in cell.power:
                    continue
                if cell and (len(bits) != 1 or pin not in cell.inputs | cell.outputs):
                    raise InputError(f"{path}: pin {pin} of {name} does not match {kind}")
                for bit in (bit for bit in bits if isinstance(bit, int)):
                    if cell and pin in cell.outputs:
                        if self.driver.setdefault(bit, (name, pin)) != (name, pin):
                            raise InputError(f"{path}: the net at {name} {pin} has two drivers")
                    else:
                        self.loads[bit].append((name, pin))
                    pins[pin] = bit
            self.instances[name] = (kind, cell, pins)

    def asynchronous_arcs(self, net):
        for name, pin in self.loads[net]:
            kind, cell, pins = self.instances[name]
            if cell and (not cell.sequential or pin in cell.asynchronous):
                yield from ((name, pin, output, pins[output]) for output in sorted(cell.outputs & pins.keys()))

    def port_behind(self, net):
        """The port behind a net through buffers and inverters, and the number of inversions"""
        inversions = 0
        while net in self.driver:
            kind, cell, pins = self.instances[self.driver[net][0]]
            if cell.sequential or len(cell.inputs) != 1 or len(cell.outputs) != 1:
                return None, 0
            inversions += cell.inverting
            net = pins.get(next(iter(cell.inputs)))
        return self.ports.get(net), inversions

    def clock_ports(self, net):
        queue, seen = [net], {net}
        while queue:
            net = queue.pop()
            if net in self.driver:
                kind, cell, pins = self.instances[self.driver[net][0]]
                inputs = [cell.clock] if cell.clock_gate else [] if cell.sequential else cell.inputs
                fanin = {pins[pin] for pin in inputs if pin in pins} - seen
                seen |= fanin
                queue.extend(fanin)
        return {self.ports[net] for net in seen if net in self.ports}

    def behind(self, gate):
        """Registers, macros and ports on a gate's clock, through logic and further gates"""
        kind, cell, pins = self.instances[gate]
        queue, seen, sinks = [pins[cell.gated]], {pins[cell.gated]}, set()
        while queue:
            net = queue.pop()
            if net in self.ports:
                sinks.add(f"port {self.ports[net]}")
            for name, pin in self.loads[net]:
                kind, cell, pins = self.instances[name]
                if cell is None or (cell.sequential and not (cell.clock_gate and pin == cell.clock)):
                    sinks.add(name)
                    continue
                fanout = {pins[output] for output in cell.outputs & pins.keys()} - seen
                seen |= fanout
                queue.extend(fanout)
        return sinks


def spread(design, starts, stops):
    """Nets that an assertion reaches, each with the arc that it first came by and the edges
    that it can make there"""
    previous = {net: None for net in starts}
    edges = {net: set(start) for net, start in starts.items()}
    queue = collections.deque(starts)
    while queue:
        net = queue.popleft()
        for name, pin, output, reached in design.asynchronous_arcs(net):
            if name in stops:
                continue
            new = output_edges(design.instances[name][1], pin, output, edges[net]) - edges.get(reached, set())
            if reached not in previous:
                previous[reached] = (net, name, pin, output)
            if new:
                edges.setdefault(reached, set()).update(new)
                queue.append(reached)
    return previous, edges


def route(design, previous, net):
    steps = []
    while previous[net] is not None:
        net, name, pin, output = previous[net]
        steps.append(f"{name} ({pin} to {output})" if design.instances[name][1].sequential else name)
    return ", ".join(reversed(steps)) or "no cell"


def check(design, domains, scan_mode):
    instances = design.instances
    port_bits = {name: bit for bit, name in design.ports.items()}
    missing = [port for port in [*domains, *domains.values(), scan_mode] if port not in port_bits]
    synchronisers = {}
    for name, (kind, cell, pins) in instances.items():
        for pin in cell.asynchronous & pins.keys() if cell else ():
            if (port := design.port_behind(pins[pin])[0]) in domains:
                synchronisers[name] = port
    gates = sorted(name for name, (kind, cell, pins) in instances.items() if cell and cell.clock_gate)
    lonely = [port for port in domains if port not in synchronisers.values()]
    if missing or lonely or not gates:
        raise InputError(f"{len(gates)} clock gates, ports {missing} missing, resets {lonely} without synchroniser")

    # sources and what they reach
    # The active-low ports fall at an assertion, and a synchroniser's outputs make the edges of
    # its arcs from the reset pin.
    sources = {port: (port, {port_bits[port]: {FALL}}, set(synchronisers)) for port in domains}
    for name, port in synchronisers.items():
        kind, cell, pins = instances[name]
        starts = collections.defaultdict(set)
        for pin in cell.asynchronous & pins.keys():
            inversions = design.port_behind(pins[pin])[1]
            for output in cell.outputs & pins.keys():
                starts[pins[output]] |= output_edges(cell, pin, output, {RISE} if inversions % 2 else {FALL})
        sources[name] = (port, dict(starts), set())
    spreads = {source: spread(design, starts, stops) for source, (port, starts, stops) in sources.items()}
    reached = {source: previous for source, (previous, edges) in spreads.items()}
    edges = {source: edges for source, (previous, edges) in spreads.items()}
    reset_by = collections.defaultdict(set)
    for name, (kind, cell, pins) in instances.items():
        for source in sources if cell and cell.asynchronous else ():
            if any(pins.get(pin) in reached[source] for pin in cell.asynchronous):
                reset_by[name].add(source)
    print(f"reset views: {len(instances)} cells, {design.physical} physical, {len(gates)} clock gates")
    for port in domains:
        views = sorted(name for name, owner in synchronisers.items() if owner == port and len(reached[name]) > 1)
        print(f"  {port} synchronised by {', '.join(views)}")

    # A register with a reset is safe behind the gate when the same source resets it, since
    # it is then in reset while a runt can come.
    def covered(sink, source, scratch):
        kind, cell, pins = instances.get(sink, (None, None, {}))
        if cell and cell.asynchronous & pins.keys():
            return source in reset_by[sink] or synchronisers.get(sink) == sources[source][0]
        return scratch

    # Gates that the inverted scan_mode holds open ignore GATE in function, and in test
    # the resets come from the ports under tester control.
    failures, accepted, lowered, open_gates = [], collections.Counter(), 0, 0
    for gate in gates:
        kind, cell, pins = instances[gate]
        test_port, inversions = design.port_behind(pins.get(cell.test))
        if test_port == scan_mode and inversions % 2:
            open_gates += 1
            continue
        sinks = clocks = None
        for pin in sorted(cell.enables & pins.keys()):
            for source in (source for source in sources if pins[pin] in reached[source]):
                if sinks is None:
                    sinks, clocks = design.behind(gate), design.clock_ports(pins[cell.clock])
                own = domains[sources[source][0]] in clocks
                unsafe = [sink for sink in sorted(sinks) if not covered(sink, source, own and gate.startswith(SCRATCH))]
                made = edges[source][pins[pin]]
                if unsafe and own and made == {FALL}:
                    lowered += 1
                elif unsafe:
                    failures.append((gate, pin, source, own, unsafe, made, route(design, reached[source], pins[pin])))
                else:
                    accepted[own] += 1

    for gate, pin, source, own, unsafe, made, steps in failures:
        print(f"FAIL {gate} {pin} from {source} ({sources[source][0]}, {'own' if own else 'foreign'} clock, "
              f"{' and '.join(sorted(made))}), {len(unsafe)} registers behind not reset by it, first {unsafe[0]}")
        print(f"  through {steps}")
    own = sum(failure[3] for failure in failures)
    print(f"reset views: {len(failures) - own} foreign-clock and {own} own-clock paths fail, "
          f"{lowered} own-clock paths only lower the enable, {accepted[False]} foreign and {accepted[True]} "
          f"own-clock paths accepted by the resets behind, {open_gates} gates held open in function")
    return len(failures)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--top", default="prs_tx")
    parser.add_argument("--domains", default=DOMAINS, help="reset port and its clock port, comma separated")
    parser.add_argument("--scan-mode", default="scan_mode")
    arguments = parser.parse_args()

    try:
        domains = dict(pair.split("=") for pair in arguments.domains.split(","))
        design = Design(arguments.netlist, read_liberty(arguments.liberty), arguments.top)
        failures = check(design, domains, arguments.scan_mode)
    except (InputError, OSError, ValueError) as error:
        print(f"reset views: {error}")
        print("RESET VIEWS FAIL: netlist not checked")
        return 2
    if failures:
        print(f"RESET VIEWS FAIL: {failures} paths")
        return 1
    print("RESET VIEWS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
