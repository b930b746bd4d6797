# ============================================================================
# test_model.py : hand-worked cases for the reference model
# ============================================================================

import random

import pytest

import gen_cases
import ipf_model as model


# ----------------------------------------------------------------------------
# Template builders
# ----------------------------------------------------------------------------

def ipv4_template(ihl=5, mtu=1500, tags=(), dont_fragment=False, seed=1):
    rng = random.Random(seed)
    template = bytearray(rng.randbytes(model.TEMPLATE_BYTES))
    position = 12
    for tpid in tags:
        model.put16(template, position, tpid)
        position += 4
    model.put16(template, position, model.ETHERTYPE_IPV4)
    ip = position + 2
    template[ip] = 0x40 | ihl
    model.put16(template, ip + 2, mtu)
    model.put16(template, ip + 6, 0x4000 if dont_fragment else 0)
    if ip + 4 * ihl <= model.TEMPLATE_BYTES:
        header = template[ip:ip + 4 * ihl]
        model.put16(template, ip + 10, model.ipv4_checksum(header))
    return bytes(template)


def ipv6_template(mtu=1500, tags=(), protocol=17, seed=2):
    rng = random.Random(seed)
    template = bytearray(rng.randbytes(model.TEMPLATE_BYTES))
    position = 12
    for tpid in tags:
        model.put16(template, position, tpid)
        position += 4
    model.put16(template, position, model.ETHERTYPE_IPV6)
    ip = position + 2
    template[ip] = 0x60
    model.put16(template, ip + 4, mtu)
    template[ip + 6] = protocol
    return bytes(template)


def output_lane_of(packet_position):
    return packet_position % model.BEAT_BYTES


def store_lane_of(inner_index):
    return inner_index % model.BEAT_BYTES


# ----------------------------------------------------------------------------
# DR-2: rotation after the first fragment
# ----------------------------------------------------------------------------

def test_dr2_ipv4_1500_at_mtu_1500():
    template = ipv4_template(mtu=1500)
    outcome = model.frame_outcome(template, 1500, 0x1234)
    assert not outcome.dropped
    assert [len(p.header) for p in outcome.packets] == [34, 34]
    assert [(p.payload_start, p.payload_length) for p in outcome.packets] == [(0, 1480), (1480, 20)]

    # Fragment 2 starts at store lane 8 and its payload starts at output lane 2
    second = outcome.packets[1]
    rotate = (output_lane_of(34) - store_lane_of(second.payload_start)) % 32
    assert rotate == 26
    assert (34 - (1480 % 32)) % 32 == 26

    data = second.data(key=5)
    assert data[34:] == model.payload_bytes(5, 1480, 20)
    assert model.get16(data, 16) == 40
    assert model.get16(data, 20) == 1480 // 8


def test_dr2_ipv6_payload_size():
    desc = model.parse_template(ipv6_template(mtu=1500))
    assert model.fragment_payload(desc) == 1448
    assert 1448 % 32 == 8


# ----------------------------------------------------------------------------
# DR-4: frames that fit leave whole
# ----------------------------------------------------------------------------

def test_dr4_ipv4_fit_at_576():
    template = ipv4_template(mtu=576)
    fitting = model.frame_outcome(template, 556, 1)
    assert len(fitting.packets) == 1
    header = fitting.packets[0].header
    assert model.get16(header, 16) == 576
    assert model.get16(header, 20) & 0x3FFF == 0

    cut = model.frame_outcome(template, 557, 1)
    assert [p.payload_length for p in cut.packets] == [552, 5]


def test_dr4_ipv4_dont_fragment_only_when_cut():
    template = ipv4_template(mtu=576, dont_fragment=True)
    fitting = model.frame_outcome(template, 556, 1)
    assert len(fitting.packets) == 1
    assert model.get16(fitting.packets[0].header, 20) == 0x4000
    assert model.frame_outcome(template, 557, 1).dropped


@pytest.mark.parametrize("length", range(1449, 1461))
def test_dr4_ipv6_fit_at_1500(length):
    outcome = model.frame_outcome(ipv6_template(mtu=1500), length, 9)
    assert len(outcome.packets) == 1
    header = outcome.packets[0].header
    assert len(header) == 54
    assert model.get16(header, 18) == length
    assert header[20] == 17


