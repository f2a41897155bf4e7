#!/usr/bin/env python3
"""Writes the command and expectation files of every bench run to tests/cases.

Run from the project root: python3 model/ebr_cases.py
"""

import copy
import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from ebr_model import (BROADCAST, Bridge, COUNTER_NAMES, IRQ_UNCORRECTABLE, TABLE_CONTEXT, TABLE_FDB,
                       TABLE_HEAD, TABLE_NODE, bits, context_word, fdb_entry, fdb_key, fdb_place, head_word,
                       header_word, node_word)

OP_BEGIN = 0x01
OP_END = 0x02
OP_LABEL = 0x03
OP_AXI_WRITE = 0x10
OP_AXI_READ = 0x11
OP_AXI_POLL = 0x12
OP_AXI_SYNC = 0x13
OP_TBL_WRITE = 0x20
OP_TBL_READ = 0x21
OP_FIND = 0x22
OP_TBL_POLL = 0x23
OP_HEADER = 0x30
OP_DRAIN = 0x31
OP_WAIT = 0x32
OP_IRQ = 0x33
OP_NO_ACCEPT = 0x34
OP_LDROP_MARK = 0x35
OP_LDROP_CHECK = 0x36
OP_TIME_MARK = 0x37
OP_WAIT_UNTIL = 0x38
OP_ECC_MARK = 0x39
OP_ECC_CHECK = 0x3A
OP_COUNT_MARK = 0x3B
OP_EGRESS = 0x3C
OP_WAIT_ACCEPTED = 0x3D

MAGIC = 0xEB2CA5E0

FLAG_HEADER_WINDOW = 0x02
FLAG_REPLICA_WINDOW = 0x04
FLAG_PAIR_WINDOW = 0x08
FLAG_ALTERNATIVE = 0x10

# pending-write depth of the bank as built; the exact counts of the buffer
# tests (scrub skips and learns dropped behind a table write) follow from it
PENDING_DEPTH = 4

LDROP_EXACT = 0x01
LDROP_UNDER_AGING = 0x02
LDROP_AT_MOST = 0x04

FIND_PRESENT = 1
FIND_ABSENT = 2
FIND_COUNT = 3
FIND_WAY = 4

REG_ID = 0x00
REG_CTRL = 0x04
REG_STATUS = 0x08
REG_AGE_PERIOD = 0x0C
REG_IRQ_STATUS = 0x10
REG_IRQ_ENABLE = 0x14
REG_ECC_INJECT = 0x18
REG_TBL_CMD = 0x20
REG_TBL_INDEX = 0x24
REG_TBL_STATUS = 0x28
REG_TBL_DATA = 0x30
REG_COUNTERS = 0x40

CTRL_ENABLE = 1
CTRL_AGING = 2
CTRL_LEARN = 4

RESP_OKAY = 0
RESP_SLVERR = 2

TABLE_WIDTH = {TABLE_CONTEXT: 32, TABLE_FDB: 120, TABLE_HEAD: 31, TABLE_NODE: 63}

OUTPUT = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


