"""Writes the small layouts on which scripts/metal_shapes.drc is seen to fail.

Run as klayout -b -r tests/cases/checks/metal_shapes_cases.py -rd output=DIR.
Each case layout breaks one rule once and is listed in DIR/cases.txt with that
rule. M3.S.2 is one that the stock block breaks too, which the check counts
without failing. The case "clean" holds every gap at its exact limit and two collinear
M6 wires that overlap, so it must give no marker at all.
"""

import os

import pya

DBU_UM = 0.00025
WIDTH = 18


def nm(value):
    return int(round(value / (DBU_UM * 1000)))


class Case:
    def __init__(self, name, rule):
        self.name = name
        self.rule = rule
        self.layout = pya.Layout()
        self.layout.dbu = DBU_UM
        self.cell = self.layout.create_cell("metal_shapes_" + name)

    def box(self, layer, left, bottom, right, top):
        index = self.layout.layer(layer, 0)
        self.cell.shapes(index).insert(pya.Box(nm(left), nm(bottom), nm(right), nm(top)))

    def polygon(self, layer, points):
        index = self.layout.layer(layer, 0)
        self.cell.shapes(index).insert(pya.Polygon([pya.Point(nm(x), nm(y)) for x, y in points]))


# Drawn gaps
def side_to_side(case, layer, gap, x=0):
    case.box(layer, x, 0, x + 200, WIDTH)
    case.box(layer, x, WIDTH + gap, x + 200, 2 * WIDTH + gap)


def tip_to_side(case, layer, gap, x=0):
    case.box(layer, x, 0, x + WIDTH, 100)
    case.box(layer, x - 60, 100 + gap, x + 140, 100 + gap + WIDTH)


def tip_to_tip(case, layer, gap, first_width, second_width, x=0):
    case.box(layer, x, 0, x + 100, first_width)
    case.box(layer, x + 100 + gap, 0, x + 200 + gap, second_width)


def bend(case, layer, x=0):
    case.polygon(layer, [(x, 0), (x + 200, 0), (x + 200, 32), (x + 32, 32), (x + 32, 200), (x, 200)])


cases = []

case = Case("m1_side_to_side", "M1.S.1")
side_to_side(case, 19, 17)
cases.append(case)

case = Case("m2_tip_to_side", "M2.S.2")
tip_to_side(case, 20, 24)
cases.append(case)

case = Case("m3_tip_to_side", "M3.S.2")
tip_to_side(case, 30, 21)
cases.append(case)

case = Case("m3_middle_tips", "M3.S.3")
tip_to_tip(case, 30, 26, 30, 30)
cases.append(case)

case = Case("m2_short_tips", "M2.S.4")
tip_to_tip(case, 20, 30, WIDTH, WIDTH)
cases.append(case)

case = Case("m3_middle_to_short_tip", "M3.S.5")
tip_to_tip(case, 30, 30, 30, WIDTH)
cases.append(case)

case = Case("m6_bend", "M6.AUX.3")
bend(case, 60)
cases.append(case)

# Two rectangles that overlap into an L only after merging
case = Case("m7_overlapping_bend", "M7.AUX.3")
case.box(70, 0, 0, 200, 32)
case.box(70, 0, 0, 32, 200)
cases.append(case)

# Exact limits
case = Case("clean", "none")
side_to_side(case, 19, 18, 0)
tip_to_side(case, 20, 25, 400)
tip_to_tip(case, 30, 27, 30, 30, 800)
tip_to_tip(case, 20, 31, WIDTH, WIDTH, 1200)
tip_to_tip(case, 30, 31, 30, WIDTH, 1600)
case.box(60, 0, 0, 200, 32)
case.box(60, 150, 0, 400, 32)
case.box(40, 0, 400, 32, 600)
cases.append(case)

os.makedirs(output, exist_ok=True)
with open(os.path.join(output, "cases.txt"), "w") as listing:
    for case in cases:
        case.layout.write(os.path.join(output, case.name + ".gds"))
        listing.write(f"{case.name} {case.rule}\n")
