# Writes the bpi_decrypt unit bench vectors (tests/cases/bpi_decrypt/*.vec) from the cryptography package.
"""Vector generator for the BPI+ decryption engine bench.

Each case file holds lines that the bench reads in order:

  C ready_percent gap_percent seed
  W kind channel count delay address data
                                         key store write; kind i (at once), r (after count results of the
                                         channel in this phase) or a (after count accepted blocks), then
                                         delay more cycles
  B channel mode bytes first last key gate data
  E channel mode bytes last data         expected result, in order for its channel
  R kind channel count                   reset when triggered, ending the phase; later results are not checked
  V event                                the case fails unless the engine shows this event (restart, abort,
                                         hold) at least once
  K reads                                the case fails if the engine reads key words (0 to 3 of an entry)
                                         from the key store more often
  T cycles                               the case fails if its AES results come slower, in cycles a block

A block waits until the first `gate` writes of its phase are done. Data are 128-bit hex with byte 0 in the low bits.
"""

import argparse
import os
import random
import sys

from cryptography.hazmat.primitives.ciphers import Cipher, algorithms, modes

try:
    from cryptography.hazmat.decrepit.ciphers.algorithms import TripleDES
except ImportError:
    TripleDES = algorithms.TripleDES

MODE_CLEAR = 0
MODE_DES = 1
MODE_AES = 2


def aes_encrypt(key, block):
    return Cipher(algorithms.AES(key), modes.ECB()).encryptor().update(block)


def aes_decrypt(key, block):
    return Cipher(algorithms.AES(key), modes.ECB()).decryptor().update(block)


def des_encrypt(key, block):
    return Cipher(TripleDES(key * 3), modes.ECB()).encryptor().update(block)


def des_decrypt(key, block):
    return Cipher(TripleDES(key * 3), modes.ECB()).decryptor().update(block)


def xor(a, b):
    return bytes(x ^ y for x, y in zip(a, b))


def to_hex(data):
    return "%032x" % int.from_bytes(data.ljust(16, b"\0"), "little")


class KeyStore:
    """Key store contents as the engine sees them: entry {SAID index, key sequence LSB}, words 0-3 key, 4-7 IV."""

    def __init__(self):
        self.words = [0] * 256

    def write(self, address, data):
        self.words[address] = data

    def entry_bytes(self, index, first_word):
        words = self.words[8 * index + first_word:8 * index + first_word + 4]
        return b"".join(w.to_bytes(4, "little") for w in words)

    def key(self, index):
        return self.entry_bytes(index, 0)

    def iv(self, index):
        return self.entry_bytes(index, 4)


def decrypt_frame(mode, key, iv, ciphertext):
    """Plaintext of each 16-byte engine block, per DOCSIS BPI+ CBC with residual-block termination."""
    plain = []
    if mode == MODE_AES:
        chain = iv
        for start in range(0, len(ciphertext), 16):
            block = ciphertext[start:start + 16]
            if len(block) == 16:
                plain.append(xor(aes_decrypt(key, block), chain))
                chain = block
            else:
                plain.append(xor(block, aes_encrypt(key, chain)))
    else:
        des_key = key[:8]
        chain = iv[:8]
        for start in range(0, len(ciphertext), 16):
            engine_block = ciphertext[start:start + 16]
            out = b""
            for sub in range(0, len(engine_block), 8):
                block = engine_block[sub:sub + 8]
                if len(block) == 8:
                    out += xor(des_decrypt(des_key, block), chain)
                    chain = block
                else:
                    out += xor(block, des_encrypt(des_key, chain))
            plain.append(out)
    return plain


