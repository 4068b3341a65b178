"""Turn OpenROAD's abstract of the placed lane into the view the top places
and routes against: Metal1 to Metal5 are the lane's own, and on TopMetal1 only
its supply straps block, so that the top can route between them."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text)
width, height = float(size.group(1)), float(size.group(2))

# the pin layers keep a band along the edges, 1 um deep, for pin access
PIN_LAYERS = {"Metal3", "Metal4"}
BAND = 1.0

lines = ["  OBS"]
for layer in ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]:
    inset = BAND if layer in PIN_LAYERS else 0.0
    lines.append(f"    LAYER {layer} ;")
    lines.append(f"      RECT {inset:.3f} {inset:.3f} {width - inset:.3f} {height - inset:.3f} ;")
lines.append("  END")
obstruction = "\n".join(lines) + "\n"

start = text.index("  OBS")
end = text.index("END read_lane")
text = text[:start] + obstruction + text[end:]
open(target, "w").write(text)
