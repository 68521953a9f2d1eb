#!/usr/bin/env python3
"""Reference model of Dupion-PDU: parse, flow hash, sequence numbers, metadata and release rules."""

import argparse
import sys

DEFAULT_SEED = 0xFFFFFFFF
CLUSTERS = 32
THREADS = 16
BUCKETS = 1024

FLAG_VLAN = 1 << 0
FLAG_IPV4 = 1 << 1
FLAG_IPV6 = 1 << 2
FLAG_TCP = 1 << 3
FLAG_UDP = 1 << 4
FLAG_NON_IP = 1 << 5
FLAG_IPV4_OPTIONS = 1 << 6
FLAG_TRUNCATED = 1 << 7

ETHERTYPE_VLAN = 0x8100
ETHERTYPE_IPV4 = 0x0800
ETHERTYPE_IPV6 = 0x86DD
PROTOCOL_TCP = 6
PROTOCOL_UDP = 17


# CRC-32C, reflected polynomial of 0x1EDC6F41
def _crc_table():
    table = []
    for value in range(256):
        crc = value
        for _ in range(8):
            crc = (crc >> 1) ^ (0x82F63B78 if crc & 1 else 0)
        table.append(crc)
    return table


_CRC_TABLE = _crc_table()


def crc32c(data, seed=DEFAULT_SEED):
    crc = seed & 0xFFFFFFFF
    for byte in data:
        crc = (crc >> 8) ^ _CRC_TABLE[(crc ^ byte) & 0xFF]
    return crc ^ 0xFFFFFFFF


def _field(header, start, size):
    value = 0
    for i in range(start, start + size):
        value = (value << 8) | header[i]
    return value


class Parse:
    """Parse result: flags and the 37-byte flow key."""

    def __init__(self, flags, source, destination, protocol, source_port, destination_port):
        self.flags = flags
        self.source = source
        self.destination = destination
        self.protocol = protocol
        self.source_port = source_port
        self.destination_port = destination_port

    def key(self):
        return (bytes(self.source) + bytes(self.destination) + bytes([self.protocol])
                + self.source_port.to_bytes(2, "big") + self.destination_port.to_bytes(2, "big"))


def parse(header, length):
    header = bytes(header)
    if len(header) != 64:
        raise ValueError("header must be 64 bytes")
    flags = 0
    zero16 = bytes(16)

    # L2
    ethertype = _field(header, 12, 2)
    l3 = 14
    if ethertype == ETHERTYPE_VLAN:
        flags |= FLAG_VLAN
        ethertype = _field(header, 16, 2)
        l3 = 18

    # L3
    if ethertype == ETHERTYPE_IPV4:
        flags |= FLAG_IPV4
        ihl = header[l3] & 0xF
        protocol = header[l3 + 9]
        source = bytes(12) + header[l3 + 12:l3 + 16]
        destination = bytes(12) + header[l3 + 16:l3 + 20]
        l4 = l3 + 4 * ihl
        need = l3 + 20
        if ihl > 5:
            flags |= FLAG_IPV4_OPTIONS
    elif ethertype == ETHERTYPE_IPV6:
        flags |= FLAG_IPV6
        protocol = header[l3 + 6]
        source = header[l3 + 8:l3 + 24]
        destination = header[l3 + 24:l3 + 40]
        l4 = l3 + 40
        need = l3 + 40
    else:
        flags |= FLAG_NON_IP
        return Parse(flags, zero16, zero16, 0, 0, 0)

    # L4
    source_port = 0
    destination_port = 0
    if protocol in (PROTOCOL_TCP, PROTOCOL_UDP):
        flags |= FLAG_TCP if protocol == PROTOCOL_TCP else FLAG_UDP
        need = max(need, l4 + 4)
        if l4 + 4 <= 64:
            source_port = _field(header, l4, 2)
            destination_port = _field(header, l4 + 2, 2)

    if need > length or need > 64:
        flags |= FLAG_TRUNCATED
    return Parse(flags, source, destination, protocol, source_port, destination_port)


def flow_hash(header, length, seed=DEFAULT_SEED):
    return crc32c(parse(header, length).key(), seed)


def bucket_of(crc):
    return crc & (BUCKETS - 1)


