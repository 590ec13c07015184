"""Reference model of one LISP encapsulation pipe, after the interface
specification (Descriptor, Header record, Punt record, Lookup, Table formats and
Update words). It is functional rather than cycle-accurate: lookups and update
words are applied in the order in which the pipe performs them, and records are
integers in the bit layout of the ports.
"""

from collections import namedtuple

MASK16 = 0xFFFF
MASK24 = 0xFFFFFF
MASK32 = 0xFFFFFFFF

TRIE_LEVELS = 8
TRIE_ROWS = 64
TRIE_SLOTS = 16
INSTANCE_ROWS = 16
TABLE_ROWS = 256

ACT_ENCAP = 0
ACT_DROP = 1
ACT_PUNT = 2

PUNT_MISS = 1
PUNT_NEGATIVE = 2
PUNT_NO_IID = 3

SLOT_EMPTY = 0
SLOT_CHILD = 1
SLOT_LEAF = 2
SLOT_RESERVED = 3

MAP_ENCAP = 0
MAP_DROP = 1
MAP_NEGATIVE = 2
MAP_RESERVED = 3

TBL_IID = 0
TBL_MAP = 1
TBL_LOCSET = 2
TBL_RLOC = 3
TBL_TRIE0 = 8

UPD_WRITE = "write"
UPD_STAGE = "stage"
UPD_DROP = "drop"

DEFAULT_UDP_DPORT = 4341
DEFAULT_TTL = 64

LISP_FLAGS = 0xC8
IPV4_VERSION_IHL = 0x4500
IPV4_FLAGS_FRAG = 0x4000
PROTO_UDP = 17
OUTER_OVERHEAD = 36
UDP_OVERHEAD = 16
UDP_SPORT_BASE = 0xC000
NONCE_SEED_LOW = 0x15A5A5


def bits(value, high, low):
    """Return bits high:low of value."""
    return (value >> low) & ((1 << (high - low + 1)) - 1)


# flow hash

def crc32_mpeg2(data):
    """CRC-32/MPEG-2 of a byte string: polynomial 0x04C11DB7, initial value
    0xFFFFFFFF, no reflection, no final inversion."""
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte << 24
        for _ in range(8):
            if crc & 0x80000000:
                crc = ((crc << 1) ^ 0x04C11DB7) & MASK32
            else:
                crc = (crc << 1) & MASK32
    return crc


def flow_hash(desc):
    """Flow hash of a 160-bit descriptor: the CRC-32/MPEG-2 of the five-tuple
    (descriptor bits 135:32) taken as 13 bytes, bits 135:128 first."""
    return crc32_mpeg2(bits(desc, 135, 32).to_bytes(13, "big"))


# ipv4 checksum

def ipv4_checksum(words):
    """Ones' complement of the ones' complement sum of 16-bit words. The
    checksum field itself must be passed as zero."""
    total = 0
    for word in words:
        total += word & MASK16
        total = (total & MASK16) + (total >> 16)
    return ~total & MASK16


# nonce generator

def nonce_seed(pipe_id):
    """Reset value of the nonce generator of pipe pipe_id: {pipe_id, 21'h15A5A5}."""
    return ((pipe_id & 7) << 21) | NONCE_SEED_LOW


def nonce_step(state):
    """One step of the 24-bit Fibonacci LFSR: s[23]^s[22]^s[21]^s[16] into bit 0."""
    feedback = ((state >> 23) ^ (state >> 22) ^ (state >> 21) ^ (state >> 16)) & 1
    return ((state << 1) & MASK24) | feedback


def nonce_sequence(pipe_id, count):
    """Nonces of the first count encapsulated records of a pipe after reset."""
    values = []
    state = nonce_seed(pipe_id)
    for _ in range(count):
        values.append(state)
        state = nonce_step(state)
    return values


# descriptor

def descriptor(iid, sip, dip, sport, dport, proto, length, tag):
    """Pack a 160-bit descriptor."""
    return ((iid & MASK24) << 136 | (sip & MASK32) << 104 | (dip & MASK32) << 72
            | (sport & MASK16) << 56 | (dport & MASK16) << 40 | (proto & 0xFF) << 32
            | (length & MASK16) << 16 | (tag & MASK16))


