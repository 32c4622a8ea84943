"""Bit-exact symbol-level model of the rxdsp receive path."""

from collections import namedtuple

import numpy as np

FFE_TAPS = 16
DFE_TAPS = 8
NOTCH_TAPS = 4
HEAD_TAPS = 32
BANK_TAPS = 128
BLOCK = 32
PERIOD = 64
LMS_DELAY = 6
PERIOD_PHASE = 26
PERIOD_LAG = PERIOD + LMS_DELAY
AGC_BLOCK = 256
DECISION_LEVEL = 128
SLICER_THRESHOLD = 64

CONTROL_ADDRESS = 0x004
STEP_ADDRESS = 0x008
AGC_ADDRESS = 0x00C
FIFO_ADDRESS = 0x010
FFE_BASE = 0x100
DFE_BASE = 0x140
NOTCH_BASE = 0x160
HEAD_BASE = 0x180
TAIL_BASE = 0x200

REGISTER_MASKS = {
    CONTROL_ADDRESS: 0x3F,
    STEP_ADDRESS: 0xFFFF,
    AGC_ADDRESS: 0x3FF,
    FIFO_ADDRESS: 0xF,
}

REGISTER_RESET = {
    CONTROL_ADDRESS: 0x00,
    STEP_ADDRESS: 0xACA6,
    AGC_ADDRESS: 96,
    FIFO_ADDRESS: 4,
}

Settings = namedtuple(
    "Settings",
    "freeze_ffe freeze_dfe freeze_notch freeze_head freeze_tail freeze_agc "
    "mu_ffe mu_dfe mu_notch mu_echo agc_target fifo_depth",
)


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return max(low, min(high, int(value)))


def round_coefficient(accumulator, bits=16, shift=16):
    return saturate((accumulator + (1 << (shift - 1))) >> shift, bits)


def slice_symbol(y):
    if y >= SLICER_THRESHOLD:
        return 1
    if y <= -SLICER_THRESHOLD:
        return -1
    return 0


def slicer(y):
    decision = slice_symbol(y)
    return decision, saturate(y - DECISION_LEVEL * decision, 8)


def lookahead(bank):
    return (bank + 1) // 2


class RegisterFile:
    """Control registers as the cfg side holds them."""

    def __init__(self):
        self.values = dict(REGISTER_RESET)

    def write(self, address, data):
        if address in REGISTER_MASKS:
            self.values[address] = data & REGISTER_MASKS[address]

    def settings(self):
        control = self.values[CONTROL_ADDRESS]
        step = self.values[STEP_ADDRESS]
        return Settings(
            freeze_ffe=bool(control & 1),
            freeze_dfe=bool(control & 2),
            freeze_notch=bool(control & 4),
            freeze_head=bool(control & 8),
            freeze_tail=bool(control & 16),
            freeze_agc=bool(control & 32),
            mu_ffe=step & 0xF,
            mu_dfe=(step >> 4) & 0xF,
            mu_notch=(step >> 8) & 0xF,
            mu_echo=(step >> 12) & 0xF,
            agc_target=self.values[AGC_ADDRESS],
            fifo_depth=self.values[FIFO_ADDRESS],
        )


class History:
    """Growing sequence that reads as zero at negative indices."""

    PAD = 1024

    def __init__(self, capacity=4096):
        self.data = np.zeros(capacity + self.PAD, dtype=np.int64)
        self.length = 0

    def append(self, value):
        if self.length + self.PAD >= len(self.data):
            self.data = np.concatenate([self.data, np.zeros(len(self.data), dtype=np.int64)])
        self.data[self.length + self.PAD] = value
        self.length += 1

    def __getitem__(self, index):
        if index < 0:
            return 0
        return int(self.data[index + self.PAD])

    def window(self, newest, first, count):
        """Values at newest-first, newest-first-1, ... (count of them)."""
        end = newest - first + self.PAD + 1
        return self.data[end - count:end][::-1]