def pack_metadata(order_tag, sequence, crc, handle, length, flags):
    return ((order_tag & 0xFFFFFFFF)
            | (sequence & 0xFFFFFFFF) << 32
            | (crc & 0xFFFF) << 64
            | (handle & 0xFFFFFF) << 80
            | (length & 0xFFFF) << 104
            | (flags & 0xFF) << 120)


def unpack_metadata(word):
    return {
        "order_tag": word & 0xFFFFFFFF,
        "sequence": (word >> 32) & 0xFFFFFFFF,
        "hash": (word >> 64) & 0xFFFF,
        "handle": (word >> 80) & 0xFFFFFF,
        "length": (word >> 104) & 0xFFFF,
        "flags": (word >> 120) & 0xFF,
    }


def header_beats(header, metadata):
    """The three cw_data beats of one header, as integers (byte i on bits 8i+7:8i)."""
    header = bytes(header)
    return [int.from_bytes(header[0:32], "little"), int.from_bytes(header[32:64], "little"), metadata]


class SequenceTable:
    def __init__(self):
        self.counts = [0] * BUCKETS

    def clear(self):
        self.counts = [0] * BUCKETS

    def take(self, bucket):
        sequence = self.counts[bucket]
        self.counts[bucket] = (sequence + 1) & 0xFFFFFFFF
        return sequence


