"""Windows and area of a die that sign-off's sampled DRC runs have checked, from the window clips that each run
leaves."""
import glob
import math
import sys

import klayout.db as db

# A clip holds its 10 um window and a border. The layers that the clip cuts end at its edges, while a few layers keep
# shapes that reach beyond it, so the clip is the largest layer extent that fits in a window with its border.
# A clip is placed on the window grid (the die cut into ceil(size / 10 um) equal parts each way) by its centre,
# and only its inner part, 1 um inside those edges, counts toward the area checked.
WINDOW_UM = 10.0
BORDER_UM = 2.5
INSET_UM = 1.0


def clip_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    limit = WINDOW_UM + 2 * BORDER_UM
    boxes = [top.dbbox_per_layer(layer) for layer in layout.layer_indexes()]
    boxes = [box for box in boxes if not box.empty() and box.width() <= limit and box.height() <= limit]
    if not boxes:
        raise SystemExit(f"{path}: no layer within a window's size")
    return max(boxes, key=lambda item: item.width() * item.height())


def main():
    if len(sys.argv) < 4:
        raise SystemExit("usage: drc_windows.py WIDTH_UM HEIGHT_UM DRC_FOLDER...")
    width, height = float(sys.argv[1]), float(sys.argv[2])
    columns, rows = math.ceil(width / WINDOW_UM), math.ceil(height / WINDOW_UM)
    pitch_x, pitch_y = width / columns, height / rows
    die = db.Region(db.Box(0, 0, round(width * 1000), round(height * 1000)))
    checked = db.Region()
    windows = set()
    for folder in sys.argv[3:]:
        paths = sorted(glob.glob(f"{folder}/window*.gds"))
        if not paths:
            raise SystemExit(f"{folder}: no window clips")
        run = db.Region()
        run_windows = set()
        for path in paths:
            clip = clip_of(path)
            run_windows.add((math.floor(clip.center().x / pitch_x), math.floor(clip.center().y / pitch_y)))
            inner = clip.enlarged(-INSET_UM, -INSET_UM)
            run.insert(db.Box(round(inner.left * 1000), round(inner.bottom * 1000),
                              round(inner.right * 1000), round(inner.top * 1000)))
        new_windows = len(run_windows - windows)
        windows |= run_windows
        checked = (checked + run).merged() & die
        print(f"{folder}: {len(paths)} clips on {len(run_windows)} windows, {new_windows} new; "
              f"{len(windows)} of {columns * rows} windows ({100.0 * len(windows) / (columns * rows):.1f}%) and "
              f"{100.0 * checked.area() / die.area():.1f}% of the area so far")

if __name__ == "__main__":
    main()
