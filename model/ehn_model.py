# -----------------------------------------------------------------------------
# ehn_model.py    Vireo-EHN packet and stream reference model
# -----------------------------------------------------------------------------

from typing import NamedTuple

# -----------------------------------------------------------------------------
# Codes and sizes
# -----------------------------------------------------------------------------

NH_HBH  = 0
NH_RT   = 43
NH_FRAG = 44
NH_ESP  = 50
NH_AH   = 51
NH_DST  = 60

EXTENSION_TYPES = (NH_HBH, NH_DST, NH_RT, NH_FRAG)

REASON_NONE          = 0
REASON_AH            = 1
REASON_ESP           = 2
REASON_FRAG_NONFIRST = 3
REASON_TOO_MANY      = 4
REASON_TRUNCATED     = 5
REASON_NOT_IPV6      = 6
REASON_FRAG_ORDER    = 7
REASON_POLICY        = 8
REASON_PROTOCOL      = 9
REASON_JUMBO         = 10

REASON_NAMES = (
    "NONE", "AH", "ESP", "FRAG_NONFIRST", "TOO_MANY",
    "TRUNCATED", "NOT_IPV6", "FRAG_ORDER", "POLICY", "PROTOCOL", "JUMBO",
)

REMOVE_PADDING = 1
REMOVE_REPEAT  = 2
PASS           = 4

# Policy order is HBH, DST, RT, FRAG.
RESET_POLICY = (3, 3, 2, 2)

BEAT_BYTES   = 64
FIXED_BYTES  = 40
MAX_HEADERS  = 8
LATENCY      = 32
METADATA_MASK = (1 << 56) - 1

SLOT_HBH       = 1
SLOT_DST_FIRST = 2
SLOT_RT        = 3
SLOT_FRAG      = 4
SLOT_DST_FINAL = 5


# -----------------------------------------------------------------------------
# Result records
# -----------------------------------------------------------------------------

class Header(NamedTuple):
    kind:  int
    start: int
    size:  int
    more:  int


class Result(NamedTuple):
    data:          bytes
    tusers:        list
    keeps:         list
    reason:        int
    modified:      int
    removed:       int
    removed_bytes: int


class Chain(NamedTuple):
    reason:   int
    headers:  list
    upper:    int
    end:      int
    kept:     list
    removed:  list
    tail:     list


class Beat(NamedTuple):
    gap:  int
    last: int
    keep: int
    user: int
    data: int


class OutputBeat(NamedTuple):
    index: int
    last:  int
    keep:  int
    user:  int
    data:  int


class PacketRecord(NamedTuple):
    first:     int
    indices:   list
    cut:       bool
    early:     bool
    result:    Result


class StreamResult(NamedTuple):
    beats:    list
    packets:  list
    counters: dict


# -----------------------------------------------------------------------------
# Policy access
# -----------------------------------------------------------------------------

def policy_bits(policy, kind):
    hbh, dst, rt, frag = (value & 7 for value in policy)
    table = {
        NH_HBH:  hbh,
        NH_DST:  dst,
        NH_RT:   rt & 6,
        NH_FRAG: frag & 6,
    }
    return table[kind]


# -----------------------------------------------------------------------------
# Option scan
# -----------------------------------------------------------------------------

def padding_only(data, start, size):
    position = start + 2
    end = start + size
    while position < end:
        option = data[position]
        if option == 0:
            position += 1
        elif option == 1:
            if position + 1 >= end:
                return False
            position += 2 + data[position + 1]
        else:
            return False
    return position == end


# -----------------------------------------------------------------------------
# Chain walk and ordering
# -----------------------------------------------------------------------------

def _slot(headers, index):
    kind = headers[index].kind
    if kind == NH_HBH:
        return SLOT_HBH
    if kind == NH_RT:
        return SLOT_RT
    if kind == NH_FRAG:
        return SLOT_FRAG
    routing_later = any(h.kind == NH_RT for h in headers[index + 1:])
    return SLOT_DST_FIRST if routing_later else SLOT_DST_FINAL


