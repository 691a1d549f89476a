from dataclasses import dataclass, field

CONTEXTS = 128
MAX_SEGMENTS = 16
HDR_BYTES = 96

ETH_IPV4 = 0x0800
ETH_IPV6 = 0x86DD
ETH_VLAN = 0x8100
PROTO_TCP = 6

TCP_FIN = 0x01
TCP_SYN = 0x02
TCP_RST = 0x04
TCP_PSH = 0x08
TCP_ACK = 0x10

KIND_AGGREGATE = 0
KIND_PASS = 1

# register map
REG_CTRL = 0x000
REG_SEG_LIMIT = 0x004
REG_BYTE_LIMIT = 0x008
REG_AGE_LIMIT = 0x00C
REG_FLUSH = 0x010
REG_STATUS = 0x014
REG_SEGMENTS = 0x020
REG_AGGREGATES = 0x024
REG_PASSTHROUGH = 0x028
REG_OOS_CLOSES = 0x02C
REG_REBINDS = 0x030
REG_DROPPED = 0x034

COUNTER_NAMES = ("segments", "aggregates", "passthrough", "oos_closes", "rebinds", "dropped")
COUNTER_ADDRS = dict(zip(COUNTER_NAMES, (REG_SEGMENTS, REG_AGGREGATES, REG_PASSTHROUGH,
                                        REG_OOS_CLOSES, REG_REBINDS, REG_DROPPED)))


# checksum arithmetic

def ones_add(a, b):
    total = a + b
    while total > 0xFFFF:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def ones_sum(data):
    total = 0
    for i in range(0, len(data) - 1, 2):
        total = ones_add(total, (data[i] << 8) | data[i + 1])
    if len(data) % 2:
        total = ones_add(total, data[-1] << 8)
    return total


def swap16(value):
    return ((value & 0xFF) << 8) | (value >> 8)


def get16(data, offset):
    return (data[offset] << 8) | data[offset + 1]


def put16(data, offset, value):
    data[offset] = (value >> 8) & 0xFF
    data[offset + 1] = value & 0xFF


def get32(data, offset):
    return int.from_bytes(bytes(data[offset:offset + 4]), "big")


def put32(data, offset, value):
    data[offset:offset + 4] = (value & 0xFFFFFFFF).to_bytes(4, "big")


def ipv4_header_checksum(ip_header):
    work = bytearray(ip_header)
    work[10] = 0
    work[11] = 0
    return (~ones_sum(work)) & 0xFFFF


def tcp_checksum(header, layout, payload_sum):
    """Checksum of a TCP segment whose payload sums to payload_sum."""
    l3 = layout.l3_offset
    l4 = layout.l4_offset
    tcp = bytearray(header[l4:l4 + layout.tcp_hdr_len])
    tcp[16] = 0
    tcp[17] = 0
    if layout.ipv6:
        tcp_length = get16(header, l3 + 4)
        pseudo = bytes(header[l3 + 8:l3 + 40]) + tcp_length.to_bytes(4, "big") + bytes([0, 0, 0, PROTO_TCP])
    else:
        tcp_length = get16(header, l3 + 2) - layout.ip_hdr_len
        pseudo = bytes(header[l3 + 12:l3 + 20]) + bytes([0, PROTO_TCP]) + tcp_length.to_bytes(2, "big")
    total = ones_add(ones_sum(pseudo), ones_sum(tcp))
    total = ones_add(total, payload_sum)
    return (~total) & 0xFFFF


# header parse

def tuple_tag(header, layout):
    """10-bit fold of the fields that identify the flow and that the rewriter leaves unchanged."""
    h = header
    l3 = layout.l3_offset
    fields = [(int.from_bytes(bytes(h[0:12]), "little"), 96)]
    fields.append((get16(h, 14) if layout.vlan else 0, 16))
    if layout.ipv6:
        fields.append((((h[l3] & 0x0F) << 4) | (h[l3 + 1] >> 4), 8))
        fields.append((h[l3 + 7], 8))
        fields.append((((h[l3 + 1] & 0x0F) << 16) | get16(h, l3 + 2), 20))
        fields.append((int.from_bytes(bytes(h[l3 + 8:l3 + 24]), "big"), 128))
        fields.append((int.from_bytes(bytes(h[l3 + 24:l3 + 40]), "big"), 128))
    else:
        fields.append((h[l3 + 1], 8))
        fields.append((h[l3 + 8], 8))
        fields.append((0, 20))
        fields.append((get32(h, l3 + 12), 128))
        fields.append((get32(h, l3 + 16), 128))
    fields.append((get32(h, layout.l4_offset), 32))
    fields.append(((int(layout.vlan) << 2) | (int(layout.ipv6) << 1) | int(layout.has_ts), 3))
    vector = 0
    for value, width in fields:
        vector = (vector << width) | (value & ((1 << width) - 1))
    tag = 0
    for k in range(44):
        chunk = (vector >> (10 * k)) & 0x3FF
        turn = k % 10
        tag ^= ((chunk << turn) | (chunk >> (10 - turn))) & 0x3FF
    return tag


