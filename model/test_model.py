# -----------------------------------------------------------------------------
# test_model.py    Hand-worked checks of the reference model
# -----------------------------------------------------------------------------

import sys
import traceback

from ehn_model import (
    Beat, normalize, padding_only, run_stream,
)

# Expected values below are worked out by hand from the normalization rules.
# None of them is taken from a model run.

SOURCE      = bytes.fromhex("20010db8000000000000000000000001")
DESTINATION = bytes.fromhex("20010db8000000000000000000000002")
FULL_KEEP   = 0xFFFF_FFFF_FFFF_FFFF
USER_IN     = 0xFFAB_CDEF_0123_4567


def fixed(payload_length, next_header):
    return (bytes([0x60, 0x00, 0x00, 0x00])
            + payload_length.to_bytes(2, "big")
            + bytes([next_header, 0x40])
            + SOURCE + DESTINATION)


def beat_int(chunk):
    return int.from_bytes(chunk.ljust(64, b"\0"), "little")


# -----------------------------------------------------------------------------
# Packets
# -----------------------------------------------------------------------------

DST_PAD_UDP    = bytes.fromhex("1100010400000000")
UDP_AND_DATA   = bytes.fromhex("1234003500100000") + bytes([0xAA] * 8)
DST_OPTION_HBH = bytes.fromhex("00001e04deadbeef")
HBH_ALERT_NONE = bytes.fromhex("3b00050200000100")
NO_NEXT_DATA   = bytes([0x55] * 8)


def test_padding_removed():
    packet = fixed(24, 60) + DST_PAD_UDP + UDP_AND_DATA
    result = normalize(packet, [USER_IN], window_bytes=256)
    expected = fixed(16, 17) + UDP_AND_DATA
    assert result.data == expected
    assert result.keeps == [0x00FF_FFFF_FFFF_FFFF]
    assert result.tusers == [0x10AB_CDEF_0123_4567]
    assert (result.reason, result.modified, result.removed) == (0, 1, 1)


def test_reorder_final_destination():
    packet = fixed(24, 60) + DST_OPTION_HBH + HBH_ALERT_NONE + NO_NEXT_DATA
    result = normalize(packet, [0], window_bytes=256)
    expected = (fixed(24, 0)
                + bytes.fromhex("3c00050200000100")
                + bytes.fromhex("3b001e04deadbeef")
                + NO_NEXT_DATA)
    assert result.data == expected
    assert (result.reason, result.modified, result.removed) == (0, 1, 0)


def test_chain_in_order():
    dst_first = bytes.fromhex("2b001e04000000ff")
    routing   = bytes.fromhex("3c00fd0000000000")
    dst_final = bytes.fromhex("11001e0400000001")
    packet = fixed(32, 60) + dst_first + routing + dst_final + UDP_AND_DATA[:8]
    result = normalize(packet, [0, 0], window_bytes=256)
    assert result.data == packet
    assert (result.reason, result.modified, result.removed) == (0, 0, 0)
    assert result.tusers == [0, 0]


def test_first_fragment_keeps_padding():
    fragment = bytes.fromhex("3c00000112345678")
    dst_pad  = bytes.fromhex("0600010400000000")
    tcp      = bytes(range(20))
    packet = fixed(36, 44) + fragment + dst_pad + tcp
    result = normalize(packet, [1, 2], window_bytes=256)
    assert result.data == packet
    assert result.keeps == [FULL_KEEP, 0xFFF]
    assert (result.reason, result.modified, result.removed) == (0, 0, 0)
    assert result.tusers == [1, 2]


def test_first_fragment_prefix_normalized():
    hbh_pad  = bytes.fromhex("3c00010400000000")
    dst_pad  = bytes.fromhex("2c00000000000000")
    fragment = bytes.fromhex("1100000187654321")
    udp      = bytes.fromhex("0001000200080000")
    packet = fixed(32, 0) + hbh_pad + dst_pad + fragment + udp
    result = normalize(packet, [0], window_bytes=256)
    expected = fixed(16, 44) + fragment + udp
    assert result.data == expected
    assert (result.reason, result.modified, result.removed) == (0, 1, 2)