class Unit:
    """Admission numbering and the thread rules that are visible at the ports.

    Cluster and thread selection is free in the specification, so the caller
    names the thread it saw claimed.
    """

    FREE = "free"
    CLAIMED = "claimed"
    DELIVERED = "delivered"

    def __init__(self, seed=DEFAULT_SEED):
        self.seed = seed
        self.reset()

    def reset(self):
        self.order_tag = 0
        self.sequences = SequenceTable()
        self.threads = [[self.FREE] * THREADS for _ in range(CLUSTERS)]
        self.enable = (1 << CLUSTERS) - 1
        self.counters = {"ADMITTED": 0, "DISPATCHED": 0, "RELEASES": 0, "RELEASE_ERRORS": 0}
        self.group_dispatched = [0, 0, 0, 0]

    def admit(self, header, handle, length, cluster, thread):
        if not self.enable >> cluster & 1:
            raise ValueError("cluster %d is not enabled" % cluster)
        if self.threads[cluster][thread] != self.FREE:
            raise ValueError("thread %d of cluster %d is not free" % (thread, cluster))
        result = parse(header, length)
        crc = crc32c(result.key(), self.seed)
        sequence = self.sequences.take(bucket_of(crc))
        metadata = pack_metadata(self.order_tag, sequence, crc, handle, length, result.flags)
        self.order_tag = (self.order_tag + 1) & 0xFFFFFFFF
        self.threads[cluster][thread] = self.CLAIMED
        self.counters["ADMITTED"] += 1
        return header_beats(header, metadata)

    def deliver(self, cluster, thread):
        if self.threads[cluster][thread] != self.CLAIMED:
            raise ValueError("beat 2 to thread %d of cluster %d without a claim" % (thread, cluster))
        self.threads[cluster][thread] = self.DELIVERED
        self.counters["DISPATCHED"] += 1
        self.group_dispatched[cluster // 8] += 1

    def release(self, cluster, thread):
        """True when the release is accepted, False when it is dropped as an error."""
        if self.threads[cluster][thread] == self.DELIVERED:
            self.threads[cluster][thread] = self.FREE
            self.counters["RELEASES"] += 1
            return True
        self.counters["RELEASE_ERRORS"] += 1
        return False

    def reclaim(self, cluster):
        if self.enable >> cluster & 1:
            return False
        if self.CLAIMED in self.threads[cluster]:
            raise ValueError("reclaim completes only after every header to the cluster was sent")
        self.threads[cluster] = [self.FREE] * THREADS
        return True

    def seq_clear(self):
        self.sequences.clear()


# Packet builders, shared with the case generator
def mac_header(ethertype, vlan=None, destination=b"\x02\x00\x00\x00\x00\x01",
               source=b"\x02\x00\x00\x00\x00\x02"):
    header = destination + source
    if vlan is not None:
        header += (ETHERTYPE_VLAN).to_bytes(2, "big") + (vlan & 0xFFFF).to_bytes(2, "big")
    return header + ethertype.to_bytes(2, "big")


def ipv4_header(source, destination, protocol, ihl=5, total_length=46):
    header = bytearray(20)
    header[0] = 0x40 | (ihl & 0xF)
    header[2:4] = total_length.to_bytes(2, "big")
    header[8] = 64
    header[9] = protocol
    header[12:16] = source.to_bytes(4, "big")
    header[16:20] = destination.to_bytes(4, "big")
    return bytes(header) + bytes(4 * max(ihl - 5, 0))


def ipv6_header(source, destination, next_header, payload_length=20):
    header = bytearray(40)
    header[0] = 0x60
    header[4:6] = payload_length.to_bytes(2, "big")
    header[6] = next_header
    header[7] = 64
    header[8:24] = source.to_bytes(16, "big")
    header[24:40] = destination.to_bytes(16, "big")
    return bytes(header)


def l4_ports(source_port, destination_port):
    return source_port.to_bytes(2, "big") + destination_port.to_bytes(2, "big")


def pad64(data, fill=0):
    data = bytes(data[:64])
    return data + bytes([fill]) * (64 - len(data))


# Self-test
def _expect(name, got, want):
    if got != want:
        raise AssertionError("%s: got %s, expected %s" % (name, got, want))
    print("ok  %s" % name)


def self_test():
    _expect("crc32c of 123456789", hex(crc32c(b"123456789")), hex(0xE3069283))
    _expect("crc32c of nothing", crc32c(b""), 0)

    # CRC by the bitwise definition, to check the table
    def slow(data, seed):
        crc = seed
        for byte in data:
            crc ^= byte
            for _ in range(8):
                crc = (crc >> 1) ^ (0x82F63B78 if crc & 1 else 0)
        return crc ^ 0xFFFFFFFF
    every_byte = bytes(range(256))
    _expect("crc32c table against bitwise, seed 0x12345678", crc32c(every_byte, 0x12345678),
            slow(every_byte, 0x12345678))

    # IPv4 TCP 10.0.0.1:1234 -> 10.0.0.2:80
    header = pad64(mac_header(ETHERTYPE_IPV4) + ipv4_header(0x0A000001, 0x0A000002, PROTOCOL_TCP)
                   + l4_ports(1234, 80))
    result = parse(header, 64)
    _expect("ipv4 tcp flags", result.flags, FLAG_IPV4 | FLAG_TCP)
    want_key = bytes(12) + bytes([10, 0, 0, 1]) + bytes(12) + bytes([10, 0, 0, 2]) + bytes([6]) \
        + bytes([0x04, 0xD2, 0x00, 0x50])
    _expect("ipv4 tcp key", result.key(), want_key)
    _expect("ipv4 tcp hash", flow_hash(header, 64), crc32c(want_key))

    # Same packet cut to 40 bytes: IPv4 needs 34, TCP needs 38, so only a 37-byte length truncates
    _expect("ipv4 tcp at 38 bytes", parse(header, 38).flags, FLAG_IPV4 | FLAG_TCP)
    _expect("ipv4 tcp at 37 bytes", parse(header, 37).flags, FLAG_IPV4 | FLAG_TCP | FLAG_TRUNCATED)

    # VLAN IPv6 UDP: l3 = 18, l4 = 58, ports at 58..61
    header = pad64(mac_header(ETHERTYPE_IPV6, vlan=5) + ipv6_header(1, 2, PROTOCOL_UDP) + l4_ports(53, 4000))
    result = parse(header, 64)
    _expect("vlan ipv6 udp flags", result.flags, FLAG_VLAN | FLAG_IPV6 | FLAG_UDP)
    _expect("vlan ipv6 udp ports", (result.source_port, result.destination_port), (53, 4000))
    _expect("vlan ipv6 udp at 61 bytes", parse(header, 61).flags,
            FLAG_VLAN | FLAG_IPV6 | FLAG_UDP | FLAG_TRUNCATED)

    # IPv4 with IHL 15: L4 at 74, beyond the 64 header bytes, so no ports and truncated
    header = pad64(mac_header(ETHERTYPE_IPV4) + ipv4_header(7, 8, PROTOCOL_UDP, ihl=15), fill=0xAB)
    result = parse(header, 1500)
    _expect("ipv4 ihl 15 flags", result.flags, FLAG_IPV4 | FLAG_UDP | FLAG_IPV4_OPTIONS | FLAG_TRUNCATED)
    _expect("ipv4 ihl 15 ports", (result.source_port, result.destination_port), (0, 0))

    # IPv4 with IHL 6: L4 at 38
    header = pad64(mac_header(ETHERTYPE_IPV4) + ipv4_header(7, 8, PROTOCOL_TCP, ihl=6) + l4_ports(9, 10))
    result = parse(header, 64)
    _expect("ipv4 ihl 6 flags", result.flags, FLAG_IPV4 | FLAG_TCP | FLAG_IPV4_OPTIONS)
    _expect("ipv4 ihl 6 ports", (result.source_port, result.destination_port), (9, 10))

    # ARP and a second VLAN tag are non-IP with an all-zero key
    header = pad64(mac_header(0x0806), fill=0x55)
    _expect("arp flags", parse(header, 60).flags, FLAG_NON_IP)
    _expect("arp hash", flow_hash(header, 60), crc32c(bytes(37)))
    header = pad64(mac_header(ETHERTYPE_VLAN, vlan=9) + b"\x00\x07" + b"\x08\x00", fill=0x45)
    _expect("double vlan flags", parse(header, 64).flags, FLAG_VLAN | FLAG_NON_IP)

    # ICMP over IPv4: protocol in the key, ports zero
    header = pad64(mac_header(ETHERTYPE_IPV4) + ipv4_header(1, 2, 1) + l4_ports(0x0800, 0x1234))
    result = parse(header, 64)
    _expect("icmp flags", result.flags, FLAG_IPV4)
    _expect("icmp ports", (result.protocol, result.source_port, result.destination_port), (1, 0, 0))

    # Metadata packing and sequence numbers
    unit = Unit()
    header = pad64(mac_header(ETHERTYPE_IPV4) + ipv4_header(0x0A000001, 0x0A000002, PROTOCOL_TCP)
                   + l4_ports(1234, 80))
    crc = flow_hash(header, 64)
    first = unpack_metadata(unit.admit(header, 0xABCDEF, 64, 3, 0)[2])
    second = unpack_metadata(unit.admit(header, 0x000001, 64, 3, 1)[2])
    _expect("first packet metadata", first, {"order_tag": 0, "sequence": 0, "hash": crc & 0xFFFF,
                                               "handle": 0xABCDEF, "length": 64,
                                               "flags": FLAG_IPV4 | FLAG_TCP})
    _expect("second packet tag and sequence", (second["order_tag"], second["sequence"]), (1, 1))
    _expect("packed word", pack_metadata(1, 2, 0x12345678, 0xABCDEF, 0x40, 0x0A),
            0x0A0040ABCDEF567800000002_00000001)
    unit.seq_clear()
    _expect("sequence after clear", unpack_metadata(unit.admit(header, 2, 64, 4, 0)[2])["sequence"], 0)

    # Release rules
    _expect("release of a claimed thread", unit.release(3, 0), False)
    unit.deliver(3, 0)
    _expect("release of a delivered thread", unit.release(3, 0), True)
    _expect("second release", unit.release(3, 0), False)
    _expect("release of a free thread", unit.release(3, 9), False)
    _expect("release counters", (unit.counters["RELEASES"], unit.counters["RELEASE_ERRORS"]), (1, 3))
    _expect("reclaim of an enabled cluster", unit.reclaim(3), False)
    unit.deliver(3, 1)
    unit.enable &= ~(1 << 3)
    _expect("reclaim of a disabled cluster", unit.reclaim(3), True)
    _expect("stale release after reclaim", unit.release(3, 1), False)
    print("self-test passed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--crc", metavar="TEXT", help="CRC-32C of TEXT with the reset seed")
    arguments = parser.parse_args()
    if arguments.crc is not None:
        print("0x%08X" % crc32c(arguments.crc.encode()))
    if arguments.self_test:
        try:
            self_test()
        except AssertionError as error:
            print("FAIL %s" % error)
            return 1
    if not arguments.self_test and arguments.crc is None:
        parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
