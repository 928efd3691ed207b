#!/usr/bin/env python3
import argparse
import filecmp
import pathlib
import shutil
import subprocess
import sys
import tempfile

import numpy as np

import gen_cases as cases

LAMBDA_M = 4
LAMBDA = 1 - 2.0 ** -LAMBDA_M
RATE_TOLERANCE = 0.01
STEP_TOLERANCE = 2
OVERSHOOT_LSB = 2
SETTLED_LSB = 2
R7_MARGIN_FRACTION = 0.01
R7_MARGIN_LSB = 2
CANCEL_DB = 20


def run_trace(case, folder, driver, options):
    case.save(folder, driver)
    trace = folder / "trace.txt"
    subprocess.run([str(driver), *options, "-t", str(trace), str(folder)], check=True)
    rows = np.loadtxt(trace, ndmin=2)
    parts = rows[:, 5:].reshape(len(rows), cases.BRANCHES, cases.TAPS, 2)
    return parts[..., 0] + 1j * parts[..., 1]


def single_path_case(captures, driver, work):
    case = cases.Case("r1", captures, delay=40, seed=31)
    cases.standard_tx(case)
    r = case.reference(driver, work)
    case.add_harmonic(r, cases.CONVERGE_CHANNEL, case.delay)
    case.write(cases.DELAY, case.delay)
    case.write(cases.CTRL, cases.ctrl(cases.ADAPT, LAMBDA_M))
    return case


def check_r1(driver, work, options):
    taps = run_trace(single_path_case(400, driver, work), work / "r1", driver, options)
    peak = int(np.argmax(np.abs(cases.CONVERGE_CHANNEL)))
    target = cases.CONVERGE_CHANNEL[peak] * 4096
    error = np.abs(taps[:, :, peak] - target).max(axis=1)
    along = ((taps[:, :, peak] - target) * np.conj(target)).real.max(axis=1) / abs(target)
    others = np.abs(np.delete(taps, peak, axis=2)).max(axis=(1, 2))

    start = error[0]
    decaying = (error < 0.9 * start) & (error > 0.02 * start)
    captures = np.nonzero(decaying)[0]
    rate = float(np.exp(np.polyfit(captures, np.log(error[captures]), 1)[0])) if len(captures) > 4 else float("nan")
    rise = float(np.max(np.diff(error)))
    overshoot = float(along.max())
    settled = float(max(error[-100:].max(), others[-100:].max()))

    passed = (abs(rate - LAMBDA) <= RATE_TOLERANCE and rise <= STEP_TOLERANCE and overshoot <= OVERSHOOT_LSB
              and settled <= SETTLED_LSB)
    print(f"R1 {'PASS' if passed else 'FAIL'}: single path, 400 captures, m = {LAMBDA_M}")
    print(f"   fitted decay per capture {rate:.4f} (lambda {LAMBDA:.4f}, allowed +-{RATE_TOLERANCE}) "
          f"over captures {captures.min() if len(captures) else 0}..{captures.max() if len(captures) else 0}")
    print(f"   largest rise of the tap error between captures {rise:.1f} LSB (allowed {STEP_TOLERANCE})")
    print(f"   largest overshoot past the channel tap {overshoot:.1f} LSB (allowed {OVERSHOOT_LSB})")
    print(f"   largest tap error over the last 100 captures {settled:.1f} LSB (allowed {SETTLED_LSB})")
    return passed


