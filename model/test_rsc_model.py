import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rsc_model as m  # noqa: E402


# IPv4 10.0.0.1 to 10.0.0.2, TCP 8080 to 50000, seq 1, ack 2, ACK, window 0x2000, payload "data"
IP_HEADER = bytes.fromhex("450000341c4640004006" "0000" "0a000001" "0a000002")
TCP_HEADER = bytes.fromhex("1f90c350" "00000001" "00000002" "5010" "2000" "0000" "0000")
PAYLOAD = b"data"

# IPv6 2001:db8::1 to 2001:db8::2 with the same TCP segment
IPV6_SOURCE = bytes.fromhex("20010db8000000000000000000000001")
IPV6_DESTINATION = bytes.fromhex("20010db8000000000000000000000002")


def ethernet(ethertype):
    return bytes.fromhex("02005e000001" "021b21000002") + ethertype.to_bytes(2, "big")


def test_ipv4_header_checksum():
    # words 4500 0034 1c46 4000 4006 0000 0a00 0001 0a00 0002 add up to f583 without carry,
    # so the checksum is ~f583 = 0a7c
    assert m.ipv4_header_checksum(IP_HEADER) == 0x0A7C
    header = bytearray(IP_HEADER)
    m.put16(header, 10, 0x0A7C)
    assert m.ones_sum(header) == 0xFFFF


def test_ipv4_tcp_checksum():
    # pseudo-header 0a00+0001+0a00+0002+0006+0018 = 1421, TCP header 1f90+c350+0000+0001+0000+0002
    # +5010+2000 = 1_32f3 -> 32f4 -> 52f4, payload 6461+7461 = d8c2; 1421+52f4 = 6715,
    # 6715+d8c2 = 1_3fd7 -> 3fd8, so the checksum is ~3fd8 = c027
    ip = bytearray(IP_HEADER)
    m.put16(ip, 2, 20 + 20 + len(PAYLOAD))
    header = ethernet(m.ETH_IPV4) + bytes(ip) + TCP_HEADER
    layout = m.parse(header + bytes(96), len(PAYLOAD)).layout
    assert m.ones_sum(PAYLOAD) == 0xD8C2
    assert m.tcp_checksum(header, layout, m.ones_sum(PAYLOAD)) == 0xC027


def test_ipv6_tcp_checksum():
    # pseudo-header 2001+0db8+0001+2001+0db8+0002 + length 0018 + next header 0006 = 5b93,
    # TCP header 52f4 and payload d8c2 as above: 5b93+52f4 = ae87, ae87+d8c2 = 1_8749 -> 874a,
    # so the checksum is ~874a = 78b5
    ip = bytes([0x60, 0, 0, 0, 0, 24, m.PROTO_TCP, 64]) + IPV6_SOURCE + IPV6_DESTINATION
    header = ethernet(m.ETH_IPV6) + ip + TCP_HEADER
    layout = m.parse(header + bytes(96), len(PAYLOAD)).layout
    assert layout.ipv6 and layout.hdr_len == 74
    assert m.tcp_checksum(header, layout, m.ones_sum(PAYLOAD)) == 0x78B5


def test_odd_offset_fold():
    # "abc" sums to 6162+6300 = c462 and "de" to 6465; the second starts at an odd offset, so it is
    # swapped to 6564 and c462+6564 = 1_29c6 -> 29c7, which is the sum of "abcde"
    assert m.ones_sum(b"abcde") == 0x29C7
    assert m.ones_add(m.ones_sum(b"abc"), m.swap16(m.ones_sum(b"de"))) == 0x29C7


def data_segment(seq, payload, psh=False, ident=1, ctx=3, new_flow=False):
    tcp = bytearray(TCP_HEADER)
    m.put32(tcp, 4, seq)
    tcp[13] = m.TCP_ACK | (m.TCP_PSH if psh else 0)
    ip = bytearray(IP_HEADER)
    m.put16(ip, 2, 40 + len(payload))
    m.put16(ip, 4, ident)
    m.put16(ip, 10, m.ipv4_header_checksum(ip))
    header = ethernet(m.ETH_IPV4) + bytes(ip) + bytes(tcp)
    return m.Segment(header + bytes(96 - len(header)), len(header), ctx, len(payload), m.ones_sum(payload),
                     0x1000 * seq, new_flow=new_flow)


def aggregate_of(payloads, first_seq=1000):
    model = m.Model()
    packets = model.segment(data_segment(first_seq - 10, b"x" * 10))
    assert [packet.kind for packet in packets] == [m.KIND_PASS]
    seq = first_seq
    for number, payload in enumerate(payloads):
        last = number == len(payloads) - 1
        packets = model.segment(data_segment(seq, payload, psh=last, ident=10 + number))
        seq += len(payload)
    return model, packets


def test_aggregate_rewrite():
    # three segments, the last with PSH: one aggregate whose checksums hold over the joined payload
    payloads = [b"abc", b"de", b"fghij"]
    model, packets = aggregate_of(payloads)
    assert len(packets) == 1
    packet = packets[0]
    assert packet.kind == m.KIND_AGGREGATE and packet.count == 3 and packet.hdr_len == 54
    header = packet.header
    assert m.get16(header, 16) == 20 + 20 + 10
    assert m.get32(header, 38) == 1000
    assert header[47] == m.TCP_ACK | m.TCP_PSH
    assert m.get16(header, 18) == 10
    assert m.header_checksums_valid(header, m.ones_sum(b"".join(payloads)))
    assert packet.tuser() == 3 | (3 << 8) | (54 << 13)
    assert model.counters["aggregates"] == 1 and model.counters["rebinds"] == 1


def test_actions_in_order():
    model = m.Model()
    model.segment(data_segment(1, b"y"))
    assert model.segment(data_segment(10, b"a" * 100)) == []
    assert model.segment(data_segment(110, b"b" * 100)) == []

    # out of sequence: close and open
    packets = model.segment(data_segment(500, b"c" * 100))
    assert [packet.count for packet in packets] == [2]
    assert model.counters["oos_closes"] == 1

    # new-flow flag: close first, then pass through
    packets = model.segment(data_segment(600, b"d" * 100, new_flow=True))
    assert [(packet.kind, packet.count) for packet in packets] == [(m.KIND_AGGREGATE, 1), (m.KIND_PASS, 1)]

    # segment limit 1 passes a segment through instead of opening
    model.write(m.REG_SEG_LIMIT, 0)
    assert model.config.seg_limit == 1
    packets = model.segment(data_segment(700, b"e" * 100))
    assert [packet.kind for packet in packets] == [m.KIND_PASS]


def test_egress_beats():
    model, packets = aggregate_of([b"abc", b"de"])
    beats = packets[0].beats()
    assert len(beats) == 3
    assert beats[0][1] == (1 << 54) - 1 and beats[1][1] == 0
    assert beats[2][1] == 0xFFFF and beats[2][2] == 1


def test_tuple_tag_ignores_rewritten_fields():
    first = data_segment(1, b"abc", ident=1)
    second = data_segment(5000, b"defgh", psh=True, ident=77)
    key = m.parse(first.header, 3).tuple_key
    assert key == m.parse(second.header, 5).tuple_key
    changed = bytearray(first.header)
    changed[22] -= 1
    assert m.parse(bytes(changed), 3).tuple_key != key