class Case:
    def __init__(self, name, ready_percent, gap_percent, seed):
        self.name = name
        self.lines = ["C %d %d %d" % (ready_percent, gap_percent, seed)]
        self.store = KeyStore()
        self.writes_in_phase = 0
        self.immediate_writes = 0

    def write(self, address, data, kind="i", channel=0, count=0, delay=0):
        self.store.write(address, data)
        self.lines.append("W %s %d %d %d %02x %08x" % (kind, channel, count, delay, address, data))
        self.writes_in_phase += 1
        if kind == "i":
            self.immediate_writes = self.writes_in_phase
        return self.writes_in_phase

    def write_entry(self, index, key, iv, kind="i", channel=0, count=0):
        for word in range(4):
            self.write(8 * index + word, int.from_bytes(key[4 * word:4 * word + 4], "little"), kind, channel, count)
        for word in range(4):
            self.write(8 * index + 4 + word, int.from_bytes(iv[4 * word:4 * word + 4], "little"), kind, channel, count)
        return self.writes_in_phase

    def block(self, channel, mode, data, bytes_, first, last, key_index=0, gate=0):
        # every block waits for the writes made at once before it in its phase
        gate = max(gate, self.immediate_writes)
        self.lines.append("B %d %d %d %d %d %02x %d %s" % (channel, mode, bytes_, first, last, key_index, gate,
                                                           to_hex(data)))

    def expect(self, channel, mode, data, bytes_, last):
        self.lines.append("E %d %d %d %d %s" % (channel, mode, bytes_, last, to_hex(data)))

    def require(self, event):
        self.lines.append("V %s" % event)

    def limit_key_reads(self, reads):
        self.lines.append("K %d" % reads)

    def limit_cycles_per_block(self, cycles):
        self.lines.append("T %d" % cycles)

    def reset(self, kind, channel, count):
        self.lines.append("R %s %d %d" % (kind, channel, count))
        self.writes_in_phase = 0
        self.immediate_writes = 0

    def frame(self, rng, channel, mode, key_index, length, header=0, gate=0, key=None, iv=None):
        """Offer one frame: an optional clear header block, then `length` encrypted (or clear) bytes."""
        if header:
            data = bytes(rng.getrandbits(8) for _ in range(16))
            self.block(channel, MODE_CLEAR, data, header, 0, 0, key_index, gate)
            self.expect(channel, MODE_CLEAR, data, header, 0)
        payload = bytes(rng.getrandbits(8) for _ in range(length))
        blocks = [payload[i:i + 16] for i in range(0, length, 16)]
        if mode == MODE_CLEAR:
            for number, block in enumerate(blocks):
                padded = block + bytes(rng.getrandbits(8) for _ in range(16 - len(block)))
                last = int(number == len(blocks) - 1)
                self.block(channel, MODE_CLEAR, padded, len(block), 0, last, key_index, gate)
                self.expect(channel, MODE_CLEAR, padded, len(block), last)
            return
        key = self.store.key(key_index) if key is None else key
        iv = self.store.iv(key_index) if iv is None else iv
        plain = decrypt_frame(mode, key, iv, payload)
        for number, (block, out) in enumerate(zip(blocks, plain)):
            # bytes past the block length are garbage on the way in and must come out as zeros
            padded = block + bytes(rng.getrandbits(8) for _ in range(16 - len(block)))
            first = int(number == 0)
            last = int(number == len(blocks) - 1)
            self.block(channel, mode, padded, len(block), first, last, key_index, gate)
            self.expect(channel, mode, out, len(block), last)

    def save(self, folder):
        path = os.path.join(folder, self.name + ".vec")
        with open(path, "w") as handle:
            handle.write("\n".join(self.lines) + "\n")
        return path


def fill_store(case, rng):
    for address in range(256):
        case.write(address, rng.getrandbits(32))


