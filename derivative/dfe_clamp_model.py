#!/usr/bin/env python3
"""The dfe_clamp run's cases through the reference model.

The dfe_clamp run of the derivative's bench builds its two cases (tap 5 of the DFE into its high and its low
limit) with the bench's own reference, and compares the RTL with that. This script reads the cases as the
check-only copy of the bench writes them (make model-check-dfe-clamp-rxdsp4), runs the reference model of
the derivative's copy on each case's samples, symbols and register writes, and compares every decision,
slicer error and gain, the two readbacks of the tap and the readback after the last symbol. It also checks
that the model's accumulator of that tap ends at the limit and was clamped there, so that a case that never
reaches the limit cannot pass.

Exit 0 only if every case named on the command line is read in full and matches; any missing file, unparsed
line or difference fails.
"""

import argparse
import os
import sys

ACCUMULATOR_HIGH = (1 << 31) - 1
ACCUMULATOR_LOW = -(1 << 31)
END_OF_EVENTS = (1 << 96) - 1
# PCS port codes of the symbol and decision fields (release 1.1's map): 01 is +1, 00 is 0, 10 is -1
PORT_VALUES = {0b01: 1, 0b00: 0, 0b10: -1}


def read_hex(path, digits):
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if len(text) != digits or any(c not in "0123456789abcdefABCDEF" for c in text):
                raise ValueError("%s:%d: not a %d-digit hex word: %r" % (path, number, digits, text))
            words.append(int(text, 16))
    if not words:
        raise ValueError("%s: empty" % path)
    return words


def signed(value, bits):
    return value - (1 << bits) if value & (1 << (bits - 1)) else value


def read_case(base):
    stim = read_hex(base + ".stim.hex", 8)
    raw_events = read_hex(base + ".events.hex", 24)
    if raw_events[-1] != END_OF_EVENTS or END_OF_EVENTS in raw_events[:-1]:
        raise ValueError("%s.events.hex: the end marker is not the last line alone" % base)
    events = [(word >> 64, (word >> 32) & 0xFFFFFFFF, word & 0xFFFFFFFF) for word in raw_events[:-1]]
    coefficients = read_hex(base + ".coef.hex", 8)
    probes = []
    with open(base + ".probes.txt") as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3:
                raise ValueError("%s.probes.txt:%d: expected tap, symbol and value: %r" % (base, number, line))
            probes.append((int(fields[0]), int(fields[1]), int(fields[2], 16)))
    if len(probes) != 2:
        raise ValueError("%s.probes.txt: %d readbacks, expected 2" % (base, len(probes)))
    return stim, events, coefficients, probes


def decode(code, what, n):
    if code not in PORT_VALUES:
        raise ValueError("symbol %d: %s code %s is not a port code" % (n, what, format(code, "02b")))
    return PORT_VALUES[code]


def check_case(model, name, base, tail_banks, limit_symbols):
    stim, events, coefficients, probes = read_case(base)
    samples = [signed(word >> 22, 10) for word in stim]
    symbols = [decode((word >> 20) & 3, "symbol", n) for n, word in enumerate(stim)]
    tap = probes[0][0]
    if any(probe[0] != tap for probe in probes) or not 1 <= tap <= 8:
        raise ValueError("the readbacks name taps %s" % [probe[0] for probe in probes])
    readback_at = {symbol - 1 for _, symbol, _ in probes}

    # The symbols in order, as the model's run() takes them, keeping the model to read its accumulator
    dsp = model.RxDsp(tail_banks)
    registers = model.RegisterFile()
    pending = sorted(events, key=lambda event: event[0])
    position = 0
    records = []
    accumulator = []
    probed = {}
    for n, (sample, symbol) in enumerate(zip(samples, symbols)):
        while position < len(pending) and pending[position][0] <= n:
            registers.write(pending[position][1], pending[position][2])
            position += 1
        records.append(dsp.process(sample, symbol, registers.settings()))
        accumulator.append(int(dsp.acc_dfe[tap - 1]))
        if n in readback_at:
            probed[n] = dict(dsp.readback())
    final = dsp.readback()

    differences = []
    for n, (word, record) in enumerate(zip(stim, records)):
        decision = decode((word >> 18) & 3, "decision", n)
        if decision != record["d"]:
            differences.append("symbol %d: decision %d from the bench, %d from the model" % (n, decision, record["d"]))
        for label, bench, reference in (("slicer error", (word >> 10) & 0xFF, record["e8"] & 0xFF),
                                        ("gain", (word >> 4) & 0x3F, record["gain"] & 0x3F)):
            if bench != reference:
                differences.append("symbol %d: %s %d from the bench, %d from the model" % (n, label, bench, reference))
    address = model.DFE_BASE + 4 * (tap - 1)
    for _, symbol, value in probes:
        words = probed.get(symbol - 1)
        if words is None:
            differences.append("no model readback before symbol %d" % symbol)
        elif words[address] & 0xFFFFFFFF != value:
            differences.append("DFE tap %d before symbol %d: 0x%08x from the bench, 0x%08x from the model" %
                               (tap, symbol, value, words[address] & 0xFFFFFFFF))
    if len(final) != len(coefficients):
        differences.append("readback of %d words from the bench, %d from the model" % (len(coefficients), len(final)))
    for (word_address, value), bench in zip(final, coefficients):
        if value & 0xFFFFFFFF != bench:
            differences.append("readback 0x%03x: 0x%08x from the bench, 0x%08x from the model" %
                               (word_address, bench, value & 0xFFFFFFFF))

    if not name.endswith(("_high", "_low")):
        raise ValueError("the case's name does not end in _high or _low, so its limit is not known")
    limit = ACCUMULATOR_HIGH if name.endswith("_high") else ACCUMULATOR_LOW
    held = sum(1 for value in accumulator if value == limit)
    if accumulator[-1] != limit:
        differences.append("the model's tap %d accumulator ends at %d, not at its limit %d" %
                           (tap, accumulator[-1], limit))
    if held < limit_symbols:
        differences.append("the model's tap %d accumulator is at its limit after %d symbols, fewer than %d" %
                           (tap, held, limit_symbols))

    print("%s: %d symbols, %d register writes, %d readback words; the model's tap %d accumulator at %d after %d "
          "symbols" % (name, len(stim), len(events), len(coefficients), tap, limit, held))
    for line in differences[:20]:
        print("    " + line)
    if differences:
        print("%s: FAIL, %d differences with the model" % (name, len(differences)))
        return False
    print("%s: every decision, error, gain and readback word matches the model" % name)
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--model", required=True, help="folder of the reference model (the derivative's copy)")
    parser.add_argument("--cases", required=True, help="folder with the cases written by the bench")
    parser.add_argument("--tail-banks", type=int, default=4)
    parser.add_argument("--limit-symbols", type=int, default=100,
                        help="symbols after which the model's accumulator must sit at its limit")
    parser.add_argument("names", nargs="+")
    arguments = parser.parse_args()
    sys.path.insert(0, os.path.abspath(arguments.model))
    import rxdsp_model

    passed = True
    for name in arguments.names:
        try:
            passed &= check_case(rxdsp_model, name, os.path.join(arguments.cases, name), arguments.tail_banks,
                                 arguments.limit_symbols)
        except (OSError, ValueError, KeyError) as error:
            print("%s: FAIL, %s" % (name, error))
            passed = False
    print("dfe_clamp against the model: %s" % ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