# Benches of other runs can read these files while the cases are written, so
# a file is left alone when its text is unchanged, and replaced whole
# otherwise.
def write_case_file(name, text):
    path = os.path.join(OUTPUT, name)
    try:
        with open(path) as stream:
            if stream.read() == text:
                return
    except FileNotFoundError:
        pass
    os.makedirs(OUTPUT, exist_ok=True)
    partial = path + ".partial"
    with open(partial, "w") as stream:
        stream.write(text)
    os.replace(partial, path)


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.model = Bridge()
        self.commands = []
        self.expected = []
        self.next_handle = 1
        self.table_data = [None] * 4
        self.table_command = 0
        self.used_macs = set()
        self.counter_base = None
        self.command(OP_BEGIN, b32=MAGIC)

    def command(self, op, flags=0, a16=0, b32=0, c32=0, d16=0, mask=0, data=0):
        self.commands.append((op << 504) | (flags << 496) | (a16 << 480) | (b32 << 448)
                             | (c32 << 416) | (d16 << 400) | (mask << 256) | data)

    def label(self, number):
        self.command(OP_LABEL, a16=number)

    # register accesses
    def write(self, address, value, resp=RESP_OKAY, wait=True):
        self.command(OP_AXI_WRITE, flags=0 if wait else 2, a16=address, b32=value, d16=resp)
        if address == REG_CTRL and resp == RESP_OKAY:
            self.model.learn_enable = bool(value & CTRL_LEARN)
        if REG_TBL_DATA <= address < REG_TBL_DATA + 16:
            self.table_data[(address - REG_TBL_DATA) // 4] = value

    def read(self, address, value, mask=0xFFFFFFFF, resp=RESP_OKAY, wait=True):
        self.command(OP_AXI_READ, flags=0 if wait else 2, a16=address, b32=value, c32=mask, d16=resp)

    def sync(self):
        """Waits for the accesses left running."""
        self.command(OP_AXI_SYNC)

    def check_command(self):
        """Reads back TBL_CMD, which holds the last table request written to it."""
        self.read(REG_TBL_CMD, self.table_command, 0x7)

    def poll(self, address, value, mask, timeout=2000):
        self.command(OP_AXI_POLL, a16=address, b32=value, c32=mask, d16=timeout)

    def irq(self, level):
        self.command(OP_IRQ, a16=level)

    def drain(self, idle=20):
        self.command(OP_DRAIN, a16=idle)

    def wait(self, cycles):
        self.command(OP_WAIT, a16=cycles)

    def mark_time(self):
        self.command(OP_TIME_MARK)

    def wait_until(self, cycles):
        """Waits until the given cycle after the mark, and fails if it has passed."""
        self.command(OP_WAIT_UNTIL, b32=cycles)

    def forget_table_data(self):
        self.table_data = [None] * 4

    def start(self, ctrl=CTRL_ENABLE | CTRL_LEARN):
        self.poll(REG_STATUS, 1, 1)
        self.read(REG_ID, 0x45420100)
        self.write(REG_IRQ_ENABLE, 0x1F)
        self.write(REG_AGE_PERIOD, 0)
        self.write(REG_CTRL, ctrl)

    def mark_counters(self):
        """Takes the counters as they stand as the base of later checks, after a
        stretch whose counts depend on timing."""
        self.command(OP_COUNT_MARK)
        self.counter_base = dict(self.model.counters)

    def check_counters(self, skip=()):
        for index, name in enumerate(COUNTER_NAMES):
            if name in skip:
                continue
            if self.counter_base is None:
                self.read(REG_COUNTERS + 4 * index, self.model.counters[name], wait=False)
            else:
                value = (self.model.counters[name] - self.counter_base[name]) & 0xFFFFFFFF
                self.command(OP_AXI_READ, flags=3, a16=REG_COUNTERS + 4 * index, b32=value, c32=0xFFFFFFFF)
        self.sync()

    def check_irq_status(self):
        self.read(REG_IRQ_STATUS, self.model.irq_status, 0x1F)

    def clear_irq(self):
        self.write(REG_IRQ_STATUS, 0x1F)
        self.model.irq_status = 0

    # table requests
    def table_write(self, table, index, data, inject=0, resp=RESP_OKAY):
        words = (TABLE_WIDTH[table] + 31) // 32
        select = 0
        for word in range(words):
            value = (data >> (32 * word)) & 0xFFFFFFFF
            if self.table_data[word] != value:
                select |= 1 << word
                self.table_data[word] = value
        self.command(OP_TBL_WRITE, flags=1 if resp == RESP_SLVERR else 0, a16=table, b32=index,
                     c32=select, d16=inject, data=data)
        self.table_command = table << 1 | 1
        if resp == RESP_OKAY:
            self.model.table_write(table, index, data, inject)

    def table_read(self, table, index, mask=None, check_status=True, data=None, status=None):
        model_data, model_status = self.model.table_read(table, index)
        if data is None:
            data = model_data
        if status is None:
            status = model_status
        if mask is None:
            mask = (1 << TABLE_WIDTH[table]) - 1
        if status == 2:
            mask = 0
        self.command(OP_TBL_READ, flags=0 if check_status else 2, a16=table, b32=index,
                     d16=status, mask=mask, data=data & mask)
        self.table_command = table << 1
        self.forget_table_data()
        if table == TABLE_FDB and status != 2:
            self.table_data = [(data >> (32 * word)) & 0xFFFFFFFF for word in range(4)]

    def table_poll(self, table, index, data, gap, tries):
        """Reads a table word until it equals data, for a change that takes an unknown time."""
        mask = (1 << TABLE_WIDTH[table]) - 1
        self.command(OP_TBL_POLL, a16=table, b32=index, c32=gap, d16=tries, mask=mask, data=data & mask)
        self.table_command = table << 1
        self.forget_table_data()

    def find(self, key, session=None, mode=FIND_PRESENT):
        """Reads the four ways of a key's set: one copy, none, or at most one that is counted.
        FIND_WAY counts the copy too, and it must be in the way where the model holds it."""
        bank, set_index = fdb_place(key)
        way = 0
        if mode == FIND_WAY:
            entries = self.model.fdb[bank][set_index]
            way = [bits(entry[0], 67, 0) == key and bits(entry[0], 79, 79) for entry in entries].index(True)
        self.command(OP_FIND, flags=mode, a16=(bank << 10) | (set_index << 2) | way,
                     data=key | ((session or 0) << 68))
        self.table_command = TABLE_FDB << 1
        self.forget_table_data()

    # tables
    def context(self, session, ni, mode=0, vlan=1, learn=1, valid=1, spare=0, inject=0):
        self.table_write(TABLE_CONTEXT, session, context_word(ni, mode, vlan, learn, valid, spare), inject)

    def station(self, session, mac, way=None, static=0, age=0):
        ni, vlan = self.model.resolve(header_word(session, 0, mac, 0))
        key = fdb_key(ni, vlan, mac)
        bank, set_index = fdb_place(key)
        if way is None:
            way = [bits(entry[0], 79, 79) for entry in self.model.fdb[bank][set_index]].index(0)
        entry = fdb_entry(mac, vlan, ni, session, static=static, age=age)
        self.table_write(TABLE_FDB, (bank << 10) | (set_index << 2) | way, entry)
        return key

    def member_list(self, ni, members, first_node, end=True, head_valid=True, count=None):
        nodes = [members[index:index + 2] for index in range(0, len(members), 2)]
        for offset, pair in enumerate(nodes):
            node = first_node + offset
            last = offset == len(nodes) - 1
            second = pair[1] if len(pair) > 1 else None
            self.table_write(TABLE_NODE, node, node_word(pair[0], second, (node + 1) & 0x3FF,
                                                         1 if (last and end) else 0))
        if count is None:
            count = len(nodes)
        self.table_write(TABLE_HEAD, ni, head_word(first_node, count, 1 if head_valid else 0))
        return first_node + len(nodes)

    # headers
    def mac(self, bank=None, set_index=None, ni=0, vlan=0):
        while True:
            value = self.random.getrandbits(48) & ~(1 << 40)
            if value in self.used_macs or value == 0:
                continue
            if bank is not None:
                place = fdb_place(fdb_key(ni, vlan, value))
                if place[0] != bank or (set_index is not None and place[1] != set_index):
                    continue
            self.used_macs.add(value)
            return value

    def header(self, session, dst, src, outer=None, inner=None, gap=0, flags=0, length=None, alternative=None):
        handle = (self.random.getrandbits(20) << 12) | self.next_handle
        self.next_handle += 1
        if length is None:
            length = self.random.randint(64, 1518)
        word = header_word(session, dst, src, handle, outer, inner, length)
        word |= self.random.getrandbits(5) << 187
        places = 0
        sets = 0
        for kind, (bank, set_index) in self.requests(word):
            shift = 0 if kind == "lookup" else 3
            places |= (1 | bank << 1) << shift
            sets |= set_index << (16 if kind == "lookup" else 24)
        other = []
        if alternative is not None:
            other = alternative.header(word)
            flags |= FLAG_ALTERNATIVE
        result = self.model.header(word)
        self.command(OP_HEADER, flags=flags, a16=gap, b32=len(self.expected), c32=len(result) | sets,
                     d16=places, mask=len(other), data=word)
        self.expected += result + other
        return result

    def requests(self, word):
        """Bank requests of a header in crossbar order, under the current contexts."""
        data, state, flips = self.model.context[bits(word, 10, 0)]
        if state == 2 or not bits(data, 0, 0):
            return []
        if bits(data, 10, 9) == 3 and not bits(word, 123, 123):
            return []
        ni, vlan = self.model.resolve(word)
        result = []
        dst = bits(word, 58, 11)
        src = bits(word, 106, 59)
        if not bits(dst, 40, 40):
            result.append(("lookup", fdb_place(fdb_key(ni, vlan, dst))))
        if self.model.learn_enable and bits(data, 23, 23) and not bits(src, 40, 40):
            result.append(("learn", fdb_place(fdb_key(ni, vlan, src))))
        return result

    def save(self):
        self.command(OP_END)
        assert self.next_handle < 4096 and len(self.commands) <= 16384 and len(self.expected) <= 8192
        heading = "// generated by model/ebr_cases.py, do not edit\n"
        write_case_file(self.name + ".cmd.hex", heading + "".join("%0128x\n" % word for word in self.commands))
        write_case_file(self.name + ".exp.hex", heading + "".join("%016x\n" % word for word in self.expected or [0]))


class World:
    """Sessions of some network instances, each with its own stations."""

    def __init__(self, case, instances, first_node=0, list_size=None):
        self.case = case
        self.sessions = {}
        self.stations = []
        node = first_node
        for ni, mode, vlan, sessions in instances:
            for session in sessions:
                case.context(session, ni, mode, vlan)
            node = case.member_list(ni, sessions[:list_size], node)
            self.sessions[ni] = sessions
        self.next_node = node

    def tags(self, session):
        mode = bits(self.case.model.context[session][0], 10, 9)
        ni = bits(self.case.model.context[session][0], 8, 1)
        if mode in (1, 3):
            return {"outer": 0x2000 | (ni << 1) | 1, "inner": None}
        if mode == 2:
            return {"outer": None, "inner": 0x4000 | (ni << 2) | 2}
        return {"outer": 0x1000 | ni, "inner": None}

    def learn_all(self, per_session, gap):
        case = self.case
        for ni, sessions in self.sessions.items():
            for session in sessions:
                for _ in range(per_session):
                    self.stations.append((session, case.mac()))
        case.random.shuffle(self.stations)
        for session, mac in self.stations:
            known = self.known(session)
            dst = case.random.choice(known)[1] if known else BROADCAST
            case.header(session, dst, mac, gap=gap, **self.tags(session))

    def known(self, session):
        model = self.case.model
        ni, vlan = model.resolve(header_word(session, 0, 0, 0, **self.tags(session)))
        result = []
        for station in self.stations:
            other_ni = bits(model.context[station[0]][0], 8, 1)
            if other_ni == ni and model.find(fdb_key(ni, vlan, station[1])) is not None:
                result.append(station)
        return result

    def known_header(self, gap=0, flags=0):
        case = self.case
        session, mac = case.random.choice(self.stations)
        known = self.known(session)
        dst = case.random.choice(known)[1] if known else BROADCAST
        return case.header(session, dst, mac, gap=gap, flags=flags, **self.tags(session))


def spread_sessions(first, count, step):
    return [(first + index * step) & 0x7FF for index in range(count)]


# runs

def workload():
    case = Case("workload", 11)
    case.label(1)
    case.start()
    world = World(case, [(0x11, 0, 100, spread_sessions(5, 16, 37)),
                         (0x22, 1, 200, spread_sessions(601, 16, 41)),
                         (0x33, 2, 300, spread_sessions(1203, 16, 43)),
                         (0x44, 0, 400, spread_sessions(1801, 16, 13))])
    world.learn_all(per_session=4, gap=6)
    case.drain()
    case.check_counters()

    case.label(2)
    steady = 2000
    for index in range(steady):
        flags = FLAG_HEADER_WINDOW if 200 <= index < steady - 200 else 0
        world.known_header(gap=0, flags=flags)
    case.drain()
    case.check_counters()
    for session, mac in world.stations[:12]:
        ni, vlan = case.model.resolve(header_word(session, 0, mac, 0, **world.tags(session)))
        key = fdb_key(ni, vlan, mac)
        case.find(key, session)
    case.check_irq_status()
    case.save()


def flood():
    case = Case("flood", 12)
    case.label(1)
    case.start()
    wide = spread_sessions(20, 24, 71)
    world = World(case, [(0x51, 0, 510, wide)])
    pair = spread_sessions(1500, 3, 5)
    node = world.next_node
    case.context(pair[0], 0x52, 0, 520)
    node = case.member_list(0x52, pair, node)
    alone = 1700
    case.context(alone, 0x53, 0, 530)
    node = case.member_list(0x53, [alone], node)
    tail = spread_sessions(1710, 5, 3)
    case.context(tail[-1], 0x54, 0, 540)
    node = case.member_list(0x54, tail, node)
    case.context(1730, 0x55, 0, 550)
    node = case.member_list(0x55, [1731, 1732, 1733], node, head_valid=False)
    case.context(1740, 0x56, 0, 560)
    node = case.member_list(0x56, [1741, 1742], node, count=0)
    case.context(1750, 0x57, 1, 570)
    nodes_before = node
    node = case.member_list(0x57, [1751, 1752, 1753, 1754, 1755, 1756], node, end=False)
    case.table_write(TABLE_NODE, nodes_before + 1, node_word(1753, None, nodes_before + 2, 1))
    case.context(1760, 0x59, 0, 590)
    ring = node
    case.table_write(TABLE_NODE, ring, node_word(1761, 1762, ring + 1, 0))
    case.table_write(TABLE_NODE, ring + 1, node_word(None, 1763, ring, 0))
    case.table_write(TABLE_HEAD, 0x59, head_word(ring, 5))
    node = ring + 2
    nine = spread_sessions(1800, 9, 7)
    for session in nine:
        case.context(session, 0x58, 0, 580)
    node = case.member_list(0x58, nine, node)

    # list shapes
    case.header(alone, BROADCAST, case.mac(), gap=4)
    case.header(tail[-1], BROADCAST, case.mac(), gap=4)
    case.header(1730, BROADCAST, case.mac(), gap=4)
    case.header(1740, case.mac(), case.mac(), gap=4)
    case.header(1750, BROADCAST, case.mac(), outer=0x3123, gap=4)
    case.header(1760, 0x01005E000001, case.mac(), gap=4)
    case.header(tail[-1], case.mac(), case.mac(), gap=0)
    case.drain()

    # sustained floods on a 24-member list
    case.label(2)
    count = 60
    for index in range(count):
        source = case.random.choice(wide)
        dst = BROADCAST if index % 3 == 0 else case.mac()
        if index % 7 == 0:
            dst = 0x01005E000000 | case.random.getrandbits(23)
        flags = FLAG_REPLICA_WINDOW if 10 <= index < count - 10 else 0
        case.header(source, dst, case.mac(), gap=0, flags=flags)
    case.drain()

    # one session, three members: two copies for every header
    case.label(3)
    count = 100
    for index in range(count):
        flags = FLAG_PAIR_WINDOW if 20 <= index < count - 20 else 0
        case.header(pair[0], BROADCAST, 0x020000000000 | pair[0], gap=0, flags=flags)
    case.drain()

    # replicas held at the top while the egress is stopped
    case.label(4)
    case.header(nine[0], BROADCAST, case.mac(), gap=0)
    case.label(5)
    for index in range(12):
        case.header(nine[index % 9], BROADCAST if index % 2 else case.mac(), case.mac(), gap=0)
    case.drain()
    case.check_counters()

    # walks that end by their count, of one node and of three, queued behind
    # each other so that every entry of the head buffer holds both kinds
    case.label(6)
    first = node
    for offset in range(4):
        case.table_write(TABLE_NODE, first + offset,
                         node_word(1771 + 2 * offset, 1772 + 2 * offset, first + offset + 1, 0))
    case.table_write(TABLE_NODE, first + 4, node_word(1790, None, first + 4, 1))
    case.context(1770, 0x5A, 0, 5)
    case.table_write(TABLE_HEAD, 0x5A, head_word(first, 1))
    case.context(1780, 0x5B, 0, 6)
    case.table_write(TABLE_HEAD, 0x5B, head_word(first, 3))
    for index in range(24):
        case.header(1770 if index % 2 else 1780, BROADCAST, case.mac(), gap=0)
    case.drain()
    case.check_counters()
    case.save()


def long_list():
    case = Case("long_list", 13)
    case.label(1)
    case.start()
    source = 1000
    other = 77
    case.context(source, 0x60, 0, 600)
    case.context(other, 0x60, 0, 600)
    for node in range(1024):
        case.table_write(TABLE_NODE, node, node_word(2 * node, 2 * node + 1, (node + 1) & 0x3FF,
                                                     1 if node == 1023 else 0))
    case.table_write(TABLE_HEAD, 0x60, head_word(0, 1024))
    case.table_read(TABLE_NODE, 1023)
    case.table_read(TABLE_HEAD, 0x60)

    source_mac = case.mac()
    other_mac = case.mac()
    case.label(2)
    case.header(source, BROADCAST, source_mac, gap=0)
    case.header(other, source_mac, other_mac, gap=0)
    case.header(source, other_mac, source_mac, gap=0)
    case.drain()

    # walks of more than 512 nodes that end by their count, not by a flag
    for ni, session, first, count in ((0x61, 1001, 0, 600), (0x62, 1002, 100, 513)):
        case.context(session, ni, 0, 600)
        case.table_write(TABLE_HEAD, ni, head_word(first, count))
        case.header(session, BROADCAST, case.mac(), gap=0)
    case.drain()
    case.check_counters()
    case.save()


def order():
    case = Case("order", 14)
    case.label(1)
    case.start()
    instances = [(0x71, 0, 710, spread_sessions(30, 6, 101)),
                 (0x72, 1, 720, spread_sessions(31, 5, 103)),
                 (0x73, 3, 730, spread_sessions(32, 5, 107)),
                 (0x74, 2, 740, spread_sessions(33, 4, 109))]
    world = World(case, instances)
    invalid = 1999
    case.context(invalid, 0x71, 0, 710, valid=0)
    world.learn_all(per_session=2, gap=6)
    case.drain()

    # random mixture
    case.label(2)
    sessions = [session for ni, mode, vlan, group in instances for session in group]
    for index in range(500):
        choice = case.random.random()
        session, mac = case.random.choice(world.stations)
        tags = world.tags(session)
        if case.random.random() < 0.2:
            tags = {"outer": case.random.choice([None, 0x2000 | case.random.getrandbits(12)]),
                    "inner": case.random.choice([None, 0x4000 | case.random.getrandbits(12)])}
        if choice < 0.45:
            known = world.known(session)
            dst = case.random.choice(known)[1] if known else BROADCAST
        elif choice < 0.6:
            dst = case.mac()
        elif choice < 0.7:
            dst = BROADCAST
        elif choice < 0.75:
            dst = 0x01005E000000 | case.random.getrandbits(23)
        elif choice < 0.8:
            dst = mac
        elif choice < 0.85:
            session = invalid
            dst = case.mac()
        else:
            known = world.known(session)
            dst = case.random.choice(known)[1] if known else BROADCAST
            if case.random.random() < 0.5:
                mac = case.mac()
                world.stations.append((session, mac))
        if case.random.random() < 0.05:
            mac = 0x010000000000 | case.random.getrandbits(40)
        gap = case.random.choice([0, 0, 0, 1, 2, 3, 5])
        case.header(session, dst, mac, gap=gap, **tags)
    case.drain()
    case.check_counters()

    # blocked bank against per-session order
    case.label(3)
    base = sessions[0]
    ni, vlan = case.model.resolve(header_word(base, 0, 0, 0))
    slow_bank, slow_set = 2, 77
    slow = [case.mac(slow_bank, slow_set, ni, vlan) for _ in range(4)]
    first, second = instances[0][3][1], instances[0][3][2]
    case.header(first, BROADCAST, slow[0], gap=6)
    case.header(second, BROADCAST, slow[1], gap=6)
    case.drain()
    fast = case.mac(0, None, ni, vlan)
    for repeat in range(2):
        senders = instances[0][3]
        for index in range(10):
            sender = senders[3 + index % 3]
            dst = slow[index % 2] if index % 3 else slow[2 + index % 2]
            case.header(sender, dst, slow[index % 2], gap=0)
        if repeat == 0:
            case.header(base, slow[0], case.mac(), gap=0)
            case.header(base, case.mac(0, None, ni, vlan), case.mac(), gap=0)
        else:
            case.header(base, case.mac(slow_bank, slow_set, ni, vlan), case.mac(), gap=0)
            case.header(base, case.mac(0, None, ni, vlan), case.mac(), gap=0)
        for index in range(12):
            sender = case.random.choice(sessions)
            case.header(sender, case.mac(), case.mac(), gap=0, **world.tags(sender))
        case.header(base, fast, case.mac(), gap=0)
    case.drain()
    case.check_counters()

    # Every reorder entry with every kind of outcome. The egress is stopped
    # while the 32 headers of a round take all 32 entries, in tag order.
    case.label(4)
    for round_index in range(4):
        case.command(OP_EGRESS, a16=2)
        for index in range(32):
            kind = (index + round_index) % 4
            session, mac = case.random.choice(world.stations)
            tags = world.tags(session)
            if kind == 0:
                known = [station for station in world.known(session) if station[0] != session]
                dst = case.random.choice(known)[1] if known else BROADCAST
            elif kind == 1:
                dst = mac
            elif kind == 2:
                session = invalid if index % 2 else instances[2][3][index % 5]
                tags = {"outer": None, "inner": None}
                dst = case.mac()
            else:
                dst = BROADCAST if index % 2 else case.mac()
            case.header(session, dst, mac, gap=0, **tags)
        case.command(OP_WAIT_ACCEPTED, b32=2000)
        case.command(OP_EGRESS, a16=1)
        case.drain()
    case.check_counters()
    case.save()


def ecc():
    case = Case("ecc", 15)
    case.label(1)
    case.start()
    members = spread_sessions(40, 4, 211)
    world = World(case, [(0x81, 0, 810, members)])
    single, check_bit, double = 1401, 1402, 1403
    case.context(single, 0x81, 0, 810, inject=0x80 | 5)
    case.context(check_bit, 0x81, 0, 810, inject=0x80 | 36)
    case.context(double, 0x81, 0, 810, inject=0x80 | 3 | 0x8000 | (20 << 8))
    case.read(REG_ECC_INJECT, 0, 0x8080)

    # context words
    case.label(2)
    sender = members[0]
    ni, vlan = 0x81, 810
    # a corrected word behind a clean or uncorrectable one and the reverse,
    # so that a flag taken from the wrong header changes the count
    case.header(double, case.mac(), case.mac(), gap=8)
    case.header(single, BROADCAST, case.mac(), gap=8)
    case.header(sender, BROADCAST, case.mac(), gap=8)
    case.header(check_bit, BROADCAST, case.mac(), gap=8)
    case.header(single, BROADCAST, case.mac(), gap=8)
    case.header(double, case.mac(), case.mac(), gap=8)
    case.header(single, BROADCAST, case.mac(), gap=2)
    case.drain()
    case.check_counters()
    case.check_irq_status()
    case.irq(1)
    case.clear_irq()
    case.irq(0)

    # forwarding entries, each in a set of its own
    case.label(3)
    quiet = []
    for bank in range(4):
        quiet.append(case.mac(bank, None, ni, vlan))
    target = members[1]
    keys = []
    for inject in (0x80 | 10, 0x80 | 124, 0x80 | 7 | 0x8000 | (99 << 8), 0x80 | 50, 0x80 | 60 | 0x8000 | (61 << 8)):
        mac = case.mac(1 + 2 * (len(keys) & 1), None, ni, vlan)
        key = fdb_key(ni, vlan, mac)
        bank, set_index = fdb_place(key)
        case.table_write(TABLE_FDB, (bank << 10) | (set_index << 2) | 1, fdb_entry(mac, vlan, ni, target),
                         inject=inject)
        keys.append((mac, key, bank, set_index))
    for mac, key, bank, set_index in keys[:3]:
        case.header(sender, mac, quiet[bank - 1], gap=8)
        case.wait(40)
    case.header(sender, keys[0][0], quiet[keys[0][2] - 1], gap=8)
    case.drain()
    case.check_counters()
    case.check_irq_status()

    # learn over an uncorrectable way
    case.label(4)
    mac, key, bank, set_index = keys[2]
    case.header(members[2], BROADCAST, mac, gap=8)
    case.wait(40)
    case.header(sender, mac, quiet[bank - 1], gap=8)
    case.drain()
    case.check_counters()
    case.check_irq_status()

    # list parity
    case.label(5)
    case.context(1410, 0x82, 0, 820)
    case.member_list(0x82, [1410, 1411, 1412], 200)
    case.table_write(TABLE_HEAD, 0x82, head_word(200, 2), inject=0x80 | 12)
    case.context(1420, 0x83, 0, 830)
    case.member_list(0x83, [1420, 1421, 1422, 1423, 1424, 1425], 210)
    case.table_write(TABLE_NODE, 211, node_word(1423, 1424, 212, 0), inject=0x80 | 40)
    case.header(1410, BROADCAST, case.mac(), gap=8)
    case.header(1420, BROADCAST, case.mac(), gap=8)
    case.drain()
    case.check_counters()
    case.check_irq_status()
    case.irq(1)
    case.write(REG_IRQ_ENABLE, 0x10)
    case.irq(0)
    case.write(REG_IRQ_ENABLE, 0x1F)
    case.irq(1)
    case.clear_irq()
    case.irq(0)

    # table reads of damaged words
    case.label(6)
    case.table_read(TABLE_CONTEXT, single)
    case.table_read(TABLE_CONTEXT, check_bit)
    case.table_read(TABLE_CONTEXT, double)
    for mac, key, bank, set_index in keys[3:]:
        case.table_read(TABLE_FDB, (bank << 10) | (set_index << 2) | 1)
    case.table_read(TABLE_HEAD, 0x82)
    case.table_read(TABLE_NODE, 211)
    case.table_read(TABLE_NODE, 210)

    # injected pairs whose positions differ in one bit, both ways round, so
    # that a position bit taken wrong makes the two flips cancel. A clean
    # write to the same way of another set follows each one, to show that no
    # injection is left behind in the pending-write buffer.
    case.label(7)
    for bit in range(7):
        for high_first in (0, 1):
            step = 2 * bit + high_first
            low = 0b0101010 & ~(1 << bit)
            first, second = (low | (1 << bit), low) if high_first else (low, low | (1 << bit))
            inject = 0x80 | first | 0x8000 | (second << 8)
            bank, way = step % 4, (step // 4 + step) % 4
            for set_index, damage in ((60 + step, inject), (90 + step, 0)):
                index = (bank << 10) | (set_index << 2) | way
                entry = fdb_entry(case.random.getrandbits(48), case.random.getrandbits(12), case.random.getrandbits(8),
                                  case.random.getrandbits(11), valid=step & 1, static=step >> 1 & 1,
                                  age=case.random.getrandbits(4), spare=case.random.getrandbits(35))
                case.table_write(TABLE_FDB, index, entry, inject=damage)
                case.table_read(TABLE_FDB, index)
            if bit < 6:
                low = 0b010101 & ~(1 << bit)
                if bit == 5:
                    low = 0b000110
                first, second = (low | (1 << bit), low) if high_first else (low, low | (1 << bit))
                session = 1500 + step
                case.context(session, 0x81, step & 3, step, learn=step & 1, spare=case.random.getrandbits(8),
                             inject=0x80 | first | 0x8000 | (second << 8))
                case.table_read(TABLE_CONTEXT, session)
                node = 900 + step
                case.table_write(TABLE_NODE, node, node_word(step, 2047 - step, node ^ 0x155, step & 1,
                                                             case.random.getrandbits(28)),
                                 inject=0x80 | first | 0x8000 | (second << 8))
                case.table_read(TABLE_NODE, node)
            if bit < 5:
                low = 0b01010 & ~(1 << bit)
                first, second = (low | (1 << bit), low) if high_first else (low, low | (1 << bit))
                head_ni = 0xC0 + step
                case.table_write(TABLE_HEAD, head_ni, head_word(step * 37, step * 61, step & 1,
                                                                case.random.getrandbits(9)),
                                 inject=0x80 | first | 0x8000 | (second << 8))
                case.table_read(TABLE_HEAD, head_ni)
    case.check_counters()
    case.check_irq_status()
    case.clear_irq()

    # every single-bit error of every way decoder, read back through the
    # word that holds it, and every one of the context word
    case.label(8)
    for bank in range(4):
        for way in range(4):
            index = (bank << 10) | ((20 + way) << 2) | way
            entry = fdb_entry(case.random.getrandbits(48), case.random.getrandbits(12), case.random.getrandbits(8),
                              case.random.getrandbits(11), age=case.random.getrandbits(4),
                              spare=case.random.getrandbits(35))
            for position in range(120):
                case.table_write(TABLE_FDB, index, entry, inject=0x80 | position)
                case.table_read(TABLE_FDB, index, mask=0xFFFFFFFF << (32 * (position // 32)) & ((1 << 120) - 1))
    session = 1600
    word = context_word(0x5A, 2, 0xA5A, 1, 1, 0x96)
    for position in range(39):
        case.table_write(TABLE_CONTEXT, session, word, inject=0x80 | position)
        case.table_read(TABLE_CONTEXT, session)
    case.check_counters()
    case.check_irq_status()
    case.clear_irq()

    # A scrub is skipped when its decision finds no free entry. With four
    # entries, an aging step issued in one of the two cycles behind a lookup
    # reserves all of them, so lookups during a scan skip some scrubs. Every read that sees
    # the error either scrubs it or counts a skip, and each injected error is
    # scrubbed once, so CORR_COUNT rises by the skips plus one per error.
    case.label(9)
    targets = []
    for bank in range(4):
        target = case.mac(bank, None, ni, vlan)
        set_index = fdb_place(fdb_key(ni, vlan, target))[1]
        targets.append((target, (bank << 10) | (set_index << 2) | 3))
    case.write(REG_AGE_PERIOD, 300)
    case.write(REG_CTRL, CTRL_ENABLE | CTRL_LEARN | CTRL_AGING)
    case.command(OP_ECC_MARK)
    attempts = 16
    for attempt in range(attempts):
        target, index = targets[attempt % 4]
        case.table_write(TABLE_FDB, index, fdb_entry(target, vlan, ni, members[3], static=1),
                         inject=0x80 | (attempt * 37 + 5) % 128)
        for repeat in range(4):
            case.header(sender, target, 0x010000000000 | case.random.getrandbits(40), gap=repeat * 3)
        case.drain(4)
    case.write(REG_CTRL, CTRL_ENABLE | CTRL_LEARN)
    case.write(REG_AGE_PERIOD, 0)
    case.wait(3000)
    for target, index in targets:
        case.table_read(TABLE_FDB, index, check_status=False)
        case.table_read(TABLE_FDB, index)
    least = 1 if PENDING_DEPTH == 4 else 0
    case.command(OP_ECC_CHECK, b32=attempts, c32=least)

    # the scans also read the ways left uncorrectable above
    if any(way[1] == 2 for rows in case.model.fdb for ways in rows for way in ways):
        case.model.irq_status |= IRQ_UNCORRECTABLE
    case.check_irq_status()
    case.save()


def fdb():
    case = Case("fdb", 16)
    case.label(1)
    case.start()
    members = spread_sessions(50, 8, 241)
    ni, vlan = 0x91, 910
    world = World(case, [(ni, 0, vlan, members)])
    world.learn_all(per_session=1, gap=6)
    case.drain()
    known = world.stations

    # learn then lookup at distances 1 to 8, idle bank
    case.label(2)
    for distance in range(1, 9):
        mac = case.mac()
        case.header(members[0], BROADCAST if distance % 2 else known[0][1], mac, gap=8)
        case.header(members[1], mac, case.mac(), gap=distance)
        case.drain(4)

    # the same with a queue in front of the bank
    for distance in range(1, 9):
        bank = distance & 3
        busy = [case.mac(bank, 5 + distance, ni, vlan) for _ in range(2)]
        for session in members[2:4]:
            case.header(session, busy[0], busy[1], gap=8)
        case.drain(4)
        for index in range(3):
            case.header(members[2 + index % 2], busy[index % 2], busy[1 - index % 2], gap=0)
        mac = case.mac(bank, None, ni, vlan)
        case.header(members[4], BROADCAST, mac, gap=0)
        case.header(members[5], mac, case.mac(), gap=distance)
        case.drain(4)

    # a second key of the same set in the window
    for distance in range(3, 9):
        mac = case.mac()
        bank, set_index = fdb_place(fdb_key(ni, vlan, mac))
        other = case.mac(bank, set_index, ni, vlan)
        case.header(members[0], BROADCAST, mac, gap=8)
        case.header(members[6], BROADCAST, other, gap=1)
        case.header(members[1], mac, case.mac(), gap=distance - 2)
        case.header(members[2], other, case.mac(), gap=0)
        case.drain(4)
        case.find(fdb_key(ni, vlan, mac), members[0])
        case.find(fdb_key(ni, vlan, other), members[6])

    # one key learned twice, by one session and by two
    case.label(3)
    for distance in range(1, 9):
        mac = case.mac()
        case.header(members[3], BROADCAST, mac, gap=8)
        mover = members[3] if distance % 2 else members[7]
        case.header(mover, BROADCAST, mac, gap=distance)
        case.header(members[0], mac, case.mac(), gap=2)
        case.drain(4)
        case.find(fdb_key(ni, vlan, mac), mover)

    # A station that moves while its first entry is still pending is written
    # back from the merged copy. Keys and sessions mostly of ones, then
    # mostly of zeros, carry every bit of the merge in both values.
    node = world.next_node
    pairs = ((0xEE, (2046, 2045)), (0x11, (1, 2)))
    for pair_ni, pair in pairs:
        for session in pair:
            case.context(session, pair_ni, 1, 0x800 | pair_ni)
        node = case.member_list(pair_ni, list(pair), node)
    for pair_ni, pair in pairs:
        ones = pair_ni == 0xEE
        for bank in range(4):
            for distance in range(1, 4):
                vid = 0xFFF ^ (1 << (distance + 4 * bank) % 12) if ones else 1 << (distance + 4 * bank) % 12
                while True:
                    scatter = 0
                    for _ in range(3):
                        scatter |= 1 << case.random.randrange(48)
                    mac = (0xFEFFFFFFFFFF & ~scatter) if ones else (scatter & ~(1 << 40))
                    if mac and fdb_place(fdb_key(pair_ni, vid, mac))[0] == bank and mac not in case.used_macs:
                        break
                case.used_macs.add(mac)
                tag = {"outer": 0x2000 | vid}
                case.header(pair[0], BROADCAST, mac, gap=8, **tag)
                case.header(pair[1], BROADCAST, mac, gap=distance, **tag)
                case.drain(4)
                case.find(fdb_key(pair_ni, vid, mac), pair[1], FIND_WAY)
    world.next_node = node

    # back to back on one set
    for repeat in range(4):
        bank = repeat
        set_index = 100 + repeat
        macs = [case.mac(bank, set_index, ni, vlan) for _ in range(3)]
        case.header(members[1], BROADCAST, macs[0], gap=8)
        case.header(members[2], macs[0], macs[1], gap=0)
        case.header(members[3], macs[1], macs[2], gap=0)
        case.header(members[4], macs[2], macs[0], gap=0)
        case.header(members[5], macs[0], macs[2], gap=0)
        case.drain(4)
        for slot in range(4):
            case.table_read(TABLE_FDB, (bank << 10) | (set_index << 2) | slot)

    # static entries, station moves and victim choice
    case.label(4)
    bank, set_index = 3, 200
    statics = [case.mac(bank, set_index, ni, vlan) for _ in range(4)]
    for way, mac in enumerate(statics):
        case.station(members[way], mac, way, static=1)
    newcomer = case.mac(bank, set_index, ni, vlan)
    case.header(members[5], statics[0], newcomer, gap=8)
    case.header(members[6], BROADCAST, statics[1], gap=8)
    case.header(members[7], statics[1], case.mac(), gap=8)
    case.header(members[0], newcomer, case.mac(), gap=8)
    case.drain()
    for way in range(4):
        case.table_read(TABLE_FDB, (bank << 10) | (set_index << 2) | way)

    bank, set_index = 0, 201
    aged = [case.mac(bank, set_index, ni, vlan) for _ in range(4)]
    for way, (mac, age, static) in enumerate(zip(aged, (3, 9, 9, 12), (0, 0, 0, 1))):
        case.station(members[way], mac, way, static=static, age=age)
    for index in range(3):
        case.header(members[5], BROADCAST, case.mac(bank, set_index, ni, vlan), gap=8)
        case.drain(4)
        for way in range(4):
            case.table_read(TABLE_FDB, (bank << 10) | (set_index << 2) | way)
    case.header(members[6], BROADCAST, aged[3], gap=8)
    case.header(members[1], aged[3], case.mac(), gap=8)
    case.drain()
    case.check_counters()
    case.check_irq_status()

    # learn and lookup with aging steps in the window. An aging step may hold
    # the pending entries, so a learn may be dropped and its lookup then floods.
    case.label(5)
    case.write(REG_AGE_PERIOD, 300)
    case.write(REG_CTRL, CTRL_ENABLE | CTRL_LEARN | CTRL_AGING)
    case.command(OP_LDROP_MARK)
    for distance in range(1, 9):
        mac = case.mac()
        dropped = copy.deepcopy(case.model)
        dropped.learn_enable = False
        dropped.header(header_word(members[0], BROADCAST, mac, 0))
        dropped.learn_enable = True
        case.header(members[0], BROADCAST, mac, gap=20)
        case.header(members[1], mac, case.mac(), gap=distance, alternative=dropped)
        case.drain(4)
    case.command(OP_LDROP_CHECK, flags=LDROP_UNDER_AGING)
    case.write(REG_CTRL, CTRL_ENABLE | CTRL_LEARN)
    case.drain(400)

    # ages read back after counted scans. A tick comes every AGE_PERIOD
    # cycles, and the period is long enough for a scan of an idle bank to end
    # well before the reads and for the reads to end before the next tick.
    case.label(6)
    case.wait(3000)
    period = 5000
    witness_ages = (6, 14, 0, 13)
    witness_kinds = ((1, 15, 1), (1, 7, 1), (0, 3, 0), (1, 0, 1))
    for bank in range(4):
        for way in range(4):
            age = witness_ages[(way + bank) % 4]
            case.table_write(TABLE_FDB, (bank << 10) | (255 << 2) | way,
                             fdb_entry(case.mac(), vlan, ni, members[way], age=age))
            static, age, valid = witness_kinds[(way + bank) % 4]
            case.table_write(TABLE_FDB, (bank << 10) | (254 << 2) | way,
                             fdb_entry(case.mac(), vlan, ni, members[4 + way], valid=valid, static=static, age=age))
    case.write(REG_AGE_PERIOD, period)
    case.write(REG_CTRL, CTRL_ENABLE | CTRL_LEARN | CTRL_AGING)
    case.mark_time()
    for scan in range(1, 4):
        case.wait_until(scan * period + 2000)
        case.model.age_scan()
        for bank in range(4):
            for way in range(4):
                case.table_read(TABLE_FDB, (bank << 10) | (255 << 2) | way)
        case.wait_until(scan * period + period - 300)

    # every learned entry ages out, static ones stay. The entry that started
    # at age 0 in the last set of each bank is the youngest of its bank.
    case.write(REG_AGE_PERIOD, 300)
    for bank in range(4):
        way = (2 - bank) % 4
        index = (bank << 10) | (255 << 2) | way
        entry = case.model.fdb[bank][255][way][0]
        case.table_poll(TABLE_FDB, index, (entry & ~(1 << 79)) | (0xF << 81), gap=400, tries=120)
    case.write(REG_CTRL, CTRL_ENABLE | CTRL_LEARN)
    case.write(REG_AGE_PERIOD, 0)
    case.wait(3000)
    case.model.age_out()
    for bank in range(4):
        for set_index in (254, 255):
            for way in range(4):
                case.table_read(TABLE_FDB, (bank << 10) | (set_index << 2) | way)
    case.header(members[2], known[1][1], case.mac(), gap=8)
    case.header(members[2], statics[2], case.mac(), gap=8)
    case.drain()

    # bursts of new stations into one bank, first alone and then while aging runs
    case.label(7)
    burst_bank = 2
    targets = [case.mac(burst_bank, None, ni, vlan) for _ in range(8)]
    for session, mac in zip(members, targets):
        case.header(session, BROADCAST, mac, gap=8)
    case.drain()
    used_sets = set(fdb_place(fdb_key(ni, vlan, mac))[1] for mac in targets)

    def burst(length):
        result = []
        while len(result) < length:
            mac = case.mac(burst_bank, None, ni, vlan)
            set_index = fdb_place(fdb_key(ni, vlan, mac))[1]
            if set_index not in used_sets:
                used_sets.add(set_index)
                result.append(mac)
        for index, mac in enumerate(result):
            case.header(members[index % 8], targets[(index + 3) % 8], mac, gap=0)
        case.drain()
        return result

    case.command(OP_LDROP_MARK)
    for index, mac in enumerate(burst(24)):
        case.find(fdb_key(ni, vlan, mac), members[index % 8], FIND_WAY)
    case.command(OP_LDROP_CHECK, flags=LDROP_EXACT, b32=24)

    case.write(REG_AGE_PERIOD, 40)
    case.write(REG_CTRL, CTRL_ENABLE | CTRL_LEARN | CTRL_AGING)
    case.command(OP_LDROP_MARK)
    stations = burst(24)
    case.write(REG_CTRL, CTRL_ENABLE | CTRL_LEARN)
    case.drain(600)
    for index, mac in enumerate(stations):
        case.find(fdb_key(ni, vlan, mac), members[index % 8], FIND_COUNT)
    case.command(OP_LDROP_CHECK, b32=24)

    # a learn never refreshes or moves a static entry, whatever its age
    case.label(8)
    case.mark_counters()
    bank, set_index = 0, 202
    pinned = [case.mac(bank, set_index, ni, vlan) for _ in range(4)]
    for way, (mac, age) in enumerate(zip(pinned, (9, 1, 15, 4))):
        case.station(members[way], mac, way, static=1, age=age)
    case.header(members[0], BROADCAST, pinned[0], gap=8)
    case.header(members[5], pinned[0], pinned[1], gap=8)
    case.header(members[2], BROADCAST, pinned[2], gap=8)
    case.header(members[6], pinned[3], pinned[3], gap=8)
    case.drain()
    for way in range(4):
        case.table_read(TABLE_FDB, (bank << 10) | (set_index << 2) | way)

    # a stored key one bit away from the lookup key never hits, in any bank,
    # way and key bit. Every fifth lookup has its own key in way 3.
    lonely = 1990
    lonely_ni, lonely_vlan = 0x92, 0xABC
    case.context(lonely, lonely_ni, 0, lonely_vlan, learn=0)
    case.member_list(lonely_ni, [lonely], world.next_node)
    for round_index in range(4 * 68):
        bank = round_index % 4
        mac = case.mac(bank, None, lonely_ni, lonely_vlan)
        key = fdb_key(lonely_ni, lonely_vlan, mac)
        set_index = fdb_place(key)[1]
        for way in range(4):
            near = key ^ (1 << ((round_index // 4 + 17 * way) % 68))
            if way == 3 and round_index % 5 == 0:
                near = key
            session = lonely
            while session == lonely:
                session = case.random.getrandbits(11)
            case.table_write(TABLE_FDB, (bank << 10) | (set_index << 2) | way,
                             fdb_entry(bits(near, 47, 0), bits(near, 59, 48), bits(near, 67, 60), session))
        case.header(lonely, mac, case.mac(), gap=0)
        case.drain(2)
    case.check_counters(skip=("ldrop",))

    # learns behind a table write in a backlogged bank. Every header sends a
    # lookup and a learn to one set, so the bank issues one request in two
    # cycles and its queue fills. The table write reserves four entries for
    # the three cycles up to its decision. With four entries in all, the
    # request after it or the one after that is a learn and is dropped.
    case.label(9)
    least = 1 if PENDING_DEPTH == 4 else 0
    for bank in range(4):
        set_index = 150 + bank
        holder = members[2 + bank]
        target = case.mac(bank, set_index, ni, vlan)
        moving = case.mac(bank, set_index, ni, vlan)
        case.header(holder, BROADCAST, target, gap=8)
        case.header(members[0], BROADCAST, moving, gap=8)
        case.drain()
        case.command(OP_LDROP_MARK)
        for index in range(60):
            case.header(members[index % 2], target, moving, gap=0)
        other = 160 + bank
        case.table_write(TABLE_FDB, (bank << 10) | (other << 2) | 3,
                         fdb_entry(case.mac(), 0x5A5, 0xA5, 0x2AA, age=5, spare=case.random.getrandbits(35)))
        case.drain()
        case.command(OP_LDROP_CHECK, flags=LDROP_AT_MOST, b32=3, c32=least)
        case.find(fdb_key(ni, vlan, moving), members[1])
        case.table_read(TABLE_FDB, (bank << 10) | (other << 2) | 3)
    case.check_counters(skip=("ldrop",))

    # A learn that scrubs a corrected way and inserts into another one, with
    # up to two learns of other sets just ahead of it, so that its writes
    # take later pending entries. Each write must still reach its own way.
    case.label(10)
    case.mark_counters()
    for bank in range(4):
        for ahead in range(3):
            for damaged in range(4):
                mac = case.mac(bank, None, ni, vlan)
                set_index = fdb_place(fdb_key(ni, vlan, mac))[1]
                base = (bank << 10) | (set_index << 2)
                for way in range(4):
                    if way != damaged:
                        case.table_write(TABLE_FDB, base | way, fdb_entry(case.mac(), vlan, ni, members[way], valid=0))
                case.table_write(TABLE_FDB, base | damaged,
                                 fdb_entry(case.mac(), case.random.getrandbits(12), case.random.getrandbits(8),
                                           case.random.getrandbits(11), age=case.random.getrandbits(4)),
                                 inject=0x80 | case.random.randrange(128))
                earlier = []
                while len(earlier) < ahead:
                    other = case.mac(bank, None, ni, vlan)
                    if fdb_place(fdb_key(ni, vlan, other))[1] != set_index:
                        earlier.append(other)
                for index, other in enumerate(earlier):
                    case.header(members[4 + index], BROADCAST, other, gap=0)
                case.header(members[7], BROADCAST, mac, gap=0)
                case.drain(4)
                case.find(fdb_key(ni, vlan, mac), members[7], FIND_WAY)
                for index, other in enumerate(earlier):
                    case.find(fdb_key(ni, vlan, other), members[4 + index], FIND_WAY)
                case.table_read(TABLE_FDB, base | damaged)
    case.check_counters(skip=("ldrop",))

    # Four learns of new stations issued back to back take the whole
    # pending-write buffer, and the last one is decided into its last entry.
    # They queue behind headers whose lookup and learn fall on one set. Each
    # of these requests is held a cycle behind the other, and the learn writes
    # nothing because it refreshes an entry of age 0. The last learn inserts
    # into each way in turn of a set whose other ways hold stations, which are
    # looked up in the buffer's window and after the drain.
    case.label(11)
    case.mark_counters()

    def empty_set_mac(bank, taken):
        while True:
            mac = case.mac(bank, None, ni, vlan)
            set_index = fdb_place(fdb_key(ni, vlan, mac))[1]
            ways = case.model.fdb[bank][set_index]
            if set_index not in taken and not any(case.model.way_valid(way) for way in ways):
                taken.add(set_index)
                return mac, set_index

    for bank in range(4):
        for way in range(4):
            taken = set()
            target, held_set = empty_set_mac(bank, taken)
            refreshed = case.mac(bank, held_set, ni, vlan)
            case.station(members[1], target)
            case.station(members[0], refreshed)
            last, last_set = empty_set_mac(bank, taken)
            base = (bank << 10) | (last_set << 2)
            residents = {}
            for other in range(4):
                if other == way:
                    case.table_write(TABLE_FDB, base | other, fdb_entry(case.mac(), vlan, ni, members[other], valid=0))
                else:
                    residents[other] = case.mac(bank, last_set, ni, vlan)
                    case.station(members[2 + other], residents[other], other)
            learned = [empty_set_mac(bank, taken)[0] for _ in range(3)] + [last]

            case.command(OP_LDROP_MARK)
            for _ in range(8):
                case.header(members[0], target, refreshed, gap=0)
            for index, mac in enumerate(learned):
                case.header(members[4 + index], BROADCAST, mac, gap=0)
            for mac in list(residents.values()) + [last]:
                case.header(members[1], mac, target, gap=0)
            case.drain(4)

            for index, mac in enumerate(learned):
                case.find(fdb_key(ni, vlan, mac), members[4 + index], FIND_WAY)
            case.command(OP_LDROP_CHECK, flags=LDROP_EXACT, b32=len(learned))
            for other in range(4):
                case.table_read(TABLE_FDB, base | other)
            for mac in list(residents.values()) + [last]:
                case.header(members[1], mac, target, gap=8)
            case.drain(4)
    case.check_counters(skip=("ldrop",))
    case.save()


def registers():
    case = Case("regs", 17)
    case.label(1)
    case.poll(REG_STATUS, 1, 1)
    case.read(REG_ID, 0x45420100)
    for address in (REG_CTRL, REG_AGE_PERIOD, REG_IRQ_ENABLE, REG_ECC_INJECT):
        case.read(address, 0)
    case.check_command()
    case.read(REG_IRQ_STATUS, 0x10, 0x1F)
    case.check_counters()
    writable = ((REG_CTRL, 0x7), (REG_AGE_PERIOD, 0xFFFFFFFF), (REG_IRQ_ENABLE, 0x1F), (REG_ECC_INJECT, 0xFFFF),
                (REG_TBL_INDEX, 0xFFF), (REG_TBL_DATA, 0xFFFFFFFF), (REG_TBL_DATA + 4, 0xFFFFFFFF),
                (REG_TBL_DATA + 8, 0xFFFFFFFF), (REG_TBL_DATA + 12, 0xFFFFFFFF))
    for address, mask in writable:
        for value in (0xA5A5A5A5, 0x5A5A5A5A, 0xFFFFFFFF):
            case.write(address, value & mask)
            case.read(address, value & mask, mask)
        case.write(address, 0)
        case.read(address, 0, mask)

    # the same with accesses left running, so that a response waits in the
    # second entry of its output buffer, and with refused addresses between
    unlisted = (0x001C, 0x002C, 0x0064, 0x0068, 0x0080, 0x0100, 0x1000, 0x8000, 0xFFFC)
    for step, value in enumerate((0xA5A5A5A5, 0x5A5A5A5A, 0xFFFFFFFF, 0x0F0F0F0F, 0xF0F0F0F0, 0)):
        for index, (address, mask) in enumerate(writable):
            case.write(address, (value ^ (index * 0x01010101)) & mask, wait=False)
            case.write(unlisted[(index + step) % len(unlisted)], value, RESP_SLVERR, wait=False)
        case.sync()
        for index, (address, mask) in enumerate(writable):
            case.read(address, (value ^ (index * 0x01010101)) & mask, mask, wait=False)
            case.read(unlisted[(index + step) % len(unlisted)], 0, 0xFFFFFFFF, RESP_SLVERR, wait=False)
            case.read(REG_ID, 0x45420100, wait=False)
        case.sync()
    for address, mask in writable:
        case.write(address, 0)
    case.forget_table_data()
    for address in unlisted:
        case.read(address, 0, 0xFFFFFFFF, RESP_SLVERR)
        case.write(address, 0x12345678, RESP_SLVERR)
    case.read(REG_CTRL, 0, 0x7)

    # interrupt line
    case.irq(0)
    case.write(REG_IRQ_ENABLE, 0x10)
    case.irq(1)
    case.write(REG_IRQ_STATUS, 0x0F)
    case.irq(1)
    case.write(REG_IRQ_STATUS, 0x10)
    case.irq(0)
    case.read(REG_IRQ_STATUS, 0, 0x1F)
    case.write(REG_IRQ_ENABLE, 0x1F)

    # every table through the register map
    case.label(2)
    for session, spare in ((0, 0xA5), (1, 0x5A), (1023, 0xFF), (1024, 0x01), (2047, 0x80)):
        case.table_write(TABLE_CONTEXT, session, context_word(session & 0xFF, session & 3, session & 0xFFF,
                                                              1, 1, spare))
    case.check_command()
    for session in (0, 1, 1023, 1024, 2047):
        case.table_read(TABLE_CONTEXT, session)
    case.check_command()
    rows = []
    for bank, set_index, way in ((0, 0, 0), (1, 255, 3), (2, 128, 1), (3, 1, 2), (3, 255, 0)):
        index = (bank << 10) | (set_index << 2) | way
        entry = fdb_entry(case.random.getrandbits(48), case.random.getrandbits(12), case.random.getrandbits(8),
                          case.random.getrandbits(11), valid=way & 1, static=way >> 1 & 1,
                          age=case.random.getrandbits(4), spare=case.random.getrandbits(35))
        case.table_write(TABLE_FDB, index, entry)
        rows.append(index)
    case.check_command()
    for index in rows:
        case.table_read(TABLE_FDB, index)
    case.check_command()
    for ni, first, count, spare in ((0, 0, 1, 0x1FF), (255, 1023, 1024, 0), (0x42, 512, 7, 0x0AA)):
        case.table_write(TABLE_HEAD, ni, head_word(first, count, 1, spare))
    case.check_command()
    for ni in (0, 255, 0x42):
        case.table_read(TABLE_HEAD, ni)
    case.check_command()
    for node in (0, 255, 256, 511, 512, 767, 768, 1023):
        word = node_word(node, 2047 - node, (node * 7) & 0x3FF, node & 1, case.random.getrandbits(28))
        case.table_write(TABLE_NODE, node, word)
    case.check_command()
    for node in (0, 255, 256, 511, 512, 767, 768, 1023):
        case.table_read(TABLE_NODE, node)
    case.check_command()

    # headers and counters
    case.label(3)
    case.write(REG_CTRL, CTRL_LEARN)
    members = [300, 301, 302]
    for session in members:
        case.context(session, 0x30, 0, 33)
    case.member_list(0x30, members, 600)
    case.context(303, 0x30, 3, 33)
    case.context(304, 0x30, 0, 33, valid=0)
    station = case.mac()
    case.header(300, BROADCAST, station, gap=0)
    case.command(OP_NO_ACCEPT, a16=60)
    case.write(REG_CTRL, CTRL_ENABLE | CTRL_LEARN)
    case.header(301, station, case.mac(), gap=0)
    case.drain()

    # a change of the learn enable takes effect some cycles after its write
    case.write(REG_CTRL, CTRL_ENABLE)
    case.wait(50)
    unlearned = case.mac()
    case.header(302, case.mac(), unlearned, gap=0)
    case.header(301, unlearned, case.mac(), gap=2)
    case.drain()
    case.write(REG_CTRL, CTRL_ENABLE | CTRL_LEARN)
    case.wait(50)
    learned = case.mac()
    case.header(301, case.mac(), learned, gap=2)
    case.header(302, learned, case.mac(), gap=2)
    case.header(301, learned, case.mac(), gap=2)
    case.header(303, learned, case.mac(), gap=2)
    case.header(303, learned, case.mac(), outer=0x0021, gap=2)
    case.header(304, learned, case.mac(), gap=2)
    case.drain()
    case.check_counters()
    ni, vlan = 0x30, 33
    case.find(fdb_key(ni, vlan, learned), 301)
    case.save()


def reset_world(case, learn):
    members = spread_sessions(60, 6, 301)
    world = World(case, [(0xA1, 0, 1001, members[:3]), (0xA2, 1, 1002, members[3:])])
    case.context(1900, 0xA1, 0, 1001, valid=0)
    if learn:
        world.learn_all(per_session=2, gap=6)
    else:
        for session in members:
            for _ in range(2):
                mac = case.mac()
                world.stations.append((session, mac))
                case.station(session, mac)
    case.drain()
    return world


def core_reset():
    case = Case("core_reset", 18)
    case.label(1)
    case.start()
    world = reset_world(case, learn=True)
    saved = [station for station in world.stations]
    for iteration in range(24):
        case.label(10 + iteration)
        for index in range(24):
            world.known_header(gap=case.random.choice([0, 0, 1, 3]))
        case.model.reset_core()
        case.label(40 + iteration)
        world.stations = []
        for session, mac in saved[:4]:
            world.stations.append((session, mac))
            case.header(session, BROADCAST, mac, gap=0, **world.tags(session))
        case.drain()
        for index in range(4):
            world.known_header(gap=1)
        case.drain()
        case.check_counters()
        for session, mac in saved[4:6]:
            ni, vlan = case.model.resolve(header_word(session, 0, mac, 0, **world.tags(session)))
            case.find(fdb_key(ni, vlan, mac), mode=FIND_ABSENT)
        world.stations = [station for station in saved]
        for session, mac in saved[4:]:
            case.header(session, BROADCAST, mac, gap=2, **world.tags(session))
        case.drain()
    case.save()


def reg_reset():
    case = Case("reg_reset", 19)
    case.label(1)
    case.start()
    world = reset_world(case, learn=False)
    ni, vlan = 0xA1, 1001
    owners = world.sessions[0xA1][1:3]
    busy = [case.mac(1, 9, ni, vlan) for _ in range(2)]
    for owner, mac in zip(owners, busy):
        case.station(owner, mac)
    assert not bits(case.model.fdb[1][9][3][0], 79, 79)

    # The busy set keeps the bank's queue and its credits full, so that an
    # FDB write waits at the crossbar when the register reset meets it, and a
    # context write waits for the headers held at the ingress.
    def traffic():
        for index in range(40):
            if index % 8 == 7:
                world.known_header(gap=0)
            else:
                side = index // 2 % 2
                case.header(owners[side], busy[1 - side], busy[side], gap=0)
        case.drain()

    # Every learn here refreshes an entry of its own session at age 0, so a
    # dropped learn changes nothing but LDROP_COUNT. Without a table write no
    # learn may be dropped.
    for repeat in range(3):
        traffic()
    case.check_counters()
    case.command(OP_LDROP_MARK)

    # An FDB write reserves four entries from its issue until its decision
    # three cycles later, and the bank takes one request a cycle, so at most
    # three learns can meet that reservation. The bench writes the FDB in the
    # first 28 iterations and a context word in the last 16.
    for iteration in range(44):
        case.label(10 + iteration)
        traffic()
        case.check_counters(skip=("ldrop",))
        case.command(OP_LDROP_CHECK, flags=LDROP_AT_MOST, b32=3 * min(iteration + 1, 28))
    case.save()


def both_reset():
    case = Case("both_reset", 20)
    case.label(1)
    case.start()
    world = reset_world(case, learn=True)
    saved = [station for station in world.stations]
    for iteration in range(24):
        case.label(10 + iteration)
        for index in range(20):
            world.known_header(gap=case.random.choice([0, 1, 2]))
        case.model.reset_core()
        case.model.reset_register()
        case.label(40 + iteration)
        world.stations = []
        case.model.learn_enable = True
        for session, mac in saved[:4]:
            world.stations.append((session, mac))
            case.header(session, BROADCAST, mac, gap=0, **world.tags(session))
        case.write(REG_CTRL, CTRL_ENABLE | CTRL_LEARN)
        case.write(REG_IRQ_ENABLE, 0x1F)
        case.drain()
        for index in range(4):
            world.known_header(gap=1)
        case.drain()
        case.check_counters()
        world.stations = [station for station in saved]
        for session, mac in saved[4:]:
            case.header(session, BROADCAST, mac, gap=2, **world.tags(session))
        case.drain()
    case.save()


def latency():
    case = Case("latency", 73)
    case.label(1)
    case.start()

    # two network instances that flood over two members, and invalid contexts
    others = case.random.sample([session for session in range(2048) if session not in (79, 363, 1700, 2047)], 16)
    invalid = [1700] + others[13:]
    for session in invalid:
        case.context(session, 0x90, 0, 900, valid=0)
    world = World(case, [(0x91, 0, 792, [363, 2047] + others[0:6]), (0x92, 0, 793, [79] + others[6:13])],
                  list_size=2)
    world.learn_all(per_session=3, gap=6)
    case.drain()
    case.check_counters()

    def destination(session):
        known = [station for station in world.known(session) if station[0] != session]
        return case.random.choice(known)[1]

    # unicasts between learned stations, drops at classification and
    # broadcasts over two members, without learning
    case.label(2)
    case.write(REG_CTRL, CTRL_ENABLE)
    for index in range(3000):
        choice = case.random.random()
        session, mac = case.random.choice(world.stations)
        if choice < 0.45:
            case.header(session, destination(session), mac, gap=0, **world.tags(session))
        elif choice < 0.75:
            case.header(case.random.choice(invalid), case.mac(), case.mac(), gap=0)
        else:
            case.header(session, BROADCAST, mac, gap=0, **world.tags(session))
    case.drain()
    case.check_counters()

    # Unicasts that each learn a new source. The sources avoid the sets of
    # the learned stations, because a learn that the bank drops would leave
    # the model's victim in place there.
    case.label(3)
    case.write(REG_CTRL, CTRL_ENABLE | CTRL_LEARN)
    station_places = set()
    for session, mac in world.stations:
        ni, vlan = case.model.resolve(header_word(session, 0, mac, 0, **world.tags(session)))
        station_places.add(fdb_place(fdb_key(ni, vlan, mac)))
    for index in range(800):
        session = case.random.choice(world.stations)[0]
        ni, vlan = case.model.resolve(header_word(session, 0, 0, 0, **world.tags(session)))
        source = case.mac()
        while fdb_place(fdb_key(ni, vlan, source)) in station_places:
            source = case.mac()
        case.header(session, destination(session), source, gap=0, **world.tags(session))
    case.drain()
    case.check_counters(skip=("ldrop",))
    for session, mac in world.stations[:12]:
        ni, vlan = case.model.resolve(header_word(session, 0, mac, 0, **world.tags(session)))
        case.find(fdb_key(ni, vlan, mac), session)
    case.save()


def main():
    for generator in (workload, flood, long_list, order, ecc, fdb, registers, core_reset, reg_reset, both_reset,
                      latency):
        generator()


if __name__ == "__main__":
    main()