def test_routing_after_fragment():
    fragment = bytes.fromhex("2b00000100000001")
    routing  = bytes.fromhex("1100fd0000000000")
    packet = fixed(24, 44) + fragment + routing + bytes(8)
    result = normalize(packet, [0], window_bytes=256)
    assert result.data == packet
    assert (result.reason, result.modified) == (7, 0)
    assert result.tusers == [7 << 56]


def test_payload_length_bound():
    dst_one = bytes.fromhex("3c00010400000000")
    dst_two = bytes.fromhex("1100010400000000")
    packet = fixed(8, 60) + dst_one + dst_two + bytes(8)
    assert len(packet) == 64
    result = normalize(packet, [0], window_bytes=256)
    assert result.data == packet
    assert (result.reason, result.modified, result.removed) == (5, 0, 0)


def test_ninth_header():
    dst_chain = bytes.fromhex("3c001e0400000000") * 8
    packet = fixed(80, 60) + dst_chain + bytes.fromhex("3b00000000000000")
    result = normalize(packet, [0, 0], window_bytes=256)
    assert (result.reason, result.modified) == (4, 0)


def test_scanner_ninth_state():
    header = bytes.fromhex("1101" "0000000000" "01" "06" "a5a5a5a5a5a5" "00")
    assert len(header) == 16
    assert padding_only(header, 0, 16)
    overrun = bytearray(header)
    overrun[8] = 7
    assert padding_only(bytes(overrun), 0, 16)
    overrun[8] = 8
    assert not padding_only(bytes(overrun), 0, 16)
    type_last = bytes.fromhex("11000000000000" "01")
    assert not padding_only(type_last, 0, 8)

    packet = fixed(24, 60) + header + bytes(8)
    result = normalize(packet, [0], window_bytes=256)
    assert result.data == fixed(8, 17) + bytes(8)


def test_padding_before_slot():
    hbh_pad   = bytes.fromhex("0000010400000000")
    hbh_alert = bytes.fromhex("3b00050200000100")
    packet = fixed(24, 0) + hbh_pad + hbh_alert + bytes(8)
    result = normalize(packet, [0], window_bytes=256)
    assert result.data == fixed(16, 0) + hbh_alert + bytes(8)
    assert result.removed == 1


def test_jumbogram_repeat():
    hbh_jumbo = bytes.fromhex("2b00c20400010000")
    routing_a = bytes.fromhex("2b00fd0000000000")
    routing_b = bytes.fromhex("3b00fd0100000000")
    packet = fixed(0, 0) + hbh_jumbo + routing_a + routing_b + bytes(16)
    result = normalize(packet, [0, 0], window_bytes=256)
    assert result.data == packet
    assert (result.reason, result.modified, result.removed) == (10, 0, 0)
    assert result.tusers == [10 << 56, 10 << 56]
    assert result.keeps == [FULL_KEEP, 0xFFFF]


def test_jumbogram_reasons():
    hbh_jumbo = bytes.fromhex("3c00c20400000000")
    dst_pad   = bytes.fromhex("0600010400000000")
    upper     = bytes(8)
    packet = fixed(0, 0) + hbh_jumbo + dst_pad + upper
    result = normalize(packet, [USER_IN], window_bytes=256)
    assert result.data == packet
    assert (result.reason, result.modified, result.removed) == (10, 0, 0)
    assert result.tusers == [0x0AAB_CDEF_0123_4567]

    # Jumbogram without extension headers
    bare = fixed(0, 6) + upper
    assert normalize(bare, [0], window_bytes=256).reason == 10

    # Earlier reasons take precedence
    policy = normalize(packet, [0], policy=(7, 3, 2, 2), window_bytes=256)
    assert (policy.reason, policy.modified) == (8, 0)
    esp = fixed(0, 60) + bytes.fromhex("3200010400000000") + bytes(16)
    assert normalize(esp, [0], window_bytes=256).reason == 2
    cut = normalize(packet, [0], window_bytes=256, cut=True)
    assert cut.reason == 9

    # With a payload length the padding goes and the length drops by 8
    sized = fixed(24, 0) + bytes.fromhex("3c00050200000100") + dst_pad + upper
    normal = normalize(sized, [0], window_bytes=256)
    assert normal.data == fixed(16, 0) + bytes.fromhex("0600050200000100") + upper
    assert (normal.reason, normal.modified, normal.removed) == (0, 1, 1)


