import random
import sys
import zlib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import lisp_model as lm


def reflect(value, width):
    result = 0
    for _ in range(width):
        result = result << 1 | (value & 1)
        value >>= 1
    return result


# flow hash

def test_crc32_mpeg2_check_value():
    # check value from the catalogue of parametrised CRC algorithms
    assert lm.crc32_mpeg2(b"123456789") == 0x0376E6E7


def test_crc32_mpeg2_against_zlib():
    # CRC-32/ISO-HDLC is the same polynomial with reflected bits and a final
    # inversion, so zlib gives an independent reference
    generator = random.Random(7)
    for length in (1, 5, 13, 40):
        data = bytes(generator.randrange(256) for _ in range(length))
        reversed_data = bytes(reflect(byte, 8) for byte in data)
        assert reflect(lm.crc32_mpeg2(reversed_data), 32) ^ 0xFFFFFFFF == zlib.crc32(data)


def test_flow_hash_byte_order():
    desc = lm.descriptor(0xABCDEF, 0x31323334, 0x35363738, 0x3941, 0x4243, 0x44, 100, 9)
    assert lm.flow_hash(desc) == lm.crc32_mpeg2(b"123456789ABCD")


# ipv4 checksum

def test_checksum_rfc1071_example():
    # RFC 1071, section 3: bytes 00 01 f2 03 f4 f5 f6 f7 fold to ddf2
    assert lm.ipv4_checksum([0x0001, 0xF203, 0xF4F5, 0xF6F7]) == 0xDDF2 ^ 0xFFFF


def test_header_matches_textbook_ipv4_header():
    # the worked header of the Wikipedia article on IPv4 (section Header
    # checksum): 4500 0073 0000 4000 4011 b861 c0a8 0001 c0a8 00c7
    record = lm.header_record(lm.ACT_ENCAP, 0, length=0x73 - 36, src=0xC0A80001, dst=0xC0A800C7, ttl=64)
    expected = 0x45000073000040004011B861C0A80001C0A800C7
    assert lm.bits(record, 287, 128) == expected


# nonce generator

def test_nonce_seed_and_first_step():
    assert lm.nonce_seed(0) == 0x15A5A5
    assert lm.nonce_seed(5) == 0xB5A5A5
    # 0x15a5a5: bits 23, 22, 21 are 0 and bit 16 is 1
    assert lm.nonce_step(0x15A5A5) == 0x2B4B4B


def test_nonce_period_is_maximal():
    # taps 24, 23, 22, 17 are a maximal-length set, so the period is 2^24 - 1
    seed = lm.nonce_seed(3)
    state = lm.nonce_step(seed)
    steps = 1
    while state != seed:
        state = lm.nonce_step(state)
        steps += 1
    assert steps == (1 << 24) - 1


def test_nonce_steps_only_on_encapsulation():
    pipe = build_pipe()
    hit = lm.descriptor(100, 1, 0xA0000001, 2, 3, 6, 64, 1)
    miss = lm.descriptor(100, 1, 0xB0000001, 2, 3, 6, 64, 2)
    sequence = lm.nonce_sequence(pipe.pipe_id, 3)
    first = pipe.lookup(hit)
    pipe.lookup(miss)
    second = pipe.lookup(hit)
    assert lm.bits(first.header, 55, 32) == sequence[0]
    assert lm.bits(second.header, 55, 32) == sequence[1]
    pipe.reset()
    assert lm.bits(pipe.lookup(hit).header, 55, 32) == sequence[0]


# lookup

def build_pipe(pipe_id=2):
    pipe = lm.Pipe(pipe_id)
    pipe.update(lm.update_instance(3, 100, 4))
    pipe.update(lm.update_instance(5, 100, 9))
    root = [lm.empty_slot()] * 16
    root[0xA] = lm.child_slot(7)
    for word in lm.trie_row_words(0, 4, root):
        pipe.update(word)
    level1 = [lm.leaf_slot(0x11)] * 16
    for word in lm.trie_row_words(1, 7, level1):
        pipe.update(word)
    pipe.update(lm.update_map(8, 0, lm.map_entry(1, lm.MAP_ENCAP, 20, 0x5A)))
    pipe.update(lm.update_locator_set(20, lm.locator_set([63], 0, 250)))
    pipe.update(lm.update_rloc(250, lm.rloc_row(0xC6336401, 0x0A0A0A0A)))
    return pipe


