#!/usr/bin/env python3
"""Write the test vectors in tests/cases/ from the reference model."""

import argparse
import dataclasses
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import channel
import rxdsp_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
END_OF_EVENTS = (1 << 96) - 1


def step_word(mu_ffe=6, mu_dfe=10, mu_notch=12, mu_echo=10):
    return (mu_echo << 12) | (mu_notch << 8) | (mu_dfe << 4) | mu_ffe


FREEZE_FFE = 0x01
FREEZE_DFE = 0x02
FREEZE_NOTCH = 0x04
FREEZE_HEAD = 0x08
FREEZE_TAIL = 0x10
FREEZE_AGC = 0x20

LINE = channel.Profile()

# Tail periods of banks 3, 1 and 2, and 0 start at steps 30, 31 and 32 modulo 64, so several
# tail writes sit on those steps to split the banks. AGC target writes go on a block's first
# sample, so the result does not depend on when in the block the target is taken.
FREEZE_EVENTS = (
    # tail and head
    (340, model.STEP_ADDRESS, step_word(mu_echo=11)),
    (479, model.CONTROL_ADDRESS, FREEZE_TAIL),
    (543, model.CONTROL_ADDRESS, 0),
    (606, model.CONTROL_ADDRESS, FREEZE_TAIL),
    (640, model.CONTROL_ADDRESS, 0),
    (700, model.CONTROL_ADDRESS, FREEZE_HEAD),
    (736, model.STEP_ADDRESS, step_word(mu_echo=9)),
    (830, model.CONTROL_ADDRESS, 0),

    # equalizers and FIFO
    (900, model.CONTROL_ADDRESS, FREEZE_FFE | FREEZE_DFE),
    (1000, model.FIFO_ADDRESS, 8),
    (1024, model.AGC_ADDRESS, 64),
    (1100, model.CONTROL_ADDRESS, 0),
    (1150, model.CONTROL_ADDRESS, FREEZE_NOTCH),
    (1250, model.CONTROL_ADDRESS, 0),
    (1300, model.STEP_ADDRESS, step_word(mu_ffe=7, mu_dfe=9)),

    # AGC freeze on a block's last sample
    (1535, model.CONTROL_ADDRESS, FREEZE_AGC),
    (1791, model.CONTROL_ADDRESS, 0),
    (1792, model.AGC_ADDRESS, 160),

    # everything but the AGC held to the end
    (1822, model.CONTROL_ADDRESS, FREEZE_FFE | FREEZE_DFE | FREEZE_NOTCH | FREEZE_HEAD | FREEZE_TAIL),
)


@dataclasses.dataclass
class Case:
    name: str
    count: int
    profile: channel.Profile
    events: tuple = ()


CASES = (
    Case("workload", 3000,
         dataclasses.replace(LINE, impulses=((1700, 700), (1701, -420), (2400, -800))),
         ((0, model.AGC_ADDRESS, 80),)),
    Case("tone", 3000, dataclasses.replace(LINE, echo_scale_q8=48, tone_q8=48 * 256)),
    Case("freeze", 2048, LINE, FREEZE_EVENTS),
    Case("short", 600, LINE),
)


def stimulus(case, seed):
    return channel.generate(case.profile, case.count, [seed, CASES.index(case)])


def stim_word(record):
    return ((record["s"] & 0x3FF) << 22 | (record["x"] & 3) << 20 | (record["d"] & 3) << 18
            | (record["e8"] & 0xFF) << 10 | (record["gain"] & 0x3F) << 4)


def write_lines(path, lines):
    with open(path, "w", newline="\n") as handle:
        handle.write("".join(line + "\n" for line in lines))


def write_case(directory, case, records, readback):
    os.makedirs(directory, exist_ok=True)
    write_lines(os.path.join(directory, "stim.hex"), ["%08x" % stim_word(r) for r in records])
    events = ["%024x" % (n << 64 | address << 32 | data) for n, address, data in case.events]
    write_lines(os.path.join(directory, "events.hex"), events + ["%024x" % END_OF_EVENTS])
    write_lines(os.path.join(directory, "coef.hex"), ["%08x" % (value & 0xFFFFFFFF) for _, value in readback])
    write_lines(os.path.join(directory, "count.hex"), ["%08x" % len(records)])


