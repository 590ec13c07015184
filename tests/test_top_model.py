import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import gen_engine_cases as gen  # noqa: E402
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


def test_started_bucket_saves_one_token_a_refill():
    bucket = tm.started_bucket(10, 8, 35)
    assert (bucket.tokens, bucket.count) == (3, 5)
    assert tm.started_bucket(10, 2, 200).tokens == 2
    assert tm.started_bucket(0, 4, 50).tokens == 0


def test_started_policer_passes_saved_tokens_first():
    arrivals = list(range(12))
    # three saved tokens, then a refill in the fifth cycle of the arrivals
    assert tm.started_policed_range(10, 8, arrivals, [35]) == (4, 4)
    assert tm.started_policed_range(10, 8, arrivals, range(30, 41)) == (4, 5)


def test_started_shaper_window():
    assert tm.started_window_range(40, 30, 48, 16, [400]) == (10, 10)
    assert tm.started_window_range(40, 30, 48, 16, range(410, 451)) == (10, 11)


class OddRefillBucket(tm.TokenBucket):
    """A faulty bucket whose refill adds two tokens to an odd count."""

    def step(self, request):
        odd = self.tokens % 2 == 1
        refill = self.interval != 0 and self.count >= self.interval - 1
        passed = super().step(request)
        if refill and odd and not passed and self.tokens < self.burst:
            self.tokens += 1
        return passed


def test_started_plan_rejects_a_faulty_bucket():
    for interval, burst, count, spacing, wait in gen.started_plan():
        arrivals = [spacing * index for index in range(count)]
        low, high = gen.started_expectation(interval, burst, count, spacing, wait)
        for lead in range(wait + gen.POLICER_LEAD[0], wait + gen.POLICER_LEAD[1] + 1):
            bucket = OddRefillBucket(interval, burst)
            for _ in range(lead):
                bucket.step(False)
            assert tm.admitted(bucket, arrivals) > high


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
