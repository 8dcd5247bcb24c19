#!/usr/bin/env bash
# Capture-mode netlist simulation of both OCCs in Icarus Verilog
set -euo pipefail
cd "$(dirname "$0")/.."

usage() {
    echo "usage: $0 NETLIST [ODB SPEF_DIR | SDF...]"
    echo "  ODB SPEF_DIR writes the SDF of the slow and the fast corner from the database and its extraction"
    exit 2
}
[ $# -ge 1 ] || usage
netlist=$1
shift
database=
spef_dir=
sdfs=()
if [ $# -eq 2 ] && [[ $1 == *.odb ]]; then
    database=$1
    spef_dir=$2
else
    sdfs=("$@")
fi

fail() {
    echo "OCC CAPTURE FAIL: $*"
    exit 1
}

tools=(iverilog vvp python3 timeout)
if [ -n "$database" ]; then
    tools+=(openroad)
fi
for tool in "${tools[@]}"; do
    command -v "$tool" >/dev/null || fail "missing tool $tool"
done
for file in "$netlist" ${database:+"$database"} ${sdfs[@]+"${sdfs[@]}"}; do
    [ -f "$file" ] || fail "$file not found"
done
if [ -n "$spef_dir" ] && [ ! -d "$spef_dir" ]; then
    fail "no folder $spef_dir"
fi
case $netlist in
    *.odb) fail "$netlist is a database, the simulation needs its Verilog netlist" ;;
esac

cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
build=${OCC_CAPTURE_BUILD:-build/occ_capture}
mkdir -p "$build"

# SDF of the slow and the fast corner, from the routed database and the sign-off extraction
if [ -n "$database" ]; then
    rm -rf "$build/sdf"
    mkdir -p "$build/sdf"
    for corner in ss_100C_1v60 ff_n40C_1v95; do
        spef=$spef_dir/$corner.spef
        [ -f "$spef" ] || fail "no extraction $spef"
        sdf=$build/sdf/$corner.sdf
        OCC_SDF_CORNER=$corner OCC_SDF_ODB=$database OCC_SDF_SPEF=$spef OCC_SDF_FILE=$sdf \
            timeout 1800 openroad -no_init -threads "${NUM_THREADS:-4}" -exit scripts/occ_sdf.tcl \
            > "$build/sdf/$corner.log" 2>&1 || { tail -5 "$build/sdf/$corner.log"; fail "SDF of $corner not written"; }
        grep -q "^OCC_SDF_DONE $corner " "$build/sdf/$corner.log" || fail "SDF of $corner not written"
        grep "^OCC_SDF " "$build/sdf/$corner.log" || true
        sdfs+=("$sdf")
    done
fi

# run names: zero for the zero-delay run, then one per SDF
runs=(zero)
for sdf in ${sdfs[@]+"${sdfs[@]}"}; do
    name=$(basename "$sdf" .sdf)
    for run in "${runs[@]}"; do
        [ "$run" != "$name" ] || fail "two SDF files named $name"
    done
    runs+=("$name")
done
for run in "${runs[@]}"; do
    rm -rf "${build:?}/$run"
    mkdir -p "$build/$run"
done

# Probe points: the output of each OCC mux and the clock pin of the flop that sits deepest behind
# it through buffers alone. A flop behind a functional clock gate may see no capture pulse at all.
python3 - "$netlist" "$build" ${sdfs[@]+"${sdfs[@]}"} <<'PYTHON' || fail "probe points or SDF copies not made"
import os
import re
import sys
sys.path.insert(0, "scripts")
from scan_chains import BUFFERS, NetlistError, flop_clock, is_flop, read_design

netlist, build = sys.argv[1:3]
sdfs = sys.argv[3:]
try:
    design = read_design(netlist)
except NetlistError as error:
    sys.exit(f"{error}")

# probes, and the buffers from each mux to its leaf flop
probes = {}
network = set()
for occ, label in (("u_occ_core", "CORE"), ("u_occ_smp", "SMP")):
    mux = design.instances.get(f"{occ}.u_mux.u_cell")
    if mux is None or "X" not in mux.pins:
        sys.exit(f"instance {occ}.u_mux.u_cell with output X not in {netlist}")
    probes[f"{label}_MUX"] = (mux.name, "X")

    deepest = None
    came_from = {}
    frontier = [mux.pins["X"]]
    depth = 0
    while frontier:
        following = []
        for net in frontier:
            for owner, pin in design.loads.get(net, []):
                if owner in ("port", "constant"):
                    continue
                if owner.base() in BUFFERS and pin == "A" and "X" in owner.pins:
                    came_from[owner.pins["X"]] = (owner, net)
                    following.append(owner.pins["X"])
                elif is_flop(owner) and flop_clock(owner) == (net, False):
                    if deepest is None or depth > deepest[0] or (depth == deepest[0] and owner.name < deepest[1].name):
                        deepest = (depth, owner)
        frontier = following
        depth += 1
    if deepest:
        leaf = deepest[1]
        probes[f"{label}_LEAF"] = (leaf.name, "CLK")
        network.add(leaf.name)
        net = flop_clock(leaf)[0]
        while net in came_from:
            buffer, net = came_from[net]
            network.add(buffer.name)
        print(f"{occ}: mux {mux.name}, leaf flop {leaf.name} behind {deepest[0]} buffers")
    else:
        print(f"{occ}: mux {mux.name}, no flop reached through buffers alone")

# The SDF runs annotate the OCCs, the logic that drives them and the buffers from each mux to its
# leaf. Icarus looks up every SDF entry through the whole top scope, so annotating the full clock
# trees would take several minutes per run for no effect on the probes.
pending = [instance for name, instance in design.instances.items() if name.startswith(("u_occ_core.", "u_occ_smp."))]
network.update(instance.name for instance in pending)
while pending:
    instance = pending.pop()
    for pin, net in instance.pins.items():
        source = design.driver.get(net)
        if source is None or source[0] in ("port", "constant") or source[0] is instance:
            continue
        owner = source[0]
        if owner.name not in network and not is_flop(owner) and owner.base() != "dlxtn":
            network.add(owner.name)
            pending.append(owner)

# Every network cell needs its cell delays, tie cells aside, which have no arcs, and every input
# pin of one needs the wire delay from its driver.
expected_cells = {name for name in network if design.instances[name].base() != "conb"}
expected_wires = set()
for name in network:
    instance = design.instances[name]
    for pin, net in instance.pins.items():
        source = design.driver.get(net)
        if source is None or source[0] == "constant" or source[0] is instance:
            continue
        origin = source[1] if source[0] == "port" else f"{source[0].name}/{source[1]}"
        expected_wires.add((origin, f"{name}/{pin}"))

# Icarus splits SDF instance paths at every dot, escaped or not, so for an SDF run the netlist and
# the SDF are copied with every escaped name replaced by a plain identifier.
plain = {}
if sdfs:
    with open(netlist) as handle:
        text = handle.read()
    used = set(re.findall(r"(?<![\\\w$])[A-Za-z_][A-Za-z0-9_$]*", text))
    for name in sorted(set(re.findall(r"\\(\S+)", text))):
        base = re.sub(r"\W", "_", name)
        base = base if re.match(r"[A-Za-z_]", base) else f"n_{base}"
        candidate, suffix = base, 0
        while candidate in used:
            suffix += 1
            candidate = f"{base}_{suffix}"
        used.add(candidate)
        plain[name] = candidate
    with open(f"{build}/netlist.v", "w") as handle:
        handle.write(re.sub(r"\\(\S+)", lambda match: plain[match.group(1)], text))


def split(path):
    parts = re.findall(r"(?:\\.|[^.\\])+", path)
    return [re.sub(r"\\(.)", r"\1", part) for part in parts], "\\" in parts[0]


# Only a name written with escapes is an escaped identifier, tx_q[3] is a port bit.
def rename(path):
    parts, escaped = split(path)
    if escaped:
        if parts[0] not in plain:
            raise SystemExit(f"SDF name {path} matches no escaped netlist name")
        parts[0] = plain[parts[0]]
    return ".".join(parts)


def pin_name(path):
    parts, _ = split(path)
    return parts[0] if len(parts) == 1 else f"{parts[0]}/{parts[1]}"


problems = 0
for sdf in sdfs:
    with open(sdf) as handle:
        text = handle.read()
    cells = []
    position = 0
    header = None
    for match in re.finditer(r"\(CELL\b", text):
        if match.start() < position:
            continue
        if header is None:
            header = text[:match.start()]
        depth = 0
        for index in range(match.start(), len(text)):
            depth += {"(": 1, ")": -1}.get(text[index], 0)
            if depth == 0:
                break
        cells.append(text[match.start():index + 1])
        position = index + 1
    if header is None or text[position:].strip() != ")":
        sys.exit(f"{sdf}: not an SDF file of CELL entries")

    annotated = set()
    wires = set()
    name = os.path.basename(sdf)[:-len(".sdf")] if sdf.endswith(".sdf") else os.path.basename(sdf)
    with open(f"{build}/{name}/netlist.sdf", "w") as handle:
        handle.write(header)
        for cell in cells:
            instance = re.search(r"\(INSTANCE\s*([^)\s]*)\s*\)", cell)
            if instance is None:
                sys.exit(f"{sdf}: CELL without INSTANCE")
            path = instance.group(1)
            if path:
                parts, _ = split(path)
                if parts[0] not in network:
                    continue
                if re.search(r"\(IOPATH\b", cell):
                    annotated.add(parts[0])
                # Icarus does not apply SDF timing checks, and setup and hold are left to STA.
                cell = re.sub(r"\(TIMINGCHECK\b(?:[^()]|\((?:[^()]|\([^()]*\))*\))*\)\s*", "", cell)
                cell = cell.replace(instance.group(0), f"(INSTANCE {rename(path)})")
                handle.write(" " + cell + "\n")
                continue
            lines = []
            for line in cell.splitlines():
                match = re.match(r"(\s*\(INTERCONNECT\s+)(\S+)(\s+)(\S+)(.*)", line)
                if match is None:
                    lines.append(line)
                    continue
                parts, _ = split(match.group(4))
                if parts[0] in network:
                    wires.add((pin_name(match.group(2)), pin_name(match.group(4))))
                    lines.append(match.group(1) + rename(match.group(2)) + match.group(3) + rename(match.group(4)) +
                                 match.group(5))
            handle.write(" " + "\n".join(lines) + "\n")
        handle.write(")\n")

    missing_cells = sorted(expected_cells - annotated)
    missing_wires = sorted(expected_wires - wires)
    print(f"OCC_SDF {name}: {len(expected_cells & annotated)} of {len(expected_cells)} cells and "
          f"{len(expected_wires & wires)} of {len(expected_wires)} wires of the OCC clock network annotated")
    for cell in missing_cells[:10]:
        print(f"OCC_SDF {name}: no cell delays for {cell} ({design.instances[cell].cell})")
    for origin, load in missing_wires[:10]:
        print(f"OCC_SDF {name}: no wire delay from {origin} to {load}")
    problems += len(missing_cells) + len(missing_wires)
if problems:
    sys.exit(f"OCC CAPTURE FAIL: {problems} cells or wires of the OCC clock network without SDF delays")


def reference(name, pin):
    return f"dut.{plain[name]}.{pin}" if name in plain else f"dut.\\{name} .{pin}"


with open(f"{build}/occ_probes.svh", "w") as handle:
    for label, (name, pin) in probes.items():
        handle.write(f"`define {label} {reference(name, pin)}\n")
        handle.write(f'`define {label}_NAME "{name}/{pin}"\n')
PYTHON

# The SRAM models carry no timescale, so one is set for every file. With SDF files every run
# simulates the copy with plain names, which the probe references use.
simulated=$netlist
if [ ${#sdfs[@]} -gt 0 ]; then
    simulated=$build/netlist.v
fi
sources=("$simulated" tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv
         "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" tb/occ_capture_tb.sv)
printf '%s\n' +timescale+1ns/1ps "${sources[@]}" > "$build/zero/files.f"
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -I "$build" -s occ_capture_tb -o "$build/zero/occ_capture.vvp" \
    -c "$build/zero/files.f" > "$build/zero/compile.log" 2>&1 \
    || { grep -v -i warning "$build/zero/compile.log" | head -20; fail "compile of the zero-delay run"; }

# The SDF from OpenSTA carries min::max triples of one corner, and -Tmax takes the late one.
if [ ${#sdfs[@]} -gt 0 ]; then
    printf '%s\n' +timescale+1ns/1ps "${sources[@]}" > "$build/sdf.f"
    iverilog -g2012 -gspecify -ginterconnect -Tmax -DUNIT_DELAY= -DSDF_RUN -I "$build" -s occ_capture_tb \
        -o "$build/occ_capture_sdf.vvp" -c "$build/sdf.f" > "$build/compile_sdf.log" 2>&1 \
        || { grep -v -i warning "$build/compile_sdf.log" | head -20; fail "compile of the SDF runs"; }
fi

# runs
failed=()
for name in "${runs[@]}"; do
    log=$build/$name/run.log
    echo "== $name"
    status=0
    if [ "$name" = zero ]; then
        timeout -k 10 600 vvp -n "$build/zero/occ_capture.vvp" > "$log" 2>&1 || status=$?
    else
        sdf=$(realpath "$build/$name/netlist.sdf")
        timeout -k 10 900 vvp -n "$build/occ_capture_sdf.vvp" -sdf-warn "+sdf=$sdf" > "$log" 2>&1 || status=$?
    fi
    grep -v -E "^(SDF|VCD) (INFO|info|WARNING|ERROR)" "$log" || true
    if [ "$status" -ne 0 ]; then
        echo "OCC CAPTURE FAIL: $name: vvp exit status $status"
        failed+=("$name")
        continue
    fi

    # An SDF that does not annotate cleanly is a failed run, not a zero-delay pass.
    if [ "$name" != zero ]; then
        problems=$(grep -E "^(SDF|VPI|ERROR|Error)" "$log" | grep -c -v "^ERROR: tb/models/" || true)
        echo "OCC_SDF $name: $problems errors and warnings from the SDF annotation in Icarus"
        if [ "$problems" -ne 0 ]; then
            grep -E "^(SDF|VPI|ERROR|Error)" "$log" | grep -v "^ERROR: tb/models/" | head -10
            failed+=("$name")
            continue
        fi
    fi
    if grep -q "^OCC CAPTURE FAIL" "$log" || [ "$(grep -c "^OCC CAPTURE PASS" "$log")" -ne 2 ]; then
        failed+=("$name")
    fi
done

if [ ${#failed[@]} -ne 0 ]; then
    fail "run ${failed[*]} failed, logs in $build"
fi
echo "OCC CAPTURE PASS: ${runs[*]}"
