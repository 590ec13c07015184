import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import top_model as tm  # noqa: E402


def test_register_reset_values():
    rf = tm.RegisterFile()
    assert rf.read(0x000) == (0x4C495350, False)
    assert rf.read(0x004) == (0x1FF, False)
    assert rf.read(0x008) == (4341, False)
    assert rf.read(0x00C) == (64, False)
    assert rf.read(0x010) == (0, False)
    for pipe in range(8):
        assert rf.read(0x020 + 4 * pipe) == (0, False)
        for index in range(7):
            assert rf.read(0x100 + 0x20 * pipe + 4 * index) == (0, False)
    assert rf.read(0x200) == (0, False)
    assert len(tm.registers()) == 5 + 8 + 56 + 1


def test_unmapped_and_read_only():
    rf = tm.RegisterFile()
    for address in [0x014, 0x018, 0x01C, 0x040, 0x11C, 0x204, 0xFFC]:
        assert rf.read(address) == (0, True)
        assert rf.write(address, 0xFFFFFFFF)[1]
    for address in [0x000, 0x100, 0x118, 0x200]:
        assert rf.write(address, 1)[1]
    assert rf.read(0x000) == (0x4C495350, False)
    assert rf.read(0x00B) == (4341, False)


def test_write_masks_reserved_bits():
    rf = tm.RegisterFile()
    assert rf.write(0x004, 0xFFFFFFFF) == (0, False)
    assert rf.read(0x004) == (0x1FF, False)
    rf.write(0x00C, 0x1234)
    assert rf.read(0x00C) == (0x34, False)
    rf.reset()
    assert rf.read(0x00C) == (64, False)


def test_core_in_reset():
    rf = tm.RegisterFile()
    assert rf.write(0x00C, 0x33, core_in_reset=True) == (0, True)
    assert rf.read(0x00C, core_in_reset=True) == (64, False)
    assert rf.read(0x000, core_in_reset=True) == (0x4C495350, False)
    assert rf.read(0x100, core_in_reset=True)[1]


def test_bucket_off_never_limits():
    bucket = tm.TokenBucket(0, 3)
    assert all(bucket.step(True) for _ in range(100))
    assert bucket.tokens == 0 and bucket.count == 0


def test_bucket_rate_from_zero():
    bucket = tm.TokenBucket(10, 1)
    granted = [cycle for cycle in range(1000) if bucket.step(True)]
    assert len(granted) == 99
    assert all(b - a == 10 for a, b in zip(granted, granted[1:]))


def test_bucket_burst():
    bucket = tm.TokenBucket(20, 4)
    for _ in range(200):
        bucket.step(False)
    assert bucket.tokens == 4
    assert [bucket.step(True) for _ in range(5)] == [True, True, True, True, False]


def test_bucket_interval_one():
    bucket = tm.TokenBucket(1, 1)
    bucket.step(False)
    assert all(bucket.step(True) for _ in range(50))


def test_policed_range_contains_every_phase():
    arrivals = [2 * i for i in range(48)]
    low, high = tm.policed_range(16, 1, arrivals, [1])
    assert (low, high) == (6, 7)
    assert tm.policed_range(1, 1, arrivals, [1]) == (48, 48)


def test_shaper_window():
    assert tm.shaped_window_range(12, 1, 48, 240, [1]) == (20, 21)
    low, high = tm.shaped_window_range(100, 4, 48, 60, [4])
    assert (low, high) == (4, 5)


def test_round_robin_order():
    assert tm.drain_order([2] * 8) == list(range(8)) * 2
    assert tm.drain_order([1, 0, 2, 0, 0, 0, 0, 1], pointer=3) == [7, 0, 2, 2]


def test_round_robin_skips_empty():
    arbiter = tm.RoundRobin()
    arbiter.pointer = 6
    assert arbiter.grant([True, False, False, False, False, False, False, False]) == 0
    assert arbiter.pointer == 1


def test_fifo_fill():
    assert tm.fifo_fill(12) == (8, 4)
    assert tm.fifo_fill(5) == (5, 0)


def test_update_window_isolated_words():
    edges = [100, 300]
    assert tm.update_deadlines(edges) == [164, 364]
    assert tm.visible_bounds(100, edges) == (0, 0)
    assert tm.visible_bounds(101, edges) == (0, 1)
    assert tm.visible_bounds(164, edges) == (1, 1)
    assert tm.visible_bounds(400, edges) == (2, 2)


def test_update_window_chained_words():
    edges = [100, 101, 102]
    assert tm.update_deadlines(edges) == [164, 228, 292]
    assert tm.visible_bounds(200, edges) == (1, 3)


def test_choose_prefix_is_monotone():
    seen = {0: False, 1: True, 2: True}
    assert tm.choose_prefix(lambda m: seen[m], 0, 2, 0) == 1
    assert tm.choose_prefix(lambda m: m == 0, 0, 2, 1) is None


def test_counters():
    counters = tm.count_records([0, 0, 1, 2, 2, 2], delivered=2)
    assert counters == tm.Counters(6, 2, 1, 3, 1)
