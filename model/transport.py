"""MPEG-2 transport packets carrying DOCSIS MAC frames, and their byte timing on a channel."""

from dataclasses import dataclass, field

DOCSIS_PID = 0x1FFE
NULL_PID = 0x1FFF
PACKET = 188
PAYLOAD = 184


@dataclass
class Packet:
    data: bytearray
    sync: list = None
    error: list = None
    starts: list = field(default_factory=list)

    def __post_init__(self):
        if self.sync is None:
            self.sync = [True] + [False] * (PACKET - 1)
        if self.error is None:
            self.error = [False] * PACKET

    @property
    def pid(self):
        return ((self.data[1] & 0x1F) << 8) | self.data[2]


def header(pid, start_indicator, continuity):
    return bytes([0x47, (start_indicator << 6) | (pid >> 8), pid & 0xFF, 0x10 | (continuity & 0xF)])


def other_packet(pid, continuity=0, fill=None):
    body = bytes((17 * i + pid) & 0xFF for i in range(PAYLOAD)) if fill is None else bytes([fill]) * PAYLOAD
    return Packet(bytearray(header(pid, 0, continuity) + body))


class Packer:
    """Packs MAC frames of one channel into DOCSIS packets, keeping the continuity counter."""

    def __init__(self):
        self.continuity = 0
        self.pending = bytearray()
        self.marks = []

    def add(self, frame_bytes, frame=None, stuffing=0):
        self.pending += b"\xff" * stuffing
        self.marks.append((len(self.pending), len(frame_bytes), frame))
        self.pending += frame_bytes

    def _take(self, packets, flush):
        while self.pending:
            starts = [m for m in self.marks if 0 <= m[0] < PAYLOAD - 1]
            if not starts and any(m[0] == PAYLOAD - 1 for m in self.marks):
                # A frame may not begin in the last byte of a packet without a pointer field, so we
                # push it into the next packet with one stuffing byte.
                self.pending[PAYLOAD - 1:PAYLOAD - 1] = b"\xff"
                self.marks = [(m[0] + (m[0] >= PAYLOAD - 1), m[1], m[2]) for m in self.marks]
                continue
            capacity = PAYLOAD - 1 if starts else PAYLOAD
            if len(self.pending) < capacity and not flush:
                return
            chunk = bytes(self.pending[:capacity]).ljust(capacity, b"\xff")
            offset = 1 if starts else 0
            payload = (bytes([starts[0][0]]) if starts else b"") + chunk
            packet = Packet(bytearray(header(DOCSIS_PID, offset, self.continuity) + payload))
            self.continuity = (self.continuity + 1) & 0xF
            for position, size, frame in self.marks:
                if frame is None:
                    continue
                if 0 <= position < capacity:
                    packet.starts.append((4 + offset + position, frame))
                for which, index in (("first", position), ("last", position + size - 1)):
                    if 0 <= index < capacity:
                        frame.tags[which] = (packet, 4 + offset + index)
            packets.append(packet)
            del self.pending[:capacity]
            self.marks = [(m[0] - capacity, m[1], m[2]) for m in self.marks if m[0] + m[1] > capacity]

    def packets(self, flush=True):
        """Packets that are complete so far; flush pads the last one with stuffing."""
        packets = []
        self._take(packets, flush)
        return packets

    def stuffing_packet(self):
        packet = Packet(bytearray(header(DOCSIS_PID, 0, self.continuity) + b"\xff" * PAYLOAD))
        self.continuity = (self.continuity + 1) & 0xF
        return packet

    def skip_continuity(self, steps=1):
        self.continuity = (self.continuity + steps) & 0xF


# Byte entries on a channel: (idle cycles before, error, sync, kind, data), kind 0 a byte, 3 idle only.

BYTE = 0
GAP = 3


class Timeline:
    """The entries of one channel and the pin time of each byte, in grp cycles."""

    def __init__(self):
        self.entries = []
        self.time = 0
        self.counter = 0
        self.sent = 0

    def idle(self, cycles):
        while cycles > 0:
            step = min(cycles, 255)
            self.entries.append((step, 0, 0, GAP, 0))
            self.time += step
            cycles -= step

    def until(self, time):
        assert time >= self.time, "timeline moves backwards (%d < %d)" % (time, self.time)
        self.idle(time - self.time)

    def byte(self, value, idle=0, sync=False, error=False):
        while idle > 255:
            self.idle(255)
            idle -= 255
        self.entries.append((idle, int(error), int(sync), BYTE, value))
        self.sent += 1
        self.time += idle
        when = self.time
        self.time += 1
        return when

    def send(self, packets, interval=8, pattern=None):
        """Send packets, one byte every interval grp cycles or as pattern (a list of idle counts) repeats."""
        for packet in packets:
            packet.times = []
            packet.first_index = self.sent
            for index in range(PACKET):
                if pattern is not None:
                    idle = pattern[self.counter % len(pattern)]
                    self.counter += 1
                else:
                    idle = interval - 1
                packet.times.append(self.byte(packet.data[index], idle, packet.sync[index], packet.error[index]))
        return packets

    def send_raw(self, values, interval=8):
        return [self.byte(value, interval - 1) for value in values]

    def bytes_with_time(self):
        time = 0
        for idle, error, sync, kind, data in self.entries:
            time += idle
            if kind == BYTE:
                yield time, data, bool(sync), bool(error)
                time += 1

    def lines(self):
        if not self.entries:
            return ["%05x" % (GAP << 8)]
        return ["%05x" % ((idle << 12) | (error << 11) | (sync << 10) | (kind << 8) | data)
                for idle, error, sync, kind, data in self.entries]
