# Bad input for the ECO route's layout check
#
# The route stage accepts a maze-routed net only when the router's checker
# on the regular wires finds no violation round it (check_layout in
# flow/lib/release_eco_route.py). This copies one Metal2 segment of
# release 1.0's final database onto a new net, a short by construction,
# and runs the same check over it. The check must report the short:
# the script then prints a FAIL line and exits 1.

import argparse
import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "lib"))
from eco_wires import wire_items  # noqa: E402
import release_eco_route  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    database = odb.dbDatabase.create()
    odb.read_db(database, args.base)
    block = database.getChip().getBlock()

    # The first net by name with a Metal2 segment of at least 2 um
    victim = None
    for net in sorted(block.getNets(), key=lambda n: n.getName()):
        if net.isSpecial():
            continue
        for item in wire_items(net.getWire()):
            if not item.isVia() and item.getTechLayer().getName() == "Metal2":
                box = (item.xMin(), item.yMin(), item.xMax(), item.yMax())
                if max(box[2] - box[0], box[3] - box[1]) >= 2000:
                    victim = (net.getName(), box)
                    break
        if victim:
            break
    if victim is None:
        sys.exit("check_layout_bad: no Metal2 segment of 2 um in the database")
    name, (x0, y0, x1, y1) = victim
    layer = block.getDataBase().getTech().findLayer("Metal2")
    short = odb.dbNet.create(block, "eco_check_bad_short")
    wire = odb.dbWire.create(short)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(layer, "ROUTED")
    if x1 - x0 >= y1 - y0:
        encoder.addPoint(x0 + 100, (y0 + y1) // 2)
        encoder.addPoint(x1 - 100, (y0 + y1) // 2)
    else:
        encoder.addPoint((x0 + x1) // 2, y0 + 100)
        encoder.addPoint((x0 + x1) // 2, y1 - 100)
    encoder.end()
    print(f"check_layout_bad: a copy of a Metal2 segment of {name} on eco_check_bad_short")

    os.makedirs(args.out, exist_ok=True)
    report = os.path.join(args.out, "check_layout_bad.rpt")
    box = (x0 / 1000, y0 / 1000, x1 / 1000, y1 / 1000)
    count, names = release_eco_route.check_layout(block, args.out, [box], report)
    if count and "eco_check_bad_short" in names:
        print(f"FAIL route check: {count} violations, among them eco_check_bad_short against {sorted(names - {'eco_check_bad_short'})}")
        sys.exit(1)
    print(f"PASS route check: {count} violations")


if __name__ == "__main__":
    main()
