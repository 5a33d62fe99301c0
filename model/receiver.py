"""Receive side of one channel: packet sync, filter, deframing, decryption and CRC-32."""

import copy
from dataclasses import dataclass, field

from . import bpi, crc, frames
from .clocks import deframer_latency, grp_to_core
from .transport import DOCSIS_PID, PACKET

GOOD = 0
FAILED = 1
ABORTED = 2

# Core cycles that a word of a packet cut by a group reset may still spend behind other channels and in the
# output path, on top of deframer_latency, and still be read before the reset is seen
CUT_MARGIN = 64

# Points the specification leaves open. The generator runs every combination and keeps only
# outcomes that agree, or turns the differences into ranges and optional frames.
VARIANTS = {
    "track_starts_while_locked": (False, True),
    "lock_flag": (False, True),
    "cc_after_discard": (False, True),
    "key_fail_counter": (5, 7),
}


def default_variant():
    return {name: values[0] for name, values in VARIANTS.items()}


@dataclass
class KeptPacket:
    flags: int
    header: bytes
    payload: bytes
    times: list
    index: int


@dataclass
class Frame:
    group: int
    channel: int
    position: int
    header: frames.Header
    encrypted: int
    pdu: bytes = b""
    status: int = GOOD
    reason: str = ""
    header_time: int = 0
    last_time: int = 0
    end_time: int = 0
    said_index: int | None = None
    mode: int = 0
    times: list = field(default_factory=list)
    positions: list = field(default_factory=list)

    @property
    def descriptor(self):
        return frames.descriptor(self.header, self.channel, self.group, self.encrypted)

    @property
    def blocks(self):
        return max(0, len(self.pdu) - bpi.OFFSET) // 16 if self.encrypted else 0


