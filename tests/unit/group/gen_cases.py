# Writes the dsmac_group unit bench cases: demodulator byte streams, configuration writes and the expected frm_ words
"""Case generator for the dsmac_group bench.

A case is a folder with:

  case.txt      one line: rate_percent ready_percent strict group_reset_ns core_reset_ns calm_ns
                (from calm_ns on, bytes come at 12 percent and frm_ready stays high)
  config.hex    configuration writes, {address[9:0], data[31:0]} in 11 hex digits
  channel_c.hex bytes of channel c, {error, sync, data[7:0]} in 3 hex digits
  expect_c.hex  expected frm_ words of channel c, 20 hex digits:
                [79] first, [78] last, [77:76] status, [75] data checked, [74:72] bytes, [63:0] data
  counters.hex  expected counters, 32 words of 16 bits, channel-major (strict cases only)

In a strict case every word and counter must match. In a loose case (resets, full buffers) a good frame must match the
next expected frames in order, skipping lost ones, failed or aborted frames are allowed, and the last frame of every
channel must arrive good, which shows that the channel recovered.
"""

import argparse
import os
import random

from cryptography.hazmat.primitives.ciphers import Cipher, algorithms, modes

try:
    from cryptography.hazmat.decrepit.ciphers.algorithms import TripleDES
except ImportError:
    TripleDES = algorithms.TripleDES

DOCSIS_PID = 0x1FFE
NULL_PID = 0x1FFF
MODE_DES = 1
MODE_AES = 2


def crc16_x25(data):
    crc = 0xFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ 0x8408 if crc & 1 else crc >> 1
    return crc ^ 0xFFFF


