#!/usr/bin/env python3
# Scupper-VPC reference model

import argparse
import math
import random
import sys

LINES = 16
BLOCK_TONES = 32
SYMBOL_BLOCKS = 64
SYMBOL_TONES = BLOCK_TONES * SYMBOL_BLOCKS
BLOCK_ROWS = BLOCK_TONES * LINES
SCALE_ONE = 32768
MASK_RESET = 0xFFFF
ITERATIONS_RESET = 4

KIND_ROW = 0
KIND_MASK = 1
KIND_CONTROL = 2
KIND_STATUS = 3

SEED_FIRST = 32
SEED_LAST = 128

# Seed table of the inverse square root, floor(65536 * sqrt(32 / (idx + 1)))
SEED = {idx: math.isqrt((1 << 37) // (idx + 1)) for idx in range(SEED_FIRST, SEED_LAST + 1)}


# Row packing

def unpack_row(word):
    row = []
    for column in range(LINES):
        real = (word >> (32 * column)) & 0xFFFF
        imag = (word >> (32 * column + 16)) & 0xFFFF
        row.append((to_signed(real), to_signed(imag)))
    return row


def pack_row(row):
    word = 0
    for column, (real, imag) in enumerate(row):
        word |= (real & 0xFFFF) << (32 * column)
        word |= (imag & 0xFFFF) << (32 * column + 16)
    return word


def to_signed(value):
    return value - 0x10000 if value & 0x8000 else value


def pack_mask_packet(block, amplitudes):
    word = 0
    for line, amplitude in enumerate(amplitudes):
        word |= (amplitude & 0xFFFF) << (16 * line)
    return word | ((block & 0x3F) << 256)


def pack_control_packet(iterations):
    return (iterations - 1) & 3


def pack_status_packet(clear):
    return 1 if clear else 0


# Coefficient arithmetic

def measured_part(c, s):
    return (abs(c) * s + 32767) >> 15


def emitted_part(c, s):
    magnitude = (abs(c) * s) >> 15
    return -magnitude if c < 0 else magnitude


def measured_sum(row, scales):
    n = 0
    for (real, imag), s in zip(row, scales):
        a_real = measured_part(real, s)
        a_imag = measured_part(imag, s)
        n += a_real * a_real + a_imag * a_imag
    return n


def row_power(row, scales):
    return (measured_sum(row, scales) + 15) >> 4


def emitted_power(row):
    return sum(real * real + imag * imag for real, imag in row)


def emit_row(row, scales):
    return [(emitted_part(real, s), emitted_part(imag, s)) for (real, imag), s in zip(row, scales)]


# Inverse square root

def inv_sqrt_mantissa(x):
    idx = x >> 9
    y0 = SEED[idx]
    u = (x * y0 + 16383) >> 14
    v = (u * y0 + 65535) >> 16
    w = 196608 - v if v <= 196608 else 0
    return (y0 * w) >> 17


def inv_sqrt(p):
    lz = 32 - p.bit_length()
    sh = lz & ~1
    m = (p << sh) & 0xFFFFFFFF
    x = (m + 65535) >> 16
    return inv_sqrt_mantissa(x), sh >> 1


def scale_update(p, amplitude):
    if p == 0:
        return SCALE_ONE
    y1, e = inv_sqrt(p)
    return min(SCALE_ONE, ((amplitude * y1) << e) >> 18)


# Update rules

def line_rule(scales, updates):
    return [(s * r) >> 15 for s, r in zip(scales, updates)]


def safe_rule(scales, updates):
    smallest = min(updates)
    return [(s * smallest) >> 15 for s in scales]


# One tone and one block

def process_tone(rows, amplitudes, iterations):
    scales = [SCALE_ONE] * LINES
    powers = [row_power(row, scales) for row in rows]
    for update in range(1, iterations + 1):
        updates = [scale_update(p, a) for p, a in zip(powers, amplitudes)]
        if update < iterations:
            scales = line_rule(scales, updates)
            powers = [row_power(row, scales) for row in rows]
        else:
            scales = safe_rule(scales, updates)
    return [emit_row(row, scales) for row in rows], scales


def process_block(tones, amplitudes, iterations):
    emitted = []
    for rows in tones:
        tone_rows, _ = process_tone(rows, amplitudes, iterations)
        emitted.append(tone_rows)
    return emitted


# Stream level

class Scupper:

    def __init__(self):
        self.reset()

    def reset(self):
        self.iterations = ITERATIONS_RESET
        self.masks = [[MASK_RESET] * LINES for _ in range(SYMBOL_BLOCKS)]
        self.waiting = True
        self.position = 0
        self.partial = []
        self.err_sync = False
        self.output = []

    def transfer(self, kind, first, data):
        if kind == KIND_MASK:
            block = (data >> 256) & 0x3F
            self.masks[block] = [(data >> (16 * line)) & 0xFFFF for line in range(LINES)]
        elif kind == KIND_CONTROL:
            self.iterations = (data & 3) + 1
        elif kind == KIND_STATUS:
            if data & 1:
                self.err_sync = False
        elif kind == KIND_ROW:
            self.row(first, data)

    def row(self, first, data):
        if self.waiting and not first:
            self.err_sync = True
            return
        if first:
            if not self.waiting:
                self.err_sync = True
            self.waiting = False
            self.position = 0
            self.partial = []

        self.partial.append(unpack_row(data))
        self.position += 1
        if len(self.partial) == BLOCK_ROWS:
            self.seal((self.position - 1) // BLOCK_ROWS)
        if self.position == SYMBOL_TONES * LINES:
            self.waiting = True

    def seal(self, block):
        tones = [self.partial[LINES * k:LINES * (k + 1)] for k in range(BLOCK_TONES)]
        emitted = process_block(tones, self.masks[block], self.iterations)
        for tone, tone_rows in enumerate(emitted):
            for line, row in enumerate(tone_rows):
                first = block == 0 and tone == 0 and line == 0
                self.output.append((first, pack_row(row)))
        self.partial = []


# Checks

def check_inv_sqrt():
    worst_error = 0.0
    widest_u = 0
    widest_v = 0
    failures = 0
    for x in range(1 << 14, (1 << 16) + 1):
        y1 = inv_sqrt_mantissa(x)
        if y1 * y1 * x > 1 << 46 or y1 > 65536:
            failures += 1
            if failures <= 5:
                print(f"  FAIL x={x} y1={y1} exceeds 1/sqrt")
        error = 1.0 - y1 * math.sqrt(x) / (1 << 23)
        worst_error = max(worst_error, error)
        y0 = SEED[x >> 9]
        u = (x * y0 + 16383) >> 14
        widest_u = max(widest_u, u.bit_length())
        widest_v = max(widest_v, ((u * y0 + 65535) >> 16).bit_length())
    print(f"inverse square root: {(1 << 16) - (1 << 14) + 1} mantissas, {failures} above the true value")
    print(f"  largest relative error {worst_error:.3e} ({-math.log2(worst_error):.1f} bits), u {widest_u} bits, v {widest_v} bits")
    return failures == 0


def random_coefficient(generator, style):
    if style == 0:
        return generator.randint(-32768, 32767)
    if style == 1:
        return generator.randint(-40, 40)
    if style == 2:
        return generator.choice((-32768, 32767, 0, 1, -1))
    return int(generator.gauss(0, 2 ** generator.randint(2, 14))) if generator.random() < 0.7 else 0


def random_row(generator):
    style = generator.randrange(4)
    row = []
    for _ in range(LINES):
        real = max(-32768, min(32767, random_coefficient(generator, style)))
        imag = max(-32768, min(32767, random_coefficient(generator, style)))
        row.append((real, imag))
    return row


def random_amplitude(generator):
    choice = generator.randrange(4)
    if choice == 0:
        return generator.randint(0, 64)
    if choice == 1:
        return generator.randint(0, 65535)
    if choice == 2:
        return generator.choice((0, 1, 65535))
    return generator.randint(0, 4096)


def random_tone(generator):
    rows = [random_row(generator) for _ in range(LINES)]
    amplitudes = [random_amplitude(generator) for _ in range(LINES)]
    return rows, amplitudes


def diagonal_tone(generator):
    rows = []
    amplitudes = []
    for line in range(LINES):
        diagonal = generator.randint(100, 5000)
        row = [(0, 0)] * LINES
        row[line] = (diagonal, 0)
        rows.append(row)
        amplitudes.append(int(diagonal * generator.uniform(0.3, 1.0)))

    # put small dense rows among the diagonal ones, where truncation matters most
    for _ in range(generator.randint(1, 3)):
        line = generator.randrange(LINES)
        size = generator.randint(5, 40)
        rows[line] = [(generator.choice((0, size, -size)), generator.choice((0, 0, size, -size))) for _ in range(LINES)]
        norm = math.sqrt(emitted_power(rows[line]))
        amplitudes[line] = int(norm * generator.uniform(0.2, 1.0))
    return rows, amplitudes


def check_rows(tone_count, seed):
    generator = random.Random(seed)
    rows_checked = 0
    bound_failures = 0
    mask_failures = 0
    for tone in range(tone_count):
        if tone % 2:
            rows, amplitudes = diagonal_tone(generator)
        else:
            rows, amplitudes = random_tone(generator)
        iterations = generator.randint(1, 4)

        # check the update bound r <= A * 32768 / sqrt(n)
        for row, amplitude in zip(rows, amplitudes):
            scales = [generator.randint(0, SCALE_ONE) for _ in range(LINES)]
            n = measured_sum(row, scales)
            r = scale_update(row_power(row, scales), amplitude)
            if r * r * n > amplitude * amplitude << 30:
                bound_failures += 1

        # check every emitted row against its mask
        emitted, _ = process_tone(rows, amplitudes, iterations)
        for line, row in enumerate(emitted):
            rows_checked += 1
            if emitted_power(row) > amplitudes[line] ** 2:
                mask_failures += 1
                if mask_failures <= 5:
                    print(f"  FAIL tone {tone} line {line} N={iterations}: power {emitted_power(row)} > {amplitudes[line] ** 2}")
        if (tone + 1) % 2000 == 0:
            print(f"  {tone + 1} tones checked")
    print(f"mask rule: {rows_checked} random rows (seed {seed}), {mask_failures} above their mask, {bound_failures} update bound failures")
    return mask_failures == 0 and bound_failures == 0


def check_stream():
    failures = 0
    model = Scupper()
    zero = pack_row([(0, 0)] * LINES)

    # check the sync rules on a short stream
    model.transfer(KIND_ROW, False, zero)
    if not model.err_sync:
        failures += 1
    model.reset()
    model.transfer(KIND_MASK, False, pack_mask_packet(0, [7] * LINES))
    model.transfer(KIND_CONTROL, False, pack_control_packet(1))
    model.transfer(KIND_STATUS, False, pack_status_packet(False))
    big = pack_row([(1000, -1000)] * LINES)
    for index in range(BLOCK_ROWS + 5):
        model.transfer(KIND_ROW, index == 0, big)
    model.transfer(KIND_ROW, True, big)
    if not model.err_sync or len(model.output) != BLOCK_ROWS or not model.output[0][0]:
        failures += 1
    if any(emitted_power(unpack_row(data)) > 49 for _, data in model.output):
        failures += 1

    # check a mask packet inside a block and the end of a symbol
    model.reset()
    model.transfer(KIND_CONTROL, False, pack_control_packet(1))
    for index in range(SYMBOL_TONES * LINES):
        if index == BLOCK_ROWS + 7:
            model.transfer(KIND_MASK, False, pack_mask_packet(1, [0] * LINES))
        model.transfer(KIND_ROW, index == 0, big)
    firsts = [index for index, (first, _) in enumerate(model.output) if first]
    if model.err_sync or len(model.output) != SYMBOL_TONES * LINES or firsts != [0]:
        failures += 1
    if model.output[BLOCK_ROWS][1] != zero or model.output[2 * BLOCK_ROWS][1] != big:
        failures += 1
    model.transfer(KIND_ROW, False, big)
    if not model.err_sync or len(model.output) != SYMBOL_TONES * LINES:
        failures += 1
    failures += check_status(big)
    print(f"stream rules: {failures} failures")
    return failures == 0


def check_status(big):
    failures = 0
    model = Scupper()
    small = pack_row([(-3, 5)] * LINES)
    clear = pack_status_packet(True)
    keep = pack_status_packet(False)

    # check a clear in the first transfer after reset and while waiting for in_first
    model.transfer(KIND_STATUS, True, clear)
    if model.err_sync or not model.waiting:
        failures += 1
    for _ in range(BLOCK_ROWS):
        model.transfer(KIND_ROW, False, big)
    if not model.err_sync or model.output or not model.waiting:
        failures += 1
    model.transfer(KIND_STATUS, False, keep)
    if not model.err_sync:
        failures += 1
    model.transfer(KIND_STATUS, True, clear)
    if model.err_sync or not model.waiting:
        failures += 1
    model.transfer(KIND_ROW, False, big)
    if not model.err_sync:
        failures += 1

    # check a clear against an earlier error and against a later one
    model.transfer(KIND_STATUS, False, clear)
    if model.err_sync:
        failures += 1
    model.transfer(KIND_ROW, False, big)
    model.transfer(KIND_STATUS, False, clear | 0x3E)
    model.transfer(KIND_ROW, False, big)
    if not model.err_sync:
        failures += 1

    # check clears around a restart, which still drops the partial block
    model.transfer(KIND_STATUS, False, clear)
    for index in range(BLOCK_ROWS):
        model.transfer(KIND_ROW, index == 0, big)
    for index in range(37):
        if index == 20:
            model.transfer(KIND_STATUS, False, clear)
        model.transfer(KIND_ROW, False, small)
    model.transfer(KIND_ROW, True, big)
    if not model.err_sync:
        failures += 1
    model.transfer(KIND_STATUS, False, clear)
    if model.err_sync:
        failures += 1
    for _ in range(BLOCK_ROWS - 1):
        model.transfer(KIND_ROW, False, big)
    firsts = [index for index, (first, _) in enumerate(model.output) if first]
    if len(model.output) != 2 * BLOCK_ROWS or firsts != [0, BLOCK_ROWS] or model.err_sync:
        failures += 1
    if model.output[:BLOCK_ROWS] != model.output[BLOCK_ROWS:]:
        failures += 1

    # check that status packets among rows, with in_first and random bits, change no output
    plain = Scupper()
    mixed = Scupper()
    generator = random.Random(7)
    rows = [pack_row(random_row(generator)) for _ in range(3 * BLOCK_ROWS)]
    for stream in (plain, mixed):
        stream.transfer(KIND_CONTROL, False, pack_control_packet(2))
        stream.transfer(KIND_MASK, False, pack_mask_packet(1, [3000] * LINES))
    for index, data in enumerate(rows):
        if index % 97 == 0 or index % BLOCK_ROWS == 0:
            bits = generator.getrandbits(512)
            mixed.transfer(KIND_STATUS, generator.random() < 0.5, bits)
        for stream in (plain, mixed):
            stream.transfer(KIND_ROW, index == 0, data)
    same_state = (plain.masks, plain.iterations, plain.position) == (mixed.masks, mixed.iterations, mixed.position)
    if plain.output != mixed.output or len(plain.output) != 3 * BLOCK_ROWS or not same_state:
        failures += 1
    print(f"status packets: {failures} failures")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Scupper-VPC reference model")
    parser.add_argument("command", nargs="?", default="check", choices=("check", "seeds"))
    parser.add_argument("--tones", type=int, default=6000, help="random tones for the mask check")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    # print the seed table for the RTL
    if args.command == "seeds":
        for idx in range(SEED_FIRST, SEED_LAST + 1):
            print(f"{idx:3d} {SEED[idx]:5d} 0x{SEED[idx]:04x}")
        return 0

    results = [check_inv_sqrt(), check_rows(args.tones, args.seed), check_stream()]
    if all(results):
        print("MODEL PASS")
        return 0
    print("MODEL FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
