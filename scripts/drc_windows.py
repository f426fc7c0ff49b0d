"""Windows of the die that sign-off's sampled DRC runs have checked, from each run's window clips."""
import glob
import math
import sys

import klayout.db as db


def window_of(path, pitch_x, pitch_y):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = []
    for layer in layout.layer_indexes():
        box = top.dbbox_per_layer(layer)
        if not box.empty() and box.width() * box.height() > 20.0:
            boxes.append(box)
    if not boxes:
        raise SystemExit(f"{path}: no shapes")
    # The clip is the smallest layer extent, since long wires reach out of it on some layers
    box = min(boxes, key=lambda item: item.width() * item.height())
    return (math.floor(box.center().x / pitch_x), math.floor(box.center().y / pitch_y))


def main():
    if len(sys.argv) < 4:
        raise SystemExit("usage: drc_windows.py WIDTH HEIGHT DRC_FOLDER...")
    width, height = float(sys.argv[1]), float(sys.argv[2])
    columns, rows = math.ceil(width / 10.0), math.ceil(height / 10.0)
    pitch_x, pitch_y = width / columns, height / rows
    covered = set()
    for folder in sys.argv[3:]:
        clips = sorted(glob.glob(f"{folder}/window*.gds"))
        if not clips:
            raise SystemExit(f"{folder}: no window clips")
        windows = {window_of(path, pitch_x, pitch_y) for path in clips}
        if len(windows) != len(clips):
            raise SystemExit(f"{folder}: {len(clips)} clips map to {len(windows)} windows")
        new = windows - covered
        covered |= windows
        print(f"{folder}: {len(windows)} windows, {len(new)} not checked before, {len(covered)} of "
              f"{columns * rows} so far ({100.0 * len(covered) / (columns * rows):.1f}%)")
    missing = sorted((column, row) for column in range(columns) for row in range(rows)
                     if (column, row) not in covered)
    print("never checked (column, row from the lower left; "
          f"{pitch_x:.3f} x {pitch_y:.3f} um windows): {' '.join(f'{c},{r}' for c, r in missing)}")


if __name__ == "__main__":
    main()
