#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_decode.py : model parse against the scapy packet decoder
# ----------------------------------------------------------------------------
# usage: check_decode.py --parse-dump BIN [--testbench BIN --work DIR --jobs N] SCENARIO...
import argparse
import collections
import concurrent.futures
import logging
import os
import socket
import subprocess
import sys
import time

logging.getLogger("scapy").setLevel(logging.ERROR)
try:
    from scapy.config import conf
    from scapy.contrib.geneve import GENEVE
    from scapy.fields import ByteField, StrLenField
    from scapy.layers import inet6
    from scapy.layers.inet import IP, UDP
    from scapy.layers.inet6 import (ICMPv6NDOptUnknown, ICMPv6Unknown, IPv6,
                                    IPv6ExtHdrFragment, MIP6MH_Generic, in6_chksum)
    from scapy.layers.ipsec import AH
    from scapy.layers.l2 import ARP, Dot1AD, Dot1Q, Ether
    from scapy.layers.vxlan import VXLAN
    from scapy.packet import Packet, split_layers
    from scapy.utils import checksum
except ImportError as error:
    print(f"FAIL decode: scapy is required and does not import ({error})")
    print("0 passed, 1 failed")
    sys.exit(1)

conf.verb = 0

# VXLAN is the destination port 4789 of RFC 7348 alone; scapy also binds
# source ports and other vendors' ports.
for fields in ({"dport": 4790}, {"dport": 6633}, {"dport": 8472}, {"dport": 48879},
               {"sport": 4789}, {"sport": 4790}, {"sport": 6633}, {"sport": 8472}):
    split_layers(UDP, VXLAN, **fields)


# scapy has no class for next headers 139, 140, 253 and 254
class UniformExtension(Packet):
    name = "IPv6 extension header, RFC 6564 format"
    fields_desc = [ByteField("nh", 59), ByteField("len", 0),
                   StrLenField("data", b"", length_from=lambda pkt: 8 * pkt.len + 6)]


# ============================================================================
# Rules
# ============================================================================
# Where the interface defines a field otherwise than the protocol, the
# reference takes the interface's definition. Each rule counts the frames
# it changed.
EXCEPTIONS = [
    ("s_tag", "outer EtherType and all after it",
     "A TPID of 0x88A8 is not parsed as a tag, so 0x88A8 is the EtherType and the frame is "
     "not a tunnel frame. scapy decodes an 802.1ad tag.",
     "4.1, step 2"),
    ("second_tag", "outer EtherType and all after it",
     "A second tag is not parsed, so the EtherType is 0x8100 and the frame is not a tunnel "
     "frame. scapy decodes every tag.",
     "4.1, step 2"),
    ("outer_ipv4", "VNI and all after it",
     "An outer IPv4 header with options, the more-fragments flag or a fragment offset is "
     "refused, and nothing after it is read.",
     "4.1, step 3"),
    ("outer_ipv6", "VNI and all after it",
     "An outer IPv6 header followed by an extension header is refused, and nothing after it "
     "is read.",
     "4.1, step 4"),
    ("inner_tag", "inner source MAC, addresses and late fields",
     "A tagged inner frame is not parsed beyond its EtherType 0x8100.",
     "4.2"),
    ("inner_other", "inner source MAC, addresses and late fields",
     "An inner frame that is not IPv4, IPv6 or ARP forms no binding key.",
     "4.2"),
    ("arp_header", "ARP fields, inner source address",
     "An ARP header with other hardware or protocol types or lengths than 1, 0x0800, 6 "
     "and 4 is dropped and its addresses are not read.",
     "4.2"),
    ("inner_drop", "inner source address and late fields",
     "An inner frame longer than 1,514 bytes, or an ARP frame whose sender hardware address "
     "differs from the source MAC, is dropped before its address is keyed.",
     "4.2"),
    ("arp_probe", "inner source address",
     "The source address of an ARP probe is its target protocol address.",
     "4.2"),
    ("nd_validity", "ICMPv6 type, target and options",
     "An ND message is inspected whatever its hop limit, code, checksum, length and the "
     "address rules of RFC 4861, sections 6.1, 7.1 and 8.1, which make a host discard it.",
     "4.9, Neighbor Discovery"),
    ("mobility", "end of the chain and all after it",
     "A Mobility Header (135) is followed through its payload protocol field like any other "
     "extension header. scapy ends the chain there, as RFC 6275 expects no header after it.",
     "4.9, Chain"),
    ("uniform", "end of the chain and all after it",
     "Next headers 139, 140, 253 and 254 are followed with the uniform format of RFC 6564. "
     "scapy has no dissector for them, so the reference reads their next header and length "
     "with a class of that format.",
     "4.9, Chain"),
]
EXCEPTION_KEYS = {key for key, _, _, _ in EXCEPTIONS}

