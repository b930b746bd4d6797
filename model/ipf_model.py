# ============================================================================
# ipf_model.py : reference model of the fragmentation engine
# ============================================================================

from dataclasses import dataclass, field

TEMPLATE_BYTES = 64
BEAT_BYTES     = 32
FULL_KEEP      = (1 << BEAT_BYTES) - 1

ETHERTYPE_IPV4 = 0x0800
ETHERTYPE_IPV6 = 0x86DD
ETHERTYPE_VLAN = (0x8100, 0x88A8)
MAX_VLAN_TAGS  = 2

MIN_MTU        = {4: 68, 6: 1280}
FRAGMENT_BYTES = {4: 0, 6: 8}
NEXT_HEADER_FRAGMENT = 44


# ----------------------------------------------------------------------------
# Byte and checksum helpers
# ----------------------------------------------------------------------------

def get16(data, position):
    return (data[position] << 8) | data[position + 1]


def put16(data, position, value):
    data[position] = (value >> 8) & 0xFF
    data[position + 1] = value & 0xFF


def put32(data, position, value):
    for i in range(4):
        data[position + i] = (value >> (24 - 8 * i)) & 0xFF


def ones_add(a, b):
    total = a + b
    return (total & 0xFFFF) + (total >> 16)


def ones_sum(words):
    total = 0
    for word in words:
        total = ones_add(total, word)
    return total


def ipv4_checksum(header):
    """Checksum field value for an IPv4 header whose checksum bytes are ignored."""
    words = [get16(header, i) for i in range(0, len(header), 2) if i != 10]
    return ~ones_sum(words) & 0xFFFF


def ipv4_checksum_valid(header):
    words = [get16(header, i) for i in range(0, len(header), 2)]
    return ones_sum(words) == 0xFFFF


def rfc1624_update(checksum, changes):
    """HC' = ~(~HC + ~m + m' ...) over (old, new) word pairs, RFC 1624 equation 3."""
    total = ~checksum & 0xFFFF
    for old, new in changes:
        total = ones_add(total, ~old & 0xFFFF)
        total = ones_add(total, new)
    return ~total & 0xFFFF


def payload_byte(key, index):
    """Inner frame byte, shared with the testbench's generator."""
    x = (key * 0x9E3779B1) & 0xFFFFFFFF
    x ^= (index * 0x01000193) & 0xFFFFFFFF
    x ^= x >> 13
    return (x ^ (x >> 8) ^ (x >> 21)) & 0xFF


def payload_bytes(key, start, length):
    return bytes(payload_byte(key, start + i) for i in range(length))


# ----------------------------------------------------------------------------
# Template parse
# ----------------------------------------------------------------------------

@dataclass
class Descriptor:
    version: int = 0
    eth_bytes: int = 0
    ip_bytes: int = 0
    mtu: int = 0
    dont_fragment: bool = False
    error: str = ""

    @property
    def length(self):
        return self.eth_bytes + self.ip_bytes


def parse_template(template):
    template = bytes(template)
    assert len(template) == TEMPLATE_BYTES
    desc = Descriptor()

    eth_bytes = 14
    ethertype = get16(template, 12)
    tags = 0
    while ethertype in ETHERTYPE_VLAN:
        if tags == MAX_VLAN_TAGS:
            desc.error = "vlan"
            return desc
        tags += 1
        ethertype = get16(template, eth_bytes + 2)
        eth_bytes += 4
    desc.eth_bytes = eth_bytes

    version = template[eth_bytes] >> 4
    if ethertype == ETHERTYPE_IPV4:
        if version != 4:
            desc.error = "version"
            return desc
        ihl = template[eth_bytes] & 0x0F
        if ihl < 5:
            desc.error = "ihl"
            return desc
        desc.version = 4
        desc.ip_bytes = 4 * ihl
    elif ethertype == ETHERTYPE_IPV6:
        if version != 6:
            desc.error = "version"
            return desc
        desc.version = 6
        desc.ip_bytes = 40
    else:
        desc.error = "ethertype"
        return desc

    if desc.length > TEMPLATE_BYTES:
        desc.error = "length"
        return desc

    if desc.version == 4:
        desc.mtu = get16(template, eth_bytes + 2)
        desc.dont_fragment = bool(template[eth_bytes + 6] & 0x40)
    else:
        desc.mtu = get16(template, eth_bytes + 4)

    if desc.mtu < MIN_MTU[desc.version]:
        desc.error = "mtu"
    return desc


# ----------------------------------------------------------------------------
# Fit test and fragment plan
# ----------------------------------------------------------------------------

@dataclass
class Piece:
    start: int
    length: int
    more: bool


def fits(desc, inner_length):
    return desc.ip_bytes + inner_length <= desc.mtu


def fragment_payload(desc):
    return (desc.mtu - desc.ip_bytes - FRAGMENT_BYTES[desc.version]) // 8 * 8


