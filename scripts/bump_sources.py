# Sign-off power sources at the top's bumps, from the bump plan and the grid's M9 straps

import argparse
import os
import tomllib

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True, help="grid database of the top")
parser.add_argument("--plan", required=True, help="bump plan (TOML)")
parser.add_argument("--out", required=True, help="TOML fragment with the [power] sources")
args = parser.parse_args()


def fail(problems):
    for problem in problems:
        print(f"FAIL bump_sources: {problem}")
    noun = "problem" if len(problems) == 1 else "problems"
    print(f"FAIL bump_sources: {len(problems)} {noun}, {args.out} not written", flush=True)
    # OpenROAD's Python prints a traceback for sys.exit, so leave without one.
    os._exit(1)


with open(args.plan, "rb") as plan_file:
    plan = tomllib.load(plan_file)
missing = [key for key in ("pitch", "pad", "first", "columns", "rows", "nets", "layer", "strap_width",
                           "strap_pitch", "point_spacing") if key not in plan]
if missing:
    fail([f"{args.plan} has no {key}" for key in missing])

if not os.path.isfile(args.db):
    fail([f"no database {args.db}"])
db = odb.dbDatabase.create()
odb.read_db(db, args.db)
if db.getChip() is None or db.getChip().getBlock() is None:
    fail([f"no design in {args.db}"])
block = db.getChip().getBlock()
dbu = db.getTech().getDbUnitsPerMicron()


def to_dbu(microns):
    return round(microns * dbu)


def microns(value):
    return f"{value / dbu:.3f}"


layer = plan["layer"]
nets = plan["nets"]
strap_width = to_dbu(plan["strap_width"])
strap_pitch = to_dbu(plan["strap_pitch"])

# Straps of each net
# Every strap must be upright and of the plan's width, and the straps of a net
# must stand at the plan's pitch, so that a changed grid stops here rather
# than leaving bumps off centre.
problems = []
straps = {}
for name in nets:
    net = block.findNet(name)
    if net is None:
        problems.append(f"no net {name} in {args.db}")
        continue
    shapes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != layer:
                continue
            shapes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    if not shapes:
        problems.append(f"no {layer} strap of {name} in {args.db}")
        continue
    for x_min, y_min, x_max, y_max in shapes:
        width = x_max - x_min
        if y_max - y_min <= width:
            problems.append(f"{layer} shape of {name} at x {microns(x_min)} is not an upright strap")
        elif width != strap_width:
            problems.append(f"{layer} strap of {name} at x {microns(x_min)} is {microns(width)} um wide, "
                            f"the plan expects {microns(strap_width)}")
    centres = sorted({(x_min + x_max) // 2 for x_min, _, x_max, _ in shapes})
    for left, right in zip(centres, centres[1:]):
        if right - left != strap_pitch:
            problems.append(f"{layer} straps of {name} at x {microns(left)} and {microns(right)} stand "
                            f"{microns(right - left)} um apart, the plan expects {microns(strap_pitch)}")
    straps[name] = shapes
if problems:
    fail(problems)

# Bumps
# Nets alternate along rows and columns, starting with the first net at the
# first bump. Each bump's points lie on the centre line of every strap of its
# net under its pad, spread along the strap, because M9 is thin and a single
# point reads about twice the drop.
die = block.getDieArea()
pad = to_dbu(plan["pad"])
pitch = to_dbu(plan["pitch"])
first_x, first_y = (to_dbu(value) for value in plan["first"])
spacing = to_dbu(plan["point_spacing"])
bumps = {name: [] for name in nets}
for row in range(plan["rows"]):
    for column in range(plan["columns"]):
        name = nets[(row + column) % len(nets)]
        centre_x = first_x + column * pitch
        centre_y = first_y + row * pitch
        outline = (centre_x - pad // 2, centre_y - pad // 2, centre_x + pad // 2, centre_y + pad // 2)
        where = f"bump {name} at ({microns(centre_x)}, {microns(centre_y)})"
        if outline[0] < die.xMin() or outline[1] < die.yMin() or outline[2] > die.xMax() or outline[3] > die.yMax():
            problems.append(f"{where}: its pad leaves the die")
            continue
        points = []
        for x_min, y_min, x_max, y_max in straps[name]:
            left = max(x_min, outline[0])
            right = min(x_max, outline[2])
            bottom = max(y_min, outline[1])
            top = min(y_max, outline[3])
            if left >= right or bottom >= top:
                continue
            count = max(1, round((top - bottom) / spacing))
            for k in range(count):
                points.append(((left + right) // 2, bottom + round((2 * k + 1) * (top - bottom) / (2 * count))))
        if not points:
            problems.append(f"{where} lands on no {layer} strap of {name}")
            continue
        bumps[name].append((centre_x, centre_y, points))
if problems:
    fail(problems)

# Fragment
total = sum(len(sites) for sites in bumps.values())
counts = ", ".join(f"{len(bumps[name])} on {name}" for name in nets)
points_per_net = {name: sum(len(points) for _, _, points in bumps[name]) for name in nets}
lines = [
    f"# Generated by scripts/bump_sources.py (make bump-sources) from {args.plan}",
    f"# and the {layer} straps of {args.db}. Do not edit by hand.",
    f"# {total} bumps at a {plan['pitch']:g} um pitch with {plan['pad']:g} um pads, {counts}",
    "",
    "[power]",
]
for name in nets:
    lines.append(f"sources.{name} = [")
    for centre_x, centre_y, points in bumps[name]:
        text = ", ".join(f'["{layer}", {microns(x)}, {microns(y)}]' for x, y in points)
        lines.append(f"  {text},  # bump at {microns(centre_x)}, {microns(centre_y)}")
    lines.append("]")
with open(args.out, "w") as out:
    out.write("\n".join(lines) + "\n")
for name in nets:
    print(f"PASS bump_sources: {name} {len(bumps[name])} bumps, {points_per_net[name]} source points")
print(f"PASS bump_sources: wrote {args.out}")
