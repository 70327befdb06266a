#!/usr/bin/env python3
"""Placement picture of a level from a cell dump (flow/scripts/dump_cells.tcl), drawn by KLayout."""
import argparse
import fnmatch

import klayout.db as db
import klayout.lay as lay

GROUPS = (
    ("ingress", "#22d3ee", ("u_ingress.*",)),
    ("pass bus", "#facc15", ("u_pass_bus.*",)),
    ("release and drain", "#ef4444", ("u_release_fifo.*", "u_drain_merge.*", "u_drain_arbiter.*")),
    ("register port and core", "#22c55e", ("u_cfg_port.*", "u_cfg_core.*", "u_reset.*")),
    ("spares", "#a855f7", ("spare_*",)),
)
OTHER = "#9ca3af"
BLOCK = "#404040"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--mark", action="append", default=[], help="cell name pattern drawn in white")
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    names = ["die", "block", "other"] + [group[0] for group in GROUPS] + ["marked"]
    layers = {name: layout.layer(index, 0) for index, name in enumerate(names)}
    counts = {name: 0 for name in layers}
    with open(args.dump) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            box = db.DBox(*(float(value) for value in fields[1:5]))
            if fields[0] == "die":
                layer = "die"
            elif fields[0] == "block":
                layer = "block"
            elif any(fnmatch.fnmatchcase(fields[5], pattern) for pattern in args.mark):
                layer = "marked"
                box = box.enlarged(2.0, 2.0)
            else:
                layer = next((name for name, _, patterns in GROUPS
                              if any(fnmatch.fnmatchcase(fields[5], p) for p in patterns)), "other")
            top.shapes(layers[layer]).insert(box)
            counts[layer] += 1
    if counts["die"] != 1:
        raise SystemExit(f"FAIL: {args.dump} has no die line")

    view = lay.LayoutView()
    view.set_config("background-color", "#111111")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    colours = {"die": "#111111", "block": BLOCK, "other": OTHER, "marked": "#ffffff"}
    colours.update({name: colour for name, colour, _ in GROUPS})
    for name, index in layers.items():
        props = lay.LayerPropertiesNode()
        props.source = f"{index}/0"
        props.fill_color = int(colours[name][1:], 16)
        props.frame_color = 0x666666 if name == "die" else int(colours[name][1:], 16)
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    die = top.dbbox()
    view.save_image(args.png, args.width, int(args.width * die.height() / die.width()))
    print(" ".join(f"{name}={count}" for name, count in counts.items()))


if __name__ == "__main__":
    main()