def crc32(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ 0xEDB88320 if crc & 1 else crc >> 1
    return crc ^ 0xFFFFFFFF


def xor(a, b):
    return bytes(x ^ y for x, y in zip(a, b))


def block_cipher(mode, key):
    if mode == MODE_AES:
        return Cipher(algorithms.AES(key), modes.ECB()), 16
    return Cipher(TripleDES(key[:8] * 3), modes.ECB()), 8


def encrypt_cbc(mode, key, iv, plain):
    """CBC with residual termination: a short final part is XORed with the cipher of the last ciphertext block."""
    cipher, size = block_cipher(mode, key)
    chain = iv[:size]
    out = b""
    for start in range(0, len(plain), size):
        part = plain[start:start + size]
        if len(part) == size:
            chain = cipher.encryptor().update(xor(part, chain))
            out += chain
        else:
            out += xor(part, cipher.encryptor().update(chain))
    return out


class Frame:
    """One MAC frame: wire bytes, the expected descriptor and the PDU as it leaves the partition."""

    def __init__(self, rng, length, channel, fc_type=0, dsid=None, sequence=None, change=0, priority=None,
                 said=None, key_sequence=0, keys=None, extra_elements=(), bad_hcs=False, overrun=False,
                 length_field=None):
        self.channel = channel
        # a PDU shorter than its CRC cannot pass the check
        self.crc_good = length >= 4
        if length >= 4:
            body = bytes(rng.getrandbits(8) for _ in range(length - 4))
            plain = body + crc32(body).to_bytes(4, "little")
        else:
            plain = bytes(rng.getrandbits(8) for _ in range(length))
        elements = b""
        for element in extra_elements:
            elements += element
        if said is not None:
            elements += bytes([0x44, (key_sequence << 4) | 1, 0x80 | (said >> 8), said & 0xFF, 0])
        if dsid is not None and sequence is not None:
            elements += bytes([0x85, ((priority or 0) << 5) | (change << 4) | (dsid >> 16), (dsid >> 8) & 0xFF,
                               dsid & 0xFF, sequence >> 8, sequence & 0xFF])
        elif dsid is not None:
            elements += bytes([0x83, ((priority or 0) << 5) | (dsid >> 16), (dsid >> 8) & 0xFF, dsid & 0xFF])
        elif priority is not None:
            elements += bytes([0x81, priority << 5])
        if overrun:
            elements += bytes([0x13, 0])
        fc = (fc_type << 6) | (1 if elements else 0)
        field = length + len(elements) if length_field is None else length_field
        header = bytes([fc, len(elements), field >> 8, field & 0xFF]) + elements
        hcs = crc16_x25(header) ^ (0x0101 if bad_hcs else 0)
        header += hcs.to_bytes(2, "little")

        self.encrypted = said is not None
        self.key_missing = False
        self.output = plain
        wire = plain
        if said is not None:
            entry = keys.lookup(said, key_sequence) if keys else None
            if entry is None:
                self.key_missing = True
                wire = plain
                self.output = plain
            else:
                mode, key, iv = entry
                wire = plain[:12] + encrypt_cbc(mode, key, iv, plain[12:])
                self.output = plain
        self.wire = header + wire
        self.length = length
        self.descriptor = (dsid or 0) | ((sequence or 0) << 20) | (change << 36) | ((dsid is not None) << 37)
        self.descriptor |= ((sequence is not None) << 38) | (self.encrypted << 39) | (length << 40)
        self.descriptor |= ((priority or 0) << 51) | (fc_type << 54) | (channel << 56)


class KeyTable:
    """SAID table and key store contents as written through cfg_."""

    def __init__(self):
        self.entries = {}
        self.writes = []

    def add(self, rng, index, said, mode):
        self.entries[index] = (said, mode, [None, None])
        self.writes.append((0x100 + index, said | (mode << 14) | (1 << 16)))
        for sequence in range(2):
            key = bytes(rng.getrandbits(8) for _ in range(16))
            iv = bytes(rng.getrandbits(8) for _ in range(16))
            self.entries[index][2][sequence] = (key, iv)
            material = key + iv
            for word in range(8):
                address = (index << 4) | (sequence << 3) | word
                self.writes.append((address, int.from_bytes(material[4 * word:4 * word + 4], "little")))

    def lookup(self, said, key_sequence):
        for index in sorted(self.entries):
            entry_said, mode, material = self.entries[index]
            if entry_said == said:
                if mode not in (MODE_DES, MODE_AES):
                    return None
                key, iv = material[key_sequence & 1]
                return mode, key, iv
        return None


def packetize(items, rng, stuffing_percent=0):
    """Cuts a list of frames into 184-byte payloads with pointer fields; returns (pusi, payload, starts)."""
    stream = []
    starts = set()
    for frame in items:
        if stuffing_percent and rng.randrange(100) < stuffing_percent:
            stream += [0xFF] * rng.randrange(1, 40)
        starts.add(len(stream))
        stream += list(frame.wire)
    payloads = []
    position = 0
    while position < len(stream):
        first = [s for s in range(position, position + 183) if s in starts]
        if first:
            payload = [first[0] - position] + stream[position:position + 183]
            position += 183
            payload += [0xFF] * (184 - len(payload))
            payloads.append((1, payload))
        else:
            if position + 183 in starts:
                # a start on the last byte of a packet without a pointer field cannot be found, so stuff one byte
                stream.insert(position + 183, 0xFF)
                starts = set(s + 1 if s >= position + 183 else s for s in starts)
            payload = stream[position:position + 184]
            position += 184
            payload += [0xFF] * (184 - len(payload))
            payloads.append((0, payload))
    return payloads


def ts_packet(pid, pusi, counter, payload):
    return [0x47, (pusi << 6) | (pid >> 8), pid & 0xFF, 0x10 | (counter & 0xF)] + list(payload)


class ChannelStream:
    """Byte stream of one channel with the packets that the partition is expected to keep."""

    def __init__(self):
        self.bytes = []
        self.packets = []
        self.counter = 0

    def add(self, pid, pusi, payload, error_at=None, bad_sync=False, counter=None):
        number = self.counter if counter is None else counter
        packet = ts_packet(pid, pusi, number, payload)
        if bad_sync:
            packet[0] = 0x46
        for index, value in enumerate(packet):
            error = error_at is not None and index >= error_at
            self.bytes.append((error << 9) | ((index == 0 and not bad_sync) << 8) | value)
        self.packets.append((pid, packet, error_at, bad_sync))
        if pid == DOCSIS_PID and counter is None:
            self.counter += 1


def receive(stream):
    """Ingest model: kept packets as (flags, pusi, payload) for a stream that starts with two lock packets."""
    kept = []
    unc = full = 0
    cut = loss = False
    cc_known = False
    last_cc = 0
    missing = 0
    relock = False
    locked_after = 2
    counts = {"unc": 0, "loss": 0}
    for number, (pid, packet, error_at, bad_sync) in enumerate(stream.packets):
        if number < locked_after:
            continue
        if relock:
            # the first start after losing lock only starts the hunt, and its packet is discarded
            relock = False
            continue
        if bad_sync:
            missing += 1
            loss = True
            cc_known = False
            if missing == 3:
                missing = 0
                relock = True
            continue
        missing = 0
        if error_at is not None and error_at <= 2:
            unc = min(unc + 1, 7)
            cc_known = False
            continue
        if pid != DOCSIS_PID:
            continue
        cc = packet[3] & 0xF
        cc_break = cc_known and (error_at is None or error_at > 3) and cc != (last_cc + 1) & 0xF
        flags = ((loss or cc_break) << 7) | (cut << 6) | (unc << 3) | full
        payload = list(packet[4:])
        if error_at is not None:
            for index in range(max(error_at, 4), 188):
                payload[index - 4] = 0xFF
        last_cc = cc
        cc_known = error_at is None or error_at > 3
        kept.append((flags, (packet[1] >> 6) & 1, payload))
        counts["unc"] += unc
        counts["loss"] += bool(flags & 0x80)
        unc = full = 0
        loss = False
        cut = error_at is not None
    return kept, counts


def deframe(kept, frames_by_wire_start=None):
    """Deframer model over kept packets; returns (frames out as (descriptor, data, status, check), header errors)."""
    out = []
    header_errors = 0
    state = "hunt"
    header = []
    current = None
    collected = []
    for flags, pusi, payload in kept:
        if flags & ~0x40:
            if state == "pdu":
                out.append((current, collected, 1, False))
            state = "hunt"
        start = 0
        if pusi:
            pointer = payload[0]
            start = 1
            if state == "hunt":
                if pointer <= 182:
                    state = "skip"
                    skip = pointer
                    if skip == 0:
                        state = "idle"
        for value in payload[start:]:
            if state == "hunt":
                continue
            if state == "skip":
                skip -= 1
                if skip == 0:
                    state = "idle"
                continue
            if state == "idle":
                if value == 0xFF:
                    continue
                state = "header"
                header = []
            if state == "header":
                header.append(value)
                if len(header) >= 4:
                    ehdr = header[1] if header[0] & 1 else 0
                    if len(header) == 6 + ehdr:
                        current = parse_header(header)
                        if current is None:
                            header_errors += 1
                            state = "hunt"
                        else:
                            state = "pdu"
                            collected = []
                continue
            if state == "pdu":
                collected.append(value)
                if len(collected) == current["length"]:
                    out.append((current, collected, None, True))
                    state = "idle"
    return out, header_errors


def parse_header(header):
    ehdr = header[1] if header[0] & 1 else 0
    if crc16_x25(header[:4 + ehdr]) != header[4 + ehdr] | (header[5 + ehdr] << 8):
        return None
    position = 4
    while position < 4 + ehdr:
        element_length = header[position] & 0xF
        if position + 1 + element_length > 4 + ehdr:
            return None
        position += 1 + element_length
    length = ((header[2] << 8) | header[3]) - ehdr
    if length <= 0 or length > 2047:
        return None
    return {"length": length, "wire": bytes(header)}


def words_of(frame, data, status, check):
    words = [(1, 0, 0, 1, 7, frame.descriptor)]
    padded = list(data) + [0] * (frame.length - len(data))
    count = (frame.length + 7) // 8
    for number in range(count):
        chunk = padded[8 * number:8 * number + 8]
        value = int.from_bytes(bytes(chunk).ljust(8, b"\0"), "little")
        last = number == count - 1
        words.append((0, int(last), status if last else 0, int(check), len(chunk) - 1 if last else 7, value))
    return words


def write_case(folder, rate, ready, strict, group_reset, core_reset, calm, config, streams, expected, counters):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "case.txt"), "w") as handle:
        handle.write("%d %d %d %d %d %d\n" % (rate, ready, strict, group_reset, core_reset, calm))
    with open(os.path.join(folder, "config.hex"), "w") as handle:
        for address, data in config:
            handle.write("%03x%08x\n" % (address, data))
    for channel in range(4):
        with open(os.path.join(folder, "channel_%d.hex" % channel), "w") as handle:
            for value in streams[channel].bytes:
                handle.write("%03x\n" % value)
        with open(os.path.join(folder, "expect_%d.hex" % channel), "w") as handle:
            for first, last, status, check, size, data in expected[channel]:
                control = (first << 7) | (last << 6) | (status << 4) | (check << 3) | size
                handle.write("%02x00%016x\n" % (control, data))
    with open(os.path.join(folder, "counters.hex"), "w") as handle:
        for value in counters:
            handle.write("%04x\n" % (value & 0xFFFF))


