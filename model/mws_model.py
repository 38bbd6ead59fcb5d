# ===========================================================================
# mws_model.py  bit-exact reference model of the stitcher
# ===========================================================================

from collections import deque
from dataclasses import dataclass, field

import numpy as np

# ---------------------------------------------------------------------------
# Geometry and limits
# ---------------------------------------------------------------------------

BAND_WIDTH        = 512
BAND_HEIGHT       = 3840
CELL_WIDTH        = 128
CELL_HEIGHT       = 64
GRID_COLUMNS      = 5
GRID_ROWS         = 61
LIST_LIMIT        = 256
SWEEPS            = 48
DISPLACEMENT_MIN  = -524288
DISPLACEMENT_MAX  = 524032
HALF_MIN          = -256
HALF_MAX          = 255
WORD_MASK         = 0xFFFFFFFF

REGISTER_RESET = {"SMOOTH": 0x0100, "PRIOR": 0x0010, "THRESHOLD": 0x0200}

# ---------------------------------------------------------------------------
# Match beats
# ---------------------------------------------------------------------------


@dataclass(frozen=True)
class Match:
    x: int
    y: int
    dx: int
    dy: int
    confidence: int


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def encode_match(match):
    return ((match.x & 0x1FF)
            | (match.y & 0xFFF) << 9
            | (match.dx & 0xFFF) << 21
            | (match.dy & 0xFFF) << 33
            | (match.confidence & 0xFF) << 45)


def decode_match(tdata):
    return Match(x=tdata & 0x1FF,
                 y=(tdata >> 9) & 0xFFF,
                 dx=to_signed(tdata >> 21, 12),
                 dy=to_signed(tdata >> 33, 12),
                 confidence=(tdata >> 45) & 0xFF)


# ---------------------------------------------------------------------------
# Grid helpers
# ---------------------------------------------------------------------------


def bilinear_weights(fx, fy):
    return ((128 - fx) * (64 - fy),
            fx * (64 - fy),
            (128 - fx) * fy,
            fx * fy)


def match_vertices(match):
    column = match.x >> 7
    row = match.y >> 6
    fx = match.x & 127
    fy = match.y & 63
    corners = ((row, column), (row, column + 1), (row + 1, column), (row + 1, column + 1))
    return corners, bilinear_weights(fx, fy)


def neighbor_counts():
    counts = np.zeros((GRID_ROWS, GRID_COLUMNS), dtype=np.int64)
    counts[:, 1:] += 1
    counts[:, :-1] += 1
    counts[1:, :] += 1
    counts[:-1, :] += 1
    return counts


def neighbor_sums(grid):
    sums = np.zeros_like(grid)
    sums[:, :, 1:] += grid[:, :, :-1]
    sums[:, :, :-1] += grid[:, :, 1:]
    sums[:, 1:, :] += grid[:, :-1, :]
    sums[:, :-1, :] += grid[:, 1:, :]
    return sums


def zero_grid():
    return np.zeros((2, GRID_ROWS, GRID_COLUMNS), dtype=np.int64)


# ---------------------------------------------------------------------------
# Solver steps
# ---------------------------------------------------------------------------


def spread(matches, keep):
    weight = np.zeros((GRID_ROWS, GRID_COLUMNS), dtype=np.int64)
    disparity = zero_grid()
    for match, kept in zip(matches, keep):
        if not kept:
            continue
        corners, weights = match_vertices(match)
        for (row, column), w in zip(corners, weights):
            a = (match.confidence * w + 4096) >> 13
            weight[row, column] += a
            disparity[0, row, column] += (a * match.dx + 8) >> 4
            disparity[1, row, column] += (a * match.dy + 8) >> 4
    assert weight.max() < 1 << 24
    assert np.abs(disparity).max() < 1 << 23
    return weight, disparity


