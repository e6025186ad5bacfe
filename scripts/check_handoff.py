#!/usr/bin/env python3
# ============================================================================
# check_handoff.py : completeness and consistency of the hand-off views
# ============================================================================

import argparse
import hashlib
import os
import re
import subprocess
import sys

VIEWS = [
    "{0}.gds",
    "{0}.lef",
    "{0}_SS.lib",
    "{0}_TT.lib",
    "{0}_FF.lib",
    "{0}.v",
    "{0}.physical.v",
    "{0}.scan.v",
    "{0}.spef",
    "{0}.func.sdc",
    "{0}.shift.sdc",
]

# M6 and M7 of the top keep tracks open for chip nets, so their obstructions
# must leave gaps.
OPEN_LAYERS = {"vgb_top": ["M6", "M7"]}
INSIDE = {"vgb_top": "vgb_part"}

TIMER_SECONDS = 600
HERE = os.path.dirname(os.path.abspath(__file__))

faults = []


def fail(message):
    faults.append(message)
    print(f"FAIL: {message}")


def passed(message):
    print(f"ok: {message}")


def compare(what, expected, found, expected_name, found_name):
    missing = sorted(expected - found)
    extra = sorted(found - expected)
    if missing:
        fail(f"{what}: {found_name} lacks {len(missing)} of {expected_name}, first {missing[:5]}")
    if extra:
        fail(f"{what}: {found_name} has {len(extra)} not in {expected_name}, first {extra[:5]}")
    if not missing and not extra:
        passed(f"{what}: {len(found)} {found_name} match {expected_name}")


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------
def read_lef(path):
    macro = None
    size = None
    pins = {}
    obstructions = {}
    pin = None
    in_obs = False
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"use": "SIGNAL", "layers": set(), "rects": 0}
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "OBS":
                in_obs = True
            elif in_obs and words == ["END"]:
                in_obs = False
            elif words[0] == "USE" and pin:
                pins[pin]["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
                if pin:
                    pins[pin]["layers"].add(layer)
            elif words[0] == "RECT":
                numbers = [float(word) for word in words[1:5]]
                if pin:
                    pins[pin]["rects"] += 1
                elif in_obs:
                    obstructions.setdefault(layer, []).append(numbers)
    return macro, size, pins, obstructions


def bus_bits(declaration):
    match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(.*?);", declaration)
    if not match:
        return []
    names = [name.strip() for name in match.group(4).split(",") if name.strip()]
    if match.group(2) is None:
        return names
    high, low = int(match.group(2)), int(match.group(3))
    step = 1 if high >= low else -1
    return [f"{name}[{bit}]" for name in names for bit in range(low, high + step, step)]


def read_ports(path, module):
    ports = []
    found = False
    in_header = False
    with open(path) as netlist:
        for line in netlist:
            if not found:
                if re.match(rf"\s*module\s+{re.escape(module)}\b", line):
                    found = True
                    in_header = ");" not in line
                continue
            if in_header:
                in_header = ");" not in line
                continue
            stripped = line.strip()
            if stripped.startswith(("input", "output", "inout")):
                ports.extend(bus_bits(stripped))
            elif stripped.startswith("endmodule") or re.match(r"[\w\\]\S*\s+[\w\\]\S*\s*\(", stripped):
                break
    if not found:
        raise ValueError(f"no module {module}")
    return set(ports)


# Fill, tap and scan flop instances, and scan flops whose SI pin has a net
def scan_masters(path):
    counts = {"FILLER": 0, "TAPCELL": 0, "SDF": 0}
    stitched = 0
    instance = None
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"\s*(FILLER|TAPCELL|SDF)\w*\s+\S+\s*\(", line)
            if match:
                counts[match.group(1)] += 1
                instance = match.group(1)
            if instance == "SDF" and re.search(r"\.SI\(\s*[^\s)]", line):
                stitched += 1
                instance = None
            if line.rstrip().endswith(");"):
                instance = None
    return counts, stitched


def count_instances(path, master):
    pattern = re.compile(rf"^\s*{re.escape(master)}\s+\S+\s*\(")
    with open(path) as netlist:
        return sum(1 for line in netlist if pattern.match(line))


