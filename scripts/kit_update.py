# Updated copy of the installed ASAP7 platform: banned cells and heavier wires

import argparse
import fnmatch
import gzip
import os
import re
import shutil
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--platform", required=True, help="installed ASAP7 platform folder")
parser.add_argument("--banned", required=True, help="list of banned cell patterns")
parser.add_argument("--out", required=True, help="folder of the updated platform, written afresh")
args = parser.parse_args()

# Wire capacitance per unit length, by layer
CAPACITANCE_SCALE = {"M1": 1.10, "M2": 1.10, "M3": 1.10, "M4": 1.06, "M5": 1.06, "M6": 1.06, "M7": 1.06}

# The platform's single-figure estimates for signal and clock wires blend every
# layer. They take the M1 to M3 factor, the larger one, because two thirds of
# the slice's signal wire lies on M2 and M3, so a blend would understate them.
WIRE_ESTIMATE_SCALE = 1.10

problems = []


def fail_now():
    for problem in problems:
        print(f"FAIL kit_update: {problem}")
    print(f"FAIL kit_update: {len(problems)} problems, {args.out} is incomplete", flush=True)
    sys.exit(1)


def read_patterns(path):
    patterns = []
    with open(path) as listing:
        for line in listing:
            line = line.split("#", 1)[0].strip()
            if line:
                patterns.append(line)
    return patterns


def banned(cell, patterns):
    return any(fnmatch.fnmatchcase(cell, pattern) for pattern in patterns)


def open_text(path, mode):
    if path.endswith(".gz"):
        if "w" in mode:
            # mtime 0 keeps the output identical from run to run.
            return gzip.GzipFile(path, mode + "b", mtime=0)
        return gzip.open(path, mode + "b")
    return open(path, mode + "b")


def number(text):
    return f"{float(text):.7g}"


# Liberty
# A banned cell is marked dont_use rather than removed. The signed-off
# databases and the frozen synthesised netlist hold such cells, and both the
# ECO and sign-off must still time and prove them before and after the swap.
CELL_START = re.compile(rb'^(\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{)(.*)$')
SEQUENTIAL = re.compile(rb"^\s*(ff|ff_bank|latch|latch_bank|clock_gating_integrated_cell|statetable)\b")


def update_liberty(source, target, patterns, found):
    with open_text(source, "r") as library:
        lines = library.read().split(b"\n")
    output = []
    marked = []
    cell = None
    for line in lines:
        match = CELL_START.match(line)
        if match:
            cell = match.group(2).decode()
            found.setdefault(cell, {"sequential": False, "files": []})["files"].append(source)
            if re.search(rb"^\s*dont_use\b", match.group(3)):
                problems.append(f"{source}: {cell} has an attribute on its cell line")
            output.append(line)
            if banned(cell, patterns):
                output.append(b"    dont_use : true ;")
                marked.append(cell)
            continue
        if cell and SEQUENTIAL.match(line):
            found[cell]["sequential"] = True
        if cell and banned(cell, patterns) and re.match(rb"^\s*dont_use\s*:", line):
            problems.append(f"{source}: {cell} already has a dont_use attribute")
        output.append(line)
    if marked:
        with open_text(target, "w") as library:
            library.write(b"\n".join(output))
    return marked


# Extraction rules
# Each table row of the OVER, UNDER, OVER-UNDER and DIAGUNDER tables reads
# distance, coupling, fringe and resistance, so the second and third figures
# are capacitance. RESOVER rows hold two distances where the others hold the
# distance and the coupling, and no capacitance, so they stay as they are.
METAL_HEADER = re.compile(r"^Metal (\d+) (RESOVER|OVERUNDER|OVER|UNDER|DIAGUNDER)\b")


def update_rules(source, target):
    scale = 1.0
    table = None
    rows = {}
    totals = {}
    examples = {}
    output = []
    with open(source) as rules:
        for line in rules:
            fields = line.split()
            header = METAL_HEADER.match(line)
            if header:
                layer = f"M{header.group(1)}"
                table = line.strip()
                scale = CAPACITANCE_SCALE.get(layer, 1.0) if header.group(2) != "RESOVER" else 1.0
                output.append(line)
                continue
            if not fields or fields[0] in ("DIST", "END", "WIDTH") or table is None:
                output.append(line)
                continue
            try:
                values = [float(field) for field in fields]
            except ValueError:
                problems.append(f"{source}: unread row '{line.strip()}' in {table}")
                output.append(line)
                continue
            if len(values) != 4:
                problems.append(f"{source}: row '{line.strip()}' in {table} has {len(values)} figures")
                output.append(line)
                continue
            if scale == 1.0:
                output.append(line)
                continue
            layer = f"M{table.split()[1]}"
            scaled = [fields[0], number(values[1] * scale), number(values[2] * scale), fields[3]]
            rows[layer] = rows.get(layer, 0) + 1
            before, after = totals.get(layer, (0.0, 0.0))
            totals[layer] = (before + values[1] + values[2], after + float(scaled[1]) + float(scaled[2]))
            if layer not in examples and values[1] > 0:
                examples[layer] = (table, line.strip(), " ".join(scaled))
            output.append(" ".join(scaled) + "\n")
    with open(target, "w") as rules:
        rules.writelines(output)
    for layer in CAPACITANCE_SCALE:
        if rows.get(layer, 0) == 0:
            problems.append(f"{source}: no capacitance rows for {layer}")
    return rows, totals, examples


