#!/usr/bin/env python3
"""Cut a block LEF's whole-die TopMetal2 obstruction back from its TopMetal2 supply pins."""

import re
import sys

LAYER = "TopMetal2"
SPACE = 2.0
WIDTH = 2.0


def main():
    path = sys.argv[1]
    text = open(path).read()

    # Supply pins on the layer, each PIN with USE POWER or GROUND
    pins = []
    for block in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
        name, body = block
        if not re.search(r"USE (POWER|GROUND)", body):
            continue
        layer = None
        for line in body.splitlines():
            match = re.match(r"\s*LAYER (\S+) ;", line)
            if match:
                layer = match.group(1)
            match = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if match and layer == LAYER:
                pins.append(tuple(float(value) for value in match.groups()))
    if not pins:
        sys.exit(f"{path}: no supply pins on {LAYER}")

    # The one obstruction on the layer must be the whole die
    obstruction = re.search(rf"^    LAYER {LAYER} ;\n     RECT\s+(\S+) (\S+) (\S+) (\S+) ;\n(?!\s+RECT)", text, re.M)
    size = re.search(r"^  SIZE (\S+) BY (\S+) ;", text, re.M)
    if not obstruction or not size:
        sys.exit(f"{path}: no single {LAYER} obstruction to cut back, or no SIZE")
    x0, y0, x1, y1 = (float(value) for value in obstruction.groups())
    if (x0, y0, x1, y1) != (0.0, 0.0, float(size.group(1)), float(size.group(2))):
        sys.exit(f"{path}: the {LAYER} obstruction is not the whole die")

    # Every pin touches the south or north edge. The bands along those edges keep
    # the obstruction between the pin groups, held the layer's minimum space of 2 um
    # from each pin so that a strap as wide as a pin can land on it. A gap too narrow
    # for a minimum wire and its space on both sides, such as the 5 um inside a group,
    # stays open, and the rest of the die keeps all of the obstruction.
    south = sorted(pin for pin in pins if pin[1] == y0)
    north = sorted(pin for pin in pins if pin[3] == y1)
    if len(south) + len(north) != len(pins):
        sys.exit(f"{path}: a {LAYER} supply pin reaches neither the south nor the north edge")
    band_low = max(pin[3] for pin in south) if south else y0
    band_high = min(pin[1] for pin in north) if north else y1
    rects = [(x0, band_low, x1, band_high)]
    for row, low, high in ((south, y0, band_low), (north, band_high, y1)):
        start = x0
        for pin in row:
            if pin[1] != low or pin[3] != high:
                sys.exit(f"{path}: {LAYER} pins along one edge differ in height")
            if pin[0] - SPACE - start >= WIDTH:
                rects.append((start, low, pin[0] - SPACE, high))
            start = max(start, pin[2] + SPACE)
        if start < x1:
            rects.append((start, low, x1, high))

    lines = "".join(f"     RECT  {a:g} {b:g} {c:g} {d:g} ;\n" for a, b, c, d in rects)
    text = text[:obstruction.start()] + f"    LAYER {LAYER} ;\n" + lines + text[obstruction.end():]
    open(path, "w").write(text)
    print(f"LEF-TAPS {path}: {LAYER} obstruction cut back from {len(pins)} pins into {len(rects)} rectangles")


if __name__ == "__main__":
    main()
