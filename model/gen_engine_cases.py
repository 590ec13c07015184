#!/usr/bin/env python3
"""Writes the inputs of the lisp_engine testbench into tests/cases/engine/.

Every file is read by $readmemh. The tables are the same in every pipe, so one
set of descriptor templates serves all pipes: the testbench adds the tag, the
nonce, the configured TTL and UDP destination port (and the IPv4 checksum that
follows them) and the pipe number of a punt record. A template has one variant
for each range of the mid-traffic update list over which its record stays the
same. Run from the repository root: python3 model/gen_engine_cases.py
"""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import lisp_model as lm  # noqa: E402
import top_model as tm  # noqa: E402

OUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "engine")

# pool numbers, as the testbench knows them
POOL_MIX = 0
POOL_MISS = 1
POOL_SWEEP = 2
POOL_ORDER = 3
POOL_STAGED = 4
POOL_ENCAP = 5

IID_A = 0x5A3C01
IID_B = 0xA5C302
IID_C = 0x0F0F03
IID_OFF = 0x3C5A04
IID_D = 0xC3A505
IID_NEW = 0x96E906
IID_E = 0x7E1D0E
IID_F = 0xE1B00F
IID_NONE = 0xFFFFFF

# locator sets by name: (row, bounds, last, base); rows and bases are spread
# so that every row and data bit of the update words is used
LOCSETS = {
    "eight": (0x41, lm.equal_bounds(8), 7, 0x9C),
    "two": (0x92, [31, 63], 1, 0x3B),
    "one": (0x23, [63], 0, 0xE0),
    "weighted": (0xC4, [9, 40, 63], 2, 0x5D),
    "wrap": (0x15, lm.equal_bounds(4), 3, 0xFE),
    "short": (0xF6, [10, 20, 30], 2, 0x77),
}
SWEEP_BASE = LOCSETS["eight"][3]

# map-cache entries by name: (number, valid, action, locator set, status bits)
ENTRIES = {
    "eight": (0x1F3, 1, lm.MAP_ENCAP, "eight", 0x81),
    "two": (0x0A6, 1, lm.MAP_ENCAP, "two", 0x03),
    "one": (0x154, 1, lm.MAP_ENCAP, "one", 0x01),
    "drop": (0x155, 1, lm.MAP_DROP, "one", 0x00),
    "negative": (0x0E9, 1, lm.MAP_NEGATIVE, "two", 0x00),
    "reserved": (0x17E, 1, lm.MAP_RESERVED, "two", 0x00),
    "invalid": (0x02B, 0, lm.MAP_ENCAP, "one", 0x22),
    "weighted": (0x1C8, 1, lm.MAP_ENCAP, "weighted", 0x07),
    "wrap": (0x091, 1, lm.MAP_ENCAP, "wrap", 0x0F),
    "deep": (0x13D, 1, lm.MAP_ENCAP, "one", 0xAA),
    "net1": (0x06A, 1, lm.MAP_ENCAP, "eight", 0x55),
    "drop2": (0x1B0, 1, lm.MAP_DROP, "two", 0x00),
    "net3": (0x0C7, 1, lm.MAP_ENCAP, "two", 0x44),
    "short": (0x11E, 1, lm.MAP_ENCAP, "short", 0x99),
}
STAIR_NAMES = ["two", "one", "weighted", "wrap", "short", "eight", "two"]
for level, number in zip(range(1, 8), [0x033, 0x0B4, 0x135, 0x1B6, 0x0F7, 0x178, 0x1F9]):
    ENTRIES["stair%d" % level] = (number, 1, lm.MAP_ENCAP, STAIR_NAMES[level - 1], 0x10 + 0x21 * level)


def number(name):
    return ENTRIES[name][0]


def rloc_value(row, generation=0):
    rng = random.Random(row * 131 + generation * 7)
    return lm.rloc_row(rng.getrandbits(24) << 8 | row, rng.getrandbits(32))


def entry_value(values):
    _, valid, action, locset, lsb = values
    return lm.map_entry(valid, action, LOCSETS[locset][0], lsb)


def map_row_word(row, entries):
    halves = [0, 0]
    for values in entries.values():
        if values[0] >> 1 == row:
            halves[values[0] & 1] = entry_value(values)
    return lm.update_map(row, halves[0], halves[1])


def locator_word(name, bounds=None):
    row, default_bounds, last, base = LOCSETS[name]
    return lm.update_locator_set(row, lm.locator_set(bounds or default_bounds, last, base))