def liberty_pins(path, cell, timer):
    environment = dict(os.environ, VGB_LIBERTY=path, VGB_CELL=cell)
    script = os.path.join(HERE, "liberty_pins.tcl")
    result = subprocess.run([timer, "-no_init", "-no_splash", "-exit", script],
                            env=environment, capture_output=True, text=True, timeout=TIMER_SECONDS)
    text = result.stdout + result.stderr
    pins = {}
    summary = None
    for line in text.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "pin":
            pins[words[1]] = words[2]
        elif len(words) == 4 and words[0] == "cell" and words[2] == "pins":
            summary = (words[1], int(words[3]))
    errors = [line for line in text.splitlines() if line.lower().startswith("error")]
    return result.returncode, pins, summary, errors


# ---------------------------------------------------------------------------
# Checks of one level
# ---------------------------------------------------------------------------
def check_files(folder, level):
    present = True
    for pattern in VIEWS:
        path = os.path.join(folder, pattern.format(level))
        if not os.path.isfile(path):
            fail(f"{level}: {os.path.basename(path)} is missing")
            present = False
        elif os.path.getsize(path) == 0:
            fail(f"{level}: {os.path.basename(path)} is empty")
            present = False
    if present:
        passed(f"{level}: all {len(VIEWS)} views present")
    return present


def check_lef(folder, level):
    path = os.path.join(folder, f"{level}.lef")
    macro, size, pins, obstructions = read_lef(path)
    if macro != level:
        fail(f"{level}.lef: macro is {macro}, not {level}")
    if not size:
        fail(f"{level}.lef: no SIZE")
    for name, pin in sorted(pins.items()):
        if not pin["rects"]:
            fail(f"{level}.lef: pin {name} has no shape")
    if not obstructions:
        fail(f"{level}.lef: no obstructions")
    else:
        passed(f"{level}.lef: obstructions on {' '.join(sorted(obstructions))}")
    for layer in OPEN_LAYERS.get(level, []):
        rects = obstructions.get(layer, [])
        covered = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in rects)
        if not rects or not size or covered >= 0.99 * size[0] * size[1]:
            fail(f"{level}.lef: {layer} obstructions leave no open tracks")
        else:
            passed(f"{level}.lef: {layer} obstructed in {len(rects)} strips, "
                   f"{100 * covered / (size[0] * size[1]):.1f}% of the die")
    signals = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = set(pins) - signals
    if not supplies:
        fail(f"{level}.lef: no supply pins")
    return signals, supplies


def check_netlists(folder, level, signals, supplies):
    final = os.path.join(folder, f"{level}.v")
    ports = read_ports(final, level)
    compare(f"{level} pins", ports, signals, "netlist ports", "LEF signal pins")
    physical = read_ports(os.path.join(folder, f"{level}.physical.v"), level)
    compare(f"{level} physical netlist", signals | supplies, physical, "LEF pins", "ports")
    scan = read_ports(os.path.join(folder, f"{level}.scan.v"), level)
    compare(f"{level} scan netlist", ports, scan, "final netlist ports", "ports")

    counts, _ = scan_masters(final)
    if counts["FILLER"] or counts["TAPCELL"]:
        fail(f"{level}.v: holds {counts['FILLER']} fill and {counts['TAPCELL']} tap cells")
    counts, _ = scan_masters(os.path.join(folder, f"{level}.physical.v"))
    if not counts["FILLER"] or not counts["TAPCELL"]:
        fail(f"{level}.physical.v: {counts['FILLER']} fill and {counts['TAPCELL']} tap cells")
    else:
        passed(f"{level}.physical.v: {counts['FILLER']} fill and {counts['TAPCELL']} tap cells")
    counts, stitched = scan_masters(os.path.join(folder, f"{level}.scan.v"))
    if not counts["SDF"] or stitched != counts["SDF"]:
        fail(f"{level}.scan.v: {stitched} of {counts['SDF']} scan flops have SI connected")
    else:
        passed(f"{level}.scan.v: all {stitched} scan flops have SI connected")
    return ports


def check_liberty(folder, level, ports, supplies, timer):
    for corner in ("SS", "TT", "FF"):
        name = f"{level}_{corner}.lib"
        try:
            status, pins, summary, errors = liberty_pins(os.path.join(folder, name), level, timer)
        except FileNotFoundError:
            fail(f"{name}: timer {timer} not found")
            continue
        except subprocess.TimeoutExpired:
            fail(f"{name}: timer ran past {TIMER_SECONDS} s")
            continue
        if status or errors or not summary:
            fail(f"{name}: does not read in the timer (exit {status}) {' '.join(errors[:2])}")
            continue
        if summary != (level, len(pins)):
            fail(f"{name}: timer summary {summary} does not match {len(pins)} pins read")
        passed(f"{name}: reads in the timer, cell {summary[0]} with {summary[1]} pins")
        signal_pins = {pin for pin, direction in pins.items() if direction not in ("power", "ground")}
        compare(name, ports, signal_pins, "netlist ports", "signal pins")
        compare(name, supplies, set(pins) - signal_pins, "LEF supply pins", "supply pins")