# Protocol rules that scapy leaves to its caller, applied to its dissection:
# header validity of IPv4, IPv6, VXLAN and Geneve, the IPv6 extension headers
# of RFC 7045 with the sizes of RFC 8200 and RFC 4302, the end of a chain at
# ESP and at a later fragment, no ND message in a fragment (RFC 6980), and
# the ND option walk of RFC 4861, section 4.6.
EXTENSIONS = {0, 43, 44, 51, 60, 135, 139, 140, 253, 254}
ND_TYPES = range(133, 138)
INNER_MINIMUM = {0x0800: 34, 0x86DD: 54, 0x0806: 42}

FIELDS = ["outer", "vni", "tunnel", "S", "L", "inner", "mac", "source", "arp_op", "arp_sha",
          "arp_spa", "arp_tpa", "walk", "chain", "chain_end", "upper", "fragments", "icmp",
          "target", "options", "option_list"]


def dissect(layer, data):
    """scapy's dissection of data that may end inside the layer's fixed part.

    scapy fails on a buffer shorter than its fields, so the buffer is padded
    with zeros, and the caller reads only the fields that lie in data."""
    return layer(bytes(data).ljust(len(layer()), b"\0"))


def mac_hex(text):
    return text.replace(":", "").lower()


def address_hex(text, family):
    return socket.inet_pton(family, text).hex()