def plan(desc, inner_length):
    """Pieces of the inner frame, or None when the frame is dropped."""
    if desc.error or inner_length == 0:
        return None
    if fits(desc, inner_length):
        return [Piece(0, inner_length, False)]
    if desc.version == 4 and desc.dont_fragment:
        return None
    size = fragment_payload(desc)
    pieces = []
    for start in range(0, inner_length, size):
        length = min(size, inner_length - start)
        pieces.append(Piece(start, length, start + length < inner_length))
    return pieces


def drop_reason(desc, inner_length):
    if desc.error:
        return desc.error
    if inner_length == 0:
        return "empty"
    if plan(desc, inner_length) is None:
        return "dont_fragment"
    return ""


# ----------------------------------------------------------------------------
# Output headers
# ----------------------------------------------------------------------------

def output_header(template, desc, inner_length, piece, identification, fragmented):
    header = bytearray(template[:desc.length])
    ip = desc.eth_bytes

    if desc.version == 4:
        old_length = get16(header, ip + 2)
        old_ident = get16(header, ip + 4)
        old_flags = get16(header, ip + 6)
        old_checksum = get16(header, ip + 10)

        new_length = desc.ip_bytes + piece.length
        new_ident = identification & 0xFFFF
        new_flags = (old_flags & 0xC000) | (int(piece.more) << 13) | (piece.start // 8)

        put16(header, ip + 2, new_length)
        put16(header, ip + 4, new_ident)
        put16(header, ip + 6, new_flags)
        put16(header, ip + 10, rfc1624_update(old_checksum, [
            (old_length, new_length),
            (old_ident, new_ident),
            (old_flags, new_flags),
        ]))
        return bytes(header)

    if not fragmented:
        put16(header, ip + 4, inner_length)
        return bytes(header)

    inner_protocol = header[ip + 6]
    put16(header, ip + 4, 8 + piece.length)
    header[ip + 6] = NEXT_HEADER_FRAGMENT
    fragment = bytearray(8)
    fragment[0] = inner_protocol
    put16(fragment, 2, ((piece.start // 8) << 3) | int(piece.more))
    put32(fragment, 4, identification & 0xFFFFFFFF)
    return bytes(header + fragment)


# ----------------------------------------------------------------------------
# Ingress beats and length errors
# ----------------------------------------------------------------------------

def keep_contiguous(keep):
    return keep != 0 and (keep & (keep + 1)) == 0


def delivered(beats):
    """Good bytes B and whether a tkeep error ended them, from the beats' tkeep.

    The last entry of beats is the tlast beat.
    """
    good = 0
    for index, keep in enumerate(beats):
        last = index == len(beats) - 1
        valid = keep_contiguous(keep) if last else keep == FULL_KEEP
        if not valid:
            return good, True
        good += bin(keep).count("1")
    return good, False


def ending(inner_length, beats):
    """'normal', 'early' (B below L) or 'late' (L reached, tlast not exactly there)."""
    good, keep_error = delivered(beats)
    if good < inner_length:
        return "early", good
    if keep_error or good > inner_length:
        return "late", good
    return "normal", good


# ----------------------------------------------------------------------------
# Whole frame
# ----------------------------------------------------------------------------

@dataclass
class Packet:
    header: bytes
    payload_start: int
    payload_length: int
    abort: bool
    identification: int

    def data(self, key):
        return self.header + payload_bytes(key, self.payload_start, self.payload_length)


@dataclass
class Outcome:
    packets: list = field(default_factory=list)
    dropped: bool = False
    aborted: bool = False
    reason: str = ""

    @property
    def events(self):
        return {
            "frame": int(bool(self.packets)),
            "fragment": len(self.packets),
            "drop": int(self.dropped),
            "abort": int(self.aborted),
        }


def frame_outcome(template, inner_length, identification, beats=None):
    """Packets that leave for one frame.

    beats lists the tkeep of every ingress beat, the last one carrying tlast.
    With beats None the frame is well formed.
    """
    desc = parse_template(template)
    reason = drop_reason(desc, inner_length)
    if reason:
        return Outcome(dropped=True, reason=reason)

    pieces = plan(desc, inner_length)
    fragmented = len(pieces) > 1
    if beats is None:
        kind, good = "normal", inner_length
    else:
        kind, good = ending(inner_length, beats)

    outcome = Outcome(aborted=kind != "normal", reason=kind)
    for piece in pieces:
        header = output_header(template, desc, inner_length, piece, identification, fragmented)
        length = piece.length
        abort = False
        if kind == "early" and piece.start + piece.length > good:
            length = good - piece.start
            abort = True
        elif kind == "late" and piece is pieces[-1]:
            abort = True
        outcome.packets.append(Packet(header, piece.start, length, abort, identification))
        if abort:
            break
    return outcome


def well_formed_beats(inner_length):
    """tkeep of each beat of a well-formed frame of inner_length bytes."""
    count = max(1, (inner_length + BEAT_BYTES - 1) // BEAT_BYTES)
    rest = inner_length - (count - 1) * BEAT_BYTES
    return [FULL_KEEP] * (count - 1) + [(1 << rest) - 1]


def egress_beats(packet):
    return (len(packet.header) + packet.payload_length + BEAT_BYTES - 1) // BEAT_BYTES
