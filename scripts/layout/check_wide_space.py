#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_wide_space.py : the kit's rule TM2.bR on a GDS
# ----------------------------------------------------------------------------
"""Space beside wide TopMetal2 in a GDS, by the kit's rule TM2.bR.

Beside a TopMetal2 line wider than TM2_bR_w, over a parallel run of more
than TM2_bR_cr, the space must be at least TM2_bR. The sign-off
command's deck run does not report this rule. The values come from the
kit's rule table and the layer numbers from the kit's layer definitions,
both read from $PDK_ROOT. The check follows the deck's own: TopMetal2
less the inductor layer, opened by half the width, and the separation of
the two over a projection of more than the run. It measures without
shielding, since with shielding a wide line that stands in both inputs
hides the pair: on a flat read of the grid stage before the ring's
change, KLayout's shielded separation found no marker and the
unshielded one found the two gaps of 2.0 um. A pair found from both
sides is reported once.

Prints each marker and PASS or FAIL, and exits 1 on a marker and on
anything that stops the check: a missing file, layer or rule value, or
a GDS with no TopMetal2 or more than one top cell.
"""

import argparse
import json
import os
import re
import sys

import klayout.db as db

RULE_DECKS = ("ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")


def kit_path(pdk_root, name):
    return os.path.join(pdk_root, *RULE_DECKS, name)


def kit_layer(pdk_root, name):
    """Layer and datatype that the kit's layer definitions give NAME."""
    with open(kit_path(pdk_root, "layers_def.drc")) as handle:
        text = handle.read()
    match = re.search(r"^%s\s*=\s*get_polygons\((\d+),\s*(\d+)\)" % re.escape(name), text, re.M)
    if not match:
        raise ValueError("layer %s not in the kit's layer definitions" % name)
    return int(match.group(1)), int(match.group(2))


def kit_rules(pdk_root, names):
    with open(kit_path(pdk_root, "sg13g2_tech_default.json")) as handle:
        rules = json.load(handle)["drc_rules"]
    return [float(rules[name]) for name in names]


def check(gds, pdk_root):
    """Markers of TM2.bR in GDS, each (distance um, x um, y um)."""
    width, space, run = kit_rules(pdk_root, ("TM2_bR_w", "TM2_bR", "TM2_bR_cr"))
    metal = kit_layer(pdk_root, "topmetal2_drw")
    inductor = kit_layer(pdk_root, "ind_drw")

    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError("%d top cells in %s" % (len(tops), gds))
    top = tops[0]
    dbu = layout.dbu

    def region(layer_datatype):
        index = layout.find_layer(*layer_datatype)
        if index is None:
            return db.Region()
        return db.Region(top.begin_shapes_rec(index))

    tm2 = region(metal) - region(inductor)
    if tm2.is_empty():
        raise ValueError("no TopMetal2 (%d/%d) in %s" % (metal[0], metal[1], gds))
    half = int(round(width / 2 / dbu))
    wide = tm2.sized(-half).sized(half)
    pairs = tm2.separation_check(wide, int(round(space / dbu)), False, db.Region.Euclidian, None,
                                 int(round((run + 0.001) / dbu)), None, False)
    markers = set()
    for pair in pairs.each():
        box = pair.bbox()
        markers.add((pair.distance() * dbu, box.center().x * dbu, box.center().y * dbu))
    return sorted(markers, key=lambda m: (m[1], m[2])), (width, space, run)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds", help="GDS to check")
    args = parser.parse_args()
    pdk_root = os.environ.get("PDK_ROOT", "")
    try:
        markers, (width, space, run) = check(args.gds, pdk_root)
    except Exception as error:  # any stop fails the check
        print("FAIL TM2.bR: check did not run: %s" % error)
        return 1
    for distance, x, y in markers:
        print("     TM2.bR marker: %.3f um apart at (%.2f, %.2f)" % (distance, x, y))
    verdict = "PASS" if not markers else "FAIL"
    print("%s TM2.bR: %d markers (space of %.1f um beside TopMetal2 wider than %.1f um, run over %.1f um) in %s"
          % (verdict, len(markers), space, width, run, args.gds))
    return 0 if not markers else 1


if __name__ == "__main__":
    sys.exit(main())
