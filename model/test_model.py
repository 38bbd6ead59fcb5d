# ===========================================================================
# test_model.py  self-checks of the reference model
# ===========================================================================

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mws_model as model

WORD_MASK = 0xFFFFFFFF


# ---------------------------------------------------------------------------
# Scalar references
# ---------------------------------------------------------------------------


def scalar_pixel(frame, seam, view, x, y):
    base = (101 * (4 * frame + 2 * seam + view)) & WORD_MASK
    k = (x + 512 * y) & WORD_MASK
    h = ((k * 2654435761) & WORD_MASK) >> 24
    luma = ((5 * x + 3 * y + base) ^ (h & 31)) & 1023
    blue = (2 * x + 512 + 37 * base - y) & 1023
    red = ((((k ^ (k >> 7)) * 40503) & WORD_MASK) >> 16) & 1023
    return luma, blue, red


def scalar_output(grid, frame, seam, x, y):
    column, fx = x >> 7, x & 127
    row, fy = y >> 6, y & 63
    weights = model.bilinear_weights(fx, fy)
    corners = ((row, column), (row, column + 1), (row + 1, column), (row + 1, column + 1))
    samples = []
    for view in range(2):
        position = []
        for component in range(2):
            total = sum(w * int(grid[component, r, c]) for (r, c), w in zip(corners, weights))
            if view == 0:
                half = (total + (1 << 23)) >> 24
            else:
                half = ((1 << 23) - total) >> 24
            position.append(min(255, max(-256, half)))
        sample_x = 64 * x + position[0]
        sample_y = 64 * y + position[1]
        left, ax = sample_x >> 6, sample_x & 63
        top, ay = sample_y >> 6, sample_y & 63
        taps = []
        for tap_y, tap_x in ((top, left), (top, left + 1), (top + 1, left), (top + 1, left + 1)):
            tap_x = min(511, max(0, tap_x))
            tap_y = min(3839, max(0, tap_y))
            taps.append(scalar_pixel(frame, seam, view, tap_x, tap_y))
        tap_weights = ((64 - ax) * (64 - ay), ax * (64 - ay), (64 - ax) * ay, ax * ay)
        samples.append([(sum(w * tap[channel] for w, tap in zip(tap_weights, taps)) + 2048) >> 12
                        for channel in range(3)])
    weight = 2 * x + 1
    channels = [((1024 - weight) * a + weight * b + 512) >> 10 for a, b in zip(*samples)]
    return channels[0] + (channels[1] << 10) + (channels[2] << 20)


def scalar_solve_pass(matches, keep, prior, smooth, prior_weight):
    rows, columns = model.GRID_ROWS, model.GRID_COLUMNS
    weight = [[0] * columns for _ in range(rows)]
    sums = [[[0] * columns for _ in range(rows)] for _ in range(2)]
    for match, kept in zip(matches, keep):
        if not kept:
            continue
        column, fx = match.x >> 7, match.x & 127
        row, fy = match.y >> 6, match.y & 63
        weights = model.bilinear_weights(fx, fy)
        corners = ((row, column), (row, column + 1), (row + 1, column), (row + 1, column + 1))
        for (r, c), w in zip(corners, weights):
            a = (match.confidence * w + 4096) >> 13
            weight[r][c] += a
            sums[0][r][c] += (a * match.dx + 8) >> 4
            sums[1][r][c] += (a * match.dy + 8) >> 4

    def neighbors(r, c):
        return [(r + dr, c + dc) for dr, dc in ((-1, 0), (1, 0), (0, -1), (0, 1))
                if 0 <= r + dr < rows and 0 <= c + dc < columns]

    gain = {}
    correction = {}
    for r in range(rows):
        for c in range(columns):
            divisor = weight[r][c] + smooth * len(neighbors(r, c)) + prior_weight
            gain[r, c] = (smooth * 131072) // divisor
            for component in range(2):
                error = sums[component][r][c] * 4096 - weight[r][c] * int(prior[component, r, c])
                magnitude = abs(error) // (16 * divisor)
                correction[component, r, c] = magnitude if error >= 0 else -magnitude

    current = [[[int(prior[k, r, c]) for c in range(columns)] for r in range(rows)] for k in range(2)]
    for _ in range(model.SWEEPS):
        following = [[[0] * columns for _ in range(rows)] for _ in range(2)]
        for k in range(2):
            for r in range(rows):
                for c in range(columns):
                    around = neighbors(r, c)
                    p = int(prior[k, r, c])
                    total = sum(current[k][nr][nc] for nr, nc in around) - len(around) * p
                    step = (gain[r, c] * total + 65536) >> 17
                    value = p + 16 * correction[k, r, c] + step
                    following[k][r][c] = min(524032, max(-524288, value))
        current = following
    return np.array(current, dtype=np.int64)


