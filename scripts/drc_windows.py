import math
import pathlib
import sys

import klayout.db as db

# The DRC runs of sign-off each cut the die into 10 um windows and check a draw of them. A window's file
# holds every shape that reaches near it, rails and straps whole, and the nearest tap, so its window is
# the square of the die grid that holds most of its small shapes (cuts and cell shapes).
WINDOW = 10.0

def window_of(path, columns, lines, origin):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    area = {}
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            box = shape.dbbox()
            if box.width() > 0.5 or box.height() > 0.5:
                continue
            for i in range(max(0, int((box.left - origin[0]) // WINDOW)), min(columns, int((box.right - origin[0]) // WINDOW) + 1)):
                for j in range(max(0, int((box.bottom - origin[1]) // WINDOW)), min(lines, int((box.top - origin[1]) // WINDOW) + 1)):
                    square = db.DBox(origin[0] + i * WINDOW, origin[1] + j * WINDOW, origin[0] + (i + 1) * WINDOW, origin[1] + (j + 1) * WINDOW)
                    if square.contains(box.center()):
                        area[i, j] = area.get((i, j), 0) + 1
    return max(area, key=area.get)

def main():
    die = [float(value) for value in sys.argv[1].split(",")]
    runs = sys.argv[2:]
    columns, lines = math.ceil((die[2] - die[0]) / WINDOW), math.ceil((die[3] - die[1]) / WINDOW)
    covered = {}
    for run in runs:
        files = sorted(pathlib.Path(run, "drc").glob("window*.gds"))
        if not files:
            sys.exit(f"drc_windows: {run} holds no window files")
        seen = {window_of(path, columns, lines, die[:2]) for path in files}
        for square in seen:
            covered.setdefault(square, []).append(run)
        print(f"drc_windows: {run}: {len(files)} windows, {len(seen)} distinct")
    left = [(i, j) for i in range(columns) for j in range(lines) if (i, j) not in covered]
    print(f"drc_windows: {len(covered)} of {columns * lines} windows checked at least once, {len(left)} never")
    for i, j in left:
        print(f"never {i} {j} ({die[0] + i * WINDOW:.0f}-{die[0] + (i + 1) * WINDOW:.0f}, {die[1] + j * WINDOW:.0f}-{die[1] + (j + 1) * WINDOW:.0f} um)")

main()
