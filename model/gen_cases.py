#!/usr/bin/env python3
import argparse
import pathlib
import subprocess
import sys
import tempfile

import numpy as np

FULL_SCALE = 32768
CAPTURE = 256
TX_PERIOD = 24
RX_PERIOD = 12
TAPS = 8
BRANCHES = 4
LEAD = 150
LAG = 30
OPS_PER_CAPTURE = 40

ID, CTRL, DELAY, NCO_FCW, NCO_GAIN, STEER_MIN, STEER_RATIO, STATUS, UPDATE = range(0, 0x24, 4)
TAP = 0x100
BYPASS, ADAPT, DELAY_STEER, NCO_STEER, ORDER3, CLEAR = 1, 2, 4, 8, 16, 1 << 31
WRITE, READ, WRITE_ERROR, READ_ERROR = 1, 2, 3, 4
RANGE, STEPPED = 1, 2

HERE = pathlib.Path(__file__).resolve().parent
DRIVER = HERE.parent / "build" / "model" / "thc_run"


def ctrl(flags=0, m=4):
    return flags | (m << 8)


def fcw_of(fraction):
    return int(round(fraction * 2**32)) % 2**32


# signal recipes

def lowpass(cutoff, length=63):
    k = np.arange(length) - (length - 1) / 2
    taps = cutoff * np.sinc(cutoff * k) * np.kaiser(length, 6.0)
    return taps / taps.sum()


def filtered_noise(rng, n, dbfs, cutoff=0.6):
    white = rng.standard_normal(n + 200) + 1j * rng.standard_normal(n + 200)
    shaped = np.convolve(white, lowpass(cutoff), mode="same")[100:100 + n]
    return shaped * (FULL_SCALE * 10 ** (dbfs / 20) / np.sqrt(np.mean(np.abs(shaped) ** 2)))


def white_noise(rng, n, dbfs):
    noise = rng.standard_normal(n) + 1j * rng.standard_normal(n)
    return noise * (FULL_SCALE * 10 ** (dbfs / 20) / np.sqrt(2))


def quantize(signal):
    return np.clip(np.round(signal.real), -32768, 32767) + 1j * np.clip(np.round(signal.imag), -32768, 32767)


def channel(rng, peak, gain, spread=0.3):
    taps = np.zeros(TAPS, complex)
    for k in range(TAPS):
        taps[k] = spread ** abs(k - peak) * np.exp(2j * np.pi * rng.random())
    return taps * gain


def two_path(rng, peak, second, gains, ratio):
    taps = np.zeros((BRANCHES, TAPS), complex)
    for b, gain in enumerate(gains):
        taps[b, peak] = gain * np.exp(2j * np.pi * rng.random())
        taps[b, second] = gain * ratio * np.exp(2j * np.pi * rng.random())
    return taps


def single_path(peak, gain, phase_deg):
    taps = np.zeros(TAPS, complex)
    taps[peak] = gain * np.exp(1j * np.deg2rad(phase_deg))
    return taps


# files

def pack16(value):
    return int(value) & 0xffff


