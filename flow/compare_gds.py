# ----------------------------------------------------------------------
# compare_gds.py    Mask changes between two GDS files of the chip
# ----------------------------------------------------------------------
# klayout -b -r flow/compare_gds.py -rd base=OLD.gds -rd eco=NEW.gds -rd held=LAYERS [-rd threads=N]

import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def fail(message):
    print(f"GDS compare: FAIL ({message})", flush=True)
    sys.exit(1)


start = time.time()

# ======================================================================
# Arguments
# ======================================================================

base_path = globals().get("base")
eco_path = globals().get("eco")
held_text = globals().get("held")
if not base_path or not eco_path or held_text is None:
    fail("usage: klayout -b -r compare_gds.py -rd base=OLD.gds -rd eco=NEW.gds "
         "-rd held=LAYER,... [-rd threads=N]")
for path in (base_path, eco_path):
    if not os.path.isfile(path):
        fail(f"{path} not found")

thread_text = str(globals().get("threads", "4"))
if not thread_text.isdigit() or int(thread_text) < 1:
    fail(f"threads={thread_text} is not a positive count")
thread_count = int(thread_text)

# ======================================================================
# Layer names of the kit
# ======================================================================

# The kit's layer properties name every layer/datatype pair (Metal2.filler
# for 10/22). The part before the dot is the mask.
if not os.environ.get("PDK_ROOT"):
    fail("PDK_ROOT is not set")
properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech",
                          "sg13g2.lyp")
if not os.path.isfile(properties):
    fail(f"no layer properties of the kit at {properties}")

layer_names = {}
mask_of_number = {}
for entry in ElementTree.parse(properties).getroot().iter("properties"):
    name = entry.findtext("name")
    match = re.fullmatch(r"(\d+)/(\d+)", (entry.findtext("source") or "").strip())
    if not name or not match:
        continue
    number, datatype = int(match.group(1)), int(match.group(2))
    layer_names[(number, datatype)] = name
    mask_of_number[number] = name.split(".")[0]
masks = set(mask_of_number.values())

# Only these may change in a metal-only ECO
metal_masks = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
               "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"}

# Front-end masks
base_masks = {"Activ", "GatPoly", "Cont", "pSD", "nSD", "NWell", "PWell", "nBuLay",
              "nBuLayCut", "isoNWell", "ThickGateOx", "SalBlock", "PolyRes", "EXTBlock",
              "NLDB", "PLDB", "NLDD", "PLDD", "NExt", "PExt", "NExtHV", "PExtHV"}

# Masks the caller holds
held_masks = set()
unknown = []
for word in re.split(r"[,\s]+", held_text.strip()):
    if not word:
        continue
    found = [mask for mask in masks if mask.lower() == word.lower()]
    if found:
        held_masks.add(found[0])
    else:
        unknown.append(word)
if unknown:
    fail(f"unknown layer in held: {' '.join(unknown)}")


def layer_class(mask):
    if mask in held_masks:
        return "held"
    if mask in metal_masks:
        return "metal"
    if mask in base_masks:
        return "base"
    return "other"


# ======================================================================
# Both layouts
# ======================================================================

layouts = []
for path in (base_path, eco_path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} cannot be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    layouts.append(layout)
    print(f"GDS compare: {path}, top cell {tops[0].name}, {len(layout.layer_indexes())} layers",
          flush=True)

base_layout, eco_layout = layouts
base_top, eco_top = base_layout.top_cells()[0], eco_layout.top_cells()[0]
if base_top.name != eco_top.name:
    fail(f"top cells differ: {base_top.name} and {eco_top.name}")
if abs(base_layout.dbu - eco_layout.dbu) > 1e-12:
    fail(f"database units differ: {base_layout.dbu} and {eco_layout.dbu} um")
print(f"GDS compare: held layers {' '.join(sorted(held_masks)) or 'none'}")

pairs = set()
for layout in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        pairs.add((info.layer, info.datatype))

# ======================================================================
# Flat XOR by tiles
# ======================================================================

# Texts carry no mask and do not take part in the XOR. A layer that holds
# only texts in both files is listed without figures.
def holds_polygons(layout, top, pair):
    index = layout.find_layer(*pair)
    if index is None:
        return False
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.SAll & ~db.Shapes.STexts
    return not shapes.at_end()


compared = sorted(pair for pair in pairs
                  if holds_polygons(base_layout, base_top, pair)
                  or holds_polygons(eco_layout, eco_top, pair))

processor = db.TilingProcessor()
processor.threads = thread_count
processor.tile_size(200.0, 200.0)
processor.dbu = base_layout.dbu
differences = {}
for number, pair in enumerate(compared):
    info = db.LayerInfo(*pair)
    processor.input(f"a{number}", base_top.begin_shapes_rec(base_layout.layer(info)))
    processor.input(f"b{number}", eco_top.begin_shapes_rec(eco_layout.layer(info)))
    differences[pair] = db.Region()
    processor.output(f"x{number}", differences[pair])
    processor.queue(f"_output(x{number}, a{number} ^ b{number}, true)")
try:
    processor.execute("GDS compare")
except RuntimeError as error:
    fail(f"XOR did not run: {error}")

# ======================================================================
# Report
# ======================================================================

print(f"{'Layer':<22}{'GDS':>8}  {'Class':<6}{'Area um2':>14}{'Shapes':>10}")
changed = {}
for pair in sorted(pairs):
    label = f"{pair[0]}/{pair[1]}"
    mask = mask_of_number.get(pair[0], label)
    name = layer_names.get(pair, f"{mask}.{pair[1]}")
    if pair[0] not in mask_of_number:
        name = "not in the kit"
    kind = layer_class(mask)
    if pair not in differences:
        print(f"{name:<22}{label:>8}  {kind:<6}  texts only, not compared")
        continue
    difference = differences[pair].merged()
    area = difference.area() * base_layout.dbu ** 2
    count = difference.count()
    print(f"{name:<22}{label:>8}  {kind:<6}{area:>14.4f}{count:>10}")
    if count:
        changed.setdefault(kind, set()).add(mask)

all_changed = set().union(*changed.values()) if changed else set()
print(f"Changed masks: {' '.join(sorted(all_changed)) or 'none'}")
print(f"GDS compare: {len(compared)} of {len(pairs)} layers compared with {thread_count} threads "
      f"in {time.time() - start:.0f} s")

titles = {"base": "base layers", "held": "held layers", "other": "layers outside the metal stack"}
reasons = [f"{titles[kind]} changed: {' '.join(sorted(changed[kind]))}"
           for kind in titles if kind in changed]
if reasons:
    fail("; ".join(reasons))
print("GDS compare: PASS")
