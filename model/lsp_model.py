#!/usr/bin/env python3
"""Beetlehead-LSP reference model

Usage: python3 model/lsp_model.py NAME.stim [-o NAME.exp] [--spots N] [--compare NAME.exp] [--windows]
"""

import argparse
import sys
from collections import deque
from dataclasses import dataclass, field
from pathlib import Path

SPOTS_DEFAULT = 12
SPOTS_MIN = 12
SPOTS_MAX = 16

QUOTIENT_LIMIT = (1 << 19) - 1
SUM_BITS = 38
COEF_BITS = 24
HEIGHT_BITS = 24
COUNT_FULL = (1 << 20) - 1
DELAY_DEPTH = 256
RUN_LIMIT = 255
ENCODER_PERIOD = 16

SEQ_ERR = 1
ENC_GAP = 4


class ModelError(Exception):
    pass


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    """Clip value to a bits-wide signed range, and tell whether it was clipped."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high, True
    if value < low:
        return low, True
    return value, False


# Arithmetic

def normalize(sum_a, sum_b, low_limit):
    """Return (q, low, saturated) for one spot's two demodulation sums."""
    for value in (sum_a, sum_b):
        if not -(1 << (SUM_BITS - 1)) <= value < 1 << (SUM_BITS - 1):
            raise ModelError(f"sum {value} outside {SUM_BITS} bits")

    total = sum_a + sum_b
    difference = sum_a - sum_b
    if total <= low_limit:
        return 0, True, False

    magnitude = abs(difference)
    if magnitude >= 2 * total:
        return (QUOTIENT_LIMIT if difference > 0 else -QUOTIENT_LIMIT), False, True

    shift = 37 - (total.bit_length() - 1)
    total_norm = (total << shift) >> 14
    magnitude_norm = (magnitude << shift) >> 14
    quotient = (magnitude_norm << 18) // total_norm
    saturated = quotient > QUOTIENT_LIMIT
    if saturated:
        quotient = QUOTIENT_LIMIT
    return (-quotient if difference < 0 else quotient), False, saturated


def segment(q):
    return (q >> 16) & 0xF


def horner(q, coefficients):
    """Return (h, saturated) for coefficients c0 to c4."""
    h = coefficients[4]
    saturated = False
    for k in (3, 2, 1, 0):
        h, clipped = saturate(((h * q) >> 18) + coefficients[k], COEF_BITS)
        saturated |= clipped
    return h, saturated


def final_height(h, z, zref):
    return saturate(h + z - zref, HEIGHT_BITS)


@dataclass
class Position:
    x: int = 0
    y: int = 0
    z: int = 0
    valid: bool = False
    d: int = 0
    m: int = 0
    f: int = 0
    run: int = 0


