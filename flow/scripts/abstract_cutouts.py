"""Cut the partition's pins out of its abstract's layer-wide obstructions.

write_abstract_lef -bloat_occupied_layers writes one obstruction on every layer that holds metal,
over the block's own pins too, so that the top's router cannot reach them, and only as wide as
the metal found, which differs between the placed and the routed block. Every obstruction is
widened to the whole block, so that each stage's abstract is the same; on each layer with pins it
is then the block less each signal pin grown by one routing pitch and less each supply pin's own
shapes.

usage: python3 flow/scripts/abstract_cutouts.py LEF
The LEF is rewritten in place; the script fails if it finds no obstruction or no pin.
"""

import re
import sys

import klayout.db as db

PITCH = {"M1": 0.036, "M2": 0.039, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
DBU = 1000

path = sys.argv[1]
text = open(path).read()

# pin shapes by layer: signal pins and supply pins apart
signal = {}
supply = {}
for match in re.finditer(r"\n  PIN (\S+)\n(.*?)\n  END \1\n", text, re.S):
    body = match.group(2)
    kind = supply if re.search(r"USE (POWER|GROUND)", body) else signal
    layer = None
    for line in body.split("\n"):
        layer_match = re.match(r"\s*LAYER (\S+) ;", line)
        if layer_match:
            layer = layer_match.group(1)
        rect_match = re.match(r"\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line)
        if rect_match and layer:
            box = db.Box(*[round(float(value) * DBU) for value in rect_match.groups()])
            kind.setdefault(layer, db.Region()).insert(box)
if not signal:
    sys.exit("abstract_cutouts: no signal pin in " + path)

size_match = re.search(r"\n  SIZE ([\d.]+) BY ([\d.]+) ;", text)
if not size_match:
    sys.exit("abstract_cutouts: no SIZE in " + path)
block = db.Box(0, 0, round(float(size_match.group(1)) * DBU), round(float(size_match.group(2)) * DBU))

obs_match = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
if not obs_match:
    sys.exit("abstract_cutouts: no obstruction in " + path)
lines = []
layer = None
cut_layers = []
done = set()
for line in obs_match.group(1).split("\n"):
    layer_match = re.match(r"\s*LAYER (\S+) ;", line)
    if layer_match:
        layer = layer_match.group(1)
        lines.append(line)
        continue
    rect_match = re.match(r"\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line)
    if rect_match and layer in done:
        continue
    if rect_match and not (layer in signal or layer in supply):
        lines.append("     RECT  %.3f %.3f %.3f %.3f ;" % (0, 0, block.right / DBU, block.top / DBU))
        done.add(layer)
        continue
    if rect_match:
        done.add(layer)
        region = db.Region(block)
        if layer in signal:
            grow = round(PITCH[layer] * DBU)
            region -= signal[layer].sized(grow)
        if layer in supply:
            region -= supply[layer]
        for polygon in region.each_merged():
            for piece in polygon.decompose_trapezoids():
                box = piece.bbox()
                lines.append("     RECT  %.3f %.3f %.3f %.3f ;" % (box.left / DBU, box.bottom / DBU,
                                                                   box.right / DBU, box.top / DBU))
        cut_layers.append(layer)
        continue
    lines.append(line)
if not cut_layers:
    sys.exit("abstract_cutouts: no obstruction on a layer with pins in " + path)
text = text[:obs_match.start(1)] + "\n".join(lines) + text[obs_match.end(1):]
open(path, "w").write(text)
print("abstract_cutouts: pins cut out of the obstructions on " + ", ".join(sorted(set(cut_layers))))
