# Routed wire walk

import odb


def wire_pieces(wire):
    # each segment and via of a wire, with the point it ends at
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        piece = odb.dbWirePathShape()
        while paths.getNextShape(piece):
            yield piece.shape, (piece.point.getX(), piece.point.getY())