def base_load():
    words = []

    # instance table
    rows = {0: (IID_A, 0), 1: (IID_B, 1), 2: (IID_C, 2), 3: (IID_A, 5), 5: (IID_D, 3),
            13: (IID_B, 2), 14: (IID_E, 1), 15: (IID_F, 6)}
    for row in range(16):
        if row in rows:
            words.append(lm.update_instance(row, rows[row][0], rows[row][1]))
        elif row == 4:
            words.append(lm.update_instance(row, IID_OFF, 4, valid=False))
        else:
            words.append(lm.update_instance(row, 0, 0, valid=False))

    # trie, net 0
    root0 = [lm.empty_slot()] * 16
    root0[0x0] = lm.child_slot(1)
    root0[0xA] = lm.leaf_slot(number("eight"))
    root0[0xB] = lm.child_slot(2)
    root0[0xC] = lm.leaf_slot(number("two"))
    words += lm.trie_row_words(0, 0, root0)
    region = [lm.empty_slot()] * 16
    for index, name in enumerate(["one", "drop", "negative", "reserved", "invalid"]):
        region[index] = lm.leaf_slot(number(name))
    region[5] = lm.slot(lm.SLOT_RESERVED, 4)
    region[7] = lm.leaf_slot(number("weighted"))
    region[8] = lm.leaf_slot(number("wrap"))
    region[9] = lm.leaf_slot(number("short"))
    words += lm.trie_row_words(1, 2, region)

    # deep path 0x0111111x, with a leaf, an empty and a reserved slot at every level
    for level in range(1, 7):
        row = [lm.empty_slot()] * 16
        row[1] = lm.child_slot(1)
        row[2] = lm.leaf_slot(number("stair%d" % level))
        row[4] = lm.slot(lm.SLOT_RESERVED, 1)
        words += lm.trie_row_words(level, 1, row)
    last = [lm.empty_slot()] * 16
    last[2] = lm.leaf_slot(number("stair7"))
    last[4] = lm.slot(lm.SLOT_RESERVED, 1)
    last[5] = lm.leaf_slot(number("deep"))
    last[6] = lm.child_slot(3)
    words += lm.trie_row_words(7, 1, last)

    # nets 1, 2, 3 and 6
    root1 = [lm.empty_slot()] * 16
    root1[0x1] = lm.leaf_slot(number("net1"))
    root1[0x2] = lm.child_slot(3)
    words += lm.trie_row_words(0, 1, root1)
    words += lm.trie_row_words(1, 3, [lm.empty_slot()] * 16)
    root2 = [lm.empty_slot()] * 16
    root2[0xF] = lm.leaf_slot(number("drop2"))
    words += lm.trie_row_words(0, 2, root2)
    root3 = [lm.empty_slot()] * 16
    root3[0x0] = lm.leaf_slot(number("net3"))
    words += lm.trie_row_words(0, 3, root3)
    root6 = [lm.empty_slot()] * 16
    root6[0xD] = lm.leaf_slot(number("weighted"))
    words += lm.trie_row_words(0, 6, root6)

    # map-cache, locator sets, rlocs
    for row in sorted({values[0] >> 1 for values in ENTRIES.values()}):
        words.append(map_row_word(row, ENTRIES))
    for name in LOCSETS:
        words.append(locator_word(name))
    rows = set()
    for _, _, last_index, base in LOCSETS.values():
        for index in range(last_index + 1):
            rows.add((base + index) & 0xFF)
    for row in sorted(rows):
        words.append(lm.update_rloc(row, rloc_value(row)))
    return words


def mid_list():
    """Words sent in mid-traffic. Each changes a record that some template
    shows, and two are dropped and counted."""
    entries = dict(ENTRIES)
    words = []
    one = number("one")
    entries["one"] = (one, 1, lm.MAP_DROP, "one", 0x01)
    words.append(map_row_word(one >> 1, entries))
    words.append(lm.update_rloc(LOCSETS["one"][3], rloc_value(LOCSETS["one"][3], 1)))
    words.append(locator_word("two", [15, 63]))
    new_row = [lm.leaf_slot(number("net1"))] * 8 + [lm.leaf_slot(number("one"))] * 8
    words += lm.trie_row_words(1, 3, new_row)
    words.append(lm.update_instance(5, IID_D, 3, valid=False))
    words.append(lm.update_instance(12, IID_NEW, 3))
    entries["one"] = ENTRIES["one"]
    words.append(map_row_word(one >> 1, entries))
    words.append(lm.update_word(5, 0x12, 0xDEAD))
    words.append(lm.update_trie(2, 9, 1, [lm.leaf_slot(2)] * 8))
    words.append(lm.update_rloc(SWEEP_BASE, rloc_value(SWEEP_BASE, 2)))
    net3 = number("net3")
    entries["net3"] = (net3, 1, lm.MAP_NEGATIVE, "two", 0x44)
    words.append(map_row_word(net3 >> 1, entries))
    return words


