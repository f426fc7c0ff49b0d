#!/usr/bin/env python3
import argparse
import pathlib
import sys

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "model"))
import ms_model as model  # noqa: E402

COLUMNS = 12
DISTANCE_BITS = 6


def candidate_order(fault):
    dy = np.arange(model.DY_COUNT) + model.DY_MIN
    dx = np.arange(model.DX_COUNT) + model.DX_MIN
    l1 = np.abs(dy)[:, None] + np.abs(dx)[None, :]
    l1 = fault(l1, dy, dx) & (1 << DISTANCE_BITS) - 1
    return (l1 << 11) | (np.arange(model.DY_COUNT)[:, None] << 6) | np.arange(model.DX_COUNT)[None, :]


def faults():
    listed = {}
    for column in range(COLUMNS):
        in_column = (np.arange(model.DX_COUNT) % COLUMNS == column)[None, :]
        for bit in range(DISTANCE_BITS):
            listed[f"column {column} bit {bit} stuck at 1"] = \
                lambda l1, dy, dx, c=in_column, b=bit: np.where(c, l1 | 1 << b, l1)
            listed[f"column {column} bit {bit} stuck at 0"] = \
                lambda l1, dy, dx, c=in_column, b=bit: np.where(c, l1 & ~(1 << b), l1)

        # |dx| taken as 32 - dxo for every dx, as where the sign test is stuck at 0
        listed[f"column {column} distance from the wrong side"] = \
            lambda l1, dy, dx, c=in_column: np.where(c, -dx[None, :] + np.abs(dy)[:, None], l1)
    return listed


def main():
    parser = argparse.ArgumentParser(description="count the distance faults of the candidate columns that change "
                                                 "a vector of a scene, in the model")
    parser.add_argument("--block-rows", type=int, default=16)
    parser.add_argument("--scene", choices=("ties", "spread", "motion"), default="ties")
    arguments = parser.parse_args()

    scenes = {"ties": model.tie_scene, "spread": model.spread_scene, "motion": lambda: model.motion_scene(2)}
    previous, current = scenes[arguments.scene]()[:2]
    sads = model.candidate_sads(current, previous, arguments.block_rows)
    valid = model.candidate_mask(arguments.block_rows)

    # the vector and sum of each block, without the distance bits of the key
    def results(order):
        keys = np.where(valid, (sads.astype(np.int64) << 17) | order[:, :, None, None], model.MASKED_KEY)
        return keys.min(axis=(0, 1)) & ~np.int64(0x3F << 11)

    reference = results(model.candidate_order())
    missed = []
    for name, fault in faults().items():
        if not (results(candidate_order(fault)) != reference).any():
            missed.append(name)
    total = len(faults())
    print(f"{arguments.scene} scene, {arguments.block_rows} block rows: {total - len(missed)} of {total} faults change a vector")
    for name in missed:
        print(f"unseen: {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
