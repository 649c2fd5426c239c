#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_vectors.py    Testbench stimulus and expected output files
# -----------------------------------------------------------------------------
"""Write tests/cases/NAME.stim.hex, NAME.expect.hex and NAME.policy.hex.

Case sets:
  workload     back-to-back two-beat packets, eight headers each to reorder
  random       random legal chains, sizes, idle cycles and gaps, reasons 0 to 7
               and JUMBO
  directed     fragments, scanner states, window limits, lane sequence, idles,
               a jumbogram of 1,028 beats
  protocol     gap cuts, early starts and missing tlast, each then good packets
  burst        one run of early starts longer than the map queue
  policy       HBH pass, DST padding kept, RT and FRAG repeats kept
  policy_keep  HBH padding and repeats kept, DST repeats kept
  policy_pass  DST, RT and FRAG pass
"""

import argparse
import pathlib
import random
import sys
import time

from ehn_model import (
    Beat, NH_AH, NH_DST, NH_ESP, NH_FRAG, NH_HBH, NH_RT, REASON_NAMES,
    REASON_AH, REASON_ESP, REASON_FRAG_NONFIRST, REASON_FRAG_ORDER,
    REASON_JUMBO, REASON_NONE, REASON_NOT_IPV6, REASON_POLICY,
    REASON_PROTOCOL, REASON_TOO_MANY, REASON_TRUNCATED, RESET_POLICY,
    analyze, keep_mask, run_stream,
)

NH_TCP      = 6
NH_UDP      = 17
NH_ICMP     = 58
NH_NONE     = 59

FULL_KEEP   = keep_mask(64)
MAX_BEATS   = 12
MAX_GAP     = 255
RECOVERY    = 16

# Early-start runs: packet starts in a row, and idle cycles between runs
EARLY_RUNS       = 20
EARLY_RUN_LENGTH = 16
RUN_SPACING      = 40
BURST_LENGTH     = 300

STIM_DIGITS   = 163
EXPECT_DIGITS = 165


# -----------------------------------------------------------------------------
# Option areas
# -----------------------------------------------------------------------------

def padding_layout(rng, count):
    area = bytearray()
    while len(area) < count:
        remaining = count - len(area)
        if remaining == 1 or rng.random() < 0.3:
            area.append(0)
            continue
        size = rng.randint(0, min(remaining - 2, 40))
        if rng.random() < 0.3:
            size = min(remaining - 2, 255)
        fill = bytes(size) if rng.random() < 0.5 else rng.randbytes(size)
        area += bytes([1, size]) + fill
    return bytes(area)


def option(rng, kind, space):
    """A non-padding option of at most space bytes."""
    if kind == NH_HBH and space >= 4 and rng.random() < 0.5:
        return bytes([0x05, 0x02, 0x00, rng.randint(0, 2)])
    if kind == NH_DST and space >= 3 and rng.random() < 0.4:
        return bytes([0x04, 0x01, rng.randint(0, 8)])
    size = rng.randint(0, min(space - 2, 12))
    return bytes([rng.choice((0x1E, 0x3E, 0x5E, 0x7E)), size]) \
        + rng.randbytes(size)


def deep_padding_layout(rng, count):
    """Padding-only area of PadN options whose length bytes take many bit
    patterns. The fill avoids types 0 and 1, so that a length read wrongly
    lands on an option that is not padding."""
    area = bytearray()
    scale = rng.randint(1, 8)
    while len(area) < count:
        remaining = count - len(area)
        if remaining == 1 or rng.random() < 0.05:
            area.append(0)
            continue
        size = min(rng.getrandbits(scale), remaining - 2)
        fill = bytes(rng.randint(2, 255) for _ in range(size))
        area += bytes([1, size]) + fill
    return bytes(area)


def padn_sweep_layout(rng, count, size, phase):
    """Pad1 bytes for the phase, then PadN options of one size with fill
    that is not padding, and one last option to end the area exactly."""
    area = bytearray(phase)
    while count - len(area) >= size + 2:
        area += bytes([1, size]) + bytes(rng.randint(2, 255)
                                         for _ in range(size))
    remaining = count - len(area)
    if remaining >= 2:
        area += bytes([1, remaining - 2]) + bytes(rng.randint(2, 255)
                                                  for _ in range(remaining - 2))
    elif remaining == 1:
        area.append(0)
    return bytes(area)


def options_area(rng, kind, count, padding):
    if padding:
        return padding_layout(rng, count)
    body = option(rng, kind, count)
    before = rng.randint(0, count - len(body))
    return (padding_layout(rng, before) + body
            + padding_layout(rng, count - before - len(body)))


# -----------------------------------------------------------------------------
# Extension headers
# -----------------------------------------------------------------------------
# Byte 0 of every header is filled in when the packet is built.

def options_header(rng, kind, words=1, padding=False, area=None):
    if area is None:
        area = options_area(rng, kind, words * 8 - 2, padding)
    assert len(area) == words * 8 - 2
    return (kind, bytes([0, words - 1]) + area)


def hbh(rng, words=1, padding=False, area=None):
    return options_header(rng, NH_HBH, words, padding, area)


def dst(rng, words=1, padding=False, area=None):
    return options_header(rng, NH_DST, words, padding, area)


def routing(rng, words=1):
    body = bytes([0, words - 1, 253, rng.randint(0, 3)])
    return (NH_RT, body + rng.randbytes(words * 8 - 4))


def fragment(rng, offset=0, more=0):
    flags = ((offset & 0x1F) << 3) | more
    body = bytes([0, rng.randint(0, 255), offset >> 5, flags])
    return (NH_FRAG, body + rng.randbytes(4))


def jumbo_hbh(rng):
    return hbh(rng, 1, area=bytes([0xC2, 4]) + rng.randbytes(4))


# -----------------------------------------------------------------------------
# Packets
# -----------------------------------------------------------------------------

def upper_header(rng, upper):
    if upper == NH_UDP:
        return rng.randbytes(4) + bytes(4)
    if upper == NH_TCP:
        return rng.randbytes(12) + bytes([0x50, 0x10]) + rng.randbytes(6)
    if upper == NH_ICMP:
        return bytes([128, 0]) + rng.randbytes(6)
    if upper == NH_AH:
        return bytes([NH_UDP, 4, 0, 0]) + rng.randbytes(20)
    if upper == NH_ESP:
        return rng.randbytes(16)
    return b""


