#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_splice.py    ECO wiring spliced into the patched DEF
# ----------------------------------------------------------------------
"""Copy the routed wiring of the ECO's nets into the patched DEF, whose
other nets keep their released wiring, and take out any metal fill that
the new wires come too near."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_hold import FILL_LINE, def_units, layer_widths, section, split_entries, via_shapes, wire_rects  # noqa: E402

# The fill rules keep fill 0.42 um from drawn metal. The router was
# given the fill grown to that distance, so no fill should be nearer; a
# fill shape that is nearer all the same is taken out.
FILL_CLEARANCE = 0.42


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched_def")
    parser.add_argument("routed_def")
    parser.add_argument("nets")
    parser.add_argument("tech_lef")
    parser.add_argument("def_out")
    args = parser.parse_args()

    eco_nets = {name.strip() for name in open(args.nets) if name.strip()}
    patched = open(args.patched_def).readlines()
    routed = open(args.routed_def).readlines()
    dbu = def_units(patched)
    width_of = {layer: round(width * dbu) for layer, width in layer_widths(args.tech_lef).items()}
    via_metal = via_shapes(args.tech_lef)

    # Routed entries of the ECO's nets
    start, end = section(routed, "NETS")
    wiring = {}
    for entry in split_entries(routed[start + 1:end]):
        text = "".join(entry)
        name = text.split()[1]
        if name in eco_nets:
            wiring[name] = text
    missing = eco_nets - set(wiring)
    if missing:
        raise SystemExit(f"eco_splice: {len(missing)} nets missing from the routed DEF: {sorted(missing)[:5]}")

    # Patched DEF with the routed entries in place, and the wiring that it
    # already has for them, which the fill respects
    start, end = section(patched, "NETS")
    out_nets = []
    replaced = 0
    kept_shapes = set()
    for entry in split_entries(patched[start + 1:end]):
        text = "".join(entry)
        name = text.split()[1]
        if name in wiring:
            if "+ ROUTED" in text:
                rects, vias = wire_rects(text.split("+ ROUTED", 1)[1].rstrip().rstrip(";"), width_of)
                kept_shapes.update(rects)
                kept_shapes.update(vias)
            text = wiring[name]
            replaced += 1
        out_nets.append(text)

    # New shapes, for the fill
    shapes = []
    for text in wiring.values():
        if "+ ROUTED" not in text:
            continue
        rects, vias = wire_rects(text.split("+ ROUTED", 1)[1].rstrip().rstrip(";"), width_of)
        shapes.extend(rect for rect in rects if rect not in kept_shapes)
        vias = [via for via in vias if via not in kept_shapes]
        for name, x, y in vias:
            if not via_metal.get(name):
                raise SystemExit(f"eco_splice: via {name} not in the technology LEF")
            for layer, x0, y0, x1, y1 in via_metal[name]:
                shapes.append((layer, x + round(x0 * dbu), y + round(y0 * dbu), x + round(x1 * dbu), y + round(y1 * dbu)))
    top_layer = max(int(layer[5:]) for layer, *_ in shapes if layer.startswith("Metal"))

    # Fill near the new shapes goes
    clearance = round(FILL_CLEARANCE * dbu)
    by_layer = {}
    for layer, x0, y0, x1, y1 in shapes:
        by_layer.setdefault(layer, []).append((x0 - clearance, y0 - clearance, x1 + clearance, y1 + clearance))
    fill_start, fill_end = section(patched, "FILLS")
    kept_fill = []
    removed = 0
    for line in patched[fill_start + 1:fill_end]:
        match = FILL_LINE.match(line.rstrip("\n"))
        if not match:
            raise SystemExit(f"eco_splice: fill line not understood: {line.strip()}")
        layer = match.group(2)
        x0, y0, x1, y1 = (int(v) for v in match.groups()[2:6])
        if any(x0 < bx1 and x1 > bx0 and y0 < by1 and y1 > by0 for bx0, by0, bx1, by1 in by_layer.get(layer, [])):
            removed += 1
            continue
        kept_fill.append(line)

    with open(args.def_out, "w") as out:
        out.writelines(patched[:fill_start])
        out.write(f"FILLS {len(kept_fill)} ;\n")
        out.writelines(kept_fill)
        out.writelines(patched[fill_end:start])
        out.write(f"NETS {len(out_nets)} ;\n")
        out.writelines(out_nets)
        out.writelines(patched[end:])

    layers = sorted({layer for layer, *_ in shapes})
    print(f"eco_splice: {replaced} nets spliced, {len(shapes)} new shapes on {' '.join(layers)}, "
          f"{removed} fill shapes taken out")
    print(f"eco_splice: highest signal layer of the ECO's wiring is Metal{top_layer}")


if __name__ == "__main__":
    sys.exit(main())
