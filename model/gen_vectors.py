#!/usr/bin/env python3
import argparse
import random
from pathlib import Path

import cgd_model as model

ROOT = Path(__file__).resolve().parent.parent


# FILES

def write_words(path, words, digits):
    path.write_text("".join(f"{word:0{digits}x}\n" for word in words))


def write_info(path, values):
    write_words(path, values, 8)


# TOP STREAMS

def channel_beats(prbs):
    beats = []
    for channel in prbs:
        for antenna, row in enumerate(channel):
            word = model.pack_row(row)
            for part in range(3):
                last = antenna == model.ANTENNAS - 1 and part == 2
                beats.append(int(last) << 64 | (word >> (64 * part)) & (2 ** 64 - 1))
    beats[0] |= 1 << 65
    return beats


def receive_beats(subcarriers):
    beats = []
    for y in subcarriers:
        for k in range(model.ANTENNAS // 2):
            data = model.pack_complex(y[2 * k:2 * k + 2], model.SAMPLE_BITS)
            beats.append(int(k == model.ANTENNAS // 2 - 1) << 64 | data)
    beats[0] |= 1 << 65
    return beats


def output_words(prbs, subcarriers, sigma2_a, sigma2_d, norm_bits=24):
    words = []
    for index, y in enumerate(subcarriers):
        channel = prbs[index // model.SUBCARRIERS_PER_PRB]
        detection = model.detect(channel, y, sigma2_a, sigma2_d, norm_bits)
        words += model.output_beats(detection, first=index == 0)
    return words


def slice_norm_peak(prbs):
    peak = 0
    for channel in prbs:
        for s in range(model.SLICES):
            peak = max(peak, max(model.norm_sums(model.slice_rows(channel, s))))
    return peak


def top_case(out, name, seed, prb_count, snr_db, gains=None, alt_factor=None, eco=False):
    rng = random.Random(seed)
    sigma2 = model.noise_variance(snr_db)
    sigma2_int = model.sigma2_integer(sigma2)
    sigma2_a, sigma2_d = model.sigma2_settings(sigma2_int)
    alt_a, alt_d = sigma2_a, sigma2_d
    if alt_factor:
        alt_a, alt_d = model.sigma2_settings(round(sigma2_int * alt_factor))

    prbs = []
    subcarriers = []
    for _ in range(prb_count):
        real_channel = model.random_channel(rng, gains)
        prbs.append(model.quantize_channel(real_channel))
        for _ in range(model.SUBCARRIERS_PER_PRB):
            subcarriers.append(model.received(rng, real_channel, model.random_symbols(rng), sigma2))

    chan = channel_beats(prbs)
    rx = receive_beats(subcarriers)
    eq = output_words(prbs, subcarriers, sigma2_a, sigma2_d)
    eq_alt = output_words(prbs, subcarriers, alt_a, alt_d)
    if alt_factor and eq_alt == eq:
        raise RuntimeError(f"{name}: the alternative σ² pair changes no output")
    peak = slice_norm_peak(prbs)

    folder = out / f"top_{name}"
    folder.mkdir(parents=True, exist_ok=True)
    write_info(folder / "info.hex", [len(chan), len(rx), len(eq), sigma2_a, sigma2_d,
                                     alt_a, alt_d, len(subcarriers), prb_count])
    write_words(folder / "chan.hex", chan, 18)
    write_words(folder / "rx.hex", rx, 18)
    write_words(folder / "eq.hex", eq, 18)
    write_words(folder / "eq_alt.hex", eq_alt, 18)
    if eco:
        if peak < 1 << 24:
            raise RuntimeError(f"{name}: no slice norm reaches 2^24")
        eq_eco = output_words(prbs, subcarriers, sigma2_a, sigma2_d, norm_bits=26)
        if eq_eco == eq:
            raise RuntimeError(f"{name}: the wrap changes no output")
        write_words(folder / "eq_eco.hex", eq_eco, 18)
    elif peak >= 1 << 24:
        raise RuntimeError(f"{name}: a slice norm wraps")
    print(f"top_{name}: {prb_count} PRBs, {len(subcarriers)} subcarriers, "
          f"S_A {sigma2_a}, S_D {sigma2_d}, alternative {alt_a}, {alt_d}, "
          f"peak slice norm {peak / 2 ** 24:.2f} x 2^24")


# SLICE COMMANDS

def command_word(kind, addr, data):
    return kind << 264 | addr << 256 | data


def uplink_word(kind, data):
    return kind << 384 | data


def gaussian_rows(rng):
    return model.quantize_channel(model.random_channel(rng)[:model.ROWS])


def uniform_rows(rng, low=-2048, high=2047):
    rows = [[(rng.randint(low, high), rng.randint(low, high)) for _ in range(model.LAYERS)]
            for _ in range(model.ROWS)]
    rows[0][0] = (-2048, -2048)
    rows[1][1] = (2047, 2047)
    rows[2][2] = (-2048, 2047)
    return rows


def extreme_rows(rng):
    # every row is +-(c, c) with c at a full-scale code, so that H^H H p adds
    # up with one sign and t and the partial sum come near their bounds
    rows = []
    for _ in range(model.ROWS):
        code = rng.choice((-2048, 2047))
        rows.append([(code, code)] * model.LAYERS)
    return rows


def strong_rows(rng, strong_layers):
    rows = gaussian_rows(rng)
    for row in rows:
        for layer in strong_layers:
            row[layer] = (rng.choice((-1, 1)) * rng.randint(1500, 2047),
                          rng.choice((-1, 1)) * rng.randint(1500, 2047))
    rows[0][strong_layers[0]] = (-2048, -2048)
    return rows


def random_vector(rng, low=-32768, high=32767):
    return [(rng.randint(low, high), rng.randint(low, high)) for _ in range(model.LAYERS)]


def extreme_vector(rng):
    return [(rng.choice((-32768, 32767)), rng.choice((-32768, 32767)))
            for _ in range(model.LAYERS)]


def typical_samples(rng):
    return [(round(rng.gauss(0, 4096)), round(rng.gauss(0, 4096))) for _ in range(model.ROWS)]


def extreme_samples(rng):
    return [(rng.choice((-32768, 32767)), rng.choice((-32768, 32767)))
            for _ in range(model.ROWS)]


def slice_commands(slots, passes):
    commands = []
    for slot, rows in slots.items():
        for index, row in enumerate(rows):
            commands.append((model.DL_CHAN, slot << 4 | index, model.pack_row(row)))
    for kind, slot, data in passes:
        # a matched filter without samples reuses the y registers of the one before
        if kind == model.DL_MFST and data is None:
            commands.append((model.DL_MFST, slot, 0))
        elif kind == model.DL_MFST:
            for group in range(2):
                words = model.pack_complex(data[8 * group:8 * group + 8], model.SAMPLE_BITS)
                commands.append((model.DL_YSMP, group, words))
            commands.append((model.DL_MFST, slot, 0))
        else:
            commands.append((model.DL_DIR, slot, model.pack_vector(data)))
    return commands


def uplink_words(commands, norm_bits):
    unit = model.Slice(norm_bits)
    words = []
    for command in commands:
        words += [uplink_word(kind, data) for kind, data in unit.command(*command)]
    return words


def slice_case(out, name, commands, eco=False):
    ul = uplink_words(commands, 24)
    ul_eco = uplink_words(commands, 26)
    if eco == (ul == ul_eco):
        raise RuntimeError(f"slice_{name}: the wrap is {'absent' if eco else 'present'}")
    folder = out / f"slice_{name}"
    folder.mkdir(parents=True, exist_ok=True)
    write_info(folder / "info.hex", [len(commands), len(ul)])
    write_words(folder / "cmds.hex", [command_word(*command) for command in commands], 68)
    write_words(folder / "ul.hex", ul, 98)
    if eco:
        write_words(folder / "ul_eco.hex", ul_eco, 98)
    print(f"slice_{name}: {len(commands)} commands, {len(ul)} uplink beats")


def slice_basic(out):
    rng = random.Random(2101)
    slots = {0: gaussian_rows(rng), 1: uniform_rows(rng), 2: extreme_rows(rng)}
    aligned = [(-32768, 32767)] * model.LAYERS
    passes = [
        (model.DL_MFST, 0, typical_samples(rng)),
        (model.DL_DIR, 0, random_vector(rng, -4096, 4096)),
        (model.DL_DIR, 1, random_vector(rng)),
        (model.DL_MFST, 1, extreme_samples(rng)),
        (model.DL_DIR, 2, aligned),
        (model.DL_DIR, 2, [(-32768, -32768)] * model.LAYERS),
        (model.DL_DIR, 2, [(32767, -32768)] * model.LAYERS),
        (model.DL_MFST, 0, extreme_samples(rng)),
        (model.DL_DIR, 0, extreme_vector(rng)),
        (model.DL_DIR, 2, random_vector(rng)),
        (model.DL_MFST, 1, typical_samples(rng)),
        (model.DL_DIR, 1, [(0, 0)] * model.LAYERS),
    ]
    slice_case(out, "basic", slice_commands(slots, passes))


def slice_wrap(out):
    rng = random.Random(2202)
    slots = {0: strong_rows(rng, [1, 4]), 1: gaussian_rows(rng), 2: extreme_rows(rng)}

    # samples in phase with every row, so that H^H y reaches its bound; the
    # norms of such a slot are at 2^25 and wrap
    aligned = [(32767, 32767) if row[0][0] > 0 else (-32768, -32768) for row in slots[2]]
    passes = [
        (model.DL_MFST, 0, typical_samples(rng)),
        (model.DL_DIR, 0, random_vector(rng, -4096, 4096)),
        (model.DL_MFST, 1, typical_samples(rng)),
        (model.DL_DIR, 1, random_vector(rng)),
        (model.DL_MFST, 0, extreme_samples(rng)),
        (model.DL_MFST, 2, aligned),
        (model.DL_DIR, 2, extreme_vector(rng)),
    ]
    slice_case(out, "wrap", slice_commands(slots, passes), eco=True)


def slot_circuit(rng):
    # a closed walk that takes every ordered pair of different slots once
    pending = {slot: rng.sample([b for b in range(model.PRB_SLOTS) if b != slot], model.PRB_SLOTS - 1)
               for slot in range(model.PRB_SLOTS)}
    stack = [0]
    walk = []
    while stack:
        slot = stack[-1]
        if pending[slot]:
            stack.append(pending[slot].pop())
        else:
            walk.append(stack.pop())
    return walk[::-1]


def slice_random(out):
    rng = random.Random(2303)
    slots = {slot: uniform_rows(rng) for slot in range(model.PRB_SLOTS)}

    # Every slot follows every other four times, so each bit of the slot address rises
    # and falls between passes, and the many directions reach the low product bits. A
    # matched filter after another one may reuse its samples, which lets the two run at
    # the minimum spacing.
    passes = []
    walk = [0] + [slot for _ in range(4) for slot in slot_circuit(rng)[1:]]
    for slot in walk:
        previous = passes[-1][0] if passes else None
        if rng.random() < 0.35:
            if previous == model.DL_MFST and rng.random() < 0.5:
                samples = None
            elif rng.random() < 0.3:
                samples = extreme_samples(rng)
            else:
                samples = typical_samples(rng)
            passes.append((model.DL_MFST, slot, samples))
        elif rng.random() < 0.25:
            passes.append((model.DL_DIR, slot, random_vector(rng, -4096, 4096)))
        else:
            passes.append((model.DL_DIR, slot, random_vector(rng)))
    slice_case(out, "random", slice_commands(slots, passes))


# CASES

def generate(out):
    top_case(out, "workload", seed=1001, prb_count=10, snr_db=15.0)
    top_case(out, "short", seed=1002, prb_count=2, snr_db=10.0, alt_factor=4)
    strong = [1.0] * model.LAYERS
    strong[5] = 6.0
    top_case(out, "strong", seed=1003, prb_count=2, snr_db=15.0, gains=strong, eco=True)
    slice_basic(out)
    slice_wrap(out)
    slice_random(out)


def main():
    parser = argparse.ArgumentParser(description="Write the test vectors.")
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    args = parser.parse_args()
    generate(args.out)


if __name__ == "__main__":
    main()