def decode_descriptor(desc):
    """Split a 160-bit descriptor into its fields (a dict)."""
    return {
        "iid": bits(desc, 159, 136),
        "sip": bits(desc, 135, 104),
        "dip": bits(desc, 103, 72),
        "sport": bits(desc, 71, 56),
        "dport": bits(desc, 55, 40),
        "proto": bits(desc, 39, 32),
        "length": bits(desc, 31, 16),
        "tag": bits(desc, 15, 0),
    }


# table entries

def slot(kind, value=0):
    """A 16-bit trie slot of any kind; value is the child row or the entry."""
    if kind == SLOT_CHILD:
        value &= 0x3F
    else:
        value &= 0x1FF
    return (kind & 3) << 14 | value


def empty_slot():
    """An empty trie slot."""
    return 0


def child_slot(row):
    """A trie slot pointing to row of the next level."""
    return slot(SLOT_CHILD, row)


def leaf_slot(entry):
    """A trie slot ending the walk at map-cache entry number entry (0 to 511)."""
    return slot(SLOT_LEAF, entry)


def map_entry(valid, action, locset, lsb):
    """A 64-bit map-cache entry."""
    return (int(bool(valid)) << 63 | (action & 3) << 61 | (locset & 0xFF) << 53
            | (lsb & 0xFF) << 45)


def locator_set(bounds, last, base):
    """A 64-bit locator-set row. bounds lists up to eight 6-bit bounds; the
    missing ones are written as zero."""
    row = 0
    for index, bound in enumerate(bounds):
        row |= (bound & 0x3F) << (6 * index)
    return row | (last & 7) << 48 | (base & 0xFF) << 51


def equal_bounds(count):
    """Cumulative bounds of count locators of equal weight (count a power of
    two up to 8), with last = count - 1."""
    step = 64 // count
    return [step * (index + 1) - 1 for index in range(count)]


def rloc_row(dst, src):
    """A 64-bit RLOC row."""
    return (dst & MASK32) << 32 | (src & MASK32)


# update words

def update_word(table, row, data, half=0):
    """A 160-bit update word with zero reserved bits."""
    return (table & 0xF) << 156 | (row & 0xFF) << 148 | (half & 1) << 147 | (data & ((1 << 128) - 1))


def update_instance(row, iid, net, valid=True):
    """Instance-table word for row 0 to 15."""
    return update_word(TBL_IID, row, int(bool(valid)) << 31 | (net & 0xF) << 24 | (iid & MASK24))


def update_map(row, entry0, entry1):
    """Map-cache word writing both entries of row (half 0 is entry0)."""
    return update_word(TBL_MAP, row, entry1 << 64 | entry0)


def update_locator_set(row, value):
    """Locator-set word."""
    return update_word(TBL_LOCSET, row, value)


def update_rloc(row, value):
    """RLOC word."""
    return update_word(TBL_RLOC, row, value)


def update_trie(level, row, half, slots):
    """One half of a trie row: eight 16-bit slots (slots 0 to 7 for half 0,
    8 to 15 for half 1), slot i of the half at data bits 16i+15:16i."""
    data = 0
    for index, value in enumerate(slots):
        data |= (value & MASK16) << (16 * index)
    return update_word(TBL_TRIE0 + level, row, data, half)


def trie_row_words(level, row, slots):
    """The two words that write a whole 16-slot trie row, half 0 first."""
    return [update_trie(level, row, 0, slots[:8]), update_trie(level, row, 1, slots[8:])]


def decode_update(word):
    """Split a 160-bit update word into table, row, half and data (a dict)."""
    return {
        "table": bits(word, 159, 156),
        "row": bits(word, 155, 148),
        "half": bits(word, 147, 147),
        "reserved": bits(word, 146, 128),
        "data": bits(word, 127, 0),
    }


# records

