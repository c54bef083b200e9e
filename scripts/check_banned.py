# Instances of the kit update's banned cells in a database or a netlist

import argparse
import collections
import fnmatch
import os
import re

parser = argparse.ArgumentParser()
parser.add_argument("--banned", required=True, help="list of banned cell patterns")
source = parser.add_mutually_exclusive_group(required=True)
source.add_argument("--db", help="OpenROAD database (run under openroad -python)")
source.add_argument("--netlist", help="gate-level Verilog netlist")
args = parser.parse_args()
design = args.db or args.netlist


def finish(passed, message):
    print(f"{'PASS' if passed else 'FAIL'} banned_cells: {message}", flush=True)
    # OpenROAD's Python prints a traceback for sys.exit, so leave without one.
    os._exit(0 if passed else 1)


patterns = []
if os.path.isfile(args.banned):
    with open(args.banned) as listing:
        patterns = [line.split("#", 1)[0].strip() for line in listing]
    patterns = [pattern for pattern in patterns if pattern]
if not patterns:
    finish(False, f"no banned patterns read from {args.banned}")
if not os.path.isfile(design):
    finish(False, f"{design} not found")

# Instances and their cells
instances = []
if args.db:
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, args.db)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        finish(False, f"no design in {design}")
    instances = [(inst.getName(), inst.getMaster().getName()) for inst in chip.getBlock().getInsts()]
else:
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
    statement = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    with open(args.netlist) as netlist:
        for line in netlist:
            match = statement.match(line)
            if match and match.group(1) not in keywords:
                instances.append((match.group(2), match.group(1)))
if not instances:
    finish(False, f"no instances read from {design}")

found = [(name, cell) for name, cell in instances
         if any(fnmatch.fnmatchcase(cell, pattern) for pattern in patterns)]
for name, cell in found[:20]:
    print(f"banned_cells: {cell} {name}")
if len(found) > 20:
    print(f"banned_cells: and {len(found) - 20} more")
if found:
    counts = collections.Counter(cell for _, cell in found)
    summary = ", ".join(f"{cell} {count}" for cell, count in counts.most_common())
    finish(False, f"{len(found)} of {len(instances)} instances in {design} are banned ({summary})")
finish(True, f"none of {len(instances)} instances in {design} is banned ({len(patterns)} patterns)")