def staged_words():
    """Trie half 0 sent before a core reset, an RLOC word that rewrites the
    same value (held through the reset), and the half 1 sent after it."""
    empty = [lm.empty_slot()] * 8
    return [lm.update_trie(1, 2, 0, empty), lm.update_rloc(SWEEP_BASE, rloc_value(SWEEP_BASE)),
            lm.update_trie(1, 2, 1, empty)]


class Templates:
    def __init__(self, rng):
        self.rng = rng
        self.descs = []
        self.pools = {}

    def make(self, iid, dip, hash_low=None, length=None):
        """A descriptor of iid and dip, with hash bits 5:0 equal to hash_low
        when given."""
        while True:
            desc = lm.descriptor(iid, self.rng.getrandbits(32), dip, self.rng.getrandbits(16),
                                 self.rng.choice([53, 80, 443, 4789, self.rng.getrandbits(16)]),
                                 self.rng.choice([6, 17, 1]),
                                 length if length is not None else self.rng.randrange(40, 1500), 0)
            if hash_low is None or lm.flow_hash(desc) & 0x3F == hash_low:
                return desc

    def add(self, pools, desc, weight=1):
        index = len(self.descs)
        self.descs.append(desc)
        for pool in pools:
            self.pools.setdefault(pool, []).extend([index] * weight)
        return index


def build_templates(rng):
    t = Templates(rng)
    mix = [POOL_MIX]

    # encapsulations
    for _ in range(16):
        t.add(mix + [POOL_ENCAP], t.make(IID_A, 0xA0000000 | rng.getrandbits(28)), 3)
    for low in [0, 7, 8, 31, 32, 63, 15, 16]:
        t.add(mix + [POOL_ORDER, POOL_ENCAP], t.make(IID_A, 0xC0000000 | rng.getrandbits(28), low), 2)
    for _ in range(4):
        t.add(mix + [POOL_STAGED, POOL_ORDER], t.make(IID_A, 0xB0000000 | rng.getrandbits(24)), 2)
    for low in [0, 9, 10, 40, 41, 63, 20, 50]:
        t.add(mix + [POOL_STAGED], t.make(IID_A, 0xB7000000 | rng.getrandbits(24), low), 2)
    for low in [0, 15, 16, 31, 32, 47, 48, 63]:
        t.add(mix + [POOL_STAGED], t.make(IID_A, 0xB8000000 | rng.getrandbits(24), low), 2)
    for low in [0, 10, 11, 20, 21, 30, 31, 63]:
        t.add(mix + [POOL_STAGED], t.make(IID_A, 0xB9000000 | rng.getrandbits(24), low), 2)
    for _ in range(4):
        t.add(mix + [POOL_ORDER, POOL_ENCAP], t.make(IID_A, 0x01111115), 2)
    for low in [0, 7, 8, 63]:
        t.add(mix + [POOL_ORDER], t.make(IID_B, 0x10000000 | rng.getrandbits(28), low), 2)
    for _ in range(2):
        t.add(mix + [POOL_ORDER], t.make(IID_D, 0x00000000 | rng.getrandbits(28)), 2)

    # a leaf, an empty and a reserved slot at every level of the deep path
    for level in range(1, 8):
        for nibble, weight in [(2, 2), (3, 1), (4, 1)]:
            nibbles = [0] + [1] * (level - 1) + [nibble]
            dip = 0
            for value in nibbles:
                dip = dip << 4 | value
            bits_left = 32 - 4 * len(nibbles)
            dip = dip << bits_left | rng.getrandbits(bits_left) if bits_left else dip
            pools = mix + [POOL_ENCAP] if nibble == 2 else mix
            t.add(pools, t.make(IID_A, dip), weight)

    # instance rows 13 to 15
    for low in [3, 60]:
        t.add(mix + [POOL_ENCAP], t.make(IID_E, 0x10000000 | rng.getrandbits(28), low), 2)
        t.add(mix + [POOL_ENCAP], t.make(IID_F, 0xD0000000 | rng.getrandbits(28), low), 2)

    # drops, negative entries and misses
    for _ in range(2):
        t.add(mix + [POOL_STAGED], t.make(IID_A, 0xB1000000 | rng.getrandbits(24)))
        t.add(mix, t.make(IID_C, 0xF0000000 | rng.getrandbits(28)))
    t.add(mix + [POOL_STAGED], t.make(IID_A, 0xB2000000 | rng.getrandbits(24)))
    t.add(mix + [POOL_STAGED], t.make(IID_A, 0xB3000000 | rng.getrandbits(24)))
    t.add(mix + [POOL_STAGED], t.make(IID_A, 0xB4000000 | rng.getrandbits(24)))
    t.add(mix + [POOL_STAGED], t.make(IID_A, 0xB5000000 | rng.getrandbits(24)))
    t.add(mix + [POOL_STAGED], t.make(IID_A, 0xB6000000 | rng.getrandbits(24)))
    t.add(mix, t.make(IID_A, 0x01111116))
    t.add(mix, t.make(IID_A, 0x30000000 | rng.getrandbits(28)))
    t.add(mix, t.make(IID_OFF, rng.getrandbits(32)))
    t.add(mix, t.make(IID_NONE, rng.getrandbits(32)))

    # templates whose record the mid-traffic list changes
    for low in [0, 5, 8, 40]:
        t.add([POOL_ORDER], t.make(IID_B, 0x20000000 | rng.getrandbits(28), low))
        t.add([POOL_ORDER], t.make(IID_B, 0x28000000 | rng.getrandbits(27), low))
    for low in [1, 6, 33]:
        t.add([POOL_ORDER], t.make(IID_A, 0xA0000000 | rng.getrandbits(28), low))
    for _ in range(2):
        t.add([POOL_ORDER], t.make(IID_NEW, rng.getrandbits(28)))

    # misses with distinct destinations
    for index in range(128):
        t.add([POOL_MISS], t.make(IID_A, 0x40000000 | index << 16 | rng.getrandbits(16)))

    # locator sweep over the eight equal locators
    for low in range(64):
        t.add([POOL_SWEEP], t.make(IID_A, 0xA0000000 | rng.getrandbits(28), low))
    return t


