import pathlib
import sys

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
import ms_model as model  # noqa: E402

FLAT_VALUE = 77


# HELPERS
def frame_beats(pixels, stamp=0):
    beats = []
    for y, row in enumerate(pixels):
        beats.append((int(y == 0), 1, stamp + y))
        beats += model.pixel_beats(np.ascontiguousarray(row, np.uint8))
    return beats


def noise_frames(shift_x, shift_y, seed=7):
    rng = np.random.default_rng(seed)
    margin = 40
    canvas = rng.integers(0, 256, (model.FRAME_HEIGHT + 2 * margin, model.FRAME_WIDTH + 2 * margin))
    first = canvas[margin:margin + model.FRAME_HEIGHT, margin:margin + model.FRAME_WIDTH]
    second = canvas[margin - shift_y:margin - shift_y + model.FRAME_HEIGHT,
                    margin - shift_x:margin - shift_x + model.FRAME_WIDTH]
    return first.astype(np.uint8), second.astype(np.uint8)


def vector_fields(record):
    dx = (record >> 39) & 0x3F
    dy = (record >> 34) & 0x1F
    return dx - 64 if dx >= 32 else dx, dy - 32 if dy >= 16 else dy, (record >> 20) & 0x3FFF


def input_port(beats):
    port = model.InputPort()
    for beat in beats:
        port.push(*beat)
    return port


def sample_row(value=None):
    if value is None:
        return np.arange(model.FRAME_WIDTH, dtype=np.uint8)
    return np.full(model.FRAME_WIDTH, value, np.uint8)


def row_beats(row, count=model.ROW_BEATS):
    beats = model.pixel_beats(row)
    while len(beats) < count:
        beats.append((0, 0, 0x0123_4567_89AB_CDEF))
    return beats[:count]


# SEARCH
def test_global_motion():
    content_x, content_y = 7, -5
    first, second = noise_frames(content_x, content_y)
    result = model.run(frame_beats(first) + frame_beats(second))
    stats = result.frames[1]
    sads = np.where(stats.search.valid, stats.search.sads, 1 << 20)
    expected = (-content_x, -content_y)

    checked = 0
    for by in range(model.BLOCK_ROWS):
        for bx in range(model.BLOCK_COLUMNS):
            x0, y0 = 4 * bx, 4 * by
            in_range = 0 <= x0 + expected[0] <= model.X0_MAX and 0 <= y0 + expected[1] <= model.Y0_MAX_REFERENCE
            unique = np.count_nonzero(sads[:, :, by, bx] == 0) == 1
            if in_range and unique:
                dx, dy, sad = vector_fields(stats.vectors[by * model.BLOCK_COLUMNS + bx])
                assert (dx, dy, sad) == (*expected, 0), (bx, by, dx, dy, sad)
                checked += 1
    assert checked > 1700, checked
    assert result.errors == 0


def test_flat_frame_tie_rule():
    flat = np.full((model.FRAME_HEIGHT, model.FRAME_WIDTH), FLAT_VALUE, np.uint8)
    result = model.run(frame_beats(flat) + frame_beats(flat))
    stats = result.frames[1]
    assert len(stats.vectors) == 1888
    assert all(vector_fields(record) == (0, 0, 0) for record in stats.vectors)

    # partitions 0 and 1 see no valid candidate at the top block row
    words = [model.partition_word(stats.search.partition_keys[p, 0, 10]) for p in range(4)]
    assert words[0] == 1 << 23 and words[1] == 1 << 23
    assert words[2] == (32 << 14)
    assert words[3] == (32 << 14) | (0 << 20) | (8 << 24)

    # at y0 = 8 partition 1 returns dy = -1 (j = 7, l1 = 1)
    word = model.partition_word(stats.search.partition_keys[1, 2, 10])
    assert word == (32 << 14) | (7 << 20) | (1 << 24)


def test_key_order():
    order = model.candidate_order()

    def key(dx, dy, sad=0):
        return (sad << 17) | int(order[dy + 16, dx + 32])

    assert key(0, 0, 1) > key(31, 15, 0)
    assert key(1, 1) < key(0, -16)
    assert key(0, -1) < key(-1, 0) < key(1, 0) < key(0, 1)
    assert key(3, -2) < key(-3, 2)
    assert key(-2, -2) < key(2, -2) < key(-2, 2) < key(2, 2)
    assert max(int(k) for k in order.ravel()) < 1 << 17


