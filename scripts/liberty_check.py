#!/usr/bin/env python3
"""Liberty models of prs_tx against the flat block's own timing, interface by interface."""

import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
MODES = ["func", "shift", "capture"]
INTERFACES = ["s_axi_", "ptp_", "tx_", "syn_", "scan_"]

# The rebuild tolerance of a committed Liberty figure: 1%, or 0.5 ps where that is more.
TOLERANCE_SHARE = 0.01
TOLERANCE_NS = 0.0005

TIMING_TYPES = {
    "setup_rising": ("setup", "rise"),
    "setup_falling": ("setup", "fall"),
    "hold_rising": ("hold", "rise"),
    "hold_falling": ("hold", "fall"),
    "rising_edge": ("output_max", "rise"),
    "falling_edge": ("output_max", "fall"),
}


class CheckError(Exception):
    pass


# Liberty reading

def parse_liberty(path):
    """Groups as (name, arguments, attributes, children); attributes keep their order."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    root = ("root", "", [], [])
    stack = [root]
    statement = ""
    quoted = False
    for char in text:
        if char == '"':
            quoted = not quoted
        if quoted or char not in "{};":
            statement += char
            continue
        head = " ".join(statement.split())
        statement = ""
        if char == "{":
            match = re.fullmatch(r"(\w+)\s*\((.*)\)", head)
            if not match:
                raise CheckError(f"{path}: unparsed group head '{head}'")
            group = (match.group(1), match.group(2).strip().strip('"'), [], [])
            stack[-1][3].append(group)
            stack.append(group)
        elif char == "}":
            if head:
                raise CheckError(f"{path}: unparsed text '{head}' before a closing brace")
            stack.pop()
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
        elif head:
            match = re.fullmatch(r"(\w+)\s*:\s*(.*)", head) or re.fullmatch(r"(\w+)\s*\((.*)\)", head)
            if not match:
                raise CheckError(f"{path}: unparsed attribute '{head}'")
            stack[-1][2].append((match.group(1), match.group(2).strip().strip('"')))
    if len(stack) != 1 or quoted:
        raise CheckError(f"{path}: unbalanced braces or quotes")
    return root


def attribute(group, name):
    for key, value in group[2]:
        if key == name:
            return value
    return None


def numbers(value):
    return [float(item) for item in value.replace('"', "").split(",")]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    for index in range(len(axis) - 1):
        if point <= axis[index + 1] or index == len(axis) - 2:
            low, high = axis[index], axis[index + 1]
            share = (point - low) / (high - low)
            return values[index] + share * (values[index + 1] - values[index])
    raise CheckError("empty table")


def model_arcs(path, loads):
    """{(check, port, clock, edge, transition): ns}, clock to output at the port's load."""
    library = parse_liberty(path)
    cells = [group for group in library[3][0][3] if group[0] == "cell"] if library[3] else []
    if library[3] == [] or library[3][0][0] != "library" or len(cells) != 1 or cells[0][1] != "prs_tx":
        raise CheckError(f"{path}: no library with the one cell prs_tx")
    pins = []
    for group in cells[0][3]:
        if group[0] == "pin":
            pins.append(group)
        elif group[0] == "bus":
            pins.extend(child for child in group[3] if child[0] == "pin")
    arcs = {}
    for pin in pins:
        for timing in (child for child in pin[3] if child[0] == "timing"):
            timing_type = attribute(timing, "timing_type")
            if timing_type in ("min_clock_tree_path", "max_clock_tree_path", "combinational"):
                continue
            if timing_type not in TIMING_TYPES:
                raise CheckError(f"{path}: pin {pin[1]} has an arc of type {timing_type}")
            check, edge = TIMING_TYPES[timing_type]
            clock = attribute(timing, "related_pin")
            for table in timing[3]:
                transition = {"rise_constraint": "rise", "fall_constraint": "fall",
                              "cell_rise": "rise", "cell_fall": "fall"}.get(table[0])
                if transition is None:
                    continue
                values = numbers(attribute(table, "values"))
                if table[0].startswith("cell_"):
                    if pin[1] not in loads:
                        raise CheckError(f"{path}: output {pin[1]} has no load in the SDC")
                    axis = numbers(attribute(table, "index_1"))
                    value = interpolate(axis, values, loads[pin[1]])
                else:
                    value = values[0]
                arcs[(check, pin[1], clock, edge, transition)] = value
    return arcs


