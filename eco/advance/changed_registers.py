#!/usr/bin/env python3
"""Registers, latches and kit cells whose next state or inputs differ between two generic netlists."""
import argparse
import hashlib
import json
import pathlib
import re
import subprocess
import sys
import threading

SEQUENTIAL_PREFIXES = ("$_DFF", "$_SDFF", "$_DFFE", "$_SDFFE", "$_DLATCH", "$_ALDFF", "$_DFFSR")


def load(path):
    design = json.load(open(path))
    tops = [module for module in design["modules"].values() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit(f"{path}: expected one top module, found {len(tops)}")
    return tops[0]


def is_boundary_cell(cell):
    return cell["type"].startswith(SEQUENTIAL_PREFIXES) or not cell["type"].startswith("$")


def digest(text):
    return hashlib.sha1(text.encode()).hexdigest()


class Structure:
    """Structural hash of each bit up to ports, registers, kit cells and constants.

    Registers without a name (synthesis leaves a few) are labelled by the hash of their
    own inputs, refined a few times, so that the same register gets the same label in
    both netlists."""

    def __init__(self, module):
        self.cells = module["cells"]
        self.ports = {}
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.ports[bit] = f"port:{name}[{index}]"
        self.drivers = {}
        for name, cell in self.cells.items():
            for pin, direction in cell["port_directions"].items():
                if direction == "output":
                    for index, bit in enumerate(cell["connections"][pin]):
                        self.drivers[bit] = (name, pin, index)
        self.anonymous = {name: "anonymous" for name, cell in self.cells.items()
                          if is_boundary_cell(cell) and name.startswith("$")}
        for _ in range(4):
            self.memo = {}
            self.anonymous = {name: digest(self.cell_inputs(self.cells[name])) for name in self.anonymous}
        self.memo = {}

    def label(self, name):
        return f"anonymous:{self.anonymous[name]}" if name in self.anonymous else f"cell:{name}"

    def bit(self, bit):
        if isinstance(bit, str):
            return f"const:{bit}"
        if bit in self.memo:
            return self.memo[bit]
        if bit in self.ports:
            value = self.ports[bit]
        elif bit not in self.drivers:
            value = "undriven"
        else:
            name, pin, index = self.drivers[bit]
            cell = self.cells[name]
            if is_boundary_cell(cell):
                value = f"{self.label(name)}.{pin}[{index}]"
            else:
                self.memo[bit] = "loop"
                value = self.cell_inputs(cell) + f"->{pin}[{index}]"
        value = digest(value)
        self.memo[bit] = value
        return value

    def cell_inputs(self, cell):
        parts = [cell["type"], json.dumps(cell.get("parameters", {}), sort_keys=True)]
        for pin in sorted(cell["connections"]):
            if cell["port_directions"][pin] != "output":
                parts.append(pin + "=" + ",".join(self.bit(bit) for bit in cell["connections"][pin]))
        return "|".join(parts)


def port_cell(port):
    """The cell of an exposed port: cell.PIN, or cell$TYPE.Q.pin for a register."""
    return re.sub(r"(\$_[A-Z0-9_]+_\.Q)?\.[A-Za-z_]+$", "", port.removesuffix("_gold"))


def net_bits(module, point):
    """Bits of a net named point, or of bit [i] of a wider net; None if neither exists."""
    if point in module["netnames"]:
        return {bit for bit in module["netnames"][point]["bits"] if not isinstance(bit, str)}
    match = re.fullmatch(r"(.*)\[(\d+)\]", point)
    if match and match.group(1) in module["netnames"]:
        bits = module["netnames"][match.group(1)]["bits"]
        if int(match.group(2)) < len(bits) and not isinstance(bits[int(match.group(2))], str):
            return {bits[int(match.group(2))]}
    return None


def reach(module, starts):
    """Registers and kit cells that the bits reach through combinational cells."""
    loads = {}
    for name, cell in module["cells"].items():
        for pin, direction in cell["port_directions"].items():
            if direction != "output":
                for bit in cell["connections"][pin]:
                    loads.setdefault(bit, []).append(name)
    found = set()
    seen = set()
    queue = list(starts)
    while queue:
        bit = queue.pop()
        if bit in seen:
            continue
        seen.add(bit)
        for name in loads.get(bit, []):
            cell = module["cells"][name]
            if is_boundary_cell(cell):
                found.add(name)
                continue
            for pin, direction in cell["port_directions"].items():
                if direction == "output":
                    queue.extend(bit for bit in cell["connections"][pin] if not isinstance(bit, str))
    return found


def read_unproven(path):
    status = path.read_text()
    summary = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", status)
    if not summary:
        sys.exit(f"changed registers: no summary in {path}")
    unproven = re.findall(r"Unproven \$equiv \S+: (\S+) \S+", status)
    if len(unproven) != int(summary.group(2)):
        sys.exit(f"changed registers: {len(unproven)} unproven lines read in {path}, {summary.group(2)} counted")
    return unproven


def run_yosys(work, name, commands):
    (work / f"{name}.ys").write_text("\n".join(commands) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", str(work / f"{name}.log"), str(work / f"{name}.ys")],
                            stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    if result.returncode != 0:
        sys.exit(f"changed registers: yosys failed, see {work}/{name}.log")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("release")
    parser.add_argument("patched")
    parser.add_argument("--work", required=True, help="folder for the proof script and its log")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    release = Structure(load(args.release))
    patched = Structure(load(args.patched))
    release_cells = {name for name, cell in release.cells.items() if is_boundary_cell(cell)}
    patched_cells = {name for name, cell in patched.cells.items() if is_boundary_cell(cell)}

    # Unnamed registers pair up by label; a label that is not unique on both sides fails.
    renames = {}
    release_labels = {}
    for name, label in release.anonymous.items():
        release_labels.setdefault(label, []).append(name)
    for name, label in patched.anonymous.items():
        matches = release_labels.get(label, [])
        if len(matches) != 1:
            sys.exit(f"changed registers: unnamed register {name} matches {len(matches)} in the release")
        renames[name] = matches[0]
    renames_back = {target: name for name, target in renames.items()}
    named_release = {name for name in release_cells if name not in release.anonymous}
    named_patched = {name for name in patched_cells if name not in patched.anonymous}
    new = sorted(named_patched - named_release)
    removed = sorted(named_release - named_patched)
    if set(renames.values()) != set(release.anonymous):
        sys.exit("changed registers: unnamed registers of the release left without a match")

    # Proof
    # Registers and kit cells become ports on both sides (outputs as inputs, inputs as
    # outputs), internal wires lose their names, and each pair of outputs is proved equal
    # by SAT. Ports that only the patched side has (new registers and clock gates) become
    # plain wires there, so that their values are free.
    release_design = json.load(open(args.release))
    patched_design = json.load(open(args.patched))
    # Unnamed registers get a public name on both sides, since equiv_make pairs public names only.
    gold_cells = release_design["modules"]["prs_tx"]["cells"]
    gate_cells = patched_design["modules"]["prs_tx"]["cells"]
    public = {name: f"unnamed_register_{index}" for index, name in enumerate(sorted(release.anonymous))}
    for name, target in public.items():
        gold_cells[target] = gold_cells.pop(name)
    for name, target in renames.items():
        gate_cells[public[target]] = gate_cells.pop(name)
    json.dump(release_design, open(work / "gold.json", "w"))
    json.dump(patched_design, open(work / "gate.json", "w"))

    # First pass: the whole designs by induction over matched names. The points left
    # unproven are where the two first differ.
    run_yosys(work, "frontier", [
        f"read_json {work}/gold.json",
        "rename prs_tx gold",
        "design -stash release",
        f"read_json {work}/gate.json",
        "rename prs_tx gate",
        "design -copy-from release gold",
        "async2sync",
        "equiv_make gold gate equiv",
        "hierarchy -top equiv",
        "equiv_struct",
        "equiv_simple -ignore-unknown-cells",
        "equiv_induct -ignore-unknown-cells",
        f"tee -o {work}/frontier_status.txt equiv_status",
    ])
    frontier = [name.removeprefix("\\").removesuffix("_gold")
                for name in read_unproven(work / "frontier_status.txt")]

    # Candidates: every register and kit cell that a frontier point or a new cell reaches
    # through logic, on either side.
    starts = {"gold": set(), "gate": set()}
    for point in frontier:
        found = False
        for side, design in (("gold", release_design), ("gate", patched_design)):
            bits = net_bits(design["modules"]["prs_tx"], point)
            if bits is not None:
                starts[side] |= bits
                found = True
        if not found:
            sys.exit(f"changed registers: frontier point {point} names no net of either design")
    for name in new:
        cell = gate_cells[name]
        for pin, direction in cell["port_directions"].items():
            if direction == "output":
                starts["gate"] |= set(cell["connections"][pin])
    candidates = reach(release_design["modules"]["prs_tx"], starts["gold"])
    candidates |= reach(patched_design["modules"]["prs_tx"], starts["gate"])
    candidates -= set(new)

    # Second pass: each candidate's inputs against the release's, with both designs cut at
    # every register and kit cell (outputs as inputs, inputs as outputs). Ports that only
    # the patched side has (new registers and clock gates) become plain wires there, so
    # that their values are free.
    expose = []
    for side in ("gold", "gate"):
        expose += [
            "design -reset",
            f"read_json {work}/{side}.json",
            "async2sync",
            "expose -evert -evert-dff prs_tx/c:*",
            "opt_clean -purge",
            "rename -hide prs_tx/w:* prs_tx/i:* prs_tx/o:* %u %d",
            f"write_json {work}/{side}_exposed.json",
        ]
    run_yosys(work, "expose", expose)

    exposed = {side: json.load(open(work / f"{side}_exposed.json")) for side in ("gold", "gate")}
    ports = {side: exposed[side]["modules"]["prs_tx"]["ports"] for side in exposed}
    # A port left out becomes a wire with a private name, which equiv_make does not pair.
    def drop_port(side, name):
        module = exposed[side]["modules"]["prs_tx"]
        del module["ports"][name]
        module["netnames"]["$dropped$" + name] = module["netnames"].pop(name)

    for side in ports:
        for name in [name for name, port in ports[side].items() if port["direction"] == "output"]:
            if port_cell(name) not in candidates:
                drop_port(side, name)
    # Inputs that only the patched side has (outputs of new registers and clock gates) are
    # added to the release's side unused, so that both read them as the same free values.
    only_gold = set(ports["gold"]) - set(ports["gate"])
    only_gate = set(ports["gate"]) - set(ports["gold"])
    gold_module = exposed["gold"]["modules"]["prs_tx"]
    next_bit = 1 + max(bit for net in gold_module["netnames"].values() for bit in net["bits"] if not isinstance(bit, str))
    for name in sorted(only_gate):
        port = ports["gate"][name]
        if port["direction"] != "input":
            drop_port("gate", name)
            continue
        bits = list(range(next_bit, next_bit + len(port["bits"])))
        next_bit += len(bits)
        gold_module["ports"][name] = {"direction": "input", "bits": bits}
        gold_module["netnames"][name] = {"hide_name": 0, "bits": bits, "attributes": {}}
    if only_gold:
        sys.exit(f"changed registers: the release has ports that the patched design lacks: {sorted(only_gold)[:5]}")
    for side in exposed:
        json.dump(exposed[side], open(work / f"{side}_exposed.json", "w"))
    run_yosys(work, "prove", [
        f"read_json {work}/gold_exposed.json",
        "rename prs_tx gold",
        "design -stash release",
        f"read_json {work}/gate_exposed.json",
        "rename prs_tx gate",
        "design -copy-from release gold",
        "equiv_make gold gate equiv",
        "hierarchy -top equiv",
        "equiv_struct",
        "equiv_simple -ignore-unknown-cells",
        f"tee -o {work}/equiv_status.txt equiv_status",
    ])

    unproven = read_unproven(work / "equiv_status.txt")

    # An exposed port is named after its cell and pin: cell.pin, or cell$type.pin for a register.
    changed = set()
    for port in unproven:
        name = port.lstrip("\\")
        cell = port_cell(name)
        if cell not in named_patched:
            sys.exit(f"changed registers: unproven port {name} names no register or kit cell")
        changed.add(cell)

    lines = [f"new {name}" for name in new] + [f"changed {name}" for name in sorted(changed)]
    lines += [f"removed {name}" for name in removed]
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"changed registers: {len(named_patched)} named cells, {len(renames)} unnamed registers paired, "
          f"{len(frontier)} points where the designs first differ, {len(candidates)} cells behind them, "
          f"{len(new)} new, {len(changed)} changed, {len(removed)} removed")

if __name__ == "__main__":
    # Long adder chains recurse deeply, so the work runs on a thread with a large stack.
    sys.setrecursionlimit(1_000_000)
    threading.stack_size(1 << 29)
    outcome = []

    def run():
        try:
            main()
        except SystemExit as stop:
            outcome.append(stop.code)
        except BaseException as error:
            outcome.append(f"changed registers: {error!r}")
            raise

    worker = threading.Thread(target=run)
    worker.start()
    worker.join()
    if outcome:
        sys.exit(outcome[0])
