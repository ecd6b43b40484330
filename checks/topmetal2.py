"""TopMetal2 of the block's GDS: nothing of ours may be drawn there, and the kit's TM2.bR is measured.

TM2.bR: 5 um between TopMetal2 lines where one is wider than 5 um and they run side by side
for over 50 um. The chip's straps are the only TopMetal2 above the block.
Usage: topmetal2.py GDS [TOPCELL]
"""

import sys

import klayout.db as db

TOPMETAL2 = 134
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    layout = db.Layout()
    layout.read(sys.argv[1])
    top = layout.cell(sys.argv[2]) if len(sys.argv) == 3 else layout.top_cell()
    if top is None:
        sys.exit(f"FAIL: no top cell in {sys.argv[1]}")
    dbu = layout.dbu

    # Every datatype of the layer counts: drawing, pin, fill and any other
    drawn = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != TOPMETAL2:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        print(f"TopMetal2 {TOPMETAL2}/{info.datatype}: {region.count()} shapes")
        drawn += region
    print(f"TopMetal2 in {top.name}: {drawn.count()} shapes")
    drawn.merge()

    # TM2.bR
    # Wide parts are those that survive shrinking by half the width limit.
    half = round(WIDE_UM / 2 / dbu) + 1
    wide = drawn.sized(-half).sized(half) & drawn
    pairs = wide.separation_check(drawn, round(SPACE_UM / dbu), False, db.Region.Projection,
                                  None, round(RUN_UM / dbu), None)
    pairs += wide.space_check(round(SPACE_UM / dbu), False, db.Region.Projection,
                              None, round(RUN_UM / dbu), None)
    print(f"TM2.bR: {pairs.count()} places under {SPACE_UM} um beside a line over {WIDE_UM} um wide"
          f" for over {RUN_UM} um")
    for pair in list(pairs.each())[:10]:
        box = pair.bbox()
        print(f"  at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) - ({box.right * dbu:.3f}, {box.top * dbu:.3f})")

    failed = False
    if not drawn.is_empty():
        box = drawn.bbox()
        print(f"FAIL: {drawn.count()} TopMetal2 shapes drawn in {top.name}, within "
              f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) - ({box.right * dbu:.3f}, {box.top * dbu:.3f})")
        failed = True
    if pairs.count():
        print("FAIL: TM2.bR spacing")
        failed = True
    if failed:
        sys.exit(1)
    print(f"PASS: nothing drawn on TopMetal2 in {top.name}")


if __name__ == "__main__":
    main()
