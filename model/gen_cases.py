#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : writes the testbench case files
# ============================================================================

import argparse
import math
import pathlib
import random
import sys

import ipf_model as model

CASE_DIR = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"

# ----------------------------------------------------------------------------
# Case file layout (32-bit words)
# ----------------------------------------------------------------------------
#
# Index      magic, format, then count and first word of templates, counters,
#            groups, phases, frames and packets, the header base and the seed
# Template   tunnel, 16 words (byte 4w on bits 7:0 of word w)
# Counter    tunnel, flags (1 write before, 2 check after), value before, after
# Group      initial, frames, [7:0] identification bytes and [8] ordered, jump
# Phase      [7:0] gap %, [15:8] stall %, [16] serial, [17] ends in a reset;
#            commits, counters, four slices' frames, groups (first, count);
#            background and live commits ([15:0] first, [31:16] count)
# Frame      tuser; [15:0] key, [17:16] kind, [20] grant-order identification,
#            [21] IPv4, [28:24] egress beats left at which the bench holds
#            tx_tready; [15:0] beats, [31:16] tkeep error beat; last tkeep;
#            error tkeep; first packet; packets; header word; [7:0] H, [15:8] E,
#            [23:16] I, [31:24] identification byte; [7:0] its bytes, then the
#            positions of fields A, B and C; group; identification; switch byte
# Packet     [15:0] payload start, [31:16] length; fields A and B; field C and
#            [16] abort
# Header     18 words a distinct header, fields and identification zeroed
#

MAGIC          = 0x49504643
FORMAT         = 1
INDEX_WORDS    = 16
TEMPLATE_WORDS = 17
COUNTER_WORDS  = 4
GROUP_WORDS    = 4
PHASE_WORDS    = 17
FRAME_WORDS    = 13
PACKET_WORDS   = 3
HEADER_WORDS   = 18

KIND_SENT    = 0
KIND_DROPPED = 1
KIND_ABORTED = 2

COUNTER_WRITE = 1
COUNTER_CHECK = 2

NO_ERROR_BEAT = 0xFFFF

TPID = (0x8100, 0x88A8)


# ----------------------------------------------------------------------------
# Templates
# ----------------------------------------------------------------------------

def ethernet(rng, tags, ethertype):
    template = bytearray(rng.randbytes(model.TEMPLATE_BYTES))
    position = 12
    for tpid in tags:
        model.put16(template, position, tpid)
        position += 4
    model.put16(template, position, ethertype)
    return template, position + 2


def random_tags(rng, count=None):
    if count is None:
        count = rng.randrange(3)
    return [rng.choice(TPID) for _ in range(count)]


