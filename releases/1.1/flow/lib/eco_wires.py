# Wire shapes of a net

import re

import odb


# Walk a regular wire's path shapes
def wire_items(wire):
    if wire is None:
        return
    path_iter = odb.dbWirePathItr()
    path_iter.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while path_iter.getNextPath(path):
        while path_iter.getNextShape(shape):
            yield shape.shape


# Patches of a routed DEF's nets
# A patch is a rectangle about a point of the wire that the path shapes
# leave out (the router's minimum-area fix). Returns the layer names and
# rectangles of each net's patches.
PATCH = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s+RECT\s+"
                   r"\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")


def def_patches(path):
    patches = {}
    with open(path) as handle:
        text = handle.read()
    start = text.index("\nNETS ")
    for statement in text[start:text.index("\nEND NETS", start)].split(";"):
        if "- " not in statement:
            continue
        name = statement.split("- ", 1)[1].split(None, 1)[0]
        for layer, x, y, x1, y1, x2, y2 in PATCH.findall(statement):
            x, y = int(x), int(y)
            patches.setdefault(name, []).append((layer, (x + int(x1), y + int(y1), x + int(x2), y + int(y2))))
    return patches
