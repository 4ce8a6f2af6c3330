import math
import pathlib
import sys

import klayout.db as db

# The DRC runs of sign-off each cut the die into equal windows of at most 10 um a side (26 by 18 of
# 9.836 by 9.472 um on this die) and check a draw of them. A window's file holds every shape that reaches
# near it, rails and straps whole, and the nearest tap, so its window is the cell of that grid that holds
# most of its small shapes (cuts and cell shapes).
LIMIT = 10.0

def window_of(path, columns, lines, origin, size):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    area = {}
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            box = shape.dbbox()
            if box.width() > 0.5 or box.height() > 0.5:
                continue
            for i in range(max(0, int((box.left - origin[0]) // size[0])), min(columns, int((box.right - origin[0]) // size[0]) + 1)):
                for j in range(max(0, int((box.bottom - origin[1]) // size[1])), min(lines, int((box.top - origin[1]) // size[1]) + 1)):
                    square = db.DBox(origin[0] + i * size[0], origin[1] + j * size[1], origin[0] + (i + 1) * size[0], origin[1] + (j + 1) * size[1])
                    if square.contains(box.center()):
                        area[i, j] = area.get((i, j), 0) + 1
    return max(area, key=area.get)

def main():
    die = [float(value) for value in sys.argv[1].split(",")]
    runs = sys.argv[2:]
    columns, lines = math.ceil((die[2] - die[0]) / LIMIT), math.ceil((die[3] - die[1]) / LIMIT)
    size = ((die[2] - die[0]) / columns, (die[3] - die[1]) / lines)
    covered = {}
    for run in runs:
        files = sorted(pathlib.Path(run, "drc").glob("window*.gds"))
        if not files:
            sys.exit(f"drc_windows: {run} holds no window files")
        seen = {window_of(path, columns, lines, die[:2], size) for path in files}
        for square in seen:
            covered.setdefault(square, []).append(run)
        print(f"drc_windows: {run}: {len(files)} windows, {len(seen)} distinct")
    left = [(i, j) for i in range(columns) for j in range(lines) if (i, j) not in covered]
    print(f"drc_windows: {len(covered)} of {columns * lines} windows checked at least once, {len(left)} never")
    for i, j in left:
        print(f"never {i} {j} ({die[0] + i * size[0]:.1f}-{die[0] + (i + 1) * size[0]:.1f}, {die[1] + j * size[1]:.1f}-{die[1] + (j + 1) * size[1]:.1f} um)")

main()