def check_r7(driver, work, options):
    case = cases.workload(driver, work, 200, m=4)
    case.background[:] = 0
    taps = run_trace(case, work / "r7", driver, options)
    final = taps[-40:].mean(axis=0)
    judged, small = [], []
    for b in range(cases.BRANCHES):
        peak = np.abs(final[b]).max()
        for k in range(cases.TAPS):
            size = abs(final[b, k])
            if size < 1:
                continue
            along = float(((taps[:, b, k] - final[b, k]) * np.conj(final[b, k])).real.max() / size)
            entry = (along - (R7_MARGIN_FRACTION * size + R7_MARGIN_LSB), along, b, k, size)
            (judged if size >= peak / 8 else small).append(entry)
    worst = max(judged)
    largest = max(judged, key=lambda entry: entry[1])
    passed = worst[0] <= 0
    print(f"R7 {'PASS' if passed else 'FAIL'}: workload channels without background, from reset, 200 captures, "
          f"m = {LAMBDA_M}, six lanes")
    print(f"   largest overshoot past the final value among taps of at least 1/8 of their branch's peak: "
          f"{largest[1]:.1f} LSB at branch {largest[2]} tap {largest[3]} of {largest[4]:.0f} LSB "
          f"(allowed {R7_MARGIN_FRACTION:.0%} of the tap + {R7_MARGIN_LSB} LSB)")
    print(f"   closest to its bound: {worst[1]:.1f} LSB at branch {worst[2]} tap {worst[3]} of {worst[4]:.0f} LSB")
    if small:
        other = max(small, key=lambda entry: entry[1])
        print(f"   not judged: smaller taps pass their final value by up to {other[1]:.1f} LSB "
              f"(branch {other[2]} tap {other[3]} of {other[4]:.0f} LSB)")
    return passed


def residual_db(case, out, first, last):
    residual = out[:, first:last] - case.background[:, first:last]
    return 10 * np.log10(np.mean(np.abs(residual) ** 2) / np.mean(np.abs(case.harmonic[:, first:last]) ** 2))


def check_cancellation(driver, work, options, committed):
    case = cases.workload(driver, work, cases.WORKLOAD_CAPTURES)
    folder = work / "workload"
    case.save(folder, driver, figures=True)
    if options:
        subprocess.run([str(driver), *options, "-f", str(folder)], check=True)
    elif not all(filecmp.cmp(folder / name, committed / name, shallow=False)
                 for name in ("params.hex", "tx.hex", "rx.hex", "ops.hex", "out.hex", "figures.hex")):
        print(f"workload FAIL: {committed} differs from what the generator writes now")
        return False

    out = cases.read_out(folder, case.n_rx)
    last = case.captures * cases.CAPTURE
    measured = residual_db(case, out, last - 2 * cases.CAPTURE, last)
    passed = measured <= -CANCEL_DB

    longer = cases.workload(driver, work, 80)
    longer_folder = work / "longer"
    longer.save(longer_folder, driver)
    if options:
        subprocess.run([str(driver), *options, str(longer_folder)], check=True)
    longer_out = cases.read_out(longer_folder, longer.n_rx)
    needed = next((c for c in range(2, longer.captures + 1)
                   if residual_db(longer, longer_out, (c - 2) * cases.CAPTURE, c * cases.CAPTURE) <= -CANCEL_DB), None)

    print(f"workload {'PASS' if passed else 'FAIL'}: residual harmonic over the last two of "
          f"{case.captures} captures is {measured:.1f} dB against the harmonic (allowed -{CANCEL_DB} dB)")
    print(f"   the same recipe first reaches -{CANCEL_DB} dB at capture {needed if needed else 'beyond 80'}")
    return passed


def main():
    parser = argparse.ArgumentParser(description="convergence checks R1 and R7 and the workload cancellation")
    parser.add_argument("--driver", default=str(cases.DRIVER))
    parser.add_argument("--cases", default=str(cases.HERE.parent / "tests" / "cases"))
    parser.add_argument("--unscaled-first", action="store_true",
                        help="run the model with the broken first writeback, which R1 and R7 must refuse")
    parser.add_argument("--lanes", type=int, help="run the model with this many lanes instead of six")
    parser.add_argument("--only", nargs="+", choices=["r1", "r7", "workload"], default=["r1", "r7", "workload"])
    args = parser.parse_args()

    driver = pathlib.Path(args.driver)
    options = (["-u"] if args.unscaled_first else []) + (["-l", str(args.lanes)] if args.lanes else [])
    checks = {"r1": check_r1, "r7": check_r7,
              "workload": lambda d, w, o: check_cancellation(d, w, o, pathlib.Path(args.cases) / "workload")}
    with tempfile.TemporaryDirectory() as name:
        results = [checks[check](driver, pathlib.Path(name), options) for check in args.only]
    return 0 if all(results) else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"check_convergence: could not run: {error}", file=sys.stderr)
        sys.exit(2)