def write_words(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def read_reference(tx, order, fcw, driver, folder, first=0):
    tx_path = folder / "reference_tx.hex"
    ref_path = folder / "reference_r.hex"
    write_words(tx_path, [f"{pack16(x.imag):04x}{pack16(x.real):04x}" for x in tx])
    subprocess.run([str(driver), "-x", str(order), str(fcw), str(tx_path), str(ref_path), str(first)], check=True)
    words = [int(line, 16) for line in ref_path.read_text().split()]
    tx_path.unlink()
    ref_path.unlink()
    signed = lambda v: v - 65536 if v & 0x8000 else v
    return np.array([signed(w & 0xffff) + 1j * signed(w >> 16) for w in words])


class Case:
    def __init__(self, name, captures, tail=64, delay=0, lagging=False, lead=LEAD, flags=0, seed=1, note=""):
        self.name = name
        self.captures = captures
        self.n_rx = captures * CAPTURE + tail
        self.n_tx = (self.n_rx + 1) // 2 + 4
        if lagging:
            self.rx_start = 40
            self.tx_start = self.rx_start + LAG
        else:
            self.tx_start = 32
            self.rx_start = self.tx_start + lead
        self.delay = delay
        self.flags = flags
        self.note = note
        self.rng = np.random.default_rng(seed)
        self.ops = []
        self.tx = np.zeros(self.n_tx, complex)
        self.rx = np.zeros((BRANCHES, self.n_rx), complex)
        self.harmonic = np.zeros((BRANCHES, self.n_rx), complex)
        self.background = np.zeros((BRANCHES, self.n_rx), complex)

    def op(self, kind, address, data=0, at=0, size=2, mask=0xffffffff):
        self.ops.append((at, kind, size, address, data, mask))

    def write(self, address, data, at=0):
        self.op(WRITE, address, data, at)

    def read(self, address, at, mask=0xffffffff):
        self.op(READ, address, 0, at, mask=mask)

    def read_taps(self, at, branches=range(BRANCHES), taps=range(TAPS)):
        for b in branches:
            for k in taps:
                self.read(TAP + 4 * (TAPS * b + k), at)

    def reference(self, driver, folder, order=2, fcw=0, first=0):
        return read_reference(self.tx, order, fcw, driver, folder, first)

    def add_harmonic(self, r, taps, delay, branches=range(BRANCHES), start=0, stop=None):
        """Adds sum(k) taps[b][k] * r[n - delay - k] to the receive branches over samples start..stop."""
        stop = self.n_rx if stop is None else stop
        n = np.arange(start, stop)
        for b in branches:
            h = taps[b] if np.ndim(taps) == 2 else taps
            for k in range(TAPS):
                index = n - delay - k
                valid = (index >= 0) & (index < len(r))
                self.harmonic[b, start:stop][valid] += h[k] * r[index[valid]]

    def add_background(self, desired_dbfs, noise_dbfs):
        for b in range(BRANCHES):
            self.background[b] += filtered_noise(self.rng, self.n_rx, desired_dbfs, cutoff=0.4)
            self.background[b] += white_noise(self.rng, self.n_rx, noise_dbfs)

    def save(self, folder, driver, figures=False):
        folder.mkdir(parents=True, exist_ok=True)
        self.rx = quantize(self.harmonic + self.background)
        self.ops.sort(key=lambda op: op[0])
        for sample in {op[0] for op in self.ops}:
            assert sample == 0 or (16 <= sample % CAPTURE <= 200 and sample < self.n_rx), (self.name, sample)
        for capture in range(self.captures + 1):
            assert sum(op[0] // CAPTURE == capture for op in self.ops) <= OPS_PER_CAPTURE, (self.name, capture)
        params = [self.n_tx, self.n_rx, self.tx_start, TX_PERIOD, self.rx_start, RX_PERIOD, len(self.ops), 0, self.flags]
        write_words(folder / "params.hex", [f"{p:08x}" for p in params])
        tx = quantize(self.tx)
        write_words(folder / "tx.hex", [f"{pack16(x.imag):04x}{pack16(x.real):04x}" for x in tx])
        lines = []
        for n in range(self.n_rx):
            lines.append("".join(f"{pack16(self.rx[b, n].imag):04x}{pack16(self.rx[b, n].real):04x}"
                                 for b in reversed(range(BRANCHES))))
        write_words(folder / "rx.hex", lines)
        write_words(folder / "ops.hex", [f"{at:08x}{kind:02x}{size:02x}{address:04x}{data:08x}{mask:08x}"
                                         for at, kind, size, address, data, mask in self.ops])
        command = [str(driver)] + (["-f"] if figures else []) + [str(folder)]
        subprocess.run(command, check=True)


def read_out(folder, n_rx):
    words = (folder / "out.hex").read_text().split()
    assert len(words) == n_rx
    out = np.zeros((BRANCHES, n_rx), complex)
    signed = lambda v: v - 65536 if v & 0x8000 else v
    for n, word in enumerate(words):
        for b in range(BRANCHES):
            part = word[32 - 8 * (b + 1):32 - 8 * b]
            out[b, n] = signed(int(part[4:], 16)) + 1j * signed(int(part[:4], 16))
    return out



# case recipes

def at(capture, sample=16):
    return capture * CAPTURE + sample


def standard_tx(case, dbfs=-12):
    case.tx[:] = filtered_noise(case.rng, case.n_tx, dbfs, cutoff=0.95)


def branch_channels(rng, peaks, gains):
    return np.array([channel(rng, peak, gain) for peak, gain in zip(peaks, gains)])


def register_checks(case, sample):
    case.read(ID, sample)
    case.read(NCO_GAIN, sample)
    case.read(STEER_MIN, sample)
    case.read(STEER_RATIO, sample)
    case.op(WRITE_ERROR, ID, 0x1234, sample)
    case.op(WRITE_ERROR, UPDATE, 1, sample)
    case.op(WRITE_ERROR, TAP + 8, 0x1000, sample)
    case.op(READ_ERROR, 0x024, 0, sample)
    case.op(READ_ERROR, 0x0fc, 0, sample)
    case.op(READ_ERROR, 0x180, 0, sample)
    case.op(READ_ERROR, CTRL, 0, sample, size=1)
    case.op(WRITE_ERROR, CTRL + 2, 0, sample)
    case.op(READ_ERROR, DELAY + 1, 0, sample)
    case.read(CTRL, sample)


def workload(driver, work, captures=None, m=3):
    case = Case("workload", captures or WORKLOAD_CAPTURES, delay=60, seed=11,
                note=f"order 2, NCO word nonzero, four channels, D centred, m = {m}, desired signal and noise")
    fcw = fcw_of(0.03)
    standard_tx(case)
    r = case.reference(driver, work, 2, fcw)
    case.channels = branch_channels(case.rng, [3, 4, 3, 4], [0.8, 0.6, 0.9, 0.5])
    case.add_harmonic(r, case.channels, case.delay)
    case.add_background(-40, -55)
    case.write(NCO_FCW, fcw)
    case.write(DELAY, case.delay)
    case.write(CTRL, ctrl(ADAPT, m=m))
    register_checks(case, 40)
    for capture in range(1, case.captures + 1):
        case.read(UPDATE, at(capture))
        if capture % 6 == 0:
            case.read_taps(at(capture))
    case.read(NCO_FCW, at(2))
    case.read(DELAY, at(2))
    case.read(STATUS, at(case.captures))
    return case


def order3(driver, work):
    case = Case("order3", 10, delay=30, seed=12,
                note="order 3, transmit at -10 dBFS, with a burst at -1 dBFS in capture 7 that saturates the cube")
    standard_tx(case, -10)
    burst = slice((at(7, 40) - case.delay) // 2, (at(7, 140) - case.delay) // 2)
    case.tx[burst] *= 10 ** (ORDER3_BURST_DB / 20)
    # the reference must be made from the words that are driven, and the burst clips
    case.tx[:] = quantize(case.tx)
    r = case.reference(driver, work, 3, 0)
    case.add_harmonic(r, branch_channels(case.rng, [3, 3, 4, 2], [0.9, 0.7, 0.8, 0.6]), case.delay)
    case.add_background(-45, -60)
    case.write(DELAY, case.delay)
    case.write(CTRL, ctrl(ADAPT | ORDER3))
    for capture in (1, 6, 8, 10):
        case.read(UPDATE, at(capture))
        case.read_taps(at(capture), branches=[0, 2])
    return case


def delay_steps(driver, work):
    case = Case("delay_steps", 12, delay=50, seed=13,
                note="delay steering, m = 2, channel peak at tap 7 (D steps up), then at tap 0 (D steps down)")
    standard_tx(case)
    r = case.reference(driver, work, 2, 0)
    switch = 6 * CAPTURE
    taps = branch_channels(case.rng, [7, 7, 7, 7], [0.8, 0.7, 0.6, 0.9])
    case.add_harmonic(r, taps, case.delay, stop=switch)
    case.add_harmonic(r, taps[:, ::-1], case.delay + 1, start=switch)
    case.add_background(-45, -60)
    case.write(DELAY, case.delay)
    case.write(CTRL, ctrl(ADAPT | DELAY_STEER, m=2))
    for capture in range(3, case.captures + 1):
        case.read(DELAY, at(capture))
        case.read(STATUS, at(capture))
        case.read(UPDATE, at(capture))
        case.read_taps(at(capture), branches=[0], taps=[0, 1, 6, 7])
    case.write(STATUS, RANGE | STEPPED, at(5, 100))
    case.read(STATUS, at(5, 101))
    return case


def steer_ratio(driver, work):
    case = Case("steer_ratio", 30, delay=50, seed=21,
                note="delay steering, m = 2, a second path at 0.85 of the edge tap (32 E / total near 18.5) at taps 0 "
                     "and 1, then 7 and 6, STEER_RATIO lowered from 31 to 17 in each half")
    standard_tx(case)
    r = case.reference(driver, work, 2, 0)
    switch = 14 * CAPTURE
    first = two_path(case.rng, 0, 1, [0.8, 0.7, 0.9, 0.6], STEER_SECOND)
    second = two_path(case.rng, 7, 6, [0.7, 0.9, 0.6, 0.8], STEER_SECOND)
    case.add_harmonic(r, first, case.delay, stop=switch)
    # the first half ends with D stepped down to 49, so the second channel is placed against that delay
    case.add_harmonic(r, second, case.delay - 1, start=switch)
    case.add_background(-45, -60)
    case.write(DELAY, case.delay)
    case.write(CTRL, ctrl(ADAPT | DELAY_STEER, m=2))
    case.write(STEER_RATIO, 31)
    for capture, ratio in STEER_RATIOS:
        case.write(STEER_RATIO, ratio, at(capture, 30))
        case.read(STEER_RATIO, at(capture, 31))
    for capture in range(3, case.captures + 1):
        case.read(DELAY, at(capture))
        case.read(STATUS, at(capture))
        case.read(UPDATE, at(capture))
        case.read_taps(at(capture), branches=[0], taps=[0, 1, 6, 7])
    return case


def uneven(driver, work):
    case = Case("uneven", 10, delay=40, seed=22,
                note="branch gains from -50 dB to +2 dB, m = 5, noise at -49 dBFS, so the four solves of a capture "
                     "differ in length")
    standard_tx(case)
    r = case.reference(driver, work, 2, 0)
    case.add_harmonic(r, branch_channels(case.rng, [3, 4, 3, 5], UNEVEN_GAINS), case.delay)
    case.add_background(-55, -49)
    case.write(DELAY, case.delay)
    case.write(CTRL, ctrl(ADAPT, m=5))
    for capture in range(1, case.captures + 1):
        case.read(UPDATE, at(capture))
        case.read_taps(at(capture), branches=[0, 3], taps=[3, 4, 5])
    return case


def nco_steer(driver, work):
    case = Case("nco_steer", 12, delay=40, seed=14, note="NCO steering, true harmonic offset from the NCO word")
    programmed = fcw_of(0.02)
    true = programmed + NCO_OFFSET
    standard_tx(case)
    r = case.reference(driver, work, 2, true)
    case.add_harmonic(r, branch_channels(case.rng, [3, 4, 3, 4], [0.9, 0.8, 0.7, 0.9]), case.delay)
    case.add_background(-45, -60)
    case.write(NCO_FCW, programmed)
    case.write(DELAY, case.delay)
    case.write(NCO_GAIN, NCO_STEER_GAIN)
    case.write(CTRL, ctrl(ADAPT | NCO_STEER))
    for capture in range(2, case.captures + 1):
        case.read(NCO_FCW, at(capture))
        case.read(UPDATE, at(capture))
        case.read_taps(at(capture), branches=[0], taps=[3, 4])
    case.true_fcw = true
    return case


def quiet_gap(case, sample, delay, before=26, after=30):
    """Zeroes the transmit samples whose reference reaches the line around receive sample sample."""
    first = max(0, (sample - delay) // 2 - before)
    last = min(case.n_tx, (sample - delay) // 2 + after)
    case.tx[first:last] = 0


def saturation(driver, work):
    case = Case("saturation", 10, delay=40, seed=15,
                note="transmit at -3 dBFS, full-scale receive, LAMBDA_M = 0, a channel sign flip that saturates the "
                     "residual, BYPASS toggled in quiet gaps")
    case.tx[:] = quantize(filtered_noise(case.rng, case.n_tx, -3, cutoff=0.95))
    toggles = [at(2, 120), at(5, 60), at(8, 150), at(9, 100)]
    for sample in toggles[1:]:
        quiet_gap(case, sample, case.delay)
    r = case.reference(driver, work, 2, 0)
    taps = branch_channels(case.rng, [3, 3, 4, 3], [1.6, 1.2, 1.9, 1.4])
    flip = 6 * CAPTURE
    case.add_harmonic(r, taps, case.delay, stop=flip)
    case.add_harmonic(r, -taps, case.delay, start=flip)
    case.add_background(-12, -40)
    case.write(DELAY, case.delay)
    case.write(CTRL, ctrl(ADAPT, m=0))
    for index, sample in enumerate(toggles):
        case.write(CTRL, ctrl(ADAPT | (BYPASS if index % 2 == 0 else 0), m=0), sample)
    for capture in range(4, case.captures + 1):
        case.read(UPDATE, at(capture))
        case.read_taps(at(capture), branches=[0, 2], taps=[3, 4])
    return case


def turning(driver, work):
    case = Case("turning", 12,
                note="constant transmit word (23552, 23552), NCO_FCW 0x10123457 from boundary 1, m = 7, branches "
                     "r[n], j r[n - 2] / 2, zero and -r[n - 5] without noise")
    case.tx[:] = TURNING_WORD
    # the word written in capture 0 reaches the first transmit sample after the apply edge of boundary 1
    apply_cycle = case.rx_start + (CAPTURE - 1) * RX_PERIOD + 1
    first = (apply_cycle - case.tx_start) // TX_PERIOD + 1
    r = case.reference(driver, work, 2, TURNING_FCW, first)
    delayed = lambda d: np.concatenate([np.zeros(d, complex), r[:case.n_rx - d]])
    half = delayed(2)
    case.harmonic[0] = r[:case.n_rx]
    case.harmonic[1] = -np.floor((half.imag + 1) / 2) + 1j * np.floor((half.real + 1) / 2)
    case.harmonic[3] = -delayed(5)
    case.write(NCO_FCW, TURNING_FCW)
    case.write(CTRL, ctrl(ADAPT, m=7))
    for capture in range(1, case.captures + 1):
        case.read(UPDATE, at(capture))
        case.read_taps(at(capture))
    return case


def check_turning(case, folder):
    """The taps of the last read must be zero on the branch with no input and nonzero on the others."""
    taps = [int(line[16:24], 16) for line in (folder / "ops.hex").read_text().split()
            if int(line[8:10], 16) == READ and int(line[12:16], 16) >= TAP][-BRANCHES * TAPS:]
    for b in range(BRANCHES):
        nonzero = sum(word != 0 for word in taps[TAPS * b:TAPS * (b + 1)])
        assert (nonzero == 0) == (b == 2), (case.name, b, nonzero)


def range_bottom(driver, work):
    case = Case("range", 7, delay=0, seed=16, note="D = 0 with the harmonic at tap 0 and delay steering on")
    standard_tx(case)
    r = case.reference(driver, work, 2, 0)
    case.add_harmonic(r, branch_channels(case.rng, [0, 0, 0, 0], [0.8, 0.7, 0.9, 0.6]), 0)
    case.add_background(-45, -60)
    case.write(CTRL, ctrl(ADAPT | DELAY_STEER))
    for capture in range(3, case.captures + 1):
        case.read(STATUS, at(capture))
        case.read(DELAY, at(capture))
        case.read(UPDATE, at(capture))
    case.write(STATUS, RANGE, at(5, 60))
    case.read(STATUS, at(5, 61))
    case.read_taps(at(6), branches=[0, 1])
    return case


def range_top(driver, work):
    case = Case("range_top", 9, delay=1023, lagging=True, seed=17,
                note="D = 1023 with the harmonic at tap 7 and delay steering on")
    standard_tx(case)
    r = case.reference(driver, work, 2, 0)
    case.add_harmonic(r, branch_channels(case.rng, [7, 7, 7, 7], [0.8, 0.7, 0.9, 0.6]), case.delay)
    case.add_background(-45, -60)
    case.write(DELAY, case.delay)
    case.write(CTRL, ctrl(ADAPT | DELAY_STEER))
    for capture in range(6, case.captures + 1):
        case.read(STATUS, at(capture))
        case.read(DELAY, at(capture))
        case.read(UPDATE, at(capture))
    case.read_taps(at(9), branches=[0], taps=[5, 6, 7])
    return case


def cold_start(driver, work):
    case = Case("cold_start", 9, delay=1023, lagging=True, flags=1, seed=18,
                note="adaptation and D = 1023 written right after reset, nothing else")
    standard_tx(case)
    r = case.reference(driver, work, 2, 0)
    case.add_harmonic(r, branch_channels(case.rng, [3, 4, 3, 4], [0.8, 0.7, 0.9, 0.6]), case.delay)
    case.add_background(-45, -60)
    case.write(DELAY, case.delay)
    case.write(CTRL, ctrl(ADAPT))
    for capture in range(1, case.captures + 1):
        case.read(UPDATE, at(capture))
    case.read_taps(at(8))
    return case


def midwrite(driver, work):
    case = Case("midwrite", 13, delay=40, seed=19,
                note="DELAY and NCO_FCW written at the start of lane rounds, at_sample = 256c + 16 + 21r")
    standard_tx(case)
    r = case.reference(driver, work, 2, 0)
    case.add_harmonic(r, branch_channels(case.rng, [3, 3, 4, 3], [0.8, 0.7, 0.9, 0.6]), case.delay)
    case.add_background(-45, -60)
    case.write(DELAY, case.delay)
    case.write(CTRL, ctrl(ADAPT))
    writes = [(1, 0, DELAY, case.delay + 1), (6, 4, NCO_FCW, fcw_of(0.01)), (11, 8, DELAY, case.delay)]
    for capture, round_index, address, value in writes:
        sample = at(capture, 16 + 21 * round_index)
        case.write(address, value, sample)
        case.read(address, sample)
    for capture in range(2, case.captures + 1):
        case.read(DELAY, at(capture))
        case.read(NCO_FCW, at(capture))
        case.read(UPDATE, at(capture))
        case.read_taps(at(capture), branches=[0], taps=[2, 3])
    return case


def converge(driver, work):
    case = Case("converge", 40, delay=40, seed=20, note="one single-path channel on every branch, m = 4, tap reads after every capture, noise only")
    standard_tx(case)
    r = case.reference(driver, work, 2, 0)
    case.add_harmonic(r, CONVERGE_CHANNEL, case.delay)
    for b in range(BRANCHES):
        case.background[b] += white_noise(case.rng, case.n_rx, -60)
    case.write(DELAY, case.delay)
    case.write(CTRL, ctrl(ADAPT))
    for capture in range(1, case.captures + 1):
        case.read(UPDATE, at(capture))
        case.read_taps(at(capture), branches=[0])
        case.read_taps(at(capture), branches=[1, 2, 3], taps=[3])
    return case


def offset(driver, work, cycles, delay):
    case = Case(f"offset_{cycles}_d{delay}", 4, delay=delay, lead=144 + cycles, seed=100 + 2 * cycles + (delay > 4),
                flags=1 if (cycles, delay) == (0, 4) else 0,
                note=f"receive strobes {144 + cycles} cycles after transmit strobes, D = {delay}")
    standard_tx(case)
    r = case.reference(driver, work, 2, 0)
    case.add_harmonic(r, branch_channels(case.rng, [3, 4, 3, 2], [0.8, 0.7, 0.9, 0.6]), delay)
    case.add_background(-45, -60)
    case.write(DELAY, delay)
    case.write(CTRL, ctrl(ADAPT))
    case.read(UPDATE, at(4))
    case.read_taps(at(4), branches=[0])
    case.read_taps(at(4), branches=[1, 2, 3], taps=[3])
    return case


WORKLOAD_CAPTURES = 24
NCO_OFFSET = 60000
NCO_STEER_GAIN = 6
CONVERGE_CHANNEL = single_path(3, 0.75, 30)
STEER_SECOND = 0.85
STEER_RATIOS = [(5, 20), (7, 19), (9, 18), (11, 17), (14, 31), (21, 20), (23, 19), (25, 18), (27, 17)]
UNEVEN_GAINS = [0.054, 0.0077, 0.0033, 1.27]
ORDER3_BURST_DB = 9
TURNING_WORD = 23552 + 23552j
TURNING_FCW = 0x10123457


def planned_cases():
    recipes = [workload, order3, delay_steps, steer_ratio, nco_steer, saturation, turning, range_bottom, range_top,
               cold_start, midwrite, converge, uneven]
    for cycles in range(12):
        for delay in (4, 100):
            recipes.append(lambda driver, work, cycles=cycles, delay=delay: offset(driver, work, cycles, delay))
    return recipes


README = """.. generated by make -C model (model/gen_cases.py), do not edit

Test cases
==========

The files in this folder are generated by ``make -C model``, which runs ``model/gen_cases.py``, and must not be
edited. The stimulus comes from the signal recipes in the generator with fixed seeds. The expected outputs (``out.hex``,
the read data in ``ops.hex`` and ``figures.hex``) come from the C model's driver ``thc_run``, run with six lanes.

Every receive branch carries the model's own reference, ``r[n - D0]`` convolved with an 8-tap complex channel of that
branch, plus a desired signal and noise unless the table says otherwise. The transmit signal is complex noise filtered to
95% of the band, at -12 dBFS unless the table says otherwise.

Most cases start the receive stream 150 cycles after the transmit stream, so that the strobes are six cycles apart. The
offset cases use 144 + o cycles instead. The cases with D = 1023 start the transmit stream 30 cycles after the receive
stream, because the history holds exactly 1,024 reference samples.

A ``BYPASS`` write lands a few samples after it is issued. The model applies it from sample ``at_sample`` on and refuses
any case in which the output of the next 48 samples would depend on the exact sample, so every mid-stream ``BYPASS``
change sits in a stretch where the reference line is zero.

Flag bit 0 is set in ``cold_start`` and ``offset_0_d4``.

.. table:: Cases

{table}
"""


def readme_table(cases):
    rows = [(case.name, str(case.captures), str(case.n_rx), str(len(case.ops)), case.note) for case in cases]
    header = ("case", "captures", "n_rx", "ops", "contents")
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(5)]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [rule, "   " + "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += ["   " + "  ".join(v.ljust(w) for v, w in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="write the planned test cases with the expected outputs of the model")
    parser.add_argument("--out", default=str(HERE.parent / "tests" / "cases"))
    parser.add_argument("--driver", default=str(DRIVER))
    parser.add_argument("--only", nargs="*", help="case names to write (the README is then left alone)")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    driver = pathlib.Path(args.driver)
    cases = []
    with tempfile.TemporaryDirectory() as work:
        for recipe in planned_cases():
            case = recipe(driver, pathlib.Path(work))
            if args.only and case.name not in args.only:
                continue
            case.save(out / case.name, driver, figures=case.name == "workload")
            if case.name == "turning":
                check_turning(case, out / case.name)
            cases.append(case)
            print(f"{case.name}: {case.captures} captures, {len(case.ops)} ops")
    if not args.only:
        (out / "README.rst").write_text(README.format(table=readme_table(cases)))


if __name__ == "__main__":
    sys.exit(main())
