#!/opt/eda/bin/python3
"""TopMetal2 spacing beside wide lines (the kit's recommended rule TM2.bR) in a GDS."""
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)
USAGE = "usage: /opt/eda/bin/python3 scripts/tm2_spacing.py FILE.gds [TOP_CELL]"

# Two lines need 5 um between them where one is wider than 5 um and they run
# side by side for more than 50 um. Straps, rings and signal wires count alike.
SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(USAGE)
    layout = db.Layout()
    layout.read(sys.argv[1])
    if len(sys.argv) == 3:
        top = layout.cell(sys.argv[2])
        if top is None:
            sys.exit(f"tm2_spacing: no cell {sys.argv[2]} in {sys.argv[1]}")
    else:
        top = layout.top_cell()
    dbu = layout.dbu

    def layer(pair):
        index = layout.find_layer(*pair)
        if index is None:
            return db.Region()
        return db.Region(top.begin_shapes_rec(index))

    # Wide parts survive shrinking by half the width and growing back
    metal = layer(TOPMETAL2).merged()
    lines = metal - layer(INDUCTOR)
    half = round(WIDE_UM / 2 / dbu)
    wide = lines.sized(-half).sized(half)

    # Facing edges closer than the space over more than the run length
    violations = metal.separation_check(
        wide, round(SPACE_UM / dbu), False, db.Region.Euclidian, None,
        round(RUN_UM / dbu) + 1, None)

    print(f"TopMetal2 in {top.name}: {metal.count()} shapes, {wide.count()} wider than {WIDE_UM} um")
    for pair in violations.each():
        first = pair.first.transformed(db.CplxTrans(dbu))
        second = pair.second.transformed(db.CplxTrans(dbu))
        gap = pair.distance() * dbu
        print(f"  space {gap:.2f} um between {first} and {second}")
    if violations.count():
        print(f"FAIL {violations.count()} places under {SPACE_UM} um beside a wide line over {RUN_UM} um")
        sys.exit(1)
    print(f"PASS no TopMetal2 line within {SPACE_UM} um of a wide one over {RUN_UM} um")


if __name__ == "__main__":
    main()
