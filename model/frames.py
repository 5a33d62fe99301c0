"""DOCSIS MAC frames: building, header parsing and the frame descriptor."""

from dataclasses import dataclass, field

from . import bpi, crc

MAX_PDU = 2047


@dataclass
class Privacy:
    said: int
    key_sequence: int = 0
    enable: int = 1
    toggle: int = 0
    version: int = 0

    def element(self):
        word = (self.enable << 15) | (self.toggle << 14) | (self.said & 0x3FFF)
        return bytes([0x44, (self.key_sequence << 4) | self.version, word >> 8, word & 0xFF, 0])


@dataclass
class Service:
    priority: int = 0
    dsid: int | None = None
    sequence: int | None = None
    change_count: int = 0

    def element(self):
        if self.dsid is None:
            return bytes([0x81, self.priority << 5])
        if self.sequence is None:
            value = (self.priority << 21) | self.dsid
            return bytes([0x83]) + value.to_bytes(3, "big")
        value = (self.priority << 37) | (self.change_count << 36) | (self.dsid << 16) | self.sequence
        return bytes([0x85]) + value.to_bytes(5, "big")


@dataclass
class MacFrame:
    payload: bytes
    fc_type: int = 0
    fc_parm: int = 0
    privacy: Privacy | None = None
    service: Service | None = None
    extra_elements: bytes = b""
    bad_hcs: bool = False
    bad_crc: bool = False
    length_override: int | None = None
    mac_parm_override: int | None = None
    label: str = ""
    tags: dict = field(default_factory=dict)

    def extended_header(self):
        ehdr = b""
        if self.privacy is not None:
            ehdr += self.privacy.element()
        if self.service is not None:
            ehdr += self.service.element()
        return ehdr + self.extra_elements

    def plain_pdu(self):
        fcs = bytearray(crc.fcs_bytes(self.payload))
        if self.bad_crc:
            fcs[0] ^= 0x5A
        return self.payload + bytes(fcs)

    def wire(self, keys=None):
        """Frame bytes as sent; keys(said, key_sequence) gives (mode, key, iv) for encryption."""
        ehdr = self.extended_header()
        pdu = self.plain_pdu()
        if self.privacy is not None and self.privacy.enable:
            mode, key, iv = keys(self.privacy.said, self.privacy.key_sequence)
            pdu = bpi.encrypt_pdu(mode, key, iv, pdu)
        mac_parm = len(ehdr) if self.mac_parm_override is None else self.mac_parm_override
        length = len(ehdr) + len(pdu) if self.length_override is None else self.length_override
        header = bytes([(self.fc_type << 6) | (self.fc_parm << 1) | (1 if ehdr else 0), mac_parm,
                        length >> 8, length & 0xFF]) + ehdr
        hcs = bytearray(crc.hcs_bytes(header))
        if self.bad_hcs:
            hcs[1] ^= 0x81
        return header + bytes(hcs) + pdu


@dataclass
class Header:
    fc_type: int
    ehdr_on: int
    mac_parm: int
    length: int
    pdu_length: int
    header_length: int
    dsid: int | None = None
    sequence: int | None = None
    change_count: int = 0
    priority: int = 0
    privacy_enable: int = 0
    said: int = 0
    key_sequence: int = 0


def header_length(prefix):
    """Total header bytes once FC and MAC_PARM are known."""
    ehdr_on = prefix[0] & 1
    return 6 + (prefix[1] if ehdr_on else 0)


def parse_header(data):
    """Parse a complete header; returns (Header, None) or (None, reason)."""
    fc = data[0]
    ehdr_on = fc & 1
    mac_parm = data[1]
    ehdr_length = mac_parm if ehdr_on else 0
    length = (data[2] << 8) | data[3]
    total = 6 + ehdr_length
    if crc.hcs_bytes(data[:4 + ehdr_length]) != bytes(data[4 + ehdr_length:total]):
        return None, "hcs"
    header = Header(fc_type=fc >> 6, ehdr_on=ehdr_on, mac_parm=mac_parm, length=length,
                    pdu_length=length - ehdr_length, header_length=total)
    if header.pdu_length <= 0 or header.pdu_length > MAX_PDU:
        return None, "length"
    position = 4
    end = 4 + ehdr_length
    while position < end:
        kind = data[position] >> 4
        size = data[position] & 0xF
        body = data[position + 1:position + 1 + size]
        if position + 1 + size > end:
            return None, "overrun"
        if kind == 4 and size == 4:
            header.key_sequence = body[0] >> 4
            header.privacy_enable = body[1] >> 7
            header.said = ((body[1] << 8) | body[2]) & 0x3FFF
        elif kind == 8 and size in (1, 3, 5):
            value = int.from_bytes(body, "big")
            if size == 1:
                header.priority = value >> 5
            elif size == 3:
                header.priority = value >> 21
                header.dsid = value & 0xFFFFF
            else:
                header.priority = value >> 37
                header.change_count = (value >> 36) & 1
                header.dsid = (value >> 16) & 0xFFFFF
                header.sequence = value & 0xFFFF
        position += 1 + size
    return header, None


def descriptor(header, channel, group, encrypted):
    value = header.dsid or 0
    value |= (header.sequence or 0) << 20
    value |= header.change_count << 36
    value |= (header.dsid is not None) << 37
    value |= (header.sequence is not None) << 38
    value |= encrypted << 39
    value |= header.pdu_length << 40
    value |= header.priority << 51
    value |= header.fc_type << 54
    value |= channel << 56
    value |= group << 58
    return value
