#!/usr/bin/env python3
"""Self-test of the reference model (make model-test)."""

import os
import random
import sys

if __package__ in (None, ""):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import aes, bpi, crc, des, frames, receiver, resequencer, top, transport

results = []


def check(name, test, good, bad):
    """Run test on the model, where it must pass, and on a broken copy, where it must fail."""
    try:
        passed = test(good)
    except Exception as error:
        passed = "raised %r" % error
    try:
        caught = test(bad)
    except Exception as error:
        caught = "raised %r" % error
    ok = passed is None and caught is not None
    results.append(ok)
    detail = "" if ok else (" (model: %s)" % passed if passed else " (bad input passed)")
    print("%s %s%s" % ("PASS" if ok else "FAIL", name, detail))


def expect(value, wanted, what):
    return None if value == wanted else "%s: %s, wanted %s" % (what, value, wanted)


# Known answers

AES_VECTORS = [
    # FIPS-197, Appendix C.1 and Appendix B
    ("000102030405060708090a0b0c0d0e0f", "00112233445566778899aabbccddeeff", "69c4e0d86a7b0430d8cdb78070b4c55a"),
    ("2b7e151628aed2a6abf7158809cf4f3c", "3243f6a8885a308d313198a2e0370734", "3925841d02dc09fbdc118597196a0b32"),
]

DES_VECTORS = [
    # FIPS 81, Appendix B, ECB example
    ("0123456789abcdef", "4e6f772069732074", "3fa40e8a984d4815"),
    ("0123456789abcdef", "68652074696d6520", "6a271787ab8883f9"),
    ("0123456789abcdef", "666f7220616c6c20", "893d51ec4b563b53"),
    # NBS SP 500-20, variable plaintext known answer test, first entry
    ("0101010101010101", "8000000000000000", "95f8a5e5dd31d900"),
]


def known_answers(cipher, vectors):
    def test(subject):
        for key, plain, coded in vectors:
            key, plain, coded = bytes.fromhex(key), bytes.fromhex(plain), bytes.fromhex(coded)
            if subject.encrypt_block(key, plain) != coded:
                return "encrypt %s" % plain.hex()
            if subject.decrypt_block(key, coded) != plain:
                return "decrypt %s" % coded.hex()
        return None
    return test


class Broken:
    """A cipher module with one output bit flipped for some inputs."""

    def __init__(self, module):
        self.module = module

    def encrypt_block(self, key, block):
        out = bytearray(self.module.encrypt_block(key, block))
        if block[0] & 1 == 0:
            out[-1] ^= 1
        return bytes(out)

    def decrypt_block(self, key, block):
        return self.module.decrypt_block(key, block)


def against_library(subject_aes, subject_des):
    """BPI+ encryption and decryption against the cryptography package, residual blocks included."""
    from cryptography.hazmat.primitives.ciphers import Cipher, algorithms, modes
    try:
        from cryptography.hazmat.decrepit.ciphers.algorithms import TripleDES
    except ImportError:
        TripleDES = algorithms.TripleDES
    rng = random.Random(7)
    for trial in range(60):
        mode = bpi.MODE_AES if trial % 2 else bpi.MODE_DES
        size = 16 if mode == bpi.MODE_AES else 8
        key = bytes(rng.randrange(256) for _ in range(16))
        iv = bytes(rng.randrange(256) for _ in range(16))
        data = bytes(rng.randrange(256) for _ in range(rng.randrange(1, 70)))
        if mode == bpi.MODE_AES:
            algorithm = algorithms.AES(key)
        else:
            algorithm = TripleDES(key[:8] * 3)
        full = len(data) // size * size
        coded = b""
        if full:
            encryptor = Cipher(algorithm, modes.CBC(iv[:size])).encryptor()
            coded = encryptor.update(data[:full]) + encryptor.finalize()
        if full < len(data):
            last = coded[-size:] if full else iv[:size]
            encryptor = Cipher(algorithm, modes.ECB()).encryptor()
            stream = encryptor.update(last) + encryptor.finalize()
            coded += bytes(a ^ b for a, b in zip(data[full:], stream))
        saved = bpi.aes, bpi.des
        bpi.aes, bpi.des = subject_aes, subject_des
        try:
            ours = bpi.encrypt(mode, key, iv, data)
            back = bpi.decrypt(mode, key, iv, coded)
        finally:
            bpi.aes, bpi.des = saved
        if ours != coded:
            return "encryption of %d bytes differs" % len(data)
        if back != data:
            return "decryption of %d bytes differs" % len(data)
    return None


