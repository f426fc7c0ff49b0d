"""Share of a die that sign-off's sampled DRC runs have checked, from the window clips that each run leaves."""
import glob
import sys

import klayout.db as db

# A clip holds its 10 um window and a border. The layers that the clip cuts end at its edges, while a few layers keep
# shapes that reach beyond it, so the clip is the largest layer extent that fits in a window with its border.
# Only the inner part of each clip, 1 um inside those edges, is counted as checked.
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
    box = max(boxes, key=lambda item: item.width() * item.height())
    return box.enlarged(-INSET_UM, -INSET_UM)


def main():
    if len(sys.argv) < 4:
        raise SystemExit("usage: drc_windows.py WIDTH_UM HEIGHT_UM DRC_FOLDER...")
    width, height = float(sys.argv[1]), float(sys.argv[2])
    die = db.Region(db.Box(0, 0, round(width * 1000), round(height * 1000)))
    checked = db.Region()
    for folder in sys.argv[3:]:
        paths = sorted(glob.glob(f"{folder}/window*.gds"))
        if not paths:
            raise SystemExit(f"{folder}: no window clips")
        run = db.Region()
        for path in paths:
            box = clip_of(path)
            run.insert(db.Box(round(box.left * 1000), round(box.bottom * 1000),
                              round(box.right * 1000), round(box.top * 1000)))
        run.merge()
        new = (run - checked).area()
        checked = (checked + run).merged() & die
        print(f"{folder}: {len(paths)} clips, {100.0 * run.area() / die.area():.1f}% of the die, "
              f"{100.0 * new / die.area():.1f}% not checked before, {100.0 * checked.area() / die.area():.1f}% so far")


if __name__ == "__main__":
    main()