# flat timing

def run_session(arguments, mode, corner):
    figures = os.path.join(arguments.out, f"flat_{mode}_{corner}.txt")
    log = os.path.join(arguments.out, f"flat_{mode}_{corner}.log")
    for stale in (figures, log):
        if os.path.exists(stale):
            os.remove(stale)
    environment = dict(os.environ, LIBERTY_CHECK_CORNER=corner, LIBERTY_CHECK_MODE=mode,
                       LIBERTY_CHECK_OUT=figures, LIBERTY_CHECK_ODB=arguments.database,
                       LIBERTY_CHECK_SPEF=os.path.join(arguments.spef, f"{corner}.spef"))
    started = time.time()
    with open(log, "w") as output:
        try:
            result = subprocess.run(["openroad", "-no_init", "-threads", "1", "-exit", "scripts/liberty_check.tcl"],
                                    cwd=ROOT, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=3600)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
    finished = open(log).read()
    if code != 0 or f"LIBERTY_CHECK_DONE {mode} {corner}" not in finished:
        tail = " | ".join(finished.strip().splitlines()[-3:])
        raise CheckError(f"flat session {mode} {corner} ended with {code}: {tail}")
    return figures, time.time() - started


def flat_figures(path):
    flat = {"ocv": {}, "model": {}}
    loads = {}
    clocks = {}
    for line in open(path):
        words = line.split()
        if len(words) == 3 and words[0] == "load":
            loads[words[1]] = float(words[2])
        elif len(words) == 7 and words[0] in flat:
            label, check, port, clock, edge, transition, value = words
            flat[label][(check, port, clock, edge, transition)] = float(value)
            clocks[port] = clock
        else:
            raise CheckError(f"{path}: unparsed line '{line.strip()}'")
    return flat, loads, clocks


# comparison

def interface_of(port):
    for prefix in INTERFACES:
        if port.startswith(prefix):
            return prefix
    return None


def compare(mode, corner, model, flat, clocks):
    """Rows by interface and the failures, each arc of the models against its flat figure."""
    failures = []
    notes = []
    rows = {prefix: {"clock": set(), "arcs": 0, "diff": 0.0, "figures": {}} for prefix in INTERFACES}

    def keep(row, name, value):
        if value is not None:
            pick = min if name.startswith("output_min") else max
            row["figures"][name] = pick(row["figures"].get(name, value), value)

    for key, value in model.items():
        check, port, clock, edge, transition = key
        prefix = interface_of(port)
        if prefix is None:
            continue
        if port not in clocks:
            failures.append(f"{mode} {corner}: model arc {check} {port} to {clock}, but the SDC times no path at {port}")
            continue
        if clocks[port] != clock:
            notes.append(f"{mode} {corner}: model arc {check} {port} to {clock} is not on the port's clock {clocks[port]}, not compared")
            continue
        row = rows[prefix]
        row["clock"].add(clock)
        if key not in flat["model"]:
            failures.append(f"{mode} {corner}: model arc {check} {port} {edge} {transition} {value:.4f} ns has no flat path")
            continue
        reference = flat["model"][key]
        difference = value - reference
        row["arcs"] += 1
        row["diff"] = max(row["diff"], abs(difference))
        if abs(difference) > max(TOLERANCE_SHARE * abs(reference), TOLERANCE_NS):
            failures.append(f"{mode} {corner}: {check} {port} {edge} {transition}: model {value:.4f} ns, flat {reference:.4f} ns")
        keep(row, f"{check} model", value)
        keep(row, f"{check} flat", reference)
        keep(row, f"{check} ocv", flat["ocv"].get(key))
    for key, reference in flat["model"].items():
        if key not in model:
            check, port, clock, edge, transition = key
            failures.append(f"{mode} {corner}: flat {check} {port} {edge} {transition} {reference:.4f} ns has no arc in the models")
    return rows, failures, notes