def variants(descs, load, mid):
    """Per template, [(first prefix, header, punt)] over prefixes 0 to len(mid)."""
    pipe = lm.Pipe(0)
    for word in load:
        pipe.update(word)
    states = [pipe.copy()]
    drops_before = pipe.update_drops
    for word in mid:
        pipe.update(word)
        states.append(pipe.copy())
    mid_drops = pipe.update_drops - drops_before

    table = []
    for desc in descs:
        rows = []
        for prefix, state in enumerate(states):
            result = state.resolve(desc, nonce=0)
            punt = result.punt if result.punt is not None else 0
            if not rows or rows[-1][1] != result.header or rows[-1][2] != punt:
                rows.append((prefix, result.header, punt))
        table.append(rows)
    return table, mid_drops


def punt_plan():
    """Per-pipe policer cases of the punt run, two passes of eight pipes:
    (preload, interval, burst, count, spacing). Each pipe's misses are sent
    alone, so the FIFO never fills. A preloaded bucket runs at interval 1
    until it is full, then takes its interval; the others are set and left
    long enough to fill. In the second pass every pipe refills."""
    return [
        (0, 0, 3, 24, 4),
        (1, 0xFFFF, 5, 12, 4),
        (0, 0xFFFF, 4, 12, 4),
        (0, 16, 1, 48, 2),
        (0, 32, 4, 48, 2),
        (0, 1, 1, 24, 2),
        (0, 2, 1, 24, 1),
        (0, 0, 0, 24, 4),
        (0, 21, 3, 60, 2),
        (0, 13, 2, 60, 2),
        (0, 37, 4, 60, 2),
        (0, 10, 1, 60, 2),
        (0, 42, 5, 60, 2),
        (0, 6, 3, 60, 2),
        (0, 27, 2, 60, 2),
        (0, 18, 4, 60, 2),
    ]


# Cycles from the image capture that turns a bucket on to the first record
# at it, beyond the testbench's wait. A copy of the punt run that watches the
# buckets saw 68 to 72 for the policers and 69 for the shaper. The capture
# moves with the phase of apb_clk, so the bounds add about one apb_clk period
# on each side, and two for the shaper, whose start also waits for the ENABLE
# write.
POLICER_LEAD = (56, 84)
SHAPER_LEAD = (50, 90)


def started_plan():
    """Per-pipe policers turned on from zero, one pipe at a time:
    (interval, burst, count, spacing, wait). The testbench writes interval 0,
    then the setting, waits wait cycles after the write completes and sends
    count misses. The bucket saves one token a refill, below a burst that the
    wait never reaches, so the records passed count the refills."""
    return [
        (40, 24, 32, 1, 400),
        (48, 17, 32, 1, 480),
        (36, 30, 32, 1, 360),
        (44, 26, 32, 1, 440),
        (52, 20, 32, 1, 520),
        (40, 15, 32, 1, 440),
        (56, 22, 32, 1, 560),
        (46, 28, 32, 1, 460),
    ]


