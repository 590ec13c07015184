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
POOL_NEGATIVE = 6

IID_A = 0x000100
IID_B = 0x000200
IID_C = 0x000300
IID_OFF = 0x000400
IID_D = 0x000500
IID_NEW = 0x000600
IID_NONE = 0x999999


def rloc_dst(row):
    return 0xC6120000 | row


def rloc_src(row):
    return 0x0A2A0000 | (row << 8) | 0x01


def rloc_value(row, generation=0):
    return lm.rloc_row(rloc_dst(row) ^ (generation << 12), rloc_src(row) ^ (generation << 20))


# locator sets
LOCSETS = {
    1: lm.locator_set(lm.equal_bounds(8), 7, 16),
    2: lm.locator_set([31, 63], 1, 32),
    3: lm.locator_set([63], 0, 40),
    4: lm.locator_set([9, 40, 63], 2, 48),
    5: lm.locator_set(lm.equal_bounds(4), 3, 254),
    6: lm.locator_set([10, 20, 30], 2, 56),
}

# map-cache entries: number -> (valid, action, locator set, status bits)
ENTRIES = {
    2: (1, lm.MAP_ENCAP, 1, 0x81),
    3: (1, lm.MAP_ENCAP, 2, 0x03),
    4: (1, lm.MAP_ENCAP, 3, 0x01),
    5: (1, lm.MAP_DROP, 0, 0x00),
    6: (1, lm.MAP_NEGATIVE, 0, 0x00),
    7: (1, lm.MAP_RESERVED, 0, 0x00),
    8: (0, lm.MAP_ENCAP, 3, 0x22),
    9: (1, lm.MAP_ENCAP, 4, 0x07),
    10: (1, lm.MAP_ENCAP, 5, 0x0F),
    11: (1, lm.MAP_ENCAP, 3, 0xAA),
    12: (1, lm.MAP_ENCAP, 1, 0x55),
    13: (1, lm.MAP_DROP, 0, 0x00),
    14: (1, lm.MAP_ENCAP, 2, 0x44),
    15: (1, lm.MAP_ENCAP, 6, 0x99),
}


def entry_value(number, entries):
    if number not in entries:
        return 0
    valid, action, locset, lsb = entries[number]
    return lm.map_entry(valid, action, locset, lsb)


def map_row_word(row, entries):
    return lm.update_map(row, entry_value(2 * row, entries), entry_value(2 * row + 1, entries))


def base_load():
    words = []

    # instance table
    words.append(lm.update_instance(0, IID_A, 0))
    words.append(lm.update_instance(1, IID_B, 1))
    words.append(lm.update_instance(2, IID_C, 2))
    words.append(lm.update_instance(3, IID_A, 5))
    words.append(lm.update_instance(4, IID_OFF, 4, valid=False))
    words.append(lm.update_instance(5, IID_D, 3))
    for row in range(6, 16):
        words.append(lm.update_instance(row, 0, 0, valid=False))

    # trie, net 0
    root0 = [lm.empty_slot()] * 16
    root0[0x0] = lm.child_slot(1)
    root0[0xA] = lm.leaf_slot(2)
    root0[0xB] = lm.child_slot(2)
    root0[0xC] = lm.leaf_slot(3)
    words += lm.trie_row_words(0, 0, root0)
    region = [lm.empty_slot()] * 16
    for index, entry in enumerate([4, 5, 6, 7, 8]):
        region[index] = lm.leaf_slot(entry)
    region[5] = lm.slot(lm.SLOT_RESERVED, 4)
    region[6] = lm.empty_slot()
    region[7] = lm.leaf_slot(9)
    region[8] = lm.leaf_slot(10)
    region[9] = lm.leaf_slot(15)
    words += lm.trie_row_words(1, 2, region)

    # deep path 0x0111111x down to level 7
    for level in range(1, 7):
        row = [lm.empty_slot()] * 16
        row[1] = lm.child_slot(1)
        words += lm.trie_row_words(level, 1, row)
    last = [lm.empty_slot()] * 16
    last[5] = lm.leaf_slot(11)
    last[6] = lm.child_slot(3)
    words += lm.trie_row_words(7, 1, last)

    # net 1, net 2, net 3
    root1 = [lm.empty_slot()] * 16
    root1[0x1] = lm.leaf_slot(12)
    root1[0x2] = lm.child_slot(3)
    words += lm.trie_row_words(0, 1, root1)
    words += lm.trie_row_words(1, 3, [lm.empty_slot()] * 16)
    root2 = [lm.empty_slot()] * 16
    root2[0xF] = lm.leaf_slot(13)
    words += lm.trie_row_words(0, 2, root2)
    root3 = [lm.empty_slot()] * 16
    root3[0x0] = lm.leaf_slot(14)
    words += lm.trie_row_words(0, 3, root3)

    # map-cache, locator sets, rlocs
    for row in range(1, 8):
        words.append(map_row_word(row, ENTRIES))
    for row, value in LOCSETS.items():
        words.append(lm.update_locator_set(row, value))
    rows = set()
    for value in LOCSETS.values():
        last_index = lm.bits(value, 50, 48)
        base = lm.bits(value, 58, 51)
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
    entries[4] = (1, lm.MAP_DROP, 3, 0x01)
    words.append(map_row_word(2, entries))
    words.append(lm.update_rloc(40, rloc_value(40, 1)))
    words.append(lm.update_locator_set(2, lm.locator_set([15, 63], 1, 32)))
    new_row = [lm.leaf_slot(12)] * 8 + [lm.leaf_slot(4)] * 8
    words += lm.trie_row_words(1, 3, new_row)
    words.append(lm.update_instance(5, IID_D, 3, valid=False))
    words.append(lm.update_instance(6, IID_NEW, 3))
    entries[4] = ENTRIES[4]
    words.append(map_row_word(2, entries))
    words.append(lm.update_word(5, 0x12, 0xDEAD))
    words.append(lm.update_trie(2, 9, 1, [lm.leaf_slot(2)] * 8))
    words.append(lm.update_rloc(16, rloc_value(16, 2)))
    entries[14] = (1, lm.MAP_NEGATIVE, 2, 0x44)
    words.append(map_row_word(7, entries))
    return words