def check_gds(folder, level, netlist):
    path = os.path.join(folder, f"{level}.gds")
    with open(path, "rb") as stream:
        head = stream.read(4)
    if head != b"\x00\x06\x00\x02":
        fail(f"{level}.gds: no GDSII header record")
        return
    try:
        import klayout.db as kdb
    except ImportError:
        fail(f"{level}.gds: the klayout module is not available to read the layout")
        return
    layout = kdb.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        fail(f"{level}.gds: top cells {tops}, not {level}")
        return
    passed(f"{level}.gds: top cell {level}")
    inside = INSIDE.get(level)
    if not inside:
        return
    cell = layout.cell(inside)
    shapes = 0
    if cell is not None:
        shapes = sum(cell.shapes(index).size() for index in layout.layer_indexes())
    placed = sum(1 for instance in layout.cell(level).each_inst() if instance.cell.name == inside)
    expected = count_instances(netlist, inside)
    if not shapes:
        fail(f"{level}.gds: {inside} has no layout inside the top")
    elif placed != expected:
        fail(f"{level}.gds: {placed} placements of {inside}, netlist has {expected}")
    else:
        passed(f"{level}.gds: {placed} placements of {inside}, which holds {shapes} shapes of its own")


def check_text(folder, level):
    with open(os.path.join(folder, f"{level}.spef")) as spef:
        head = "".join(spef.readline() for _ in range(5))
    if not head.startswith("*SPEF") or f'*DESIGN "{level}"' not in head:
        fail(f"{level}.spef: no SPEF header for {level}")
    else:
        passed(f"{level}.spef: SPEF header for {level}")
    for mode in ("func", "shift"):
        name = f"{level}.{mode}.sdc"
        with open(os.path.join(folder, name)) as sdc:
            if not re.search(r"^\s*create_clock\b", sdc.read(), re.MULTILINE):
                fail(f"{name}: no create_clock")


def check_manifest(root, path, levels):
    if not os.path.isfile(path):
        fail(f"manifest {path} is missing")
        return
    listed = {}
    commit = None
    with open(path) as manifest:
        for line in manifest:
            words = line.split()
            if not words:
                continue
            if words[0] == "commit" and len(words) == 2:
                commit = words[1]
            elif len(words) >= 3 and re.fullmatch(r"[0-9a-f]{64}", words[0]):
                listed[words[1]] = words[0]
            elif not line.startswith("#"):
                fail(f"manifest: line not understood: {line.strip()}")
    if not commit or not re.fullmatch(r"[0-9a-f]{40}(-dirty)?", commit):
        fail("manifest: no commit line")
    for level in levels:
        for pattern in VIEWS:
            name = f"{level}/{pattern.format(level)}"
            if name not in listed:
                fail(f"manifest: {name} not listed")
    mismatched = 0
    for name, checksum in listed.items():
        digest = hashlib.sha256()
        file_path = os.path.join(root, name)
        if not os.path.isfile(file_path):
            fail(f"manifest: {name} listed but missing")
            continue
        with open(file_path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        if digest.hexdigest() != checksum:
            fail(f"manifest: checksum of {name} differs")
            mismatched += 1
    if listed and not mismatched:
        passed(f"manifest: {len(listed)} files at commit {commit}, checksums match")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default="build/handoff")
    parser.add_argument("--levels", nargs="+", default=["vgb_part", "vgb_top"])
    parser.add_argument("--manifest")
    parser.add_argument("--timer", default="sta")
    args = parser.parse_args()

    for level in args.levels:
        folder = os.path.join(args.root, level)
        if not check_files(folder, level):
            continue
        try:
            signals, supplies = check_lef(folder, level)
            ports = check_netlists(folder, level, signals, supplies)
        except (OSError, ValueError) as error:
            fail(f"{level}: {error}")
            continue
        check_liberty(folder, level, ports, supplies, args.timer)
        check_gds(folder, level, os.path.join(folder, f"{level}.v"))
        check_text(folder, level)

    if args.manifest:
        check_manifest(args.root, args.manifest, args.levels)

    print(f"hand-off check: {len(args.levels)} levels, {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