# ============================================================================
# Reference decoder
# ============================================================================
class Reference:
    def __init__(self, frame):
        self.frame = frame
        self.fields = dict.fromkeys(FIELDS, "-")
        self.fields.update(tunnel="0", walk="0")
        self.applied = set()

    def rule(self, key):
        assert key in EXCEPTION_KEYS, key
        self.applied.add(key)

    def set(self, name, value):
        self.fields[name] = str(value)

    def decode(self):
        frame = self.frame
        tagged = len(frame) >= 20 and frame[12:14] == b"\x81\x00"
        tag = 4 if tagged else 0

        data = frame[:-4]
        self.outer(data, tag)
        return self

    # ------------------------------------------------------------------
    # Outer headers
    # ------------------------------------------------------------------
    def outer(self, data, tag):
        if len(data) < 14 + tag:
            return
        packet = Ether(data)
        layer = packet
        while isinstance(layer.payload, (Dot1Q, Dot1AD)):
            layer = layer.payload
        if packet.type == 0x88A8:
            self.rule("s_tag")
            self.set("outer", "88a8")
            return
        if tag and isinstance(packet.payload.payload, (Dot1Q, Dot1AD)):
            self.rule("second_tag")
            self.set("outer", "%04x" % packet.payload.type)
            return
        ether_type = layer.type
        self.set("outer", "%04x" % ether_type)
        top = 14 + tag
        ip = layer.payload

        # outer IP
        if ether_type == 0x0800:
            if len(data) < top + 20:
                return
            header = data[top:top + 20]
            if ip.version != 4 or ip.len < 20 or checksum(header) != 0:
                return
            if ip.ihl != 5 or ip.flags.MF or ip.frag:
                self.rule("outer_ipv4")
                return
            end = top + ip.len
            protocol = ip.proto
            udp_at = top + 20
        elif ether_type == 0x86DD:
            if len(data) < top + 40:
                return
            if ip.version != 6:
                return
            if ip.nh in EXTENSIONS or ip.nh == 50:
                self.rule("outer_ipv6")
                return
            end = top + 40 + ip.plen
            protocol = ip.nh
            udp_at = top + 40
        else:
            return

        # UDP and the tunnel header
        if protocol != 17 or len(data) < udp_at + 4:
            return
        udp = ip.payload
        if udp.dport not in (4789, 6081) or len(data) < udp_at + 15:
            return
        # the VNI ends at U + 6, and the reserved byte after it is not read
        tunnel = udp.payload
        if len(data) == udp_at + 15:
            tunnel = dissect(VXLAN if udp.dport == 4789 else GENEVE, data[udp_at + 8:])
        if udp.dport == 4789:
            assert isinstance(tunnel, VXLAN), tunnel
            valid = bool(tunnel.flags & 0x08)        # RFC 7348, the I flag
            inner = udp_at + 16
        else:
            assert isinstance(tunnel, GENEVE), tunnel
            valid = tunnel.version == 0 and not tunnel.critical
            inner = udp_at + 16 + 4 * tunnel.optionlen
        self.set("vni", "%06x" % tunnel.vni)
        end = min(end, udp_at + udp.len)
        if not valid or end < inner + 14:
            return
        self.set("tunnel", 1)
        self.set("S", inner - tag)
        self.set("L", end - inner)
        self.inner(data[inner:], end - inner)

    # ------------------------------------------------------------------
    # Inner frame, section 4.2
    # ------------------------------------------------------------------
    def inner(self, data, length):
        if len(data) < 14:
            return
        frame = Ether(data[:length])
        ether_type = frame.type
        self.set("inner", "%04x" % ether_type)
        if ether_type == 0x8100:
            self.rule("inner_tag")
            return
        if ether_type not in INNER_MINIMUM:
            self.rule("inner_other")
            return
        if length < INNER_MINIMUM[ether_type]:
            return
        key_end = {0x0800: 30, 0x86DD: 38, 0x0806: 32}[ether_type]
        if len(data) < key_end:
            return
        dropped = length > 1514

        # ARP
        arp_source = None
        if ether_type == 0x0806:
            arp = frame[ARP] if ARP in frame else dissect(ARP, data[14:length])
            if (arp.hwtype, arp.ptype, arp.hwlen, arp.plen) != (1, 0x0800, 6, 4):
                self.rule("arp_header")
                self.set("mac", mac_hex(frame.src))
                return
            self.set("arp_op", arp.op)
            self.set("arp_sha", mac_hex(arp.hwsrc))
            self.set("arp_spa", address_hex(arp.psrc, socket.AF_INET))
            if len(data) >= 42:
                self.set("arp_tpa", address_hex(arp.pdst, socket.AF_INET))
            arp_source = address_hex(arp.psrc, socket.AF_INET)
            if mac_hex(arp.hwsrc) != mac_hex(frame.src):
                dropped = True
            if not dropped and arp.op == 1 and arp.psrc == "0.0.0.0":
                self.rule("arp_probe")
                if len(data) < 42:
                    return
                arp_source = address_hex(arp.pdst, socket.AF_INET)
        self.set("mac", mac_hex(frame.src))
        if dropped:
            self.rule("inner_drop")
            return
        if ether_type == 0x0800:
            self.set("source", address_hex(frame[IP].src, socket.AF_INET))
        elif ether_type == 0x0806:
            self.set("source", arp_source)
        else:
            self.set("source", address_hex(frame[IPv6].src, socket.AF_INET6))
            self.late(data, length, frame[IPv6])

    # ------------------------------------------------------------------
    # Extension chain and Neighbor Discovery, section 4.9
    # ------------------------------------------------------------------
    def late(self, data, length, ipv6):
        self.set("walk", 1)
        available = len(data)
        payload_end = 54 + ipv6.plen
        end = min(payload_end, length)
        buffer = data[:end]

        # extension chain
        next_header, offset = ipv6.nh, 54
        first_fragment = False
        fragments = []
        while next_header in EXTENSIONS:
            if next_header == 135:
                self.rule("mobility")
            elif next_header in (139, 140, 253, 254):
                self.rule("uniform")
            self.set("chain_end", offset)
            if offset + 8 > end:
                self.set("chain", "past")
                return
            if offset + 4 > available:
                self.set("chain", "cut")
                return
            header, size = extension(next_header, buffer[offset:offset + 8])
            if offset + size > end:
                self.set("chain", "past")
                return
            later = False
            if next_header == 44:
                fragments.append(header.offset)
                self.set("fragments", ",".join(str(f) for f in fragments))
                later = header.offset != 0
                first_fragment |= not later
            next_header = header.nh
            offset += size
            if later:
                self.set("chain", "fragment")
                self.set("chain_end", offset)
                return
        upper = offset
        self.set("chain", "done")
        self.set("chain_end", upper)
        self.set("upper", next_header)
        if next_header != 58 or upper >= end:
            return
        if upper + 1 > available:
            return

        # ICMPv6 type and target
        kind = dissect(ICMPv6Unknown, buffer[upper:]).type
        self.set("icmp", kind)
        if kind not in ND_TYPES or first_fragment:
            return
        message_class = inet6.icmp6typescls[kind]
        fixed = len(message_class())
        if kind >= 135 and upper + 24 <= end:
            if upper + 24 > available:
                return
            message = dissect(message_class, buffer[upper:])
            self.set("target", address_hex(message.tgt, socket.AF_INET6))
        if upper + fixed > end or payload_end > length:
            self.rule("nd_validity")
            return

        # options up to P
        at = upper + fixed
        options = []
        state = "done"
        while at < payload_end:
            if at + 2 > payload_end:
                state = "past"
                break
            if at + 2 > available:
                state = "cut"
                break
            option = dissect(ICMPv6NDOptUnknown, data[at:payload_end])
            text = "%d/%d" % (option.type, option.len)
            options.append(text)
            if option.len == 0:
                state = "zero"
                break
            if at + 8 * option.len > payload_end:
                state = "past"
                break
            if option.type in (1, 2):
                if at + 8 > available:
                    state = "cut"
                    break
                typed = inet6.icmp6ndoptscls[option.type](data[at:at + 8 * option.len])
                options[-1] += "/" + mac_hex(typed.lladdr)
            at += 8 * option.len
        self.set("options", state)
        self.set("option_list", ",".join(options) if options else "-")
        if not nd_valid(data, ipv6, upper, payload_end, options):
            self.rule("nd_validity")


