#!/usr/bin/env python3
"""Writes the testbench packet streams in tests/cases/ from the reference model."""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import pdu_model as model  # noqa: E402

# The testbench loads these files with fixed sizes and uses this seed in its seeded phases
ALTERNATE_SEED = 0x2C3A94E1
FILES = [("packets_min.hex", 512), ("packets_mixed.hex", 512), ("packets_rows.hex", 256)]
HERE = os.path.dirname(os.path.abspath(__file__))


def record(header, length, segments, handle):
    """One line: {crc with the alternate seed, crc with the reset seed, flags, segments, tuser, header}."""
    result = model.parse(header, length)
    key = result.key()
    crc_reset = model.crc32c(key)
    crc_alternate = model.crc32c(key, ALTERNATE_SEED)
    tuser = (length & 0xFFFF) << 24 | (handle & 0xFFFFFF)
    word = (int.from_bytes(bytes(header), "little")
            | tuser << 512
            | (segments & 0xFF) << 552
            | result.flags << 560
            | crc_reset << 568
            | crc_alternate << 600)
    return "%0158x" % word


def segments_for(length):
    return max(1, (length + 63) // 64)


def random_fill(rng, data):
    return bytes(data) + bytes(rng.getrandbits(8) for _ in range(64 - len(data)))


def ip_packet(rng, version, protocol, vlan=False, ihl=5):
    ethertype = model.ETHERTYPE_IPV4 if version == 4 else model.ETHERTYPE_IPV6
    data = model.mac_header(ethertype, vlan=rng.getrandbits(12) if vlan else None)
    if version == 4:
        data += model.ipv4_header(rng.getrandbits(32), rng.getrandbits(32), protocol, ihl=ihl)
    else:
        data += model.ipv6_header(rng.getrandbits(128), rng.getrandbits(128), protocol)
    data += model.l4_ports(rng.getrandbits(16), rng.getrandbits(16))
    return random_fill(rng, data[:64])


def minimum_packets(rng, count):
    lines = []
    for _ in range(count):
        version = rng.choice((4, 4, 4, 6))
        protocol = rng.choice((model.PROTOCOL_TCP, model.PROTOCOL_UDP))
        header = ip_packet(rng, version, protocol, vlan=rng.random() < 0.2)
        lines.append(record(header, 64, 1, rng.getrandbits(24)))
    return lines


def mixed_header(rng, kind):
    if kind == "ipv4":
        return ip_packet(rng, 4, rng.choice((6, 6, 17, 17, 1, 47)), vlan=rng.random() < 0.3)
    if kind == "ipv4_options":
        return ip_packet(rng, 4, rng.choice((6, 17)), vlan=rng.random() < 0.3, ihl=rng.randint(6, 15))
    if kind == "ipv4_short_ihl":
        return ip_packet(rng, 4, rng.choice((6, 17, 1)), ihl=rng.randint(0, 4))
    if kind == "ipv6":
        return ip_packet(rng, 6, rng.choice((6, 6, 17, 17, 58, 0, 43)), vlan=rng.random() < 0.3)
    if kind == "non_ip":
        ethertype = rng.choice((0x0806, 0x88CC, 0x88A8, 0x8847, 0x0000, 0xFFFF))
        if rng.random() < 0.3:
            data = model.mac_header(rng.choice((ethertype, model.ETHERTYPE_VLAN)), vlan=rng.getrandbits(12))
        else:
            data = model.mac_header(ethertype)
        return random_fill(rng, data)
    if kind == "random":
        return bytes(rng.getrandbits(8) for _ in range(64))
    raise ValueError(kind)


def mixed_packets(rng, count):
    lines = []
    kinds = ["ipv4"] * 5 + ["ipv4_options"] * 2 + ["ipv4_short_ihl", "ipv6", "ipv6", "ipv6", "non_ip",
                                                    "non_ip", "random"]
    for index in range(count):
        header = mixed_header(rng, rng.choice(kinds))
        choice = rng.random()
        if index in (100, 300):
            length = 9000
        elif choice < 0.15:
            length = rng.randint(18, 63)
        elif choice < 0.35:
            length = 64
        elif choice < 0.75:
            length = rng.randint(65, 512)
        else:
            length = rng.choice((576, 1024, 1500, 1514, 1518, rng.randint(513, 1600)))
        segments = segments_for(length)
        # The unit follows tlast, not the length field
        if rng.random() < 0.03:
            segments = rng.randint(1, 4)
        lines.append(record(header, length, segments, rng.getrandbits(24)))
    return lines


def flows_for_bucket(rng, bucket, count):
    """Minimum-size UDP/TCP packets of distinct flows whose reset-seed bucket is the one asked for."""
    headers = []
    while len(headers) < count:
        header = ip_packet(rng, rng.choice((4, 6)), rng.choice((6, 17)), vlan=rng.random() < 0.2)
        if model.bucket_of(model.flow_hash(header, 64)) == bucket:
            headers.append(header)
    return headers


def row_packets(rng, count):
    """Back-to-back streams on one bucket, the two buckets of one row and near rows."""
    groups = []
    first = 0x2A4
    groups.append([first, first ^ 1])
    groups.append([first, first ^ 1, first ^ 0x100])
    groups.append([first ^ 2, first ^ 3, first])
    for _ in range(5):
        bucket = rng.randrange(0, 1024) & ~1
        groups.append(rng.choice(([bucket, bucket + 1], [bucket], [bucket, bucket + 1, bucket ^ 0x200])))
    per_group = count // len(groups)
    lines = []
    # One bucket for longer than the pipeline holds
    groups.append([rng.randrange(0, 1024)])
    for index, buckets in enumerate(groups):
        size = per_group if index < len(groups) - 1 else count - per_group * (len(groups) - 1)
        flows = {bucket: flows_for_bucket(rng, bucket, 2) for bucket in buckets}
        stream = []
        while len(stream) < size:
            bucket = rng.choice(buckets)
            run = rng.choice((1, 1, 2, 3, 6))
            flow = rng.choice(flows[bucket])
            stream.extend([flow] * run)
        for header in stream[:size]:
            lines.append(record(header, 64, 1, rng.getrandbits(24)))
    return lines


def main():
    rng = random.Random(20240611)
    builders = {"packets_min.hex": minimum_packets, "packets_mixed.hex": mixed_packets,
                "packets_rows.hex": row_packets}
    for name, count in FILES:
        lines = builders[name](rng, count)
        assert len(lines) == count
        with open(os.path.join(HERE, name), "w") as handle:
            handle.write("// generated by tests/cases/gen_cases.py from model/pdu_model.py, do not edit\n")
            handle.write("// {crc alternate seed 0x%08X [631:600], crc reset seed [599:568], flags [567:560], "
                         "segments [559:552], tuser [551:512], header [511:0]}\n" % ALTERNATE_SEED)
            for line in lines:
                handle.write(line + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
