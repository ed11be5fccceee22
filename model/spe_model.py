"""Bit-exact reference model of Arjuno-SPE."""

import math

BANDS = 16
CHANNELS = 3
BASIS = 8
TILE_COLUMNS = 12
TILE_ROWS = 9
TILES = TILE_COLUMNS * TILE_ROWS

# Register reset values
DEFAULT_ITERATIONS = 256
DEFAULT_ALPHA = 16
DEFAULT_TILE_W = 320
DEFAULT_TILE_H = 240

# Register offsets
REG_CTRL = 0x004
REG_GEOMETRY = 0x008
REG_ITERATIONS = 0x00C
REG_ALPHA = 0x010
REG_STEP = (0x014, 0x01C)
REG_BETA = (0x018, 0x020)

ADAPTIVE = 0
FIXED = 1


# Fixed-point helpers

def sat_s(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def sat_u(value, bits):
    return max(0, min((1 << bits) - 1, value))


def pack(values, width):
    word = 0
    for i, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * i)
    return word


def reciprocal(size):
    return (1 << 19) // size


# Interpolation

def axis_weight(position, size, recip, count):
    u2 = 2 * position + 1 - size
    if u2 < 0:
        return 0, 1, 0
    i0 = u2 // (2 * size)
    d = u2 - 2 * size * i0
    weight = (d * recip) >> 10
    if i0 >= count - 1:
        i0 = count - 1
        weight = 0
    return i0, min(i0 + 1, count - 1), weight


def column_blend(bank, column, j0, j1, wy):
    top = bank[j0 * TILE_COLUMNS + column]
    bottom = bank[j1 * TILE_COLUMNS + column]
    return [t0 + ((wy * (t1 - t0)) >> 10) for t0, t1 in zip(top, bottom)]


def pixel_blend(left, right, wx):
    return [v0 + ((wx * (v1 - v0)) >> 10) for v0, v1 in zip(left, right)]


def project(bands, coefficients):
    out = []
    for c in range(CHANNELS):
        row = coefficients[c * BANDS:(c + 1) * BANDS]
        acc = sum(band * coef for band, coef in zip(bands, row))
        out.append(sat_u((acc + 128) >> 8, 16))
    return out


class LineCoefficients:
    """Per-line view of the active matrix bank, as spe_interp prepares it."""

    def __init__(self, bank, y, tile_w, tile_h):
        self.bank = bank
        self.tile_w = tile_w
        self.recip_w = reciprocal(tile_w)
        j0, j1, wy = axis_weight(y, tile_h, reciprocal(tile_h), TILE_ROWS)
        if bank is None:
            self.columns = None
        else:
            self.columns = [column_blend(bank, i, j0, j1, wy) for i in range(TILE_COLUMNS)]

    def at(self, x):
        if self.columns is None:
            return [0] * (CHANNELS * BANDS)
        i0, i1, wx = axis_weight(x, self.tile_w, self.recip_w, TILE_COLUMNS)
        return pixel_blend(self.columns[i0], self.columns[i1], wx)