def known_answer_case():
    """FIPS-197 Appendices B and C.1 for AES-128, and the DES CBC example of FIPS 81."""
    case = Case("known_answer", 100, 0, 1)
    aes_b_key = bytes.fromhex("2b7e151628aed2a6abf7158809cf4f3c")
    aes_b_plain = bytes.fromhex("3243f6a8885a308d313198a2e0370734")
    aes_b_cipher = bytes.fromhex("3925841d02dc09fbdc118597196a0b32")
    aes_c_key = bytes.fromhex("000102030405060708090a0b0c0d0e0f")
    aes_c_plain = bytes.fromhex("00112233445566778899aabbccddeeff")
    aes_c_cipher = bytes.fromhex("69c4e0d86a7b0430d8cdb78070b4c55a")
    des_key = bytes.fromhex("0123456789abcdef")
    des_iv = bytes.fromhex("1234567890abcdef")
    des_plain = b"Now is the time for all "
    des_cipher = bytes.fromhex("e5c7cdde872bf27c43e934008c389c0f683788499a7c05f6")

    # the typed-in figures must agree with the library before they are used
    assert aes_encrypt(aes_b_key, aes_b_plain) == aes_b_cipher
    assert aes_encrypt(aes_c_key, aes_c_plain) == aes_c_cipher
    assert Cipher(TripleDES(des_key * 3), modes.CBC(des_iv)).encryptor().update(des_plain) == des_cipher

    zero = bytes(16)
    case.write_entry(2, aes_b_key, zero)
    case.write_entry(3, aes_c_key, zero)
    case.write_entry(4, aes_b_key, aes_b_plain)
    case.write_entry(5, aes_c_key, aes_c_plain)
    case.write_entry(6, des_key + bytes(8), des_iv + bytes(8))

    # decryption: one full block with a zero IV gives the FIPS-197 plaintext
    case.block(0, MODE_AES, aes_b_cipher, 16, 1, 1, 2)
    case.expect(0, MODE_AES, aes_b_plain, 16, 1)
    case.block(1, MODE_AES, aes_c_cipher, 16, 1, 1, 3)
    case.expect(1, MODE_AES, aes_c_plain, 16, 1)

    # encryption: a runt frame of zero bytes with the FIPS-197 plaintext as IV gives the ciphertext
    case.block(2, MODE_AES, zero, 15, 1, 1, 4)
    case.expect(2, MODE_AES, aes_b_cipher[:15], 15, 1)
    case.block(3, MODE_AES, zero, 15, 1, 1, 5)
    case.expect(3, MODE_AES, aes_c_cipher[:15], 15, 1)

    # DES CBC over three blocks in two engine blocks
    case.block(0, MODE_DES, des_cipher[:16], 16, 1, 0, 6)
    case.expect(0, MODE_DES, des_plain[:16], 16, 0)
    case.block(0, MODE_DES, des_cipher[16:], 8, 0, 1, 6)
    case.expect(0, MODE_DES, des_plain[16:], 8, 1)
    return case


def residual_case(rng):
    """Every residual length on every channel: AES 1 to 15 bytes after up to two full blocks, and DES engine blocks
    of 1 to 16 bytes, which end in 1 to 7 residual bytes after none or one full DES block."""
    case = Case("residual", 70, 30, 2)
    fill_store(case, rng)
    for length in range(1, 16):
        for channel in range(4):
            case.frame(rng, channel, MODE_AES, rng.randrange(32), 16 * rng.randrange(0, 3) + length)
    for length in range(1, 17):
        for channel in range(4):
            case.frame(rng, channel, MODE_DES, rng.randrange(32), 16 * rng.randrange(0, 2) + length)
    return case


def mixed_case(rng, name, ready_percent, gap_percent, seed, frames):
    """Four channels interleaved: AES, DES and clear frames, headers, runts, key changes and shared keys."""
    case = Case(name, ready_percent, gap_percent, seed)
    fill_store(case, rng)
    if ready_percent < 10:
        case.require("hold")
    for channel in range(4):
        own_keys = [rng.randrange(32) for _ in range(2)]
        for _ in range(frames):
            mode = rng.choice([MODE_AES, MODE_AES, MODE_DES, MODE_CLEAR])
            key_index = rng.choice(own_keys + [rng.randrange(32)])
            length = rng.choice([rng.randrange(1, 17), rng.randrange(17, 64), rng.randrange(64, 400)])
            header = rng.choice([0, rng.randrange(1, 17)])
            case.frame(rng, channel, mode, key_index, length, header)
    return case


def rewrite_case(rng):
    """Key rewrites while frames run: old key to the end of a started frame, new key for the next one."""
    case = Case("rewrite", 60, 20, 3)
    fill_store(case, rng)
    old_key = case.store.key(5)
    old_iv = case.store.iv(5)

    # channel 2 loads entry 5 first and channel 0 starts a long frame with it
    case.frame(rng, 2, MODE_AES, 5, 48, header=8)
    case.frame(rng, 0, MODE_AES, 5, 200, header=12)
    case.frame(rng, 1, MODE_AES, 6, 64, header=4)
    case.frame(rng, 3, MODE_DES, 7, 40, header=4)

    # once both frames on entry 5 have a decrypted block out, rewrite entry 5 in mid-frame
    case.write(0xf8, 0, "r", 2, 2)
    new_key = bytes(rng.getrandbits(8) for _ in range(16))
    new_iv = bytes(rng.getrandbits(8) for _ in range(16))
    gate = case.write_entry(5, new_key, new_iv, "r", 0, 2)
    assert case.store.key(5) == new_key and old_key != new_key and old_iv != new_iv

    # both channels had entry 5 cached; their next frames must load the new words
    case.frame(rng, 0, MODE_AES, 5, 37, header=6, gate=gate)
    case.frame(rng, 2, MODE_AES, 5, 7, header=3, gate=gate)

    # channel 1 rewrites entry 6 in the cycle after it hands over a frame's first block, so the load restarts
    case.frame(rng, 1, MODE_AES, 6, 33, header=0)
    accepted_so_far = 1 + 4 + 3
    after = rng.getrandbits(128).to_bytes(16, "little")
    entry_5_gate = gate
    gate = case.write_entry(6, after, after[::-1], "a", 1, accepted_so_far + 1)
    case.frame(rng, 1, MODE_AES, 6, 50, header=0, gate=entry_5_gate, key=after, iv=after[::-1])
    case.frame(rng, 1, MODE_AES, 6, 20, header=5, gate=gate)

    # DES entry rewritten between frames of channel 3
    gate = case.write_entry(7, bytes(rng.getrandbits(8) for _ in range(16)),
                            bytes(rng.getrandbits(8) for _ in range(16)), "r", 3, 4)
    case.frame(rng, 3, MODE_DES, 7, 29, header=4, gate=gate)
    case.require("restart")
    return case


