#!/usr/bin/env python3
"""Writes the testbench inputs and expected packets into tests/cases/.

Run from the repository root: python3 model/gen_cases.py
"""

import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rsc_model as m  # noqa: E402

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
OUT_DIR = os.path.join(ROOT, "tests", "cases")


def design_contexts():
    """CONTEXTS as the RTL package sets it; the case files follow it."""
    with open(os.path.join(ROOT, "rtl", "rsc_pkg.sv")) as handle:
        found = re.search(r"localparam\s+int\s+CONTEXTS\s*=\s*(\d+)\s*;", handle.read())
    return int(found.group(1))


CONTEXTS = design_contexts()
COMMAND = "python3 model/gen_cases.py"

# An op record holds, from bit 0, the header bytes [767:0], the ingress tuser [863:768], the tkeep count
# [870:864], the beat count [875:872], idle mac_clk cycles before the first beat [895:880], flags [897:896]
# and the op code [1023:1016]. Control ops use [11:0] for an address, [63:32] data, [95:64] a mask or a
# strobe, [127:96] a count, [159:128] a second argument and [161:160] the expected response. Record 0
# holds the op count, the expected packet count, the first op of the colliding flows and, in [511:256],
# the contexts compared exactly. An expected record holds the egress tuser [31:0], the header bytes
# [799:32] and the op of each descriptor [1055:800].
OP_BITS = 1024
EXPECT_BITS = 1088
OP_END = 0x00
OP_SEG = 0x01
OP_WRITE = 0x02
OP_READ = 0x03
OP_DRAIN = 0x04
OP_WAIT_SENT = 0x05
OP_WAIT_CYCLES = 0x06
OP_TREADY = 0x07
OP_MARK = 0x08
OP_CHECK_LEFT = 0x09
OP_CHECK_AGE = 0x0A
OP_WRITE_READ = 0x0B
OP_AGE_FLOOR = 0x0C
OP_FLUSH_CHECK = 0x0D
OP_CROWD_CHECK = 0x0E
OP_ORDER_CHECK = 0x0F
OP_HEADER = 0xFF

SEG_MAY_COALESCE = 1 << 0
SEG_FORCES_FLUSH = 1 << 1
SEG_CLOSED_BY_NEXT = 1 << 2

ADDRESS_BASE = 0xC0A5 << 32
AGE_NEVER = 4095


def address_of(index):
    return ADDRESS_BASE | (index << 12) | ((index * 0x40) & 0xFC0)


def payload_sum(rng, length):
    if length == 0:
        return 0
    return rng.randrange(1, 0x10000)


