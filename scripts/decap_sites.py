"""List the filler cells of a routed DEF that a decoupling cell of the same width may replace.

The fill stage swaps sg13g2_fill_8 for sg13g2_decap_8, which carries more Activ (doc/floorplan.rst,
Fill). sg13g2_decap_4 is not used: beside a sg13g2_decap_8 it leaves 0.25 um between their pSD
shapes, under the 0.31 um of the kit's extra rule pSD.b (runs/18_release.rst). For the same rule a
filler stays where a sg13g2_buf_8 abuts it on the east, and where it ends a row or only a
sg13g2_fill_1 stands between it and the row's end, which left a pSD piece under the 0.25 um2 of
pSD.k. A decoupling cell draws Metal1 across its middle, so a
filler is kept where a signal Via1 of the routing lands within the clearance of its outline; the
routing itself stays as it is. Prints one "INSTANCE MASTER" line a swap, and exits with 1 on a DEF
without fillers or vias.
"""
import re
import sys

SWAPS = {"sg13g2_fill_8": ("sg13g2_decap_8", 3840)}
ROW_HEIGHT = 3780
EAST_NEIGHBOURS_KEPT = {"sg13g2_buf_8"}   # a filler with one of these on its east stays a filler
CLEARANCE = 600          # database units (nm) round the outline, beyond the rule's Metal1 space
BIN = 10000


def main():
    path = sys.argv[1]
    text = open(path).read()
    fillers = re.findall(r"^    - (\S+) (sg13g2_fill_8) \+ SOURCE DIST \+ PLACED \( (\d+) (\d+) \) \w+ ;",
                         text, re.M)
    nets = text[text.find("\nNETS "):]
    vias = [(int(x), int(y)) for x, y in re.findall(r"(?:ROUTED|NEW) Metal1 \( (\d+) (\d+) \) Via1_\w+", nets)]
    if not fillers or not vias:
        print(f"decap_sites: {path} has {len(fillers)} fillers and {len(vias)} signal Via1 cuts", file=sys.stderr)
        sys.exit(1)
    # the cell that abuts each filler on the east, by row
    placed = re.findall(r"^    - (\S+) (\S+) \+ (?:SOURCE \w+ \+ )?(?:PLACED|FIXED) \( (\d+) (\d+) \) \w+ ;", text, re.M)
    starts = {(int(x), int(y)): master for _, master, x, y in placed}
    bins = {}
    for x, y in vias:
        bins.setdefault((x // BIN, y // BIN), []).append((x, y))
    kept = 0
    for name, master, x, y in fillers:
        x, y = int(x), int(y)
        width = SWAPS[master][1]
        x1, y1, x2, y2 = x - CLEARANCE, y - CLEARANCE, x + width + CLEARANCE, y + ROW_HEIGHT + CLEARANCE
        east = starts.get((x + width, y))
        row_end = east is None or (east == "sg13g2_fill_1" and (x + width + 480, y) not in starts)
        near = row_end or east in EAST_NEIGHBOURS_KEPT
        for bx in range(x1 // BIN, x2 // BIN + 1):
            for by in range(y1 // BIN, y2 // BIN + 1):
                if any(x1 <= vx <= x2 and y1 <= vy <= y2 for vx, vy in bins.get((bx, by), [])):
                    near = True
        if near:
            kept += 1
        else:
            print(name, SWAPS[master][0])
    print(f"decap_sites: {len(fillers) - kept} of {len(fillers)} fillers swapped, {kept} kept beside a buffer, a row end or "
          f"{len(vias)} signal Via1 cuts", file=sys.stderr)


if __name__ == "__main__":
    main()