def expand_restart_case(rng):
    """A key word rewritten while the engine expands that key: the expansion is dropped and the load starts again."""
    case = Case("expand_restart", 100, 0, 9)
    fill_store(case, rng)
    # Only channel 1 runs, so its key and IV reads end about 12 cycles after its first block is taken and the
    # expansion takes the 20 cycles after that. The frame sees the new key word.
    gate = case.write(8 * 12, rng.getrandbits(32), "a", 1, 1, 18)
    case.frame(rng, 1, MODE_AES, 12, 56)
    case.frame(rng, 1, MODE_AES, 12, 21, header=3, gate=gate)
    case.require("restart")
    case.require("abort")
    return case


def reset_case(rng):
    """A reset in mid-traffic, then frames offered from the first cycle after it, with a key write in that cycle."""
    case = Case("reset", 80, 0, 4)
    fill_store(case, rng)
    for channel in range(4):
        for _ in range(3):
            case.frame(rng, channel, rng.choice([MODE_AES, MODE_DES]), rng.randrange(32), rng.randrange(20, 120), 6)
    case.reset("r", 1, 6)
    new_key = bytes(rng.getrandbits(8) for _ in range(16))
    new_iv = bytes(rng.getrandbits(8) for _ in range(16))
    gate = case.write_entry(9, new_key, new_iv)
    for channel in range(4):
        key_index = 9 if channel == 0 else rng.randrange(32)
        case.frame(rng, channel, MODE_AES, key_index, rng.randrange(20, 120), 6, gate if channel == 0 else 0)
        case.frame(rng, channel, MODE_DES, rng.randrange(32), rng.randrange(20, 120), 6)
    return case


def throughput_case(rng):
    """Four channels saturated with long AES frames, one key a channel, results always taken."""
    case = Case("throughput", 100, 0, 5)
    fill_store(case, rng)
    for _ in range(3):
        for channel in range(4):
            case.frame(rng, channel, MODE_AES, 2 * channel + 1, 16 * 64, header=14)
    # one key load a channel, later frames read only their IV, and the block budget of the engine
    case.limit_key_reads(16)
    case.limit_cycles_per_block(44)
    return case


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    here = os.path.dirname(os.path.abspath(__file__))
    parser.add_argument("--output", default=os.path.normpath(os.path.join(here, "..", "..", "cases", "bpi_decrypt")))
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one bit of the first expected block of known_answer, to see the bench fail")
    args = parser.parse_args()

    rng = random.Random(1)
    cases = [
        known_answer_case(),
        residual_case(rng),
        mixed_case(rng, "mixed", 100, 0, 6, 12),
        mixed_case(rng, "mixed_backpressure", 35, 40, 7, 12),
        mixed_case(rng, "stall", 2, 0, 8, 5),
        rewrite_case(rng),
        expand_restart_case(rng),
        reset_case(rng),
        throughput_case(rng),
    ]
    if args.corrupt:
        lines = cases[0].lines
        index = next(i for i, line in enumerate(lines) if line.startswith("E "))
        head, data = lines[index].rsplit(" ", 1)
        lines[index] = "%s %032x" % (head, int(data, 16) ^ 1)
    os.makedirs(args.output, exist_ok=True)
    for case in cases:
        print(case.save(args.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