@dataclass
class Layout:
    vlan: bool = False
    ipv6: bool = False
    has_ts: bool = False
    l3_offset: int = 14
    l4_offset: int = 34
    ip_hdr_len: int = 20
    tcp_hdr_len: int = 20
    hdr_len: int = 54
    ts_offset: int = 0


@dataclass
class Parsed:
    layout: Layout
    coalescable: bool
    tuple_key: int
    seq: int = 0
    ack: int = 0
    window: int = 0
    flags: int = 0
    tsval: int = 0
    tsecr: int = 0


def parse(header, payload_length, csum_ok=True):
    """Parse a header as the core does; header is at least 96 bytes."""
    h = header
    layout = Layout()
    offset = 12
    ethertype = get16(h, offset)
    if ethertype == ETH_VLAN:
        layout.vlan = True
        offset += 4
        ethertype = get16(h, offset)
    l3 = offset + 2
    layout.l3_offset = l3

    if ethertype == ETH_IPV4:
        frag = get16(h, l3 + 6)
        ok = h[l3] == 0x45 and h[l3 + 9] == PROTO_TCP
        ok = ok and (frag & 0x4000) != 0 and (frag & 0x3FFF) == 0
        ecn = h[l3 + 1] & 0x3
        layout.ip_hdr_len = 20
    elif ethertype == ETH_IPV6:
        layout.ipv6 = True
        ok = (h[l3] >> 4) == 6 and h[l3 + 6] == PROTO_TCP
        ecn = (h[l3 + 1] >> 4) & 0x3
        layout.ip_hdr_len = 40
    else:
        layout.l4_offset = l3 + 20
        return Parsed(layout, False, tuple_tag(h, layout))

    l4 = l3 + layout.ip_hdr_len
    layout.l4_offset = l4
    if l4 + 20 > HDR_BYTES:
        return Parsed(layout, False, tuple_tag(h, layout))
    seq = get32(h, l4 + 4)
    ack = get32(h, l4 + 8)
    data_offset = h[l4 + 12] >> 4
    flags = h[l4 + 13]
    window = get16(h, l4 + 14)
    tcp_hdr_len = data_offset * 4
    layout.tcp_hdr_len = tcp_hdr_len
    layout.hdr_len = l4 + tcp_hdr_len
    tsval = 0
    tsecr = 0
    if tcp_hdr_len == 20:
        options_ok = True
    elif tcp_hdr_len == 32:
        options = bytes(h[l4 + 20:l4 + 24])
        options_ok = options == bytes([1, 1, 8, 10])
        layout.has_ts = options_ok
        layout.ts_offset = l4 + 24
        tsval = get32(h, l4 + 24)
        tsecr = get32(h, l4 + 28)
    else:
        options_ok = False
    if layout.hdr_len > 90:
        options_ok = False

    coalescable = (ok and options_ok and payload_length > 0 and csum_ok
                   and (flags & ~TCP_PSH) == TCP_ACK and ecn != 3)
    return Parsed(layout, coalescable, tuple_tag(h, layout), seq, ack, window, flags, tsval, tsecr)


# segments and packets

@dataclass
class Segment:
    header: bytes
    hdr_len: int
    ctx: int
    length: int
    csum: int
    address: int
    new_flow: bool = False
    csum_ok: bool = True
    beats: int = 2
    ident: int = 0

    @property
    def descriptor(self):
        return ((self.address & ((1 << 48) - 1)) << 16) | (self.length & 0xFFFF)

    def tuser(self):
        value = self.ctx & 0xFF
        value |= (self.length & 0xFFFF) << 8
        value |= (self.csum & 0xFFFF) << 24
        value |= (self.address & ((1 << 48) - 1)) << 40
        value |= int(self.new_flow) << 88
        value |= int(self.csum_ok) << 89
        return value


@dataclass
class Packet:
    ctx: int
    kind: int
    hdr_len: int
    header: bytes
    segments: list

    @property
    def count(self):
        return len(self.segments)

    def tuser(self):
        return (self.ctx & 0xFF) | ((self.count & 0x1F) << 8) | ((self.hdr_len & 0x7F) << 13) | (self.kind << 20)

    def descriptors(self):
        return [segment.descriptor for segment in self.segments]

    def beats(self):
        """Egress beats as (tdata, tkeep, tlast) integers."""
        data = bytes(self.header[:self.hdr_len]) + bytes(128 - self.hdr_len)
        result = []
        for beat in range(2):
            chunk = data[64 * beat:64 * beat + 64]
            keep_bytes = max(0, min(64, self.hdr_len - 64 * beat))
            result.append([int.from_bytes(chunk, "little"), (1 << keep_bytes) - 1, 0])
        descriptors = self.descriptors()
        for start in range(0, len(descriptors), 8):
            lanes = descriptors[start:start + 8]
            tdata = 0
            for lane, value in enumerate(lanes):
                tdata |= value << (64 * lane)
            result.append([tdata, (1 << (8 * len(lanes))) - 1, 0])
        result[-1][2] = 1
        return [tuple(beat) for beat in result]