def ipv4_template(rng, mtu, tags=None, ihl=None, dont_fragment=False,
                  version=4, ethertype=model.ETHERTYPE_IPV4):
    if tags is None:
        tags = random_tags(rng)
    template, ip = ethernet(rng, tags, ethertype)
    if ihl is None:
        ihl = rng.randrange(5, (model.TEMPLATE_BYTES - ip) // 4 + 1)
    template[ip] = (version << 4) | ihl
    model.put16(template, ip + 2, mtu)

    # Junk MF and offset bits in the template must not reach the output
    flags = rng.getrandbits(14)
    if dont_fragment:
        flags |= 0x4000
    if rng.random() < 0.2:
        flags |= 0x8000
    model.put16(template, ip + 6, flags)

    end = ip + 4 * ihl
    if end <= model.TEMPLATE_BYTES:
        model.put16(template, ip + 10, model.ipv4_checksum(template[ip:end]))
    return bytes(template)


def ipv6_template(rng, mtu, tags=None, protocol=None, version=6,
                  ethertype=model.ETHERTYPE_IPV6):
    if tags is None:
        tags = random_tags(rng)
    template, ip = ethernet(rng, tags, ethertype)
    template[ip] = (version << 4) | rng.getrandbits(4)
    model.put16(template, ip + 4, mtu)
    template[ip + 6] = rng.choice((4, 6, 17, 41, 47, 59)) if protocol is None else protocol
    return bytes(template)


def random_template(rng, version, mtu, **options):
    if version == 4:
        return ipv4_template(rng, mtu, **options)
    return ipv6_template(rng, mtu, **options)


# ----------------------------------------------------------------------------
# Ingress beats
# ----------------------------------------------------------------------------

def keep_mask(count):
    return (1 << count) - 1


class Ingress:
    def __init__(self, beats, last_keep, error_beat=None, error_keep=0):
        self.beats = beats
        self.last_keep = last_keep
        self.error_beat = error_beat
        self.error_keep = error_keep

    def keeps(self):
        keeps = [model.FULL_KEEP] * self.beats
        if self.error_beat is not None:
            keeps[self.error_beat] = self.error_keep
        keeps[-1] = self.last_keep
        return keeps

    @classmethod
    def normal(cls, length):
        count = max(1, math.ceil(length / 32))
        return cls(count, keep_mask(length - 32 * (count - 1)) if length else 1)

    @classmethod
    def early(cls, length, good):
        """tlast after good bytes; good == 0 uses a partial first beat instead."""
        assert good < length
        if good == 0:
            return cls(2, model.FULL_KEEP, 0, 0x0000FFFF)
        return cls.normal(good)

    @classmethod
    def late_beats(cls, length, extra):
        base = cls.normal(length)
        return cls(base.beats + extra, keep_mask(1 + (length * 7 + extra) % 32))

    @classmethod
    def late_keep(cls, length):
        base = cls.normal(length)
        rest = length % 32
        assert rest != 0
        return cls(base.beats, keep_mask(rest + 1 + (length % (32 - rest))))

    @classmethod
    def keep_error(cls, length, beat, keep):
        """A partial tkeep on a beat that is not the last one."""
        base = cls.normal(length)
        count = max(base.beats, beat + 2)
        return cls(count, model.FULL_KEEP, beat, keep)

    @classmethod
    def broken_last(cls, length, keep):
        base = cls.normal(length)
        return cls(base.beats, keep)


# ----------------------------------------------------------------------------
# Runs, phases and frames
# ----------------------------------------------------------------------------

class Frame:
    def __init__(self, slice_number, tunnel, length, key, ingress, group):
        self.slice = slice_number
        self.tunnel = tunnel
        self.length = length
        self.key = key
        self.ingress = ingress
        self.group = group
        self.switch = None
        self.hold = 0
        self.identification = 0
        self.outcome = None
        self.version = 0
        self.eth_bytes = 0
        self.ip_bytes = 0

    @property
    def kind(self):
        if self.outcome.dropped:
            return KIND_DROPPED
        if self.outcome.aborted:
            return KIND_ABORTED
        return KIND_SENT


class Group:
    """Frames on one tunnel whose identifications the bench checks as a set.

    An ordered group lives on one slice and has its counter rewritten to jump
    while it runs, so its identifications run on from initial and then from jump.
    """

    def __init__(self, tunnel, jump=None):
        self.tunnel = tunnel
        self.jump = jump
        self.initial = 0
        self.count = 0
        self.width = 0


class Phase:
    def __init__(self, gap, stall, serial, victim):
        self.gap = gap
        self.stall = stall
        self.serial = serial
        self.victim = victim
        self.commits = []
        self.background = []
        self.live = []
        self.counter_values = {}
        self.frames = [[] for _ in range(4)]
        self.groups = []
        self.counters = []


class Run:
    def __init__(self, name, seed, note):
        self.name = name
        self.seed = seed
        self.note = note
        self.rng = random.Random(seed)
        self.phases = []
        self.next_key = self.rng.randrange(1 << 16)
        self.templates = {}
        self.counter_state = {}

    @property
    def frames(self):
        return [f for p in self.phases for s in p.frames for f in s]

    def phase(self, gap=0, stall=0, serial=False, victim=False):
        phase = Phase(gap, stall, serial, victim)
        self.phases.append(phase)
        return phase

    def frame(self, phase, slice_number, tunnel, length, ingress=None, group=None):
        if ingress is None:
            ingress = Ingress.normal(length)
        key = self.next_key
        self.next_key = (self.next_key + 1) & 0xFFFF
        frame = Frame(slice_number, tunnel, length, key, ingress, group)
        phase.frames[slice_number].append(frame)
        return frame

    # ------------------------------------------------------------------------
    # Identification and outcome of every frame
    # ------------------------------------------------------------------------

    def resolve(self):
        rng = self.rng
        for phase in self.phases:
            for tunnel, template in phase.commits:
                self.templates[tunnel] = template

            used = {}
            for frames in phase.frames:
                for frame in frames:
                    used.setdefault(frame.tunnel, set()).add(frame.slice)
            for tunnel, _ in phase.background:
                assert tunnel not in used, "background commit to a tunnel in use"
            for tunnel, template in phase.live:
                self.check_switch(phase, tunnel, template)

            written = set()
            for tunnel in sorted(used):
                if self.counter_state.get(tunnel) is None or tunnel in phase.counter_values:
                    value = phase.counter_values.get(tunnel)
                    if value is None:
                        value = rng.getrandbits(32)
                    self.counter_state[tunnel] = value
                    written.add(tunnel)
            before = {t: self.counter_state[t] for t in used}

            for frames in phase.frames:
                for frame in frames:
                    if frame.group is None:
                        self.settle(frame, self.counter_state[frame.tunnel])
                        self.counter_state[frame.tunnel] = (self.counter_state[frame.tunnel] + 1) & 0xFFFFFFFF

            # Frames of one group share a tunnel, so their order is the bench's to find
            for group in phase.groups:
                members = [f for frames in phase.frames for f in frames if f.group is group]
                group.initial = self.counter_state[group.tunnel]
                group.count = len(members)
                for index, frame in enumerate(members):
                    self.settle(frame, (group.initial + index) & 0xFFFFFFFF)
                    assert not frame.outcome.dropped
                    assert frame.version == 4 or len(frame.outcome.packets) > 1
                group.width = 2 if members[0].version == 4 else 4
                self.counter_state[group.tunnel] = (group.initial + group.count) & 0xFFFFFFFF

            # A tunnel on several slices must hide its order from the outputs
            grouped = {g.tunnel for g in phase.groups}
            for tunnel, slices in used.items():
                if len(slices) > 1 and tunnel not in grouped:
                    for frames in phase.frames:
                        for frame in frames:
                            if frame.tunnel == tunnel:
                                assert frame.outcome.dropped, f"{self.name}: tunnel {tunnel} shared"

            jumped = {g.tunnel for g in phase.groups if g.jump is not None}
            phase.counters = []
            for tunnel in sorted(used):
                flags = COUNTER_WRITE if tunnel in written else 0
                if tunnel not in jumped:
                    flags |= COUNTER_CHECK
                phase.counters.append((tunnel, flags, before[tunnel], self.counter_state[tunnel]))
            for tunnel in jumped:
                self.counter_state[tunnel] = None

            for tunnel, template in phase.background + phase.live:
                self.templates[tunnel] = template
            if phase.victim:
                for tunnel in used:
                    self.counter_state[tunnel] = None

    def check_switch(self, phase, tunnel, template):
        """A live commit may change one Ethernet byte, which every frame on the tunnel marks."""
        old = self.templates[tunnel]
        changed = [i for i in range(model.TEMPLATE_BYTES) if old[i] != template[i]]
        assert len(changed) == 1 and changed[0] < 12, "live commit must change one address byte"
        position = changed[0]
        for frames in phase.frames:
            for frame in frames:
                if frame.tunnel == tunnel:
                    frame.switch = (position, old[position], template[position])

    def settle(self, frame, identification):
        template = self.templates[frame.tunnel]
        desc = model.parse_template(template)
        frame.identification = identification
        frame.version = desc.version
        frame.eth_bytes = desc.eth_bytes
        frame.ip_bytes = desc.ip_bytes
        keeps = frame.ingress.keeps()
        assert sum(bin(k).count("1") for k in keeps) < (1 << 16)
        frame.outcome = model.frame_outcome(template, frame.length, identification, keeps)

    # ------------------------------------------------------------------------
    # Case file
    # ------------------------------------------------------------------------

    def words(self):
        template_rows = []
        counter_rows = []
        group_rows = []
        phase_rows = []
        frame_rows = []
        packet_rows = []
        header_rows = []

        def template_row(tunnel, template):
            row = [tunnel]
            for w in range(16):
                row.append(int.from_bytes(template[4 * w:4 * w + 4], "little"))
            template_rows.append(row)

        frame_count = sum(len(s) for p in self.phases for s in p.frames)
        packet_count = sum(len(f.outcome.packets) for f in self.frames)
        template_count = sum(len(p.commits) + len(p.background) + len(p.live) for p in self.phases)
        counter_count = sum(len(p.counters) for p in self.phases)
        group_count = sum(len(p.groups) for p in self.phases)

        template_base = INDEX_WORDS
        counter_base = template_base + TEMPLATE_WORDS * template_count
        group_base = counter_base + COUNTER_WORDS * counter_count
        phase_base = group_base + GROUP_WORDS * group_count
        frame_base = phase_base + PHASE_WORDS * len(self.phases)
        packet_base = frame_base + FRAME_WORDS * frame_count
        header_base = packet_base + PACKET_WORDS * packet_count

        group_index = {}
        for phase in self.phases:
            mode = (phase.gap & 0xFF) | ((phase.stall & 0xFF) << 8)
            mode |= int(phase.serial) << 16
            mode |= int(phase.victim) << 17
            row = [mode]

            row += [len(template_rows), len(phase.commits)]
            for tunnel, template in phase.commits:
                template_row(tunnel, template)

            row += [len(counter_rows), len(phase.counters)]
            for tunnel, flags, before, after in phase.counters:
                counter_rows.append([tunnel, flags, before, after])

            slice_rows = []
            for frames in phase.frames:
                slice_rows += [len(frame_rows), len(frames)]
                for frame in frames:
                    frame_rows.append(frame)
            row += slice_rows

            row += [len(group_rows), len(phase.groups)]
            for group in phase.groups:
                group_index[id(group)] = len(group_rows)
                ordered = group.jump is not None
                group_rows.append([group.initial, group.count, group.width | (int(ordered) << 8),
                                   group.jump or 0])

            row += [len(template_rows) | (len(phase.background) << 16)]
            for tunnel, template in phase.background:
                template_row(tunnel, template)
            row += [len(template_rows) | (len(phase.live) << 16)]
            for tunnel, template in phase.live:
                template_row(tunnel, template)
            assert len(row) == PHASE_WORDS
            phase_rows.append(row)

        encoded_frames = []
        header_index = {}
        for frame in frame_rows:
            outcome = frame.outcome
            packets = outcome.packets
            ip = frame.eth_bytes
            header_offset = 0
            fields = [0, 0, 0]
            identity = (0, 0)
            if packets:
                header = packets[0].header
                if frame.version == 4:
                    fields = [ip + 2, ip + 6, ip + 10]
                    identity = (ip + 4, 2)
                elif len(header) > ip + 40:
                    fields = [ip + 4, ip + 42, 0]
                    identity = (ip + 44, 4)

                # The bench writes the fields and the identification, so frames share rows
                common = bytearray(header + bytes(4 * HEADER_WORDS - len(header)))
                for p in fields:
                    if p:
                        common[p:p + 2] = b"\0\0"
                if identity[1]:
                    common[identity[0]:identity[0] + identity[1]] = bytes(identity[1])
                assert len(common) == 4 * HEADER_WORDS
                common = bytes(common)
                if common not in header_index:
                    header_index[common] = header_base + HEADER_WORDS * len(header_rows)
                    header_rows.append([int.from_bytes(common[4 * w:4 * w + 4], "little")
                                        for w in range(HEADER_WORDS)])
                header_offset = header_index[common]
            for packet in packets:
                values = [model.get16(packet.header, p) if p else 0 for p in fields]
                rest = bytearray(packet.header)
                base = bytearray(packets[0].header)
                for p in fields:
                    if p:
                        rest[p:p + 2] = b"\0\0"
                        base[p:p + 2] = b"\0\0"
                assert rest == base, "header differs outside the per-packet fields"
                packet_rows.append([
                    packet.payload_start | (packet.payload_length << 16),
                    values[0] | (values[1] << 16),
                    values[2] | (int(packet.abort) << 16),
                ])

            ingress = frame.ingress
            error_beat = NO_ERROR_BEAT if ingress.error_beat is None else ingress.error_beat
            flags = frame.key | (frame.kind << 16)
            flags |= int(frame.group is not None) << 20
            flags |= int(frame.version == 4 and bool(packets)) << 21
            assert 0 <= frame.hold < 32
            flags |= frame.hold << 24
            first_packet = len(packet_rows) - len(packets)
            header_length = len(packets[0].header) if packets else 0
            encoded_frames.append([
                frame.length << 8 | frame.tunnel,
                flags,
                ingress.beats | (error_beat << 16),
                ingress.last_keep,
                ingress.error_keep,
                first_packet,
                len(packets),
                header_offset,
                header_length | (ip << 8) | (frame.ip_bytes << 16) | (identity[0] << 24),
                identity[1] | (fields[0] << 8) | (fields[1] << 16) | (fields[2] << 24),
                group_index[id(frame.group)] if frame.group is not None else 0xFFFFFFFF,
                frame.identification,
                switch_word(frame.switch),
            ])

        index = [MAGIC, FORMAT,
                 len(template_rows), template_base,
                 len(counter_rows), counter_base,
                 len(group_rows), group_base,
                 len(phase_rows), phase_base,
                 len(encoded_frames), frame_base,
                 len(packet_rows), packet_base,
                 header_base, self.seed]
        sections = [
            ("index", [index]),
            ("templates: tunnel, 16 words", template_rows),
            ("counters: tunnel, flags, value before, value after", counter_rows),
            ("identification groups: initial, frames, bytes", group_rows),
            ("phases", phase_rows),
            ("frames", encoded_frames),
            ("packets: start and length, fields A and B, field C and abort", packet_rows),
            ("headers without fields and identification", header_rows),
        ]
        return sections

    def text(self):
        lines = [
            "// Generated by model/gen_cases.py from the reference model; do not edit.",
            f"// Run {self.name}, seed {self.seed}: {self.note}",
        ]
        total = 0
        for title, rows in self.words():
            lines.append(f"// {title}")
            for row in rows:
                lines.append(" ".join(f"{w & 0xFFFFFFFF:08x}" for w in row))
                total += len(row)
        return "\n".join(lines) + "\n", total


# ----------------------------------------------------------------------------
# Shared pieces of the runs
# ----------------------------------------------------------------------------

def switch_word(switch):
    if switch is None:
        return 0
    position, old, new = switch
    return position | (old << 8) | (new << 16) | (1 << 24)


def log_length(rng, low, high):
    return int(math.exp(rng.uniform(math.log(low), math.log(high))))


def tunnel_pool(rng, count, avoid=()):
    pool = [t for t in range(256) if t not in avoid]
    return rng.sample(pool, count)


def mixed_templates(rng, phase, tunnels, mtus4, mtus6):
    for i, tunnel in enumerate(tunnels):
        if i % 2 == 0:
            template = ipv4_template(rng, rng.choice(mtus4))
        else:
            template = ipv6_template(rng, rng.choice(mtus6))
        phase.commits.append((tunnel, template))


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def run_workload():
    run = Run("workload", 101, "four slices, back to back, egress ready")
    rng = run.rng
    phase = run.phase()
    tunnels = tunnel_pool(rng, 4 * 6 + 6)
    background = tunnels[24:]

    for s in range(4):
        own = tunnels[6 * s:6 * s + 6]
        mtus4 = [68, 96, 576, 1006, 1500, 2000, 4352, 9000]
        mtus6 = [1280, 1500, 2048, 4000, 9000]
        for i, tunnel in enumerate(own):
            if i % 2 == 0:
                mtu = mtus4[(s + i * 3) % len(mtus4)]
                template = ipv4_template(rng, mtu, dont_fragment=False)
            else:
                mtu = mtus6[(s + i) % len(mtus6)]
                template = ipv6_template(rng, mtu)
            phase.commits.append((tunnel, template))

        total = 0
        while total < 56000:
            tunnel = rng.choice(own)
            mtu = model.parse_template(dict(phase.commits)[tunnel]).mtu
            high = 2500 if mtu < 500 else 16383
            length = log_length(rng, 512, high)
            run.frame(phase, s, tunnel, length)
            total += length

    for tunnel in background:
        version = rng.choice((4, 6))
        phase.background.append((tunnel, random_template(rng, version, rng.choice((1500, 9000)))))
    return run


def run_latency():
    run = Run("latency", 102, "one frame at a time")
    rng = run.rng
    phase = run.phase(serial=True)
    tunnels = tunnel_pool(rng, 16)
    lengths = [1, 33, 64, 200, 512, 1400, 3000, 9000]
    for s in range(4):
        own = tunnels[4 * s:4 * s + 4]
        phase.commits.append((own[0], ipv4_template(rng, 1500, tags=[], ihl=5)))
        phase.commits.append((own[1], ipv4_template(rng, 1500, tags=random_tags(rng, 2), ihl=10)))
        phase.commits.append((own[2], ipv6_template(rng, 1500, tags=[])))
        phase.commits.append((own[3], ipv6_template(rng, 9000, tags=random_tags(rng, 2))))
        for i, length in enumerate(lengths):
            run.frame(phase, s, own[(i + s) % 4], length)
    return run


def run_jumbo():
    run = Run("jumbo", 103, "trains of 9,000-byte frames at MTU 1,500, and trains beside a busy arbiter")
    rng = run.rng
    phase = run.phase()
    tunnels = tunnel_pool(rng, 8)
    for s in range(4):
        v4, v6 = tunnels[2 * s], tunnels[2 * s + 1]
        phase.commits.append((v4, ipv4_template(rng, 1500, tags=random_tags(rng, 2), ihl=10)))
        phase.commits.append((v6, ipv6_template(rng, 1500, tags=random_tags(rng, 2))))
        for i in range(6):
            run.frame(phase, s, v4 if (i + s) % 2 == 0 else v6, 9000)

    # A train on each slice in turn, while 64-byte frames on the other slices
    # and counter reads keep the arbiter busy
    small = tunnel_pool(rng, 4, avoid=tunnels)
    for train in range(4):
        busy = run.phase()
        if train == 0:
            for tunnel in small:
                busy.commits.append((tunnel, ipv4_template(rng, 1500, tags=[], ihl=5)))
        for s in range(4):
            if s == train:
                for _ in range(10):
                    run.frame(busy, s, rng.choice(tunnels[2 * s:2 * s + 2]), rng.randrange(1000, 9001))
            else:
                for _ in range(200):
                    run.frame(busy, s, small[s], 64)
    return run


def residue_mtu(rng, version, ip_bytes, residue):
    """An MTU whose fragment payload P has P mod 32 equal to residue."""
    fragment = model.FRAGMENT_BYTES[version]
    low = 48 if version == 4 else 1232
    while True:
        payload = 32 * rng.randrange(low // 32 + 1, 2048 // 32) + residue
        mtu = ip_bytes + fragment + payload + rng.randrange(8)
        if mtu >= model.MIN_MTU[version] and payload >= low:
            return mtu


def run_boundaries():
    run = Run("boundaries", 104, "rotation residues, fit test, DF, store full, shared tunnel")
    rng = run.rng
    tunnels = iter(tunnel_pool(rng, 200))

    # Rotation residues and fit test, one slice a tunnel
    cases = []
    for version in (4, 6):
        for residue in (0, 8, 16, 24):
            for eth in (0, 1, 2):
                tags = random_tags(rng, eth)
                if version == 4:
                    ihl = rng.randrange(5, (64 - 14 - 4 * eth) // 4 + 1)
                    mtu = residue_mtu(rng, 4, 4 * ihl, residue)
                    template = ipv4_template(rng, mtu, tags=tags, ihl=ihl)
                else:
                    mtu = residue_mtu(rng, 6, 40, residue)
                    template = ipv6_template(rng, mtu, tags=tags)
                desc = model.parse_template(template)
                payload = model.fragment_payload(desc)
                lengths = [3 * payload + rng.randrange(1, payload), 2 * payload, payload + 8]
                cases.append((template, [min(n, 16383) for n in lengths]))

    for mtu in (68, 576, 1500, 9000):
        for ihl in (5, 7, 12):
            template = ipv4_template(rng, mtu, tags=random_tags(rng, 0 if ihl == 12 else None), ihl=ihl)
            fit = mtu - 4 * ihl
            cases.append((template, [fit, fit + 1]))
    for mtu in (1280, 1500, 9000):
        template = ipv6_template(rng, mtu)
        cases.append((template, [mtu - 40, mtu - 39]))

    for mtu in (576, 1500):
        template = ipv4_template(rng, mtu, tags=[], ihl=5, dont_fragment=True)
        cases.append((template, [mtu - 20, mtu - 19, 100]))

    # The design review's rotation case and its IPv6 counterpart
    cases.append((ipv4_template(rng, 1500, tags=[], ihl=5), [1500, 4500]))
    cases.append((ipv6_template(rng, 1500, tags=[]), [1461, 4500]))

    small = ipv4_template(rng, 1500)
    cases.append((small, [1, 2, 31, 32, 33, 63, 64, 65, 96, 97]))
    small6 = ipv6_template(rng, 1280)
    cases.append((small6, [1, 8, 30, 32, 40, 64, 71, 1241]))

    phase = run.phase()
    for i, (template, lengths) in enumerate(cases):
        tunnel = next(tunnels)
        phase.commits.append((tunnel, template))
        for length in lengths:
            run.frame(phase, i % 4, tunnel, length)

    # Store full: slow egress behind long frames
    full = run.phase(stall=75)
    for s in range(4):
        tunnel = next(tunnels)
        version = 4 if s % 2 == 0 else 6
        full.commits.append((tunnel, random_template(rng, version, rng.choice((1500, 9000)))))
        for length in (16383, 9000, 12000):
            run.frame(full, s, tunnel, length)

    # Four slices on one tunnel
    shared = run.phase()
    tunnel4, tunnel6 = next(tunnels), next(tunnels)
    shared.commits.append((tunnel4, ipv4_template(rng, 576)))
    shared.commits.append((tunnel6, ipv6_template(rng, 1280)))
    group4, group6 = Group(tunnel4), Group(tunnel6)
    shared.groups += [group4, group6]
    for s in range(4):
        for i in range(6):
            if i % 2 == 0:
                run.frame(shared, s, tunnel4, rng.randrange(600, 3000), group=group4)
            else:
                run.frame(shared, s, tunnel6, rng.randrange(1300, 4000), group=group6)
    return run


def run_errors():
    run = Run("errors", 105, "length errors, tkeep errors and drops")
    rng = run.rng
    phase = run.phase(gap=10, stall=10)
    tunnels = iter(tunnel_pool(rng, 64))

    # Templates that drop every frame, shared by all slices
    def with_type(base, ethertype):
        template = bytearray(base)
        model.put16(template, 12, ethertype)
        return bytes(template)

    dropping = [
        with_type(ipv4_template(rng, 1500, tags=[]), 0x0806),
        ipv4_template(rng, 1500, tags=[0x8100, 0x88A8, 0x8100], ihl=5),
        ipv4_template(rng, 1500, version=6),
        ipv6_template(rng, 1500, version=4),
        ipv4_template(rng, 1500, ihl=4),
        ipv4_template(rng, 1500, ihl=0),
        ipv4_template(rng, 1500, tags=[0x8100, 0x8100], ihl=11),
        ipv4_template(rng, 1500, tags=[], ihl=15),
        ipv4_template(rng, 67, ihl=5),
        ipv6_template(rng, 1279),
        ipv4_template(rng, 1500, ihl=5, dont_fragment=True),
    ]
    drop_tunnels = []
    for template in dropping:
        tunnel = next(tunnels)
        drop_tunnels.append(tunnel)
        phase.commits.append((tunnel, template))

    for s in range(4):
        v4, v6, small = next(tunnels), next(tunnels), next(tunnels)
        phase.commits.append((v4, ipv4_template(rng, 1500)))
        phase.commits.append((v6, ipv6_template(rng, 1500)))
        phase.commits.append((small, ipv4_template(rng, 576, tags=[], ihl=5)))
        payload4 = model.fragment_payload(model.parse_template(dict(phase.commits)[v4]))
        payload6 = model.fragment_payload(model.parse_template(dict(phase.commits)[v6]))

        def good():
            run.frame(phase, s, rng.choice((v4, v6)), rng.randrange(40, 3000))

        plan = [
            (v4, 4000, Ingress.early(4000, payload4)),
            (v4, 4000, Ingress.early(4000, 2 * payload4)),
            (v6, 4000, Ingress.early(4000, payload6)),
            (v6, 3000, Ingress.early(3000, rng.randrange(1, 3000))),
            (v4, 300, Ingress.early(300, rng.randrange(1, 300))),
            (v4, 300, Ingress.early(300, 0)),
            (v6, 2000, Ingress.early(2000, 0)),
            (small, 100, Ingress(1, 0x0F0F)),
            (v4, 2500, Ingress.late_beats(2500, 1 + s)),
            (v6, 77, Ingress.late_beats(77, 2)),
            (v4, 2001, Ingress.late_keep(2001)),
            (small, 1000, Ingress.late_keep(1000)),
            (v4, 1000, Ingress.keep_error(1000, 5, 0x7FFFFFFF)),
            (v6, 3000, Ingress.keep_error(3000, 46, 0xFFFF0000)),
            (small, 200, Ingress.broken_last(200, 0x000000F0)),
            (small, 64, Ingress(3, 0x0F0F)),
            (small, 64, Ingress(4, 0x1, 2, 0x0000FFFF)),
        ]
        for tunnel, length, ingress in plan:
            good()
            run.frame(phase, s, tunnel, length, ingress)
        for i, tunnel in enumerate(drop_tunnels):
            good()
            length = 3000 if i == len(drop_tunnels) - 1 else rng.randrange(64, 2000)
            run.frame(phase, s, tunnel, length)
        run.frame(phase, s, v4, 0, Ingress(1, 0x1))
        run.frame(phase, s, v6, 0, Ingress(2, 0xFF))
        good()

    # Early ends behind a frame at MTU 68, back to back, where the first
    # packet has three beats and the frame is closed before it leaves
    tight = run.phase()
    for s in range(4):
        narrow = next(tunnels)
        tight.commits.append((narrow, ipv4_template(rng, 68, tags=random_tags(rng, s % 3), ihl=5)))
        for _ in range(6):
            run.frame(tight, s, narrow, rng.randrange(100, 600))
            length = rng.randrange(600, 2000)
            run.frame(tight, s, narrow, length, Ingress.early(length, rng.randrange(100, 480)))

        # Dropped frames longer than the store
        run.frame(tight, s, drop_tunnels[0], 9000)
        run.frame(tight, s, drop_tunnels[-1], 16383)
        run.frame(tight, s, narrow, rng.randrange(100, 600))

    # Long dropped frames whose tlast comes within their first two beats,
    # each between two frames that send. The bench offers a dropped frame
    # only while the frame ahead holds its last two egress beats at the pins.
    # The phase draws from a generator of its own, so that the phases above
    # keep their templates, lengths and counter values.
    held = run.phase()
    own = random.Random(run.seed + 1000)
    reasons = [
        (drop_tunnels[0], 9000),
        (drop_tunnels[1], 16383),
        (drop_tunnels[8], 9000),
        (drop_tunnels[9], 12000),
        (drop_tunnels[10], 9000),
        (drop_tunnels[10], 3000),
    ]
    for s in range(4):
        v4, v6 = next(tunnels), next(tunnels)
        held.commits.append((v4, ipv4_template(own, 1500)))
        held.commits.append((v6, ipv6_template(own, 1500)))
        run.frame(held, s, own.choice((v4, v6)), own.randrange(200, 3000))
        for i, (tunnel, length) in enumerate(reasons):
            good = 0 if i == len(reasons) - 1 else own.randrange(1, 2 * model.BEAT_BYTES)
            run.frame(held, s, tunnel, length, Ingress.early(length, good))
            run.frame(held, s, own.choice((v4, v6)), own.randrange(200, 3000))

    # Egress held while a frame still has 5 to 16 beats to send, with a
    # dropped frame right behind it and a frame that sends behind that.
    # The bench releases each group from an idle slice and holds tx_tready
    # once the first frame has its hold count of beats left.
    behind_drop = run.phase()
    own = random.Random(run.seed + 2000)
    ahead, behind, cut, wide = {}, {}, {}, {}
    for s in range(4):
        ahead[s], behind[s], cut[s], wide[s] = next(tunnels), next(tunnels), next(tunnels), next(tunnels)
        behind_drop.commits.append((ahead[s], ipv4_template(own, 9000)))
        behind_drop.commits.append((behind[s], ipv4_template(own, 9000)))
        behind_drop.commits.append((cut[s], ipv4_template(own, 1500, ihl=5)))
        behind_drop.commits.append((wide[s], ipv6_template(own, 9000)))
    no_parse, dont_fragment = drop_tunnels[4], drop_tunnels[10]
    drops = [
        (847, 14, no_parse, 304, None),
        (847, 5, no_parse, 304, None),
        (847, 16, dont_fragment, 3000, None),
        (900, 8, None, 0, Ingress(1, 0x1)),
        (1000, 11, no_parse, 9000, Ingress.early(9000, 40)),
        (760, 12, dont_fragment, 1600, None),
        (1200, 6, no_parse, 64, None),
        (847, 9, None, 0, Ingress(1, 0x1)),
    ]
    for i, (length, hold, tunnel, dropped, ingress) in enumerate(drops):
        s = i % 4
        run.frame(behind_drop, s, ahead[s], length).hold = hold
        run.frame(behind_drop, s, ahead[s] if tunnel is None else tunnel, dropped, ingress)
        run.frame(behind_drop, s, behind[s], 100)

    # Egress held while a frame cut short still has at most 16 beats to
    # send, with the frame behind it offered right behind its tlast. The
    # cut is an early tlast, or a tkeep that breaks a middle or a last beat.
    behind_cut = run.phase()

    # Every cut tunnel has IHL 5, so they share one fragment payload
    payload = model.fragment_payload(model.parse_template(dict(behind_drop.commits)[cut[0]]))
    cuts = [
        ("ahead", 2899, 16, Ingress.early(2899, 862)),
        ("ahead", 2899, 12, Ingress(28, model.FULL_KEEP, 26, 0x7FFFFFFF)),
        ("ahead", 2899, 9, Ingress(27, 0x00FF00FF)),
        ("cut", 2899, 14, Ingress.early(2899, 862)),
        ("wide", 2000, 6, Ingress.early(2000, 700)),
        ("cut", 4000, 10, Ingress.early(4000, payload)),
        ("cut", 2899, 16, Ingress(32, model.FULL_KEEP, 30, 0xFFFF0000)),
        ("ahead", 2899, 4, Ingress.early(2899, 862)),
    ]
    tunnel_sets = {"ahead": ahead, "cut": cut, "wide": wide}
    for i, (kind, length, hold, ingress) in enumerate(cuts):
        s = i % 4
        run.frame(behind_cut, s, tunnel_sets[kind][s], length, ingress).hold = hold
        run.frame(behind_cut, s, behind[s], 200)
    return run


def run_stalls():
    run = Run("stalls", 106, "random egress stalls and ingress gaps, stalled reset")
    rng = run.rng
    tunnels = tunnel_pool(rng, 12)

    first = run.phase(gap=30, stall=50)
    mixed_templates(rng, first, tunnels, [68, 576, 1500, 9000], [1280, 1500, 9000])
    for s in range(4):
        own = tunnels[3 * s:3 * s + 3]
        for _ in range(12):
            run.frame(first, s, rng.choice(own), log_length(rng, 20, 5000))

    stalled = run.phase(victim=True)
    for s in range(4):
        for _ in range(2):
            run.frame(stalled, s, tunnels[3 * s], 6000)

    after = run.phase(gap=30, stall=50)
    for s in range(4):
        own = tunnels[3 * s:3 * s + 3]
        for _ in range(8):
            run.frame(after, s, rng.choice(own), log_length(rng, 20, 4000))
    return run


def run_apb():
    run = Run("apb", 107, "registers, re-commit under traffic, counter access under load")
    rng = run.rng
    tunnels = iter(tunnel_pool(rng, 40))

    # Re-commit of one tunnel while the other slices are busy
    recommit = next(tunnels)
    wrap6, wrap4 = next(tunnels), next(tunnels)
    others = [next(tunnels) for _ in range(3)]

    before = run.phase()
    original = ipv4_template(rng, 9000, tags=[], ihl=5)
    before.commits.append((recommit, original))
    before.commits.append((wrap6, ipv6_template(rng, 1280)))
    before.commits.append((wrap4, ipv4_template(rng, 576)))
    before.counter_values[wrap6] = 0xFFFFFFFE
    before.counter_values[wrap4] = 0x0000FFFE
    for tunnel in others:
        before.commits.append((tunnel, random_template(rng, rng.choice((4, 6)), 1500)))
    for _ in range(5):
        run.frame(before, 0, recommit, rng.randrange(1000, 4000))
    for _ in range(4):
        run.frame(before, 1, wrap6, rng.randrange(1300, 3000))
        run.frame(before, 2, wrap4, rng.randrange(600, 2000))
    for _ in range(3):
        run.frame(before, 3, others[2], rng.randrange(500, 3000))

    # The new line differs from the old in the MTU, so an OR of the two gives 10,236
    changed = bytearray(original)
    model.put16(changed, 16, 1500)
    model.put16(changed, 24, model.ipv4_checksum(changed[14:34]))
    after = run.phase()
    after.commits.append((recommit, bytes(changed)))
    for _ in range(5):
        run.frame(after, 0, recommit, rng.randrange(2000, 4000))
    for s in (1, 2, 3):
        for _ in range(4):
            run.frame(after, s, others[s - 1], rng.randrange(3000, 9000))

    # Counter access under 64-byte frames on every slice
    busy = run.phase()
    small = [next(tunnels) for _ in range(4)]
    for s in range(4):
        busy.commits.append((small[s], ipv4_template(rng, 1500, tags=[], ihl=5)))
        for _ in range(150):
            run.frame(busy, s, small[s], 64)
    for _ in range(4):
        busy.background.append((next(tunnels), ipv6_template(rng, 1500)))

    # Commit and counter write against grants of the same tunnel
    meet = run.phase()
    live_tunnel, jump_tunnel = next(tunnels), next(tunnels)
    load = [next(tunnels), next(tunnels)]
    live_template = ipv4_template(rng, 1500)
    meet.commits.append((live_tunnel, live_template))
    meet.commits.append((jump_tunnel, ipv6_template(rng, 1280)))
    for tunnel in load:
        meet.commits.append((tunnel, ipv4_template(rng, 9000)))
    changed = bytearray(live_template)
    changed[11] ^= 0x5A
    meet.live.append((live_tunnel, bytes(changed)))
    jump = Group(jump_tunnel, jump=rng.getrandbits(32))
    meet.groups.append(jump)
    for _ in range(24):
        run.frame(meet, 1, live_tunnel, rng.randrange(200, 1400))
        run.frame(meet, 2, jump_tunnel, rng.randrange(1300, 2400), group=jump)
    for _ in range(6):
        run.frame(meet, 0, load[0], rng.randrange(2000, 6000))
        run.frame(meet, 3, load[1], rng.randrange(2000, 6000))

    # One drop and one abort on every slice for the status bits
    status = run.phase()
    for s in range(4):
        tunnel = next(tunnels)
        status.commits.append((tunnel, ipv4_template(rng, 1500)))
        run.frame(status, s, tunnel, 300)
        run.frame(status, s, tunnel, 0, Ingress(1, 0x1))
        run.frame(status, s, tunnel, 2000, Ingress.early(2000, 700))
        run.frame(status, s, tunnel, 100)
    return run


def run_resets():
    run = Run("resets", 108, "each reset in mid-traffic, alone and together, and test mode")
    rng = run.rng
    tunnels = tunnel_pool(rng, 12)

    def traffic(phase, count, high):
        for s in range(4):
            own = tunnels[3 * s:3 * s + 3]
            for _ in range(count):
                run.frame(phase, s, rng.choice(own), log_length(rng, 40, high))

    core = run.phase(gap=10, stall=10, victim=True)
    mixed_templates(rng, core, tunnels, [576, 1500, 9000], [1280, 1500])
    traffic(core, 10, 6000)
    traffic(run.phase(gap=10, stall=10), 8, 4000)
    traffic(run.phase(gap=10, stall=10, victim=True), 10, 6000)
    traffic(run.phase(gap=10, stall=10), 6, 4000)

    stalled = run.phase(victim=True)
    for s in range(4):
        for _ in range(2):
            run.frame(stalled, s, tunnels[3 * s], 6000)
    traffic(run.phase(gap=10, stall=10), 4, 3000)

    # Test mode
    traffic(run.phase(gap=10, stall=10), 6, 4000)

    # Frames on slice 0 ahead of each read of FRAMES_0 that a core reset
    # meets. The bench sends them again after every reset.
    counted = run.phase(victim=True)
    own = random.Random(run.seed + 1000)
    tunnel = own.choice([t for t in range(256) if t not in tunnels])
    counted.commits.append((tunnel, ipv4_template(own, 1500, tags=[], ihl=5)))
    for _ in range(5):
        run.frame(counted, 0, tunnel, own.randrange(64, 400))
    return run


def random_ingress(rng, length):
    choice = rng.random()
    if length < 2 or choice < 0.75:
        return Ingress.normal(length)
    if choice < 0.83:
        return Ingress.early(length, rng.randrange(0, length))
    if choice < 0.88:
        return Ingress.late_beats(length, rng.randrange(1, 4))
    if choice < 0.92 and length % 32:
        return Ingress.late_keep(length)
    beats = Ingress.normal(length).beats
    if choice < 0.96 and beats > 1:
        return Ingress.keep_error(length, rng.randrange(beats - 1), rng.getrandbits(31))
    return Ingress.broken_last(length, 0x0000FF00 | rng.getrandbits(8))


def run_mixed():
    run = Run("mixed", 109, "random templates, lengths, errors, gaps and stalls")
    rng = run.rng
    tunnels = tunnel_pool(rng, 4 * 6 + 1)
    phase = run.phase(gap=20, stall=35)

    empty = tunnels[-1]
    phase.commits.append((empty, ipv4_template(rng, 1500, ihl=3)))
    for s in range(4):
        own = tunnels[6 * s:6 * s + 6]
        for tunnel in own:
            if rng.random() < 0.5:
                mtu = rng.choice((68, rng.randrange(68, 9001)))
                template = ipv4_template(rng, mtu, dont_fragment=rng.random() < 0.2)
            else:
                template = ipv6_template(rng, rng.randrange(1280, 9001))
            phase.commits.append((tunnel, template))
        for _ in range(30):
            if rng.random() < 0.05:
                run.frame(phase, s, empty, rng.randrange(1, 200))
                continue
            tunnel = rng.choice(own)
            mtu = model.parse_template(dict(phase.commits)[tunnel]).mtu
            length = log_length(rng, 1, 3000 if mtu < 600 else 16383)
            run.frame(phase, s, tunnel, length, random_ingress(rng, length))
    return run


RUNS = [run_workload, run_latency, run_jumbo, run_boundaries,
        run_errors, run_stalls, run_apb, run_resets, run_mixed]


def build_runs():
    runs = []
    for build in RUNS:
        run = build()
        run.resolve()
        runs.append(run)
    return runs


def main():
    parser = argparse.ArgumentParser(description="Write the testbench case files.")
    parser.add_argument("--out", type=pathlib.Path, default=CASE_DIR)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    for run in build_runs():
        text, total = run.text()
        path = args.out / f"{run.name}.hex"
        path.write_text(text)
        frames = run.frames
        packets = sum(len(f.outcome.packets) for f in frames)
        print(f"{path.name:16s} {len(frames):5d} frames {packets:6d} packets {total:7d} words")
    return 0


if __name__ == "__main__":
    sys.exit(main())