def tile_of(x, y, tile_w, tile_h):
    if x >= TILE_COLUMNS * tile_w or y >= TILE_ROWS * tile_h:
        return None
    return (y // tile_h) * TILE_COLUMNS + x // tile_w


# Solver

def gram(basis):
    """basis[k][b] -> (G[k][l], eG)."""
    raw = [[sum(basis[k][b] * basis[l][b] for b in range(BANDS)) for l in range(BASIS)] for k in range(BASIS)]
    largest = max(raw[k][k] for k in range(BASIS))
    exponent = 0
    while (largest >> exponent) >= 1 << 16:
        exponent += 1
    return [[value >> exponent for value in row] for row in raw], exponent


def mantissas(sums):
    largest = max(sums)
    exponent = 0
    while (largest >> exponent) >= 1 << 16:
        exponent += 1
    return [s >> exponent for s in sums]


def solve_tile(sums, basis, g_matrix, g_exponent, iterations, step, beta):
    m = mantissas(sums)
    c = [sat_u(sum(basis[k][b] * m[b] for b in range(BANDS)) >> g_exponent, 24) for k in range(BASIS)]
    w = [0] * BASIS
    wp = [0] * BASIS
    for _ in range(iterations):
        y = [sat_s(w[k] + ((beta * (w[k] - wp[k])) >> 16), 24) for k in range(BASIS)]
        wn = []
        for k in range(BASIS):
            g = sum(g_matrix[k][l] * y[l] for l in range(BASIS)) - (c[k] << 16)
            gt = g >> 16
            wn.append(max(0, sat_s(y[k] - ((step * gt) >> 15), 24)))
        wp = w
        w = wn
    return w


def solve_tiles_batch(sums, basis, g_matrix, g_exponent, iterations, step, beta):
    """Same arithmetic as solve_tile over many tiles at once (int64 holds every intermediate)."""
    import numpy as np

    sums = np.asarray(sums, dtype=np.int64)
    largest = sums.max(axis=1)
    exponent = np.zeros(len(sums), dtype=np.int64)
    while True:
        over = (largest >> exponent) >= 1 << 16
        if not over.any():
            break
        exponent += over
    m = sums >> exponent[:, None]
    b_matrix = np.asarray(basis, dtype=np.int64)
    g = np.asarray(g_matrix, dtype=np.int64)
    c = np.clip((m @ b_matrix.T) >> g_exponent, 0, (1 << 24) - 1)
    low, high = -(1 << 23), (1 << 23) - 1
    w = np.zeros_like(c)
    wp = np.zeros_like(c)
    for _ in range(iterations):
        y = np.clip(w + ((beta * (w - wp)) >> 16), low, high)
        gt = (y @ g.T - (c << 16)) >> 16
        wn = np.maximum(0, np.clip(y - ((step * gt) >> 15), low, high))
        wp = w
        w = wn
    return w


# Former

def form_matrix(weights, matrices, previous, blend, alpha, fixed_index, round_away=True):
    total = sum(weights)
    if total == 0:
        if blend:
            return list(previous)
        return list(matrices[fixed_index])

    shares = [(w << 16) // total for w in weights]
    formed = []
    for i in range(CHANNELS * BANDS):
        acc = sum(shares[k] * matrices[k][i] for k in range(BASIS))
        formed.append(sat_s((acc + (1 << 15)) >> 16, 16))
    if not blend:
        return formed

    result = []
    for new, old in zip(formed, previous):
        d = new - old
        p = d * alpha
        if round_away:
            if d > 0:
                increment = (p + 255) >> 8
            elif d < 0:
                increment = -((-p + 255) >> 8)
            else:
                increment = 0
        else:
            increment = (p + 128) >> 8
        result.append(old + increment)
    return result


# Basis sets

BAND_CENTRES = [400 + 20 * b for b in range(BANDS)]


def planck(temperature):
    values = []
    for wavelength in BAND_CENTRES:
        metres = wavelength * 1e-9
        values.append(1.0 / (metres ** 5 * (math.exp(1.4388e-2 / (metres * temperature)) - 1.0)))
    return values


def gaussian(centre, width):
    return [math.exp(-0.5 * ((wavelength - centre) / width) ** 2) for wavelength in BAND_CENTRES]


def skewed_gaussian(centre, width_below, width_above):
    values = []
    for wavelength in BAND_CENTRES:
        width = width_below if wavelength < centre else width_above
        values.append(math.exp(-0.5 * ((wavelength - centre) / width) ** 2))
    return values


def peak_normalized(values):
    peak = max(values)
    return [v / peak for v in values]


def blend_shapes(*terms):
    acc = [0.0] * BANDS
    for weight, shape in terms:
        acc = [a + weight * s for a, s in zip(acc, peak_normalized(shape))]
    return acc


def ripple(values, depth, period, phase):
    return [v * (1 + depth * math.sin(2 * math.pi * (wavelength - 400) / period + phase))
            for v, wavelength in zip(values, BAND_CENTRES)]


def observer_rgb():
    """Linear sRGB sensitivities per band, from Gaussian-lobe shapes close to the CIE 1931 observer."""
    x_bar = [1.056 * a + 0.362 * b - 0.065 * c for a, b, c in zip(
        skewed_gaussian(599.8, 37.9, 31.0), skewed_gaussian(442.0, 16.0, 26.7), skewed_gaussian(501.1, 20.4, 26.2))]
    y_bar = [0.821 * a + 0.286 * b for a, b in zip(
        skewed_gaussian(568.8, 46.9, 40.5), skewed_gaussian(530.9, 16.3, 31.1))]
    z_bar = [1.217 * a + 0.681 * b for a, b in zip(
        skewed_gaussian(437.0, 11.8, 36.0), skewed_gaussian(459.0, 26.0, 13.8))]
    to_rgb = [(3.2406, -1.5372, -0.4986), (-0.9689, 1.8758, 0.0415), (0.0557, -0.2040, 1.0570)]
    return [[r[0] * x + r[1] * y + r[2] * z for x, y, z in zip(x_bar, y_bar, z_bar)] for r in to_rgb]


# A gain cap keeps narrow-band sources from blowing up the weak channel. They keep part of their cast, as a camera would.
GAIN_CAP = 4.0


def white_balanced_matrix(spectrum):
    """Q3.12 rows that map this illuminant (any scale) to equal channels at its band mean."""
    rgb = observer_rgb()
    mean = sum(spectrum) / BANDS
    responses = [sum(r * s for r, s in zip(row, spectrum)) for row in rgb]
    largest_gain = GAIN_CAP * mean / max(responses)
    rows = []
    for c in range(CHANNELS):
        gain = mean / responses[c] if responses[c] > 0 else largest_gain
        gain = min(gain, largest_gain)
        rows.append([sat_s(int(round(4096 * gain * r)), 16) for r in rgb[c]])
    return rows


class BasisSet:
    def __init__(self, name, spectra):
        self.name = name
        self.names = [n for n, _ in spectra]
        self.basis = [[int(v * 65535 + 0.5) for v in peak_normalized(s)] for _, s in spectra]
        self.matrices = []
        for k in range(BASIS):
            rows = white_balanced_matrix(self.basis[k])
            self.matrices.append([v for row in rows for v in row])
        self.g_matrix, self.g_exponent = gram(self.basis)
        self.step, self.beta, self.eigenvalues = step_and_beta(self.g_matrix)

    @property
    def condition(self):
        return self.eigenvalues[-1] / self.eigenvalues[0]

    def words(self):
        words = [pack(self.basis[k], 16) for k in range(BASIS)]
        for k in range(BASIS):
            for c in range(CHANNELS):
                words.append(pack(self.matrices[k][c * BANDS:(c + 1) * BANDS], 16))
        return words


def step_and_beta(g_matrix):
    """STEP = floor(2^31 / lambda_max), BETA = round(2^16 (sqrt(kappa) - 1) / (sqrt(kappa) + 1))."""
    import numpy as np

    eigenvalues = sorted(np.linalg.eigvalsh(np.array(g_matrix, dtype=float)))
    step = int((1 << 31) // eigenvalues[-1])
    root = math.sqrt(eigenvalues[-1] / eigenvalues[0])
    beta = min(65535, int(round(65536 * (root - 1) / (root + 1))))
    return step, beta, eigenvalues


def welirang():
    return BasisSet("WELIRANG", [
        ("tungsten", planck(2856)),
        ("daylight_5000", ripple(planck(5003), 0.3, 150, 0.0)),
        ("daylight_6500", ripple(planck(6504), 0.3, 110, 1.3)),
        ("triphosphor", blend_shapes((1.0, planck(4100)), (0.8, gaussian(435, 12)),
                                     (1.2, gaussian(545, 12)), (1.0, gaussian(610, 15)))),
        ("led_cool", blend_shapes((1.0, gaussian(450, 12)), (0.9, gaussian(565, 45)))),
        ("sodium", blend_shapes((1.0, gaussian(590, 18)), (0.3, planck(2100)))),
        ("north_sky", blend_shapes((1.0, planck(12000)), (0.5, gaussian(470, 30)))),
        ("led_warm", blend_shapes((0.5, gaussian(445, 12)), (1.0, gaussian(600, 50)))),
    ])


def kawi():
    return BasisSet("KAWI", [
        ("incandescent", planck(3000)),
        ("overcast", ripple(planck(6500), 0.4, 130, 0.6)),
        ("led_violet", blend_shapes((1.0, gaussian(420, 12)), (0.9, gaussian(570, 40)))),
        ("led_neutral", blend_shapes((1.0, gaussian(460, 14)), (1.0, gaussian(600, 45)))),
        ("narrowband", blend_shapes((1.0, planck(3500)), (0.9, gaussian(490, 12)),
                                    (1.1, gaussian(545, 10)), (1.2, gaussian(620, 12)))),
        ("green_signage", gaussian(530, 25)),
        ("red_signage", blend_shapes((1.0, gaussian(640, 20)), (0.3, gaussian(450, 30)))),
        ("shade", blend_shapes((1.0, planck(9000)), (0.4, gaussian(680, 30)))),
    ])


def set_memory(sets):
    return [word for basis_set in sets for word in basis_set.words()]


# Frame and bank sequencing

FREE, FILL, READY, SOLVE = "FREE", "FILL", "READY", "SOLVE"
WRITE, COMPLETE, ACTIVE = "WRITE", "COMPLETE", "ACTIVE"

EVENT_BITS = {"LINE_SHORT": 0, "LINE_LONG": 1, "FRAME_SHORT": 2, "FRAME_LONG": 3,
              "STATS_DROPPED": 4, "PASS_DONE": 5, "BANK_SWITCH": 6}


class Pass:
    def __init__(self, number, engine):
        core = engine.core
        self.number = number
        self.mode = core["mode"]
        self.set = core["set"]
        self.fixed_index = core["fixed_index"]
        self.iterations = core["iterations"]
        self.alpha = core["alpha"]
        self.step = engine.step[self.set]
        self.beta = engine.beta[self.set]
        self.blend = engine.blend_allowed
        self.previous_bank = engine.active_bank()
        self.write_bank = next(i for i in range(2) if engine.matrix_state[i] != ACTIVE)
        self.stats_bank = None
        self.stats_frame = None
        if self.mode == ADAPTIVE:
            self.stats_bank = next(i for i in range(2) if engine.stats_state[i] == READY)
            self.stats_frame = engine.stats_frame[self.stats_bank]
        self.start_frame = engine.frame_count
        self.weights = None
        self.sums = None
        self.matrices = None


class Engine:
    """Event-level model of spe_frame_ctrl and the memories it hands over."""

    def __init__(self, sets):
        self.sets = sets
        self.registers = {"enable": 0, "mode": 0, "set": 0, "fixed_index": 0,
                          "tile_w": DEFAULT_TILE_W, "tile_h": DEFAULT_TILE_H,
                          "iterations": DEFAULT_ITERATIONS, "alpha": DEFAULT_ALPHA}
        self.step = [0, 0]
        self.beta = [0, 0]
        self.commit_pending = False
        self.core = dict(self.registers)
        self.stats_state = [FREE, FREE]
        self.stats_frame = [None, None]
        self.stats_memory = [[[0] * BANDS for _ in range(TILES)] for _ in range(2)]
        self.matrix_state = [FREE, FREE]
        self.matrix_memory = [[[0] * (CHANNELS * BANDS) for _ in range(TILES)] for _ in range(2)]
        self.matrix_pass = [None, None]
        self.blend_allowed = False
        self.fill_bank = None
        self.frame_count = -1
        self.events = 0
        self.dropped = 0
        self.running = None
        self.passes = []

    # Register writes

    def write(self, address, data):
        """AXI write; returns True for OKAY."""
        if address == REG_CTRL:
            if self.commit_pending:
                return False
            self.registers.update(enable=data & 1, mode=(data >> 1) & 1, set=(data >> 2) & 1,
                                  fixed_index=(data >> 4) & 7)
            if (data >> 8) & 1:
                self.commit_pending = True
            return True
        if address == REG_GEOMETRY:
            tile_w, tile_h = data & 0x7FF, (data >> 16) & 0x7FF
            if self.commit_pending or not (8 <= tile_w <= 1024 and 8 <= tile_h <= 1024):
                return False
            self.registers.update(tile_w=tile_w, tile_h=tile_h)
            return True
        if address == REG_ITERATIONS:
            if self.commit_pending or data & 0x3FF == 0:
                return False
            self.registers["iterations"] = data & 0x3FF
            return True
        if address == REG_ALPHA:
            if self.commit_pending or data & 0x1FF > 256:
                return False
            self.registers["alpha"] = data & 0x1FF
            return True
        for index in range(2):
            if address in (REG_STEP[index], REG_BETA[index]):
                if self.set_in_use(index):
                    return False
                target = self.step if address == REG_STEP[index] else self.beta
                target[index] = data & 0xFFFF
                return True
        return False

    def set_in_use(self, index):
        if self.core["enable"] and self.core["set"] == index:
            return True
        return self.running is not None and self.running.set == index

    def active_bank(self):
        for i in range(2):
            if self.matrix_state[i] == ACTIVE:
                return i
        return None

    # Start sequence

    def start_sequence(self, sof, previous_good):
        if self.fill_bank is not None:
            bank = self.fill_bank
            self.fill_bank = None
            if previous_good:
                for i in range(2):
                    if i != bank and self.stats_state[i] == READY:
                        self.stats_state[i] = FREE
                        self.drop()
                self.stats_state[bank] = READY
            else:
                self.stats_state[bank] = FREE

        for i in range(2):
            if self.matrix_state[i] == COMPLETE:
                for j in range(2):
                    if self.matrix_state[j] == ACTIVE:
                        self.matrix_state[j] = FREE
                self.matrix_state[i] = ACTIVE
                self.events |= 1 << EVENT_BITS["BANK_SWITCH"]
                self.blend_allowed = True

        if self.commit_pending:
            rising = self.registers["enable"] and not self.core["enable"]
            self.core = dict(self.registers)
            self.commit_pending = False
            if rising:
                self.blend_allowed = False

        if self.core["enable"] and self.core["mode"] == ADAPTIVE:
            bank = next((i for i in range(2) if self.stats_state[i] == FREE), None)
            if bank is None:
                bank = next(i for i in range(2) if self.stats_state[i] == READY)
                self.drop()
            self.stats_state[bank] = FILL
            self.fill_bank = bank
            self.stats_memory[bank] = [[0] * BANDS for _ in range(TILES)]

        if sof:
            self.frame_count += 1
        if self.fill_bank is not None:
            self.stats_frame[self.fill_bank] = self.frame_count
        self.try_pass_start()

    def drop(self):
        self.dropped += 1
        self.events |= 1 << EVENT_BITS["STATS_DROPPED"]

    def try_pass_start(self):
        if self.running is not None or not self.core["enable"] or COMPLETE in self.matrix_state:
            return
        if self.core["mode"] == ADAPTIVE and READY not in self.stats_state:
            return
        record = Pass(len(self.passes), self)
        if record.stats_bank is not None:
            self.stats_state[record.stats_bank] = SOLVE
        self.matrix_state[record.write_bank] = WRITE
        self.running = record
        self.passes.append(record)

    # Pass execution

    def run_pass(self):
        """Complete the running pass (solver then former for tiles 0..107)."""
        record = self.running
        if record is None:
            return None
        basis_set = self.sets[record.set]
        previous = self.matrix_memory[record.previous_bank] if record.previous_bank is not None else None
        record.weights = []
        record.matrices = []
        if record.mode == ADAPTIVE:
            record.sums = [list(s) for s in self.stats_memory[record.stats_bank]]
        for t in range(TILES):
            if record.mode == ADAPTIVE:
                weights = solve_tile(record.sums[t], basis_set.basis, basis_set.g_matrix, basis_set.g_exponent,
                                     record.iterations, record.step, record.beta)
            else:
                weights = [65536 if k == record.fixed_index else 0 for k in range(BASIS)]
            record.weights.append(weights)
            matrix = form_matrix(weights, basis_set.matrices, previous[t] if record.blend else None,
                                 record.blend, record.alpha, record.fixed_index)
            record.matrices.append(matrix)
        self.matrix_memory[record.write_bank] = [list(m) for m in record.matrices]
        self.matrix_state[record.write_bank] = COMPLETE
        self.matrix_pass[record.write_bank] = record.number
        if record.stats_bank is not None:
            self.stats_state[record.stats_bank] = FREE
        self.events |= 1 << EVENT_BITS["PASS_DONE"]
        self.running = None
        self.try_pass_start()
        return record

    # Pixel path

    def frame(self, pixels, previous_good=True):
        """One good frame: start sequence on its sof, statistics and projection. pixels(x, y) gives 16 bands."""
        self.start_sequence(True, previous_good)
        tile_w, tile_h = self.core["tile_w"], self.core["tile_h"]
        bank = self.active_bank()
        matrices = self.matrix_memory[bank] if bank is not None else None
        shown = self.matrix_pass[bank] if bank is not None else None
        outputs = []
        for y in range(TILE_ROWS * tile_h):
            line = LineCoefficients(matrices, y, tile_w, tile_h)
            for x in range(TILE_COLUMNS * tile_w):
                bands = pixels(x, y)
                if self.fill_bank is not None:
                    tile = tile_of(x, y, tile_w, tile_h)
                    record = self.stats_memory[self.fill_bank][tile]
                    for b in range(BANDS):
                        record[b] += bands[b]
                outputs.append(project(bands, line.at(x)))
        return outputs, shown
