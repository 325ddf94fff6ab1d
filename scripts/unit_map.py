# usage: python3 scripts/unit_map.py CELLS.txt OUT.png
# Registers keep their unit's name through synthesis, so each is drawn in its unit's colour.
# Other cells are grey, buffers and inverters light blue, macros filled.
import sys

from cell_picture import CellPicture

units = [
    ("u_xfer.u_pool", (200, 30, 30)),
    ("u_xfer", (240, 140, 40)),
    ("g_dir_bank", (40, 90, 200)),
    ("u_staging", (30, 160, 60)),
    ("u_transfer", (150, 60, 180)),
    ("u_dram", (0, 170, 170)),
    ("u_link", (200, 60, 150)),
    ("u_host_port", (120, 120, 0)),
    ("u_router", (90, 50, 20)),
    ("u_dispatcher", (100, 100, 255)),
    ("u_csr", (0, 0, 0)),
]



def colour_of(name, master):
    colour = next((c for prefix, c in units if name.startswith(prefix)), None)
    if colour is None:
        colour = (170, 200, 230) if master.startswith(("BUF", "INV")) else (225, 225, 225)
    return colour


picture = CellPicture(sys.argv[1])
picture.draw(colour_of)
picture.write(sys.argv[2])
