#!/usr/bin/env python3
"""Reference model of the Evaporite-SCC datapath and spur loop."""

import argparse
import pathlib
import sys

import numpy as np

PERIOD = 2048
WINDOW = 32
WINDOWS = PERIOD // WINDOW
HARMONICS = 8
LANES = 8
MULTIBLOCK = 32
SAMPLE_PS = 125.0
ERROR_UNITS_PER_SAMPLE = 2 ** 18
AVERAGE_SHIFT = 10

# a computation takes 64.1 periods and swaps at the next period start
FILL_PERIODS = 65

# LOOP_SHIFT resets to 13 from release 1.1. Release 1.0 reset it to 12, where
# the loop rings (largest pole 0.71) and needs 14 refreshes to settle to 1%,
# against 7 at 13.
LOOP_SHIFT_RESET = 13

COEFFICIENTS = {
    5: (10923, -1365),
    7: (12288, -2458, 273),
    9: (13107, -3277, 624, -59),
    11: (13653, -3901, 975, -163, 13),
}
HIGHEST_PILOT = {5: 7, 7: 11, 9: 13, 11: 15}


# tables

def quarter_sine():
    r = np.arange(PERIOD // 4 + 1)
    return np.floor(32767.0 * np.sin(2.0 * np.pi * r / PERIOD) + 0.5).astype(np.int64)


def sine_table():
    quarter = quarter_sine()
    q = np.arange(PERIOD)
    folded = q % (PERIOD // 2)
    index = np.where(folded <= PERIOD // 4, folded, PERIOD // 2 - folded)
    return np.where(q < PERIOD // 2, quarter[index], -quarter[index])


SIN = sine_table()
COS = SIN[(np.arange(PERIOD) + PERIOD // 4) % PERIOD]
SIN64 = SIN[::WINDOW].copy()
COS64 = COS[::WINDOW].copy()


def pilot_scale(m):
    return int(np.floor(65536.0 / m + 0.5))


# fixed-point helpers

def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(value, low, high)


def saturate_int(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


# lane framing

def stream_bit(block):
    position = block % MULTIBLOCK
    parity = (block // MULTIBLOCK) % 2
    if position == MULTIBLOCK - 1:
        return 1
    if position == MULTIBLOCK - 2:
        return parity
    return 0


def payload_bits(words):
    """Bits of 64-bit payloads in time order, bit 63 first."""
    shifts = np.arange(63, -1, -1, dtype=np.uint64)
    words = np.asarray(words, dtype=np.uint64)
    return ((words[:, None] >> shifts[None, :]) & np.uint64(1)).astype(np.uint8).reshape(-1)


def bits_to_payloads(bits):
    bits = bits.reshape(-1, 64).astype(np.uint64)
    shifts = np.arange(63, -1, -1, dtype=np.uint64)
    return (bits << shifts[None, :]).sum(axis=1, dtype=np.uint64)


def scramble(plain, history=None):
    """Self-synchronous 1 + x^39 + x^58 scrambler over a bit sequence."""
    if history is None:
        history = np.zeros(58, dtype=np.uint8)
    out = np.concatenate([history[-58:], np.zeros(len(plain), dtype=np.uint8)])
    for start in range(0, len(plain), 39):
        stop = min(start + 39, len(plain))
        t = np.arange(start, stop) + 58
        out[t] = plain[start:stop] ^ out[t - 39] ^ out[t - 58]
    return out[58:]


def descramble(scrambled):
    padded = np.concatenate([np.zeros(58, dtype=np.uint8), scrambled])
    t = np.arange(len(scrambled)) + 58
    return padded[t] ^ padded[t - 39] ^ padded[t - 58]


def lane_payloads(samples, lane, blocks, filler):
    """Plain payloads of one lane: block B holds word times 4B to 4B+3 of phase lane."""
    phase = samples[lane::LANES][: 4 * blocks].reshape(blocks, 4)
    codes = (phase // 16).astype(np.int64) & 0xFFF
    words = np.zeros(blocks, dtype=np.uint64)
    for w in range(4):
        word = (codes[:, w] << 4) | filler[:, w]
        words |= word.astype(np.uint64) << np.uint64(48 - 16 * w)
    return words


def encode_lane(samples, lane, blocks, rng):
    """66-bit blocks (header in bits 65:64) of one lane, scrambled from a random state."""
    filler = rng.integers(0, 16, size=(blocks, 4))
    plain = payload_bits(lane_payloads(samples, lane, blocks, filler))
    scrambled = bits_to_payloads(scramble(plain, rng.integers(0, 2, 58).astype(np.uint8)))
    headers = [0b10 if stream_bit(b) else 0b01 for b in range(blocks)]
    return [(h << 64) | int(p) for h, p in zip(headers, scrambled)]


class LaneReceiver:
    """Header check, descrambler and hunt, confirm and locked states of one lane."""

    def __init__(self):
        self.state = "hunt"
        self.recent = []
        self.block = 0
        self.parity = 0
        self.header_errors = 0
        self.locked = False
        self.history = np.zeros(58, dtype=np.uint8)
        self.writes = []

    def receive(self, block66):
        header = block66 >> 64
        scrambled = payload_bits([block66 & ((1 << 64) - 1)])
        padded = np.concatenate([self.history, scrambled])
        t = np.arange(64) + 58
        plain = padded[t] ^ padded[t - 39] ^ padded[t - 58]
        self.history = padded[-58:]
        payload = int(bits_to_payloads(plain)[0])
        header_ok = header in (0b01, 0b10)
        bit = 1 if header == 0b10 else 0

        if self.state == "hunt":
            self.recent = (self.recent + [(header_ok, bit)])[-4:]
            pattern = [b for _, b in self.recent]
            if len(self.recent) == 4 and all(ok for ok, _ in self.recent) and pattern[0] == 0 \
                    and pattern[2] == 1 and pattern[3] == 0:
                self.state = "confirm"
                self.parity = 1 - pattern[1]
                self.block = 0
                self.header_errors = 0
                self.recent = []
                self.writes.append((MULTIBLOCK * self.parity, payload))
            return

        self.block = (self.block + 1) % MULTIBLOCK
        if self.block == 0:
            self.parity ^= 1
            self.header_errors = 0
            if self.state == "confirmed":
                self.state = "locked"
                self.locked = True
        if not header_ok:
            self.header_errors += 1
        lost = False
        if self.block == MULTIBLOCK - 2 and (not header_ok or bit != self.parity):
            lost = True
        if self.block == MULTIBLOCK - 1 and (not header_ok or bit != 1):
            lost = True
        if self.state == "locked" and self.header_errors >= 4:
            lost = True
        if lost:
            self.state = "hunt"
            self.locked = False
            self.recent = []
            return
        self.writes.append((MULTIBLOCK * self.parity + self.block, payload))
        if self.state == "confirm" and self.block == MULTIBLOCK - 1:
            self.state = "confirmed"

    def pointer(self):
        return (self.writes[-1][0] + 1) % 64 if self.writes else 0


def align_lanes(lane_blocks, skew, start, header_error=None):
    """Runs the lanes at block granularity and releases the buffers as the core does.

    lane_blocks[i][B] arrives at lane i at time B + skew[i]; lane i leaves reset at stream block
    start[i]. Returns the release time and the released sample stream.
    """
    receivers = [LaneReceiver() for _ in range(LANES)]
    buffers = [dict() for _ in range(LANES)]
    total = len(lane_blocks[0])
    release = None
    read_address = 0
    stream = []
    for time in range(total + max(skew)):
        for i in range(LANES):
            block = time - skew[i]
            if block < start[i] or block >= total:
                continue
            word = lane_blocks[i][block]
            if header_error is not None and header_error == (i, block):
                word &= (1 << 64) - 1
            before = len(receivers[i].writes)
            receivers[i].receive(word)
            for address, payload in receivers[i].writes[before:]:
                buffers[i][address] = (payload, block)
        if release is None:
            ready = all(r.locked and 4 <= r.pointer() <= 31 for r in receivers)
            if ready:
                release = time
        if release is not None and time > release:
            # one block of every lane per block time, from address 0
            entries = [buffers[i].get(read_address) for i in range(LANES)]
            if any(e is None for e in entries):
                raise RuntimeError("release read an unwritten entry")
            blocks = [e[1] for e in entries]
            if len(set(blocks)) != 1:
                raise RuntimeError(f"lanes misaligned at address {read_address}: {blocks}")
            words = [[(e[0] >> (48 - 16 * w)) & 0xFFFF for w in range(4)] for e in entries]
            for w in range(4):
                for i in range(LANES):
                    value = words[i][w] & 0xFFF0
                    stream.append(value - 0x10000 if value & 0x8000 else value)
            read_address = (read_address + 1) % 64
            if any((r.pointer() - read_address) % 64 < 1 for r in receivers):
                break
    return release, np.array(stream, dtype=np.int64), receivers


# correction

def differentiate(x, taps):
    """d[n] of the corrector; samples before the first one and after the last are 0."""
    half = taps // 2
    padded = np.concatenate([np.zeros(half, dtype=np.int64), x, np.zeros(half, dtype=np.int64)])
    n = len(x)
    total = np.zeros(n, dtype=np.int64)
    for k, c in enumerate(COEFFICIENTS[taps], start=1):
        total += c * (padded[half + k: half + k + n] - padded[half - k: half - k + n])
    return saturate((total + (1 << 13)) >> 14, 18)


def correct(x, error, derivative):
    product = (error.astype(np.int64) * derivative + (1 << 17)) >> 18
    return saturate(x - product, 16)


def differentiator_gain(taps, omega):
    """Gain of the built differentiator relative to an ideal one at omega rad per sample."""
    k = np.arange(1, taps // 2 + 1)
    c = np.array(COEFFICIENTS[taps]) / 16384.0
    return 2.0 * np.sum(c * np.sin(k * omega)) / omega


# waveform

def synthesize(harmonic_i, harmonic_q):
    k = np.arange(PERIOD)
    total = np.zeros(PERIOD, dtype=np.int64)
    for h in range(1, HARMONICS + 1):
        q = (h * (k - 16)) % PERIOD
        total += int(harmonic_i[h - 1]) * COS[q] - int(harmonic_q[h - 1]) * SIN[q]
    return saturate((total + (1 << 14)) >> 15, 16)


def waveform_words(wave):
    """Bank words: word a holds W[8a] to W[8a+7], phase p in bits 16p+15 to 16p."""
    words = []
    for a in range(PERIOD // LANES):
        value = 0
        for p in range(LANES):
            value |= (int(wave[LANES * a + p]) & 0xFFFF) << (16 * p)
        words.append(value)
    return words


# sideband accumulator

class SidebandAccumulator:
    def __init__(self):
        self.acc_i = [0] * HARMONICS
        self.acc_q = [0] * HARMONICS

    def harmonics(self):
        return [a >> 16 for a in self.acc_i], [a >> 16 for a in self.acc_q]

    def write(self, h, value):
        """HARMONIC register write: I in bits 15:0, Q in bits 31:16."""
        low = value & 0xFFFF
        high = (value >> 16) & 0xFFFF
        self.acc_i[h] = (low - ((low & 0x8000) << 1)) << 16
        self.acc_q[h] = (high - ((high & 0x8000) << 1)) << 16

    def update(self, r, j, loop_shift):
        for h in range(1, HARMONICS + 1):
            q = (h * j) % WINDOWS
            term_i = (r * int(COS64[q])) >> (loop_shift - 1)
            term_q = (r * int(SIN64[q])) >> (loop_shift - 1)
            self.acc_i[h - 1] = saturate_int(self.acc_i[h - 1] + term_i, 32)
            self.acc_q[h - 1] = saturate_int(self.acc_q[h - 1] - term_q, 32)

    def update_many(self, r, j, loop_shift):
        """Same result as update() per window, without a Python loop where nothing saturates."""
        if len(r) == 0:
            return
        r = np.asarray(r, dtype=np.int64)
        h = np.arange(1, HARMONICS + 1)
        q = (np.asarray(j)[:, None] * h[None, :]) % WINDOWS
        term_i = (r[:, None] * COS64[q]) >> (loop_shift - 1)
        term_q = -((r[:, None] * SIN64[q]) >> (loop_shift - 1))
        path_i = np.array(self.acc_i)[None, :] + np.cumsum(term_i, axis=0)
        path_q = np.array(self.acc_q)[None, :] + np.cumsum(term_q, axis=0)
        limit = 1 << 31
        if np.all(path_i >= -limit) and np.all(path_i < limit) and np.all(path_q >= -limit) \
                and np.all(path_q < limit):
            self.acc_i = [int(v) for v in path_i[-1]]
            self.acc_q = [int(v) for v in path_q[-1]]
            return
        for value, window in zip(r, j):
            self.update(int(value), int(window), loop_shift)


# pilot estimator

class PilotEstimator:
    """Triangle windows, slow average restarted on a pilot change, phase and time error.

    Window j weights sample n by 32 - |n - 32j - 16|, so it is the sum of the rising half of
    the frame at 32j - 16 and the falling half of the frame at 32j + 16. The exact fixed-point
    path is the RTL's; this is the algorithm, within the specification's 2% plus noise. pilot
    may be fractional (only the model can mix off the grid).
    """

    def __init__(self, pilot, rotate=True):
        self.rotate = rotate
        self.average = None
        self.set_pilot(pilot)

    def set_pilot(self, pilot):
        self.pilot = pilot
        self.average = None
        self.settle = 0
        self.forget()

    def forget(self):
        self.carry = np.zeros(0, dtype=np.int64)
        self.rising = None
        self.next_sample = None

    def mix(self, y, first):
        n = first + np.arange(len(y))
        if float(self.pilot).is_integer():
            k = (int(self.pilot) * n) % WINDOWS
            return y * COS64[k] - 1j * y * SIN64[k]
        phase = 2.0 * np.pi * self.pilot * n / WINDOWS
        return y * np.floor(32767.0 * np.cos(phase) + 0.5) \
            - 1j * y * np.floor(32767.0 * np.sin(phase) + 0.5)

    def windows(self, y, first):
        """Window phasors completed by y, which starts at sample first; a gap drops the frame in flight."""
        if self.next_sample != first:
            self.forget()
        self.next_sample = first + len(y)
        samples = np.concatenate([self.carry, np.asarray(y, dtype=np.int64)])
        start = first - len(self.carry)
        offset = (WINDOW // 2 - start) % WINDOW
        count = max(0, (len(samples) - offset) // WINDOW)
        stop = offset + count * WINDOW
        self.carry = samples[stop:] if count else samples[offset:] if offset < len(samples) else \
            np.zeros(0, dtype=np.int64)
        if count == 0:
            return np.zeros(0, dtype=complex), np.zeros(0, dtype=np.int64)
        frames = self.mix(samples[offset:stop], start + offset).reshape(count, WINDOW)
        position = np.arange(WINDOW)
        rising = (frames * position).sum(axis=1)
        falling = (frames * (WINDOW - position)).sum(axis=1)
        previous = np.concatenate([[np.nan if self.rising is None else self.rising], rising[:-1]])
        self.rising = rising[-1]
        frame_start = start + offset + WINDOW * np.arange(count)
        z = previous + falling
        window = ((frame_start - WINDOW // 2) // WINDOW) % WINDOWS
        keep = ~np.isnan(z)
        return z[keep], window[keep]

    def errors(self, y, first):
        """Error samples of the windows completed by y; returns (r, window index, used by the loop)."""
        z, window = self.windows(y, first)
        count = len(z)
        r = np.zeros(count, dtype=np.int64)
        used = np.zeros(count, dtype=bool)
        scale = 65536.0 / self.pilot if not float(self.pilot).is_integer() \
            else pilot_scale(int(self.pilot))
        turn = 65536.0 / (2.0 * np.pi)
        alpha = 2.0 ** -AVERAGE_SHIFT
        average = self.average
        for index in range(count):
            if average is None:
                average = z[index]
                self.settle = 0
                continue
            if self.rotate:
                theta = np.angle(z[index] * np.conj(average))
            else:
                theta = np.angle(z[index])
            theta16 = int(np.floor(theta * turn + 0.5))
            theta16 = ((theta16 + 32768) % 65536) - 32768
            r[index] = saturate_int(int(np.floor(theta16 * scale)) >> 8, 16)
            average = average + (z[index] - average) * alpha
            self.settle += 1
            used[index] = self.settle > WINDOWS
        self.average = average
        return r, window, used


# bit-true pilot estimator

def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_half_up(value):
    return int(np.floor(value + 0.5))


TWIDDLE_COS = [round_half_up(127.0 * int(COS64[q]) / 32767.0) for q in range(WINDOWS)]
TWIDDLE_SIN = [round_half_up(127.0 * int(SIN64[q]) / 32767.0) for q in range(WINDOWS)]
CORDIC_ARCTANGENT = (32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81, 41, 20, 10, 5)

# signs of the real and imaginary parts of exp(-j pi e / 4), e = 0 to 7; odd e carry 1/sqrt(2)
ROTATION_REAL = (1, 1, 0, -1, -1, -1, 0, 1)
ROTATION_IMAGINARY = (0, -1, -1, -1, 0, 1, 1, 1)


def rotation_sum(even, odd, diagonal):
    """even + odd, the odd part scaled by 181/256 (1/sqrt(2)) and rounded once when it is diagonal."""
    if diagonal:
        odd = (181 * odd + 128) >> 8
    return even + odd


def phase_moments(words, pilot, shifted):
    """A = sum of rot_t x_t and B = sum of t rot_t x_t over one phase's four words of a frame.

    rot_t = exp(-j pi m (t + shifted) / 4). The words with t + shifted even form the even
    group, the others the odd group, which is diagonal for an odd pilot. Returns
    ((A re, A im), (B re, B im)).
    """
    e = [(pilot % 8) * ((t + shifted) % 8) % 8 for t in range(4)]
    even = (1, 3) if shifted else (0, 2)
    odd = (0, 2) if shifted else (1, 3)
    moments = []
    for weight in ((1, 1, 1, 1), (0, 1, 2, 3)):
        parts = []
        for signs in (ROTATION_REAL, ROTATION_IMAGINARY):
            part_even = sum(weight[t] * signs[e[t]] * words[t] for t in even)
            part_odd = sum(weight[t] * signs[e[t]] * words[t] for t in odd)
            parts.append(wrap(rotation_sum(part_even, part_odd, pilot & 1), 19))
        moments.append(tuple(parts))
    return moments


def frame_halves(frame, pilot):
    """Rising (R) and falling (F) halves of every phase of a frame, frame[t][p] being sample p of
    word t. R weights sample 8t + p by 8t + p and F by 32 - 8t - p."""
    halves = []
    for p in range(LANES):
        a, b = phase_moments([frame[t][p] for t in range(4)], pilot, 1 if p > 4 else 0)
        rising = [p * a[k] + 8 * b[k] for k in range(2)]
        falling = [32 * a[k] - rising[k] for k in range(2)]
        halves.append((rising, falling))
    return halves


def window_phasor(previous, current, pilot, j):
    """Z of window j from the frames at 32j - 16 and 32j + 16; 31-bit parts."""
    before = frame_halves(previous, pilot)
    after = frame_halves(current, pilot)
    # the frames lie 32 samples apart, which turns an odd pilot by half a turn
    step = -1 if pilot & 1 else 1
    column = [[(after[p][1][k] + step * before[p][0][k] + 8) >> 4 for k in range(2)]
              for p in range(LANES)]
    sign = -1 if pilot & 1 and j & 1 else 1
    z_re = 0
    z_im = 0
    for slot in range(4):
        first = column[slot + 1]
        second = column[7 - slot] if slot < 3 else (0, 0)
        q = (pilot * (slot + 1)) % WINDOWS
        cosine = TWIDDLE_COS[q]
        sine = TWIDDLE_SIN[q]
        z_re += sign * (cosine * (first[0] + second[0]) + sine * (first[1] - second[1]))
        z_im += sign * (cosine * (first[1] + second[1]) - sine * (first[0] - second[0]))
    zero = column[0]
    z_re += 127 * wrap(sign * zero[0], 20)
    z_im += 127 * wrap(sign * zero[1], 20)
    return wrap(z_re, 31), wrap(z_im, 31)


def cordic(x, y):
    """Angle (16 bits per turn) and magnitude (17 bits) of the folded vectoring CORDIC."""
    inner = (1 << 19) - 1
    narrow = (1 << 14) - 1
    angle_mask = (1 << 18) - 1
    wide_x = (x << 1) & inner
    wide_y = (y << 1) & inner
    if x >= 0:
        vx, vy, z = wide_x, wide_y, 0
    elif y >= 0:
        vx, vy, z = wide_y, -wide_x & inner, 1 << 16
    else:
        vx, vy, z = -wide_y & inner, wide_x, -(1 << 16) & angle_mask

    # y is kept as a sign and a ones' complement magnitude
    down = vy >> 18
    size = vy ^ (inner if down else 0)
    for s in range(7):
        z = (z + (-CORDIC_ARCTANGENT[s] if down else CORDIC_ARCTANGENT[s])) & angle_mask
        difference = (size + (~(vx >> s) & inner) + 1) & inner
        flip = difference >> 18
        vx = (vx + (size >> s)) & inner
        size = difference ^ (inner if flip else 0)
        down ^= flip

    # second pass on 14 bits, x held; the last step adds half an output step
    for s in range(7):
        step = -CORDIC_ARCTANGENT[s + 7] if down else CORDIC_ARCTANGENT[s + 7]
        z = (z + step + (2 if s == 6 else 0)) & angle_mask
        difference = ((size & narrow) + (~(vx >> (s + 7)) & narrow) + 1) & narrow
        flip = difference >> 13
        size = difference ^ (narrow if flip else 0)
        down ^= flip
    return z >> 2, (vx >> 1) & 0x1FFFF


def spare_signs(a, b):
    """Sign bits that two 32-bit values share below their sign bit."""
    spread = (a ^ (a >> 31)) | (b ^ (b >> 31))
    spread &= (1 << 31) - 1
    return 0 if spread == 0 else 31 - spread.bit_length()


def normalized(value, shift):
    return wrap(((value << shift) & 0xFFFFFFFF) >> 16, 16)


class ExactPilotEstimator:
    """The estimator's arithmetic bit for bit, one window at a time.

    A restarts on the first window and after restart(). The restart window and the 64 after it
    are held. level is PILOT_LEVEL after the window's average has passed the CORDIC.
    """

    def __init__(self, pilot):
        self.pilot = pilot
        self.average = [0, 0]
        self.level = 0
        self.restart()

    def restart(self):
        self.restarting = True
        self.held = 0

    def window(self, previous, current, j):
        """Returns (r, held) for window number j (0 to 63), from its two frames."""
        z = window_phasor(previous, current, self.pilot, j)

        # the average enters the CORDIC before this window's update
        shift = spare_signs(*self.average)
        angle_average, magnitude = cordic(normalized(self.average[0], shift),
                                          normalized(self.average[1], shift))
        level = (magnitude << 3) >> shift
        self.level = 0xFFFF if level >> 16 else level

        # A += (Z 2^10 - A) >>> 10 on Z's upper 22 bits, or A = Z 2^10 on a restart
        restart = self.restarting
        z_upper = [v >> 9 for v in z]
        if restart:
            self.average = [wrap(v << 10, 32) for v in z_upper]
            self.restarting = False
            self.held = 0
        else:
            for part in range(2):
                step = wrap(z_upper[part] - (self.average[part] >> 10)
                            - (1 if self.average[part] & 1023 else 0), 23)
                self.average[part] = wrap(self.average[part] + step, 32)

        shift = spare_signs(*z)
        angle_window, _ = cordic(normalized(z[0], shift), normalized(z[1], shift))
        theta = 0 if restart else min(max(wrap(angle_window - angle_average, 16), -4096), 4095)
        r = saturate_int((theta * pilot_scale(self.pilot)) >> 8, 16)
        held = self.held <= WINDOWS
        self.held += 1
        return r, held


# synthetic ADC data

class Scenario:
    def __init__(self, **settings):
        self.taps = 7
        self.pilot = 4
        self.pilot_level = 0.1
        self.pilot_phase_deg = 30.0
        self.tone_mhz = None
        self.tone_level = 0.5
        self.noise_lsb = 0.5
        self.spur_ps = ((1, 1.5, 20.0), (2, 0.8, -60.0), (3, 0.5, 135.0), (5, 0.3, 10.0),
                        (8, 0.2, -100.0))
        self.loop_shift = LOOP_SHIFT_RESET
        self.fills = 20
        self.seed = 1
        self.pilot_change = None
        self.rotate = True
        self.hold = True
        self.__dict__.update(settings)
        if self.tone_mhz is None:
            # one null of the 32-sample sum below the pilot, off the harmonic grid
            self.tone_mhz = 125.0 * self.pilot - 250.0 + 0.0731

    def spur_samples(self, n):
        tau = np.zeros(len(n))
        for h, amplitude_ps, phase_deg in self.spur_ps:
            tau += amplitude_ps / SAMPLE_PS * np.cos(2 * np.pi * h * n / PERIOD
                                                     + np.radians(phase_deg))
        return tau

    def true_harmonics(self):
        """Harmonics, in the units of W, that describe the spur exactly."""
        hi = np.zeros(HARMONICS)
        hq = np.zeros(HARMONICS)
        for h, amplitude_ps, phase_deg in self.spur_ps:
            amplitude = amplitude_ps / SAMPLE_PS * ERROR_UNITS_PER_SAMPLE
            angle = np.radians(phase_deg) + 2 * np.pi * h * 16 / PERIOD
            hi[h - 1] = amplitude * np.cos(angle) * 32768 / 32767
            hq[h - 1] = amplitude * np.sin(angle) * 32768 / 32767
        return hi, hq

    def adc(self, count):
        rng = np.random.default_rng(self.seed)
        n = np.arange(count)
        t = n + self.spur_samples(n)
        pilot = np.full(count, float(self.pilot))
        if self.pilot_change is not None:
            pilot[self.pilot_change[0]:] = self.pilot_change[1]
        # pilot phase at sample n, continuous across a frequency change
        step = 2 * np.pi * pilot / WINDOWS
        phase = np.cumsum(np.concatenate([[0.0], step[:-1]])) + step * (t - n)
        s = self.pilot_level * np.cos(phase + np.radians(self.pilot_phase_deg))
        s += self.tone_level * np.cos(2 * np.pi * self.tone_mhz / 8000.0 * t + 0.4)
        s += rng.normal(0.0, self.noise_lsb / 2048.0, count)
        codes = np.clip(np.floor(s * 2048.0 + 0.5), -2048, 2047).astype(np.int64)
        return 16 * codes


# measurement

def stream_frames(y, first=0):
    """The estimator's frames in y (which starts at sample first): four words from each sample
    32f + 16. Returns the frames, frame[t][p] being sample p of word t, and the window number of
    the window that each frame completes."""
    offset = (WINDOW // 2 - first) % WINDOW
    frames = []
    numbers = []
    for start in range(offset, len(y) - WINDOW + 1, WINDOW):
        frames.append([[int(y[start + LANES * t + p]) for p in range(LANES)] for t in range(4)])
        numbers.append(((first + start - WINDOW // 2) // WINDOW) % WINDOWS)
    return frames, numbers


def exact_errors(y, pilot, first=0):
    """Error samples of the bit-true estimator over a gapless stream; returns (r, window, held)."""
    frames, numbers = stream_frames(y, first)
    estimator = ExactPilotEstimator(pilot)
    results = [estimator.window(frames[k - 1], frames[k], numbers[k]) for k in range(1, len(frames))]
    r = np.array([v[0] for v in results], dtype=np.int64)
    held = np.array([v[1] for v in results], dtype=bool)
    return r, np.array(numbers[1:], dtype=np.int64), held


def spur_from_harmonics(harmonics):
    """Scenario.spur_ps for harmonics given as register values {h: (I, Q)} in the units of W."""
    spur = []
    for h, (i, q) in sorted(harmonics.items()):
        amplitude = np.hypot(i, q) * 32767 / 32768 / ERROR_UNITS_PER_SAMPLE * SAMPLE_PS
        phase = np.degrees(np.arctan2(q, i) - 2 * np.pi * h * 16 / PERIOD)
        spur.append((h, amplitude, phase))
    return tuple(spur)


def window_gain(h):
    """Gain of the triangle window at spur harmonic h."""
    omega = 2 * np.pi * h / PERIOD
    return (np.sin(16 * omega) / (32 * np.sin(omega / 2))) ** 2


def harmonic_slope(r, window, h):
    """What the loop integrates of harmonic h, as I + jQ per window, over whole spur periods."""
    count = len(r) - len(r) % WINDOWS
    r = np.asarray(r[-count:], dtype=float)
    phase = 2 * np.pi * h * np.asarray(window[-count:]) / WINDOWS
    return 2 * np.sum(r * np.exp(-1j * phase)) / count


def open_loop(scenario, harmonics, periods):
    """Corrected stream with a fixed waveform from harmonics {h: (I, Q)}, and the pilot's true
    residual at each spur harmonic in the units of W."""
    hi = [0] * HARMONICS
    hq = [0] * HARMONICS
    for h, (i, q) in harmonics.items():
        hi[h - 1], hq[h - 1] = i, q
    wave = synthesize(hi, hq)
    total = periods * PERIOD
    x = scenario.adc(total + PERIOD)
    derivative = differentiate(x, scenario.taps)[:total]
    y = correct(x[:total], np.tile(wave, periods), derivative)
    true_i, true_q = scenario.true_harmonics()
    gain = differentiator_gain(scenario.taps, 2 * np.pi * scenario.pilot / WINDOWS)
    residual = {h: complex(true_i[h - 1] - gain * hi[h - 1] * 32767 / 32768,
                           true_q[h - 1] - gain * hq[h - 1] * 32767 / 32768)
                 for h, _, _ in scenario.spur_ps}
    return y, residual


def tone_amplitude(signal, cycles_per_sample):
    n = np.arange(len(signal))
    a = [0.35875, 0.48829, 0.14128, 0.01168]
    x = 2 * np.pi * n / len(signal)
    window = a[0] - a[1] * np.cos(x) + a[2] * np.cos(2 * x) - a[3] * np.cos(3 * x)
    return np.sum(window * signal * np.exp(-2j * np.pi * cycles_per_sample * n)) * 2 / np.sum(window)


def sideband_level(signal, carrier):
    """Largest spur sideband around the carrier, in dBc."""
    n = np.arange(len(signal))
    a0 = tone_amplitude(signal, carrier)
    residual = signal - np.real(a0 * np.exp(2j * np.pi * carrier * n))
    levels = []
    for h in range(1, HARMONICS + 1):
        for sign in (-1, 1):
            a = tone_amplitude(residual, carrier + sign * h / PERIOD)
            levels.append(abs(a) / abs(a0))
    return 20 * np.log10(max(levels))


# closed loop

def run_loop(scenario, report=print):
    """Simulates the loop for scenario.fills waveform computations."""
    interval = FILL_PERIODS * PERIOD
    total = scenario.fills * interval
    x = scenario.adc(total + PERIOD)
    derivative = differentiate(x, scenario.taps)[:total]
    x = x[:total]

    estimator = PilotEstimator(scenario.pilot, rotate=scenario.rotate)
    accumulator = SidebandAccumulator()
    active = None
    snapshot = accumulator.harmonics()
    history = []
    probes = {}
    y = np.zeros(total, dtype=np.int64)
    for fill in range(scenario.fills):
        first = fill * interval
        stop = first + interval
        error = np.zeros(interval, dtype=np.int64) if active is None \
            else np.tile(active, FILL_PERIODS)
        y[first:stop] = correct(x[first:stop], error, derivative[first:stop])

        # a pilot change discards the window in flight and restarts the average
        cuts = [first]
        change = scenario.pilot_change
        switch = None
        if change is not None and first <= change[0] < stop:
            switch = (change[0] // WINDOW) * WINDOW
            hold_end = switch + WINDOW + (WINDOWS + 1) * WINDOW
            watch_end = switch + WINDOW + 16 * PERIOD
            cuts += [switch, switch + WINDOW, hold_end, watch_end]
            probes["saturated"] = 0
        cuts.append(stop)
        for begin, end in zip(cuts[:-1], cuts[1:]):
            if switch is not None and begin == switch:
                probes["at change"] = accumulator.harmonics()
                continue
            if switch is not None and begin == switch + WINDOW:
                if scenario.hold:
                    estimator.set_pilot(change[1])
                else:
                    estimator.pilot = change[1]
            r, window, used = estimator.errors(y[begin:end], begin)
            if not scenario.hold:
                used[:] = True
            accumulator.update_many(r[used], window[used], scenario.loop_shift)
            if switch is not None and end == hold_end:
                probes["after hold"] = accumulator.harmonics()
            if switch is not None and switch < begin < watch_end:
                probes["saturated"] += int(np.sum(np.abs(r) >= 32767))

        active = synthesize(*snapshot)
        snapshot = accumulator.harmonics()
        history.append((fill, [list(v) for v in snapshot]))
    run_loop.probes = probes
    return x, y, active, accumulator, history


def harmonic_table(harmonic_i, harmonic_q, true_i=None, true_q=None):
    lines = ["  h       I       Q" + ("    true I    true Q" if true_i is not None else "")]
    for h in range(HARMONICS):
        line = f"  {h + 1} {harmonic_i[h]:7d} {harmonic_q[h]:7d}"
        if true_i is not None:
            line += f" {true_i[h]:9.1f} {true_q[h]:9.1f}"
        lines.append(line)
    return "\n".join(lines)


def residual_ps(scenario, wave, omega):
    """Rms timing error left on a tone at omega, over one period, in ps."""
    k = np.arange(PERIOD)
    gain = differentiator_gain(scenario.taps, omega)
    left = scenario.spur_samples(k) - gain * wave / ERROR_UNITS_PER_SAMPLE
    left -= left.mean()
    return np.sqrt(np.mean(left ** 2)) * SAMPLE_PS


def summarize(scenario, x, y, wave, accumulator, label):
    harmonic_i, harmonic_q = accumulator.harmonics()
    true_i, true_q = scenario.true_harmonics()
    pilot_omega = 2 * np.pi * scenario.pilot / WINDOWS
    gain = differentiator_gain(scenario.taps, pilot_omega)
    print(f"== {label}")
    print(harmonic_table(harmonic_i, harmonic_q, true_i / gain, true_q / gain))
    tone = scenario.tone_mhz / 8000.0
    segment = slice(len(x) - 64 * PERIOD, len(x))
    before = sideband_level(x[segment].astype(float), tone)
    after = sideband_level(y[segment].astype(float), tone)
    tone_omega = 2 * np.pi * tone
    spur = residual_ps(scenario, np.zeros(PERIOD), tone_omega)
    print(f"  spur rms {spur:.3f} ps; residual at the pilot "
          f"{residual_ps(scenario, wave, pilot_omega):.4f} ps, at the tone "
          f"{residual_ps(scenario, wave, tone_omega):.4f} ps")
    print(f"  tone sidebands {before:.1f} dBc before, {after:.1f} dBc after, "
          f"suppression {before - after:.1f} dB")
    return before - after


def convergence(history, scenario):
    true_i, true_q = scenario.true_harmonics()
    gain = differentiator_gain(scenario.taps, 2 * np.pi * scenario.pilot / WINDOWS)
    target = np.concatenate([true_i, true_q]) / gain
    rows = []
    for fill, (hi, hq) in history:
        error = np.concatenate([hi, hq]) - target
        rows.append((fill, np.sqrt(np.mean(error ** 2))))
    return rows


# cases

def case_loop(args):
    scenario = Scenario(taps=args.taps, pilot=args.pilot, loop_shift=args.loop_shift,
                        fills=args.fills, seed=args.seed, tone_mhz=args.tone_mhz,
                        tone_level=args.tone_level)
    x, y, wave, accumulator, history = run_loop(scenario)
    print("fill  rms harmonic error (W units)")
    for fill, error in convergence(history, scenario):
        print(f"{fill:4d}  {error:9.2f}")
    return summarize(scenario, x, y, wave, accumulator,
                     f"closed loop, DIFF_TAPS {args.taps}, PILOT {args.pilot}, "
                     f"LOOP_SHIFT {args.loop_shift}")


def case_image(args):
    """No spur: nothing may be learned at grid pilots, and little beside them, where the pilot's
    image lies next to a double null of the window."""
    worst = {}
    for pilot, clean in ((4, True), (7, True), (4, False), (7, False), (8.0625, False)):
        settings = dict(pilot=pilot, spur_ps=(), fills=6, taps=args.taps)
        if clean:
            settings.update(tone_level=0.0, noise_lsb=0.0)
        _, _, _, accumulator, _ = run_loop(Scenario(**settings))
        harmonic_i, harmonic_q = accumulator.harmonics()
        largest = max(abs(v) for v in harmonic_i + harmonic_q)
        h4 = np.hypot(harmonic_i[3], harmonic_q[3]) / ERROR_UNITS_PER_SAMPLE * SAMPLE_PS
        worst[(pilot, clean)] = largest
        label = "pilot alone" if clean else "with tone and noise"
        print(f"  pilot {pilot * 125:8.3f} MHz, {label}: largest harmonic {largest} LSB, "
              f"harmonic 4 {h4:.4f} ps")
    return worst


def case_phase(args):
    """Pilot phase near 180 degrees against the mixer: the average rotation keeps it from wrapping."""
    results = {}
    for rotate in (True, False):
        scenario = Scenario(pilot_phase_deg=179.8, rotate=rotate, fills=12, taps=args.taps)
        _, _, wave, accumulator, history = run_loop(scenario)
        error = convergence(history, scenario)[-1][1]
        results[rotate] = error
        label = "rotated about the average" if rotate else "absolute phase"
        print(f"  {label}: rms harmonic error {error:.1f} W units after {scenario.fills} fills, "
              f"residual {residual_ps(scenario, wave, 2 * np.pi * 4 / 64):.3f} ps")
    return results


def case_pilot_change(args):
    """PILOT 4 to 6 while running: the loop holds and the average restarts."""
    change_at = 6 * FILL_PERIODS * PERIOD + 5 * PERIOD + 100
    results = {}
    for hold in (True, False):
        scenario = Scenario(pilot_change=(change_at, 6), hold=hold, fills=14, taps=args.taps)
        _, _, wave, accumulator, history = run_loop(scenario)
        probes = run_loop.probes
        step = int(np.abs(np.array(probes["after hold"]) - np.array(probes["at change"])).max())
        rows = convergence(history, scenario)
        results[hold] = (step, probes["saturated"], rows[5][1], rows[-1][1])
        label = "hold and restart" if hold else "no hold, no restart"
        print(f"  {label}: harmonics move {step} LSB over the 65 windows after the change, "
              f"{probes['saturated']} saturated error samples in the 16 periods after it; "
              f"rms harmonic error {rows[5][1]:.1f} before, {rows[-1][1]:.1f} at the end")
    return results


def case_high_pilot(args):
    """Pilot values above the highest for DIFF_TAPS: the loop settles on a waveform that is too large."""
    print("  differentiator gain error (%) for DIFF_TAPS 5, 7, 9 and 11")
    for m in range(1, 17):
        omega = 2 * np.pi * m / WINDOWS
        cells = "".join(f"{100 * (differentiator_gain(t, omega) - 1):7.2f}" for t in (5, 7, 9, 11))
        print(f"  PILOT {m:2d} {cells}")
    for t in (5, 7, 9, 11):
        highest = max(m for m in range(1, 32)
                      if abs(differentiator_gain(t, 2 * np.pi * m / WINDOWS) - 1) <= 0.01)
        print(f"  DIFF_TAPS {t}: highest pilot within 1% is {highest}, "
              f"the specification's table says {HIGHEST_PILOT[t]}")
    results = {}
    limit = HIGHEST_PILOT[args.taps]
    for pilot in (limit, limit + 3):
        scenario = Scenario(pilot=pilot, fills=16, taps=args.taps)
        _, _, wave, accumulator, _ = run_loop(scenario)
        harmonic_i, harmonic_q = accumulator.harmonics()
        true_i, true_q = scenario.true_harmonics()
        learned = np.hypot(harmonic_i, harmonic_q).sum()
        true = np.hypot(true_i, true_q).sum()
        ratio = learned / true
        low_left = residual_ps(scenario, wave, 2 * np.pi * 250.0 / 8000.0)
        results[pilot] = ratio
        print(f"  PILOT {pilot}: learned/true harmonic size {ratio:.4f} "
              f"(1/gain {1 / differentiator_gain(args.taps, 2 * np.pi * pilot / 64):.4f}), "
              f"timing error left on a 250 MHz signal {low_left:.3f} ps "
              f"of {residual_ps(scenario, np.zeros(PERIOD), 0.1):.3f} ps")
    return results


def case_gain(args):
    """Loop shift against the 65-period update: 12 rings, 13 is fastest, 11 and below diverge."""
    for shift in (11, 12, 13, 14):
        scenario = Scenario(loop_shift=shift, fills=16, taps=args.taps)
        _, _, _, _, history = run_loop(scenario)
        rows = convergence(history, scenario)
        trace = " ".join(f"{e:.0f}" for _, e in rows[::2])
        print(f"  LOOP_SHIFT {shift}: rms harmonic error every second fill: {trace}")


def case_exact(args):
    """Bit-true estimator against the algorithm, on what the loop integrates of each spur harmonic."""
    worst = 0.0
    for pilot in (4, 5, HIGHEST_PILOT[args.taps]):
        scenario = Scenario(pilot=pilot, taps=args.taps, seed=args.seed)
        y = scenario.adc(16 * PERIOD)
        r_float, _, _ = PilotEstimator(pilot).errors(y, 0)
        r_exact, window, _ = exact_errors(y, pilot)
        ratios = []
        for h, _, _ in scenario.spur_ps:
            ratios.append(abs(harmonic_slope(r_exact[1:], window[1:], h))
                          / abs(harmonic_slope(r_float[1:], window[1:], h)))
        worst = max([worst] + [abs(v - 1.0) for v in ratios])
        difference = r_exact[1:] - r_float[1:]
        print(f"  PILOT {pilot:2d}: bit-true over algorithm at the spur harmonics "
              + " ".join(f"{v:.4f}" for v in ratios)
              + f"; error samples differ by {np.sqrt(np.mean(difference ** 2)):.0f} rms")
    return worst


def case_rounding(args):
    """Pilot alone, one spur harmonic and the waveform that cancels it: the bit-true estimator must
    measure what the algorithm measures on the same samples, at every legal pilot."""
    runs = [(7, pilot, 1 + pilot % 4, 2000) for pilot in range(1, HIGHEST_PILOT[7] + 1)]
    runs += [(11, 1, 3, 2000), (11, 3, 2, 1500), (11, 15, 4, 2500)]
    worst = 0.0
    for taps, pilot, h, size in runs:
        angle = np.radians(40.0 * h)
        spur = {h: (size * np.cos(angle), size * np.sin(angle))}
        scenario = Scenario(taps=taps, pilot=pilot, tone_level=0.0, spur_ps=spur_from_harmonics(spur),
                            seed=args.seed)
        gain = differentiator_gain(taps, 2 * np.pi * pilot / WINDOWS)
        applied = {h: (int(round(i / gain)), int(round(q / gain))) for h, (i, q) in spur.items()}
        y, residual = open_loop(scenario, applied, 24)
        r_exact, window, _ = exact_errors(y, pilot)
        r_float, _, _ = PilotEstimator(pilot).errors(y, 0)
        truth = window_gain(h) * residual[h]
        exact = harmonic_slope(r_exact[64:], window[64:], h)
        algorithm = harmonic_slope(r_float[64:], window[64:], h)
        error = abs(exact - algorithm) / size
        worst = max(worst, error)
        print(f"  DIFF_TAPS {taps:2d} PILOT {pilot:2d} harmonic {h}: left in the output "
              f"{truth.real:5.1f} {truth.imag:5.1f}, algorithm {algorithm.real:6.1f} {algorithm.imag:6.1f}, "
              f"bit-true {exact.real:6.1f} {exact.imag:6.1f}, apart by {100 * error:.2f}% of the spur")
    return worst


def case_sidebands(args):
    """Spur sidebands of tones on a window null, and of the pilot's own image, must not pass."""
    results = {}
    print("  A: PILOT 1, -6 dBFS tone at 875 MHz, spur I1 3000, Q4 -2500, I7 2000, LOOP_SHIFT 13 "
          "from zero")
    spur = {1: (3000, 0), 4: (0, -2500), 7: (2000, 0)}
    worst = 0.0
    for seed in (1, 2, 3, 4):
        scenario = Scenario(pilot=1, tone_mhz=875.0, spur_ps=spur_from_harmonics(spur), fills=16,
                            seed=seed, taps=args.taps)
        _, _, _, accumulator, history = run_loop(scenario)
        rows = convergence(history, scenario)
        true_i, true_q = scenario.true_harmonics()
        gain = differentiator_gain(args.taps, 2 * np.pi / WINDOWS)
        harmonic_i, harmonic_q = accumulator.harmonics()
        away = np.abs(np.concatenate([harmonic_i - true_i / gain, harmonic_q - true_q / gain])).max()
        worst = max(worst, rows[-1][1])
        print(f"    seed {seed}: rms harmonic error every third fill "
              + " ".join(f"{e:.0f}" for _, e in rows[::3])
              + f"; I7 learned {harmonic_i[6]}, farthest harmonic {away:.0f} from the spur over g")
    results["A"] = worst

    # the restart's offset in the average decays over 16 periods and leaks into harmonic 1, so the
    # open-loop cases measure from period 32
    print("  B: PILOT 4, -6 dBFS tone at 1.25 GHz, 8,000 units on one harmonic, zero waveform")
    worst = 0.0
    for h in range(1, HARMONICS + 1):
        scenario = Scenario(pilot=4, tone_mhz=1250.0, spur_ps=spur_from_harmonics({h: (8000, 0)}),
                            seed=args.seed, taps=args.taps)
        y, residual = open_loop(scenario, {}, 48)
        r, window, _ = PilotEstimator(4).errors(y, 0)
        update = harmonic_slope(r[-16 * WINDOWS:], window[-16 * WINDOWS:], h) \
            / (window_gain(h) * residual[h])
        worst = max(worst, abs(update - 1))
        print(f"    harmonic {h}: update over the residual {update.real:.4f} {update.imag:+.4f}j, "
              f"error {100 * abs(update - 1):.2f}%")
    results["B"] = worst

    print("  C: pilot alone, 8,000 units on I8, zero waveform (PILOT 1 and 2 averaged over four seeds)")
    worst = 0.0
    for pilot in range(1, HIGHEST_PILOT[args.taps] + 1):
        seeds = (1, 2, 3, 4) if pilot <= 2 else (args.seed,)
        names = ("algorithm", "bit-true") if pilot in (1, 4) else ("algorithm",)
        updates = {name: [] for name in names}
        for seed in seeds:
            scenario = Scenario(pilot=pilot, tone_level=0.0, spur_ps=spur_from_harmonics({8: (8000, 0)}),
                                seed=seed, taps=args.taps)
            y, residual = open_loop(scenario, {}, 64)
            for name in names:
                r, window, _ = PilotEstimator(pilot).errors(y, 0) if name == "algorithm" \
                    else exact_errors(y, pilot)
                updates[name].append(harmonic_slope(r[-32 * WINDOWS:], window[-32 * WINDOWS:], 8)
                                     / (window_gain(8) * residual[8]))
        for name in names:
            update = np.mean(updates[name])
            worst = max(worst, abs(update - 1))
            print(f"    PILOT {pilot:2d} {name}: I8 moves by {update.real:.4f} of the residual, Q8 by "
                  f"{100 * update.imag / update.real:+.2f}% of I8's movement, error "
                  f"{100 * abs(update - 1):.2f}%")
    results["C"] = worst
    return results


def case_framing(args):
    rng = np.random.default_rng(args.seed)
    periods = 12
    samples = Scenario(seed=args.seed).adc(periods * PERIOD)
    blocks = periods * PERIOD // (LANES * 4)
    lane_blocks = [encode_lane(samples, i, blocks, rng) for i in range(LANES)]
    runs = [
        ("no skew, all lanes from block 0", [0] * LANES, [0] * LANES, None),
        ("skew 0 to 16 blocks, random starts", list(rng.integers(0, 17, LANES)),
         list(rng.integers(0, 64, LANES)), None),
        ("lane 2 starts on block 31", [3, 0, 16, 5, 9, 1, 12, 7], [0, 5, 31, 2, 40, 9, 17, 60], None),
        ("header error on block 30 while hunting", [0] * LANES, [0] * LANES, (3, 30)),
    ]
    failures = 0
    for label, skew, start, error in runs:
        release, stream, receivers = align_lanes(lane_blocks, skew, start, error)
        first = None
        if release is not None and len(stream):
            for k in range(0, periods):
                if np.array_equal(stream, samples[k * PERIOD: k * PERIOD + len(stream)] & ~15):
                    first = k * PERIOD
        ok = first is not None
        failures += 0 if ok else 1
        print(f"  {label}: release at block time {release}, {len(stream)} samples from sample "
              f"{first} {'match' if ok else 'MISMATCH'}")
    return failures


def write_vectors(args):
    """Expected values for unit and top-level testbenches, in tests/cases/."""
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(args.seed)

    # waveform from harmonics
    harmonic_i = [int(v) for v in rng.integers(-6000, 6000, HARMONICS)]
    harmonic_q = [int(v) for v in rng.integers(-6000, 6000, HARMONICS)]
    corner_i = [32767, -32768, 32767, -32768, 32767, -32768, 32767, -32768]
    corner_q = [-32768, 32767, -32768, 32767, -32768, 32767, -32768, 32767]
    with open(out / "loop_waveform.txt", "w") as f:
        f.write("# I and Q per harmonic as two 16-bit hex values, then W[0] to W[2047]\n")
        for hi, hq in ((harmonic_i, harmonic_q), (corner_i, corner_q)):
            f.write(" ".join(f"{v & 0xFFFF:04x}" for v in hi) + "\n")
            f.write(" ".join(f"{v & 0xFFFF:04x}" for v in hq) + "\n")
            for value in synthesize(hi, hq):
                f.write(f"{int(value) & 0xFFFF:04x}\n")

    # accumulator from error samples
    accumulator = SidebandAccumulator()
    with open(out / "loop_accumulator.txt", "w") as f:
        f.write("# per line: loop_shift r window, then I_h and Q_h (32-bit hex) after the update\n")
        for count in range(600):
            shift = int(rng.integers(1, 25)) if count % 50 else 1
            r = int(rng.integers(-32768, 32768)) if count % 7 else int(rng.choice([-32768, 32767]))
            window = int(rng.integers(0, 64))
            accumulator.update(r, window, shift)
            fields = [f"{shift}", f"{r & 0xFFFF:04x}", f"{window}"]
            fields += [f"{a & 0xFFFFFFFF:08x}" for a in accumulator.acc_i + accumulator.acc_q]
            f.write(" ".join(fields) + "\n")

    # corrected stream from lane blocks and given harmonics, periodic input
    scenario = Scenario(tone_mhz=8000.0 * 181 / PERIOD, noise_lsb=0.0, seed=args.seed)
    samples = scenario.adc(PERIOD)
    blocks = 8 * 64
    stream = np.tile(samples, blocks * LANES * 4 // PERIOD)
    lane_blocks = [encode_lane(stream, i, blocks, rng) for i in range(LANES)]
    with open(out / "loop_lanes.txt", "w") as f:
        f.write("# 66-bit blocks in hex, one line per block time, lane 0 first\n")
        for b in range(blocks):
            f.write(" ".join(f"{lane_blocks[i][b]:017x}" for i in range(LANES)) + "\n")
    true_i, true_q = scenario.true_harmonics()
    harmonic_i = [int(round(v)) for v in true_i]
    harmonic_q = [int(round(v)) for v in true_q]
    wave = synthesize(harmonic_i, harmonic_q)
    for taps in COEFFICIENTS:
        x = np.tile(samples, 3)
        y = correct(x, np.tile(wave, 3), differentiate(np.tile(samples, 4), taps)[:3 * PERIOD])
        with open(out / f"loop_stream_taps{taps}.txt", "w") as f:
            f.write(f"# DIFF_TAPS {taps}; HARMONIC1 to 8 register values; then ddc_data words "
                    "from the first after the release, with the waveform valid\n")
            f.write(" ".join(f"{((q & 0xFFFF) << 16) | (i & 0xFFFF):08x}"
                             for i, q in zip(harmonic_i, harmonic_q)) + "\n")
            for t in range(3 * PERIOD // LANES):
                word = 0
                for p in range(LANES):
                    word |= (int(y[LANES * t + p]) & 0xFFFF) << (16 * p)
                f.write(f"{word:032x}\n")
    print(f"wrote {out}/loop_waveform.txt, loop_accumulator.txt, loop_lanes.txt, "
          f"loop_stream_taps*.txt")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", nargs="?", default="all",
                        choices=["all", "loop", "image", "phase", "pilot-change", "high-pilot",
                                 "gain", "framing", "exact", "rounding", "sidebands", "vectors"])
    parser.add_argument("--taps", type=int, default=7, choices=sorted(COEFFICIENTS))
    parser.add_argument("--pilot", type=int, default=4)
    parser.add_argument("--loop-shift", type=int, default=LOOP_SHIFT_RESET)
    parser.add_argument("--fills", type=int, default=20)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tone-mhz", type=float, default=None,
                        help="second tone; default one null of the window sum below the pilot")
    parser.add_argument("--tone-level", type=float, default=0.5)
    parser.add_argument("--out", default="tests/cases")
    args = parser.parse_args(argv)

    if args.case == "vectors":
        write_vectors(args)
        return 0
    failed = []
    if args.case in ("all", "framing"):
        print("lane framing and release")
        if case_framing(args):
            failed.append("framing")
    if args.case in ("all", "loop"):
        if case_loop(args) < 40.0:
            failed.append("loop")
    if args.case in ("all", "image"):
        print("image null, no spur")
        worst = case_image(args)
        if worst[(4, True)] or worst[(7, True)] or worst[(4, False)] > 32 \
                or worst[(7, False)] > 32 or worst[(8.0625, False)] > 32:
            failed.append("image")
    if args.case in ("all", "phase"):
        print("pilot phase 179.8 degrees")
        results = case_phase(args)
        if results[True] > 20 or results[False] < 100:
            failed.append("phase")
    if args.case in ("all", "pilot-change"):
        print("pilot change while running")
        results = case_pilot_change(args)
        if results[True][0] or results[True][1] or results[True][3] > 2 * results[True][2] + 5 \
                or results[False][1] < 64:
            failed.append("pilot-change")
    if args.case in ("all", "high-pilot"):
        print("pilot above the highest for DIFF_TAPS")
        results = case_high_pilot(args)
        limit = HIGHEST_PILOT[args.taps]
        if abs(results[limit] - 1) > 0.01 or results[limit + 3] < 1.02:
            failed.append("high-pilot")
    if args.case in ("all", "exact"):
        print("bit-true estimator")
        if case_exact(args) > 0.02:
            failed.append("exact")
    if args.case in ("all", "rounding"):
        print("odd-pilot rounding, waveform at the spur over g")
        if case_rounding(args) > 0.02:
            failed.append("rounding")
    if args.case in ("all", "sidebands"):
        print("sidebands beside the window's nulls")
        results = case_sidebands(args)
        if results["A"] > 45 or results["B"] > 0.02 or results["C"] > 0.02:
            failed.append("sidebands")
    if args.case in ("all", "gain"):
        print("loop gain")
        case_gain(args)
    print("MODEL FAIL: " + ", ".join(failed) if failed else "MODEL PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
