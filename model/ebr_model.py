"""Reference model of the Ethernet PDU session bridge.

Headers are taken in arrival order, each one complete before the next, which
is the order that the design must reproduce at its ports. The pending-write
buffer is a timing matter and is not modelled here. Aging is applied as whole
scans, at the points where a case knows that a scan has ended.
"""

KIND_UNICAST = 0
KIND_FLOOD = 1
KIND_DROP = 2

TABLE_CONTEXT = 0
TABLE_FDB = 1
TABLE_HEAD = 2
TABLE_NODE = 3

ECC_CLEAN = 0
ECC_CORRECTED = 1
ECC_UNCORRECTABLE = 2

IRQ_CORRECTED = 1
IRQ_UNCORRECTABLE = 2
IRQ_LEARN_DROP = 4
IRQ_PARITY = 8
IRQ_SLVERR = 16

BROADCAST = 0xFFFFFFFFFFFF
COUNTER_NAMES = ("hdr", "ucast", "flood", "drop", "ldrop", "corr", "uncorr", "skip", "par")


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def is_group(mac):
    return bits(mac, 40, 40) == 1


def parity(value):
    return bin(value).count("1") & 1


def fdb_key(ni, vlan, mac):
    return (ni << 60) | (vlan << 48) | mac


def fdb_hash(key):
    result = 0
    for index in range(7):
        chunk = bits(key, 10 * index + 9, 10 * index)
        chunk = ((chunk << index) | (chunk >> (10 - index))) & 0x3FF
        result ^= chunk
    return result


def fdb_place(key):
    value = fdb_hash(key)
    return value & 3, value >> 2


def fdb_entry(mac, vlan, ni, session, valid=1, static=0, age=0, spare=0):
    return (mac | (vlan << 48) | (ni << 60) | (session << 68) | (valid << 79)
            | (static << 80) | (age << 81) | (spare << 85))


def context_word(ni, vlan_mode, default_vlan, learn=1, valid=1, spare=0):
    return valid | (ni << 1) | (vlan_mode << 9) | (default_vlan << 11) | (learn << 23) | (spare << 24)


def head_word(first, count, valid=1, spare=0):
    return first | (count << 10) | (valid << 21) | (spare << 22)


def node_word(member0, member1, next_node, end, spare=0):
    word = next_node << 24 | end << 34 | spare << 35
    if member0 is not None:
        word |= 1 | (member0 << 1)
    if member1 is not None:
        word |= (1 << 12) | (member1 << 13)
    return word


def header_word(session, dst, src, handle, outer=None, inner=None, length=64):
    word = session | (dst << 11) | (src << 59) | (handle << 141) | (length << 173)
    if outer is not None:
        word |= (outer << 107) | (1 << 123)
    if inner is not None:
        word |= (inner << 124) | (1 << 140)
    return word


def descriptor(handle, session, vlan, kind, last):
    return handle | (session << 32) | (vlan << 43) | (kind << 55) | (last << 57)


def injected_state(inject, width):
    flips = set()
    for enable_bit, low in ((7, 0), (15, 8)):
        if bits(inject, enable_bit, enable_bit):
            position = bits(inject, low + 6, low)
            if position < width:
                flips ^= {position}
    return flips