def ipv6_packet(rng, headers, upper=NH_UDP, length=None, payload=None,
                payload_length=None, version=6):
    """Build a packet. length trims or pads the whole packet, payload
    gives the upper-layer bytes after the upper header, payload_length
    overrides the fixed header field."""
    kinds = [kind for kind, _ in headers] + [upper]
    chain = bytearray()
    for index, (_, body) in enumerate(headers):
        block = bytearray(body)
        block[0] = kinds[index + 1]
        chain += block
    body = bytes(chain) + upper_header(rng, upper)
    if payload is None:
        payload = rng.randbytes(rng.randint(0, 64))
    body += payload
    if length is not None:
        body = (body + rng.randbytes(max(0, length - 40 - len(body))))
        body = body[:length - 40]
    if payload_length is None:
        payload_length = len(body)
    traffic = rng.randint(0, 255)
    flow = rng.getrandbits(20)
    fixed = bytes([
        (version << 4) | (traffic >> 4),
        ((traffic & 0xF) << 4) | (flow >> 16),
        (flow >> 8) & 0xFF,
        flow & 0xFF,
        payload_length >> 8,
        payload_length & 0xFF,
        kinds[0],
        rng.randint(1, 255),
    ]) + bytes.fromhex("20010db8") + rng.randbytes(12) \
        + bytes.fromhex("20010db8") + rng.randbytes(12)
    packet = fixed + body
    if length is not None:
        packet = packet[:length]
    return packet


def chain_bytes(headers):
    return sum(len(body) for _, body in headers)


# -----------------------------------------------------------------------------
# Stream building
# -----------------------------------------------------------------------------

class Stream:
    def __init__(self, rng):
        self.rng = rng
        self.beats = []
        self.names = []
        self.starts = []
        self.last_beats = 1

    def packet(self, data, name="", gap=0, idles=(), last=True):
        """Append one packet after gap idle cycles. idles maps a beat index
        to the idle cycles before that beat, or lists beat indices that
        follow one idle cycle."""
        if not isinstance(idles, dict):
            idles = {index: 1 for index in idles}
        chunks = [data[i:i + 64] for i in range(0, len(data), 64)]
        self.names.append(name)
        self.starts.append(len(self.beats))
        for index, chunk in enumerate(chunks):
            before = gap if index == 0 else idles.get(index, 0)
            self.beats.append(Beat(
                gap=min(before, MAX_GAP),
                last=int(last and index == len(chunks) - 1),
                keep=keep_mask(len(chunk)),
                user=self.rng.getrandbits(64),
                data=int.from_bytes(chunk.ljust(64, b"\0"), "little"),
            ))
        self.last_beats = len(chunks)

    def legal_gap(self, gap):
        return max(gap, 1) if self.last_beats == 1 else gap

    def record(self, result, label):
        first = self.starts[self.names.index(label)]
        return next(record for record in result.packets
                    if record.first == first)


# -----------------------------------------------------------------------------
# Random chains
# -----------------------------------------------------------------------------

def random_header(rng, kind, words_left, padding_share=0.3):
    if kind == NH_FRAG:
        return fragment(rng, 0, 0)
    if kind == NH_RT:
        return routing(rng, min(words_left, rng.choice((1, 1, 2, 3, 5))))
    words = min(words_left, rng.choice((1, 1, 1, 2, 2, 3, 4, 6, 8)))
    padding = rng.random() < padding_share
    return options_header(rng, kind, words, padding)


def random_chain(rng, window_words, count=None, padding_share=0.3):
    if count is None:
        count = rng.choice((0, 1, 2, 2, 3, 3, 4, 4, 5, 6, 7, 8))
    headers = []
    words_left = window_words
    for _ in range(count):
        if words_left == 0:
            break
        kind = rng.choice((NH_HBH, NH_DST, NH_DST, NH_RT, NH_FRAG))
        header = random_header(rng, kind, words_left, padding_share)
        headers.append(header)
        words_left -= len(header[1]) // 8
    return headers


