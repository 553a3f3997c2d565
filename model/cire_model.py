import math

import numpy as np

SIZE = 64
PIXELS = SIZE * SIZE
FRAME_FULL = (1 << 32) - 1
MANTISSA_FULL = 65535
BEATS = 1 + PIXELS // 4


def bit_length(value):
    return int(value).bit_length()


def wrap16(value):
    return ((int(value) + 0x8000) & 0xFFFF) - 0x8000


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# EVENT LINK

def pack_event(a_x, a_y, a_z, cos_half, width):
    word = 0
    for shift, field in ((0, a_x), (20, a_y), (40, a_z), (60, cos_half)):
        word |= (int(field) & 0xFFFFF) << shift
    return word | ((int(width) & 0xFFFF) << 80)


def unpack_event(word):
    return {
        "a_x": signed(word, 20),
        "a_y": signed(word >> 20, 20),
        "a_z": signed(word >> 40, 20),
        "cos_half": signed(word >> 60, 20),
        "width": (word >> 80) & 0xFFFF,
    }


# TABLES

class Tables:
    def __init__(self, row_cos, row_sin, col_sin, col_cos, gauss):
        self.row_cos = np.array([signed(v, 16) for v in row_cos], dtype=np.int64)
        self.row_sin = np.array([signed(v, 16) for v in row_sin], dtype=np.int64)
        self.col_sin = np.array([signed(v, 16) for v in col_sin], dtype=np.int64)
        self.col_cos = np.array([signed(v, 16) for v in col_cos], dtype=np.int64)
        self.gauss = np.array([v & 0xFFFF for v in gauss], dtype=np.int64)

    def register_words(self):
        """ROW, COL and GAUSS register values in address order."""
        words = []
        for y in range(SIZE):
            words.append((int(self.row_cos[y]) & 0xFFFF) | ((int(self.row_sin[y]) & 0xFFFF) << 16))
        for x in range(SIZE):
            words.append((int(self.col_sin[x]) & 0xFFFF) | ((int(self.col_cos[x]) & 0xFFFF) << 16))
        for i in range(32):
            words.append(int(self.gauss[i]))
        return words


# BACKPROJECTION

def event_weights(tables, event):
    fields = unpack_event(event) if isinstance(event, int) else event
    width = max(fields["width"], 1)
    recip = ((1 << 24) - 1) // width

    h = (tables.col_sin * fields["a_x"] + tables.col_cos * fields["a_z"]) >> 14
    t = (tables.row_cos[:, None] * h[None, :]) >> 14
    r = (tables.row_sin * fields["a_y"]) >> 14
    dot = t + r[:, None]
    miss = np.abs(dot - fields["cos_half"])
    index = np.minimum((miss * recip) >> 21, 31)
    return tables.gauss[index].reshape(PIXELS)


class Frame:
    def __init__(self):
        self.clear()

    def clear(self):
        self.pixels = np.zeros(PIXELS, dtype=np.int64)
        self.total = 0
        self.events = 0
        self.saturated = False

    def add(self, weights, repeat=1):
        # Adds of non-negative weights saturate to the same value in any order, so a
        # repeated event is counted in one step.
        raw = self.pixels + weights * repeat
        if np.any(raw > FRAME_FULL):
            self.saturated = True
        target = np.minimum(raw, FRAME_FULL)
        self.total += int(np.sum(target - self.pixels))
        self.pixels = target
        self.events += repeat

    @property
    def maximum(self):
        return int(self.pixels.max())


# KERNEL

def kernel_taps(ram, k):
    return np.array([[ram[16 * i + j] & 0xFFFF for j in range(k)] for i in range(k)], dtype=np.int64)


def kernel_sums(taps):
    k = taps.shape[0]
    c = (k - 1) >> 1
    quadrants = [
        int(taps[: c + 1, : c + 1].sum()),
        int(taps[: c + 1, c:].sum()),
        int(taps[c:, : c + 1].sum()),
        int(taps[c:, c:].sum()),
    ]
    return int(taps.sum()), quadrants, min(quadrants)


# CONVOLUTION

def convolve(image, taps, adjoint):
    """Pass one (adjoint False) or pass two window sums over a 64x64 mantissa image."""
    k = taps.shape[0]
    c = (k - 1) >> 1
    pad = 16
    padded = np.zeros((SIZE + 2 * pad, SIZE + 2 * pad), dtype=image.dtype)
    padded[pad:pad + SIZE, pad:pad + SIZE] = image.reshape(SIZE, SIZE)
    result = np.zeros((SIZE, SIZE), dtype=image.dtype)
    for i in range(k):
        for j in range(k):
            if taps[i, j] == 0:
                continue
            dy, dx = (i - c, j - c) if adjoint else (c - i, c - j)
            window = padded[pad + dy:pad + dy + SIZE, pad + dx:pad + dx + SIZE]
            result += taps[i, j] * window
    return result.reshape(PIXELS)