def analyze(packet_bytes, policy=RESET_POLICY, window_bytes=256):
    """Walk the chain and decide. Returns a Chain; kept holds (slot, header)
    in output order, removed holds the removed headers, tail the headers
    from the first Fragment header of a first fragment on."""
    data = bytes(packet_bytes)
    length = len(data)

    def passed(reason, headers=(), upper=-1, end=0):
        return Chain(reason, list(headers), upper, end, [], [], [])

    # Fixed header
    if length < FIXED_BYTES or data[0] >> 4 != 6:
        return passed(REASON_NOT_IPV6)
    payload_length = data[4] * 256 + data[5]
    limit = min(length, FIXED_BYTES + window_bytes)
    if payload_length != 0:
        limit = min(limit, FIXED_BYTES + payload_length)

    # Walk
    next_header = data[6]
    position = FIXED_BYTES
    headers = []
    while next_header in EXTENSION_TYPES:
        if len(headers) == MAX_HEADERS:
            return passed(REASON_TOO_MANY, headers)
        if position + 8 > limit:
            return passed(REASON_TRUNCATED, headers)
        if next_header == NH_FRAG:
            size = 8
        else:
            size = (data[position + 1] + 1) * 8
        if position + size > limit:
            return passed(REASON_TRUNCATED, headers)
        more = 0
        if next_header == NH_FRAG:
            offset = (data[position + 2] << 5) | (data[position + 3] >> 3)
            more = data[position + 3] & 1
            if offset != 0:
                return passed(REASON_FRAG_NONFIRST, headers)
        headers.append(Header(next_header, position, size, more))
        next_header = data[position]
        position += size
    upper = next_header
    end = position

    # Upper layer
    if upper == NH_AH:
        return passed(REASON_AH, headers, upper, end)
    if upper == NH_ESP:
        return passed(REASON_ESP, headers, upper, end)

    # Policy pass
    if any(policy_bits(policy, h.kind) & PASS for h in headers):
        return passed(REASON_POLICY, headers, upper, end)

    # First fragment split
    split = len(headers)
    if any(h.kind == NH_FRAG and h.more for h in headers):
        split = next(i for i, h in enumerate(headers) if h.kind == NH_FRAG)
        if any(h.kind in (NH_HBH, NH_RT) for h in headers[split + 1:]):
            return passed(REASON_FRAG_ORDER, headers, upper, end)

    # Jumbogram pass. Its Jumbo Payload option counts every extension
    # header, so removing one would leave that length wrong.
    if payload_length == 0:
        return passed(REASON_JUMBO, headers, upper, end)

    # Padding removal, then slots and repeats
    kept = []
    removed = []
    taken = set()
    for index in range(split):
        header = headers[index]
        bits = policy_bits(policy, header.kind)
        if (header.kind in (NH_HBH, NH_DST) and bits & REMOVE_PADDING
                and padding_only(data, header.start, header.size)):
            removed.append(header)
            continue
        slot = _slot(headers, index)
        if slot in taken and bits & REMOVE_REPEAT:
            removed.append(header)
            continue
        taken.add(slot)
        kept.append((slot, header))
    kept.sort(key=lambda entry: entry[0])

    return Chain(REASON_NONE, headers, upper, end, kept, removed,
                 headers[split:])


def _rebuild(data, chain):
    output = bytearray(data[:FIXED_BYTES])
    kept = [header for _, header in chain.kept]
    tail = chain.tail

    # Next-header links
    follow = NH_FRAG if tail else chain.upper
    kinds = [header.kind for header in kept] + [follow]
    output[6] = kinds[0]

    # Sorted headers
    for index, header in enumerate(kept):
        block = bytearray(data[header.start:header.start + header.size])
        block[0] = kinds[index + 1]
        output += block

    # Unchanged tail and payload
    if tail:
        output += data[tail[0].start:chain.end]
    output += data[chain.end:]

    # Payload length
    removed_bytes = sum(header.size for header in chain.removed)
    payload_length = data[4] * 256 + data[5] - removed_bytes
    output[4] = payload_length >> 8
    output[5] = payload_length & 0xFF
    return bytes(output), removed_bytes


# -----------------------------------------------------------------------------
# Packet level
# -----------------------------------------------------------------------------

def keep_mask(count):
    return (1 << count) - 1