# context state

@dataclass
class Context:
    open: bool = False
    template_valid: bool = False
    suspect: bool = False
    template: bytes = b""
    layout: Layout = field(default_factory=Layout)
    tag: tuple = ()
    next_seq: int = 0
    last_ack: int = 0
    last_tsval: int = 0
    last_tsecr: int = 0
    last_window: int = 0
    payload_bytes: int = 0
    payload_csum: int = 0
    psh: bool = False
    segments: list = field(default_factory=list)


@dataclass
class Config:
    enable: bool = True
    coalesce_enable: bool = True
    seg_limit: int = 16
    byte_limit: int = 65535
    age_limit: int = 64


class Model:
    def __init__(self, contexts=CONTEXTS):
        self.contexts = contexts
        self.config = Config()
        self.ctx = [Context() for _ in range(contexts)]
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        # the first header after a mac reset carries the resync mark
        self.resync_pending = True

    # registers

    def write(self, address, data, strobe=0xF):
        """A register write; returns the packets of a FLUSH command."""
        mask = 0
        for lane in range(4):
            if strobe & (1 << lane):
                mask |= 0xFF << (8 * lane)
        if address == REG_FLUSH:
            data &= mask
            if strobe == 0:
                return []
            if data & (1 << 31):
                return self.flush_all()
            return self.flush(data & 0xFF)
        if address not in (REG_CTRL, REG_SEG_LIMIT, REG_BYTE_LIMIT, REG_AGE_LIMIT):
            return []
        data = (self.read(address) & ~mask) | (data & mask)
        if address == REG_CTRL:
            self.config.enable = bool(data & 1)
            self.config.coalesce_enable = bool(data & 2)
        elif address == REG_SEG_LIMIT:
            self.config.seg_limit = min(max(data & 0x1F, 1), MAX_SEGMENTS)
        elif address == REG_BYTE_LIMIT:
            self.config.byte_limit = data & 0xFFFF
        elif address == REG_AGE_LIMIT:
            self.config.age_limit = data & 0xFFF
        return []

    @staticmethod
    def response(address, write):
        """AXI4-Lite response code: 0 OKAY, 2 SLVERR; all 12 address bits are decoded."""
        writable = (REG_CTRL, REG_SEG_LIMIT, REG_BYTE_LIMIT, REG_AGE_LIMIT, REG_FLUSH)
        readable = writable + (REG_STATUS,) + tuple(COUNTER_ADDRS.values())
        return 0 if address in (writable if write else readable) else 2

    def read(self, address):
        if address == REG_CTRL:
            return int(self.config.enable) | (int(self.config.coalesce_enable) << 1)
        if address == REG_SEG_LIMIT:
            return self.config.seg_limit
        if address == REG_BYTE_LIMIT:
            return self.config.byte_limit
        if address == REG_AGE_LIMIT:
            return self.config.age_limit
        for name, counter_address in COUNTER_ADDRS.items():
            if address == counter_address:
                return self.counters[name] & 0xFFFFFFFF
        return 0

    def open_count(self):
        return sum(context.open for context in self.ctx)

    def status(self):
        """STATUS when the block is idle."""
        return self.open_count() | (1 << 8) | (1 << 10)

    # ingress events

    def drop(self):
        """A transfer with the wrong beat count."""
        self.counters["dropped"] += 1
        self.resync_pending = True

    def mac_reset(self):
        self.resync_pending = True
        self.counters["dropped"] = 0

    def core_reset(self):
        for context in self.ctx:
            context.open = False
            context.template_valid = False
            context.suspect = False
            context.segments = []
        for name in COUNTER_NAMES:
            if name != "dropped":
                self.counters[name] = 0
        self.resync_pending = True

    # flushes

    def flush(self, index):
        if index >= self.contexts or not self.ctx[index].open:
            return []
        return [self._close(index)]

    def flush_all(self):
        packets = []
        for index in range(self.contexts):
            packets += self.flush(index)
        return packets

    # decision

    def segment(self, segment):
        if segment.beats != 2:
            self.drop()
            return []
        if self.resync_pending:
            self.resync_pending = False
            for context in self.ctx:
                context.suspect = True
        self.counters["segments"] += 1
        parsed = parse(segment.header, segment.length, segment.csum_ok)
        if segment.hdr_len != parsed.layout.hdr_len:
            parsed.coalescable = False
        config = self.config
        index = segment.ctx

        if index >= self.contexts:
            return [self._pass(segment)]

        context = self.ctx[index]
        rebind = segment.new_flow or context.suspect
        rebind = rebind or (context.template_valid and context.tag != parsed.tuple_key)
        coalescable = parsed.coalescable and config.coalesce_enable
        packets = []

        in_sequence = context.open and parsed.seq == context.next_seq
        own_total = parsed.layout.ip_hdr_len + parsed.layout.tcp_hdr_len + segment.length
        if context.open:
            total = parsed.layout.ip_hdr_len + parsed.layout.tcp_hdr_len + context.payload_bytes + segment.length
        else:
            total = own_total
        appends = context.open and in_sequence and total <= config.byte_limit
        opens_now = not appends
        closes_at_once = (parsed.flags & TCP_PSH) != 0 or config.seg_limit <= 1 or own_total >= config.byte_limit
        passes = rebind or not coalescable or (opens_now and closes_at_once)

        # close first
        if context.open and passes:
            packets.append(self._close(index))

        if rebind:
            self.counters["rebinds"] += 1
            context.suspect = False
            context.template_valid = False

        if passes:
            packets.append(self._pass(segment))
            return packets

        if context.open and not appends:
            if not in_sequence:
                self.counters["oos_closes"] += 1
            packets.append(self._close(index))

        if context.open:
            self._append(context, segment, parsed)
            if (parsed.flags & TCP_PSH) or len(context.segments) >= config.seg_limit or total >= config.byte_limit:
                packets.append(self._close(index))
            return packets

        self._open(context, segment, parsed)
        return packets

    def _open(self, context, segment, parsed):
        if not context.template_valid:
            context.template = bytes(segment.header[:parsed.layout.hdr_len])
            context.layout = parsed.layout
            context.tag = parsed.tuple_key
            context.template_valid = True
        context.open = True
        context.payload_bytes = 0
        context.payload_csum = 0
        context.segments = []
        self._append(context, segment, parsed)

    def _append(self, context, segment, parsed):
        csum = segment.csum
        if context.payload_bytes % 2:
            csum = swap16(csum)
        context.payload_csum = ones_add(context.payload_csum, csum)
        context.payload_bytes += segment.length
        context.next_seq = (parsed.seq + segment.length) & 0xFFFFFFFF
        context.last_ack = parsed.ack
        context.last_window = parsed.window
        context.last_tsval = parsed.tsval
        context.last_tsecr = parsed.tsecr
        context.psh = bool(parsed.flags & TCP_PSH)
        context.segments.append(segment)

    def _pass(self, segment):
        self.counters["passthrough"] += 1
        header = bytes(segment.header[:segment.hdr_len])
        return Packet(segment.ctx, KIND_PASS, segment.hdr_len, header, [segment])

    def _close(self, index):
        context = self.ctx[index]
        self.counters["aggregates"] += 1
        header = rewrite(context)
        packet = Packet(index, KIND_AGGREGATE, context.layout.hdr_len, header, list(context.segments))
        context.open = False
        context.segments = []
        return packet


