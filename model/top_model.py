"""Reference model of the rules of the top level lisp_engine, after the
interface specification (APB3 registers, Punt path, Update words and Reset
behaviour): the register map with its reset values, the token buckets, the
round-robin arbiter, the counters and the window in which a lookup may see a
table update. Lookups themselves are modelled by lisp_model.
"""

from collections import namedtuple

PIPES = 8
PUNT_FIFO_DEPTH = 8
UPDATE_WINDOW = 64

ACCESS_ID = 0
ACCESS_CONFIG = 1
ACCESS_STATUS = 2

Register = namedtuple("Register", "name address access reset mask")
Register.__doc__ = """One APB register.

access  ACCESS_ID (read-only constant), ACCESS_CONFIG (RW) or ACCESS_STATUS
        (read-only, fetched from the core domain)
reset   value after reset (a counter's is zero)
mask    bits that a read can return; for a configuration register also the
        bits that a write changes
"""

COUNTER_NAMES = ["LOOKUPS", "ENCAPS", "DROPS", "PUNTS", "PUNT_DROPS", "UPD_DROPS", "FIFO_LEVEL"]


def counter_address(pipe, index):
    """Address of per-pipe status register index (order of COUNTER_NAMES)."""
    return 0x100 + 0x20 * pipe + 4 * index


def registers():
    """Every mapped register, in address order."""
    table = [
        Register("ID", 0x000, ACCESS_ID, 0x4C495350, 0xFFFFFFFF),
        Register("ENABLE", 0x004, ACCESS_CONFIG, 0x1FF, 0x1FF),
        Register("UDP_DPORT", 0x008, ACCESS_CONFIG, 0x10F5, 0xFFFF),
        Register("OUTER_TTL", 0x00C, ACCESS_CONFIG, 0x40, 0xFF),
        Register("GLOBAL_BUCKET", 0x010, ACCESS_CONFIG, 0, 0xFFFFFFFF),
    ]
    for pipe in range(PIPES):
        table.append(Register("PIPE_BUCKET%d" % pipe, 0x020 + 4 * pipe, ACCESS_CONFIG, 0, 0xFFFFFFFF))
    for pipe in range(PIPES):
        for index, name in enumerate(COUNTER_NAMES):
            mask = 0xF if name == "FIFO_LEVEL" else 0xFFFFFFFF
            table.append(Register("%s%d" % (name, pipe), counter_address(pipe, index), ACCESS_STATUS, 0, mask))
    table.append(Register("PUNTS_SENT", 0x200, ACCESS_STATUS, 0, 0xFFFFFFFF))
    return table


REGISTER_MAP = {register.address: register for register in registers()}


def decode_address(address):
    """The register at a byte address (bits 1:0 ignored), or None."""
    return REGISTER_MAP.get(address & 0xFFC)


class RegisterFile:
    """APB view of the registers, with the core's status values supplied by
    the caller. Reads and writes return (rdata, slverr)."""

    def __init__(self):
        self.values = {}
        self.reset()

    def reset(self):
        """APB reset: every configuration register to its reset value."""
        self.values = {r.address: r.reset for r in registers() if r.access == ACCESS_CONFIG}

    def read(self, address, status=None, core_in_reset=False):
        register = decode_address(address)
        if register is None:
            return 0, True
        if register.access == ACCESS_ID:
            return register.reset, False
        if register.access == ACCESS_CONFIG:
            return self.values[register.address], False
        if core_in_reset:
            return None, True
        value = 0 if status is None else status.get(register.address, 0)
        return value & register.mask, False

    def write(self, address, data, core_in_reset=False):
        register = decode_address(address)
        if register is None or register.access != ACCESS_CONFIG or core_in_reset:
            return 0, True
        self.values[register.address] = data & register.mask
        return 0, False


# token buckets

class TokenBucket:
    """One token bucket. interval 0 turns it off: it never limits and holds
    tokens and count at zero."""

    def __init__(self, interval=0, burst=0, tokens=0, count=0):
        self.interval = interval
        self.burst = burst
        self.tokens = tokens
        self.count = count

    def configure(self, interval, burst):
        """A new image: tokens and count carry on."""
        self.interval = interval
        self.burst = burst

    def step(self, request):
        """One clk cycle. Returns True when a waiting record may pass."""
        if self.interval == 0:
            self.tokens = 0
            self.count = 0
            return bool(request)
        refill = 1 if self.count >= self.interval - 1 else 0
        self.count = 0 if refill else self.count + 1
        take = 1 if request and self.tokens >= 1 else 0
        self.tokens = min(self.tokens - take + refill, self.burst)
        return bool(take)


def started_bucket(interval, burst, lead):
    """A bucket turned on from zero (tokens and count at zero) lead cycles
    earlier and asked nothing since."""
    bucket = TokenBucket(interval, burst)
    for _ in range(lead):
        bucket.step(False)
    return bucket


def admitted(bucket, arrivals):
    """Records that a policer in the given state admits. arrivals lists the
    cycles (from 0) in which a record reaches it; a record without a token is
    dropped."""
    pending = set(arrivals)
    count = 0
    for cycle in range(max(arrivals) + 1 if arrivals else 0):
        if bucket.step(cycle in pending):
            count += 1
    return count