def nd_valid(data, ipv6, upper, payload_end, options):
    """The validity checks of RFC 4861 on a whole ND message."""
    message = data[upper:payload_end]
    if len(message) < payload_end - upper:
        return False
    kind = message[0]
    dissected = inet6.icmp6typescls[kind](message)
    if ipv6.hlim != 255 or dissected.code != 0:
        return False

    # checksum, on scapy's own chain where it reaches the message
    packet = IPv6(data[14:payload_end])
    layer = packet.getlayer(inet6.icmp6typescls[kind])
    if layer is not None:
        if in6_chksum(58, layer, bytes(message)) != 0:
            return False
    else:
        pseudo = (bytes.fromhex(address_hex(ipv6.src, socket.AF_INET6)) +
                  bytes.fromhex(address_hex(ipv6.dst, socket.AF_INET6)) +
                  len(message).to_bytes(4, "big") + bytes([0, 0, 0, 58]))
        if checksum(pseudo + message) != 0:
            return False

    # addresses
    source = bytes.fromhex(address_hex(ipv6.src, socket.AF_INET6))
    destination = bytes.fromhex(address_hex(ipv6.dst, socket.AF_INET6))
    link_local = source[0] == 0xFE and source[1] & 0xC0 == 0x80
    unspecified = source == bytes(16)
    source_option = any(option.split("/")[0] == "1" for option in options)
    if kind in (135, 136, 137):
        target = bytes.fromhex(address_hex(dissected.tgt, socket.AF_INET6))
        if kind != 137 and target[0] == 0xFF:
            return False
    if kind in (133, 135) and unspecified and source_option:
        return False
    if kind == 135 and unspecified and destination[:13] != bytes.fromhex("ff02" + "00" * 9 + "01ff"):
        return False
    if kind == 136 and destination[0] == 0xFF and dissected.S:
        return False
    if kind in (134, 137) and not link_local:
        return False
    if kind == 137:
        redirected = bytes.fromhex(address_hex(dissected.dst, socket.AF_INET6))
        target_link_local = target[0] == 0xFE and target[1] & 0xC0 == 0x80
        if redirected[0] == 0xFF or not (target_link_local or target == redirected):
            return False
    return True


