# Reference model self-test

import argparse
import bisect
import random
import sys

import rank_match_model as rmm

failures = 0


def check(condition, message):
    global failures
    if not condition:
        failures += 1
        if failures <= 10:
            print(f"  FAIL {message}")


def direct_window_result(history, index, round_up=0):
    """Computes one window from the plain column list, by sorting."""
    window = history[index - 15:index + 1]
    test_pixels = sum((test for _, _, test in window), [])
    ref_pixels = sum((ref for _, ref, _ in window), [])
    center = window[8][2][8]
    ordered_test = sorted(test_pixels)
    below = bisect.bisect_left(ordered_test, center)
    equal = bisect.bisect_right(ordered_test, center) - below
    rank = below + (equal + round_up) // 2
    ordered_ref = sorted(ref_pixels)
    mapped = 0 if rank == 0 else ordered_ref[rank - 1]
    return center, mapped


def direct_run(columns, row_length, round_up=0):
    """Walks the row rules as a table of positions, with one row length.

    round_up is one rule for all rows, or a list with the rule in force at
    each column, of which a row uses the one at its col_sor column.
    """
    rules = round_up if isinstance(round_up, list) else [round_up] * len(columns)
    outputs = []
    framing = 0
    start = None
    for index, (sor, _, _) in enumerate(columns):
        if sor:
            if start is not None:
                framing = 1
            start = index
        elif start is None or index - start >= row_length:
            framing = 1
            start = None
            continue
        position = index - start
        if position >= 15:
            center, mapped = direct_window_result(columns, index, rules[start])
            outputs.append((center, mapped, int(position == row_length - 1)))
        if position == row_length - 1:
            start = None
    return outputs, framing


def random_column(rng, kind, base=128):
    if kind == "uniform":
        return [rng.randrange(256) for _ in range(16)]
    if kind == "few":
        return [rng.choice((0, 1, base, base + 1, 255)) for _ in range(16)]
    if kind == "narrow":
        return [min(255, max(0, base + rng.randrange(-3, 4))) for _ in range(16)]
    raise ValueError(kind)


def random_columns(rng, count, row_length, kind):
    columns = []
    position = None
    for _ in range(count):
        choice = rng.random()
        if position is None or position >= row_length - 1:
            sor = 1 if choice < 0.9 else 0
        else:
            sor = 1 if choice < 0.03 else 0
        if sor:
            position = 0
        elif position is not None:
            position += 1
            if position >= row_length:
                position = None
        base = rng.randrange(255)
        columns.append((sor, random_column(rng, kind, base), random_column(rng, kind, base)))
    return columns


def compare_run(label, columns, row_length, plant, round_up=0):
    model = rmm.RankMatchModel(plant=plant)
    model.ring_write(rmm.pack_config(row_length, round_up=round_up))
    model.settle()
    got = model.run(columns)
    expected, framing = direct_run(columns, row_length, round_up)
    check(len(got) == len(expected), f"{label}: {len(got)} outputs, expected {len(expected)}")
    mismatches = [i for i, (a, b) in enumerate(zip(got, expected)) if a != b]
    check(not mismatches, f"{label}: {len(mismatches)} outputs differ, first at {mismatches[:1]}")
    check(model.framing == framing, f"{label}: framing {model.framing}, expected {framing}")
    check(model.pixel_count == len(expected) % 4096, f"{label}: pixel count {model.pixel_count}")
    return len(expected)


def constant_columns(count, ref_value, test_value):
    return [(int(i == 0), [ref_value] * 16, [test_value] * 16) for i in range(count)]