def scalar_hash(words):
    value = 0
    for word in words:
        value = (31 * value + int(word)) & WORD_MASK
    return value


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------


def check_uniform_prior():
    prior = model.zero_grid()
    prior[0] = 123456
    prior[1] = -98765
    for smooth, prior_register in ((0x0100, 0x0010), (0xFFFF, 0x0000), (0x0001, 0xFFFF)):
        for matches in ([], [model.Match(0, 0, 0, 0, 0)]):
            result = model.solve(matches, prior, smooth, prior_register, 0x0200)
            assert np.array_equal(result.solution, prior), (smooth, prior_register)
            assert np.array_equal(result.first_pass, prior)


def check_weights():
    for fx in range(128):
        for fy in range(64):
            assert sum(model.bilinear_weights(fx, fy)) == 8192
    for x in range(0, 512, 7):
        for y in range(0, 3840, 61):
            weight, _ = model.spread([model.Match(x, y, 0, 0, 255)], [True])
            assert 253 <= weight.sum() <= 257, (x, y, weight.sum())
    weight, disparity = model.spread([model.Match(256, 1280, -2048, 2047, 255)], [True])
    assert weight[20, 2] == 255 and weight.sum() == 255
    assert disparity[0, 20, 2] == -32640 and disparity[1, 20, 2] == 32624


def check_match_fields():
    match = model.Match(511, 4095, -2048, 2047, 255)
    tdata = model.encode_match(match)
    assert tdata >> 53 == 0
    assert model.decode_match(tdata) == match
    assert model.encode_match(model.Match(1, 2, -1, 1, 3)) == 0x6003_FFE0_0401


def check_single_pixel():
    # uniform displacement of +0.5 px in x and -1 px in y, pixel (2, 1)
    # view A at (2.25, 0.5), ax 16 ay 32: Y 17, Cb 516, Cr 161
    # view B at (1.75, 1.5), ax 48 ay 32: Y 113, Cb 155, Cr 479
    # weight 5 of 1024: Y 17, Cb 514, Cr 163
    grid = model.zero_grid()
    grid[0] = 32768
    grid[1] = -65536
    assert scalar_pixel(0, 0, 0, 2, 0) == (22, 516, 1)
    assert scalar_pixel(0, 0, 1, 2, 2) == (111, 155, 639)
    band = model.warp_band(grid, 0, 0)
    assert band.half_a[0][1, 2] == 16 and band.half_a[1][1, 2] == -32
    assert band.half_b[0][1, 2] == -16 and band.half_b[1][1, 2] == 32
    assert band.words[1, 2] == 17 + (514 << 10) + (163 << 20)
    assert scalar_output(grid, 0, 0, 2, 1) == band.words[1, 2]


def check_row_hash():
    words = np.arange(512, dtype=np.int64)[None, :]
    assert model.row_hashes(words)[0] == 0x76FE0100 == scalar_hash(range(512))
    ones = np.ones((1, 512), dtype=np.int64)
    assert model.row_hashes(ones)[0] == scalar_hash([1] * 512)


def check_band_against_scalar():
    grid = model.zero_grid()
    rows = np.arange(model.GRID_ROWS)[:, None]
    columns = np.arange(model.GRID_COLUMNS)[None, :]
    grid[0] = (columns * 262144 - 524288) + (rows % 3) * 4000
    grid[1] = np.where(rows % 2 == 0, 524032, -524288) - columns * 70000
    grid = np.clip(grid, model.DISPLACEMENT_MIN, model.DISPLACEMENT_MAX)
    band = model.warp_band(grid, 3, 1)
    positions = [(0, 0), (511, 3839), (0, 3839), (511, 0), (127, 63), (128, 64), (300, 2000)]
    positions += [((37 * n) % 512, (911 * n) % 3840) for n in range(60)]
    for x, y in positions:
        assert scalar_output(grid, 3, 1, x, y) == band.words[y, x], (x, y)
    assert band.hashes[5] == scalar_hash(band.words[5])
    assert (band.half_a[0] == model.HALF_MAX).any() and (band.half_b[1] == model.HALF_MAX).any()