def staged_words():
    """Trie half 0 sent before a core reset, an RLOC word that rewrites the
    same value (held through the reset), and the half 1 sent after it."""
    empty = [lm.empty_slot()] * 8
    return [lm.update_trie(1, 2, 0, empty), lm.update_rloc(16, rloc_value(16)),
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

    # drops, negative entries and misses
    for _ in range(2):
        t.add(mix + [POOL_STAGED], t.make(IID_A, 0xB1000000 | rng.getrandbits(24)))
        t.add(mix, t.make(IID_C, 0xF0000000 | rng.getrandbits(28)))
    t.add(mix + [POOL_STAGED, POOL_NEGATIVE], t.make(IID_A, 0xB2000000 | rng.getrandbits(24)))
    t.add(mix + [POOL_STAGED, POOL_NEGATIVE], t.make(IID_A, 0xB3000000 | rng.getrandbits(24)))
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
    """Per-pipe policer cases of the punt run: (preload, interval, burst,
    count, spacing). Each pipe's misses are sent alone, so the FIFO never
    fills. A preloaded bucket runs at interval 1 until it is full, then takes
    its interval; the others are set from zero and left long enough to fill."""
    return [
        (0, 0, 3, 24, 4),
        (1, 0xFFFF, 5, 12, 4),
        (0, 0xFFFF, 4, 12, 4),
        (0, 16, 1, 48, 2),
        (0, 32, 4, 48, 2),
        (0, 1, 1, 24, 2),
        (0, 2, 1, 24, 1),
        (0, 0, 0, 24, 4),
    ]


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
    return [(12, 1, 48, 240, 100), (100, 4, 48, 60, 600)]


def hexline(value, width):
    return "%0*x" % ((width + 3) // 4, value)


def write(name, values, width):
    with open(os.path.join(OUT, name), "w") as handle:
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

    shaper_rows = []
    for interval, burst, records, window, wait in shaper_plan():
        low, high = tm.shaped_window_range(interval, burst, records, window, [burst])
        shaper_rows.append(interval << 112 | burst << 96 | records << 80 | window << 64
                           | wait << 48 | low << 32 | high << 16)

    register_rows = []
    for register in tm.registers():
        register_rows.append(register.access << 76 | register.address << 64
                             | register.reset << 32 | register.mask)

    sizes = [len(load), len(templates.descs), len(variant_rows), len(mid), mid_drops,
             len(pool_entries), len(pool_index), len(register_rows)]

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
    write("shaper_plan.hex", shaper_rows, 128)
    write("registers.hex", register_rows, 80)


if __name__ == "__main__":
    main()
