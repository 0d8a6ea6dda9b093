#!/usr/bin/env python3
"""Fluting-DFE pin plan"""

# Each group lists its pins in order along its edge: south to north on the
# west and east edges, west to east on the north and south edges. A pin
# stands on every twelfth track of its layer (0.768 um on M6, 0.576 um on M5),
# so that the top level can reach each one on its own track with room for a
# via beside it.

import argparse

LAYERS = {
    # layer: (track origin, track pitch, pin width, pin depth) in um
    "M5": (0.012, 0.048, 0.024, 0.084),
    "M6": (0.016, 0.064, 0.032, 0.072),
}
EDGE_LAYERS = {"west": "M6", "east": "M6", "north": "M5", "south": "M5"}
SPACING = 12


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


# Converter, in the order of the packer's beat word {q1, i1, q0, i0}, level
# with the middle bank 0 macro so that the bus crosses the column on M6 to the
# packer in the bank channel
CONVERTER = ["adc_valid"] + bus("adc_i0", 12) + bus("adc_q0", 12) + bus("adc_i1", 12) + bus("adc_q1", 12)

# Output samples beside the output stage, and the switch handshake north of them
OUTPUT = ["out_valid", "out_block"] + bus("out_link", 2) + bus("out_i0", 16) + bus("out_q0", 16) \
    + bus("out_i1", 16) + bus("out_q1", 16)
SWITCH = ["sw_req", "sw_wide"] + bus("sw_link", 2) + ["sw_ack"]

# Scan and register port over the parameter memory and the register bridge
SCAN = ["scan_en"] + bus("scan_in", 9) + bus("scan_out", 9)
REGISTER = ["reg_clk", "reg_rst_n", "reg_req", "reg_we", "reg_ack"] + bus("reg_addr", 16) \
    + bus("reg_wdata", 32) + bus("reg_rdata", 32)

# Core clock under the tree's root, and its reset beside it
CORE = ["clk", "rst_n"]

# edge, first track, pins
GROUPS = [
    ("west", 977, CONVERTER),
    ("east", 812, OUTPUT),
    ("east", 1676, SWITCH),
    ("north", 3209, SCAN),
    ("north", 3449, REGISTER),
    ("south", 2444, CORE),
]


def plan(die):
    """Each pin's name, edge, layer and rectangle (x0, y0, x1, y1) in um on a die of (width, height) um."""
    pins = []
    for edge, first, names in GROUPS:
        layer = EDGE_LAYERS[edge]
        origin, pitch, width, depth = LAYERS[layer]
        for index, name in enumerate(names):
            centre = round(origin + pitch * (first + SPACING * index), 3)
            across = (round(centre - width / 2, 3), round(centre + width / 2, 3))
            if edge == "west":
                box = (0.0, across[0], depth, across[1])
            elif edge == "east":
                box = (round(die[0] - depth, 3), across[0], die[0], across[1])
            elif edge == "south":
                box = (across[0], 0.0, across[1], depth)
            else:
                box = (across[0], round(die[1] - depth, 3), across[1], die[1])
            pins.append((name, edge, layer, box))
    return pins


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description="Print the pin plan.")
    parser.add_argument("--die", required=True, nargs=2, type=float, help="die width and height in um")
    args = parser.parse_args()

    pins = plan(args.die)
    names = [name for name, _, _, _ in pins]
    if len(set(names)) != len(names):
        raise SystemExit("pin_plan: a pin is listed twice")
    for name, edge, layer, box in pins:
        print(f"{name:16} {edge:6} {layer} {' '.join(number(value) for value in box)}")


if __name__ == "__main__":
    main()