def test_policy_bits():
    packet = fixed(24, 60) + DST_PAD_UDP + UDP_AND_DATA
    kept = normalize(packet, [0], policy=(3, 2, 2, 2), window_bytes=256)
    assert (kept.reason, kept.modified) == (0, 0)
    passed = normalize(packet, [0], policy=(3, 7, 2, 2), window_bytes=256)
    assert (passed.reason, passed.modified) == (8, 0)
    assert passed.data == packet


# -----------------------------------------------------------------------------
# Stream
# -----------------------------------------------------------------------------

def test_stream_protocol():
    one = fixed(24, 60) + DST_PAD_UDP + UDP_AND_DATA
    two = fixed(24, 60) + DST_OPTION_HBH + HBH_ALERT_NONE + NO_NEXT_DATA
    head = fixed(200, 59) + bytes(24)
    rest = bytes([0x77] * 64)
    beats = [
        Beat(0, 1, FULL_KEEP, 0x10, beat_int(one)),
        Beat(0, 1, FULL_KEEP, 0x11, beat_int(two)),
        Beat(1, 0, FULL_KEEP, 0x12, beat_int(head)),
        Beat(0, 0, FULL_KEEP, 0x13, beat_int(rest)),
        Beat(2, 1, FULL_KEEP, 0x14, beat_int(one)),
    ]
    result = run_stream(beats, window_bytes=256)
    normalized = beat_int(fixed(16, 17) + UDP_AND_DATA)
    short_keep = 0x00FF_FFFF_FFFF_FFFF
    expected = [
        (0, 1, short_keep, 0x10 | 1 << 60, normalized),
        (1, 1, FULL_KEEP, 0x11 | 9 << 56 | 1 << 61, beat_int(two)),
        (2, 0, FULL_KEEP, 0x12 | 9 << 56, beat_int(head)),
        (3, 1, FULL_KEEP, 0x13 | 9 << 56 | 1 << 61, beat_int(rest)),
        (4, 1, short_keep, 0x14 | 1 << 60, normalized),
    ]
    assert [tuple(beat) for beat in result.beats] == expected
    assert result.counters == {
        "packets": 4, "modified": 2, "passed": 2,
        "headers_removed": 2, "protocol_errors": 2,
    }


def test_stream_early_chain():
    one = fixed(24, 60) + DST_PAD_UDP + UDP_AND_DATA
    beats = [Beat(0, 1, FULL_KEEP, 0, beat_int(one)) for _ in range(3)]
    beats.append(Beat(1, 1, FULL_KEEP, 0, beat_int(one)))
    result = run_stream(beats, window_bytes=256)
    reasons = [beat.user >> 56 for beat in result.beats]
    assert reasons == [0x10, 0x29, 0x29, 0x10]
    assert result.counters["protocol_errors"] == 2


def test_stream_cut_after_window():
    beats = [Beat(0, 0, FULL_KEEP, index, 0) for index in range(5)]
    beats[0] = Beat(0, 0, FULL_KEEP, 0, beat_int(fixed(400, 59) + bytes(24)))
    beats[4] = Beat(1, 0, 0xFF_FFFF_FFFF, 4, 0)
    result = run_stream(beats, window_bytes=256)
    assert [beat.index for beat in result.beats] == [0, 1, 2, 3, 4]
    assert result.beats[-1].user == 4 | 1 << 61
    assert result.beats[-1].keep == 0xFF_FFFF_FFFF

    beats[4] = Beat(1, 0, 0x7F_FFFF_FFFF, 4, 0)
    result = run_stream(beats, window_bytes=256)
    assert result.beats[-1].user == 4 | 9 << 56 | 1 << 61


def main():
    tests = [value for name, value in sorted(globals().items())
             if name.startswith("test_")]
    failures = 0
    for test in tests:
        try:
            test()
        except AssertionError:
            failures += 1
            line = traceback.extract_tb(sys.exc_info()[2])[-1].lineno
            print(f"FAIL {test.__name__} line {line}")
    print(f"{len(tests) - failures} of {len(tests)} checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