def test_search_against_direct_sum():
    rng = np.random.default_rng(11)
    current = rng.integers(0, 256, (model.FRAME_HEIGHT, model.FRAME_WIDTH)).astype(np.uint8)
    reference = rng.integers(0, 256, (model.FRAME_HEIGHT, model.FRAME_WIDTH)).astype(np.uint8)
    result = model.search(current, reference, model.BLOCK_ROWS)

    blocks = [(0, 0), (58, 0), (0, 31), (58, 31), (29, 15), (7, 3), (50, 27)]
    for bx, by in blocks:
        x0, y0 = 4 * bx, 4 * by
        block = current[y0:y0 + 8, x0:x0 + 8].astype(int)
        best = None
        for dy in range(-16, 16):
            for dx in range(-32, 32):
                valid = 0 <= x0 + dx <= 232 and 0 <= y0 + dy <= 127
                assert bool(result.valid[dy + 16, dx + 32, by, bx]) == valid
                if not valid:
                    continue
                window = reference[y0 + dy:y0 + dy + 8, x0 + dx:x0 + dx + 8].astype(int)
                sad = int(np.abs(block - window).sum())
                assert result.sads[dy + 16, dx + 32, by, bx] == sad
                rank = (sad, abs(dx) + abs(dy), dy, dx)
                if best is None or rank < best:
                    best = rank
        assert model.decode_key(result.best_keys[by, bx]) == (best[3], best[2], best[0])


def test_search_against_integral_image():
    first, second = noise_frames(-4, 6, seed=21)
    result = model.search(second, first, model.BLOCK_ROWS)
    current = second[:132].astype(np.int64)
    reference = first.astype(np.int64)
    y0 = 4 * np.arange(model.BLOCK_ROWS)[:, None]
    x0 = 4 * np.arange(model.BLOCK_COLUMNS)[None, :]

    for dy in range(-16, 16):
        for dx in range(-32, 32):
            difference = np.zeros((133, 241), np.int64)
            top, bottom = max(0, -dy), min(132, 135 - dy)
            left, right = max(0, -dx), min(240, 240 - dx)
            window = reference[top + dy:bottom + dy, left + dx:right + dx]
            difference[1 + top:1 + bottom, 1 + left:1 + right] = np.abs(current[top:bottom, left:right] - window)
            total = difference.cumsum(axis=0).cumsum(axis=1)
            sads = total[y0 + 8, x0 + 8] - total[y0, x0 + 8] - total[y0 + 8, x0] + total[y0, x0]
            valid = result.valid[dy + 16, dx + 32]
            assert np.array_equal(result.sads[dy + 16, dx + 32][valid], sads[valid]), (dx, dy)


def test_merge_equals_full_minimum():
    first, second = noise_frames(2, 9, seed=3)
    result = model.search(second, first, model.BLOCK_ROWS)
    keys = (result.sads.astype(np.int64) << 17) | model.candidate_order()[:, :, None, None]
    full = np.where(result.valid, keys, model.MASKED_KEY).min(axis=(0, 1))
    assert np.array_equal(full, result.best_keys)


# INPUT ERRORS
def test_short_row_padding():
    row = sample_row()
    beats = [(1, 1, 0)] + row_beats(row, 25) + [(0, 1, 1)] + [(0, 1, 2)] + row_beats(row)
    port = input_port(beats)
    frame = port.frames[0]
    assert port.errors == 2
    assert list(frame.rows[0][:200]) == list(range(200))
    assert set(frame.rows[0][200:]) == {199}
    assert not frame.rows[1].any()
    assert frame.timestamps == [0, 1, 2]


def test_long_row_and_missing_header():
    row = sample_row()
    beats = [(1, 1, 0)] + row_beats(row, 33) + [(0, 1, 1)] + row_beats(row, 40)
    beats += [(0, 1, 2)] + row_beats(row) + row_beats(sample_row(9)) + [(0, 1, 3)] + row_beats(sample_row(5))
    port = input_port(beats)
    assert port.errors == 3
    assert len(port.frames[0].rows) == 4
    assert port.frames[0].rows[3][0] == 5
    assert port.frames[0].timestamps == [0, 1, 2, 3]


def test_headers_outside_frame():
    row = sample_row(3)

    # stray beats and a header without sof after reset
    beats = row_beats(row, 4) + [(0, 1, 0)] + row_beats(row)
    port = input_port(beats)
    assert port.errors == 2
    assert port.frames == []

    # a header after 135 rows is dropped with its beats
    full = np.full((model.FRAME_HEIGHT, model.FRAME_WIDTH), 3, np.uint8)
    beats = frame_beats(full) + [(0, 1, 0)] + row_beats(row, 35) + frame_beats(full)
    port = input_port(beats)
    assert port.errors == 1
    assert len(port.frames) == 2 and port.frames[1].reference is port.frames[0]


def test_early_sof_drops_reference():
    first, second = noise_frames(3, -2, seed=5)
    beats = frame_beats(first) + frame_beats(second[:23]) + frame_beats(first) + frame_beats(second)
    result = model.run(beats)
    assert result.errors == 1
    counts = [(len(s.vectors), len(s.means), len(s.tiles)) for s in result.frames]
    assert counts == [(0, 0, 64), (4 * 59, 4, 8), (0, 0, 64), (1888, 32, 64)]
    assert result.frames[2].frame.reference is None
    assert all((record >> 56) & 0xF == 3 for record in result.frames[3].vectors)