def lock_packets(stream, rng):
    for _ in range(2):
        stream.add(NULL_PID, 0, [rng.getrandbits(8) for _ in range(184)])


def build(rng, channel_frames, stuffing=0, nulls=0, errors=None, tail_packets=2):
    """Streams, expected words and counters for frames per channel; errors maps (channel, packet) to a fault."""
    streams = []
    expected = []
    counters = []
    errors = errors or {}
    for channel in range(4):
        stream = ChannelStream()
        frames = channel_frames[channel]
        if frames is None:
            streams.append(stream)
            expected.append([])
            counters += [0] * 8
            continue
        lock_packets(stream, rng)
        payloads = packetize(frames, rng, stuffing)
        unlock_left = 0
        for number, (pusi, payload) in enumerate(payloads):
            if nulls and rng.randrange(100) < nulls:
                stream.add(NULL_PID, 0, [rng.getrandbits(8) for _ in range(184)])
            fault = errors.get((channel, number))
            if fault == "unlock":
                unlock_left = 3
            if unlock_left:
                unlock_left -= 1
                stream.add(DOCSIS_PID, pusi, payload, bad_sync=True)
            elif fault == "drop":
                stream.add(DOCSIS_PID, pusi, payload, error_at=0)
            elif fault == "early":
                stream.add(DOCSIS_PID, pusi, payload, error_at=2)
            elif fault == "cut":
                stream.add(DOCSIS_PID, pusi, payload, error_at=100)
            elif fault == "sync":
                stream.add(DOCSIS_PID, pusi, payload, bad_sync=True)
            elif fault == "skip":
                stream.counter += 1
                stream.add(DOCSIS_PID, pusi, payload)
            else:
                stream.add(DOCSIS_PID, pusi, payload)
        for _ in range(tail_packets):
            stream.add(DOCSIS_PID, 0, [0xFF] * 184)
        kept, counts = receive(stream)
        out, header_errors = deframe(kept)
        by_header = {}
        for frame in frames:
            by_header.setdefault(frame.wire[:6 + (frame.wire[1] if frame.wire[0] & 1 else 0)], []).append(frame)
        words = []
        good = crc_errors = failed = 0
        for header_info, data, status, complete in out:
            frame = by_header[header_info["wire"]].pop(0)
            if not complete:
                words += words_of(frame, data, 1, False)
                failed += 1
                continue
            if frame.key_missing:
                words += words_of(frame, data, 1, False)
                failed += 1
                continue
            intact = bytes(data) == frame.wire[len(frame.wire) - frame.length:]
            if intact and frame.crc_good:
                words += words_of(frame, frame.output, 0, True)
                good += 1
            else:
                words += words_of(frame, data, 1, False)
                crc_errors += 1
        expected.append(words)
        streams.append(stream)
        kept_count = len(kept)
        counters += [kept_count, counts["unc"], 0, counts["loss"], header_errors, crc_errors, good, failed]
    return streams, expected, counters