def started_expectation(interval, burst, count, spacing, wait):
    arrivals = [spacing * index for index in range(count)]
    leads = range(wait + POLICER_LEAD[0], wait + POLICER_LEAD[1] + 1)
    return tm.started_policed_range(interval, burst, arrivals, leads)


def policed_expectation(preload, interval, burst, count, spacing):
    arrivals = [spacing * index for index in range(count)]
    if interval == 0:
        return count, count
    if interval == 0xFFFF:
        # the count started at the write a few hundred cycles earlier, far
        # from a refill
        tokens = burst if preload else 0
        return tm.policed_count(interval, burst, arrivals, tokens, 0), \
            tm.policed_count(interval, burst, arrivals, tokens, 2000)
    return tm.policed_range(interval, burst, arrivals, [burst])


def shaper_plan():
    """Global shaper cases: (interval, burst, records, window, wait). The
    records wait in the FIFOs while the punt enable is off, the shaper is
    set and left for wait cycles, then the enable is set."""
    return [(12, 1, 48, 240, 100), (100, 4, 48, 60, 600), (40, 30, 48, 16, 360)]


def shaper_expectation(index, interval, burst, records, window, wait):
    if index < 2:
        return tm.shaped_window_range(interval, burst, records, window, [burst])
    leads = range(wait + SHAPER_LEAD[0], wait + SHAPER_LEAD[1] + 1)
    return tm.started_window_range(interval, burst, records, window, leads)


def hexline(value, width):
    return "%0*x" % ((width + 3) // 4, value)


def write(name, values, width):
    with open(os.path.join(OUT, name), "w") as handle:
        handle.write("// generated by model/gen_engine_cases.py\n")
        for value in values:
            handle.write(hexline(value, width) + "\n")


def main():
    rng = random.Random(20240613)
    os.makedirs(OUT, exist_ok=True)

    load = base_load()
    mid = mid_list()
    staged = staged_words()
    templates = build_templates(rng)
    table, mid_drops = variants(templates.descs, load, mid)

    index_rows = []
    variant_rows = []
    for rows in table:
        index_rows.append(len(variant_rows) << 8 | len(rows))
        for prefix, header, punt in rows:
            variant_rows.append(prefix << 384 | punt << 320 | header)

    pool_entries = []
    pool_index = []
    for pool in range(max(templates.pools) + 1):
        members = templates.pools.get(pool, [])
        pool_index.append(len(pool_entries) << 16 | len(members))
        pool_entries.extend(members)

    plan_rows = []
    for preload, interval, burst, count, spacing in punt_plan():
        low, high = policed_expectation(preload, interval, burst, count, spacing)
        plan_rows.append(preload << 112 | interval << 96 | burst << 80 | count << 64
                         | spacing << 48 | low << 32 | high << 16)
    for interval, burst, count, spacing, wait in started_plan():
        low, high = started_expectation(interval, burst, count, spacing, wait)
        assert high < burst, "the wait fills the bucket"
        plan_rows.append(interval << 96 | burst << 80 | count << 64 | spacing << 48
                         | low << 32 | high << 16 | wait)

    shaper_rows = []
    for index, (interval, burst, records, window, wait) in enumerate(shaper_plan()):
        low, high = shaper_expectation(index, interval, burst, records, window, wait)
        shaper_rows.append(interval << 112 | burst << 96 | records << 80 | window << 64
                           | wait << 48 | low << 32 | high << 16)

    register_rows = []
    for register in tm.registers():
        register_rows.append(register.access << 76 | register.address << 64
                             | register.reset << 32 | register.mask)

    sizes = [len(load), len(templates.descs), len(variant_rows), len(mid), mid_drops,
             len(pool_entries), len(pool_index), len(register_rows), SWEEP_BASE]

    write("sizes.hex", sizes, 32)
    write("load.hex", load, 160)
    write("mid.hex", mid, 160)
    write("staged.hex", staged, 160)
    write("templates.hex", templates.descs, 160)
    write("template_index.hex", index_rows, 24)
    write("variants.hex", variant_rows, 392)
    write("pools.hex", pool_entries, 16)
    write("pool_index.hex", pool_index, 32)
    write("punt_plan.hex", plan_rows, 128)
    assert len(plan_rows) == 24
    write("shaper_plan.hex", shaper_rows, 128)
    write("registers.hex", register_rows, 80)


if __name__ == "__main__":
    main()