def test_early_frame_block_rows():
    first, second = noise_frames(0, 0, seed=9)
    for rows, block_rows in ((7, 0), (8, 1), (11, 1), (12, 2), (131, 31), (132, 32)):
        port = input_port(frame_beats(first) + frame_beats(second[:rows]))
        assert model.searched_block_rows(port.frames[1]) == block_rows


# STATISTICS
def test_tile_energy_by_hand():
    frame = np.zeros((model.FRAME_HEIGHT, model.FRAME_WIDTH), np.uint8)
    frame[20, 45] = 10
    frame[34, 30] = 3
    frame[50, 0] = 6
    frame[134, 100] = 200
    energy, complete = model.tile_energies(frame)
    assert complete == 8

    expected = np.zeros((8, 8), np.int64)
    expected[1, 1] += 4 * 100
    expected[2, 0] += 9
    expected[2, 1] += 9 + 9
    expected[1, 1] += 9
    expected[2, 0] += 36
    expected[7, 3] += 200 * 200
    assert np.array_equal(energy, expected)

    result = model.run(frame_beats(frame))
    tiles = result.frames[0].tiles
    assert tiles[9] == (3 << 60) | (1 << 53) | (1 << 50) | 409
    assert tiles[63] >> 50 == (3 << 10) | (7 << 3) | 7


def test_tile_energy_direct_sum():
    rng = np.random.default_rng(13)
    frame = rng.integers(0, 256, (model.FRAME_HEIGHT, model.FRAME_WIDTH)).astype(int)
    expected = np.zeros((8, 8), np.int64)
    for y in range(1, model.FRAME_HEIGHT - 1):
        for x in range(1, model.FRAME_WIDTH - 1):
            gx = frame[y, x + 1] - frame[y, x - 1]
            gy = frame[y + 1, x] - frame[y - 1, x]
            expected[y // 17, x // 30] += gx * gx + gy * gy
    energy, complete = model.tile_energies(frame.astype(np.uint8))
    assert complete == 8
    assert np.array_equal(energy, expected)
    assert energy.max() < 1 << 26


def test_tile_rows_of_short_frame():
    frame = np.zeros((model.FRAME_HEIGHT, model.FRAME_WIDTH), np.uint8)
    for rows, tile_rows in ((17, 0), (18, 1), (35, 2), (134, 7), (135, 8)):
        assert model.tile_energies(frame[:rows])[1] == tile_rows


def test_mean_rounding():
    assert model.mean_sixteenths(-177) == -48
    assert model.mean_sixteenths(0) == 0
    assert model.mean_sixteenths(59) == 16
    assert model.mean_sixteenths(-1888) == -512
    assert model.mean_sixteenths(1829) == 496
    assert model.mean_sixteenths(-944) == -256


def test_record_fields():
    record = model.vector_record(17, 31, 58, -32, 15, 16320)
    assert record >> 60 == 1
    assert (record >> 56) & 0xF == 1
    assert (record >> 51) & 0x1F == 31
    assert (record >> 45) & 0x3F == 58
    assert vector_fields(record) == (-32, 15, 16320)
    assert record & 0xFFFFF == 0

    record = model.mean_record(2, 5, -48, 32, 0xDEADBEEF)
    assert record == (2 << 60) | (2 << 56) | (5 << 51) | (0x3D0 << 41) | (32 << 32) | 0xDEADBEEF


# CASES
def test_cases_agree():
    motion = model.run(model.motion_case())
    restart = model.run(model.restart_case())
    malformed = model.run(model.malformed_case())
    assert (motion.errors, restart.errors, malformed.errors) == (0, 0, 4)

    frame_bits = ~(0xF << 56)
    assert malformed.frames[3].vectors == motion.frames[3].vectors
    assert [r & frame_bits for r in restart.frames[1].vectors] == [r & frame_bits for r in motion.frames[3].vectors]
    assert malformed.frames[1].frame.headers == 23
    assert len(malformed.frames[1].vectors) == 4 * 59

    vectors = [vector_fields(r)[:2] for r in motion.frames[1].vectors]
    assert vectors.count((-3, 2)) > 1500


def tied_winners(previous, current, block_rows):
    sads = model.candidate_sads(current, previous, block_rows)
    valid = model.candidate_mask(block_rows)
    keys = (sads.astype(np.int64) << 17) | model.candidate_order()[:, :, None, None]
    keys = np.where(valid, keys, model.MASKED_KEY)
    best = keys.min(axis=(0, 1))

    # blocks whose winning sum and distance are shared by another candidate
    tied = ((keys >> 11) == (best >> 11)[None, None]).sum(axis=(0, 1)) >= 2
    columns = {(model.decode_key(key)[0] - model.DX_MIN) % 12 for key in best[tied]}
    return tied.mean(), columns


def test_tie_scene():
    fraction, columns = tied_winners(*model.tie_scene(), 16)
    assert fraction > 0.6, fraction
    assert columns == set(range(12)), columns

    # the same measure finds no such tie in the motion scene
    fraction, columns = tied_winners(*model.motion_scene(2), 16)
    assert fraction < 0.01, fraction


if __name__ == "__main__":
    tests = [(name, test) for name, test in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