def corner_cases(rng, plant):
    print("corner cases")
    total = 0
    for value in (0, 255, 77):
        total += compare_run(f"all equal {value}", constant_columns(20, value, value), 20, plant)
    total += compare_run("ref 255 test 0", constant_columns(20, 255, 0), 20, plant)
    total += compare_run("ref 0 test 255", constant_columns(20, 0, 255), 20, plant)

    # Unique extreme at the center
    for center, others in ((0, 1), (255, 254), (0, 200), (255, 3)):
        columns = []
        for i in range(24):
            ref = [rng.randrange(256) for _ in range(16)]
            test = [others] * 16
            if i == 8:
                test[8] = center
            columns.append((int(i == 0), ref, test))
        model = rmm.RankMatchModel(plant=plant)
        model.ring_write(rmm.pack_config(24))
        model.settle()
        first = model.run(columns)[0]
        expected_rank = 0 if center < others else 255
        ordered_ref = sorted(sum((c[1] for c in columns[:16]), []))
        expected_mapped = 0 if expected_rank == 0 else ordered_ref[expected_rank - 1]
        check(first[:2] == (center, expected_mapped), f"unique center {center}: {first}")
        total += compare_run(f"unique center {center}", columns, 24, plant)

    # Two levels in the test window
    for low_count in (0, 1, 127, 128, 129, 255):
        pixels = [10] * low_count + [20] * (256 - low_count)
        rng.shuffle(pixels)
        columns = [(int(i == 0), [rng.randrange(256) for _ in range(16)], pixels[16 * i:16 * i + 16])
                   for i in range(16)]
        total += compare_run(f"two levels {low_count}", columns, 16, plant)
    return total


def rows_cases(rng, plant):
    print("row rules")
    model = rmm.RankMatchModel(plant=plant)
    model.ring_write(rmm.pack_config(20))
    model.settle()
    check(model.transfer(0, [1] * 16, [1] * 16) is None and model.framing == 1,
          "column without a row after reset sets framing")

    # Row length 16 gives one output with end of row
    model = rmm.RankMatchModel(plant=plant)
    model.ring_write(rmm.pack_config(16))
    model.settle()
    outputs = model.run(constant_columns(16, 5, 5))
    check(len(outputs) == 1 and outputs[0][2] == 1 and model.framing == 0, f"row of 16: {outputs}")

    # Rows of 15 give nothing
    model.ring_write(rmm.pack_config(15))
    model.settle()
    check(not model.run(constant_columns(15, 5, 5)) and model.framing == 0, "row of 15 has no output")

    # The open row keeps its length across a ring change
    model = rmm.RankMatchModel(plant=plant)
    model.ring_write(rmm.pack_config(30))
    model.settle()
    columns = constant_columns(30, 9, 9)
    first = model.run(columns[:10])
    model.ring_write(rmm.pack_config(18))
    model.settle()
    rest = model.run(columns[10:])
    check(len(first + rest) == 15 and rest[-1][2] == 1 and model.framing == 0,
          "open row keeps its length")
    outputs = model.run(constant_columns(18, 9, 9))
    check(len(outputs) == 3 and outputs[-1][2] == 1, "next row takes the new length")

    # Restart inside a row
    model = rmm.RankMatchModel(plant=plant)
    model.ring_write(rmm.pack_config(40))
    model.settle()
    model.run(constant_columns(20, 3, 3))
    check(model.framing == 0, "whole row leaves framing clear")
    model.run(constant_columns(20, 3, 3))
    check(model.framing == 1, "col_sor inside an open row sets framing")

    # Clear holds count and framing at 0
    model.ring_write(rmm.pack_config(40, clear=1))
    model.settle()
    check(model.framing == 0 and model.pixel_count == 0, "clear zeroes status")
    model.run(constant_columns(20, 3, 3) + [(0, [3] * 16, [3] * 16)] * 30)
    check(model.framing == 0 and model.pixel_count == 0, "clear holds status at 0")
    model.ring_write(rmm.pack_config(40))
    model.settle()
    model.run(constant_columns(17, 3, 3))
    check(model.pixel_count == 2, f"count after clear {model.pixel_count}")

    # Pixel count wraps at 4096
    model = rmm.RankMatchModel(plant=plant)
    model.ring_write(rmm.pack_config(4200))
    model.settle()
    model.run(constant_columns(4111 + 15, 0, 0))
    check(model.pixel_count == 4111 % 4096, f"count wrap {model.pixel_count}")

    total = 0
    for seed in range(6):
        length = rng.choice((16, 17, 24, 40))
        columns = random_columns(rng, 200, length, rng.choice(("uniform", "few", "narrow")))
        total += compare_run(f"random rows {seed} length {length}", columns, length, plant)
    return total


