# usage: python3 scripts/route_violation_map.py CELLS.txt ROUTE_DRC.rpt OUT.png
# Detailed routing's violations are drawn over the placement: red on M1 and M2, orange on M3,
# blue on M4 and green above, vias with the metal below them. Macros are grey and other cells
# light grey.
import re
import sys

from cell_picture import CellPicture

microns = 1000
colours = {"1": (210, 0, 0), "2": (210, 0, 0), "3": (240, 130, 0), "4": (0, 90, 220)}

picture = CellPicture(sys.argv[1])
picture.draw(lambda name, master: (215, 215, 215))

report = open(sys.argv[2]).read()
number = r"\s*([-\d.]+)\s*"
pattern = re.compile(rf"bbox = \({number},{number}\) - \({number},{number}\) on Layer (\S+)")
boxes = pattern.findall(report)
if len(boxes) != report.count("violation type"):
    sys.exit(f"route_violation_map: {len(boxes)} boxes read for {report.count('violation type')} violations")
layers = {}
for left, bottom, right, top, layer in boxes:
    level = re.sub(r"\D", "", layer) or "0"
    layers[layer] = layers.get(layer, 0) + 1
    colour = colours.get(level, (0, 150, 60))
    picture.fill(*(float(value) * microns for value in (left, bottom, right, top)), colour)
print(f"route_violation_map: {len(boxes)} violations drawn, " +
      ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))
picture.write(sys.argv[3])
