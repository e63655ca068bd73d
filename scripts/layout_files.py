# Layout reading for the project's checks

import sys

import odb


def read_block(tag, odb_file=None, def_file=None, lefs=()):
    # a database, or a DEF with its LEFs; stop with a FAIL line where none is read
    db = odb.dbDatabase.create()
    if def_file:
        for lef in lefs:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), def_file)
        print(f"{tag}: {def_file}")
    elif odb_file:
        odb.read_db(db, odb_file)
        print(f"{tag}: {odb_file}")
    else:
        sys.exit(f"{tag}: FAIL give --odb or --def")
    if db.getChip() is None:
        sys.exit(f"{tag}: FAIL no design read")
    return db, db.getChip().getBlock()


def simplify(points):
    # drop repeated and collinear vertices
    points = [p for i, p in enumerate(points) if p != points[i - 1]]
    if len(points) > 1 and points[0] == points[-1]:
        points = points[:-1]
    changed = True
    while changed and len(points) > 3:
        changed = False
        for i in range(len(points)):
            a, b, c = points[i - 1], points[i], points[(i + 1) % len(points)]
            if (b[0] - a[0]) * (c[1] - b[1]) == (b[1] - a[1]) * (c[0] - b[0]):
                del points[i]
                changed = True
                break
    return points


def polygon_area(points):
    total = 0.0
    for index in range(len(points)):
        (x0, y0), (x1, y1) = points[index - 1], points[index]
        total += x0 * y1 - x1 * y0
    return abs(total) / 2
