"""Header and frame check sequences."""


def _reflected_table(polynomial):
    table = []
    for index in range(256):
        value = index
        for _ in range(8):
            value = (value >> 1) ^ polynomial if value & 1 else value >> 1
        table.append(value)
    return table


_CRC16_TABLE = _reflected_table(0x8408)
_CRC32_TABLE = _reflected_table(0xEDB88320)


def crc16_x25(data):
    value = 0xFFFF
    for byte in data:
        value = (value >> 8) ^ _CRC16_TABLE[(value ^ byte) & 0xFF]
    return value ^ 0xFFFF


def crc32(data):
    value = 0xFFFFFFFF
    for byte in data:
        value = (value >> 8) ^ _CRC32_TABLE[(value ^ byte) & 0xFF]
    return value ^ 0xFFFFFFFF


def hcs_bytes(header):
    return crc16_x25(header).to_bytes(2, "little")


def fcs_bytes(data):
    return crc32(data).to_bytes(4, "little")


def fcs_ok(pdu):
    return len(pdu) >= 4 and fcs_bytes(pdu[:-4]) == bytes(pdu[-4:])