def test_encapsulation_fields():
    pipe = build_pipe()
    desc = lm.descriptor(100, 0xC0000201, 0xA0010203, 1000, 80, 6, 1500, 0xBEEF)
    result = pipe.lookup(desc)
    header = result.header
    assert result.action == lm.ACT_ENCAP
    assert lm.bits(header, 319, 318) == 0
    assert lm.bits(header, 317, 302) == 0xBEEF
    assert lm.bits(header, 301, 288) == 0
    assert lm.bits(header, 271, 256) == 1536
    assert lm.bits(header, 223, 216) == 64
    assert lm.bits(header, 191, 160) == 0x0A0A0A0A
    assert lm.bits(header, 159, 128) == 0xC6336401
    hash_value = lm.flow_hash(desc)
    assert lm.bits(header, 127, 112) == 0xC000 + lm.bits(hash_value, 29, 16)
    assert lm.bits(header, 111, 96) == 4341
    assert lm.bits(header, 95, 80) == 1516
    assert lm.bits(header, 79, 64) == 0
    assert lm.bits(header, 63, 56) == 0xC8
    assert lm.bits(header, 31, 8) == 100
    assert lm.bits(header, 7, 0) == 0x5A
    words = [lm.bits(header, 287 - 16 * i, 272 - 16 * i) for i in range(10)]
    assert lm.ipv4_checksum(words) == 0


def test_lowest_instance_entry_wins():
    pipe = build_pipe()
    assert pipe.find_instance(100) == 4
    pipe.update(lm.update_instance(3, 100, 4, valid=False))
    assert pipe.find_instance(100) == 9
    assert pipe.find_instance(101) is None


def test_punt_reasons():
    pipe = build_pipe(pipe_id=6)
    unknown = pipe.resolve(lm.descriptor(77, 0, 0xA0000000, 0, 0, 0, 0, 5))
    assert unknown.action == lm.ACT_PUNT and unknown.reason == lm.PUNT_NO_IID
    assert unknown.punt == 3 << 62 | 6 << 59 | 77 << 32 | 0xA0000000
    assert unknown.header == 2 << 318 | 5 << 302 | 3 << 288

    miss = pipe.resolve(lm.descriptor(100, 0, 0xB0000000, 0, 0, 0, 0, 5))
    assert miss.reason == lm.PUNT_MISS

    pipe.update(lm.update_map(8, 0, lm.map_entry(1, lm.MAP_NEGATIVE, 20, 0)))
    negative = pipe.resolve(lm.descriptor(100, 0, 0xA0000000, 0, 0, 0, 0, 5))
    assert negative.reason == lm.PUNT_NEGATIVE
    pipe.update(lm.update_map(8, 0, lm.map_entry(1, lm.MAP_RESERVED, 20, 0)))
    assert pipe.resolve(lm.descriptor(100, 0, 0xA0000000, 0, 0, 0, 0, 5)).reason == lm.PUNT_NEGATIVE
    pipe.update(lm.update_map(8, 0, lm.map_entry(0, lm.MAP_ENCAP, 20, 0)))
    assert pipe.resolve(lm.descriptor(100, 0, 0xA0000000, 0, 0, 0, 0, 5)).reason == lm.PUNT_MISS
    pipe.update(lm.update_map(8, 0, lm.map_entry(1, lm.MAP_DROP, 20, 0)))
    drop = pipe.resolve(lm.descriptor(100, 0, 0xA0000000, 0, 0, 0, 0, 5))
    assert drop.action == lm.ACT_DROP and drop.punt is None
    assert drop.header == 1 << 318 | 5 << 302


def test_slot_kinds_and_level_seven():
    pipe = lm.Pipe()
    pipe.update(lm.update_instance(0, 1, 0))
    for level in range(8):
        slots = [lm.child_slot(level + 1)] * 16
        for word in lm.trie_row_words(level, level, slots):
            pipe.update(word)
    assert pipe.walk(0, 0x12345678) is None
    slots = [lm.slot(lm.SLOT_RESERVED, 5)] * 16
    for word in lm.trie_row_words(7, 7, slots):
        pipe.update(word)
    assert pipe.walk(0, 0) is None
    slots[0x8] = lm.leaf_slot(0x1FF)
    for word in lm.trie_row_words(7, 7, slots):
        pipe.update(word)
    assert pipe.walk(0, 0x00000008) == 0x1FF
    assert pipe.walk(0, 0x00000007) is None


