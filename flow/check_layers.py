#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_layers.py    Signal and clock wiring up to Metal5 only
# ----------------------------------------------------------------------
# check_layers.py DEF TECH_LEF [TOP_LAYER]

import re
import sys


def fail(message):
    print(f"Layers: FAIL {message}")
    sys.exit(1)


if len(sys.argv) not in (3, 4):
    fail("usage: check_layers.py DEF TECH_LEF [TOP_LAYER]")
def_file, lef_file = sys.argv[1:3]
top_layer = sys.argv[3] if len(sys.argv) == 4 else "Metal5"

# ======================================================================
# Layers and vias of the technology
# ======================================================================

layers = []
vias = {}
try:
    with open(lef_file) as text:
        lef = text.read().splitlines()
except OSError as error:
    fail(f"{lef_file}: {error.strerror}")

current_layer = None
current_via = None
for line in lef:
    words = line.split()
    if not words:
        continue
    keyword = words[0].upper()
    if keyword == "LAYER" and current_via is None and len(words) == 2:
        current_layer = words[1]
    elif keyword == "TYPE" and current_layer is not None:
        if words[1].upper() in ("ROUTING", "CUT"):
            layers.append(current_layer)
        current_layer = None
    elif keyword == "VIA" and len(words) >= 2:
        current_via = words[1]
        vias[current_via] = set()
    elif keyword == "LAYER" and current_via is not None:
        vias[current_via].add(words[1].rstrip(";"))
    elif keyword == "END" and current_via is not None and len(words) == 2 and words[1] == current_via:
        current_via = None

if top_layer not in layers:
    fail(f"{top_layer} is not a routing layer of {lef_file}")
allowed = set(layers[:layers.index(top_layer) + 1])

# ======================================================================
# Wiring of every net that is not a supply
# ======================================================================

try:
    with open(def_file) as text:
        design = text.read()
except OSError as error:
    fail(f"{def_file}: {error.strerror}")

for match in re.finditer(r"^\s*- (\S+) .*?\+ LAYERS (\S+) \S+ (\S+)", design, re.M):
    vias[match.group(1)] = {match.group(2), match.group(3)}
for match in re.finditer(r"^\s*- (\S+)((?:\s+\+ RECT \S+ .*?)+);", design, re.M | re.S):
    vias.setdefault(match.group(1), set()).update(re.findall(r"\+ RECT (\S+)", match.group(2)))

keywords = {"ROUTED", "FIXED", "COVER", "NEW", "SHAPE", "MASK", "RECT", "VIRTUAL", "STYLE", "TAPER",
            "TAPERRULE", "NOSHIELD", "STRIPE", "FOLLOWPIN", "RING", "BLOCKWIRE", "COREWIRE", "FILLWIRE",
            "IOWIRE", "PADRING", "BLOCKRING", "DRCFILL", "FILLWIREOPC"}


def routing_words(statement):
    # Words outside parentheses, with their numbers and keywords removed
    words = re.sub(r"\([^)]*\)", " ", statement).split()
    return [word for word in words if word not in keywords and word != "*" and not re.fullmatch(r"-?\d+", word)]


checked = 0
wires = 0
bad = {}
for section in ("SPECIALNETS", "NETS"):
    found = re.search(rf"^{section} \d+ ;(.*?)^END {section}", design, re.M | re.S)
    if not found:
        fail(f"no {section} section in {def_file}")
    for net in re.split(r"^\s*- ", found.group(1), flags=re.M)[1:]:
        name = net.split()[0]
        use = re.search(r"\+ USE (\S+)", net)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        checked += 1
        for routing in re.finditer(r"\+ (?:ROUTED|FIXED|COVER) (.*?)(?=\+ (?:USE|SOURCE|WEIGHT|PROPERTY)\b|;)", net, re.S):
            for statement in re.split(r"\bNEW\b", routing.group(1)):
                words = routing_words(statement)
                if not words:
                    continue
                wires += 1
                used = set()
                for word in words:
                    if word in layers:
                        used.add(word)
                    elif word in vias:
                        used |= vias[word]
                    else:
                        fail(f"net {name}: '{word}' is neither a layer nor a via")
                for layer in used - allowed:
                    bad.setdefault(name, set()).add(layer)

print(f"Layers: {checked} signal and clock nets, {wires} wire and via statements read, top layer {top_layer}")
for name, used in sorted(bad.items())[:20]:
    print(f"Layers: net {name} uses {', '.join(sorted(used))}")
if bad:
    fail(f"{len(bad)} nets are wired above {top_layer}")
if wires == 0:
    fail("no routed wire found")
print(f"Layers: PASS, no signal or clock wire above {top_layer}")