def ring_cases(plant):
    print("control ring")
    model = rmm.RankMatchModel(plant=plant)
    check(model.status_word() & 0x3FFFF == rmm.CONFIG_RESET, "reset configuration")
    model.ring_reset()
    for _ in range(4):
        model.ring_edge(update=1)
    check(model.ring_config == rmm.CONFIG_RESET, "four quiet edges ignore update")
    model.ring_edge(shift=1, ring_in=1)
    check(model.segment == 1 << 31, "fifth edge shifts")

    word = 0xFFF80000 | rmm.pack_config(555, 1, 0)
    model.ring_write(word)
    model.settle()
    check(model.core_config == rmm.pack_config(555), "reserved bits are ignored")
    status = model.ring_read()
    check(status & 0x3FFFF == rmm.pack_config(555) and (status >> 18) & 1 == 1, f"status {status:08x}")

    model.segment = 0x12345678
    model.ring_edge(shift=1, capture=1, update=1, ring_in=0)
    check(model.segment == 0x12345678 >> 1 and model.ring_config == rmm.pack_config(555),
          "shift has priority")
    model.ring_edge(capture=1, update=1)
    check(model.segment == model.status_word() and model.ring_config == rmm.pack_config(555),
          "capture has priority over update")


def random_cases(rng, plant, rounds):
    print(f"random images, {rounds} runs")
    total = 0
    for index in range(rounds):
        length = rng.choice((16, 20, 33, 64))
        kind = rng.choice(("uniform", "few", "narrow"))
        columns = []
        while len(columns) < 120:
            for position in range(length):
                base = rng.randrange(255)
                columns.append((int(position == 0), random_column(rng, kind, base),
                                random_column(rng, kind, base)))
        total += compare_run(f"random {index} {kind} length {length}", columns, length, plant)
    return total


def window_run(ref_pixels, test_pixels, round_up, plant):
    """Runs one row of 16 columns, whose single output ranks the given window."""
    columns = [(int(c == 0), ref_pixels[16 * c:16 * c + 16], test_pixels[16 * c:16 * c + 16]) for c in range(16)]
    model = rmm.RankMatchModel(plant=plant)
    model.ring_write(rmm.pack_config(16, round_up=round_up))
    model.settle()
    return model.run(columns), columns


def place_center(pixels, rng, center):
    """Shuffles the pixels and puts one pixel of value center at the window's center."""
    pixels = list(pixels)
    pixels.remove(center)
    rng.shuffle(pixels)
    pixels.insert(16 * 8 + 8, center)
    return pixels


