"""Workload scenarios with each layer's pixels in other orders.

Writes scenario_ORDER.txt for every order below into the folder given. The
bench runs one with +test=workload +scenario=PATH.
"""

import os
import random
import sys

import rop_model as model
import scenario
import scenarios


def morton_order():
    pixels = []
    for code in range(1024):
        x = y = 0
        for bit in range(5):
            x |= ((code >> (2 * bit)) & 1) << bit
            y |= ((code >> (2 * bit + 1)) & 1) << bit
        pixels.append((x, y))
    return pixels


ORDERS = {
    "blocks": model.sweep_order(),
    "quads": [(2 * qx + dx, 2 * qy + dy) for qy in range(16) for qx in range(16) for dy in range(2) for dx in range(2)],
    "scanline": [(x, y) for y in range(32) for x in range(32)],
    "serpentine": [(x if y % 2 == 0 else 31 - x, y) for y in range(32) for x in range(32)],
    "columns": [(x, y) for x in range(32) for y in range(32)],
    "morton": morton_order(),
    "tiles8": [(8 * tx + x, 8 * ty + y) for ty in range(4) for tx in range(4) for y in range(8) for x in range(8)],
    "random": None,
}


def survey(order_name, first_in_sweep=False):
    """The workload's four tiles, as scenarios.workload builds them, in another order."""
    builder = scenarios.Builder(0x1001)
    rng = builder.rng
    shuffle = random.Random(7)
    clear = model.join_lanes([0x3000, 0x3000, 0x3000, 0x3C00])
    builder.state(model.FMT_RGBA16F, 0xF, scenarios.ALPHA_OVER, 0, clear)

    count = 0
    builder.tile_end(count % 4)
    count += 1

    for _ in range(4):
        for layer in range(4):
            pixels = ORDERS[order_name]
            if pixels is None:
                pixels = list(ORDERS["scanline"])
                shuffle.shuffle(pixels)
            if first_in_sweep and layer == 0:
                pixels = model.sweep_order()
            for x, y in pixels:
                builder.blend(count % 4, x, y, 0xF, scenarios.opaque_color(rng))
                count += 1
        builder.tile_end(count % 4)
        count += 1
    return builder.records


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    every_pixel = sorted(ORDERS["scanline"])
    for name, pixels in ORDERS.items():
        assert pixels is None or sorted(pixels) == every_pixel, name
        records = scenario.run(survey(name))
        scenario.write_file(os.path.join(folder, "scenario_" + name + ".txt"), records, "workload in " + name + " order")
    for name in ["columns", "morton"]:
        records = scenario.run(survey(name, first_in_sweep=True))
        scenario.write_file(os.path.join(folder, "scenario_first_" + name + ".txt"), records,
                            "workload in " + name + " order, each tile's first layer in sweep order")


if __name__ == "__main__":
    main()