def normalize(packet_bytes, beat_tusers, policy=RESET_POLICY,
              window_bytes=256, *, cut=False, early=False):
    """Normalize one packet. cut marks a packet ended by a gap, early one
    that started less than two cycles after the previous start."""
    data = bytes(packet_bytes)
    length = len(data)

    # Decision
    if early or (cut and length < FIXED_BYTES + window_bytes):
        reason = REASON_PROTOCOL
        chain = None
    else:
        chain = analyze(data, policy, window_bytes)
        reason = chain.reason

    # Output bytes
    if reason == REASON_NONE:
        output, removed_bytes = _rebuild(data, chain)
        removed = len(chain.removed)
    else:
        output, removed_bytes, removed = data, 0, 0
    modified = int(output != data)

    # Beats, tkeep and tuser
    count = -(-len(output) // BEAT_BYTES)
    keeps = [keep_mask(BEAT_BYTES)] * (count - 1)
    keeps.append(keep_mask(len(output) - BEAT_BYTES * (count - 1)))
    error = int(cut or early)
    tusers = []
    for index in range(count):
        status = reason << 56 | modified << 60
        if index == count - 1:
            status |= error << 61
        tusers.append((beat_tusers[index] & METADATA_MASK) | status)

    return Result(output, tusers, keeps, reason, modified, removed,
                  removed_bytes)


# -----------------------------------------------------------------------------
# Stream level
# -----------------------------------------------------------------------------

def _keep_bytes(keep):
    count = keep.bit_length()
    if count == 0 or keep != keep_mask(count):
        raise ValueError(f"tkeep {keep:016x} is not contiguous from bit 0")
    return count


def _beat_data(chunk):
    return int.from_bytes(chunk.ljust(BEAT_BYTES, b"\0"), "little")


def run_stream(beats, policy=RESET_POLICY, window_bytes=256):
    """Expected output of a timed input stream. Each Beat carries the idle
    cycles before it. Each OutputBeat carries the index of the input beat
    whose cycle plus LATENCY is its own cycle. The stream is taken to be
    followed by idle cycles, so a final beat without tlast is a gap cut."""

    # Framing
    packets = []
    current = None
    previous_start = None
    cycle = -1
    for index, beat in enumerate(beats):
        cycle += beat.gap + 1
        if current is not None and beat.gap >= 2:
            packets.append((current, True))
            current = None
        if current is None:
            early = previous_start is not None and cycle - previous_start < 2
            current = {"indices": [], "early": early}
            previous_start = cycle
        current["indices"].append(index)
        if beat.last:
            packets.append((current, False))
            current = None
    if current is not None:
        packets.append((current, True))

    # Packets
    output = []
    records = []
    counters = dict.fromkeys(
        ("packets", "modified", "passed", "headers_removed",
         "protocol_errors"), 0)
    for packet, cut in packets:
        indices = packet["indices"]
        early = packet["early"]
        data = bytearray()
        for position, index in enumerate(indices):
            beat = beats[index]
            raw = beat.data.to_bytes(BEAT_BYTES, "little")
            count = _keep_bytes(beat.keep)
            if position == len(indices) - 1:
                raw = raw[:count]
            elif count != BEAT_BYTES:
                raise ValueError(f"beat {index}: partial tkeep before tlast")
            data += raw
        tusers = [beats[index].user for index in indices]
        result = normalize(data, tusers, policy, window_bytes,
                           cut=cut, early=early)

        # Passed packets keep the input tkeep
        keeps = result.keeps
        if result.reason != REASON_NONE:
            keeps = [beats[index].keep for index in indices]

        for position, user in enumerate(result.tusers):
            start = position * BEAT_BYTES
            chunk = result.data[start:start + BEAT_BYTES]
            output.append(OutputBeat(
                index=indices[position],
                last=int(position == len(result.tusers) - 1),
                keep=keeps[position],
                user=user,
                data=_beat_data(chunk),
            ))

        counters["packets"] += 1
        counters["modified"] += result.modified
        counters["passed"] += int(result.reason != REASON_NONE)
        counters["headers_removed"] += result.removed
        counters["protocol_errors"] += int(cut) + int(early)
        records.append(PacketRecord(indices[0], indices, cut, early, result))

    return StreamResult(output, records, counters)