def reciprocal(weight, disparity, prior, smooth, prior_weight):
    divisor = weight + smooth * neighbor_counts() + prior_weight
    gain = (smooth << 17) // divisor
    error = (disparity << 12) - weight * prior
    correction = np.sign(error) * (np.abs(error) // (16 * divisor))
    assert gain.max() < 1 << 16
    assert np.abs(correction).max() < 1 << 16
    return gain, correction


def run_sweeps(gain, correction, prior):
    neighbors = neighbor_counts()
    iterate = prior.copy()
    clamped = 0
    for _ in range(SWEEPS):
        pull = neighbor_sums(iterate) - neighbors * prior
        step = (gain * pull + (1 << 16)) >> 17
        unclamped = prior + 16 * correction + step
        iterate = np.clip(unclamped, DISPLACEMENT_MIN, DISPLACEMENT_MAX)
        clamped += int(np.count_nonzero(iterate != unclamped))
    return iterate, clamped


def solve_pass(matches, keep, prior, smooth, prior_weight):
    weight, disparity = spread(matches, keep)
    gain, correction = reciprocal(weight, disparity, prior, smooth, prior_weight)
    return run_sweeps(gain, correction, prior)


def interpolate(grid, match):
    corners, weights = match_vertices(match)
    values = []
    for component in range(2):
        total = sum(w * int(grid[component, row, column])
                    for (row, column), w in zip(corners, weights))
        values.append((total + 4096) >> 13)
    return values


def find_outliers(matches, grid, threshold):
    flags = []
    for match in matches:
        sx, sy = interpolate(grid, match)
        residual = abs(sx - 256 * match.dx) + abs(sy - 256 * match.dy)
        flags.append(residual > 256 * threshold)
    return flags


@dataclass
class SolveResult:
    solution: np.ndarray
    first_pass: np.ndarray
    prior: np.ndarray
    outliers: list
    smooth: int
    prior_weight: int
    threshold: int
    clamped: int


def solve(matches, prior, smooth, prior_register, threshold):
    prior_weight = max(prior_register, 1)
    first, first_clamped = solve_pass(matches, [True] * len(matches), prior, smooth, prior_weight)
    outliers = find_outliers(matches, first, threshold)
    keep = [not flag for flag in outliers]
    second, second_clamped = solve_pass(matches, keep, prior, smooth, prior_weight)
    return SolveResult(second, first, prior, outliers, smooth, prior_weight, threshold,
                       first_clamped + second_clamped)


# ---------------------------------------------------------------------------
# Pixel stimulus
# ---------------------------------------------------------------------------


def view_channels(frame, seam, view):
    y = np.arange(BAND_HEIGHT, dtype=np.uint64)[:, None]
    x = np.arange(BAND_WIDTH, dtype=np.uint64)[None, :]
    mask = np.uint64(WORD_MASK)
    base = np.uint64((101 * (4 * frame + 2 * seam + view)) & WORD_MASK)
    k = (x + np.uint64(512) * y) & mask
    h = ((k * np.uint64(2654435761)) & mask) >> np.uint64(24)
    luma = ((np.uint64(5) * x + np.uint64(3) * y + base) ^ (h & np.uint64(31))) & np.uint64(1023)
    blue = (np.uint64(2) * x + np.uint64(512) + np.uint64(37) * base - y) & np.uint64(1023)
    red = ((((k ^ (k >> np.uint64(7))) * np.uint64(40503)) & mask) >> np.uint64(16)) & np.uint64(1023)
    return np.stack([luma, blue, red]).astype(np.int64)


def pixel_words(channels):
    return channels[0] + (channels[1] << 10) + (channels[2] << 20)


# ---------------------------------------------------------------------------
# Warp
# ---------------------------------------------------------------------------


def pixel_sums(grid, component):
    x = np.arange(BAND_WIDTH, dtype=np.int64)
    y = np.arange(BAND_HEIGHT, dtype=np.int64)
    column = x >> 7
    row = y >> 6
    fx = (x & 127)[None, :]
    fy = (y & 63)[:, None]
    d = grid[component]
    top = d[row][:, column]
    top_right = d[row][:, column + 1]
    bottom = d[row + 1][:, column]
    bottom_right = d[row + 1][:, column + 1]
    return ((128 - fx) * (64 - fy) * top + fx * (64 - fy) * top_right
            + (128 - fx) * fy * bottom + fx * fy * bottom_right)


def half_displacements(grid):
    half_a = []
    half_b = []
    for component in range(2):
        total = pixel_sums(grid, component)
        half_a.append(np.clip((total + (1 << 23)) >> 24, HALF_MIN, HALF_MAX))
        half_b.append(np.clip(((1 << 23) - total) >> 24, HALF_MIN, HALF_MAX))
    return half_a, half_b


def sample_view(channels, half):
    x = np.arange(BAND_WIDTH, dtype=np.int64)[None, :]
    y = np.arange(BAND_HEIGHT, dtype=np.int64)[:, None]
    position_x = 64 * x + half[0]
    position_y = 64 * y + half[1]
    left = position_x >> 6
    top = position_y >> 6
    ax = position_x & 63
    ay = position_y & 63
    left_tap = np.clip(left, 0, BAND_WIDTH - 1)
    right_tap = np.clip(left + 1, 0, BAND_WIDTH - 1)
    top_tap = np.clip(top, 0, BAND_HEIGHT - 1)
    bottom_tap = np.clip(top + 1, 0, BAND_HEIGHT - 1)
    samples = []
    for plane in channels:
        value = ((64 - ax) * (64 - ay) * plane[top_tap, left_tap]
                 + ax * (64 - ay) * plane[top_tap, right_tap]
                 + (64 - ax) * ay * plane[bottom_tap, left_tap]
                 + ax * ay * plane[bottom_tap, right_tap] + 2048) >> 12
        samples.append(value)
    return np.stack(samples)


def blend(sample_a, sample_b):
    weight = 2 * np.arange(BAND_WIDTH, dtype=np.int64) + 1
    return sample_a + ((weight * (sample_b - sample_a) + 512) >> 10)


def row_hashes(words):
    exponents = np.arange(BAND_WIDTH - 1, -1, -1)
    powers = np.array([pow(31, int(e), 1 << 32) for e in exponents], dtype=np.uint64)
    # uint64 products and sums wrap modulo 2^64, which keeps the low 32 bits exact
    terms = words.astype(np.uint64) * powers
    return (terms.sum(axis=1, dtype=np.uint64) & np.uint64(WORD_MASK)).astype(np.int64)


@dataclass
class BandResult:
    seam: int
    frame: int
    hashes: np.ndarray
    words: np.ndarray
    half_a: list
    half_b: list


def warp_band(grid, frame, seam):
    half_a, half_b = half_displacements(grid)
    sample_a = sample_view(view_channels(frame, seam, 0), half_a)
    sample_b = sample_view(view_channels(frame, seam, 1), half_b)
    words = pixel_words(blend(sample_a, sample_b))
    return BandResult(seam, frame, row_hashes(words), words, half_a, half_b)


def grid_row_words(grid):
    words = []
    for row in range(GRID_ROWS):
        word = 0
        for column in range(GRID_COLUMNS):
            dx = int(grid[0, row, column]) & 0xFFFFFF
            dy = int(grid[1, row, column]) & 0xFFFFFF
            word |= (dx | dy << 24) << (48 * column)
        words.append(word)
    return words


# ---------------------------------------------------------------------------
# Seam sequencing
# ---------------------------------------------------------------------------

IDLE, INTAKE, SOLVING, READY, WARPING = "IDLE", "INTAKE", "SOLVING", "READY", "WARPING"


@dataclass
class SolveRecord:
    seam: int
    stored: int
    dropped: int
    result: SolveResult


@dataclass
class Stitcher:
    registers: dict = field(default_factory=lambda: dict(REGISTER_RESET))
    solves: list = field(default_factory=list)
    bands: list = field(default_factory=list)
    band_skipped: int = 0
    protocol_errors: int = 0

    def __post_init__(self):
        self.core_reset()

    # Resets and registers

    def core_reset(self):
        self.running = False
        self.state = [IDLE, IDLE]
        self.prior_valid = [False, False]
        self.solution = [zero_grid(), zero_grid()]
        self.match_seam = 0
        self.band_seam = 0
        self.list_matches = []
        self.list_dropped = 0
        self.drop_count = 0
        self.match_count = [0, 0]
        self.outlier_count = [0, 0]
        self.pending_beats = deque()
        self.pending_bands = deque()

    def cfg_reset(self):
        self.registers = dict(REGISTER_RESET)

    def write(self, name, value):
        self.registers[name] = value & 0xFFFF

    def start(self):
        if self.running:
            return
        self.running = True
        self.match_seam = 0
        self.band_seam = 0

    # Solves run at once here, so none is still running at a halt, and every
    # solution stored before it stays as the prior of its seam.
    def halt(self):
        self.band_skipped += 1
        self.running = False
        self.state = [IDLE, IDLE]
        self.match_seam = 0
        self.band_seam = 0
        self.list_matches = []
        self.list_dropped = 0
        self.pending_beats.clear()
        self.pending_bands.clear()

    # Stream inputs

    def match_beat(self, tdata, tlast, tuser):
        if not self.running:
            return
        self.pending_beats.append((tdata, tlast, tuser))
        self.advance()

    # seam_b is the seam of the band that view B sends at the same time, where
    # it differs from view A's. After START each view takes the first band
    # start of either seam, so a seam 1 band there, on one view or both,
    # halts the block in try_band like any band of the unexpected seam.
    def band(self, seam, frame, seam_b=None):
        if not self.running:
            return
        seam_b = seam if seam_b is None else seam_b
        self.pending_bands.append((seam, frame, seam_b))
        self.advance()

    # Progress

    def advance(self):
        moved = True
        while moved:
            moved = False
            while self.pending_beats and self.state[self.match_seam] in (IDLE, INTAKE):
                self.take_beat(*self.pending_beats.popleft())
                moved = True
            if self.pending_bands and self.try_band():
                moved = True

    def take_beat(self, tdata, tlast, tuser):
        seam = self.match_seam
        if tuser != seam or tdata >> 53:
            self.protocol_errors += 1
        if self.state[seam] == IDLE:
            self.state[seam] = INTAKE
            self.list_matches = []
            self.list_dropped = 0
        match = decode_match(tdata)
        if match.y >= BAND_HEIGHT or len(self.list_matches) >= LIST_LIMIT:
            self.list_dropped += 1
            self.drop_count = min(self.drop_count + 1, 0xFFFF)
        else:
            self.list_matches.append(match)
        # The solve runs at once here, while the hardware may start it later.
        # Both agree as long as no register write falls between the two.
        if tlast:
            self.state[seam] = SOLVING
            self.match_seam = 1 - seam
            self.match_count[seam] = len(self.list_matches)
            self.run_solve(seam, self.list_matches, self.list_dropped)

    def run_solve(self, seam, matches, dropped):
        prior = self.solution[seam] if self.prior_valid[seam] else zero_grid()
        result = solve(matches, prior,
                       self.registers["SMOOTH"],
                       self.registers["PRIOR"],
                       self.registers["THRESHOLD"])
        self.solution[seam] = result.solution
        self.prior_valid[seam] = True
        self.outlier_count[seam] = sum(result.outliers)
        self.solves.append(SolveRecord(seam, len(matches), dropped, result))
        self.state[seam] = READY

    def try_band(self):
        seam, frame, seam_b = self.pending_bands[0]
        if seam != self.band_seam or seam_b != self.band_seam:
            self.halt()
            return False
        if self.state[seam] != READY:
            return False
        self.pending_bands.popleft()
        self.state[seam] = WARPING
        self.bands.append(warp_band(self.solution[seam], frame, seam))
        self.state[seam] = IDLE
        self.band_seam = 1 - seam
        return True