def first_fragment_chain(rng, window_words, legal=True):
    """Headers ahead of a Fragment header with M set, and a tail."""
    ahead = random_chain(rng, window_words // 2, rng.randint(0, 4))
    tail_kinds = [NH_DST] * rng.randint(0, 2)
    if not legal:
        tail_kinds.insert(rng.randint(0, len(tail_kinds)),
                          rng.choice((NH_HBH, NH_RT)))
    tail = [random_header(rng, kind, 2, 0.5) for kind in tail_kinds]
    return ahead + [fragment(rng, 0, 1)] + tail


def sized_packet(rng, headers, upper, **options):
    """Packet of 1 to MAX_BEATS beats holding the whole chain."""
    least = 40 + chain_bytes(headers) + len(upper_header(rng, upper)) + 1
    length = rng.randint(least, max(least, MAX_BEATS * 64))
    if rng.random() < 0.5:
        length = rng.randint(least, max(least, min(MAX_BEATS * 64,
                                                   least + 100)))
    return ipv6_packet(rng, headers, upper, length=length, payload=b"",
                       **options)


def deep_padding_packet(rng, window_words):
    """A padding-only HBH or DST header that reaches close to the window
    end, behind up to two short headers."""
    headers = []
    words_left = window_words
    for _ in range(rng.randint(0, 2)):
        kind = rng.choice((NH_HBH, NH_DST, NH_RT))
        header = random_header(rng, kind, 3, 0.0)
        headers.append(header)
        words_left -= len(header[1]) // 8
    words = words_left - rng.randint(0, 2)
    kind = rng.choice((NH_HBH, NH_DST))
    area = deep_padding_layout(rng, words * 8 - 2)
    headers.append(options_header(rng, kind, words, area=area))
    upper = rng.choice((NH_UDP, NH_TCP, NH_ICMP, NH_NONE))
    least = 40 + chain_bytes(headers) + len(upper_header(rng, upper))
    return ipv6_packet(rng, headers, upper,
                       length=least + rng.randint(0, 100), payload=b"")


def one_beat_packet(rng, window_words):
    """A packet of 40 to 63 bytes, with whatever chain fits."""
    length = rng.randint(40, 63)
    headers = random_chain(rng, (length - 40) // 8, rng.randint(0, 3))
    upper = rng.choice((NH_UDP, NH_TCP, NH_ICMP, NH_NONE))
    return ipv6_packet(rng, headers, upper, length=length)


def random_packet(rng, scenario, window_words):
    uppers = (NH_UDP, NH_TCP, NH_ICMP, NH_NONE)
    upper = rng.choice(uppers)

    if scenario == "legal":
        headers = random_chain(rng, window_words)
        if rng.random() < 0.15:
            headers = first_fragment_chain(rng, window_words)
        return sized_packet(rng, headers, upper)

    if scenario == "jumbo":
        headers = [jumbo_hbh(rng)] + random_chain(rng, window_words - 1,
                                                  rng.randint(0, 5))
        return sized_packet(rng, headers, upper, payload_length=0)

    if scenario in ("ah", "esp"):
        headers = random_chain(rng, window_words - 4, rng.randint(0, 4))
        upper = NH_AH if scenario == "ah" else NH_ESP
        return sized_packet(rng, headers, upper)

    if scenario == "nonfirst":
        headers = random_chain(rng, window_words - 1, rng.randint(0, 4))
        offset = rng.randint(1, 8191)
        headers.insert(rng.randint(0, len(headers)),
                       fragment(rng, offset, rng.randint(0, 1)))
        return sized_packet(rng, headers, upper)

    if scenario == "too_many":
        kinds = [rng.choice((NH_HBH, NH_DST, NH_RT, NH_FRAG))
                 for _ in range(rng.randint(9, 10))]
        headers = [random_header(rng, kind, 2) for kind in kinds]
        return sized_packet(rng, headers, upper)

    if scenario == "truncated_window":
        headers = []
        while chain_bytes(headers) <= window_words * 8 and len(headers) < 7:
            kind = rng.choice((NH_HBH, NH_DST, NH_RT))
            headers.append(random_header(rng, kind, 30))
        if chain_bytes(headers) <= window_words * 8:
            headers.append(dst(rng, window_words))
        return sized_packet(rng, headers, upper)

    if scenario == "truncated_packet":
        headers = random_chain(rng, window_words, rng.randint(1, 6))
        if not headers:
            headers = [dst(rng, 2)]
        end = 40 + chain_bytes(headers)
        length = rng.randint(max(40, end - len(headers[-1][1]) - 8), end - 1)
        return ipv6_packet(rng, headers, upper, length=length,
                           payload_length=rng.randint(end - 40, 1500))

    if scenario == "truncated_plen":
        headers = random_chain(rng, window_words, rng.randint(1, 6))
        if not headers:
            headers = [hbh(rng, 2)]
        end = chain_bytes(headers)
        return sized_packet(rng, headers, upper,
                            payload_length=rng.randint(1, end - 1))

    if scenario == "not_ipv6":
        if rng.random() < 0.3:
            return ipv6_packet(rng, [], upper, length=rng.randint(1, 39))
        headers = random_chain(rng, window_words, rng.randint(0, 3))
        return sized_packet(rng, headers, upper,
                            version=rng.choice((0, 4, 5, 7, 15)))

    if scenario == "frag_order":
        headers = first_fragment_chain(rng, window_words, legal=False)
        return sized_packet(rng, headers, upper)

    if scenario == "in_order":
        order = (NH_HBH, NH_DST, NH_RT, NH_FRAG, NH_DST)
        chosen = sorted(rng.sample(range(5), rng.randint(1, 5)))
        if 2 not in chosen and 1 in chosen:
            chosen.remove(1)
        headers = [random_header(rng, order[index], 4, 0.0)
                   for index in chosen]
        return sized_packet(rng, headers, upper)

    raise ValueError(scenario)


# -----------------------------------------------------------------------------
# Workload packets
# -----------------------------------------------------------------------------

def needs_reorder(packet, policy, window_bytes):
    chain = analyze(packet, policy, window_bytes)
    if chain.reason != REASON_NONE:
        return False
    slots = [slot for slot, header in sorted(chain.kept,
                                             key=lambda e: e[1].start)]
    return slots != sorted(slots)


def eight_header_packet(rng, window_bytes, length_range=(128, 128)):
    while True:
        kinds = [NH_HBH, NH_DST, NH_RT, NH_FRAG]
        kinds += [rng.choice(kinds) for _ in range(4)]
        rng.shuffle(kinds)
        headers = []
        for kind in kinds:
            if kind == NH_FRAG:
                headers.append(fragment(rng, 0, 0))
            elif kind == NH_RT:
                headers.append(routing(rng))
            else:
                headers.append(options_header(rng, kind, 1,
                                              rng.random() < 0.35))
        length = rng.randint(*length_range)
        packet = ipv6_packet(rng, headers, NH_UDP, length=length)
        if needs_reorder(packet, RESET_POLICY, window_bytes):
            return packet


def long_padn_chain(rng, first_word):
    """A padding-only DST of 16 words at first_word, behind a 3-word HBH
    when it starts at word 8. Its first PadN starts at byte 2 and ends 8 to
    15 words past the start of the next chunk, and its fill holds no Pad1
    or PadN type byte."""
    words = 16
    k = first_word % 4
    least = 8 * (12 - k) - 4
    most = min(8 * (20 - k) - 5, words * 8 - 4)
    size = rng.randint(least, most)
    rest = words * 8 - 4 - size
    area = bytes([1, size]) + bytes(rng.randint(2, 255) for _ in range(size))
    if rest >= 2:
        area += bytes([1, rest - 2]) + bytes(rng.randint(2, 255)
                                             for _ in range(rest - 2))
    elif rest == 1:
        area += bytes(1)
    headers = [dst(rng, words, area=area)]
    if first_word == 8:
        headers.insert(0, hbh(rng, 3))
    return headers


def lane_count(window_bytes):
    """Parse lanes of the design, from the lane-reuse rule."""
    head_words = 5 + window_bytes // 8
    busy = head_words // 4 - -(-head_words // 8) + 5
    lanes = 1
    while 2 * (lanes - 1) < busy:
        lanes += 1
    return lanes


def window_chain(rng, window_words, padding=False):
    """Eight headers that end exactly at the end of the window."""
    sizes = [1] * 8
    for _ in range(window_words - 8):
        sizes[rng.randrange(7)] += 1
    kinds = [NH_DST, NH_HBH, NH_RT, NH_DST, NH_HBH, NH_RT, NH_DST]
    if padding:
        kinds = [NH_DST] * 7
    headers = []
    for kind, words in zip(kinds, sizes):
        if kind == NH_RT:
            headers.append(routing(rng, words))
        else:
            headers.append(options_header(rng, kind, words, padding))
    headers.append(fragment(rng, 0, 0))
    if padding:
        headers[-1] = dst(rng, 1, padding=True)
    return headers


# -----------------------------------------------------------------------------
# Case sets
# -----------------------------------------------------------------------------

def set_workload(window_bytes):
    rng = random.Random(1001)
    stream = Stream(rng)
    for _ in range(300):
        stream.packet(eight_header_packet(rng, window_bytes), gap=0)
    return stream, RESET_POLICY


RANDOM_SCENARIOS = (
    ("legal", 40), ("jumbo", 4), ("ah", 4), ("esp", 4), ("nonfirst", 4),
    ("too_many", 4), ("truncated_window", 4), ("truncated_packet", 3),
    ("truncated_plen", 3), ("not_ipv6", 4), ("frag_order", 4),
    ("in_order", 6),
)


def random_gap(rng):
    roll = rng.random()
    if roll < 0.45:
        return 0
    if roll < 0.65:
        return 1
    if roll < 0.92:
        return rng.randint(2, 8)
    return rng.randint(9, 60)


def set_random(window_bytes):
    rng = random.Random(2002)
    stream = Stream(rng)
    window_words = window_bytes // 8
    names = [name for name, _ in RANDOM_SCENARIOS]
    weights = [weight for _, weight in RANDOM_SCENARIOS]
    for _ in range(300):
        scenario = rng.choices(names, weights)[0]
        packet = random_packet(rng, scenario, window_words)
        beats = -(-len(packet) // 64)
        idles = [index for index in range(1, beats) if rng.random() < 0.15]
        stream.packet(packet, scenario, gap=stream.legal_gap(random_gap(rng)),
                      idles=idles)

    # Padding-only headers to the window end, then one-beat packets
    for _ in range(60):
        packet = deep_padding_packet(rng, window_words)
        beats = -(-len(packet) // 64)
        idles = [index for index in range(1, beats) if rng.random() < 0.15]
        stream.packet(packet, "deep padding",
                      gap=stream.legal_gap(random_gap(rng)), idles=idles)
    for _ in range(30):
        stream.packet(one_beat_packet(rng, window_words), "one beat",
                      gap=stream.legal_gap(random_gap(rng)))
    return stream, RESET_POLICY


def set_directed(window_bytes):
    rng = random.Random(3003)
    stream = Stream(rng)
    window_words = window_bytes // 8
    cases = []

    def add(name, packet, reason, modified, gap=3, idles=()):
        stream.packet(packet, name, gap=gap, idles=idles)
        cases.append((name, stream.starts[-1], reason, modified))

    # Fragments ahead of padding and routing
    add("first fragment, padding-only DST after it",
        ipv6_packet(rng, [fragment(rng, 0, 1), dst(rng, 1, True)], NH_TCP),
        REASON_NONE, 0)
    add("first fragment, RT after it",
        ipv6_packet(rng, [fragment(rng, 0, 1), routing(rng)]),
        REASON_FRAG_ORDER, 0)
    add("first fragment, HBH after it",
        ipv6_packet(rng, [dst(rng), fragment(rng, 0, 1), hbh(rng)]),
        REASON_FRAG_ORDER, 0)
    add("first fragment, prefix sorted and padding removed",
        ipv6_packet(rng, [routing(rng, 2), dst(rng, 2), hbh(rng),
                          hbh(rng, 1, True), fragment(rng, 0, 1),
                          dst(rng, 1, True), dst(rng)]),
        REASON_NONE, 1)
    add("atomic fragment normalized whole",
        ipv6_packet(rng, [dst(rng, 1, True), fragment(rng, 0, 0), hbh(rng),
                          routing(rng)]),
        REASON_NONE, 1)
    add("atomic fragment then first fragment",
        ipv6_packet(rng, [hbh(rng), dst(rng, 1, True), fragment(rng, 0, 0),
                          fragment(rng, 0, 1), dst(rng)]),
        REASON_NONE, 1)

    # Window bank copy: DST up to the last window word but one
    add("DST over the window, HBH in its last word",
        ipv6_packet(rng, [dst(rng, window_words - 1), hbh(rng)],
                    length=40 + window_bytes + 8 + 200),
        REASON_NONE, 1)
    add("HBH in the last window word, one-idle head",
        ipv6_packet(rng, [dst(rng, window_words - 1), hbh(rng)],
                    length=40 + window_bytes + 8 + 64),
        REASON_NONE, 1, idles=(1, 2, 3, 4, 5))

    # Scanner entry state after a word-end PadN type
    nine = bytes(5) + bytes([1, 6]) + rng.randbytes(6) + bytes(1)
    add("16-byte DST, PadN type in byte 7",
        ipv6_packet(rng, [dst(rng, 2, area=nine), hbh(rng)]),
        REASON_NONE, 1)
    overrun = bytes(5) + bytes([1, 8]) + rng.randbytes(6) + bytes(1)
    add("16-byte DST, PadN runs past the end",
        ipv6_packet(rng, [dst(rng, 2, area=overrun), hbh(rng)]),
        REASON_NONE, 1)
    add("PadN type in the last header byte",
        ipv6_packet(rng, [dst(rng, 1, area=bytes(5) + bytes([1]))]),
        REASON_NONE, 0)

    # Padding removed before slots
    alert = bytes([5, 2, 0, 0, 1, 0])
    add("padding-only HBH then HBH with router alert",
        ipv6_packet(rng, [hbh(rng, 1, True), hbh(rng, 1, area=alert)]),
        REASON_NONE, 1)
    add("HBH with router alert then padding-only HBH",
        ipv6_packet(rng, [hbh(rng, 1, area=alert), hbh(rng, 2, True)]),
        REASON_NONE, 1)

    # Payload length bound
    two_pads = ipv6_packet(rng, [dst(rng, 1, True), dst(rng, 1, True)],
                           NH_NONE, length=64, payload_length=8)
    add("64-byte packet, plen 8, two padding-only DST", two_pads,
        REASON_TRUNCATED, 0)

    # Chain already in order
    add("DST RT DST in order",
        ipv6_packet(rng, [dst(rng), routing(rng), dst(rng, 2)]),
        REASON_NONE, 0)
    add("HBH DST RT FRAG DST in order",
        ipv6_packet(rng, [hbh(rng), dst(rng), routing(rng),
                          fragment(rng, 0, 0), dst(rng)], NH_TCP),
        REASON_NONE, 0)
    add("no extension header", ipv6_packet(rng, [], NH_UDP),
        REASON_NONE, 0)
    add("only padding-only DST",
        ipv6_packet(rng, [dst(rng, 3, True)], NH_ICMP),
        REASON_NONE, 1)

    # Repeats and slots
    add("three final DST",
        ipv6_packet(rng, [dst(rng), dst(rng, 2), dst(rng)]),
        REASON_NONE, 1)
    add("two DST ahead of RT",
        ipv6_packet(rng, [dst(rng), dst(rng), routing(rng), dst(rng)]),
        REASON_NONE, 1)
    add("repeated RT and atomic FRAG",
        ipv6_packet(rng, [routing(rng), fragment(rng), routing(rng, 3),
                          fragment(rng), hbh(rng)]),
        REASON_NONE, 1)
    add("jumbogram with a padding-only DST passes whole",
        ipv6_packet(rng, [jumbo_hbh(rng), dst(rng, 2, True), routing(rng)],
                    length=300, payload_length=0),
        REASON_JUMBO, 0)
    add("trailing bytes past the payload length",
        ipv6_packet(rng, [dst(rng), hbh(rng)], NH_UDP, length=200,
                    payload_length=64),
        REASON_NONE, 1)
    add("65-byte packet leaves as one beat",
        ipv6_packet(rng, [dst(rng, 1, True)], NH_UDP, length=65),
        REASON_NONE, 1)

    # Pass reasons
    nine_headers = [dst(rng) for _ in range(8)] + [hbh(rng)]
    add("ninth header", ipv6_packet(rng, nine_headers), REASON_TOO_MANY, 0)
    add("ninth header is a fragment",
        ipv6_packet(rng, [hbh(rng)] + [routing(rng)] * 7
                    + [fragment(rng, 100, 0)]),
        REASON_TOO_MANY, 0)
    add("AH after HBH and DST",
        ipv6_packet(rng, [dst(rng), hbh(rng)], NH_AH), REASON_AH, 0)
    add("AH without extension headers",
        ipv6_packet(rng, [], NH_AH), REASON_AH, 0)
    add("ESP after padding-only DST",
        ipv6_packet(rng, [dst(rng, 1, True)], NH_ESP), REASON_ESP, 0)
    add("non-first fragment",
        ipv6_packet(rng, [hbh(rng), fragment(rng, 185, 1), dst(rng)]),
        REASON_FRAG_NONFIRST, 0)
    add("last fragment",
        ipv6_packet(rng, [dst(rng, 1, True), fragment(rng, 1, 0)]),
        REASON_FRAG_NONFIRST, 0)
    add("IPv4 version", ipv6_packet(rng, [dst(rng)], version=4),
        REASON_NOT_IPV6, 0)
    add("39-byte packet", ipv6_packet(rng, [], length=39),
        REASON_NOT_IPV6, 0)
    add("header crosses the window end",
        ipv6_packet(rng, [dst(rng, window_words - 1), hbh(rng, 2)],
                    length=40 + window_bytes + 100),
        REASON_TRUNCATED, 0)
    add("header starts at the window end",
        ipv6_packet(rng, [dst(rng, window_words), hbh(rng)],
                    length=40 + window_bytes + 100),
        REASON_TRUNCATED, 0)
    add("header crosses the packet end",
        ipv6_packet(rng, [hbh(rng), dst(rng, 4)], length=40 + 8 + 24,
                    payload_length=300),
        REASON_TRUNCATED, 0)
    add("header crosses 40 plus the payload length",
        ipv6_packet(rng, [routing(rng, 2), dst(rng, 2)], length=160,
                    payload_length=24),
        REASON_TRUNCATED, 0)
    add("fixed header only, chain begins past the packet end",
        ipv6_packet(rng, [dst(rng)], length=40, payload_length=8),
        REASON_TRUNCATED, 0)

    # Worst lane sequence: window-filling packets, then two-beat packets
    for idles in ((), (1, 2, 3, 4)):
        add("window-filling chain",
            ipv6_packet(rng, window_chain(rng, window_words),
                        length=40 + window_bytes + 20),
            REASON_NONE, 1, gap=4, idles=idles)
        for _ in range(12):
            add("two-beat packet at minimum spacing",
                eight_header_packet(rng, window_bytes), REASON_NONE, 1,
                gap=0)
    add("window-filling chain, truncated",
        ipv6_packet(rng, [dst(rng, window_words - 2), hbh(rng, 3)],
                    length=40 + window_bytes + 64),
        REASON_TRUNCATED, 0, gap=4)
    for _ in range(6):
        add("two-beat packet at minimum spacing",
            eight_header_packet(rng, window_bytes), REASON_NONE, 1, gap=0)

    # Idle cycles inside packets
    add("window of padding removed, idle before beat 4",
        ipv6_packet(rng, window_chain(rng, window_words, padding=True),
                    length=40 + window_bytes + 64 + 10),
        REASON_NONE, 1, idles=(4,))
    add("idle before every beat",
        ipv6_packet(rng, [dst(rng, 5), hbh(rng, 3), routing(rng, 4),
                          dst(rng, 6, True)], length=7 * 64 - 5),
        REASON_NONE, 1, idles=tuple(range(1, 7)))
    add("idle after the head window",
        ipv6_packet(rng, [dst(rng, 3), hbh(rng, 3), dst(rng, 4, True)],
                    length=10 * 64),
        REASON_NONE, 1, idles=(6, 8, 9))
    add("two-beat packet, idle before beat 1",
        ipv6_packet(rng, [dst(rng), hbh(rng)], length=100),
        REASON_NONE, 1, idles=(1,))
    for _ in range(6):
        add("one-beat packet every second cycle",
            ipv6_packet(rng, [dst(rng), hbh(rng, 1, True), hbh(rng)],
                        length=64),
            REASON_NONE, 1, gap=1)
    add("twelve-beat packet", ipv6_packet(rng, [hbh(rng), dst(rng, 1, True)],
                                          length=12 * 64),
        REASON_NONE, 1)

    # One-beat packets of 40 to 63 bytes. The 40-byte packet has payload
    # length 0, so it passes as a jumbogram.
    for length in range(40, 64):
        if length < 48:
            headers, modified = [], 0
        elif length < 56:
            headers, modified = [dst(rng, 1, True)], 1
        else:
            headers, modified = [dst(rng), hbh(rng)], 1
        reason = REASON_JUMBO if length == 40 else REASON_NONE
        add(f"{length}-byte packet",
            ipv6_packet(rng, headers, NH_NONE, length=length),
            reason, modified, gap=1)
    for length in (41, 47):
        add(f"{length}-byte packet, DST past the end",
            ipv6_packet(rng, [dst(rng)], NH_NONE, length=length),
            REASON_TRUNCATED, 0, gap=1)

    # Long removals, single idle cycles among the tail beats
    for _ in range(12):
        beats = rng.randint(5, 9)
        idles = tuple(index for index in range(1, beats)
                      if rng.random() < 0.5)
        chain = window_chain(rng, window_words - rng.randint(0, 7),
                             padding=True)
        add("padding removed from most of the window, idle tail",
            ipv6_packet(rng, chain, length=64 * beats - rng.randint(0, 63)),
            REASON_NONE, 1, gap=stream.legal_gap(rng.randint(0, 3)),
            idles=idles)

    # Kept words up to the window end from the bank at every rotation, each
    # with its data bits both set and clear
    for removed in range(1, 9):
        words = window_words - removed
        data = rng.randbytes(words * 8 - 4)
        for fill in (data, bytes(255 - value for value in data)):
            area = bytes([0x1E, len(fill)]) + fill
            add("HBH to the window end behind removed padding",
                ipv6_packet(rng, [dst(rng, removed, True),
                                  hbh(rng, words, area=area)],
                            length=40 + window_bytes + 8
                            + rng.randint(0, 60)),
                REASON_NONE, 1, idles=(rng.randint(1, 3),))

    # PadN length bytes at every position of a window-long header, with
    # every phase repeated on each of the five lanes
    for size in (21, 10):
        for phase in range(size + 2):
            for _ in range(5):
                kind = rng.choice((NH_HBH, NH_DST))
                area = padn_sweep_layout(rng, window_bytes - 2, size, phase)
                packet = ipv6_packet(rng, [options_header(rng, kind,
                                                          window_words,
                                                          area=area)],
                                     length=40 + window_bytes + 8
                                     + rng.randint(0, 40), payload=b"")
                idles = tuple(index for index in range(1, 4)
                              if rng.random() < 0.3)
                add("PadN length sweep", packet, REASON_NONE, 1,
                    gap=stream.legal_gap(rng.randint(0, 2)), idles=idles)

    # Payload length ending inside the chain of a packet whose end comes
    # first, as many in a row as there are lanes so that each lane takes one
    lanes = lane_count(window_bytes)
    for _ in range(lanes):
        add("one-beat packet, plen 8, two padding-only headers",
            ipv6_packet(rng, [dst(rng, 1, True), hbh(rng, 1, True)], NH_NONE,
                        length=rng.randint(56, 64), payload_length=8),
            REASON_TRUNCATED, 0, gap=1)
    for _ in range(lanes):
        add("two-beat packet, plen 24, HBH crosses it",
            ipv6_packet(rng, [dst(rng, 2), dst(rng), hbh(rng), dst(rng)],
                        length=rng.randint(96, 127), payload_length=24),
            REASON_TRUNCATED, 0, gap=stream.legal_gap(0))

    # A PadN from byte 2 of the first or second word of a chunk that jumps
    # two chunks and more past the next one, on every lane
    for first_word in (5, 8):
        for _ in range(lanes):
            add("long PadN jumps two chunks",
                ipv6_packet(rng, long_padn_chain(rng, first_word)),
                REASON_NONE, 1, gap=stream.legal_gap(rng.randint(0, 2)))

    # Jumbogram of 1,028 beats. Its padding-only DST must stay, because the
    # Jumbo Payload length of 65,704 counts it.
    jumbo_option = bytes([0xC2, 4]) + (65_704).to_bytes(4, "big")
    padn = bytes([1, 28]) + bytes(28)
    jumbogram = ipv6_packet(rng, [hbh(rng, 1, area=jumbo_option),
                                  dst(rng, 4, area=padn)],
                            NH_TCP, length=65_744, payload=b"",
                            payload_length=0)
    assert len(jumbogram) == 64 * 1027 + 16
    add("65,744-byte jumbogram, beats back to back", jumbogram,
        REASON_JUMBO, 0)
    add("65,744-byte jumbogram, one idle cycle between beats", jumbogram,
        REASON_JUMBO, 0, idles=range(1, 1028))

    return stream, RESET_POLICY, cases


def set_protocol(window_bytes):
    rng = random.Random(4004)
    stream = Stream(rng)
    events = []

    def good_packets(count=4):
        stream.packet(eight_header_packet(rng, window_bytes), "good",
                      gap=RECOVERY)
        for _ in range(count - 1):
            stream.packet(eight_header_packet(rng, window_bytes), "good",
                          gap=0)

    def long_packet(beats):
        return ipv6_packet(rng, [dst(rng, 2), hbh(rng), dst(rng, 1, True)],
                           length=beats * 64)

    good_packets()

    # Gap in the head window
    stream.packet(long_packet(6), "gap in head window", gap=RECOVERY,
                  idles={3: 2})
    events.append(("gap in head window", REASON_PROTOCOL))
    good_packets()
    stream.packet(long_packet(6), "gap after beat 0", gap=RECOVERY,
                  idles={1: 7})
    events.append(("gap after beat 0", REASON_PROTOCOL))
    good_packets()

    # Cut at the window boundary
    boundary = 40 + window_bytes
    for length in (boundary - 1, boundary):
        packet = long_packet(6)[:length]
        stream.packet(packet, f"cut at {length} bytes", gap=RECOVERY,
                      last=False)
        stream.packet(eight_header_packet(rng, window_bytes), "good",
                      gap=RECOVERY)
        reason = REASON_PROTOCOL if length < boundary else REASON_NONE
        events.append((f"cut at {length} bytes", reason))
        good_packets(3)

    # Gap after the head window
    beats = -(-boundary // 64) + 2
    stream.packet(long_packet(beats + 2), "gap after head window",
                  gap=RECOVERY, idles={beats: 2})
    events.append(("gap after head window", REASON_NONE))
    good_packets()

    # Early starts
    one_beat = ipv6_packet(rng, [dst(rng, 1, True), hbh(rng)], length=64)
    for _ in range(5):
        stream.packet(eight_header_packet(rng, window_bytes), "good", gap=0)
    stream.packet(one_beat, "one-beat packet", gap=0)
    stream.packet(long_packet(3), "early start", gap=0)
    events.append(("early start", REASON_PROTOCOL))
    good_packets()
    stream.packet(one_beat, "one-beat packet", gap=RECOVERY)
    stream.packet(one_beat, "early one-beat packet", gap=0)
    stream.packet(one_beat, "second early one-beat packet", gap=0)
    events.append(("early one-beat packet", REASON_PROTOCOL))
    events.append(("second early one-beat packet", REASON_PROTOCOL))
    good_packets()

    # Missing tlast
    stream.packet(long_packet(2), "missing tlast then gap", gap=RECOVERY,
                  last=False)
    events.append(("missing tlast then gap", REASON_PROTOCOL))
    good_packets()
    stream.packet(long_packet(7), "long packet, missing tlast then gap",
                  gap=RECOVERY, last=False)
    events.append(("long packet, missing tlast then gap", REASON_NONE))
    good_packets()
    stream.packet(long_packet(2), "missing tlast, next packet at once",
                  gap=RECOVERY, last=False)
    stream.packet(long_packet(2), "merged with the packet ahead", gap=0)
    good_packets()

    # One-beat packets of 40 to 63 bytes cut by a gap, one on each lane
    for index in range(5):
        length = rng.randint(40, 63)
        headers = [dst(rng, 1, True)] if length >= 48 else []
        label = f"cut {length}-byte packet {index}"
        stream.packet(ipv6_packet(rng, headers, length=length), label,
                      gap=RECOVERY, last=False)
        events.append((label, REASON_PROTOCOL))
    good_packets()

    # Over 256 early starts, in runs of one-beat packets on every cycle
    # short enough for the map queue to drain between them
    for run in range(EARLY_RUNS):
        stream.packet(one_beat, f"run {run} head", gap=RUN_SPACING)
        for index in range(EARLY_RUN_LENGTH - 1):
            label = f"run {run} early start {index}"
            packet = ipv6_packet(rng, [dst(rng, 1, True), hbh(rng)],
                                 length=rng.randint(56, 64))
            stream.packet(packet, label, gap=0)
            events.append((label, REASON_PROTOCOL))
    good_packets()

    return stream, RESET_POLICY, events


def set_burst(window_bytes):
    rng = random.Random(8008)
    stream = Stream(rng)
    events = []

    # One unbroken run of early starts, longer than the map queue
    stream.packet(eight_header_packet(rng, window_bytes), "good",
                  gap=RECOVERY)
    stream.packet(ipv6_packet(rng, [dst(rng, 1, True), hbh(rng)], length=64),
                  "burst head", gap=RECOVERY)
    for index in range(BURST_LENGTH - 1):
        label = f"burst early start {index}"
        packet = ipv6_packet(rng, [dst(rng, 1, True), hbh(rng)],
                             length=rng.randint(56, 64))
        stream.packet(packet, label, gap=0)
        events.append((label, REASON_PROTOCOL))
    stream.packet(eight_header_packet(rng, window_bytes), "good",
                  gap=RECOVERY)
    stream.packet(eight_header_packet(rng, window_bytes), "good", gap=0)

    return stream, RESET_POLICY, events


POLICY_SETS = {
    "policy":      ((7, 2, 0, 0), 5005),
    "policy_keep": ((0, 1, 2, 2), 6006),
    "policy_pass": ((3, 7, 6, 7), 7007),
}


def set_policy(window_bytes, name):
    policy, seed = POLICY_SETS[name]
    rng = random.Random(seed)
    stream = Stream(rng)
    window_words = window_bytes // 8
    alert = bytes([5, 2, 0, 0, 1, 0])

    # Packets for each bit
    shaped = [
        [hbh(rng), dst(rng)],
        [hbh(rng, 1, True), dst(rng, 2)],
        [dst(rng, 1, True)],
        [dst(rng, 1, True), dst(rng, 2)],
        [dst(rng, 2), dst(rng, 1, True), routing(rng)],
        [dst(rng), dst(rng)],
        [dst(rng), routing(rng), dst(rng), dst(rng)],
        [routing(rng), routing(rng, 2), dst(rng)],
        [fragment(rng), routing(rng), fragment(rng)],
        [fragment(rng, 0, 1), dst(rng, 1, True)],
        [hbh(rng, 1, True)],
        [hbh(rng, 1, True), hbh(rng, 1, area=alert)],
        [hbh(rng), hbh(rng, 2), dst(rng)],
        [routing(rng), dst(rng, 1, True), hbh(rng, 1, True)],
        [hbh(rng, 2)],
        [dst(rng, 2)],
        [routing(rng, 2)],
        [fragment(rng)],
        [fragment(rng, 0, 1)],
    ]
    for headers in shaped:
        stream.packet(ipv6_packet(rng, headers), "policy", gap=2)
    for _ in range(30):
        packet = random_packet(rng, "legal", window_words)
        gap = stream.legal_gap(rng.choice((0, 1, 3)))
        stream.packet(packet, "random legal", gap=gap)
    return stream, policy


# -----------------------------------------------------------------------------
# Checks of the generated sets
# -----------------------------------------------------------------------------

def packet_reasons(result):
    return [record.result.reason for record in result.packets]


def check_legal(name, result):
    if result.counters["protocol_errors"]:
        raise SystemExit(f"{name}: protocol error in legal traffic")


def check_reasons(name, result, wanted):
    found = set(packet_reasons(result))
    missing = set(wanted) - found
    if missing:
        names = ", ".join(REASON_NAMES[reason] for reason in sorted(missing))
        raise SystemExit(f"{name}: no packet with reason {names}")


def check_directed(result, cases):
    starts = {record.first: record.result for record in result.packets}
    for label, first, reason, modified in cases:
        record = starts[first]
        if record.reason != reason or record.modified != modified:
            raise SystemExit(
                f"directed: '{label}' gives {REASON_NAMES[record.reason]} "
                f"modified {record.modified}, built for "
                f"{REASON_NAMES[reason]} modified {modified}")


def check_protocol(name, stream, result, events):
    if result.counters["protocol_errors"] != len(events):
        raise SystemExit(f"{name}: error count differs from the events")
    for label, reason in events:
        record = stream.record(result, label)
        if record.result.reason != reason:
            raise SystemExit(
                f"{name}: '{label}' gives "
                f"{REASON_NAMES[record.result.reason]}")
        if not (record.cut or record.early):
            raise SystemExit(f"{name}: '{label}' has no protocol error")


def check_policy_bits(name, stream, policy, window_bytes):
    """Every bit that differs from reset changes at least one packet."""
    result = run_stream(stream.beats, policy, window_bytes)
    for kind_index, kind in enumerate(("HBH", "DST", "RT", "FRAG")):
        for bit in range(3):
            if kind_index >= 2 and bit == 0:
                continue
            mask = 1 << bit
            if (policy[kind_index] ^ RESET_POLICY[kind_index]) & mask == 0:
                continue
            other = list(policy)
            other[kind_index] ^= mask
            changed = run_stream(stream.beats, tuple(other), window_bytes)
            if changed.beats == result.beats:
                raise SystemExit(f"{name}: {kind} bit {bit} shows nowhere")


# -----------------------------------------------------------------------------
# Output files
# -----------------------------------------------------------------------------

def stim_line(beat):
    value = (beat.gap << 644 | beat.last << 640 | beat.keep << 576
             | beat.user << 512 | beat.data)
    return f"{value:0{STIM_DIGITS}x}"


def expect_line(beat):
    value = (beat.index << 644 | beat.last << 640 | beat.keep << 576
             | beat.user << 512 | beat.data)
    return f"{value:0{EXPECT_DIGITS}x}"


def write_set(directory, name, stream, policy, window_bytes):
    result = run_stream(stream.beats, policy, window_bytes)
    if len(stream.beats) >= 1 << 16:
        raise SystemExit(f"{name}: too many beats for a 16-bit index")
    banner = ("// generated by model/gen_vectors.py, "
              f"WINDOW_BYTES {window_bytes}")

    stim = [banner, f"{len(stream.beats):0{STIM_DIGITS}x}"]
    stim += [stim_line(beat) for beat in stream.beats]
    expect = [banner, f"{len(result.beats):0{EXPECT_DIGITS}x}"]
    expect += [expect_line(beat) for beat in result.beats]
    settings = [banner] + [f"{value:x}" for value in policy]

    (directory / f"{name}.stim.hex").write_text("\n".join(stim) + "\n")
    (directory / f"{name}.expect.hex").write_text("\n".join(expect) + "\n")
    (directory / f"{name}.policy.hex").write_text("\n".join(settings) + "\n")
    return result


def summary(name, stream, result):
    counts = {}
    for reason in packet_reasons(result):
        counts[REASON_NAMES[reason]] = counts.get(REASON_NAMES[reason], 0) + 1
    reasons = " ".join(f"{key}={value}" for key, value in counts.items())
    counters = result.counters
    print(f"{name:12s} packets {counters['packets']:4d} "
          f"in {len(stream.beats):5d} out {len(result.beats):5d} "
          f"modified {counters['modified']:4d} "
          f"removed {counters['headers_removed']:4d} "
          f"errors {counters['protocol_errors']:2d}  {reasons}")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

SET_NAMES = ("workload", "random", "directed", "protocol", "burst",
             "policy", "policy_keep", "policy_pass")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--window", type=int, default=192,
                        help="WINDOW_BYTES of the design (192 to 320)")
    parser.add_argument("--out", type=pathlib.Path,
                        default=pathlib.Path(__file__).resolve().parent.parent
                        / "tests" / "cases")
    parser.add_argument("--sets", default=",".join(SET_NAMES))
    arguments = parser.parse_args()

    window_bytes = arguments.window
    if window_bytes % 8 or not 192 <= window_bytes <= 320:
        parser.error("--window must be a multiple of 8 from 192 to 320")
    arguments.out.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()

    for name in arguments.sets.split(","):
        if name == "workload":
            stream, policy = set_workload(window_bytes)
        elif name == "random":
            stream, policy = set_random(window_bytes)
        elif name == "directed":
            stream, policy, cases = set_directed(window_bytes)
        elif name == "protocol":
            stream, policy, events = set_protocol(window_bytes)
        elif name == "burst":
            stream, policy, events = set_burst(window_bytes)
        elif name in POLICY_SETS:
            stream, policy = set_policy(window_bytes, name)
        else:
            parser.error(f"unknown set {name}")

        result = write_set(arguments.out, name, stream, policy, window_bytes)
        summary(name, stream, result)

        if name not in ("protocol", "burst"):
            check_legal(name, result)
        if name == "workload":
            if any(not record.result.modified for record in result.packets):
                raise SystemExit("workload: packet left unmodified")
        if name == "random":
            check_reasons(name, result, [*range(REASON_POLICY), REASON_JUMBO])
        if name == "directed":
            check_directed(result, cases)
            check_reasons(name, result, [*range(REASON_POLICY), REASON_JUMBO])
        if name in ("protocol", "burst"):
            check_protocol(name, stream, result, events)
        if name in POLICY_SETS:
            check_policy_bits(name, stream, policy, window_bytes)
            if policy[0] & 4 or policy[1] & 4:
                check_reasons(name, result, [REASON_POLICY])

    print(f"generated in {time.monotonic() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
