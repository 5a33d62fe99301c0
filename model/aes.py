"""AES-128 block cipher, written out for the model."""


def _multiply(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a = ((a << 1) ^ 0x11B) if a & 0x80 else a << 1
        b >>= 1
    return product


def _make_sbox():
    inverse = [0] * 256
    for a in range(1, 256):
        for b in range(1, 256):
            if _multiply(a, b) == 1:
                inverse[a] = b
                break
    sbox = []
    for a in range(256):
        x = inverse[a]
        y = x
        for _ in range(4):
            x = ((x << 1) | (x >> 7)) & 0xFF
            y ^= x
        sbox.append(y ^ 0x63)
    return sbox


SBOX = _make_sbox()
INVERSE_SBOX = [0] * 256
for _index, _value in enumerate(SBOX):
    INVERSE_SBOX[_value] = _index


def expand_key(key):
    assert len(key) == 16
    words = [list(key[4 * i:4 * i + 4]) for i in range(4)]
    rcon = 1
    for i in range(4, 44):
        temp = list(words[i - 1])
        if i % 4 == 0:
            temp = temp[1:] + temp[:1]
            temp = [SBOX[b] for b in temp]
            temp[0] ^= rcon
            rcon = _multiply(rcon, 2)
        words.append([words[i - 4][j] ^ temp[j] for j in range(4)])
    return [sum(words[4 * r:4 * r + 4], []) for r in range(11)]


def _add(state, round_key):
    return [s ^ k for s, k in zip(state, round_key)]


def _shift_rows(state, direction):
    result = [0] * 16
    for column in range(4):
        for row in range(4):
            source = (column + direction * row) % 4
            result[4 * column + row] = state[4 * source + row]
    return result


def _mix_columns(state, matrix):
    result = []
    for column in range(4):
        cells = state[4 * column:4 * column + 4]
        for row in range(4):
            value = 0
            for k in range(4):
                value ^= _multiply(matrix[(k - row) % 4], cells[k])
            result.append(value)
    return result


def encrypt_block(key, block):
    keys = expand_key(key)
    state = _add(list(block), keys[0])
    for round_index in range(1, 11):
        state = [SBOX[b] for b in state]
        state = _shift_rows(state, 1)
        if round_index < 10:
            state = _mix_columns(state, (2, 3, 1, 1))
        state = _add(state, keys[round_index])
    return bytes(state)


def decrypt_block(key, block):
    keys = expand_key(key)
    state = _add(list(block), keys[10])
    for round_index in range(9, -1, -1):
        state = _shift_rows(state, -1)
        state = [INVERSE_SBOX[b] for b in state]
        state = _add(state, keys[round_index])
        if round_index > 0:
            state = _mix_columns(state, (14, 11, 13, 9))
    return bytes(state)