def extension(code, data):
    """scapy's dissection of a header's first 8 bytes, and the header's size
    by RFC 8200 and RFC 4302."""
    if code == 44:
        return dissect(IPv6ExtHdrFragment, data), 8
    if code == 51:
        header = dissect(AH, data)
        return header, 4 * (header.payloadlen + 2)
    if code == 135:
        header = dissect(MIP6MH_Generic, data)
    elif code in (139, 140, 253, 254):
        header = dissect(UniformExtension, data)
    else:
        header = dissect(inet6.ipv6nhcls[code], data)
    return header, 8 * (header.len + 1)


# ============================================================================
# Inputs
# ============================================================================
def scenario_frames(path):
    """Every net event of a scenario: (line, port, bytes)."""
    frames = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split("#", 1)[0].split()
            if words and words[0] == "net":
                frames.append((number, int(words[1]), bytes.fromhex(words[2])))
    return frames


def dump_frames(path):
    frames = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if len(words) != 2 or words[0] not in ("net0", "net1", "net2", "net3"):
                raise SystemExit(f"FAIL decode: {path}:{number}: not a network frame line: "
                                 f"{line.strip()[:60]}")
            frames.append((number, int(words[0][3]), bytes.fromhex(words[1])))
    return frames


def model_fields(tool, path):
    result = subprocess.run([tool, path], capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"FAIL decode: {tool} {path}: {result.stderr.strip()}")
    parsed = []
    for line in result.stdout.splitlines():
        where, *items = line.split()
        fields = dict(item.split("=", 1) for item in items)
        missing = set(FIELDS + ["port", "bytes"]) - set(fields)
        if missing:
            raise SystemExit(f"FAIL decode: model line without {sorted(missing)}: {where}")
        parsed.append((int(where.rsplit(":", 1)[1]), fields))
    return parsed