class Bridge:
    def __init__(self):
        self.context = {}
        self.heads = {}
        self.nodes = {}
        self.fdb = [[[[0, ECC_CLEAN] for _ in range(4)] for _ in range(256)] for _ in range(4)]
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.irq_status = 0
        self.learn_enable = True
        self.reset_core()

    # resets
    def reset_core(self):
        for bank in self.fdb:
            for ways in bank:
                for way in ways:
                    way[0] = 0
                    way[1] = ECC_CLEAN
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)

    def reset_register(self):
        self.irq_status = 0
        self.learn_enable = False

    def count(self, name, irq=0):
        self.counters[name] = (self.counters[name] + 1) & 0xFFFFFFFF
        self.irq_status |= irq

    # table requests
    def table_write(self, table, index, data, inject=0):
        if table == TABLE_CONTEXT:
            flips = injected_state(inject, 39)
            self.context[index] = [data & 0xFFFFFFFF, min(len(flips), 2), flips]
        elif table == TABLE_FDB:
            flips = injected_state(inject, 128)
            bank, set_index, way = bits(index, 11, 10), bits(index, 9, 2), bits(index, 1, 0)
            self.read_set(bank, set_index)
            self.fdb[bank][set_index][way] = [data & ((1 << 120) - 1), min(len(flips), 2)]
        elif table == TABLE_HEAD:
            flips = injected_state(inject, 32)
            word = (data & 0x7FFFFFFF) | (parity(data & 0x7FFFFFFF) << 31)
            for position in flips:
                word ^= 1 << position
            self.heads[index & 0xFF] = word
        else:
            flips = injected_state(inject, 64)
            word = (data & ((1 << 63) - 1)) | (parity(data & ((1 << 63) - 1)) << 63)
            for position in flips:
                word ^= 1 << position
            self.nodes[index & 0x3FF] = word

    def table_read(self, table, index):
        """Returns (data, status) as software sees them."""
        if table == TABLE_CONTEXT:
            data, state, flips = self.context[index]
            if state == ECC_CORRECTED:
                self.count("corr", IRQ_CORRECTED)
            if state == ECC_UNCORRECTABLE:
                self.count("uncorr", IRQ_UNCORRECTABLE)
            return data, state
        if table == TABLE_FDB:
            bank, set_index, way = bits(index, 11, 10), bits(index, 9, 2), bits(index, 1, 0)
            data, state = self.fdb[bank][set_index][way]
            self.read_set(bank, set_index)
            return data, state
        if table == TABLE_HEAD:
            word = self.heads[index & 0xFF]
        else:
            word = self.nodes[index & 0x3FF]
        if parity(word):
            self.count("par", IRQ_PARITY)
            return word & 0x7FFFFFFFFFFFFFFF, 2
        return word & 0x7FFFFFFFFFFFFFFF, 0

    # forwarding database
    def read_set(self, bank, set_index, scrub_skipped=0):
        """One read of a set: one corrected and one uncorrectable event at most, as a bank reports them."""
        ways = self.fdb[bank][set_index]
        states = [way[1] for way in ways]
        if ECC_CORRECTED in states:
            self.count("corr", IRQ_CORRECTED)
        if ECC_UNCORRECTABLE in states:
            self.count("uncorr", IRQ_UNCORRECTABLE)
        for way in ways:
            if way[1] == ECC_CORRECTED:
                if scrub_skipped:
                    scrub_skipped -= 1
                else:
                    way[1] = ECC_CLEAN
        return ways

    @staticmethod
    def way_valid(way):
        return way[1] != ECC_UNCORRECTABLE and bits(way[0], 79, 79)

    def lookup(self, key):
        bank, set_index = fdb_place(key)
        for way in self.read_set(bank, set_index):
            if self.way_valid(way) and bits(way[0], 67, 0) == key:
                return bits(way[0], 78, 68)
        return None

    def find(self, key):
        bank, set_index = fdb_place(key)
        for way in self.fdb[bank][set_index]:
            if self.way_valid(way) and bits(way[0], 67, 0) == key:
                return bits(way[0], 78, 68)
        return None

    def learn(self, key, session):
        bank, set_index = fdb_place(key)
        ways = self.read_set(bank, set_index)
        for way in ways:
            if self.way_valid(way) and bits(way[0], 67, 0) == key:
                if bits(way[0], 80, 80):
                    return "static"
                way[0] &= ~((0x7FF << 68) | (0xF << 81))
                way[0] |= session << 68
                return "refresh"
        victim = None
        for way in ways:
            if not self.way_valid(way):
                victim = way
                break
        if victim is None:
            oldest = -1
            for way in ways:
                if not bits(way[0], 80, 80) and bits(way[0], 84, 81) > oldest:
                    oldest = bits(way[0], 84, 81)
                    victim = way
        if victim is None:
            self.count("ldrop", IRQ_LEARN_DROP)
            return "drop"
        victim[0] = key | (session << 68) | (1 << 79)
        victim[1] = ECC_CLEAN
        return "insert"

    # aging
    def age_scan(self):
        for bank in range(4):
            for set_index in range(256):
                for way in self.read_set(bank, set_index):
                    if not self.way_valid(way) or bits(way[0], 80, 80):
                        continue
                    age = bits(way[0], 84, 81)
                    if age == 15:
                        way[0] &= ~(1 << 79)
                    else:
                        way[0] = (way[0] & ~(0xF << 81)) | ((age + 1) << 81)

    def age_out(self):
        """Every non-static entry after sixteen scans or more."""
        for bank in self.fdb:
            for ways in bank:
                for way in ways:
                    if self.way_valid(way) and not bits(way[0], 80, 80):
                        way[0] = (way[0] & ~(1 << 79)) | (0xF << 81)

    # replication
    def walk(self, ni, source):
        head = self.heads.get(ni)
        if head is None:
            raise ValueError("list head of network instance %d was never written" % ni)
        if parity(head):
            self.count("par", IRQ_PARITY)
            return []
        if not bits(head, 21, 21):
            return []
        node = bits(head, 9, 0)
        members = []
        for _ in range(bits(head, 20, 10)):
            word = self.nodes[node]
            if parity(word):
                self.count("par", IRQ_PARITY)
                break
            for valid_bit, low in ((0, 1), (12, 13)):
                session = bits(word, low + 10, low)
                if bits(word, valid_bit, valid_bit) and session != source:
                    members.append(session)
            if bits(word, 34, 34):
                break
            node = bits(word, 33, 24)
        return members

    # headers
    def header(self, word):
        """Returns the descriptors of one header and whether it went to a bank."""
        session = bits(word, 10, 0)
        dst = bits(word, 58, 11)
        src = bits(word, 106, 59)
        handle = bits(word, 172, 141)
        self.count("hdr")

        data, state, flips = self.context[session]
        if state == ECC_CORRECTED:
            self.count("corr", IRQ_CORRECTED)
        if state == ECC_UNCORRECTABLE:
            self.count("uncorr", IRQ_UNCORRECTABLE)
            self.count("drop")
            return [descriptor(handle, session, 0, KIND_DROP, 1)]
        if not bits(data, 0, 0):
            self.count("drop")
            return [descriptor(handle, session, 0, KIND_DROP, 1)]

        ni = bits(data, 8, 1)
        mode = bits(data, 10, 9)
        vlan = bits(data, 22, 11)
        outer_present = bits(word, 123, 123)
        inner_present = bits(word, 140, 140)
        if mode == 1 and outer_present:
            vlan = bits(word, 118, 107)
        if mode == 2 and inner_present:
            vlan = bits(word, 135, 124)
        if mode == 3:
            if not outer_present:
                self.count("drop")
                return [descriptor(handle, session, vlan, KIND_DROP, 1)]
            vlan = bits(word, 118, 107)

        result = None
        if not is_group(dst):
            target = self.lookup(fdb_key(ni, vlan, dst))
            if target is not None and target != session:
                self.count("ucast")
                result = [descriptor(handle, target, vlan, KIND_UNICAST, 1)]
            elif target is not None:
                self.count("drop")
                result = [descriptor(handle, session, vlan, KIND_DROP, 1)]

        if self.learn_enable and bits(data, 23, 23) and not is_group(src):
            self.learn(fdb_key(ni, vlan, src), session)

        if result is None:
            self.count("flood")
            members = self.walk(ni, session)
            if members:
                result = [descriptor(handle, member, vlan, KIND_FLOOD, 0) for member in members]
                result[-1] |= 1 << 57
            else:
                self.count("drop")
                result = [descriptor(handle, session, vlan, KIND_DROP, 1)]
        return result

    def resolve(self, word):
        """VLAN and network instance of a header under the current contexts."""
        data = self.context[bits(word, 10, 0)][0]
        vlan = bits(data, 22, 11)
        mode = bits(data, 10, 9)
        if mode in (1, 3) and bits(word, 123, 123):
            vlan = bits(word, 118, 107)
        if mode == 2 and bits(word, 140, 140):
            vlan = bits(word, 135, 124)
        return bits(data, 8, 1), vlan