# Check sequences

def crc_values(functions):
    hcs, fcs = functions
    return (expect(hcs(b"123456789"), 0x906E, "CRC-16 X.25 check value")
            or expect(fcs(b"123456789"), 0xCBF43926, "CRC-32 check value"))


def crc16_no_final(data):
    return crc.crc16_x25(data) ^ 0xFFFF


# Round trip

def round_trip_frames(rng, count=40):
    keys = {0: (bpi.MODE_AES, bytes(range(16)), bytes(range(16, 32))),
            1: (bpi.MODE_DES, bytes(range(40, 56)), bytes(range(60, 76)))}
    built = []
    for number in range(count):
        length = rng.choice([5, 13, 27, 28, 64, 65, 200, 1500, 2047])
        said = (0x100, 0x200, None)[number % 3]
        frame = frames.MacFrame(bytes(rng.randrange(256) for _ in range(length - 4)),
                                privacy=frames.Privacy(said, number % 2) if said else None,
                                service=frames.Service(number % 8, 0x1000 + number, number, number % 2))
        built.append(frame)
    return built, keys


def round_trip(corrupt):
    rng = random.Random(3)
    built, keys = round_trip_frames(rng)
    table = [0] * 16
    table[0] = (1 << 16) | (bpi.MODE_AES << 14) | 0x100
    table[1] = (1 << 16) | (bpi.MODE_DES << 14) | 0x200

    def lookup(said, sequence):
        return keys[0 if said == 0x100 else 1]

    def config(time):
        return table, lambda index, lsb: keys[index][1:]

    packer = transport.Packer()
    for frame in built:
        packer.add(frame.wire(lookup), frame, rng.choice([0, 0, 5]))
    timeline = transport.Timeline()
    timeline.send([transport.Packer().stuffing_packet() for _ in range(2)], 1)
    packets = packer.packets()
    if corrupt:
        packets[len(packets) // 2].data[100] ^= 0x10
    timeline.send(packets, 3)
    result = receiver.receive(0, 1, timeline.bytes_with_time(), config=config)
    if len(result.frames) != len(built):
        return "%d frames out of %d" % (len(result.frames), len(built))
    for sent, got in zip(built, result.frames):
        if got.status != receiver.GOOD:
            return "frame %s status %d (%s)" % (got.header.sequence, got.status, got.reason)
        if got.pdu != sent.plain_pdu():
            return "frame %s differs" % got.header.sequence
        beats = top.beats(got.descriptor, got.pdu)
        if len(beats) != 1 + (len(got.pdu) + 7) // 8 or beats[-1][2] != 1:
            return "beats of frame %s" % got.header.sequence
    return None


# Errors on the packet header

class HeaderErrorsIgnored(receiver.Ingest):
    """Drops the error flag on bytes 0 to 2 and on every byte while hunting."""

    def byte(self, time, value, sync, error):
        header = not self.locked or self.offset < 3
        super().byte(time, value, sync, error and not header)


def header_errors(ingest_class):
    ingest = ingest_class(receiver.default_variant())
    packer = transport.Packer()

    def feed(packet):
        for index in range(transport.PACKET):
            ingest.byte(0, packet.data[index], packet.sync[index], packet.error[index])

    for _ in range(3):
        feed(packer.stuffing_packet())
    if len(ingest.packets) != 2:
        return "%d packets kept after locking" % len(ingest.packets)

    # PID bytes, then starts of a wrong value
    for position in (1, 2, 0, 0, 0):
        packet = packer.stuffing_packet()
        packet.error[position] = True
        if position == 0:
            packet.data[0] = 0x00
            packet.sync[0] = False
        feed(packet)
    feed(packer.stuffing_packet())
    problem = (expect(ingest.locked, True, "locked")
               or expect(len(ingest.packets), 3, "packets kept")
               or expect(ingest.packets[-1].flags, 5 << 3, "flags"))
    if problem:
        return problem

    # Hunting: starts with an error neither begin nor complete a lock
    for _ in range(377):
        ingest.byte(0, 0x00, False, False)
    if ingest.locked:
        return "still locked after three missing starts"
    for number in range(5):
        packet = packer.stuffing_packet()
        packet.error[0] = number in (0, 2)
        feed(packet)
        if ingest.locked != (number == 4):
            return "locked is %s after start %d" % (ingest.locked, number)
    return None


# Error on the continuity counter

class CounterErrorChecked(receiver.Ingest):
    """Checks the counter byte that an error replaced, as if it had arrived clean."""

    def _flags(self, data, counter_error):
        return super()._flags(data, False)


def counter_error(ingest_class):
    ingest = ingest_class(receiver.default_variant())
    packer = transport.Packer()
    damaged = packer.stuffing_packet()
    damaged.data[3] ^= 0x05
    damaged.error[3] = True
    packets = [packer.stuffing_packet() for _ in range(3)] + [damaged] + [packer.stuffing_packet() for _ in range(2)]
    for packet in packets:
        for index in range(transport.PACKET):
            ingest.byte(0, packet.data[index], packet.sync[index], packet.error[index])

    # No loss on the damaged packet or the next, and the cut flag on the next
    return expect([packet.flags for packet in ingest.packets], [0, 0, 0, 1 << 6, 0], "flags")


# Resequencer rules

class Item:
    def __init__(self, dsid, sequence, change_count=0, good=True, name=""):
        self.dsid = dsid
        self.sequence = sequence
        self.change_count = change_count
        self.good = good
        self.key = name or (dsid, sequence, change_count)


def play(steps, engine_class=resequencer.Resequencer, contexts=4):
    """steps: ("arrive", time, dsid, sequence[, count]) , ("enable", time, index, dsid), ("disable", ...)."""
    engine = engine_class(contexts)
    engine.skew_wait = 10
    engine.tick_divider = 10
    for step in steps:
        kind, time = step[0], step[1]
        while engine.next_expiry() is not None and engine.next_expiry() * engine.tick_divider < time:
            engine.expire(engine.next_expiry() * engine.tick_divider)
        if kind == "arrive":
            engine.arrival(time, Item(*step[2:]))
        elif kind == "enable":
            engine.write_context(time, step[2], step[3], True)
        elif kind == "disable":
            engine.write_context(time, step[2], step[3], False)
    while engine.next_expiry() is not None:
        engine.expire(engine.next_expiry() * engine.tick_divider)
    released = [(item.dsid, item.sequence) for _, action, item, _ in engine.out if action == "release"]
    return released, engine.counters


RESEQUENCER_CASES = [
    ("in order, late and duplicate",
     [("enable", 0, 0, 7)] + [("arrive", 10 * n + 10, 7, s) for n, s in enumerate([10, 11, 12, 11, 14, 14, 13])],
     [(7, 10), (7, 11), (7, 12), (7, 13), (7, 14)], {1: 1, 2: 1}),
    ("loss of sequence",
     [("enable", 0, 0, 7), ("arrive", 10, 7, 100), ("arrive", 20, 7, 102), ("arrive", 30, 7, 600),
      ("arrive", 40, 7, 101)],
     [(7, 100), (7, 102), (7, 600)], {4: 1, 1: 1}),
    ("timer skips several missing numbers",
     [("enable", 0, 0, 7), ("arrive", 10, 7, 1000), ("arrive", 20, 7, 1003), ("arrive", 30, 7, 1005),
      ("arrive", 900, 7, 1001)],
     [(7, 1000), (7, 1003), (7, 1005)], {3: 2, 1: 1}),
    ("wrap",
     [("enable", 0, 0, 7), ("arrive", 10, 7, 65534), ("arrive", 20, 7, 0), ("arrive", 30, 7, 65535)],
     [(7, 65534), (7, 65535), (7, 0)], {}),
    ("enabled in mid-stream",
     [("arrive", 10, 7, 39999), ("enable", 20, 0, 7), ("arrive", 30, 7, 40000), ("arrive", 40, 7, 40001)],
     [(7, 40000), (7, 40001)], {6: 1}),
    ("two contexts in one window slot",
     [("enable", 0, 0, 7), ("enable", 0, 1, 8)]
     + [("arrive", 5 * n + 10, d, q) for n, (d, q) in enumerate([(7, 1030), (8, 480), (7, 1033), (8, 489), (7, 1031),
                                                               (7, 1032)] + [(8, q) for q in range(481, 489)])],
     [(7, 1030), (8, 480), (7, 1031), (7, 1032), (7, 1033)] + [(8, q) for q in range(481, 490)], {2: 0}),
    ("arrival in the cycle of the expiry",
     [("enable", 0, 0, 7), ("arrive", 10, 7, 10), ("arrive", 20, 7, 12), ("arrive", 120, 7, 11)],
     [(7, 10), (7, 11), (7, 12)], {3: 0, 1: 0}),
    ("count change with a slow old-count frame",
     [("enable", 0, 0, 7), ("arrive", 10, 7, 99), ("arrive", 20, 7, 100), ("arrive", 30, 7, 0, 1),
      ("arrive", 40, 7, 1, 1), ("arrive", 50, 7, 101), ("arrive", 60, 7, 2, 1), ("arrive", 150, 7, 102),
      ("arrive", 160, 7, 3, 1)],
     [(7, 99), (7, 100), (7, 101), (7, 0), (7, 1), (7, 2), (7, 3)], {5: 1, 7: 1}),
    ("disable releases held frames in order",
     [("enable", 0, 0, 7), ("arrive", 10, 7, 5), ("arrive", 20, 7, 8), ("arrive", 30, 7, 7),
      ("disable", 40, 0, 7)],
     [(7, 5), (7, 7), (7, 8)], {}),
]


def resequencer_rules(engine_class):
    for name, steps, wanted, counts in RESEQUENCER_CASES:
        released, counters = play(steps, engine_class)
        if released != wanted:
            return "%s: released %s" % (name, released)
        for index, value in counts.items():
            if counters[index] != value:
                return "%s: counter %d is %d" % (name, index, counters[index])
    return None


class HoldsLate(resequencer.Resequencer):
    """Takes a number behind the expected one as a hold, a classic slip."""

    def arrival(self, time, frame, source_failed=False):
        index = self._match(frame.dsid) if frame.dsid is not None else None
        if index is not None and self.contexts[index].in_sync and frame.sequence is not None:
            context = self.contexts[index]
            if resequencer.distance(frame.sequence, context.expected) >= resequencer.HALF:
                self._emit(time, frame, index)
                return
        super().arrival(time, frame, source_failed)


def main():
    check("AES-128 known answers", known_answers(aes, AES_VECTORS), aes, Broken(aes))
    check("DES known answers", known_answers(des, DES_VECTORS), des, Broken(des))
    check("BPI+ CBC and residual blocks against the cryptography package",
          lambda pair: against_library(*pair), (aes, des), (Broken(aes), des))
    check("CRC-16 and CRC-32 check values", crc_values, (crc.crc16_x25, crc.crc32), (crc16_no_final, crc.crc32))
    check("round trip through packets and the receiver", round_trip, False, True)
    check("errors on the packet header", header_errors, receiver.Ingest, HeaderErrorsIgnored)
    check("error on the continuity counter", counter_error, receiver.Ingest, CounterErrorChecked)
    check("resequencer rules", resequencer_rules, resequencer.Resequencer, HoldsLate)
    passed = sum(results)
    print("%d passed, %d failed" % (passed, len(results) - passed))
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