def header_record(action, tag, reason=0, iid=0, length=0, src=0, dst=0, lsb=0,
                  nonce=0, hash_value=0, udp_dport=DEFAULT_UDP_DPORT, ttl=DEFAULT_TTL):
    """A 320-bit header record. For drop and punt only action, tag and reason
    are used and bits 287:0 are zero."""
    record = (action & 3) << 318 | (tag & MASK16) << 302
    if action == ACT_PUNT:
        record |= (reason & 3) << 288
    if action != ACT_ENCAP:
        return record

    total_length = (length + OUTER_OVERHEAD) & MASK16
    ttl_proto = (ttl & 0xFF) << 8 | PROTO_UDP
    words = [IPV4_VERSION_IHL, total_length, 0, IPV4_FLAGS_FRAG, ttl_proto, 0,
             src >> 16, src & MASK16, dst >> 16, dst & MASK16]
    words[5] = ipv4_checksum(words)
    ipv4 = 0
    for word in words:
        ipv4 = ipv4 << 16 | word

    sport = (UDP_SPORT_BASE + bits(hash_value, 29, 16)) & MASK16
    udp = sport << 48 | (udp_dport & MASK16) << 32 | ((length + UDP_OVERHEAD) & MASK16) << 16
    lisp = LISP_FLAGS << 56 | (nonce & MASK24) << 32 | (iid & MASK24) << 8 | (lsb & 0xFF)
    return record | ipv4 << 128 | udp << 64 | lisp


def punt_record(reason, pipe_id, iid, dip):
    """A 64-bit punt record."""
    return (reason & 3) << 62 | (pipe_id & 7) << 59 | (iid & MASK24) << 32 | (dip & MASK32)


LookupResult = namedtuple("LookupResult", "action reason header punt entry locator hash")
LookupResult.__doc__ = """Outcome of one lookup.

action   ACT_ENCAP, ACT_DROP or ACT_PUNT
reason   punt reason, 0 unless the action is punt
header   320-bit header record
punt     64-bit punt record, or None
entry    map-cache entry number reached, or None
locator  locator index chosen, or None
hash     flow hash of the five-tuple
"""