def cell(figures, check):
    names = [f"{check} model", f"{check} flat", f"{check} ocv"]
    if not any(name in figures for name in names):
        return "none"
    return " / ".join(f"{figures[name]:.3f}" if name in figures else "-" for name in names)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database")
    parser.add_argument("spef", help="folder of CORNER.spef")
    parser.add_argument("views", help="folder of prs_tx_MODE_CORNER.lib")
    parser.add_argument("out")
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("NUM_THREADS", "4")))
    arguments = parser.parse_args()
    for name in ("database", "spef", "views", "out"):
        setattr(arguments, name, os.path.abspath(getattr(arguments, name)))
    os.makedirs(arguments.out, exist_ok=True)
    report_path = os.path.join(arguments.out, "liberty_check.rpt")
    if os.path.exists(report_path):
        os.remove(report_path)

    # inputs
    needed = [arguments.database]
    needed += [os.path.join(arguments.spef, f"{corner}.spef") for corner in arguments.corners]
    needed += [os.path.join(arguments.views, f"prs_tx_{mode}_{corner}.lib")
               for corner in arguments.corners for mode in arguments.modes]
    missing = [path for path in needed if not os.access(path, os.R_OK)]
    if missing:
        print("LIBERTY CHECK FAIL: missing " + ", ".join(missing))
        return 1
    for tool in ("openroad",):
        if subprocess.run(["which", tool], capture_output=True).returncode:
            print(f"LIBERTY CHECK FAIL: missing tool {tool}")
            return 1

    # flat sessions, one corner and mode each
    sessions = [(mode, corner) for corner in arguments.corners for mode in arguments.modes]
    results = {}
    failures = []
    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        futures = {session: pool.submit(run_session, arguments, *session) for session in sessions}
        for session, future in futures.items():
            try:
                results[session] = future.result()
            except CheckError as error:
                failures.append(str(error))

    # comparison
    lines = []
    notes = []
    for corner in arguments.corners:
        lines.append(f"{corner}: model / flat / flat with the SDC's OCV in ns, the largest over the ports (the earliest "
                     f"clock to output the least); worst |model - flat| over the compared arcs")
        lines.append(f"  {'mode':8} {'interface':10} {'clock':9} {'arcs':>5}  {'setup':24} {'hold':24} "
                     f"{'clock to output, latest':24} {'clock to output, earliest':24} {'worst':>7}")
        for mode in arguments.modes:
            if (mode, corner) not in results:
                lines.append(f"  {mode:8} session failed")
                continue
            figures_path, seconds = results[(mode, corner)]
            try:
                flat, loads, clocks = flat_figures(figures_path)
                model = model_arcs(os.path.join(arguments.views, f"prs_tx_{mode}_{corner}.lib"), loads)
                # A clock-to-output arc follows the latest path to its port, and serves
                # hold at the SoC too, so it must also agree with the earliest path.
                for (check, *rest), value in list(model.items()):
                    if check == "output_max":
                        model[("output_min", *rest)] = value
            except CheckError as error:
                failures.append(str(error))
                lines.append(f"  {mode:8} unread: {error}")
                continue
            rows, session_failures, session_notes = compare(mode, corner, model, flat, clocks)
            failures += session_failures
            notes += session_notes
            for prefix, row in rows.items():
                figures = row["figures"]
                lines.append(f"  {mode:8} {prefix:10} {','.join(sorted(row['clock'])) or '-':9} {row['arcs']:5d}  "
                             f"{cell(figures, 'setup'):24} {cell(figures, 'hold'):24} {cell(figures, 'output_max'):24} "
                             f"{cell(figures, 'output_min'):24} {row['diff'] * 1000:5.1f} ps")
        lines.append("")
    verdict = "LIBERTY CHECK FAIL" if failures else "LIBERTY CHECK PASS"
    with open(report_path, "w") as report:
        report.write(f"prs_tx Liberty models against flat timing\n\nDatabase: {arguments.database}\n"
                     f"Parasitics: {arguments.spef}\nModels: {arguments.views}\n"
                     f"Tolerance: {TOLERANCE_SHARE:.0%} or {TOLERANCE_NS * 1000:.1f} ps, whichever is more\n\n")
        report.write("\n".join(lines) + "\n")
        for note in notes:
            report.write(f"note: {note}\n")
        for failure in failures:
            report.write(f"FAIL {failure}\n")
        report.write(f"{verdict}: {len(failures)} failures\n")
    print("\n".join(lines))
    for note in notes[:20]:
        print(f"note: {note}")
    if len(notes) > 20:
        print(f"note: {len(notes) - 20} more notes in {report_path}")
    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if len(failures) > 40:
        print(f"FAIL {len(failures) - 40} more in {report_path}")
    print(f"{verdict}: {len(failures)} failures, report in {report_path}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"LIBERTY CHECK FAIL: {error}")
        sys.exit(1)