def test_locator_choice():
    pipe = lm.Pipe()
    pipe.update(lm.update_locator_set(1, lm.locator_set(lm.equal_bounds(8), 7, 0)))
    assert lm.equal_bounds(8) == [7, 15, 23, 31, 39, 47, 55, 63]
    for hash_value, index in ((0, 0), (7, 0), (8, 1), (63, 7), (0x1234_5638, 7)):
        assert pipe.choose_locator(1, hash_value) == index
    pipe.update(lm.update_locator_set(2, lm.locator_set([63], 0, 0)))
    assert all(pipe.choose_locator(2, h) == 0 for h in range(64))
    pipe.update(lm.update_locator_set(3, lm.locator_set([9, 40, 50], 2, 0)))
    assert [pipe.choose_locator(3, h) for h in (9, 10, 40, 50, 51, 63)] == [0, 1, 1, 2, 2, 2]
    # bounds above last are ignored
    pipe.update(lm.update_locator_set(4, lm.locator_set([9, 40, 50, 63], 1, 0)))
    assert [pipe.choose_locator(4, h) for h in (9, 40, 41, 63)] == [0, 1, 1, 1]


def test_rloc_row_wraps():
    pipe = lm.Pipe()
    pipe.update(lm.update_instance(0, 1, 0))
    root = [lm.leaf_slot(0)] * 16
    for word in lm.trie_row_words(0, 0, root):
        pipe.update(word)
    pipe.update(lm.update_map(0, lm.map_entry(1, lm.MAP_ENCAP, 9, 0), 0))
    pipe.update(lm.update_locator_set(9, lm.locator_set(lm.equal_bounds(8), 7, 254)))
    pipe.update(lm.update_rloc(1, lm.rloc_row(0x01020304, 0x05060708)))
    for tag in range(200):
        desc = lm.descriptor(1, tag, 0, tag, 0, 17, 64, tag)
        if lm.flow_hash(desc) & 0x3F >= 24 and lm.flow_hash(desc) & 0x3F < 32:
            result = pipe.resolve(desc)
            assert result.locator == 3
            assert lm.bits(result.header, 159, 128) == 0x01020304
            return
    raise AssertionError("no hash in the fourth locator's range")


# update words

def test_trie_staging():
    pipe = lm.Pipe()
    first = lm.trie_row_words(2, 5, [lm.leaf_slot(1)] * 16)
    second = lm.trie_row_words(2, 6, [lm.leaf_slot(2)] * 16)
    assert pipe.update(first[0]) == lm.UPD_STAGE
    assert pipe.update(second[0]) == lm.UPD_STAGE
    assert pipe.update(first[1]) == lm.UPD_DROP
    assert pipe.trie[2][5] == [0] * 16
    assert pipe.update(second[1]) == lm.UPD_WRITE
    assert pipe.trie[2][6] == [lm.leaf_slot(2)] * 16
    assert pipe.update(second[1]) == lm.UPD_DROP

    assert pipe.update(first[0]) == lm.UPD_STAGE
    assert pipe.update(lm.trie_row_words(3, 5, [0] * 16)[1]) == lm.UPD_DROP
    assert pipe.update(first[1]) == lm.UPD_WRITE

    assert pipe.update(first[0]) == lm.UPD_STAGE
    pipe.reset()
    assert pipe.update(first[1]) == lm.UPD_DROP
    assert pipe.update_drops == 4


def test_reserved_table_codes_dropped():
    pipe = lm.Pipe()
    for table in range(4, 8):
        assert pipe.update(lm.update_word(table, 1, 0xFFFF)) == lm.UPD_DROP
    assert pipe.update_drops == 4
    assert pipe.update(lm.update_word(lm.TBL_RLOC, 1, 0xFFFF)) == lm.UPD_WRITE


def test_update_word_layout():
    word = lm.update_trie(3, 0x2A, 1, [0x1234] + [0] * 7)
    fields = lm.decode_update(word)
    assert fields == {"table": 11, "row": 0x2A, "half": 1, "reserved": 0, "data": 0x1234}
    assert word >> 156 == 11