class Pipe:
    """Tables, trie staging and nonce generator of one pipe.

    A new Pipe has all tables zero, as the benches load every row that they
    use. reset() is a core reset: staging and nonce return to their reset
    state and the tables are kept.
    """

    def __init__(self, pipe_id=0, udp_dport=DEFAULT_UDP_DPORT, ttl=DEFAULT_TTL):
        self.pipe_id = pipe_id & 7
        self.udp_dport = udp_dport
        self.ttl = ttl
        self.instances = [0] * INSTANCE_ROWS
        self.trie = [[[0] * TRIE_SLOTS for _ in range(TRIE_ROWS)] for _ in range(TRIE_LEVELS)]
        self.map_rows = [0] * TABLE_ROWS
        self.locator_sets = [0] * TABLE_ROWS
        self.rlocs = [0] * TABLE_ROWS
        self.update_drops = 0
        self.reset()

    def reset(self):
        """Core reset: clear the trie staging valid bit and reseed the nonce."""
        self.staging_valid = False
        self.staging_level = 0
        self.staging_row = 0
        self.staging_data = 0
        self.nonce = nonce_seed(self.pipe_id)

    def copy(self):
        """An independent copy of the whole state."""
        other = Pipe.__new__(Pipe)
        other.__dict__ = dict(self.__dict__)
        other.instances = list(self.instances)
        other.trie = [[list(row) for row in level] for level in self.trie]
        other.map_rows = list(self.map_rows)
        other.locator_sets = list(self.locator_sets)
        other.rlocs = list(self.rlocs)
        return other

    def update(self, word):
        """Perform one update word. Returns UPD_WRITE when a table changed,
        UPD_STAGE for a trie half-0 word and UPD_DROP for a dropped word,
        which also counts in update_drops."""
        fields = decode_update(word)
        table = fields["table"]
        row = fields["row"]
        data = fields["data"]

        if table == TBL_IID:
            self.instances[row & 0xF] = data & MASK32
            return UPD_WRITE
        if table == TBL_MAP:
            self.map_rows[row] = data
            return UPD_WRITE
        if table == TBL_LOCSET:
            self.locator_sets[row] = data & ((1 << 64) - 1)
            return UPD_WRITE
        if table == TBL_RLOC:
            self.rlocs[row] = data & ((1 << 64) - 1)
            return UPD_WRITE
        if table < TBL_TRIE0:
            self.update_drops += 1
            return UPD_DROP

        level = table - TBL_TRIE0
        trie_row = row & 0x3F
        if fields["half"] == 0:
            self.staging_valid = True
            self.staging_level = level
            self.staging_row = trie_row
            self.staging_data = data
            return UPD_STAGE
        if not (self.staging_valid and self.staging_level == level and self.staging_row == trie_row):
            self.update_drops += 1
            return UPD_DROP
        slots = [bits(self.staging_data, 16 * i + 15, 16 * i) for i in range(8)]
        slots += [bits(data, 16 * i + 15, 16 * i) for i in range(8)]
        self.trie[level][trie_row] = slots
        self.staging_valid = False
        return UPD_WRITE

    def find_instance(self, iid):
        """Network index of iid, or None when no valid entry matches."""
        for entry in self.instances:
            if entry >> 31 & 1 and entry & MASK24 == iid:
                return bits(entry, 27, 24)
        return None

    def walk(self, net, dip):
        """Trie walk. Returns the map-cache entry number, or None for a miss."""
        row = net
        for level in range(TRIE_LEVELS):
            index = bits(dip, 31 - 4 * level, 28 - 4 * level)
            value = self.trie[level][row][index]
            kind = value >> 14
            if kind == SLOT_LEAF:
                return value & 0x1FF
            if kind != SLOT_CHILD:
                return None
            row = value & 0x3F
        return None

    def map_lookup(self, entry):
        """The 64-bit map-cache entry number entry."""
        return bits(self.map_rows[entry >> 1], 64 * (entry & 1) + 63, 64 * (entry & 1))

    def choose_locator(self, set_row, hash_value):
        """Locator index picked from locator-set row set_row by a flow hash."""
        value = self.locator_sets[set_row]
        last = bits(value, 50, 48)
        low = hash_value & 0x3F
        for index in range(last + 1):
            if low <= bits(value, 6 * index + 5, 6 * index):
                return index
        return last

    def resolve(self, desc, nonce=None):
        """Look up desc without stepping the nonce generator. The header of
        an encapsulation carries nonce (the current generator value when
        None)."""
        fields = decode_descriptor(desc)
        iid = fields["iid"]
        dip = fields["dip"]
        tag = fields["tag"]
        hash_value = flow_hash(desc)

        def punt(reason, entry=None):
            return LookupResult(ACT_PUNT, reason, header_record(ACT_PUNT, tag, reason),
                                punt_record(reason, self.pipe_id, iid, dip), entry, None, hash_value)

        net = self.find_instance(iid)
        if net is None:
            return punt(PUNT_NO_IID)

        entry = self.walk(net, dip)
        if entry is None:
            return punt(PUNT_MISS)

        value = self.map_lookup(entry)
        if not value >> 63:
            return punt(PUNT_MISS, entry)
        action = bits(value, 62, 61)
        if action == MAP_DROP:
            return LookupResult(ACT_DROP, 0, header_record(ACT_DROP, tag), None, entry, None, hash_value)
        if action != MAP_ENCAP:
            return punt(PUNT_NEGATIVE, entry)

        set_row = bits(value, 60, 53)
        locator = self.choose_locator(set_row, hash_value)
        base = bits(self.locator_sets[set_row], 58, 51)
        rloc = self.rlocs[(base + locator) & 0xFF]
        header = header_record(
            ACT_ENCAP, tag, iid=iid, length=fields["length"], src=bits(rloc, 31, 0),
            dst=bits(rloc, 63, 32), lsb=bits(value, 52, 45),
            nonce=self.nonce if nonce is None else nonce, hash_value=hash_value,
            udp_dport=self.udp_dport, ttl=self.ttl)
        return LookupResult(ACT_ENCAP, 0, header, None, entry, locator, hash_value)

    def lookup(self, desc):
        """Look up desc as the pipe does: an encapsulation takes the current
        nonce and steps the generator."""
        result = self.resolve(desc)
        if result.action == ACT_ENCAP:
            self.nonce = nonce_step(self.nonce)
        return result
