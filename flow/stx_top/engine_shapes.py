"""Routed shapes of the engine's nets, read from its database, for the abstract's scripts."""

import odb


def box_rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


# wire shapes by layer
def net_shapes(net):
    shapes = {}
    wire = net.getWire()
    if wire is None:
        return shapes
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                outline = via.getBBox()
                dx = shape.getBox().xMin() - outline.xMin()
                dy = shape.getBox().yMin() - outline.yMin()
                for box in via.getBoxes():
                    x0, y0, x1, y1 = box_rect(box)
                    shapes.setdefault(box.getTechLayer(), []).append((x0 + dx, y0 + dy, x1 + dx, y1 + dy))
            else:
                shapes.setdefault(shape.getTechLayer(), []).append(box_rect(shape.getBox()))
    return shapes