def test_ipv6_cut_above_fit():
    outcome = model.frame_outcome(ipv6_template(mtu=1500, protocol=6), 1461, 0xA1B2C3D4)
    assert [p.payload_length for p in outcome.packets] == [1448, 13]
    first, second = (p.header for p in outcome.packets)
    assert len(first) == 62
    assert model.get16(first, 18) == 8 + 1448
    assert first[20] == 44
    assert first[54] == 6
    assert first[55] == 0
    assert model.get16(first, 56) == 1
    assert first[58:62] == bytes.fromhex("A1B2C3D4")
    assert model.get16(second, 56) == (1448 // 8) << 3


# ----------------------------------------------------------------------------
# Checksum
# ----------------------------------------------------------------------------

def test_rfc1624_matches_recompute():
    rng = random.Random(3)
    for _ in range(2000):
        header = bytearray(rng.randbytes(20))
        header[0] = 0x45
        model.put16(header, 10, model.ipv4_checksum(header))
        changes = []
        for position in (2, 4, 6):
            old = model.get16(header, position)
            new = rng.getrandbits(16)
            changes.append((old, new))
            model.put16(header, position, new)
        updated = model.rfc1624_update(model.get16(header, 10), changes)
        model.put16(header, 10, updated)
        assert model.ipv4_checksum_valid(header)


def test_case_files_are_current():
    for run in gen_cases.build_runs():
        text, _ = run.text()
        path = gen_cases.CASE_DIR / f"{run.name}.hex"
        assert path.read_text() == text, f"{path.name} is stale, rerun gen_cases.py"


def test_every_generated_ipv4_header_is_valid():
    checked = 0
    for run in gen_cases.build_runs():
        for frame in run.frames:
            for packet in frame.outcome.packets:
                if frame.version != 4:
                    continue
                ip = frame.eth_bytes
                assert model.ipv4_checksum_valid(packet.header[ip:ip + frame.ip_bytes])
                checked += 1
    assert checked > 1000


# ----------------------------------------------------------------------------
# Drop rules
# ----------------------------------------------------------------------------

def test_parse_errors():
    good = ipv4_template()
    assert model.parse_template(good).error == ""

    bad_type = bytearray(good)
    model.put16(bad_type, 12, 0x0806)
    assert model.parse_template(bad_type).error == "ethertype"

    three_tags = ipv4_template(tags=(0x8100, 0x88A8, 0x8100))
    assert model.parse_template(three_tags).error == "vlan"
    two_tags = ipv4_template(tags=(0x88A8, 0x8100), ihl=10)
    assert model.parse_template(two_tags).length == 62

    wrong_version = bytearray(good)
    wrong_version[14] = 0x65
    assert model.parse_template(wrong_version).error == "version"

    assert model.parse_template(ipv4_template(ihl=4)).error == "ihl"
    assert model.parse_template(ipv4_template(ihl=11, tags=(0x8100, 0x8100))).error == "length"
    assert model.parse_template(ipv4_template(mtu=67)).error == "mtu"
    assert model.parse_template(ipv6_template(mtu=1279)).error == "mtu"
    assert model.parse_template(ipv6_template(mtu=1280)).error == ""


def test_empty_frame_is_dropped():
    assert model.frame_outcome(ipv4_template(), 0, 1).dropped


def test_dropped_frame_ending_early_counts_as_dropped_only():
    cases = [
        (ipv4_template(dont_fragment=True), "dont_fragment"),
        (ipv4_template(mtu=67), "mtu"),
        (ipv4_template(tags=(0x8100, 0x88A8, 0x8100)), "vlan"),
    ]
    for template, reason in cases:
        outcome = model.frame_outcome(template, 9000, 7, model.well_formed_beats(40))
        assert outcome.dropped and not outcome.aborted and outcome.reason == reason
        assert outcome.events == {"frame": 0, "fragment": 0, "drop": 1, "abort": 0}


# ----------------------------------------------------------------------------
# Length errors and aborts
# ----------------------------------------------------------------------------

def beats_for(length, extra_beats=0):
    if not extra_beats:
        return model.well_formed_beats(length)
    full = length // model.BEAT_BYTES
    return [model.FULL_KEEP] * (full + extra_beats) + [0xF]


def test_early_tlast_at_multiple_of_p():
    template = ipv4_template(mtu=1500)
    beats = model.well_formed_beats(1480)
    outcome = model.frame_outcome(template, 3000, 4, beats)
    assert outcome.aborted
    assert [(p.payload_length, p.abort) for p in outcome.packets] == [(1480, False), (0, True)]
    assert model.get16(outcome.packets[1].header, 16) == 20 + 1480


def test_early_tlast_mid_packet():
    template = ipv4_template(mtu=1500)
    outcome = model.frame_outcome(template, 3000, 4, model.well_formed_beats(2000))
    assert [(p.payload_length, p.abort) for p in outcome.packets] == [(1480, False), (520, True)]


def test_keep_error_on_first_beat():
    beats = [0x0000FFFF, model.FULL_KEEP, 0xFF]
    outcome = model.frame_outcome(ipv4_template(), 200, 4, beats)
    assert [(p.payload_length, p.abort) for p in outcome.packets] == [(0, True)]


def test_keep_error_on_last_beat():
    beats = [model.FULL_KEEP, model.FULL_KEEP, 0xF0]
    outcome = model.frame_outcome(ipv4_template(), 68, 4, beats)
    assert [(p.payload_length, p.abort) for p in outcome.packets] == [(64, True)]


def test_late_tlast():
    template = ipv4_template(mtu=576)
    outcome = model.frame_outcome(template, 1000, 4, beats_for(1000, extra_beats=2))
    assert [(p.payload_length, p.abort) for p in outcome.packets] == [(552, False), (448, True)]


def test_last_keep_past_length():
    beats = [model.FULL_KEEP, 0xFFFF]
    outcome = model.frame_outcome(ipv4_template(), 40, 4, beats)
    assert [(p.payload_length, p.abort) for p in outcome.packets] == [(40, True)]


def test_exact_end_is_normal():
    outcome = model.frame_outcome(ipv4_template(), 64, 4, beats_for(64))
    assert not outcome.aborted
    assert outcome.events == {"frame": 1, "fragment": 1, "drop": 0, "abort": 0}


# ----------------------------------------------------------------------------
# Stimulus that the bench relies on
# ----------------------------------------------------------------------------

STORE_BYTES = 128 * model.BEAT_BYTES


def resolved(build):
    run = build()
    run.resolve()
    return run


def test_early_ends_at_mtu_68():
    tight = resolved(gen_cases.run_errors).phases[1]
    for frames in tight.frames:
        cut = [frame for frame in frames if frame.outcome.aborted]
        assert len(cut) == 6
        for frame in cut:
            packets = frame.outcome.packets
            good = sum(bin(keep).count("1") for keep in frame.ingress.keeps())
            assert model.egress_beats(packets[0]) == 3
            assert len(packets) >= 3
            assert good < 16 * model.BEAT_BYTES


def test_dropped_frames_longer_than_the_store():
    tight = resolved(gen_cases.run_errors).phases[1]
    for frames in tight.frames:
        long_drops = [frame for frame in frames if frame.outcome.dropped and frame.length > STORE_BYTES]
        assert len(long_drops) == 2


def test_dropped_frames_ending_early_between_senders():
    held = resolved(gen_cases.run_errors).phases[2]
    for frames in held.frames:
        reasons = set()
        for ahead, frame, behind in zip(frames, frames[1:], frames[2:]):
            if not frame.outcome.dropped:
                continue
            assert frame.length > STORE_BYTES // 2
            assert frame.ingress.beats <= 2
            assert sum(model.egress_beats(p) for p in ahead.outcome.packets) > 2
            assert behind.outcome.packets and not behind.outcome.aborted
            reasons.add(frame.outcome.reason)
        assert reasons == {"ethertype", "vlan", "mtu", "dont_fragment"}
        assert not frames[0].outcome.dropped and not frames[-1].outcome.dropped


def test_frames_held_ahead_of_a_drop():
    phase = resolved(gen_cases.run_errors).phases[3]
    reasons, holds = set(), set()
    for frames in phase.frames:
        assert len(frames) % 3 == 0
        for ahead, dropped, behind in zip(frames[0::3], frames[1::3], frames[2::3]):
            assert 5 <= ahead.hold <= 16
            assert ahead.outcome.packets and not ahead.outcome.aborted
            assert sum(model.egress_beats(p) for p in ahead.outcome.packets) > ahead.hold + 8
            assert dropped.outcome.dropped and dropped.hold == 0
            assert behind.outcome.packets and not behind.outcome.aborted and behind.hold == 0
            reasons.add(dropped.outcome.reason)
            holds.add(ahead.hold)
    assert reasons == {"ihl", "dont_fragment", "empty"}
    assert min(holds) == 5 and max(holds) == 16


def test_frames_held_with_a_cut():
    phase = resolved(gen_cases.run_errors).phases[4]
    cuts = set()
    for frames in phase.frames:
        assert len(frames) % 2 == 0
        for ahead, behind in zip(frames[0::2], frames[1::2]):
            assert 1 <= ahead.hold <= 16
            assert ahead.outcome.reason == "early" and ahead.outcome.packets[-1].abort
            assert sum(model.egress_beats(p) for p in ahead.outcome.packets) > 16
            keeps = ahead.ingress.keeps()
            if ahead.ingress.error_beat is not None:
                assert ahead.ingress.error_beat == len(keeps) - 2
                cuts.add("middle")
            elif not model.keep_contiguous(keeps[-1]):
                cuts.add("last")
            else:
                cuts.add("tlast")
            assert behind.outcome.packets and not behind.outcome.aborted and behind.hold == 0
    assert cuts == {"tlast", "middle", "last"}


def test_frames_counted_ahead_of_a_read():
    counted = resolved(gen_cases.run_resets).phases[-1]
    assert counted.frames[0] and not any(counted.frames[1:])
    for frame in counted.frames[0]:
        assert len(frame.outcome.packets) == 1 and not frame.outcome.aborted


def test_busy_arbiter_trains():
    run = resolved(gen_cases.run_jumbo)
    for train, phase in enumerate(run.phases[1:]):
        for s, frames in enumerate(phase.frames):
            if s == train:
                assert all(not frame.outcome.aborted and frame.outcome.packets for frame in frames)
            else:
                assert all(frame.length == 64 for frame in frames)
