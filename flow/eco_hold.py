#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_hold.py    Held nets of an ECO turned into special wiring
# ----------------------------------------------------------------------
"""Write a routing copy of a DEF in which every routed net outside the
ECO's list is a special net with its wires as fixed shapes, so that the
router reaches only the listed nets and moves no other wire."""

import argparse
import re
import sys


def layer_widths(tech_lef):
    """Default routing width of each layer, in microns."""
    widths = {}
    layer = None
    for line in open(tech_lef):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["END"] and layer and words[1:2] == [layer]:
            layer = None
        elif layer and words[:1] == ["WIDTH"] and len(words) == 3 and layer not in widths:
            widths[layer] = float(words[1])
    return widths


def via_shapes(tech_lef):
    """Metal rectangles of each technology via, in microns about its
    origin, the layer under the cut first."""
    shapes = {}
    name = None
    layer = None
    for line in open(tech_lef):
        words = line.split()
        if len(words) >= 2 and words[0].upper() == "VIA":
            name = words[1]
            shapes[name] = []
        elif name and words[:1] == ["END"] and words[1:2] == [name]:
            name = None
        elif name and words[:1] == ["LAYER"]:
            layer = words[1]
        elif name and words[:1] == ["RECT"] and layer and layer.startswith("Metal"):
            shapes[name].append((layer, *(float(v) for v in words[1:5])))
    return shapes


def def_units(lines):
    """Database units per micron of a DEF."""
    for line in lines:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            return int(match.group(1))
    raise SystemExit("eco_hold: the DEF gives no units")


