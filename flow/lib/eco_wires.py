# Wire shapes of a net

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