def policed_count(interval, burst, arrivals, tokens, count):
    """Records admitted by a policer from a known token count and cycle count."""
    return admitted(TokenBucket(interval, burst, tokens, count), arrivals)


def policed_range(interval, burst, arrivals, tokens_options):
    """Least and most records admitted over every phase of the cycle count
    and every starting token count in tokens_options, because the phase at
    which punt records reach the policer is not visible at the ports."""
    counts = []
    for tokens in tokens_options:
        for count in range(max(interval, 1)):
            counts.append(policed_count(interval, burst, arrivals, tokens, count))
    return min(counts), max(counts)


def granted(bucket, records, horizon):
    """Grant cycles of the global shaper for records waiting from cycle 0 on,
    one grant a cycle at most. The shaper delays and never drops."""
    times = []
    for cycle in range(horizon):
        if len(times) >= records:
            break
        if bucket.step(True):
            times.append(cycle)
    return times


def shaped_times(interval, burst, records, tokens, count, horizon):
    """Grant cycles from a known token count and cycle count."""
    return granted(TokenBucket(interval, burst, tokens, count), records, horizon)


def window_grants(times, window):
    """Grants in the window cycles that start with the first grant."""
    return sum(1 for t in times if t < times[0] + window) if times else 0


def shaped_window_range(interval, burst, records, window, tokens_options):
    """Least and most grants in the window cycles that start with the first
    grant, over every count phase and starting token count."""
    counts = []
    horizon = window + interval * (burst + 2) + 2
    for tokens in tokens_options:
        for count in range(max(interval, 1)):
            times = shaped_times(interval, burst, records, tokens, count, horizon * 4)
            if times:
                counts.append(window_grants(times, window))
    return min(counts), max(counts)


def started_policed_range(interval, burst, arrivals, leads):
    """Least and most records admitted by a policer that was turned on from
    zero lead cycles before the first arrival, over every lead in leads. The
    lead is known only to within the APB crossing."""
    counts = [admitted(started_bucket(interval, burst, lead), arrivals) for lead in leads]
    return min(counts), max(counts)


def started_window_range(interval, burst, records, window, leads):
    """Least and most grants in the window that starts with the first grant,
    for a shaper turned on from zero lead cycles before the records may go."""
    counts = []
    horizon = window + interval * (burst + 2) + 2
    for lead in leads:
        times = granted(started_bucket(interval, burst, lead), records, horizon)
        counts.append(window_grants(times, window))
    return min(counts), max(counts)


# arbiter

class RoundRobin:
    """Round-robin arbiter over the pipes' punt FIFOs. The pointer is zero
    after a core reset; a grant moves it past the FIFO served."""

    def __init__(self, pipes=PIPES):
        self.pipes = pipes
        self.pointer = 0

    def grant(self, occupied):
        """Pipe served among those whose FIFO is not empty, or None."""
        for offset in range(self.pipes):
            pipe = (self.pointer + offset) % self.pipes
            if occupied[pipe]:
                self.pointer = (pipe + 1) % self.pipes
                return pipe
        return None


def drain_order(levels, pointer=0):
    """Pipe order in which FIFOs holding levels[k] records empty when no
    record arrives meanwhile."""
    arbiter = RoundRobin(len(levels))
    arbiter.pointer = pointer
    remaining = list(levels)
    order = []
    while any(remaining):
        pipe = arbiter.grant([n > 0 for n in remaining])
        remaining[pipe] -= 1
        order.append(pipe)
    return order


def fifo_fill(arrivals, depth=PUNT_FIFO_DEPTH):
    """Records kept and dropped by a FIFO that is not read."""
    kept = min(arrivals, depth)
    return kept, arrivals - kept


# update ordering

def update_deadlines(edges, window=UPDATE_WINDOW):
    """Edge from which lookups must see each update word. A word accepted
    while an earlier one may still be waiting starts its window when that
    earlier word's window ends."""
    deadlines = []
    previous = None
    for edge in edges:
        start = edge if previous is None else max(edge, previous)
        previous = start + window
        deadlines.append(previous)
    return deadlines


def visible_bounds(accept_edge, edges, window=UPDATE_WINDOW):
    """Least and most update words (a prefix of the sequence) that a lookup
    accepted at accept_edge may see."""
    low = sum(1 for d in update_deadlines(edges, window) if d <= accept_edge)
    high = sum(1 for e in edges if e < accept_edge)
    return low, high


def choose_prefix(candidates, low, high, previous):
    """Smallest prefix in [max(low, previous), high] for which candidates(m)
    holds, or None. Lookups of one pipe see a prefix that never shrinks, and
    the smallest choice leaves later lookups the most room."""
    for prefix in range(max(low, previous), high + 1):
        if candidates(prefix):
            return prefix
    return None


# counters

Counters = namedtuple("Counters", "lookups encaps drops punts punt_drops")


def count_records(actions, delivered):
    """Counters of one pipe from the actions of its header records and the
    number of its punt records delivered to the CPU port."""
    encaps = sum(1 for a in actions if a == 0)
    drops = sum(1 for a in actions if a == 1)
    punts = sum(1 for a in actions if a == 2)
    return Counters(len(actions), encaps, drops, punts, punts - delivered)