def check_solver_against_scalar():
    prior = model.zero_grid()
    prior[0] = (np.arange(model.GRID_ROWS)[:, None] * 977 - 30000) % 90001 - 45000
    prior[1] = (np.arange(model.GRID_COLUMNS)[None, :] * 20011 - 41000)
    matches = []
    for n in range(48):
        x = (173 * n + 11) % 512
        y = (2711 * n + 97) % 3840
        dx = ((n * 389) % 1601) - 800
        dy = ((n * 733) % 1201) - 600
        if n % 9 == 0:
            dy += 1300 if dy < 0 else -1300
        matches.append(model.Match(x, y, dx, dy, (n * 53) % 256))
    smooth, prior_register, threshold = 0x0123, 0x0007, 0x0300
    result = model.solve(matches, prior, smooth, prior_register, threshold)
    first = scalar_solve_pass(matches, [True] * len(matches), prior, smooth, prior_register)
    assert np.array_equal(result.first_pass, first)
    outliers = []
    for match in matches:
        sx, sy = model.interpolate(first, match)
        outliers.append(abs(sx - 256 * match.dx) + abs(sy - 256 * match.dy) > 256 * threshold)
    assert outliers == result.outliers and 0 < sum(outliers) < len(matches)
    second = scalar_solve_pass(matches, [not flag for flag in outliers], prior, smooth,
                               prior_register)
    assert np.array_equal(result.solution, second)


def check_half_rounding():
    # 1/64 pixel of full displacement: both halves round half up, to +1 and 0
    half_a, half_b = model.half_displacements(model.zero_grid() + 1024)
    assert (half_a[0] == 1).all() and (half_b[0] == 0).all()
    assert (half_a[1] == 1).all() and (half_b[1] == 0).all()


def check_sweep_clamp():
    # a data mean just above the range end, from rounding in the spread
    prior = model.zero_grid() + model.DISPLACEMENT_MAX
    matches = [model.Match(128, 640, 2047, 2047, 8)] * 64
    result = model.solve(matches, prior, 0, 0, 0x0200)
    assert result.clamped > 0
    assert result.solution.max() == model.DISPLACEMENT_MAX


def check_sequencing():
    warped = []
    saved = model.warp_band
    model.warp_band = lambda grid, frame, seam: warped.append((seam, frame, grid.copy())) or \
        model.BandResult(seam, frame, None, None, None, None)
    try:
        stitcher = model.Stitcher()
        one = model.encode_match(model.Match(10, 10, 256, 0, 255))

        # halted: everything is discarded
        stitcher.match_beat(one, True, 0)
        stitcher.band(0, 0)
        assert not stitcher.solves and not warped

        # a seam 1 band right after START halts the block
        stitcher.start()
        stitcher.band(1, 0)
        assert stitcher.band_skipped == 1 and not stitcher.running
        stitcher.match_beat(one, True, 0)
        assert not stitcher.solves and not warped

        stitcher.start()
        stitcher.match_beat(one, True, 0)
        stitcher.match_beat(one, True, 1)
        assert len(stitcher.solves) == 2 and not warped

        # seam 0 list of the next frame waits for the seam 0 band
        stitcher.match_beat(one, True, 0)
        assert len(stitcher.solves) == 2 and stitcher.pending_beats
        stitcher.band(0, 0)
        assert len(stitcher.solves) == 3 and [w[:2] for w in warped] == [(0, 0)]

        # seam 0 band again while seam 1 is expected: the block halts
        stitcher.match_beat(one, False, 1)
        stitcher.band(0, 1)
        assert stitcher.band_skipped == 2 and not stitcher.running
        assert stitcher.state == [model.IDLE, model.IDLE]
        assert (stitcher.match_seam, stitcher.band_seam) == (0, 0)
        assert not stitcher.pending_beats and not stitcher.pending_bands
        assert [w[:2] for w in warped] == [(0, 0)] and len(stitcher.solves) == 3

        # halted: the rest of the seam 1 list and a seam 0 band are discarded
        stitcher.match_beat(one, True, 1)
        stitcher.band(0, 1)
        assert len(stitcher.solves) == 3 and len(warped) == 1

        # after START a seam 1 band halts the block again, and after the next
        # START the list is seam 0's, solved from the solution stored before
        # the first halt
        stitcher.start()
        stitcher.band(1, 2)
        assert stitcher.band_skipped == 3 and not stitcher.running
        assert len(stitcher.solves) == 3 and len(warped) == 1
        stitcher.start()
        stitcher.match_beat(one, True, 0)
        assert stitcher.solves[3].seam == 0
        assert np.array_equal(stitcher.solves[3].result.prior, stitcher.solves[2].result.solution)
        stitcher.band(0, 2)
        assert [w[:2] for w in warped] == [(0, 0), (0, 2)]
        assert np.array_equal(warped[1][2], stitcher.solves[3].result.solution)

        # a seam 1 band when seam 0 is expected halts with both seams READY
        stitcher.match_beat(one, True, 1)
        stitcher.band(1, 2)
        stitcher.match_beat(one, True, 0)
        stitcher.match_beat(one, True, 1)
        assert stitcher.state == [model.READY, model.READY] and stitcher.band_seam == 0
        stitcher.band(1, 3)
        assert stitcher.band_skipped == 4 and not stitcher.running
        assert stitcher.state == [model.IDLE, model.IDLE]
        stitcher.band(0, 3)
        assert [w[:2] for w in warped] == [(0, 0), (0, 2), (1, 2)]
        stitcher.start()
        stitcher.match_beat(one, True, 0)
        assert np.array_equal(stitcher.solves[-1].result.prior, stitcher.solves[-3].result.solution)

        # view B alone shows seam 0 where seam 1 is expected: the block halts
        stitcher.band(0, 4)
        stitcher.match_beat(one, True, 1)
        assert stitcher.state[1] == model.READY and stitcher.band_seam == 1
        stitcher.band(1, 4, seam_b=0)
        assert stitcher.band_skipped == 5 and not stitcher.running
        assert stitcher.state == [model.IDLE, model.IDLE] and stitcher.band_seam == 0
        assert [w[:2] for w in warped] == [(0, 0), (0, 2), (1, 2), (0, 4)]

        # core reset clears the prior-valid flags
        stitcher.core_reset()
        stitcher.start()
        stitcher.match_beat(one, True, 0)
        assert not stitcher.solves[-1].result.prior.any()
    finally:
        model.warp_band = saved