def random_frames(rng, channel, count, keys=None, saids=(), lengths=(1, 400), extended=True):
    frames = []
    for _ in range(count):
        length = rng.randint(*lengths)
        options = {}
        if extended and rng.random() < 0.5:
            options["dsid"] = rng.getrandbits(20)
            if rng.random() < 0.5:
                options["sequence"] = rng.getrandbits(16)
                options["change"] = rng.getrandbits(1)
            options["priority"] = rng.getrandbits(3)
        elif extended and rng.random() < 0.3:
            options["priority"] = rng.getrandbits(3)
        if saids and rng.random() < 0.7:
            options["said"] = rng.choice(saids)
            options["key_sequence"] = rng.getrandbits(4)
        if extended and rng.random() < 0.2:
            options["extra_elements"] = [bytes([0x22, rng.getrandbits(8), rng.getrandbits(8)])]
        frames.append(Frame(rng, length, channel, fc_type=rng.getrandbits(2), keys=keys, **options))
    return frames


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    def case(name, rate, ready, strict, frames, config=(), group_reset=0, core_reset=0, calm=0, **build_options):
        streams, expected, counters = build(rng, frames, **build_options)
        write_case(os.path.join(args.folder, name), rate, ready, strict, group_reset, core_reset, calm, list(config),
                   streams, expected, counters)

    # Clear frames at line rate, stuffing, other PIDs, extended headers, frames across packets
    case("clear", 12, 100, 1, [random_frames(rng, c, 12) for c in range(4)], stuffing=30, nulls=20)

    # Short and long frames at full byte rate with frm_ready toggling
    case("lengths", 30, 60, 1,
         [random_frames(rng, c, 6, lengths=(1, 40)) + random_frames(rng, c, 3, lengths=(1500, 2047))
          for c in range(4)])

    # Encrypted frames: AES and DES, a SAID that is not in the table and one whose entry is off
    keys = KeyTable()
    keys.add(rng, 0, 0x1234, MODE_AES)
    keys.add(rng, 3, 0x0042, MODE_DES)
    keys.add(rng, 7, 0x3FFF, MODE_AES)
    keys.add(rng, 9, 0x0777, 0)
    saids = (0x1234, 0x0042, 0x3FFF, 0x0777, 0x0999)
    case("encrypted", 50, 100, 1,
         [random_frames(rng, c, 10, keys=keys, saids=saids, lengths=(1, 300)) for c in range(4)],
         config=keys.writes)

    # Header errors (HCS, overrun elements, PDU lengths 0 and 2048), uncorrectable and cut packets, a missing start, a
    # continuity break, and three missing starts in a row, after which the channel locks again
    frames = []
    for channel in range(4):
        channel_list = random_frames(rng, channel, 14, lengths=(20, 200))
        channel_list[3] = Frame(rng, 60, channel, bad_hcs=True)
        channel_list[7] = Frame(rng, 90, channel, dsid=5, overrun=True)
        if channel == 0:
            channel_list[10] = Frame(rng, 30, channel, length_field=0)
        if channel == 1:
            channel_list[10] = Frame(rng, 30, channel, length_field=2048)
        frames.append(channel_list)
    faults = {(0, 3): "drop", (1, 4): "cut", (2, 5): "sync", (3, 6): "skip", (0, 8): "early", (1, 9): "drop",
              (2, 10): "unlock", (3, 2): "unlock"}
    case("errors", 25, 100, 1, frames, errors=faults)

    # Full channel buffers: bytes at full rate with frm_ready mostly low, then from 400 us line rate without stalls
    case("full", 100, 3, 0, [random_frames(rng, c, 60, lengths=(100, 1000)) for c in range(4)], calm=400000)

    # One channel alone at line rate, for the word latency
    case("latency", 12, 100, 1, [random_frames(rng, 0, 10, lengths=(40, 300)), None, None, None])

    # Each reset alone in mid-traffic
    case("group_reset", 25, 100, 0, [random_frames(rng, c, 40, lengths=(50, 600)) for c in range(4)],
         group_reset=100000)
    case("core_reset", 25, 100, 0, [random_frames(rng, c, 40, lengths=(50, 600)) for c in range(4)],
         core_reset=100000)


if __name__ == "__main__":
    main()
