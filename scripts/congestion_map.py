# usage: python3 scripts/congestion_map.py CELLS.txt CONGESTION.rpt OUT.png
# Global routing cells with overflow are drawn over the placement: yellow for one track short,
# orange for two or three, red for more. Macros are grey and other cells light grey.
import re
import sys

from cell_picture import CellPicture

microns = 1000

picture = CellPicture(sys.argv[1])
picture.draw(lambda name, master: (215, 215, 215))

report = open(sys.argv[2]).read()
pattern = re.compile(r"overflow:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
boxes = pattern.findall(report)
if len(boxes) != report.count("violation type"):
    sys.exit(f"congestion_map: {len(boxes)} boxes read for {report.count('violation type')} violations")
for overflow, left, bottom, right, top in boxes:
    overflow = int(overflow)
    colour = (230, 200, 0) if overflow == 1 else (240, 130, 0) if overflow <= 3 else (210, 0, 0)
    picture.fill(*(float(value) * microns for value in (left, bottom, right, top)), colour)
print(f"congestion_map: {len(boxes)} cells with overflow drawn")
picture.write(sys.argv[3])