# DECONVOLUTION

def divide_ratio(frame_pixel, conv, u):
    if conv == 0 or frame_pixel == 0:
        return 0, False
    if u >= 56:
        return MANTISSA_FULL, True
    if u <= -80:
        return 0, False
    q = (frame_pixel << u) // conv if u >= 0 else frame_pixel // (conv << -u)
    if q > MANTISSA_FULL:
        return MANTISSA_FULL, True
    return q, False


class Result:
    pass


def deconvolve(frame_pixels, frame_sum, frame_max, taps, iterations):
    s, quadrants, qmin = kernel_sums(taps)
    res = Result()
    res.kernel_sum = s
    res.quadrants = quadrants
    res.qmin = qmin
    res.trace = []

    s0 = max(0, bit_length(frame_sum) - 16)
    m0 = frame_sum >> s0
    xe = wrap16(s0 - 12)
    me = np.full(PIXELS, m0, dtype=np.int64)
    me_max = m0
    xr = 0
    mr_max = 0
    saturations = 0
    frame_list = [int(v) for v in frame_pixels]

    for n in range(1, iterations + 1):
        if n == 1:
            xr = wrap16(bit_length(frame_max) - xe - bit_length(m0) - bit_length(qmin) + 2)
        else:
            xr = wrap16(xr + bit_length(mr_max) - 15)

        # pass one
        u = wrap16(16 - xe - xr)
        conv = convolve(me, taps, adjoint=False)
        mr = np.zeros(PIXELS, dtype=np.int64)
        zero_denominators = 0
        for p in range(PIXELS):
            c_p = int(conv[p])
            if c_p == 0:
                zero_denominators += 1
            q, sat = divide_ratio(frame_list[p], c_p, u)
            mr[p] = q
            saturations += sat
        mr_max = int(mr.max())

        # pass two
        corr = convolve(mr, taps, adjoint=True)
        v = max(0, bit_length(me_max) + bit_length(mr_max) + bit_length(s) - 16)
        me = (me * corr) >> v
        assert int(me.max()) <= MANTISSA_FULL
        xe = wrap16(xe + xr - 16 + v)
        me_max = int(me.max())
        res.trace.append({"n": n, "xr": xr, "u": u, "mr_max": mr_max, "v": v, "xe": xe,
                          "me_max": me_max, "zero_denominators": zero_denominators})

    res.estimate = me
    res.exponent = xe
    res.saturations = min(saturations, 65535)
    res.ratio_saturated = saturations > 0
    res.start_mantissa = m0
    return res


def image_beats(result, iterations, frame_number):
    header = (result.saturations & 0xFFFF) | ((iterations & 0xFFFF) << 16)
    header |= (result.exponent & 0xFFFF) << 32
    header |= (frame_number & 0xFFFF) << 48
    beats = [header]
    m = result.estimate
    for n in range(PIXELS // 4):
        word = 0
        for k in range(4):
            word |= int(m[4 * n + k]) << (16 * k)
        beats.append(word)
    return beats


# FLOATING-POINT REFERENCE

def float_reference(frame_pixels, frame_sum, taps, iterations):
    h = taps.astype(np.float64) / 65536.0
    f = frame_pixels.astype(np.float64)
    e = np.full(PIXELS, frame_sum / PIXELS)
    for _ in range(iterations):
        conv = convolve(e, h, adjoint=False)
        ratio = np.divide(f, conv, out=np.zeros(PIXELS), where=conv > 0)
        e = e * convolve(ratio, h, adjoint=True)
    return e


def border_mask(k):
    c = (k - 1) >> 1
    y, x = np.divmod(np.arange(PIXELS), SIZE)
    return (y < c) | (y >= SIZE - c) | (x < c) | (x >= SIZE - c)


def error_report(frame_pixels, frame_sum, taps, iterations, result):
    reference = float_reference(frame_pixels, frame_sum, taps, iterations)
    fixed = result.estimate.astype(np.float64) * math.ldexp(1.0, result.exponent)
    scale = reference.max()
    difference = np.abs(fixed - reference) / scale if scale > 0 else np.zeros(PIXELS)
    border = border_mask(taps.shape[0])
    report = {
        "interior_error": float(difference[~border].max()),
        "border_error": float(difference[border].max()) if border.any() else 0.0,
        "border_width": (taps.shape[0] - 1) >> 1,
        "fixed_peak": int(np.argmax(fixed)),
        "reference_peak": int(np.argmax(reference)),
        "frame_peak": int(np.argmax(frame_pixels)),
        "fixed_flux": float(fixed.sum()),
        "reference_flux": float(reference.sum()),
    }
    return report