def frame_lists(stitcher, frame):
    # dx differs from frame to frame, so each frame has a solution of its own
    for seam in range(2):
        match = model.Match(10 + 200 * seam, 40, 64 * (frame + 1), 0, 255)
        stitcher.match_beat(model.encode_match(match), True, seam)


def expect_halted(stitcher, skipped):
    assert stitcher.band_skipped == skipped and not stitcher.running
    assert stitcher.state == [model.IDLE, model.IDLE]
    assert (stitcher.match_seam, stitcher.band_seam) == (0, 0)
    assert not stitcher.pending_beats and not stitcher.pending_bands
    assert stitcher.prior_valid == [True, True]


def check_restart_paths(lose):
    warped = []
    saved = model.warp_band
    model.warp_band = lambda grid, frame, seam: warped.append((seam, frame, grid.copy())) or \
        model.BandResult(seam, frame, None, None, None, None)
    try:
        stitcher = model.Stitcher()
        stitcher.start()
        frame_lists(stitcher, 0)
        assert stitcher.state == [model.READY, model.READY]
        lose(stitcher)
        expect_halted(stitcher, 1)
        assert not warped and len(stitcher.solves) == 2

        # halted: the rest of frame 0 is discarded
        stitcher.band(1, 0)
        stitcher.match_beat(model.encode_match(model.Match(0, 0, 0, 0, 0)), True, 0)
        assert not warped and len(stitcher.solves) == 2

        # START in the gap: frame 1 is solved from the frame 0 solutions and
        # each band is warped with the solution of its own frame
        stitcher.start()
        frame_lists(stitcher, 1)
        solves = stitcher.solves
        assert [record.seam for record in solves] == [0, 1, 0, 1]
        assert np.array_equal(solves[2].result.prior, solves[0].result.solution)
        assert np.array_equal(solves[3].result.prior, solves[1].result.solution)
        assert not np.array_equal(solves[2].result.solution, solves[0].result.solution)
        stitcher.band(0, 1)
        stitcher.band(1, 1)
        assert [w[:2] for w in warped] == [(0, 1), (1, 1)]
        assert np.array_equal(warped[0][2], solves[2].result.solution)
        assert np.array_equal(warped[1][2], solves[3].result.solution)
        assert stitcher.running and stitcher.band_skipped == 1
    finally:
        model.warp_band = saved


# The seam 0 band of the first frame after START is lost on both views, and
# the seam 1 band that follows halts the block
def check_first_band_lost():
    check_restart_paths(lambda stitcher: stitcher.band(1, 0))


# View B alone loses that band, with view A on seam 0, and the other way round
def check_first_band_lost_on_one_view():
    check_restart_paths(lambda stitcher: stitcher.band(0, 0, seam_b=1))
    check_restart_paths(lambda stitcher: stitcher.band(1, 0, seam_b=0))


CHECKS = [
    check_uniform_prior,
    check_weights,
    check_match_fields,
    check_single_pixel,
    check_row_hash,
    check_band_against_scalar,
    check_solver_against_scalar,
    check_half_rounding,
    check_sweep_clamp,
    check_sequencing,
    check_first_band_lost,
    check_first_band_lost_on_one_view,
]


def main():
    failed = 0
    for check in CHECKS:
        try:
            check()
            print("PASS %s" % check.__name__)
        except AssertionError as error:
            failed += 1
            print("FAIL %s %s" % (check.__name__, error))
    print("%d passed, %d failed" % (len(CHECKS) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