def interpolate(history, run, newest_stamp, first_stamp, last_stamp, offset):
    """Position at a window's centroid from the delay line (history, newest last).

    The stamps are whole cycle numbers, and a window of COUNT_FULL cycles or more has no valid position.
    """
    span = last_stamp - first_stamp
    d = 2 * (newest_stamp - last_stamp) + span + 2 * offset
    m = -(-d // 32)
    if run < 1 or span >= COUNT_FULL or d < 0 or m >= run:
        return Position(d=d, m=m, run=run)

    f = 32 * m - d
    older = history[-1 - m]
    newer = history[-m] if f else older
    x, y, z = (p0 + ((p1 - p0) * f >> 5) for p0, p1 in zip(older, newer))
    return Position(x, y, z, True, d, m, f, run)


@dataclass
class Result:
    spot: int
    x: int
    y: int
    height: int
    low: bool
    saturated: bool
    position_invalid: bool
    lost: bool = False
    q: int = 0

    def pack(self):
        status = (self.spot
                  | self.low << 4
                  | self.saturated << 5
                  | self.position_invalid << 6
                  | self.lost << 7)
        return (status << 88
                | (self.height & 0xFFFFFF) << 64
                | (self.y & 0xFFFFFFFF) << 32
                | (self.x & 0xFFFFFFFF))


def unpack(word):
    return {
        "x": to_signed(word, 32),
        "y": to_signed(word >> 32, 32),
        "height": to_signed(word >> 64, 24),
        "spot": (word >> 88) & 0xF,
        "low": (word >> 92) & 1,
        "sat": (word >> 93) & 1,
        "pos_invalid": (word >> 94) & 1,
        "lost": (word >> 95) & 1,
    }


# Registers and tables

class Registers:
    def __init__(self, spots=SPOTS_DEFAULT):
        self.spots = spots
        self.enable = False
        self.window = 8
        self.step = 0
        self.offset = 0
        self.low_limit = 0
        self.zref = 0
        self.status = 0
        self.phase = [0] * spots
        self.sine = [None] * 256
        self.coef = [None] * 256
        self.staged_entry = 0
        self.staged = [0] * 4
        self.staged_flags = [False] * 4

    def write(self, address, data):
        """Apply one APB write. Return False where the transfer ends with pslverr."""
        address &= 0x3FFC
        data &= 0xFFFFFFFF

        if address == 0x0000:
            self.enable = bool(data & 1)
        elif address == 0x0004:
            if not 8 <= (data & 0x7F) <= 64:
                return False
            self.window = data & 0x7F
        elif address == 0x0008:
            self.step = data & 0xFF
        elif address == 0x000C:
            self.offset = data & 0xFFF
        elif address == 0x0010:
            self.low_limit = data
        elif address == 0x0014:
            self.zref = to_signed(data, 32)
        elif address == 0x0018:
            self.status &= ~data & 0x7
        elif 0x0040 <= address < 0x0040 + 4 * self.spots:
            self.phase[(address - 0x0040) >> 2] = data & 0xFF
        elif 0x1000 <= address < 0x1400:
            if self.enable:
                return False
            self.sine[(address - 0x1000) >> 2] = to_signed(data, 16)
        elif 0x2000 <= address < 0x4000:
            return self._write_coef((address - 0x2000) >> 5, (address >> 2) & 7, to_signed(data, COEF_BITS))
        else:
            return False
        return True

    def _write_coef(self, entry, k, value):
        if k > 4:
            return False

        if k < 4:
            if entry != self.staged_entry:
                self.staged_flags = [False] * 4
                self.staged_entry = entry
            self.staged[k] = value
            self.staged_flags[k] = True
            return True

        # Keep the staging register as it is on a refused commit, so that a retry of coefficient 4 can still land.
        if entry != self.staged_entry or not all(self.staged_flags):
            return False
        self.coef[entry] = tuple(self.staged) + (value,)
        self.staged_flags = [False] * 4
        return True

    def sine_entry(self, address):
        value = self.sine[address]
        if value is None:
            raise ModelError(f"SINE[{address:#04x}] is read but was never written")
        return value

    def coef_entry(self, entry):
        value = self.coef[entry]
        if value is None:
            raise ModelError(f"COEF[{entry:#04x}] is read but was never committed")
        return value


# Core

@dataclass
class Window:
    number: int
    length: int
    first_cycle: int
    last_cycle: int = -1
    position: Position = None
    results: list = field(default_factory=list)


class Core:
    def __init__(self, registers):
        self.registers = registers
        self.spots = registers.spots
        self.cycle_index = 0

        self.history = deque(maxlen=DELAY_DEPTH)
        self.run = 0
        self.newest_cycle = None

        self.open = False
        self.window = None
        self.expected = 0
        self.round = 0
        self.sum_a = [0] * self.spots
        self.sum_b = [0] * self.spots
        self.windows_started = 0
        self.windows_closed = []
        self.windows_abandoned = 0

    def cycle(self, adc_valid, spot, sample_a, sample_b, enc_valid, x, y, z):
        """Run one clk_core cycle and return the results of a window closed in it."""
        index = self.cycle_index
        self.cycle_index += 1

        # Take the encoder ahead of the ADC, because a window that closes at this edge sees this encoder sample.
        if enc_valid:
            self._take_encoder(index, x, y, z)

        if not self.registers.enable:
            if self.open:
                self.open = False
                self.windows_abandoned += 1
            return []
        if adc_valid:
            return self._take_sample(index, spot, sample_a, sample_b)
        return []

    def _take_encoder(self, index, x, y, z):
        if self.newest_cycle is None:
            self.run = 1
        elif index - self.newest_cycle == ENCODER_PERIOD:
            self.run = min(self.run + 1, RUN_LIMIT)
        else:
            self.run = 1
            self.registers.status |= ENC_GAP
        self.newest_cycle = index
        self.history.append((x, y, z))

    def _take_sample(self, index, spot, sample_a, sample_b):
        registers = self.registers

        if not self.open:
            if spot != 0:
                return []
            self.open = True
            self.window = Window(self.windows_started, registers.window, index)
            self.windows_started += 1
            self.expected = 0
            self.round = 0
        elif spot != self.expected:
            self.open = False
            self.windows_abandoned += 1
            registers.status |= SEQ_ERR
            return []

        # Accumulate
        reference = registers.sine_entry((registers.phase[spot] + self.round * registers.step) & 0xFF)
        if self.round == 0:
            self.sum_a[spot] = sample_a * reference
            self.sum_b[spot] = sample_b * reference
        else:
            self.sum_a[spot] += sample_a * reference
            self.sum_b[spot] += sample_b * reference

        if spot < self.spots - 1:
            self.expected = spot + 1
            return []
        self.expected = 0
        self.round += 1
        if self.round < self.window.length:
            return []

        self.open = False
        return self._close(index)

    def _close(self, index):
        registers = self.registers
        window = self.window
        window.last_cycle = index

        newest_stamp = self.newest_cycle if self.newest_cycle is not None else index
        position = interpolate(self.history, self.run, newest_stamp, window.first_cycle, index, registers.offset)
        window.position = position

        # Calibrate each spot
        for spot in range(self.spots):
            q, low, q_saturated = normalize(self.sum_a[spot], self.sum_b[spot], registers.low_limit)
            h, h_saturated = horner(q, registers.coef_entry(16 * spot + segment(q)))
            height, height_saturated = final_height(h, position.z, registers.zref)
            window.results.append(Result(spot, position.x, position.y, height, low,
                                         q_saturated or h_saturated or height_saturated,
                                         not position.valid, q=q))
        self.windows_closed.append(window)
        return window.results


# Vector files

def parse_stim(lines):
    """Split .stim text into APB writes and cycle tuples."""
    writes = []
    cycles = []
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        try:
            if fields[0] == "w" and len(fields) == 3:
                if cycles:
                    raise ValueError("w line after the first c line")
                writes.append((int(fields[1], 16), int(fields[2], 16)))
            elif fields[0] == "c" and len(fields) == 9:
                values = [int(text, 16) for text in fields[1:]]
                widths = (1, 4, 16, 16, 1, 32, 32, 32)
                if any(value >> width for value, width in zip(values, widths)):
                    raise ValueError("field out of range")
                adc_valid, spot, sample_a, sample_b, enc_valid, x, y, z = values
                cycles.append((adc_valid, spot, to_signed(sample_a, 16), to_signed(sample_b, 16),
                               enc_valid, to_signed(x, 32), to_signed(y, 32), to_signed(z, 32)))
            else:
                raise ValueError("unknown line")
        except ValueError as error:
            raise ModelError(f"stim line {number}: {error}: {line.rstrip()}") from None
    return writes, cycles


def run(writes, cycles, spots=SPOTS_DEFAULT):
    """Run a parsed stimulus and return (core, refused write indices)."""
    if not SPOTS_MIN <= spots <= SPOTS_MAX:
        raise ModelError(f"NUM_SPOTS {spots} outside {SPOTS_MIN} to {SPOTS_MAX}")
    registers = Registers(spots)
    refused = [index for index, (address, data) in enumerate(writes) if not registers.write(address, data)]
    core = Core(registers)
    for values in cycles:
        core.cycle(*values)
    return core, refused


def results_of(core):
    return [result for window in core.windows_closed for result in window.results]


def format_result(result):
    return f"{result.pack():024x}"


def read_expected(lines):
    words = []
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        if len(text) != 24:
            raise ModelError(f"exp line {number}: not 24 hex digits: {text}")
        try:
            words.append(int(text, 16))
        except ValueError:
            raise ModelError(f"exp line {number}: not hex: {text}") from None
    return words


def compare(results, expected):
    """Return a list of mismatch messages, empty when the results equal the expected words."""
    messages = []
    for index, (result, word) in enumerate(zip(results, expected)):
        if result.pack() != word:
            messages.append(f"result {index}: model {unpack(result.pack())} file {unpack(word)}")
    if len(results) != len(expected):
        messages.append(f"model gives {len(results)} results, file has {len(expected)}")
    return messages


def summary(core, refused):
    results = results_of(core)
    invalid = sum(1 for window in core.windows_closed if not window.position.valid)
    return (f"windows {len(core.windows_closed)} closed, {core.windows_abandoned} abandoned, "
            f"{invalid} without position; results {len(results)}, "
            f"low {sum(result.low for result in results)}, "
            f"sat {sum(result.saturated for result in results)}; "
            f"refused writes {len(refused)}")


def main():
    parser = argparse.ArgumentParser(description="Beetlehead-LSP reference model")
    parser.add_argument("stim", type=Path)
    parser.add_argument("-o", "--output", type=Path, help="write the results here")
    parser.add_argument("--spots", type=int, default=SPOTS_DEFAULT, help="NUM_SPOTS")
    parser.add_argument("--compare", type=Path, help="check the results against this .exp file")
    parser.add_argument("--windows", action="store_true", help="print one line for each closed window")
    arguments = parser.parse_args()

    try:
        writes, cycles = parse_stim(arguments.stim.read_text().splitlines())
        print(f"lsp_model: {arguments.stim}: {len(writes)} writes, {len(cycles)} cycles, NUM_SPOTS {arguments.spots}")
        core, refused = run(writes, cycles, arguments.spots)
    except (ModelError, OSError) as error:
        print(f"lsp_model: FAIL {error}")
        return 1
    results = results_of(core)
    print(f"lsp_model: {summary(core, refused)}")

    if arguments.windows:
        for window in core.windows_closed:
            position = window.position
            print(f"window {window.number} N {window.length} cycles {window.first_cycle} to {window.last_cycle} "
                  f"run {position.run} d {position.d} m {position.m} f {position.f} valid {int(position.valid)}")

    if arguments.output:
        lines = [f"# generated by model/lsp_model.py from {arguments.stim.name}"]
        lines += [format_result(result) for result in results]
        arguments.output.write_text("\n".join(lines) + "\n")
        print(f"lsp_model: wrote {arguments.output}")

    if arguments.compare:
        try:
            messages = compare(results, read_expected(arguments.compare.read_text().splitlines()))
        except (ModelError, OSError) as error:
            print(f"lsp_model: FAIL {error}")
            return 1
        for message in messages[:10]:
            print(f"lsp_model: mismatch {message}")
        if messages:
            print(f"lsp_model: FAIL {len(messages)} mismatches against {arguments.compare}")
            return 1
        print(f"lsp_model: PASS {len(results)} results match {arguments.compare}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
