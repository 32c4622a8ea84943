#!/usr/bin/env python3
"""How far the derivative's vectors reach into bank 3 (echo taps 416 to 543)."""

import argparse
import os
import sys

import numpy as np

FIRST_TAP = 416
LAST_TAP = 543
# The FFE cursor delays the echo by two symbols, so echo_response()[k] meets canceller tap k + 2
CURSOR_DELAY = 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", default="build/rxdsp4/src", help="the derivative's copy")
    arguments = parser.parse_args()

    sys.path.insert(0, os.path.join(arguments.source, "model"))
    import channel
    import make_cases
    import rxdsp_model as model

    # Echo of the line in bank 3's span, in LSB at the slicer
    print("%-9s %12s %12s %10s %14s" % ("case", "echo LSB^2", "bank 3 LSB^2", "bank 3 dB", "largest tap"))
    for case in make_cases.CASES:
        taps = channel.echo_response(case.profile) / 256.0
        numbers = np.arange(len(taps)) + CURSOR_DELAY
        span = (numbers >= FIRST_TAP) & (numbers <= LAST_TAP)
        # A PAM3 symbol is 0 a third of the time
        total = np.sum(taps ** 2) * 2 / 3
        bank3 = np.sum(taps[span] ** 2) * 2 / 3
        largest = numbers[span][np.argmax(np.abs(taps[span]))]
        print("%-9s %12.1f %12.3f %10.1f %7d %+6.2f" % (case.name, total, bank3, 10 * np.log10(bank3 / total),
                                                         largest, taps[largest - CURSOR_DELAY]))

    # The same vectors with bank 3's sum dropped, against the bench's tolerance of none
    original = model.TailBank.step

    def idle_step(self, n, settings, symbols, errors):
        total = original(self, n, settings, symbols, errors)
        return 0 if self.index == 3 else total

    print("\n%-9s %10s %10s %12s %14s %12s" % ("case", "e8 differ", "d differ", "first wrong", "words differ",
                                                "bank 3 rms"))
    for case in make_cases.CASES:
        stim = make_cases.stimulus(case, 1)
        model.TailBank.step = original
        good, good_readback, _ = model.run(stim.samples, stim.local, case.events, 4)
        model.TailBank.step = idle_step
        idle, idle_readback, _ = model.run(stim.samples, stim.local, case.events, 4)
        model.TailBank.step = original

        wrong = [a["n"] for a, b in zip(good, idle) if a["e8"] != b["e8"]]
        decisions = sum(1 for a, b in zip(good, idle) if a["d"] != b["d"])
        words = sum(1 for a, b in zip(good_readback, idle_readback) if a != b)
        # Bank 3's sum is in 1/16 LSB
        rms = np.sqrt(np.mean(np.array([r["banks"][3] for r in good], dtype=np.float64) ** 2)) / 16
        print("%-9s %5d/%-4d %10d %12s %8d/%-5d %9.2f LSB" % (case.name, len(wrong), len(good), decisions,
                                                             wrong[0] if wrong else "none", words,
                                                             len(good_readback), rms))


if __name__ == "__main__":
    main()