class Trace:
    """Per-symbol internals in plain text, one line a symbol."""

    def __init__(self, path, tail_banks):
        self.handle = open(path, "w")
        banks = " ".join("bank%d" % b for b in range(tail_banks))
        self.handle.write("# n s x ffe H T %s D2 D1 N2 N1 u y d e8 r8 gain\n" % banks)
        self.handle.write("# rb n address value  (readback with the strobes stopped after symbol n)\n")

    def __call__(self, record, readback):
        fields = [record[key] for key in ("n", "s", "x", "ffe", "H", "T")] + record["banks"]
        fields += [record[key] for key in ("D2", "D1", "N2", "N1", "u", "y", "d", "e8", "r8", "gain")]
        self.handle.write(" ".join(str(value) for value in fields) + "\n")
        if readback is not None:
            for address, value in readback:
                self.handle.write("rb %d 0x%03x %d\n" % (record["n"], address, value))

    def close(self):
        self.handle.close()


def mean_square(values):
    return float(np.mean(np.asarray(values, dtype=np.float64) ** 2))


def decision_lag(decisions, remote):
    tail = len(decisions) // 2
    scores = [np.mean(decisions[tail:] == remote[tail - lag:len(remote) - lag]) for lag in range(8)]
    return int(np.argmax(scores))


def tone_power(values, profile):
    """Power of values at the profile's tone frequency."""
    cosine, sine = profile.tone_rotation_q30
    phase = np.arange(len(values)) * np.arctan2(sine, cosine)
    amplitude = 2 * np.sum(np.asarray(values, dtype=np.float64) * np.exp(-1j * phase)) / len(values)
    return abs(amplitude) ** 2 / 2


def summary(name, records, readback, remote, profile, window=500):
    errors = np.array([r["e8"] for r in records])
    decisions = np.array([r["d"] for r in records])
    lag = decision_lag(decisions, remote)
    late = slice(len(records) - window, len(records))
    matched = np.mean(decisions[late] == remote[late.start - lag:late.stop - lag])
    tail_words = [value for address, value in readback if address >= model.TAIL_BASE]
    return ("%-22s %6d %9.1f %9.1f %9.1f %6.3f %4d %5d/%d %4d"
            % (name, len(records), mean_square(errors[:window]), mean_square(errors[late]),
               tone_power(errors[late], profile), matched, lag, np.count_nonzero(tail_words),
               len(tail_words), records[-1]["gain"]))


def report(arguments, results):
    print("%-22s %6s %9s %9s %9s %6s %4s %9s %4s"
          % ("run", "count", "e2 first", "e2 last", "tone last", "match", "lag", "tail!=0", "gain"))
    for case in CASES:
        records, readback, stim = results[case.name]
        print(summary(case.name, records, readback, stim.remote, case.profile))

    # tone with the notch held at zero, and the same line without the tone
    tone = next(case for case in CASES if case.name == "tone")
    stim = stimulus(tone, arguments.seed)
    records, readback, _ = model.run(stim.samples, stim.local, ((0, model.CONTROL_ADDRESS, FREEZE_NOTCH),),
                                     arguments.tail_banks)
    print(summary("tone, notch frozen", records, readback, stim.remote, tone.profile))
    quiet = dataclasses.replace(tone, profile=dataclasses.replace(tone.profile, tone_q8=0))
    stim = channel.generate(quiet.profile, quiet.count, [arguments.seed, CASES.index(tone)])
    records, readback, _ = model.run(stim.samples, stim.local, (), arguments.tail_banks)
    print(summary("tone line, no tone", records, readback, stim.remote, tone.profile))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tail-banks", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--trace", metavar="DIR", help="write DIR/<case>.trace")
    parser.add_argument("--trace-at", metavar="N,N,...", default="",
                        help="symbols after which the trace lists the coefficient readback")
    parser.add_argument("--report", action="store_true", help="print convergence figures")
    arguments = parser.parse_args()

    trace_at = [int(n) for n in arguments.trace_at.split(",") if n]
    results = {}
    for case in CASES:
        stim = stimulus(case, arguments.seed)
        observer = None
        if arguments.trace:
            os.makedirs(arguments.trace, exist_ok=True)
            observer = Trace(os.path.join(arguments.trace, case.name + ".trace"), arguments.tail_banks)
        records, readback, _ = model.run(stim.samples, stim.local, case.events, arguments.tail_banks,
                                         trace_at + [case.count - 1], observer)
        if observer is not None:
            observer.close()
        write_case(os.path.join(arguments.output, case.name), case, records, readback)
        results[case.name] = (records, readback, stim)

    if arguments.report:
        report(arguments, results)


if __name__ == "__main__":
    main()
