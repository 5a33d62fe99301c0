"""BPI+ CBC with residual block termination over the encrypted part of a PDU."""

from . import aes, des

OFFSET = 12
MODE_OFF = 0
MODE_DES = 1
MODE_AES = 2


def _cipher(mode):
    if mode == MODE_AES:
        return 16, aes.encrypt_block, aes.decrypt_block
    if mode == MODE_DES:
        return 8, des.encrypt_block, des.decrypt_block
    raise ValueError("mode %d has no cipher" % mode)


def _key(mode, key):
    return key[:8] if mode == MODE_DES else key[:16]


def _xor(a, b):
    return bytes(x ^ y for x, y in zip(a, b))


def encrypt(mode, key, iv, data):
    size, forward, _ = _cipher(mode)
    key = _key(mode, key)
    chain = iv[:size]
    full = len(data) // size * size
    out = bytearray()
    for start in range(0, full, size):
        chain = forward(key, _xor(data[start:start + size], chain))
        out += chain
    if full < len(data):
        out += _xor(data[full:], forward(key, chain))
    return bytes(out)


def decrypt(mode, key, iv, data):
    size, forward, inverse = _cipher(mode)
    key = _key(mode, key)
    chain = iv[:size]
    full = len(data) // size * size
    out = bytearray()
    for start in range(0, full, size):
        block = data[start:start + size]
        out += _xor(inverse(key, block), chain)
        chain = block
    if full < len(data):
        out += _xor(data[full:], forward(key, chain))
    return bytes(out)


def encrypt_pdu(mode, key, iv, pdu):
    return pdu[:OFFSET] + encrypt(mode, key, iv, pdu[OFFSET:])


def decrypt_pdu(mode, key, iv, pdu):
    return pdu[:OFFSET] + decrypt(mode, key, iv, pdu[OFFSET:])