def section(lines, name):
    """Line numbers of a DEF section's head and of its END line."""
    start = next(i for i, line in enumerate(lines) if line.startswith(name + " "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END " + name))
    return start, end


# A fill line: its head, then the two corners, then the rest of the line
FILL_LINE = re.compile(r"(\s*- LAYER (\S+) (?:\+ \S+ \S+ )?RECT )\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)(.*)$")


def split_entries(lines):
    """Net entries of a NETS section: each starts with '-' and ends with ';'."""
    entries = []
    current = []
    for line in lines:
        if not current and not line.lstrip().startswith("- "):
            raise SystemExit(f"eco_hold: net entry expected, got: {line.strip()[:80]}")
        current.append(line)
        if line.rstrip().endswith(";"):
            entries.append(current)
            current = []
    if current:
        raise SystemExit("eco_hold: the last net entry has no end")
    return entries


def wire_rects(text, width_of):
    """Rectangles (layer, x0, y0, x1, y1) and vias (name, x, y) of one net's
    regular wiring, with the default half-width extension at segment ends."""
    rects = []
    vias = []
    for statement in re.split(r"\bNEW\b", text):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        if layer not in width_of:
            raise SystemExit(f"eco_hold: unknown routing layer {layer}")
        width = width_of[layer]
        half = width // 2
        last = None
        after_point = False
        i = 1
        while i < len(tokens):
            token = tokens[i]
            if token == "TAPER":
                i += 1
            elif token == "TAPERRULE":
                i += 2
            elif token == "(":
                values = []
                i += 1
                while tokens[i] != ")":
                    values.append(tokens[i])
                    i += 1
                i += 1
                if len(values) != 2:
                    raise SystemExit(f"eco_hold: point with an extension or mask is not handled: {values}")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if after_point and last is not None:
                    x0, x1 = sorted((last[0], x))
                    y0, y1 = sorted((last[1], y))
                    if x0 != x1 and y0 != y1:
                        raise SystemExit("eco_hold: diagonal wire")
                    rects.append((layer, x0 - half, y0 - half, x1 + half, y1 + half))
                last = (x, y)
                after_point = True
            elif token == "RECT":
                if tokens[i + 1] != "(" or tokens[i + 6] != ")":
                    raise SystemExit("eco_hold: RECT not understood")
                dx0, dy0, dx1, dy1 = (int(v) for v in tokens[i + 2:i + 6])
                rects.append((layer, last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1))
                after_point = False
                i += 7
            elif token in ("MASK", "VIRTUAL", "STYLE"):
                raise SystemExit(f"eco_hold: {token} in regular wiring is not handled")
            else:
                vias.append((token, last[0], last[1]))
                after_point = False
                i += 1
    return rects, vias


def special_entry(header, rects, vias, via_bottom):
    """A SPECIALNETS entry holding the shapes as flush-ended paths."""
    header = re.sub(r"\+ NONDEFAULTRULE \S+", "", header).rstrip()
    parts = []
    # A special wire's width must be even, so an odd side is drawn as
    # two overlapping wires one unit narrower.
    for layer, x0, y0, x1, y1 in rects:
        if x1 - x0 >= y1 - y0:
            width = y1 - y0
            for y in sorted({y0 + width // 2, y1 - width // 2}):
                parts.append(f"{layer} {width // 2 * 2} ( {x0} {y} ) ( {x1} {y} )")
        else:
            width = x1 - x0
            for x in sorted({x0 + width // 2, x1 - width // 2}):
                parts.append(f"{layer} {width // 2 * 2} ( {x} {y0} ) ( {x} {y1} )")
    for name, x, y in vias:
        parts.append(f"{via_bottom[name]} 0 ( {x} {y} ) {name}")
    if not parts:
        return header + " ;\n"
    body = "\n      NEW ".join(parts)
    return f"{header}\n      + ROUTED {body} ;\n"


FILL_GROWTH = 0.22


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_in")
    parser.add_argument("nets", help="the ECO's nets, one a line, which stay regular")
    parser.add_argument("tech_lef")
    parser.add_argument("def_out")
    args = parser.parse_args()

    lines = open(args.def_in).readlines()
    routed = {name.strip() for name in open(args.nets) if name.strip()}
    dbu = def_units(lines)
    width_of = {layer: round(width * dbu) for layer, width in layer_widths(args.tech_lef).items()}

    # Vias by name, with the layer under the cut
    via_bottom = {}
    start, end = section(lines, "VIAS")
    for line in lines[start + 1:end]:
        match = re.match(r"\s*- (\S+) .*\+ LAYERS (\S+) ", line)
        if match:
            via_bottom[match.group(1)] = match.group(2)
    for name, shapes in via_shapes(args.tech_lef).items():
        if shapes:
            via_bottom.setdefault(name, shapes[0][0])

    nets_start, nets_end = section(lines, "NETS")
    special_start, special_end = section(lines, "SPECIALNETS")

    kept = []
    held = []
    found = set()
    for entry in split_entries(lines[nets_start + 1:nets_end]):
        text = "".join(entry)
        name = text.split()[1]
        if name in routed:
            found.add(name)
            kept.append(text)
            continue
        if "+ ROUTED" not in text:
            kept.append(text)
            continue
        header, wiring = text.split("+ ROUTED", 1)
        wiring = wiring.rstrip().rstrip(";")
        rects, vias = wire_rects(wiring, width_of)
        held.append(special_entry(header, rects, vias, via_bottom))

    missing = routed - found
    if missing:
        raise SystemExit(f"eco_hold: {len(missing)} listed nets are not in the DEF: {sorted(missing)[:5]}")

    # The fill rules keep fill 0.42 um from drawn metal, twice the
    # spacing that the router keeps to a fill shape, so the router sees
    # each fill shape grown by the difference.
    grow = round(FILL_GROWTH * dbu)
    fill_start, fill_end = section(lines, "FILLS")
    for i in range(fill_start + 1, fill_end):
        match = FILL_LINE.match(lines[i].rstrip("\n"))
        if not match:
            raise SystemExit(f"eco_hold: fill line not understood: {lines[i].strip()}")
        x0, y0, x1, y1 = (int(v) for v in match.groups()[2:6])
        lines[i] = f"{match.group(1)}( {x0 - grow} {y0 - grow} ) ( {x1 + grow} {y1 + grow} ){match.group(7)}\n"

    special_count = int(lines[special_start].split()[1])
    with open(args.def_out, "w") as out:
        out.writelines(lines[:special_start])
        out.write(f"SPECIALNETS {special_count + len(held)} ;\n")
        out.writelines(lines[special_start + 1:special_end])
        out.writelines(held)
        out.writelines(lines[special_end:nets_start])
        out.write(f"NETS {len(kept)} ;\n")
        out.writelines(kept)
        out.writelines(lines[nets_end:])
    print(f"eco_hold: {len(held)} nets held as special wiring, {len(kept)} left regular "
          f"({len(found)} of them the ECO's)")


if __name__ == "__main__":
    sys.exit(main())