class Ingest:
    def __init__(self, variant, full=None):
        self.variant = variant
        self.full = full or (lambda time: False)
        self.locked = False
        self.last_start = None
        self.missed = 0
        self.count = 0
        self.offset = 0
        self.packet = None
        self.flag_full = 0
        self.flag_uncorrectable = 0
        self.flag_cut = 0
        self.flag_missing = 0
        self.previous_continuity = None
        self.packets = []
        self.write_from = None

    def reset(self, group_reset, end):
        """Group reset: unlock. Core reset: keep lock, write nothing that starts before end."""
        self.flag_missing = int(self.variant["lock_flag"])
        if group_reset:
            self.locked = False
            self.last_start = None
            self.missed = 0
            self.previous_continuity = None
            self.flag_full = self.flag_uncorrectable = self.flag_cut = 0
        else:
            self.write_from = end
            if not self.variant["cc_after_discard"]:
                self.previous_continuity = None
        self.packet = None

    def _begin(self, time, value, error):
        self.packet = {"bytes": [value], "times": [time], "error": error, "cut": False, "counter_error": False,
                       "room": not self.full(time), "index": self.count - 1}
        if self.write_from is not None:
            if time < self.write_from:
                self.packet = None
                return
            self.write_from = None

    def _finish(self):
        packet = self.packet
        self.packet = None
        data = packet["bytes"]
        if packet["error"]:
            self.flag_uncorrectable = min(7, self.flag_uncorrectable + 1)
            if not self.variant["cc_after_discard"]:
                self.previous_continuity = None
            return
        pid = ((data[1] & 0x1F) << 8) | data[2]
        if pid != DOCSIS_PID:
            return
        if not packet["room"]:
            self.flag_full = min(7, self.flag_full + 1)
            if not self.variant["cc_after_discard"]:
                self.previous_continuity = None
            return
        flags = self._flags(data, packet["counter_error"])
        if packet["cut"]:
            self.flag_cut = 1
        self.packets.append(KeptPacket(flags, bytes(data[1:4]), bytes(data[4:]), packet["times"][4:],
                                       packet["index"]))

    def _flags(self, data, counter_error):
        # A counter received with an error has no value, so it is not checked and the next counter is not
        # checked against it either.
        if counter_error:
            self.previous_continuity = None
        else:
            continuity = data[3] & 0xF
            if self.previous_continuity is not None and continuity != (self.previous_continuity + 1) & 0xF:
                self.flag_missing = 1
            self.previous_continuity = continuity
        flags = self.flag_full | (self.flag_uncorrectable << 3) | (self.flag_cut << 6) | (self.flag_missing << 7)
        self.flag_full = self.flag_uncorrectable = self.flag_cut = self.flag_missing = 0
        return flags

    def cut(self, start):
        """Group reset at grp cycle start: the words of the packet in progress that the deframer read first.

        Returns two kept packets, the words read surely and those read possibly before the core side saw the
        reset, or None in place of a packet without its first word.
        """
        packet = self.packet
        if packet is None or packet["error"] or not packet["room"] or len(packet["bytes"]) < 4:
            return None, None
        data = packet["bytes"]
        if ((data[1] & 0x1F) << 8) | data[2] != DOCSIS_PID:
            return None, None
        seen_early = grp_to_core(start + 1) + 1
        seen_late = grp_to_core(start + 2) + 4
        sure = possible = 0
        for word in range(len(data) // 4):
            time = packet["times"][4 * word + 3]
            if deframer_latency(time) + CUT_MARGIN < seen_early:
                sure = word + 1
            if grp_to_core(time + 2) + 4 < seen_late:
                possible = word + 1
        flags = self._flags(data, packet["counter_error"])

        def part(words):
            if words == 0:
                return None
            end = 4 * words
            return KeptPacket(flags, bytes(data[1:4]), bytes(data[4:end]), packet["times"][4:end], packet["index"])
        return part(sure), part(possible)

    def byte(self, time, value, sync, error):
        start = sync and value == 0x47
        clean_start = start and not error
        index = self.count
        self.count += 1
        if not self.locked:
            if clean_start:
                if self.last_start is not None and index - self.last_start == PACKET:
                    self.locked = True
                    self.offset = 0
                    self.missed = 0
                    self.flag_missing |= int(self.variant["lock_flag"])
                else:
                    self.last_start = index
            if not self.locked:
                return
        elif clean_start and self.offset != 0 and self.variant["track_starts_while_locked"]:
            self.last_start = index

        # A byte with error at a start position is a present start of an uncorrectable packet, whatever its value.
        if self.offset == 0:
            if start or error:
                self.missed = 0
                self._begin(time, value, error)
            else:
                self.missed += 1
                self.flag_missing = 1
                self.packet = None
                if self.missed == 3:
                    self.locked = False
                    if not self.variant["track_starts_while_locked"]:
                        self.last_start = None
                    return
        elif self.packet is not None:
            # An error on byte 1 or 2 leaves the PID unknown, so the whole packet counts as uncorrectable.
            if error and self.offset < 3:
                self.packet["error"] = True
            elif error and not self.packet["error"]:
                self.packet["cut"] = True
            if self.offset == 3:
                self.packet["counter_error"] = error
            self.packet["bytes"].append(0xFF if self.packet["cut"] else value)
            self.packet["times"].append(time)
        self.offset = (self.offset + 1) % PACKET
        if self.offset == 0 and self.packet is not None:
            self._finish()


@dataclass
class ChannelResult:
    group: int
    channel: int
    frames: list = field(default_factory=list)
    counters: list = field(default_factory=lambda: [0] * 8)
    header_errors: list = field(default_factory=list)
    ambiguities: list = field(default_factory=list)


class Deframer:
    def __init__(self, group, channel, variant, config):
        self.variant = variant
        self.config = config
        self.result = ChannelResult(group, channel)
        self.group = group
        self.channel = channel
        self.state = "hunt"
        self.buffer = bytearray()
        self.frame = None
        self.need = 0

    def _count(self, index):
        self.result.counters[index] = (self.result.counters[index] + 1) & 0xFFFF

    def _end(self, status, reason, time):
        frame = self.frame
        self.frame = None
        frame.status = status
        frame.reason = reason
        frame.end_time = time
        self.result.frames.append(frame)
        if status == GOOD:
            self._count(6)
        elif reason == "crc":
            self._count(5)
        elif reason == "key":
            self._count(self.variant["key_fail_counter"])
        else:
            self._count(7)

    def abort(self, time, core):
        """A reset: the frame in progress is aborted (group reset) or lost (core reset)."""
        if self.frame is not None:
            if core:
                self.frame = None
            else:
                self.frame.pdu = bytes(self.buffer)
                self._end(ABORTED, "reset", time)
        self.state = "hunt"
        self.buffer = bytearray()
        if core:
            self.result.counters = [0] * 8

    def _header(self, time, position):
        header, reason = frames.parse_header(bytes(self.buffer))
        if header is None:
            self._count(4)
            self.result.header_errors.append((position, reason, time))
            self.state = "hunt"
            return False
        frame = Frame(self.group, self.channel, position, header, header.privacy_enable, header_time=time)
        if header.privacy_enable:
            table, _ = self.config(time)
            for index, word in enumerate(table):
                if word >> 16 & 1 and word & 0x3FFF == header.said:
                    frame.said_index = index
                    frame.mode = (word >> 14) & 3
                    break
        self.frame = frame
        self.buffer = bytearray()
        self.need = header.pdu_length
        self.state = "pdu"
        return True

    def _complete(self, time):
        frame = self.frame
        frame.last_time = time
        pdu = bytes(self.buffer)
        self.buffer = bytearray()
        self.state = "seek"
        if frame.encrypted:
            if frame.said_index is None or frame.mode not in (bpi.MODE_DES, bpi.MODE_AES):
                frame.pdu = pdu
                self._end(FAILED, "key", time)
                return
            _, keys = self.config(frame.header_time)
            key, iv = keys(frame.said_index, frame.header.key_sequence & 1)
            pdu = bpi.decrypt_pdu(frame.mode, key, iv, pdu)
        frame.pdu = pdu
        self._end(GOOD if crc.fcs_ok(pdu) else FAILED, "" if crc.fcs_ok(pdu) else "crc", time)

    def packet(self, packet, stream_offset):
        self._count(0)
        flags = packet.flags
        self.result.counters[1] = (self.result.counters[1] + ((flags >> 3) & 7)) & 0xFFFF
        self.result.counters[2] = (self.result.counters[2] + (flags & 7)) & 0xFFFF
        if flags & 0x80:
            self._count(3)
        if flags & ~0x40:
            if self.frame is not None:
                self.frame.pdu = bytes(self.buffer)
                self._end(FAILED, "missing", packet.times[0])
            self.state = "hunt"
            self.buffer = bytearray()
        start_indicator = (packet.header[0] >> 6) & 1
        payload = packet.payload
        base = 4
        if not payload:
            return
        if start_indicator:
            pointer = payload[0]
            payload = payload[1:]
            base = 5
            if self.state == "hunt":
                self.state = "seek"
                self.buffer = bytearray()
                first = pointer
            else:
                first = 0
                self._check_pointer(pointer, packet)
        elif self.state == "hunt":
            return
        else:
            first = 0
        for index in range(first, len(payload)):
            value = payload[index]
            time = packet.times[base - 4 + index]
            position = stream_offset + base + index
            if self.state == "seek":
                if value == 0xFF:
                    continue
                self.state = "header"
                self.buffer = bytearray([value])
                self.header_position = position
                self.need = 0
                continue
            if self.state == "header":
                self.buffer.append(value)
                if len(self.buffer) == 2:
                    self.need = frames.header_length(self.buffer)
                if len(self.buffer) == self.need:
                    if not self._header(time, self.header_position):
                        return
                continue
            if self.state == "pdu":
                self.buffer.append(value)
                self.frame.times.append(time)
                self.frame.positions.append(position)
                if len(self.buffer) == self.need:
                    self._complete(time)
                continue
            return

    def _check_pointer(self, pointer, packet):
        """In step with the stream, a pointer field must agree with where we are."""
        if self.state == "pdu":
            remaining = self.need - len(self.buffer)
            if remaining > pointer:
                self.result.ambiguities.append(("frame runs past pointer", packet.index))
            elif any(v != 0xFF for v in packet.payload[1 + remaining:1 + pointer]):
                self.result.ambiguities.append(("bytes before pointer", packet.index))
        elif self.state == "header":
            self.result.ambiguities.append(("header open at pointer", packet.index))
        elif any(v != 0xFF for v in packet.payload[1:1 + pointer]):
            self.result.ambiguities.append(("bytes before pointer", packet.index))


def receive(group, channel, stream, variant=None, config=None, resets=(), full=None):
    """Run one channel.

    stream yields (grp time, byte, sync, error). resets holds (start, end, kind) in grp cycles,
    kind "group" or "core". config(time) returns (SAID table words, keys(index, lsb)).
    """
    variant = variant or default_variant()
    config = config or (lambda time: ([0] * 16, None))
    ingest = Ingest(variant, full)
    ingest.flag_missing = int(variant["lock_flag"])
    deframer = Deframer(group, channel, variant, config)
    applied = set()
    delivered = 0
    for time, value, sync, error in stream:
        in_reset = False
        for number, (start, end, kind) in enumerate(resets):
            if time >= start and number not in applied:
                applied.add(number)
                delivered = catch_up(ingest, deframer, delivered)
                if kind == "group":
                    cut_short(ingest, deframer, start)
                deframer.abort(start, kind == "core")
                ingest.reset(kind == "group", end)
            if start <= time < end and kind == "group":
                in_reset = True
        if in_reset:
            ingest.count += 1
            continue
        ingest.byte(time, value, sync, error)
        delivered = catch_up(ingest, deframer, delivered)
    catch_up(ingest, deframer, delivered)
    if deframer.frame is not None:
        deframer.result.ambiguities.append(("frame open at end", deframer.frame.position))
    return deframer.result


def cut_short(ingest, deframer, start):
    """The deframer counts a packet that a group reset cuts, and takes its words, as far as it read them."""
    sure, possible = ingest.cut(start)
    if possible is None:
        return
    if sure is None or len(sure.payload) != len(possible.payload):
        trial = copy.deepcopy(deframer)
        trial.packet(possible, possible.index)
        trial.abort(start, False)
    else:
        trial = None
    if sure is not None:
        deframer.packet(sure, sure.index)
    if trial is not None:
        check = copy.deepcopy(deframer)
        check.abort(start, False)
        if (check.result.counters != trial.result.counters
                or [(f.position, f.status) for f in check.result.frames]
                != [(f.position, f.status) for f in trial.result.frames]):
            deframer.result.ambiguities.append(("group reset meets a word", possible.index))


def catch_up(ingest, deframer, delivered):
    for packet in ingest.packets[delivered:]:
        deframer.packet(packet, packet.index)
    return len(ingest.packets)