# Placement estimates
LAYER_RC = re.compile(r"^(set_layer_rc -layer (M\d+) .*-capacitance )(\S+)(.*)$")
WIRE_RC = re.compile(r"^(set_wire_rc -(signal|clock) .*-capacitance )(\S+)(.*)$")


def update_estimates(source, target):
    changed = {}
    output = []
    with open(source) as estimates:
        for line in estimates:
            line = line.rstrip("\n")
            layer_match = LAYER_RC.match(line)
            wire_match = WIRE_RC.match(line)
            if layer_match and layer_match.group(2) in CAPACITANCE_SCALE:
                scale = CAPACITANCE_SCALE[layer_match.group(2)]
                key, match = layer_match.group(2), layer_match
            elif wire_match:
                scale = WIRE_ESTIMATE_SCALE
                key, match = wire_match.group(2), wire_match
            else:
                output.append(line)
                continue
            value = float(match.group(3)) * scale
            changed[key] = (match.group(3), f"{value:.6E}")
            output.append(f"{match.group(1)}{value:.6E}{match.group(4)}")
    with open(target, "w") as estimates:
        estimates.write("\n".join(output) + "\n")
    for key in list(CAPACITANCE_SCALE) + ["signal", "clock"]:
        if key not in changed:
            problems.append(f"{source}: no capacitance for {key}")
    return changed


# Copy of the platform
# Unchanged files are linked, so the copy holds only what the update changes.
patterns = read_patterns(args.banned)
if not patterns:
    problems.append(f"{args.banned} names no cell")
    fail_now()
source_root = os.path.abspath(args.platform)
if not os.path.isfile(os.path.join(source_root, "rcx_patterns.rules")):
    problems.append(f"{source_root} is not an ASAP7 platform")
    fail_now()
if os.path.lexists(args.out):
    shutil.rmtree(args.out)

found = {}
marked_files = {}
for folder, _, files in os.walk(source_root):
    relative = os.path.relpath(folder, source_root)
    os.makedirs(os.path.join(args.out, relative), exist_ok=True)
    for name in sorted(files):
        source = os.path.join(folder, name)
        target = os.path.join(args.out, relative, name)
        if name.endswith((".lib", ".lib.gz")):
            marked = update_liberty(source, target, patterns, found)
            if marked:
                marked_files[os.path.join(relative, name)] = marked
                continue
        elif relative == "." and name == "rcx_patterns.rules":
            rows, totals, examples = update_rules(source, target)
            continue
        elif relative == "." and name == "setRC.tcl":
            estimates = update_estimates(source, target)
            continue
        os.symlink(source, target)

# Ban list against the kit
for pattern in patterns:
    if not any(fnmatch.fnmatchcase(cell, pattern) for cell in found):
        problems.append(f"pattern {pattern} matches no cell of the kit")
for cell, facts in sorted(found.items()):
    if cell.endswith("_ASAP7_75t_SL") and facts["sequential"] and not banned(cell, patterns):
        problems.append(f"SLVT sequential cell {cell} is not banned")
if problems:
    fail_now()

# Summary
banned_cells = sorted({cell for cells in marked_files.values() for cell in cells})
print(f"kit_update: {len(banned_cells)} cells marked dont_use in {len(marked_files)} Liberty files")
for flavour in ("SL", "L", "R", "SRAM"):
    names = [cell for cell in banned_cells if cell.endswith(f"_ASAP7_75t_{flavour}")]
    print(f"kit_update: _{flavour}: {' '.join(name.split('_')[0] for name in names)}")
for layer in CAPACITANCE_SCALE:
    before, after = totals[layer]
    print(f"kit_update: rcx {layer}: {rows[layer]} rows, capacitance figures summed {before:.6g} -> {after:.6g} "
          f"(x{after / before:.4f})")
for layer in ("M2", "M5"):
    table, before, after = examples[layer]
    print(f"kit_update: rcx example {table}: '{before}' -> '{after}'")
for key, (before, after) in estimates.items():
    print(f"kit_update: setRC {key} capacitance {before} -> {after}")
print(f"PASS kit_update: {args.out} written from {source_root}")
