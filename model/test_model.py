#!/usr/bin/env python3
"""Hand-computed checks of the reference model."""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rxdsp_model as model

HOLD_ALL_BUT_TAIL = 0x0F
HOLD_ALL_BUT_HEAD = 0x17
STEP_FAST_ECHO = 0xFCA6
STEP_HEAD_TRAINING = 0xCCA6


def run_symbols(samples, symbols, control=0, step=0xACA6, tail_banks=4, readback_at=()):
    """Run from reset with fixed registers; returns records, readbacks by symbol and the model."""
    registers = model.RegisterFile()
    registers.write(model.CONTROL_ADDRESS, control)
    registers.write(model.STEP_ADDRESS, step)
    dsp = model.RxDsp(tail_banks)
    records = []
    readbacks = {}
    for n, (sample, symbol) in enumerate(zip(samples, symbols)):
        records.append(dsp.process(sample, symbol, registers.settings()))
        if n in readback_at:
            readbacks[n] = dict(dsp.readback())
    return records, readbacks, dsp


def tail_address(tap):
    return model.TAIL_BASE + 4 * (tap - 32)


def test_saturation():
    assert model.saturate(127, 8) == 127
    assert model.saturate(128, 8) == 127
    assert model.saturate(-128, 8) == -128
    assert model.saturate(-129, 8) == -128
    assert model.saturate(32767, 16) == 32767
    assert model.saturate(32768, 16) == 32767
    assert model.saturate(-40000, 16) == -32768
    assert model.round_coefficient(1 << 28) == 4096
    assert model.round_coefficient((1 << 31) - 1) == 32767
    assert model.round_coefficient(-(1 << 31)) == -32768
    assert model.round_coefficient((1 << 31) - 1, bits=12, shift=20) == 2047
    assert model.round_coefficient(-(1 << 31), bits=12, shift=20) == -2048


def test_slicer_thresholds():
    assert model.slicer(63) == (0, 63)
    assert model.slicer(64) == (1, -64)
    assert model.slicer(-64) == (-1, 64)
    assert model.slicer(-65) == (-1, 63)

    # through the FFE cursor: y[n] = s[n-2] until the first update lands at symbol 6
    samples = [63, 64, -64, -65, 300, 0, 0, 0]
    records, _, _ = run_symbols(samples, [0] * len(samples))
    assert [r["y"] for r in records[2:7]] == [63, 64, -64, -65, 300]
    assert [r["d"] for r in records[2:7]] == [0, 1, -1, -1, 1]
    assert [r["e8"] for r in records[2:7]] == [63, -64, 64, 63, 127]
    assert records[6]["r8"] == 127


def test_head_single_update():
    # x[0] = +1 and s[3] = 20 give e8[5] = 20, applied to w_5 during step 10
    samples = [0, 0, 0, 20] + [0] * 16
    symbols = [1] + [0] * 19
    records, readbacks, _ = run_symbols(samples, symbols, HOLD_ALL_BUT_HEAD, STEP_FAST_ECHO,
                                        readback_at=(9, 10))
    assert records[5]["e8"] == 20
    head_tap_5 = model.HEAD_BASE + 4 * 5
    assert readbacks[9][head_tap_5] == 0
    # (20 << 15) = 655360, (655360 + 32768) >> 16 = 10
    assert readbacks[10][head_tap_5] == 10
    assert all(value == 0 for address, value in readbacks[10].items()
               if model.HEAD_BASE <= address < model.TAIL_BASE and address != head_tap_5)


def test_head_learns_single_tap():
    generator = np.random.PCG64(7)
    count = 2000
    symbols = [int(v) for v in (generator.random_raw(count) % 3).astype(np.int64) - 1]
    samples = [20 * (symbols[n - 3] if n >= 3 else 0) for n in range(count)]
    records, _, dsp = run_symbols(samples, symbols, HOLD_ALL_BUT_HEAD, STEP_HEAD_TRAINING)
    # echo tap at delay 3, seen through the FFE cursor at 2, is head tap 5 at 16 * 20
    expected = [0] * model.HEAD_TAPS
    expected[5] = 320
    assert [int(v) for v in dsp.head_coefficients()] == expected
    assert np.mean([r["e8"] ** 2 for r in records[-250:]]) < 1


def tail_probe(error_symbol, count, control=HOLD_ALL_BUT_TAIL, events=()):
    """x[0] = +1 and y[error_symbol] = 16, so that only tail tap error_symbol learns."""
    samples = [0] * count
    samples[error_symbol - 2] = 16
    symbols = [1] + [0] * (count - 1)
    registers = model.RegisterFile()
    registers.write(model.CONTROL_ADDRESS, control)
    registers.write(model.STEP_ADDRESS, STEP_FAST_ECHO)
    dsp = model.RxDsp(4)
    readbacks = {}
    destinations = {}
    for n in range(count):
        for event_symbol, address, data in events:
            if event_symbol == n:
                registers.write(address, data)
        dsp.process(samples[n], symbols[n], registers.settings())
        readbacks[n] = dict(dsp.readback())
        destinations[n] = {b: dict(bank.open_periods) for b, bank in enumerate(dsp.banks)}
    return readbacks, destinations, dsp


def test_tail_period_bank0():
    # h_b = 0: period 0 takes errors 26..89, runs in steps 96..159 and swaps at step 160
    readbacks, destinations, dsp = tail_probe(40, 200)
    bank = dsp.banks[0]
    assert bank.lookahead == 0
    assert bank.period_errors(0) == (26, 89)
    assert bank.period_first_step(0) == 96
    assert bank.swaps[:2] == [96, 160]
    assert destinations[96][0][0]["destination"] == 0
    # (16 << 15) = 524288, (524288 + 32768) >> 16 = 8
    assert readbacks[159][tail_address(40)] == 0
    assert readbacks[160][tail_address(40)] == 8


def test_tail_period_bank3():
    # h_b = 2: period 6 takes errors 408..471, runs in steps 478..541 and swaps at step 542
    readbacks, destinations, dsp = tail_probe(420, 560)
    bank = dsp.banks[3]
    assert bank.lookahead == 2
    assert bank.period_errors(6) == (408, 471)
    assert bank.period_first_step(6) == 478
    assert bank.swaps == [94, 158, 222, 286, 350, 414, 478, 542]
    assert destinations[478][3][6]["destination"] == 0
    assert readbacks[541][tail_address(420)] == 0
    assert readbacks[542][tail_address(420)] == 8


def test_tail_frozen_period():
    # freeze_tail in force at step 478 only: period 6 of bank 3 neither writes nor swaps
    events = ((478, model.CONTROL_ADDRESS, HOLD_ALL_BUT_TAIL | 0x10),
              (479, model.CONTROL_ADDRESS, HOLD_ALL_BUT_TAIL))
    readbacks, destinations, dsp = tail_probe(420, 560, events=events)
    bank = dsp.banks[3]
    assert 6 not in destinations[478][3]
    assert bank.swaps == [94, 158, 222, 286, 350, 414, 478]
    assert bank.active == 1
    assert readbacks[559][tail_address(420)] == 0


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
        print("ok", test.__name__)
    print("all %d passed" % len(tests))


if __name__ == "__main__":
    main()
