#!/usr/bin/env python3
import re
import sys

OPEN_ABOVE = {"M6", "M7", "M8", "M9", "Pad"}     # the top's own routing and the supply grid stay blocked


def obstructions(path):
    layer = None
    inside = False
    found = 0
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "OBS":
            inside = True
            found += 1
            continue
        if not inside:
            continue
        if words[0] == "END":
            inside = False
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and len(words) == 6 and words[5] == ";":
            yield (layer, *map(float, words[1:5]))
        else:
            sys.exit(f"keepout: {path}:{number}: unread OBS line: {line.strip()}")
    if found != 1:
        sys.exit(f"keepout: {path} has {found} OBS sections, not one")


full, shapes, keep_x, keep_y, out = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4]), sys.argv[5]

# NOTHING IN THE KEEP-OUT
inside = [rect for rect in obstructions(shapes)
          if rect[0] not in OPEN_ABOVE and rect[3] > keep_x and rect[4] > keep_y]
if inside:
    layer, x1, y1, x2, y2 = inside[0]
    sys.exit(f"keepout: {len(inside)} shapes of the top lie in the keep-out, the first on {layer} at {x1} {y1} {x2} {y2}")

# OPEN IT
text = open(full).read()
rects = list(obstructions(full))
if not rects:
    sys.exit(f"keepout: {full} has no obstruction")
opened = 0
lines = []
layer = None
for line in text.splitlines():
    words = line.split()
    if words[:1] == ["LAYER"]:
        layer = words[1]
    if words[:1] == ["RECT"] and layer not in OPEN_ABOVE:
        x1, y1, x2, y2 = map(float, words[1:5])
        if x2 <= keep_x or y2 <= keep_y:
            lines.append(line)
            continue
        if x1 >= keep_x and y1 >= keep_y:
            sys.exit(f"keepout: an obstruction on {layer} lies wholly in the keep-out")
        indent = line[:len(line) - len(line.lstrip())]
        pieces = [(x1, y1, x2, min(y2, keep_y))]
        if y2 > keep_y:
            pieces.append((x1, keep_y, min(x2, keep_x), y2))
        lines.extend(f"{indent}RECT  {a:g} {b:g} {c:g} {d:g} ;" for a, b, c, d in pieces if c > a and d > b)
        opened += 1
        continue
    lines.append(line)
if opened == 0:
    sys.exit("keepout: no obstruction reached the keep-out, so nothing was opened")
open(out, "w").write("\n".join(lines) + "\n")
print(f"keepout: opened {opened} obstructions at {keep_x:g} {keep_y:g}, no shape of the top inside")