def rewrite(context):
    """Aggregate header from the template and the context state."""
    layout = context.layout
    h = bytearray(context.template)
    l3 = layout.l3_offset
    l4 = layout.l4_offset
    if layout.ipv6:
        put16(h, l3 + 4, layout.tcp_hdr_len + context.payload_bytes)
    else:
        put16(h, l3 + 2, layout.ip_hdr_len + layout.tcp_hdr_len + context.payload_bytes)
        put16(h, l3 + 10, ipv4_header_checksum(h[l3:l3 + 20]))
    put32(h, l4 + 4, context.next_seq - context.payload_bytes)
    put32(h, l4 + 8, context.last_ack)
    h[l4 + 13] = (h[l4 + 13] & ~TCP_PSH & 0xFF) | (TCP_PSH if context.psh else 0)
    put16(h, l4 + 14, context.last_window)
    if layout.has_ts:
        put32(h, layout.ts_offset, context.last_tsval)
        put32(h, layout.ts_offset + 4, context.last_tsecr)
    put16(h, l4 + 16, tcp_checksum(h, layout, context.payload_csum))
    return bytes(h)


def header_checksums_valid(header, payload_sum):
    """True when the IPv4 header checksum and the TCP checksum of a header hold."""
    parsed = parse(bytes(header) + bytes(max(0, HDR_BYTES - len(header))), 1)
    layout = parsed.layout
    if not layout.ipv6:
        l3 = layout.l3_offset
        if ones_sum(header[l3:l3 + 20]) != 0xFFFF:
            return False
    l4 = layout.l4_offset
    expected = tcp_checksum(header, layout, payload_sum)
    return get16(header, l4 + 16) == expected