class Flow:
    """One TCP connection as flow steering hands it to a context."""

    def __init__(self, rng, ctx, ipv6=False, vlan=False, ts=True, ttl=64, tos=0):
        self.rng = rng
        self.ctx = ctx
        self.ipv6 = ipv6
        self.vlan = vlan
        self.ts = ts
        self.ttl = ttl
        self.tos = tos
        self.mac_dst = bytes([0x02, 0x00, 0x5E, rng.randrange(256), rng.randrange(256), rng.randrange(256)])
        self.mac_src = bytes([0x02, 0x1B, 0x21, rng.randrange(256), rng.randrange(256), rng.randrange(256)])
        self.vlan_tci = rng.randrange(1, 4095)
        if ipv6:
            self.src = bytes([0x20, 0x01, 0x0D, 0xB8]) + bytes(rng.randrange(256) for _ in range(12))
            self.dst = bytes([0x20, 0x01, 0x0D, 0xB8]) + bytes(rng.randrange(256) for _ in range(12))
        else:
            self.src = bytes([10, rng.randrange(256), rng.randrange(256), rng.randrange(1, 255)])
            self.dst = bytes([10, rng.randrange(256), rng.randrange(256), rng.randrange(1, 255)])
        self.sport = rng.randrange(1024, 65536)
        self.dport = rng.choice([80, 443, 5201, 8080, 11211])
        self.flow_label = rng.randrange(1 << 20)
        self.seq = rng.randrange(1 << 32)
        self.ack = rng.randrange(1 << 32)
        self.window = rng.randrange(0x400, 0x10000)
        self.tsval = rng.randrange(1 << 32)
        self.tsecr = rng.randrange(1 << 32)
        self.ident = rng.randrange(1 << 16)

    def rebound(self, **changes):
        """A new connection on the same context."""
        flow = Flow(self.rng, self.ctx, **changes)
        return flow

    def build(self, length, flags=m.TCP_ACK, seq=None, options=None, ce=False, ip_overrides=None, tpid=0x8100,
              ethertype=None):
        """Header bytes (96, zero beyond the header) of one segment."""
        rng = self.rng
        if seq is None:
            seq = self.seq
        if options is None:
            if self.ts:
                options = bytes([1, 1, 8, 10]) + self.tsval.to_bytes(4, "big") + self.tsecr.to_bytes(4, "big")
            else:
                options = b""
        tcp_len = 20 + len(options)
        tcp = bytearray(tcp_len)
        tcp[0:2] = self.sport.to_bytes(2, "big")
        tcp[2:4] = self.dport.to_bytes(2, "big")
        m.put32(tcp, 4, seq)
        m.put32(tcp, 8, self.ack)
        tcp[12] = (tcp_len // 4) << 4
        tcp[13] = flags
        m.put16(tcp, 14, self.window)
        tcp[20:] = options

        eth = bytearray(self.mac_dst + self.mac_src)
        if self.vlan:
            eth += tpid.to_bytes(2, "big") + self.vlan_tci.to_bytes(2, "big")
        tos = self.tos | (3 if ce else 0)
        if self.ipv6:
            eth += bytes([0x86, 0xDD])
            ip = bytearray(40)
            ip[0] = 0x60 | (tos >> 4)
            ip[1] = ((tos & 0xF) << 4) | (self.flow_label >> 16)
            m.put16(ip, 2, self.flow_label & 0xFFFF)
            m.put16(ip, 4, tcp_len + length)
            ip[6] = m.PROTO_TCP
            ip[7] = self.ttl
            ip[8:24] = self.src
            ip[24:40] = self.dst
        else:
            eth += bytes([0x08, 0x00])
            ip = bytearray(20)
            ip[0] = 0x45
            ip[1] = tos
            m.put16(ip, 2, 20 + tcp_len + length)
            m.put16(ip, 4, self.ident)
            m.put16(ip, 6, 0x4000)
            ip[8] = self.ttl
            ip[9] = m.PROTO_TCP
            ip[12:16] = self.src
            ip[16:20] = self.dst
        if ip_overrides:
            for offset, value in ip_overrides.items():
                ip[offset] = value
        if ethertype is not None:
            eth[-2:] = ethertype.to_bytes(2, "big")
        if not self.ipv6:
            m.put16(ip, 10, m.ipv4_header_checksum(ip))
        header = bytearray(eth + ip + tcp)
        csum = payload_sum(rng, length)
        layout = m.parse(bytes(header) + bytes(96), 1).layout
        if header[12:14] in (b"\x08\x00", b"\x86\xdd", b"\x81\x00") and len(header) >= layout.l4_offset + 18:
            m.put16(header, layout.l4_offset + 16, m.tcp_checksum(header, layout, csum))
        self.ident = (self.ident + 1) & 0xFFFF
        return bytes(header), csum

    def segment(self, length, psh=False, flags=None, seq=None, advance=True, new_flow=False, csum_ok=True,
                options=None, ce=False, ip_overrides=None, hdr_len=None, beats=2, garbage=False, tpid=0x8100,
                ethertype=None, keep_delta=0):
        if flags is None:
            flags = m.TCP_ACK | (m.TCP_PSH if psh else 0)
        header, csum = self.build(length, flags, seq, options, ce, ip_overrides, tpid, ethertype)
        if keep_delta:
            hdr_len = len(header) + keep_delta
        own_len = len(header)
        body = bytearray(header[:96]) + bytearray(max(0, 96 - len(header)))
        if garbage:
            for i in range(own_len, 96):
                body[i] = self.rng.randrange(256)
        segment = m.Segment(bytes(body), hdr_len if hdr_len is not None else min(own_len, 96), self.ctx,
                            length, csum, 0, new_flow=new_flow, csum_ok=csum_ok, beats=beats)
        if advance and seq is None:
            self.seq = (self.seq + length) & 0xFFFFFFFF
            self.ack = (self.ack + self.rng.choice([0, 0, 1448, 2896])) & 0xFFFFFFFF
            self.tsval = (self.tsval + self.rng.randrange(0, 3)) & 0xFFFFFFFF
            if self.rng.random() < 0.3:
                self.window = self.rng.randrange(0x400, 0x10000)
        return segment


class Case:
    """One run's inputs and expected packets."""

    def __init__(self, name, seed=1, exact=True):
        self.name = name
        self.rng = random.Random(seed)
        self.model = m.Model(CONTEXTS)
        self.ops = []
        self.expected = []
        self.exact_contexts = set(range(256)) if exact else set()
        self.segment_ops = 0

    # ops

    def _op(self, code, value=0):
        self.ops.append((code << 1016) | value)

    def seg(self, segment, gap=0):
        index = len(self.ops) + 1
        segment.address = address_of(index)
        segment.ident = index
        parsed = m.parse(segment.header, segment.length, segment.csum_ok)
        flags = 0
        if parsed.coalescable and segment.hdr_len == parsed.layout.hdr_len and not segment.new_flow:
            flags |= SEG_MAY_COALESCE
        packets = self.model.segment(segment)
        for packet in packets:
            if packet.kind == m.KIND_AGGREGATE and packet.segments[-1] is segment:
                flags |= SEG_FORCES_FLUSH
            elif packet.kind == m.KIND_AGGREGATE:
                self.ops[packet.segments[-1].ident - 1] |= SEG_CLOSED_BY_NEXT << 896
        self._record(packets)
        value = int.from_bytes(segment.header[:96], "little")
        value |= segment.tuser() << 768
        value |= (segment.hdr_len & 0x7F) << 864
        value |= (segment.beats & 0xF) << 872
        value |= (gap & 0xFFFF) << 880
        value |= flags << 896
        self._op(OP_SEG, value)
        self.segment_ops += 1
        return segment

    def _record(self, packets):
        for packet in packets:
            if packet.ctx in self.exact_contexts:
                self.expected.append(packet)

    def write(self, address, data, model=True, strobe=None):
        """A register write; the model follows it only after a drain."""
        if model:
            self._record(self.model.write(address, data, 0xF if strobe is None else strobe))
        value = (address & 0xFFF) | ((data & 0xFFFFFFFF) << 32) | (m.Model.response(address, True) << 160)
        if strobe is not None:
            value |= (strobe & 0xF) << 64 | 1 << 68
        self._op(OP_WRITE, value)

    def read(self, address, expect=0, mask=0):
        value = (address & 0xFFF) | ((expect & 0xFFFFFFFF) << 32) | ((mask & 0xFFFFFFFF) << 64)
        value |= m.Model.response(address, False) << 160
        self._op(OP_READ, value)

    def status(self):
        """STATUS after a drain: open aggregates, emit buffer and FIFO empty, no flush pending."""
        self.read(m.REG_STATUS, self.model.status(), 0x7FF)

    def drain(self):
        self._op(OP_DRAIN)

    def wait_sent(self):
        self._op(OP_WAIT_SENT)

    def wait_cycles(self, cycles):
        self._op(OP_WAIT_CYCLES, (cycles & 0xFFFFFFFF) << 96)

    def tready(self, percent, stall=0):
        self._op(OP_TREADY, ((percent & 0xFFFFFFFF) << 32) | ((stall & 0xFFFFFFFF) << 96))

    def mark(self, number):
        self._op(OP_MARK, (number & 0xFFFFFFFF) << 32)

    def check_left(self, first, last):
        """Every segment sent so far on contexts first..last has left."""
        self._op(OP_CHECK_LEFT, (first & 0xFF) | ((last & 0xFF) << 32))

    def write_read(self, address, data, mask=0xFFFFFFFF):
        """A write and a read of one register at one edge; the read sees the old value."""
        old = self.model.read(address)
        self._record(self.model.write(address, data))
        self._op(OP_WRITE_READ, (address & 0xFFF) | ((data & 0xFFFFFFFF) << 32) | ((mask & 0xFFFFFFFF) << 64)
                 | (old << 128))

    def age_floor(self, first, last, cycles, ceiling=0):
        """Aggregates of contexts first..last that no segment closed must have aged this long, and with a
        ceiling, every aggregate of them must leave within that many cycles of its first segment."""
        self._op(OP_AGE_FLOOR, (first & 0xFF) | ((last & 0xFF) << 32) | ((cycles & 0xFFFFFFFF) << 96)
                 | ((ceiling & 0xFFFFFFFF) << 128))

    def flush_check(self, first, last):
        """From here on, aggregates of contexts first..last that no segment closed must predate their FLUSH."""
        self._op(OP_FLUSH_CHECK, (first & 0xFF) | ((last & 0xFF) << 32) | ((1 if last >= first else 0) << 96))

    def crowd_check(self, least):
        """At least this many forced flushes of more than eight descriptors since the last check were
        followed at once by a flush of another context."""
        self._op(OP_CROWD_CHECK, (least & 0xFFFFFFFF) << 96)

    def order_check(self, contexts):
        """The next packets, up to four, leave for these contexts in this order."""
        assert 1 <= len(contexts) <= 4
        value = 0
        for i, ctx in enumerate(contexts):
            value |= (ctx & 0xFF) << (8 * i)
        self._op(OP_ORDER_CHECK, value | (len(contexts) << 96))

    def check_age(self, segment, limit):
        """The aggregate holding segment leaves by age expiry within its window."""
        self._op(OP_CHECK_AGE, ((limit & 0xFFFFFFFF) << 32) | ((segment.ident & 0xFFFFFFFF) << 96))

    def counters(self):
        for name in m.COUNTER_NAMES:
            self.read(m.COUNTER_ADDRS[name], self.model.counters[name], 0xFFFFFFFF)

    def prologue(self, age=AGE_NEVER):
        self.read(m.REG_STATUS, 0x500, 0xFFFFFFFF)
        self.write(m.REG_AGE_LIMIT, age)
        self.read(m.REG_AGE_LIMIT, age, 0xFFF)

    def finish(self, counters=True):
        self.drain()
        if counters:
            self.status()
        self.write(m.REG_FLUSH, 1 << 31)
        self.drain()
        if counters:
            self.counters()
        self._op(OP_END)

    # output

    def write_files(self):
        os.makedirs(OUT_DIR, exist_ok=True)
        mask = 0
        for ctx in self.exact_contexts:
            mask |= 1 << ctx
        header = (OP_HEADER << 1016) | len(self.ops) | (len(self.expected) << 32) | (mask << 256)
        header |= getattr(self, "collision", 0) << 64
        header |= CONTEXTS << 96
        lines = [f"// generated by {COMMAND} (run {self.name}); do not edit"]
        lines += [f"{header:0{OP_BITS // 4}x}"]
        lines += [f"{op:0{OP_BITS // 4}x}" for op in self.ops]
        with open(os.path.join(OUT_DIR, f"{self.name}_ops.hex"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        lines = [f"// generated by {COMMAND} (run {self.name}); do not edit"]
        lines += [f"{len(self.expected):0{EXPECT_BITS // 4}x}"]
        for packet in self.expected:
            value = packet.tuser()
            value |= int.from_bytes(bytes(packet.header[:packet.hdr_len]).ljust(96, b"\0"), "little") << 32
            for lane, segment in enumerate(packet.segments):
                value |= (segment.ident & 0xFFFF) << (800 + 16 * lane)
            lines.append(f"{value:0{EXPECT_BITS // 4}x}")
        with open(os.path.join(OUT_DIR, f"{self.name}_expect.hex"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        return len(self.ops), len(self.expected)


def colliding_flow(rng, flow):
    """A different connection on the same context whose tuple tag equals flow's."""
    saved = flow.ident
    reference = m.parse(flow.build(100)[0] + bytes(96), 100).tuple_key
    flow.ident = saved
    while True:
        other = Flow(rng, flow.ctx, ipv6=flow.ipv6, vlan=flow.vlan, ts=flow.ts, ttl=flow.ttl, tos=flow.tos)
        other.mac_dst = flow.mac_dst
        other.mac_src = flow.mac_src
        other.vlan_tci = flow.vlan_tci
        saved = other.ident
        for sport in range(1024, 65536):
            other.sport = sport
            header, _ = other.build(100)
            other.ident = saved
            if m.parse(header + bytes(96), 100).tuple_key == reference and other.src != flow.src:
                return other


def mixed_flow(rng, ctx):
    return Flow(rng, ctx, ipv6=rng.random() < 0.4, vlan=rng.random() < 0.3, ts=rng.random() < 0.7,
                ttl=rng.choice([56, 63, 64, 128]), tos=rng.choice([0, 0, 0x10, 0xB8]))


def payload_length(rng):
    return rng.choice([1448, 1448, 1448, 1460, 1200, 536, 1, 77, 999, 8948])


# runs

def run_workload():
    """Line-rate mixed traffic with age flushes, every specified period (R26)."""
    case = Case("workload", seed=11, exact=False)
    rng = case.rng
    case.write(m.REG_AGE_LIMIT, 4, model=False)
    case.read(m.REG_AGE_LIMIT, 4, 0xFFF)
    hot = [mixed_flow(rng, ctx) for ctx in range(8)]
    cold = [mixed_flow(rng, ctx) for ctx in range(8, 48)]
    for number in range(3000):
        if number == 64:
            case.mark(1)
        if number == 2936:
            case.mark(2)
        flow = rng.choice(hot) if rng.random() < 0.85 else rng.choice(cold)
        if rng.random() < 0.02:
            case.seg(flow.segment(0, advance=False))
        else:
            case.seg(flow.segment(payload_length(rng), psh=rng.random() < 0.02))
    case.finish(counters=False)
    return case


def run_saturation():
    """Core-bound rates: coalescing, then three kinds of pass-through traffic."""
    case = Case("saturation", seed=12)
    rng = case.rng
    case.prologue()
    warm = 48
    tail = 48

    def measured(figure, make):
        first = None
        for number in range(warm + 1000 + tail):
            segment = case.seg(make(number))
            if number == warm:
                first = segment.ident
            if number == warm + 1000:
                last = segment.ident
        case.op_mark_range(figure, first, last)
        case.drain()

    # coalescing at segment limit 16, one flow and two interleaved flows; the single flow's back-to-back
    # slots need the same-context bypass (BUG_NO_BYPASS of the protocol models)
    flows = [Flow(rng, ctx, ipv6=ctx % 2 == 1, ts=True) for ctx in range(2)]
    for flow in flows:
        case.seg(flow.segment(100))
    case.drain()
    measured(1, lambda number: flows[0].segment(1448))
    measured(2, lambda number: flows[number % 2].segment(1448))

    # R4: psh on every segment
    flows = [Flow(rng, ctx, ts=ctx % 3 != 0) for ctx in range(16, 32)]
    measured(3, lambda number: flows[number % 16].segment(1448, psh=True))

    # R4: non-coalescable segments
    flows = [Flow(rng, ctx, vlan=True) for ctx in range(32, 48)]
    measured(4, lambda number: flows[number % 16].segment(0, advance=False))

    # S3: rebinding, a flagged segment on a context holding a one-segment aggregate
    contexts = list(range(48, min(80, CONTEXTS)))
    bound = {ctx: Flow(rng, ctx) for ctx in contexts}

    def rebinding(number):
        ctx = contexts[(number // 2) % len(contexts)]
        if number % 2 == 0:
            bound[ctx] = Flow(rng, ctx, ipv6=rng.random() < 0.5)
            return bound[ctx].segment(1448, new_flow=True)
        return bound[ctx].segment(1448)

    measured(5, rebinding)
    case.finish()
    return case


def op_mark_range(self, figure, first, last):
    self._op(OP_MARK, ((figure & 0xFFFFFFFF) << 32) | ((first & 0xFFFFFFFF) << 96) | ((last & 0xFFFFFFFF) << 128))


Case.op_mark_range = op_mark_range


def run_latency():
    """Forced flushes, unloaded and queued behind other closes."""
    case = Case("latency", seed=13)
    rng = case.rng
    case.prologue()
    flows = [mixed_flow(rng, ctx) for ctx in range(16)]
    for flow in flows:
        case.seg(flow.segment(1000))
    case.drain()

    # unloaded psh closes
    for number in range(24):
        flow = flows[number % 16]
        for count in range(rng.randrange(1, 5)):
            case.seg(flow.segment(1448))
        case.drain()
        case.seg(flow.segment(700, psh=True))
        case.drain()

    # two flows at limit 16, interleaved
    a, b = flows[0], flows[1]
    for number in range(16 * 6):
        case.seg((a if number % 2 == 0 else b).segment(1448))
    case.drain()

    # R4: two full closes in consecutive slots, the second queued behind the first. Three or more would let
    # rule 5 hold the pop, which the ports cannot show, so the stalls run covers those bursts instead.
    for burst in range(6):
        group = [flows[(2 * burst) % 16], flows[(2 * burst + 1) % 16]]
        for count in range(15):
            for flow in group:
                case.seg(flow.segment(1448))
        for flow in group:
            case.seg(flow.segment(100, psh=True))
        case.drain()

    # a close queued behind a pass-through packet or behind another context's full close
    for number in range(12):
        first, second = flows[number % 16], flows[(number + 5) % 16]
        for count in range(15 if number % 2 else 3):
            case.seg(second.segment(1448))
        case.drain()
        if number % 2:
            case.seg(second.segment(200, psh=True))
        else:
            case.seg(first.segment(0, advance=False))
        case.seg(first.segment(900, psh=True))
        case.drain()

    # The tenth segment of an aggregate forces a flush that needs a row 2c+1 read while the age flushes
    # of eight other contexts fall due and the FIFO is otherwise empty, where the scheduler would inject
    # them into the slots after the pop. Every round lasts exactly 194 cycles, which steps the pop over
    # the 64-cycle age tick in 32 rounds. An aged context holds one segment and gives the same packet
    # whenever its flush comes.
    crowd = mixed_flow(rng, 20)
    aged = [mixed_flow(rng, ctx) for ctx in range(24, 32)]
    for flow in [crowd] + aged:
        case.seg(flow.segment(64))
        case.seg(flow.segment(1448))
    case.drain()
    case.write(m.REG_FLUSH, 1 << 31)
    case.drain()
    case.write(m.REG_AGE_LIMIT, 2)
    for round_number in range(32):
        for flow in aged:
            case.seg(flow.segment(1448))
        case.wait_cycles(76)
        for count in range(9):
            case.seg(crowd.segment(1448))
        case.seg(crowd.segment(700, psh=True))
        for flow in aged:
            case._record(case.model.write(m.REG_FLUSH, flow.ctx))
        case.wait_cycles(118)
    case.drain()
    case.crowd_check(1)
    case.write(m.REG_AGE_LIMIT, AGE_NEVER)

    # The segment limit forces a flush of sixteen descriptors, with a FLUSH of all contexts written one
    # cycle later each round, from inside the segment train to after the pop. The other contexts hold
    # one segment each and come first in round robin, because a FLUSH of the train's own context, which
    # then holds one segment, is the scheduler's last pick ahead of each train. The train leaves their
    # flushes at most every other slot, so the packets do not depend on where the FLUSH lands.
    full = mixed_flow(rng, 48)
    others = [mixed_flow(rng, ctx) for ctx in range(40, 48)]
    for flow in others + [full]:
        case.seg(flow.segment(64))
        case.seg(flow.segment(1448))
    case.drain()
    case.write(m.REG_FLUSH, 1 << 31)
    case.drain()
    for delay in range(20, 50):
        for flow in others:
            case.seg(flow.segment(1448))
        case.seg(full.segment(1448))
        case.drain()
        case.write(m.REG_FLUSH, full.ctx)
        case.drain()
        case.wait_sent()
        case.wait_cycles(20)
        for count in range(16):
            case.seg(full.segment(1448))
        case.wait_cycles(delay)
        case.write(m.REG_FLUSH, 1 << 31)
        case.drain()
    case.crowd_check(1)
    case.finish()
    return case


def run_ordering():
    """Directed cases for the ordering rules and the review findings."""
    case = Case("ordering", seed=14)
    rng = case.rng
    case.prologue()

    # R1: out-of-sequence close, then a close and open in consecutive slots
    flows = [mixed_flow(rng, ctx) for ctx in range(8)]
    for flow in flows:
        case.seg(flow.segment(64))
    case.drain()
    a = flows[0]
    for count in range(5):
        case.seg(a.segment(1448))
    case.seg(a.segment(1448, seq=(a.seq + 1448) & 0xFFFFFFFF))
    case.seg(a.segment(1448))
    a.seq = (a.seq + 4000) & 0xFFFFFFFF
    case.seg(a.segment(1448))
    case.seg(a.segment(1448))
    a.seq = (a.seq - 2896) & 0xFFFFFFFF
    case.seg(a.segment(1448))
    case.drain()

    # R1 and BUG_SAME_SLOT_APPEND of the protocol models: one-slot hazards with back-to-back pops on one
    # context
    b = flows[1]
    for round_number in range(6):
        for count in range(round_number + 1):
            case.seg(b.segment(1448))
        b.seq = (b.seq + 1) & 0xFFFFFFFF
        case.seg(b.segment(1448))
        case.seg(b.segment(512, psh=True))
    case.drain()

    # rule 1: a close's row 2c+1 read comes before the next aggregate's ninth descriptor is written
    for round_number in range(4):
        for count in range(9 + round_number):
            case.seg(b.segment(1448))
        if round_number % 2:
            case.seg(b.segment(1448, psh=True))
        else:
            b.seq = (b.seq + 7) & 0xFFFFFFFF
        for count in range(10):
            case.seg(b.segment(1448))
        case.seg(b.segment(1448, psh=True))
    case.drain()

    # BUG_ROW1_PRIORITY of the protocol models: two out-of-sequence closes in back-to-back slots on one
    # context, the first with more than eight descriptors
    for round_number in range(3):
        for count in range(9 + 2 * round_number):
            case.seg(b.segment(1448))
        b.seq = (b.seq + 3) & 0xFFFFFFFF
        case.seg(b.segment(1448))
        b.seq = (b.seq + 5) & 0xFFFFFFFF
        case.seg(b.segment(1448))
        for count in range(9):
            case.seg(b.segment(1448))
    case.drain()

    # R1: byte-limit close
    case.write(m.REG_BYTE_LIMIT, 3000)
    case.read(m.REG_BYTE_LIMIT, 3000, 0xFFFF)
    c = Flow(rng, 2, ts=False)
    case.seg(c.segment(100, new_flow=True))
    for count in range(7):
        case.seg(c.segment(1448))
    case.seg(c.segment(1420))
    case.seg(c.segment(1428))
    case.seg(c.segment(1000))
    case.drain()
    case.write(m.REG_BYTE_LIMIT, 65535)

    # R1, R2: rebind with an open aggregate, old packet keeps its addresses
    d = flows[3]
    for count in range(5):
        case.seg(d.segment(1448))
    d2 = d.rebound(ipv6=not d.ipv6, ts=True)
    case.seg(d2.segment(1448, new_flow=True))
    for count in range(4):
        case.seg(d2.segment(1448))
    d3 = d2.rebound(ipv6=d2.ipv6, vlan=True)
    case.seg(d3.segment(1448, new_flow=True))
    case.seg(d3.segment(1448))
    case.drain()

    # R5: SYN with the new-flow flag, then data
    e = Flow(rng, 4, ts=True)
    syn_options = bytes([2, 4, 0x05, 0xB4, 4, 2, 8, 10]) + e.tsval.to_bytes(4, "big") + bytes(4) + bytes([1, 3, 3, 7])
    case.seg(e.segment(0, flags=m.TCP_SYN | m.TCP_ACK, options=syn_options, new_flow=True, advance=False))
    e.seq = (e.seq + 1) & 0xFFFFFFFF
    case.seg(e.segment(0, advance=False))
    for count in range(20):
        case.seg(e.segment(1448))
    case.drain()

    # R6: coalescing disabled and enabled again mid-traffic
    f = flows[5]
    for count in range(3):
        case.seg(f.segment(1448))
    case.drain()
    case.write(m.REG_CTRL, 0x1)
    case.read(m.REG_CTRL, 0x1, 0x3)
    for count in range(4):
        case.seg(f.segment(1448))
    case.drain()
    case.write(m.REG_CTRL, 0x3)
    for count in range(4):
        case.seg(f.segment(1448))
    case.drain()

    # R7: CE mark inside an aggregate, then a TTL change
    g = flows[6]
    for count in range(3):
        case.seg(g.segment(1448))
    case.seg(g.segment(1448, ce=True))
    for count in range(3):
        case.seg(g.segment(1448))
    g.ttl = (g.ttl - 1) & 0xFF
    case.seg(g.segment(1448))
    for count in range(3):
        case.seg(g.segment(1448))
    case.drain()

    # R21: 54-byte header, and the 90-byte largest header
    h = Flow(rng, 7, ipv6=False, vlan=False, ts=False)
    case.seg(h.segment(10, new_flow=True, garbage=True))
    for count in range(3):
        case.seg(h.segment(1448, garbage=True))
    case.seg(h.segment(1448, psh=True, garbage=True))
    j = Flow(rng, 9, ipv6=True, vlan=True, ts=True)
    case.seg(j.segment(10, new_flow=True, garbage=True))
    for count in range(3):
        case.seg(j.segment(1448, garbage=True))
    case.seg(j.segment(1448, psh=True, garbage=True))
    case.drain()

    # S1: the flagged first header of a new flow is dropped, and the new flow's
    # tuple tag collides with the old flow's, so only the resync mark can separate them
    k = Flow(rng, 5, ts=True)
    case.seg(k.segment(100, new_flow=True))
    for count in range(4):
        case.seg(k.segment(1448))
    case.drain()
    k2 = colliding_flow(rng, k)
    case.seg(k2.segment(1448, new_flow=True, beats=1, advance=False))
    case.seg(k2.segment(1448))
    for count in range(3):
        case.seg(k2.segment(1448))
    case.drain()
    k3 = colliding_flow(rng, k2)
    case.seg(k3.segment(1448, new_flow=True, beats=3, advance=False))
    for count in range(4):
        case.seg(k3.segment(1448))
    case.drain()

    # tag change on a valid template without the new-flow flag
    n = flows[7]
    for count in range(3):
        case.seg(n.segment(1448))
    n.dport = (n.dport + 1) & 0xFFFF
    for count in range(4):
        case.seg(n.segment(1448))
    case.drain()

    # S3: rebinding traffic, function
    for number in range(64):
        ctx = 10 + number % 8
        flow = Flow(rng, ctx, ipv6=number % 3 == 0)
        case.seg(flow.segment(1448, new_flow=True))
        case.seg(flow.segment(1448))
    case.drain()

    # flush round robin after an idle spell: the scheduler starts after the context it picked
    # last, however long it has had nothing due
    case.write(m.REG_FLUSH, 1 << 31)
    case.drain()
    rr = {ctx: Flow(rng, ctx) for ctx in (2, 23, 48)}
    for flow in rr.values():
        case.seg(flow.segment(100, psh=True, new_flow=True))
        case.seg(flow.segment(1448))
    case.drain()
    case.write(m.REG_FLUSH, 23, strobe=0x1)
    case.drain()
    case.seg(rr[23].segment(1448))
    case.drain()
    case.order_check([48, 2, 23])
    case.write(m.REG_FLUSH, 1 << 31)
    case.drain()
    case.finish()
    return case


def run_limits():
    """Segment and byte limits, age expiry and flush commands."""
    case = Case("limits", seed=15)
    rng = case.rng
    half = CONTEXTS // 2
    case.exact_contexts = set(range(half))
    case.prologue()
    flows = [mixed_flow(rng, ctx) for ctx in range(8)]
    for flow in flows:
        case.seg(flow.segment(64))
    case.drain()

    # R8: limit lowered mid-aggregate
    a = flows[0]
    for count in range(10):
        case.seg(a.segment(1448))
    case.drain()
    case.write(m.REG_SEG_LIMIT, 4)
    case.read(m.REG_SEG_LIMIT, 4, 0x1F)
    case.seg(a.segment(1448))
    for count in range(9):
        case.seg(a.segment(1448))
    case.drain()

    # R8: limit 1 passes every segment, an open aggregate closes on the next
    case.write(m.REG_SEG_LIMIT, 16)
    for count in range(3):
        case.seg(a.segment(1448))
    case.drain()
    case.write(m.REG_SEG_LIMIT, 0)
    case.read(m.REG_SEG_LIMIT, 1, 0x1F)
    for count in range(4):
        case.seg(a.segment(1448))
    case.drain()
    case.write(m.REG_SEG_LIMIT, 31)
    case.read(m.REG_SEG_LIMIT, 16, 0x1F)

    # R8: limit 16, the 17th segment opens the next aggregate
    b = flows[1]
    for count in range(16 * 3 + 5):
        case.seg(b.segment(1448))
    case.drain()
    case.write(m.REG_SEG_LIMIT, 17)
    case.read(m.REG_SEG_LIMIT, 16, 0x1F)
    for count in range(20):
        case.seg(b.segment(1448))
    case.drain()

    # R9: jumbo segments up to the byte limit, IPv4 and IPv6
    for ipv6 in (False, True):
        c = Flow(rng, 2 + int(ipv6), ipv6=ipv6, ts=True)
        headers = (40 if ipv6 else 20) + 32
        case.seg(c.segment(100, new_flow=True))
        for count in range(7):
            case.seg(c.segment(8948))
        case.seg(c.segment(65535 - headers - 7 * 8948))
        for count in range(8):
            case.seg(c.segment(8948))
        case.seg(c.segment(65535 - headers - 7 * 8948 + 1))
        case.seg(c.segment(9000))
        case.drain()
    case.write(m.REG_BYTE_LIMIT, 9000)
    c = Flow(rng, 4, ts=False)
    case.seg(c.segment(100, new_flow=True))
    case.seg(c.segment(8948))
    case.seg(c.segment(8960))
    case.seg(c.segment(4000))
    case.seg(c.segment(4000))
    case.seg(c.segment(8000))
    case.drain()
    case.write(m.REG_BYTE_LIMIT, 65535)
    case.write(m.REG_FLUSH, 1 << 31)
    case.drain()

    # age expiry window of a lone aggregate, limits 3 and 0 (acting as 1)
    for number, limit in enumerate((3, 0, 1)):
        case.write(m.REG_AGE_LIMIT, limit, model=False)
        lone = Flow(rng, CONTEXTS - 3 + number)
        case.seg(lone.segment(100, new_flow=True))
        case.check_age(case.seg(lone.segment(1448)), limit)

    # Age expiry of every context, in two rounds. Opens are about 32 cycles apart, so at most two
    # aggregates expire at one tick, and each flush is judged against the window of a lone aggregate.
    # A context opens again about 30 ticks after its first close, so its stamp must come from each open
    # and from no other context's open or close.
    limit = 4
    case.write(m.REG_AGE_LIMIT, limit, model=False)
    case.age_floor(0, CONTEXTS - 1, 64 * limit - 63, 64 * limit + 48)
    every = random.Random(151)
    aging = [Flow(every, ctx, ipv6=ctx % 4 == 1, vlan=ctx % 8 == 2) for ctx in range(CONTEXTS)]
    for round_number in range(2):
        for flow in aging if round_number == 0 else aging[::-1]:
            if round_number == 0:
                case.seg(flow.segment(100, new_flow=True))
            case.seg(flow.segment(1448))
            case._record(case.model.write(m.REG_FLUSH, flow.ctx))
            case.wait_cycles(32)
        case.wait_sent()
        case.wait_cycles(64 * limit + 64)
    case.check_left(0, CONTEXTS - 1)
    case.age_floor(0, 0, 0)

    # An expired aggregate under saturated ingress is flushed after its eight slots of waiting, even while
    # segments keep appending to it. Three contexts take a segment every sixth slot between pass-through
    # segments of an out-of-range context, so no slot is free. Their flushes follow one another, each
    # after at most nine slots, so an aggregate leaves within 64 + 8 + 3 x 18 cycles of its open, plus
    # the forced flush latency and the FIFO wait ahead of the open (12 and 13 cycles).
    case.write(m.REG_AGE_LIMIT, 1, model=False)
    case.age_floor(CONTEXTS - 4, CONTEXTS - 2, 1, 64 + 8 + 3 * 18 + 12 + 13)
    busy = [Flow(every, ctx) for ctx in range(CONTEXTS - 4, CONTEXTS - 1)]
    outside = Flow(every, CONTEXTS + 7, ts=False)
    for flow in busy:
        case.seg(flow.segment(100, new_flow=True))
    case.wait_sent()
    for number in range(240):
        case.seg(busy[number % 3].segment(200))
        case.seg(outside.segment(200))
    case.drain()
    case.age_floor(0, 0, 0)
    case.write(m.REG_FLUSH, 1 << 31, model=False)
    case.drain()
    for flow in busy:
        case._record(case.model.write(m.REG_FLUSH, flow.ctx))

    # BUG_NO_STALE_CHECK of the protocol models: age expiry next to out-of-sequence segments under
    # saturated ingress; a flush must not close the aggregate that the segment ahead of it opened
    case.write(m.REG_AGE_LIMIT, 2, model=False)
    case.age_floor(half, half + 3, 64)
    stale = [mixed_flow(rng, ctx) for ctx in range(half, half + 4)]
    for flow in stale:
        case.seg(flow.segment(100, new_flow=True))
    for number in range(700):
        flow = stale[number % 4]
        if rng.random() < 0.15:
            flow.seq = (flow.seq + rng.randrange(1, 5000)) & 0xFFFFFFFF
        case.seg(flow.segment(1448))
    case.drain()
    case.write(m.REG_FLUSH, 1 << 31, model=False)
    case.drain()
    case.age_floor(0, 0, 0)

    # R13, R14: age expiry under saturated ingress and flush commands, checked by invariants only
    case.write(m.REG_AGE_LIMIT, 2, model=False)
    hot = [mixed_flow(rng, ctx) for ctx in range(half, half + 8)]
    cold = [mixed_flow(rng, ctx) for ctx in range(half + 8, half + 28)]
    for flow in hot + cold:
        case.seg(flow.segment(100, new_flow=True))
    for flow in cold:
        case.seg(flow.segment(1448))
    # M2: pure ACKs on open aggregates hold segments in P1 while age flushes wait their eight slots
    for number in range(1200):
        flow = rng.choice(hot)
        if number % 9 == 4:
            case.seg(flow.segment(0, advance=False))
        else:
            case.seg(flow.segment(1448))
    case.check_left(half + 8, half + 27)
    case.drain()
    case.write(m.REG_FLUSH, 1 << 31, model=False)
    case.drain()

    # R14, M3: FLUSH writes of one context and of all during traffic with frequent PSH closes; with no
    # age expiry, an aggregate that no segment closed must have opened before the FLUSH that closed it
    case.write(m.REG_AGE_LIMIT, AGE_NEVER, model=False)
    case.flush_check(half, half + 7)
    for number in range(600):
        flow = rng.choice(hot)
        case.seg(flow.segment(1448, psh=rng.random() < 0.15))
        if number % 40 == 20:
            case.write(m.REG_FLUSH, flow.ctx, model=False)
        if number % 150 == 100:
            case.write(m.REG_FLUSH, 1 << 31, model=False)
    for number in range(8):
        case.write(m.REG_FLUSH, 200 + number, model=False)
    case.drain()
    case.write(m.REG_FLUSH, 1 << 31, model=False)
    case.drain()
    case.flush_check(0, -1)
    case.check_left(half, half + 27)
    case.finish(counters=False)
    return case


def run_stalls():
    """Long egress stalls with closes and pass-through on open aggregates."""
    case = Case("stalls", seed=16)
    rng = case.rng
    case.prologue()
    flows = [mixed_flow(rng, ctx) for ctx in range(12)]
    for flow in flows:
        case.seg(flow.segment(64))
    case.drain()

    # R3: FIN and pure ACK on open aggregates while tready is held low
    for round_number in range(4):
        for flow in flows:
            for count in range(rng.randrange(1, 4)):
                case.seg(flow.segment(1448))
        case.wait_sent()
        case.tready(0)
        for number, flow in enumerate(flows):
            if number % 2 == 0:
                case.seg(flow.segment(0, flags=m.TCP_ACK | m.TCP_FIN, advance=False))
            else:
                case.seg(flow.segment(0, advance=False))
            case.seg(flow.segment(1448))
        case.wait_cycles(600)
        case.tready(100)
        case.drain()

    # BUG_TEMPLATE_AT_DECISION of the protocol models: rebind with an open aggregate while tready is low,
    # so the new flow's template write is decided while the old aggregate still waits to be rewritten
    for number in range(4):
        old = flows[number]
        for count in range(5):
            case.seg(old.segment(1448))
        case.wait_sent()
        case.tready(0)
        new = old.rebound(ipv6=not old.ipv6, vlan=number % 2 == 0, ts=True)
        case.seg(new.segment(1448, new_flow=True))
        for count in range(3):
            case.seg(new.segment(1448))
        case.wait_cycles(200)
        case.tready(100)
        case.drain()
        flows[number] = new

    # CTRL.enable off: ingress backs up and nothing is decided until it is set again, while a FLUSH of
    # an open aggregate still goes out, ahead of the segments waiting in the FIFO
    for flow in flows[:3]:
        case.seg(flow.segment(1448))
    case.drain()
    case.write(m.REG_CTRL, 0x2)
    case.read(m.REG_CTRL, 0x2, 0x3)
    segments_before = case.model.counters["segments"]
    case._record(case.model.write(m.REG_FLUSH, flows[1].ctx))
    for number in range(9):
        case.seg(flows[number % 12].segment(1448, psh=number % 5 == 4))
    case.wait_cycles(200)
    case.write(m.REG_FLUSH, flows[1].ctx, model=False)
    case.wait_cycles(100)
    case.read(m.REG_STATUS, 0, 1 << 10)
    case.read(m.REG_SEGMENTS, segments_before, 0xFFFFFFFF)
    case.write(m.REG_CTRL, 0x3)
    case.drain()
    case.status()

    # R4: closes in consecutive slots over eight contexts with full lists, the egress as bottleneck
    for burst in range(3):
        group = flows[4 * burst:4 * burst + 8] or flows[:8]
        for count in range(15):
            for flow in group:
                case.seg(flow.segment(1448))
        for flow in group:
            case.seg(flow.segment(100, psh=True))
        case.drain()

    # R4: emit buffer full, psh closes and pass-through with random stalls
    case.tready(20)
    for number in range(400):
        flow = rng.choice(flows)
        kind = rng.random()
        if kind < 0.3:
            case.seg(flow.segment(1448, psh=True))
        elif kind < 0.45:
            case.seg(flow.segment(0, advance=False))
        else:
            case.seg(flow.segment(rng.choice([1448, 300, 1])))
    case.wait_sent()
    case.tready(0)
    case.wait_cycles(300)
    case.tready(60)
    case.drain()
    case.tready(100)
    case.finish()
    return case


def malformed(rng, flow, kind):
    """A header that must pass through.

    Where it is open which bytes the tuple tag takes from a header (IPv4 options, a timestamp option
    out of its usual place, another EtherType), the header also carries the new-flow flag, so that
    the outcome does not depend on the tag.
    """
    if kind == 0:
        return flow.segment(1448, ip_overrides={0: 0x46}, advance=False, new_flow=True)
    if kind == 1:
        return flow.segment(1448, ip_overrides={6: 0x20, 7: 0x00}, advance=False)
    if kind == 2:
        return flow.segment(1448, ip_overrides={6: 0x00, 7: 0x00}, advance=False)
    if kind == 3:
        return flow.segment(1448, ip_overrides={9: 17}, advance=False)
    if kind == 4:
        options = bytes([2, 4, 0x05, 0xB4])
        return flow.segment(1448, options=options, advance=False)
    if kind == 5:
        options = bytes([8, 10]) + bytes(8) + bytes([1, 1])
        return flow.segment(1448, options=options, advance=False, new_flow=True)
    if kind == 6:
        return flow.segment(1448, csum_ok=False, advance=False)
    if kind == 7:
        return flow.segment(1448, flags=m.TCP_ACK | m.TCP_RST, advance=False)
    if kind == 8:
        return flow.segment(1448, flags=m.TCP_ACK | 0x40, advance=False)
    if kind == 9:
        return flow.segment(1448, flags=m.TCP_ACK | m.TCP_FIN, advance=False)
    return flow.segment(1448, flags=m.TCP_ACK | 0x20, advance=False)


def run_errors():
    """Wrong beat counts, malformed headers, out-of-range contexts."""
    case = Case("errors", seed=17)
    rng = case.rng
    case.prologue()
    flows = [Flow(rng, ctx, ipv6=False, ts=ctx % 2 == 0) for ctx in range(8)]
    for flow in flows:
        case.seg(flow.segment(64))
    case.drain()

    # BUG_NO_RESYNC_MARK and BUG_CLEAR_MARK_AT_CLOSE of the protocol models: the context is rebound while
    # its aggregate is open, the new flow's flagged header has a wrong beat count, the new flow's tag
    # collides with the old one and its next segment continues the old sequence, so it would append or,
    # after its close first, reopen under the old template if the resync mark were lost
    for beats in (1, 3):
        old = flows[6 + beats // 3]
        for count in range(4):
            case.seg(old.segment(1448))
        new = colliding_flow(rng, old)
        new.seq = old.seq
        case.seg(new.segment(1448, new_flow=True, beats=beats, advance=False))
        for count in range(4):
            case.seg(new.segment(1448))
        case.drain()
        flows[6 + beats // 3] = new

    # malformed headers on open aggregates
    for kind in range(11):
        flow = flows[kind % 8]
        for count in range(3):
            case.seg(flow.segment(1448))
        case.seg(malformed(rng, flow, kind))
        case.seg(flow.segment(1448))
    case.drain()

    # tkeep not matching the parsed header, IPv6 extension header, other EtherTypes, a 94-byte header,
    # and an MSS option cut off by tkeep, whose length then equals that of a header without options, so
    # only the data offset keeps it from coalescing
    v6 = Flow(rng, 8, ipv6=True, vlan=True, ts=True)
    v4 = Flow(rng, 9, vlan=True, ts=False)
    case.seg(v6.segment(64))
    case.seg(v4.segment(64))
    case.drain()
    long_options = bytes([1, 1, 8, 10]) + bytes(8) + bytes([1, 1, 1, 1])
    for variant in range(8):
        for count in range(3):
            case.seg(v6.segment(1448))
            case.seg(v4.segment(1448))
        if variant == 0:
            case.seg(v4.segment(1448, keep_delta=6, garbage=True, advance=False))
        elif variant == 1:
            case.seg(v6.segment(1448, keep_delta=-2, advance=False))
        elif variant == 2:
            case.seg(v6.segment(1448, ip_overrides={6: 0}, advance=False))
        elif variant == 3:
            case.seg(v4.segment(1448, ethertype=0x0806, advance=False, new_flow=True))
        elif variant == 4:
            case.seg(v4.segment(1448, tpid=0x88A8, advance=False, new_flow=True))
        elif variant == 5:
            case.seg(v6.segment(1448, options=long_options, advance=False, new_flow=True))
        elif variant == 6:
            case.seg(v6.segment(1448, keep_delta=2, advance=False))
        else:
            case.seg(v4.segment(1448, options=bytes([2, 4, 0x05, 0xB4]), keep_delta=-4, advance=False))
        case.seg(v6.segment(1448))
        case.seg(v4.segment(1448))
    case.drain()

    # out-of-range contexts pass through
    for ctx in (CONTEXTS, CONTEXTS + 1, 200, 255):
        flow = Flow(rng, ctx)
        for count in range(3):
            case.seg(flow.segment(1448))
    case.drain()

    # R16: wrong beat counts at full rate, mixed with good headers
    for number in range(60):
        flow = flows[number % 8]
        beats = rng.choice([1, 3, 2, 2, 2])
        if beats == 2:
            case.seg(flow.segment(1448))
        else:
            case.seg(flow.segment(1448, beats=beats, advance=False))

    # transfers of four and five beats are dropped up to and including the beat with tlast
    for beats in (4, 5, 4):
        flow = flows[beats]
        case.seg(flow.segment(1448))
        case.seg(flow.segment(1448, beats=beats, advance=False))
        case.seg(flow.segment(1448))
    case.drain()
    case.read(m.REG_DROPPED, case.model.counters["dropped"], 0xFFFFFFFF)
    case.status()

    # register map errors, strobes and ignored bits, with no aggregate open
    case.write(m.REG_FLUSH, 1 << 31)
    case.drain()
    case.read(0x018, 0, 0xFFFFFFFF)
    case.read(0xFFC, 0, 0xFFFFFFFF)
    case.read(0x038, 0, 0xFFFFFFFF)
    case.write(m.REG_STATUS, 0xFFFFFFFF)
    case.write(m.REG_SEGMENTS, 0x12345678)
    case.write(0x040, 0x1)
    case.read(m.REG_SEGMENTS, case.model.counters["segments"], 0xFFFFFFFF)
    case.write(m.REG_SEG_LIMIT, 0x25)
    case.read(m.REG_SEG_LIMIT, 5, 0xFFFFFFFF)
    case.write(m.REG_SEG_LIMIT, 0x9, strobe=0)
    case.read(m.REG_SEG_LIMIT + 1, 0, 0xFFFFFFFF)
    case.write(m.REG_SEG_LIMIT + 2, 9)
    case.read(m.REG_SEG_LIMIT, 5, 0xFFFFFFFF)
    case.write(m.REG_BYTE_LIMIT, 0x1234, strobe=0x1)
    case.read(m.REG_BYTE_LIMIT, case.model.read(m.REG_BYTE_LIMIT), 0xFFFFFFFF)
    case.write(m.REG_BYTE_LIMIT, 0xABCD1200, strobe=0x2)
    case.read(m.REG_BYTE_LIMIT, case.model.read(m.REG_BYTE_LIMIT), 0xFFFFFFFF)
    case.write(m.REG_AGE_LIMIT, 0)
    case.read(m.REG_AGE_LIMIT, 0, 0xFFFFFFFF)
    case.write(m.REG_AGE_LIMIT, 0xFFFFF000 | AGE_NEVER)
    case.read(m.REG_AGE_LIMIT, AGE_NEVER, 0xFFFFFFFF)
    case.write(m.REG_CTRL, 0xFFFFFFFF)
    case.read(m.REG_CTRL, 3, 0xFFFFFFFF)
    case.read(m.REG_FLUSH, 0, 0xFFFFFFFF)
    case.write(m.REG_BYTE_LIMIT, 65535)
    case.write(m.REG_SEG_LIMIT, 16)

    # a write and a read of one register at the same edge
    case.write_read(m.REG_SEG_LIMIT, 7)
    case.read(m.REG_SEG_LIMIT, 7, 0xFFFFFFFF)
    case.write_read(m.REG_SEG_LIMIT, 16)
    case.write_read(m.REG_AGE_LIMIT, 1000)
    case.write_read(m.REG_AGE_LIMIT, AGE_NEVER)
    case.write_read(m.REG_BYTE_LIMIT, 65535)

    # a FLUSH without strobes issues nothing, one with the low byte only names a context
    flow = flows[0]
    for count in range(3):
        case.seg(flow.segment(1448))
    case.drain()
    case.write(m.REG_FLUSH, 0x80000000, strobe=0)
    case.drain()
    case.status()
    case.write(m.REG_FLUSH, 0x80000000, strobe=0x1)
    case.drain()
    case.status()
    case.write(m.REG_FLUSH, 0x00000200 | flow.ctx, strobe=0x1)
    case.drain()
    case.status()
    case.finish()
    return case


def run_random():
    """Random traffic and stalls, compared flow by flow."""
    case = Case("random", seed=1)
    rng = case.rng
    case.prologue()
    flows = {ctx: mixed_flow(rng, ctx) for ctx in rng.sample(range(CONTEXTS), 40)}
    flows[CONTEXTS + 9] = mixed_flow(rng, CONTEXTS + 9)
    for flow in flows.values():
        case.seg(flow.segment(64))
    case.drain()
    case.tready(70)
    for block in range(8):
        for number in range(450):
            ctx = rng.choice(list(flows))
            flow = flows[ctx]
            kind = rng.random()
            if kind < 0.04:
                flows[ctx] = flow = Flow(rng, ctx, ipv6=rng.random() < 0.5, vlan=rng.random() < 0.3,
                                         ts=rng.random() < 0.6)
                case.seg(flow.segment(payload_length(rng), new_flow=True))
            elif kind < 0.07:
                case.seg(flow.segment(0, advance=False))
            elif kind < 0.09:
                case.seg(malformed(rng, flow, rng.randrange(11)))
            elif kind < 0.11:
                flow.seq = (flow.seq + rng.randrange(1, 3000)) & 0xFFFFFFFF
                case.seg(flow.segment(payload_length(rng)))
            elif kind < 0.12:
                case.seg(flow.segment(1448, beats=rng.choice([1, 3]), advance=False))
            elif kind < 0.13:
                case.seg(flow.segment(1448, ce=True, advance=False))
            elif kind < 0.135:
                flow.ttl = (flow.ttl - 1) & 0xFF
                case.seg(flow.segment(payload_length(rng)))
            else:
                case.seg(flow.segment(payload_length(rng), psh=rng.random() < 0.05, garbage=rng.random() < 0.2),
                         gap=rng.choice([0, 0, 0, 0, 1, 3]))
        case.drain()
        for ctx in rng.sample(list(flows), 3):
            case.write(m.REG_FLUSH, ctx)
        case.drain()
        case.write(m.REG_SEG_LIMIT, rng.randrange(1, 17))
        case.write(m.REG_BYTE_LIMIT, rng.choice([65535, 65535, 30000, 9000]))
        case.write(m.REG_CTRL, rng.choice([3, 3, 3, 1]))
        case.tready(rng.choice([100, 70, 40]))
    case.drain()
    case.write(m.REG_CTRL, 3)
    case.finish()
    return case


def run_reset_pool(name, seed, segments=1500):
    """Segments for the reset runs, which send them from the testbench.

    The pool ends with eight segments of one flow on the last context and eight of a
    second flow whose tuple tag collides with the first, without the new-flow flag, and
    then with four transfers of one beat, which ingress drops and counts.
    """
    case = Case(name, seed=seed, exact=False)
    rng = case.rng
    flows = [mixed_flow(rng, ctx) for ctx in range(24)]
    for number in range(segments):
        flow = rng.choice(flows)
        if rng.random() < 0.05:
            case.seg(flow.segment(0, advance=False))
        else:
            case.seg(flow.segment(payload_length(rng), psh=rng.random() < 0.05))
    old = Flow(rng, CONTEXTS - 1, ts=True)
    new = colliding_flow(rng, old)
    case.collision = len(case.ops) + 1
    case.seg(old.segment(100, new_flow=True))
    for count in range(7):
        case.seg(old.segment(1448))
    for count in range(8):
        case.seg(new.segment(1448))
    for count in range(4):
        case.seg(flows[0].segment(1448, beats=1, advance=False))
    case._op(OP_END)
    return case


RUNS = [run_workload, run_saturation, run_latency, run_ordering, run_limits, run_stalls, run_errors, run_random]


def main():
    for run in RUNS:
        case = run()
        ops, expected = case.write_files()
        print(f"{case.name}: {case.segment_ops} segments, {ops} ops, {expected} expected packets")
    case = run_reset_pool("reset_pool", 21)
    ops, expected = case.write_files()
    print(f"{case.name}: {case.segment_ops} segments, {ops} ops")


if __name__ == "__main__":
    main()