def rounding_cases(rng, plant):
    print("rounding rule")
    total = 0

    # Rank 256 inside one coarse group
    for group in (0, 37, 127):
        low, high = 2 * group, 2 * group + 1
        ref = [high] * 200 + [low] * 56
        rng.shuffle(ref)
        test = place_center([rng.randrange(200) for _ in range(255)] + [255], rng, 255)
        for round_up, expected in ((1, high), (0, high)):
            outputs, columns = window_run(ref, test, round_up, plant)
            check(outputs == [(255, expected, 1)], f"rank {255 + round_up} in group {group}: {outputs}")
            total += compare_run(f"group {group} rule {round_up}", columns, 16, plant, round_up)

    # Rank 256 reaches a single top pixel
    ref = [rng.randrange(100) for _ in range(255)] + [200]
    rng.shuffle(ref)
    test = place_center([rng.randrange(255) for _ in range(255)] + [255], rng, 255)
    for round_up, expected in ((1, 200), (0, sorted(ref)[254])):
        outputs, _ = window_run(ref, test, round_up, plant)
        check(outputs == [(255, expected, 1)], f"single top pixel, rule {round_up}: {outputs}")

    # Rank 1 or 0 at a unique minimum
    ref = [rng.randrange(5, 251) for _ in range(256)]
    test = place_center([rng.randrange(41, 256) for _ in range(255)] + [40], rng, 40)
    for round_up, expected in ((1, min(ref)), (0, 0)):
        outputs, _ = window_run(ref, test, round_up, plant)
        check(outputs == [(40, expected, 1)], f"unique minimum, rule {round_up}: {outputs}")

    # Half of the equal pixels, rounded each way
    # A reference window of one pixel per level maps rank r to level r - 1.
    ref = list(range(256))
    rng.shuffle(ref)
    for equal in (1, 2, 3, 4, 5, 16, 17, 100):
        below = rng.randrange(1, 80)
        test = [rng.randrange(100) for _ in range(below)] + [100] * equal
        test += [rng.randrange(101, 256) for _ in range(256 - below - equal)]
        test = place_center(test, rng, 100)
        for round_up in (0, 1):
            outputs, columns = window_run(ref, test, round_up, plant)
            rank = below + (equal + round_up) // 2
            check(outputs == [(100, rank - 1, 1)], f"{below} below, {equal} equal, rule {round_up}: {outputs}")
            total += compare_run(f"{equal} equal rule {round_up}", columns, 16, plant, round_up)

    # Rule taken at each row start
    for _ in range(4):
        length = rng.choice((20, 33, 40))
        columns = []
        for position in range(6 * length):
            base = rng.randrange(255)
            columns.append((int(position % length == 0), random_column(rng, "narrow", base),
                            random_column(rng, "narrow", base)))
        rules = []
        rule = rng.randrange(2)
        model = rmm.RankMatchModel(plant=plant)
        model.ring_write(rmm.pack_config(length, round_up=rule))
        model.settle()
        got = []
        for position, column in enumerate(columns):
            if position % 7 == 3 and rng.random() < 0.5:
                rule = 1 - rule
                model.ring_write(rmm.pack_config(length, round_up=rule))
                model.settle()
            rules.append(rule)
            result = model.transfer(*column)
            if result is not None:
                got.append(model.take_output())
        expected, _ = direct_run(columns, length, rules)
        mismatches = [i for i, (a, b) in enumerate(zip(got, expected)) if a != b]
        check(len(got) == len(expected) and not mismatches,
              f"rule changes in rows of {length}: {len(mismatches)} outputs differ, first at {mismatches[:1]}")
        total += len(expected)

    # Random images with the rule set
    for index in range(8):
        length = rng.choice((16, 20, 33))
        kind = rng.choice(("uniform", "few", "narrow"))
        columns = random_columns(rng, 150, length, kind)
        total += compare_run(f"random rounded up {index} {kind}", columns, length, plant, 1)

    # Configuration bits and the status word
    model = rmm.RankMatchModel(plant=plant)
    model.ring_write(0xFFF80000 | rmm.pack_config(300, round_up=1))
    model.settle()
    check(model.core_config == rmm.pack_config(300, round_up=1), "bits 31:19 are ignored")
    status = model.ring_read()
    check(status & 0x7FFFF == rmm.pack_config(300) | 1 << 18, f"status {status:08x} with round_up 1")
    model.ring_write(rmm.pack_config(300))
    model.settle()
    status = model.ring_read()
    check((status >> 18) & 1 == 1, f"status {status:08x}: bit 18 is not init_done")
    model.ring_edge(capture=1)
    model.ring_edge(update=1)
    model.settle()
    check(rmm.config_fields(model.core_config)[3] == 1, "a status word written back sets round_up")
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plant", action="store_true", help="make the model's rank off by one on ties")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rounds", type=int, default=30)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    if args.plant:
        print("planted error: rank counts one more equal pixel")

    outputs = corner_cases(rng, args.plant)
    outputs += rows_cases(rng, args.plant)
    ring_cases(args.plant)
    outputs += random_cases(rng, args.plant, args.rounds)
    outputs += rounding_cases(rng, args.plant)

    print(f"{outputs} windows compared, {failures} failures")
    if failures:
        print("MODEL TEST FAIL")
        sys.exit(1)
    print("MODEL TEST PASS")


if __name__ == "__main__":
    main()