class TailBank:
    """One tail bank: double-buffered coefficients, block filter and period LMS."""

    def __init__(self, index):
        self.index = index
        self.lookahead = lookahead(index)
        self.first_tap = HEAD_TAPS + BANK_TAPS * index
        self.offset = PERIOD_PHASE - self.lookahead
        self.halves = np.zeros((2, BANK_TAPS), dtype=np.int64)
        self.accumulators = np.zeros(BANK_TAPS, dtype=np.int64)
        self.active = 0
        self.block_coefficients = {}
        self.open_periods = {}
        self.swaps = []
        self.first_period = -((self.offset + PERIOD_LAG) // PERIOD)

    def period_first_step(self, period):
        return PERIOD * period + self.offset + PERIOD_LAG

    def period_errors(self, period):
        start = PERIOD * period + self.offset
        return start, start + PERIOD - 1

    def step(self, n, settings, symbols, errors):
        # period start, with the previous period's swap first
        relative = n - self.offset - PERIOD_LAG
        if relative % PERIOD == 0 and relative // PERIOD >= self.first_period:
            period = relative // PERIOD
            previous = self.open_periods.pop(period - 1, None)
            if previous is not None:
                self.active = previous["destination"]
                self.swaps.append(n)
            if not settings.freeze_tail:
                self.open_periods[period] = {
                    "destination": 1 - self.active,
                    "mu": settings.mu_echo,
                }

        # filter read start for block q
        if (n + self.lookahead) % BLOCK == 0:
            block = (n + self.lookahead) // BLOCK + 1
            self.block_coefficients[block] = self.halves[self.active].copy()
            self.block_coefficients.pop(block - 3, None)

        # bank sum for sample n
        block = n // BLOCK
        coefficients = self.block_coefficients.get(block)
        if coefficients is None:
            total = 0
        else:
            total = int(np.dot(coefficients, symbols.window(n, self.first_tap, BANK_TAPS)))

        # period end: gradient, accumulators, destination half
        # The bank spreads this over the period's 64 steps. Doing it all at the last step gives
        # the same numbers, because the destination half is neither active nor read before its swap.
        for period, state in self.open_periods.items():
            if n == self.period_first_step(period) + PERIOD - 1:
                self._update(period, state, symbols, errors)
        return total

    def _update(self, period, state, symbols, errors):
        first, last = self.period_errors(period)
        gradient = np.zeros(BANK_TAPS, dtype=np.int64)
        for j in range(max(first, 0), last + 1):
            error = errors[j]
            if error:
                gradient += error * symbols.window(j, self.first_tap, BANK_TAPS)
        self.accumulators = saturate(self.accumulators + gradient * (1 << state["mu"]), 32)
        self.halves[state["destination"]] = round_coefficient(self.accumulators)

    def readback(self):
        return self.halves[self.active].copy()


class RxDsp:
    """Symbol-by-symbol model of the receive DSP after priming."""

    def __init__(self, tail_banks=4):
        if not 2 <= tail_banks <= 5:
            raise ValueError("tail_banks must be 2 to 5")
        self.tail_banks = tail_banks
        self.samples = History()
        self.symbols = History()
        self.decisions = History()
        self.errors = History()
        self.residuals = History()
        self.settings = []

        self.acc_ffe = np.zeros(FFE_TAPS, dtype=np.int64)
        self.acc_ffe[2] = 1 << 28
        self.acc_dfe = np.zeros(DFE_TAPS, dtype=np.int64)
        self.acc_notch = np.zeros(NOTCH_TAPS, dtype=np.int64)
        self.acc_head = np.zeros(HEAD_TAPS, dtype=np.int64)
        self.banks = [TailBank(b) for b in range(tail_banks)]

        self.gain = 32
        self.agc_sum = 0
        self.n = 0

    # coefficients from the accumulators
    def ffe_coefficients(self):
        return round_coefficient(self.acc_ffe)

    def dfe_coefficients(self):
        return round_coefficient(self.acc_dfe)

    def notch_coefficients(self):
        return round_coefficient(self.acc_notch, bits=12, shift=20)

    def head_coefficients(self):
        return round_coefficient(self.acc_head)

    def process(self, sample, symbol, settings):
        n = self.n
        self.samples.append(sample)
        self.symbols.append(symbol)
        self.settings.append(settings)

        # tail banks
        bank_sums = [bank.step(n, settings, self.symbols, self.errors) for bank in self.banks]
        tail = sum(bank_sums)

        # FFE and head echo
        ffe = saturate(int(np.dot(self.ffe_coefficients(), self.samples.window(n, 0, FFE_TAPS))) >> 12, 16)
        head = int(np.dot(self.head_coefficients(), self.symbols.window(n, 0, HEAD_TAPS)))
        echo = (head + tail) >> 4

        # DFE and notch
        dfe = self.dfe_coefficients()
        notch = self.notch_coefficients()
        past_decisions = self.decisions.window(n - 1, 0, DFE_TAPS)
        past_residuals = self.residuals.window(n - 1, 0, NOTCH_TAPS)
        dfe_outer = int(np.dot(dfe[1:], past_decisions[1:]))
        dfe_first = int(dfe[0]) * int(past_decisions[0])
        notch_outer = sum((int(notch[i]) * int(past_residuals[i])) >> 10 for i in range(1, NOTCH_TAPS))
        notch_first = (int(notch[0]) * int(past_residuals[0])) >> 10

        # sum point and slicer loop
        u = ffe - echo - dfe_outer - dfe_first
        y = u - notch_outer - notch_first
        decision, error8 = slicer(y)
        residual8 = saturate(u - DECISION_LEVEL * decision, 8)
        self.decisions.append(decision)
        self.errors.append(error8)
        self.residuals.append(residual8)

        # AGC block
        self.agc_sum += abs(sample)
        if n % AGC_BLOCK == AGC_BLOCK - 1:
            mean = self.agc_sum >> 8
            if not settings.freeze_agc:
                if mean > settings.agc_target + 8:
                    self.gain = max(0, self.gain - 1)
                elif mean < settings.agc_target - 8:
                    self.gain = min(63, self.gain + 1)
            self.agc_sum = 0

        # LMS update from e8[n-5], in force from symbol n+1
        self._update(n + 1 - LMS_DELAY)
        self.n += 1

        return {
            "n": n, "s": sample, "x": symbol, "ffe": ffe, "H": head, "T": tail,
            "banks": bank_sums, "D2": dfe_outer, "D1": dfe_first, "N2": notch_outer,
            "N1": notch_first, "u": u, "y": y, "d": decision, "e8": error8,
            "r8": residual8, "gain": self.gain,
        }

    def _update(self, j):
        if j < 0:
            return
        settings = self.settings[j]
        error = self.errors[j]
        if error == 0:
            return
        if not settings.freeze_ffe:
            step = error * self.samples.window(j, 0, FFE_TAPS) * (1 << settings.mu_ffe)
            self.acc_ffe = saturate(self.acc_ffe - step, 32)
        if not settings.freeze_dfe:
            step = error * self.decisions.window(j, 1, DFE_TAPS) * (1 << settings.mu_dfe)
            self.acc_dfe = saturate(self.acc_dfe + step, 32)
        if not settings.freeze_notch:
            step = error * self.residuals.window(j, 1, NOTCH_TAPS) * (1 << settings.mu_notch)
            self.acc_notch = saturate(self.acc_notch + step, 32)
        if not settings.freeze_head:
            step = error * self.symbols.window(j, 0, HEAD_TAPS) * (1 << settings.mu_echo)
            self.acc_head = saturate(self.acc_head + step, 32)

    def readback(self):
        """(address, value) for every readable coefficient, as read with the strobes stopped."""
        words = []
        groups = [
            (FFE_BASE, self.ffe_coefficients()),
            (DFE_BASE, self.dfe_coefficients()),
            (NOTCH_BASE, self.notch_coefficients()),
            (HEAD_BASE, self.head_coefficients()),
        ]
        groups += [(TAIL_BASE + 4 * BANK_TAPS * bank.index, bank.readback()) for bank in self.banks]
        for base, values in groups:
            words += [(base + 4 * k, int(value)) for k, value in enumerate(values)]
        return words


def run(samples, symbols, events=(), tail_banks=4, readback_at=(), observer=None):
    """Run a whole case. events: (n, address, data), in force from symbol n on.

    Returns the per-symbol records and the final readback. observer(record, readback)
    is called after every symbol, with readback only at the symbols in readback_at.
    """
    model = RxDsp(tail_banks)
    registers = RegisterFile()
    pending = sorted(events, key=lambda event: event[0])
    readback_at = set(readback_at)
    records = []
    position = 0
    for n, (sample, symbol) in enumerate(zip(samples, symbols)):
        while position < len(pending) and pending[position][0] <= n:
            registers.write(pending[position][1], pending[position][2])
            position += 1
        record = model.process(int(sample), int(symbol), registers.settings())
        records.append(record)
        if observer is not None:
            observer(record, model.readback() if n in readback_at else None)
    return records, model.readback(), model