def run_nd_tests(testbench, work, jobs):
    """Runs every nd_* test of the testbench with its frame dump on."""
    listed = subprocess.run([testbench, "list"], capture_output=True, text=True, check=True)
    names = [name for name in listed.stdout.split() if name.startswith("nd_")]
    if not names:
        raise SystemExit("FAIL decode: the testbench lists no nd_* test")
    os.makedirs(work, exist_ok=True)

    def run(name):
        dump = os.path.join(work, name + ".hex")
        if os.path.exists(dump):
            os.remove(dump)
        environment = dict(os.environ, VTEP_FRAME_DUMP=dump)
        result = subprocess.run([testbench, "--limit-us", "30000", "--wall-s", "900", "test", name],
                                capture_output=True, text=True, env=environment)
        verdict = [line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL"))]
        problem = None
        if result.returncode != 0 or verdict != ["PASS " + name]:
            problem = (f"testbench test {name} did not pass, so its frame dump may be "
                       f"incomplete: {(verdict or [result.stderr.strip()[-200:]])[0]}")
        return name, dump, problem

    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        return sorted(pool.map(run, names))


# ============================================================================
# Comparison
# ============================================================================
def compare(label, path, frames, tool, totals, failures, failed, applied):
    model = model_fields(tool, path)
    if len(model) != len(frames):
        failures.append(f"{label}: the model parsed {len(model)} frames, the file holds "
                        f"{len(frames)}")
        return
    compared = 0
    for (line, port, data), (model_line, fields) in zip(frames, model):
        where = f"{os.path.basename(path)}:{line}"
        if model_line != line or fields["bytes"] != data.hex() or int(fields["port"]) != port:
            failures.append(f"{where}: the model's frame is not the file's")
            failed.add(where)
            continue
        try:
            reference = Reference(data).decode()
        except Exception as error:          # noqa: BLE001, any failure of scapy fails
            failures.append(f"{where}: scapy could not decode the frame: {error!r}")
            failed.add(where)
            continue
        for key in reference.applied:
            applied[key] += 1
        for name in FIELDS:
            ours, theirs = fields[name], reference.fields[name]
            if ours != "-" or theirs != "-":
                compared += 1
            if ours != theirs:
                failures.append(f"{where} {name}: model {ours}, scapy {theirs}")
                failed.add(where)
    totals.append((label, len(frames), compared,
                   sum(1 for line, _, _ in frames if f"{os.path.basename(path)}:{line}" in failed)))


def main():
    parser = argparse.ArgumentParser(
        description="network frames decoded by scapy against the model's parse")
    parser.add_argument("--parse-dump", required=True, help="the model's vtep_parse_dump")
    parser.add_argument("--testbench", help="the Verilator testbench binary")
    parser.add_argument("--work", help="folder for the testbench's frame dumps")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("scenarios", nargs="*")
    args = parser.parse_args()
    started = time.time()
    if not args.scenarios and not args.testbench:
        raise SystemExit("FAIL decode: nothing to decode")

    totals, failures, failed = [], [], set()
    applied = collections.Counter()
    for path in args.scenarios:
        frames = scenario_frames(path)
        if not frames:
            failures.append(f"{path}: no network frame")
        compare(os.path.basename(path)[:-4], path, frames, args.parse_dump, totals, failures,
                failed, applied)
    if args.testbench:
        if not args.work:
            raise SystemExit("FAIL decode: --testbench needs --work")
        for name, dump, problem in run_nd_tests(args.testbench, args.work, args.jobs):
            if problem:
                failures.append(problem)
            if not os.path.exists(dump):
                failures.append(f"{name}: no frame dump")
                continue
            frames = dump_frames(dump)
            if not frames:
                failures.append(f"{name}: the testbench sent no network frame")
            compare("tb " + name, dump, frames, args.parse_dump, totals, failures, failed,
                    applied)

    # report
    print(f"{'Source':<36} {'Frames':>7} {'Fields':>8} {'Failed':>7}")
    for label, frames, compared, bad in totals:
        print(f"{label:<36} {frames:>7} {compared:>8} {bad:>7}")
    frames = sum(item[1] for item in totals)
    print(f"{'total':<36} {frames:>7} {sum(item[2] for item in totals):>8} {len(failed):>7}")
    print("\nInterface rules applied to the reference:")
    for key, fields, reason, section in EXCEPTIONS:
        print(f"  {key:<14} {applied[key]:>5} frames  section {section:<12} {fields}")
    disagreements = [line for line in failures if line.split()[0].rstrip(":") in failed]
    for line in failures:
        if line not in disagreements:
            print("FAIL " + line)
    for line in disagreements[:60]:
        print("FAIL " + line)
    if len(disagreements) > 60:
        print(f"FAIL ... {len(disagreements) - 60} more disagreements")
    other = len(failures) - len(disagreements)
    print(f"decode check took {time.time() - started:.1f} s")
    print(f"{frames - len(failed)} passed, {len(failed) + other} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
