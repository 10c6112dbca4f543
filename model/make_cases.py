#!/usr/bin/env python3
"""Testbench case generator"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import zapala_model as zm  # noqa: E402

GENERATOR = "python3 model/make_cases.py"
CASE_MAGIC = 0xCA5E0000

# flag bits in header word 12
FLAG_ALL_STATS = 1 << 0
FLAG_SERVICE = 1 << 1
FLAG_SIGNATURE_TABLE = 1 << 2
FLAG_VECTOR_SAMPLE = 1 << 3

FULL = 0xFFFFFF
PASSING = zm.CMP_ENABLE | zm.CAP_ENABLE


class Stream:
    """Stimulus entries, one per rx_clk cycle, with their model view."""

    def __init__(self):
        self.entries = []

    def word(self, pstart, exp, resp):
        self.entries.append((1, bool(pstart), exp & FULL, resp & FULL))

    def idle(self, count):
        for _ in range(count):
            self.entries.append((0, False, 0, 0))

    def model_entries(self):
        result = []
        for valid, pstart, exp, resp in self.entries:
            result.append(zm.Word(pstart, exp, resp) if valid else None)
        return result

    def packed(self):
        # run-length pack: repeat field counts extra copies of a non-start word
        packed = []
        for valid, pstart, exp, resp in self.entries:
            value = resp | (exp << 24) | (int(pstart) << 48) | (valid << 49)
            if packed and not pstart and packed[-1][0] == value and packed[-1][1] < 0xFFF:
                packed[-1][1] += 1
            elif packed and not pstart and (packed[-1][0] & ~(1 << 48)) == value and packed[-1][1] < 0xFFF \
                    and packed[-1][2]:
                # a start word followed by copies of itself without the start bit
                packed[-1][1] += 1
            else:
                packed.append([value, 0, pstart])
        return [value | (repeat << 52) for value, repeat, _ in packed]


class RunFile:
    def __init__(self, name, chip):
        self.name = name
        self.chip = chip
        self.stim = []
        self.expect = []
        self.cases = 0
        self.summary = []

    def add(self, stream, fail_limit, mask_writes, flags=0, sample=0, signature_slots=None,
            extra=(0, 0), release_delay=0, extra_signatures=(), words=0):
        for position, value in mask_writes:
            self.chip.mask[position] = value
        result = self.chip.run(stream.model_entries(), fail_limit, release_delay)
        if release_delay is not None and release_delay > 0:
            # the host in the bench releases at its own pace, so the records must not depend on it
            check = zm.Chip(self.chip.depth)
            check.mask = dict(self.chip.mask)
            again = check.run(stream.model_entries(), fail_limit, 0)
            if again.records != result.records or again.dropped != result.dropped:
                raise RuntimeError("%s case %d depends on host release timing" % (self.name, self.cases))

        if not flags & FLAG_SERVICE and release_delay == 0 and len(result.records) >= zm.LOG_BANK_SIZE:
            raise RuntimeError("%s case %d fills a log bank" % (self.name, self.cases))

        packed = stream.packed()
        if signature_slots is None:
            signature_slots = sorted(result.signatures)
        signature_list = []
        for slot in signature_slots:
            if slot in result.unknown_slots:
                raise RuntimeError("slot %d is unknown" % slot)
            values = self.chip.signatures.get(slot)
            if values is None:
                raise RuntimeError("slot %d has no known content" % slot)
            signature_list.append((slot, values))
        signature_list.extend(extra_signatures)

        # Each case is a 16-word header, then mask writes (position, value),
        # 24 x (count, first, last), signatures (slot, MISR 0..7) and records.
        # The fail_stop word counts stimulus cycles from the first entry.
        # Word 12 holds the flags, the record sample in bits 15:8 and the
        # MISRs that the bench reads of each slot in bits 23:16 (0 for all
        # eight). With FLAG_VECTOR_SAMPLE the sample is the number of records
        # per vector, and the bench reads one record of every vector.
        header = [
            CASE_MAGIC | self.cases,
            len(self.stim),
            len(packed),
            fail_limit,
            len(mask_writes),
            result.total_fails,
            result.dropped,
            result.patterns,
            result.errors,
            0xFFFFFFFF if result.fail_stop_index is None else result.fail_stop_index,
            len(result.records),
            len(signature_list),
            flags | ((sample & 0xFF) << 8) | ((words & 0xFF) << 16),
            len(stream.entries),
            extra[0],
            extra[1],
        ]
        block = list(header)
        for position, value in mask_writes:
            block += [position, value]
        for channel in range(zm.CHANNELS):
            block += [result.fail_count[channel], result.first_fail[channel], result.last_fail[channel]]
        for slot, values in signature_list:
            block += [slot] + list(values)
        block += result.records

        self.stim += packed
        self.expect += block
        self.summary.append("case %d: %d cycles, %d records, %d dropped, %d patterns, errors 0x%02x, "
                            "fail_stop at %s, buffer peak %d" % (
                                self.cases, len(stream.entries), len(result.records), result.dropped,
                                result.patterns, result.errors, result.fail_stop_index, result.max_buffer))
        self.cases += 1
        return result

    def write(self, folder, seed, depth):
        command = "%s --seed %d --out %s" % (GENERATOR, seed, folder)
        if depth != zm.FAIL_BUFFER_DEPTH:
            command += " --depth %d" % depth
        stim_path = os.path.join(folder, self.name + ".stim.hex")
        expect_path = os.path.join(folder, self.name + ".expect.hex")
        with open(stim_path, "w") as handle:
            handle.write("// generated by %s\n" % command)
            handle.write("// %d entries: [63:52] extra copies, [49] valid, [48] pstart, [47:24] exp, "
                         "[23:0] resp\n" % len(self.stim))
            for value in self.stim:
                handle.write("%016x\n" % value)
        with open(expect_path, "w") as handle:
            handle.write("// generated by %s\n" % command)
            handle.write("// %d words, %d cases\n" % (len(self.expect), self.cases))
            for value in self.expect:
                handle.write("%08x\n" % value)
        print("%s: %d cases, %d stimulus entries, %d expected words" % (
            self.name, self.cases, len(self.stim), len(self.expect)))
        for line in self.summary:
            print("  " + line)


# stimulus helpers

def random_word(rng, fail_mask=0):
    resp = rng.getrandbits(24)
    return resp ^ fail_mask, resp


def random_fails(rng, count):
    channels = rng.sample(range(24), count)
    value = 0
    for channel in channels:
        value |= 1 << channel
    return value


def pattern_words(stream, rng, length, fail_density=0.0, max_fails=3):
    for index in range(length):
        fail = 0
        if rng.random() < fail_density:
            fail = random_fails(rng, rng.randint(1, max_fails))
        exp, resp = random_word(rng, fail)
        stream.word(index == 0, exp, resp)


def passing_mask(positions, rng=None, masked_channels=0):
    writes = []
    for position in positions:
        value = PASSING
        if rng is not None:
            value |= rng.getrandbits(24) & masked_channels
            value |= rng.getrandbits(6) << 26
        writes.append((position, value))
    return writes


def lead_in(stream, rng, count=3):
    # words ahead of the first start are discarded at S0
    for _ in range(count):
        stream.word(False, rng.getrandbits(24), rng.getrandbits(24))


# runs

def make_workload(chip, rng):
    run = RunFile("workload", chip)
    stream = Stream()
    lead_in(stream, rng)
    for index in range(4400):
        resp = rng.getrandbits(24)
        stream.word(index % 2 == 0, resp ^ FULL, resp)
    result = run.add(stream, 0, passing_mask([0, 1]), flags=FLAG_SERVICE | FLAG_ALL_STATS,
                     signature_slots=[0, 1, 300, 511], release_delay=0)
    if result.stall_cycles:
        raise RuntimeError("workload stalls in the model")
    return run


def make_latency(chip, rng):
    run = RunFile("latency", chip)
    masks = passing_mask(range(40))

    # single failing bits for the phase trials
    for trial in range(4):
        stream = Stream()
        pattern_words(stream, rng, 8)
        fail = 1 << rng.randrange(24)
        exp, resp = random_word(rng, fail)
        stream.word(False, exp, resp)
        for _ in range(6):
            exp, resp = random_word(rng)
            stream.word(False, exp, resp)
        run.add(stream, 1, masks if trial == 0 else [])

    # back-to-back failing vectors against limits 1 to 30
    for limit in range(1, 31):
        crossing = limit % 2 == 0
        target = limit + 1 if crossing else limit
        while True:
            counts = []
            while sum(counts) < target:
                counts.append(rng.randint(1, min(6, target - sum(counts))))
            if (len(counts) >= 2 or limit == 1) and (not crossing or counts[-1] >= 2):
                break
        stream = Stream()
        exp, resp = random_word(rng)
        stream.word(True, exp, resp)
        for count in counts:
            exp, resp = random_word(rng, random_fails(rng, count))
            stream.word(False, exp, resp)
        for _ in range(6):
            exp, resp = random_word(rng)
            stream.word(False, exp, resp)
        result = run.add(stream, limit, [], sample=4, words=2)
        if result.fail_stop_index != len(counts):
            raise RuntimeError("limit %d stops at word %s" % (limit, result.fail_stop_index))

    # limits one above the total never stop
    for limit in (3, 8, 17, 29):
        stream = Stream()
        exp, resp = random_word(rng)
        stream.word(True, exp, resp)
        total = 0
        while total < limit - 1:
            count = min(rng.randint(1, 5), limit - 1 - total)
            exp, resp = random_word(rng, random_fails(rng, count))
            stream.word(False, exp, resp)
            total += count
        for _ in range(4):
            exp, resp = random_word(rng)
            stream.word(False, exp, resp)
        result = run.add(stream, limit, [], sample=4, words=2)
        if result.fail_stop_index is not None:
            raise RuntimeError("limit %d reached" % limit)

    # a zero limit disables fail_stop
    stream = Stream()
    pattern_words(stream, rng, 8, fail_density=1.0, max_fails=4)
    run.add(stream, 0, [], sample=4, words=2)
    return run


def make_burst(chip, rng):
    run = RunFile("burst", chip)
    masks = passing_mask(range(45))
    first = True
    for count in (12, 24, 25, 26, 30, 40):
        stream = Stream()
        exp, resp = random_word(rng)
        stream.word(True, exp, resp)
        for _ in range(count):
            exp, resp = random_word(rng, FULL)
            stream.word(False, exp, resp)
        for _ in range(4):
            exp, resp = random_word(rng)
            stream.word(False, exp, resp)
        run.add(stream, 0, masks if first else [], sample=12, flags=FLAG_ALL_STATS if count == 30 else 0, words=2)
        first = False

    # mixed widths, where the drop decision depends on the exact cycle
    for _ in range(2):
        stream = Stream()
        while len(stream.entries) < 150:
            length = rng.randint(8, 40)
            for index in range(length):
                fail = random_fails(rng, rng.randint(1, 24)) if rng.random() < 0.7 else 0
                exp, resp = random_word(rng, fail)
                stream.word(index == 0, exp, resp)
        result = run.add(stream, 0, [], sample=12, words=2)
        if not result.dropped:
            raise RuntimeError("mixed burst drops nothing")

    # A long overflow moves the full buffer through every entry, with cycles
    # in which it is full and nothing leaves. One record of every logged
    # vector is read, which shows each drop decision.
    stream = Stream()
    for index in range(180):
        exp, resp = random_word(rng, random_fails(rng, 3))
        stream.word(index % 36 == 0, exp, resp)
    result = run.add(stream, 0, [], sample=3, flags=FLAG_VECTOR_SAMPLE, words=2)
    if result.dropped < chip.depth:
        raise RuntimeError("long overflow is too short")
    return run


def make_log(chip, rng):
    run = RunFile("log", chip)
    masks = passing_mask(range(32))

    # two full banks, a stall, then a partial hand-over after the stop
    stream = Stream()
    lead_in(stream, rng)
    words = 0
    while words < 2048:
        length = min(16, 2048 - words)
        for index in range(length):
            exp, resp = random_word(rng, 1 << rng.randrange(24))
            stream.word(index == 0, exp, resp)
        words += length
    for index in range(20):
        exp, resp = random_word(rng, random_fails(rng, 5))
        stream.word(index == 0, exp, resp)
    for _ in range(4):
        exp, resp = random_word(rng)
        stream.word(False, exp, resp)
    result = run.add(stream, 0, masks, release_delay=8000, sample=12)
    if result.dropped or len(result.records) != 2148:
        raise RuntimeError("log case 0 shape")

    # three groups with hand-overs between them while the run is active
    stream = Stream()
    group_ends = []
    for group, (vectors, width) in enumerate(((10, 5), (8, 4), (16, 3))):
        for index in range(vectors):
            exp, resp = random_word(rng, random_fails(rng, width))
            stream.word(index == 0, exp, resp)
        exp, resp = random_word(rng)
        stream.word(False, exp, resp)
        stream.idle(200)
        group_ends.append(len(stream.entries))
    result = run.add(stream, 0, [], extra=(group_ends[0], group_ends[1]), release_delay=8000)
    if result.dropped:
        raise RuntimeError("log case 1 drops")
    return run


def make_collisions(chip, rng):
    run = RunFile("collisions", chip)

    # two-cycle patterns with sparse fails: signature reads are busy
    stream = Stream()
    for index in range(1200):
        fail = 1 << rng.randrange(24) if rng.random() < 0.1 else 0
        exp, resp = random_word(rng, fail)
        stream.word(index % 2 == 0, exp, resp)
    run.add(stream, 0, passing_mask(range(4), rng, 0x0F0F0F), signature_slots=[5, 100, 599 % 512], words=2)

    # three-cycle patterns: signature reads find a free cycle
    stream = Stream()
    for index in range(900):
        fail = 1 << rng.randrange(24) if rng.random() < 0.1 else 0
        exp, resp = random_word(rng, fail)
        stream.word(index % 3 == 0, exp, resp)
    run.add(stream, 0, [], extra=(3, 0), signature_slots=list(range(300)), sample=8,
            flags=FLAG_SIGNATURE_TABLE)
    return run


def make_signatures(chip, rng):
    run = RunFile("signatures", chip)
    masks = passing_mask(range(8), rng, 0x924924)

    # 513 patterns: pattern 512 overwrites slot 0
    stream = Stream()
    lead_in(stream, rng)
    for _ in range(513):
        pattern_words(stream, rng, rng.randint(2, 6), fail_density=0.02, max_fails=2)
    run.add(stream, 0, masks, signature_slots=list(range(512)), sample=8, words=1)

    # two patterns, then one
    for patterns in (2, 1):
        stream = Stream()
        lead_in(stream, rng, 2)
        for _ in range(patterns):
            pattern_words(stream, rng, rng.randint(3, 8), fail_density=0.3)
        run.add(stream, 0, [], signature_slots=[0, 1, 2, 511])

    # one-cycle patterns keep their slots
    stream = Stream()
    for length in (3, 1, 4, 2, 1, 1, 3, 5):
        pattern_words(stream, rng, length, fail_density=0.2)
    run.add(stream, 0, [], signature_slots=list(range(10)), words=2)

    # an over-long pattern wraps its position; the words past the known masks are zero
    stream = Stream()
    pattern_words(stream, rng, 5, fail_density=0.3)
    for position in range(4096 + 6):
        if position < 8 or position >= 4096:
            fail = 1 << rng.randrange(24) if position in (4096 + 2, 5) else 0
            exp, resp = random_word(rng, fail)
            stream.word(position == 0, exp, resp)
        else:
            stream.word(False, 0, 0)
    pattern_words(stream, rng, 4, fail_density=0.5)
    run.add(stream, 0, [], signature_slots=[0, 2, 3], words=2)
    return run


def make_stop(chip, rng):
    run = RunFile("stop", chip)
    masks = passing_mask(range(8))

    # zero two-cycle patterns follow the counted part until the stop
    zero_one = zm.misr_update([zm.SEED] * 8, 0)
    zero_two = zm.misr_update(zero_one, 0)
    stream = Stream()
    lead_in(stream, rng)
    for _ in range(30):
        pattern_words(stream, rng, rng.randint(4, 8), fail_density=0.3)
    stream.word(True, 0, 0)
    stream.word(False, 0, 0)
    extra = [(0x1000, zero_one), (0x1001, zero_two)]
    run.add(stream, 0, masks, signature_slots=list(range(30)), extra_signatures=extra, sample=12, words=1)
    # the part the bench drives past the file
    chip.signatures.pop(30, None)
    chip.signatures.pop(31, None)

    # the following run must see none of the words driven after the stop
    stream = Stream()
    lead_in(stream, rng)
    for _ in range(12):
        pattern_words(stream, rng, rng.randint(3, 8), fail_density=0.3)
    run.add(stream, 0, [], signature_slots=list(range(12)), sample=12, words=2)
    return run


def make_resets(chip, rng):
    run = RunFile("resets", chip)
    masks = passing_mask(range(8))
    stream = Stream()
    lead_in(stream, rng)
    for _ in range(6):
        pattern_words(stream, rng, rng.randint(3, 8), fail_density=0.4)
    run.add(stream, 0, masks, signature_slots=list(range(6)), sample=8, words=1)

    # background traffic that resets interrupt
    stream = Stream()
    for _ in range(40):
        pattern_words(stream, rng, rng.randint(3, 8), fail_density=0.3)
    run.add(stream, 0, [], sample=4)
    return run


def make_shift(chip, rng):
    run = RunFile("shift", chip)
    masks = passing_mask(range(8))

    # Memories for test mode to keep
    # The first pattern has no fails, so no record of this case has pattern
    # 0, which the bench's capture burst writes.
    stream = Stream()
    lead_in(stream, rng)
    pattern_words(stream, rng, 4)
    for _ in range(13):
        pattern_words(stream, rng, rng.randint(3, 8), fail_density=0.4, max_fails=4)
    result = run.add(stream, 0, masks, sample=8, words=1)
    if result.dropped or len(result.records) < 40 or any(record >> 17 == 0 for record in result.records):
        raise RuntimeError("shift case 0 shape")

    # short run after test mode, with fewer records than the capture burst
    stream = Stream()
    lead_in(stream, rng, 2)
    for _ in range(3):
        pattern_words(stream, rng, rng.randint(3, 6), fail_density=0.3, max_fails=2)
    result = run.add(stream, 0, [], words=2)
    if not 2 <= len(result.records) <= 8:
        raise RuntimeError("shift case 1 has %d records" % len(result.records))
    return run


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default="tests/cases")
    # the bench cannot read the design's parameter, so the cases assume the specification's default
    parser.add_argument("--depth", type=int, default=zm.FAIL_BUFFER_DEPTH)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    makers = [make_workload, make_latency, make_burst, make_log, make_collisions, make_signatures,
              make_stop, make_resets, make_shift]
    total = 0
    for maker in makers:
        rng = random.Random(arguments.seed * 1000 + makers.index(maker))
        print("generating %s" % maker.__name__[5:])
        run = maker(zm.Chip(arguments.depth), rng)
        run.write(arguments.out, arguments.seed, arguments.depth)
        for suffix in (".stim.hex", ".expect.hex"):
            total += os.path.getsize(os.path.join(arguments.out, run.name + suffix))
    print("total %d bytes" % total)


if __name__ == "__main__":
    main()
