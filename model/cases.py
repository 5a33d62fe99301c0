#!/usr/bin/env python3
"""Writes every file under tests/cases/ (make cases); edit this generator, not its output."""

import itertools
import os
import random
import sys

if __package__ in (None, ""):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    __package__ = "model"

from model import bpi, load, receiver, top
from model.clocks import core_to_grp, deframer_latency, grp_to_core, release_bound
from model.frames import MacFrame, Privacy, Service
from model.transport import Packer, Timeline, other_packet

ROOT = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

CONTEXTS = 8
ACCESS = 16
SAMPLES = 12

# Core cycles from a write's handshake to the cycle after its key word reaches the decryption engine
CUT_DELAY = 5

# Event kinds
WRITE = 1
READ = 2
RANGE = 3
TREADY = 4
CORE_RESET = 5
GROUP_RESET = 6
MARK = 7
WAIT = 8
CUT_WRITE = 9
END = 15

# Segment tags and marks
DECRYPT_SEGMENT = 1
BACKLOG_SEGMENT = 2
POWER_SEGMENT = 3

# Top registers
ID = 0x0000
CONTROL = 0x0004
SKEW_WAIT = 0x0008
TICK_DIVIDER = 0x000C
POOL = 0x0010
CONTEXT_COUNT = 0x0014


def context_dsid(index):
    return 0x0100 + 8 * index


def context_state(index):
    return 0x0104 + 8 * index


def top_counter(index):
    return 0x0200 + 4 * index


def group_word(group, word):
    return 0x8000 + 4 * word if group is None else 0x1000 + 0x1000 * group + 4 * word


def said_word(index):
    return 0x100 + index


def channel_counter(channel, index):
    return 0x180 + 8 * channel + index


def key_words(index, lsb):
    return 16 * index + 8 * lsb


class CaseError(Exception):
    pass


class ClearFrame(MacFrame):
    """A frame whose BPI+ element is enabled but whose PDU goes out in the clear."""

    def wire(self, keys=None):
        sent = super().wire(keys)
        clear = self.plain_pdu()
        return sent[:len(sent) - len(clear)] + clear


class Run:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.timelines = {(g, c): Timeline() for g in range(4) for c in range(4)}

        # Streams open with idle cycles, because the first grp cycles after the reset pin rises are still inside
        # the synchronous release and a byte there is not taken.
        for timeline in self.timelines.values():
            timeline.idle(8)
        self.packers = {(g, c): Packer() for g in range(4) for c in range(4)}
        self.events = []
        self.now = 0
        self.relative = False
        self.top_writes = []
        self.config = []
        self.keys = {}
        self.core_resets = []
        self.group_resets = []
        self.planned = {}
        self.uncertain = []
        self.blocked = []
        self.full = {}
        self.no_page = []
        self.end_reads = True
        self.labels = 0
        self.said_of = {}
        self.pending_frames = {}
        self.no_page_floor = 0
        self.open_headers = set()
        self.event(0, TREADY, 0)

    # Bench events

    def event(self, cycle, kind, argument=0, address=0, data=0, mask=0):
        if cycle is None:
            cycle = self.now
        if cycle < self.now and not self.relative:
            raise CaseError("%s: event at %d before %d" % (self.name, cycle, self.now))
        self.now = max(self.now, cycle)
        self.events.append((0 if self.relative else int(cycle), kind, argument, address, data & 0xFFFFFFFF,
                            mask & 0xFFFFFFFF))

    def at(self, cycle):
        """Absolute time for the next events; the bench waits for it if it is still ahead."""
        cycle = int(cycle)
        if cycle < self.now:
            raise CaseError("%s: time %d is behind %d" % (self.name, cycle, self.now))
        self.now = cycle
        self.relative = False

    def write(self, address, value, cycle=None):
        self.event(cycle, WRITE, 0, address, value)
        if address < 0x1000:
            self.top_writes.append((self.now, address, value & 0xFFFFFFFF))
        elif address < 0x5000:
            group = (address - 0x1000) >> 12
            self.config.append((self.now, group, ((address & 0xFFF) >> 2), value & 0xFFFFFFFF))
        elif address >= 0x8000:
            for group in range(4):
                self.config.append((self.now, group, (address - 0x8000) >> 2, value & 0xFFFFFFFF))
        self.now += ACCESS

    def read(self, address, value, mask=0xFFFFFFFF, cycle=None):
        self.event(cycle, READ, 0, address, value, mask)
        self.now += ACCESS

    def read_range(self, address, low, high, cycle=None):
        self.event(cycle, RANGE, 0, address, low, high)
        self.now += ACCESS

    def tready(self, mode, probability=0, cycle=None):
        self.event(cycle, TREADY, mode, 0, probability)

    def mark(self, segment, start, cycle=None):
        self.event(cycle, MARK, segment, 0, 1 if start else 0)

    def core_reset(self, cycles, address, value):
        """The access after the reset is a read of address that must return value."""
        start = self.now
        self.event(None, CORE_RESET, 1, address, cycles, value)
        self.core_resets.append((start, cycles))
        self.now = start + cycles + 3 + ACCESS
        self.relative = True

    def cut_write(self, address, value, delay, cycles):
        """A partition write that a core reset cuts delay core cycles after its handshake.

        Whether such a write lands is not defined, so it must leave its word as it was.
        """
        group = (address - 0x1000) >> 12
        word = (address & 0xFFF) >> 2
        values = [v for _, g, w, v in self.config if g == group and w == word]
        if not 0 <= group < 4 or not values or values[-1] != value:
            raise CaseError("%s: cut write to %#x must repeat the word's value" % (self.name, address))
        start = self.now
        self.event(None, CUT_WRITE, delay, address, value, cycles)
        self.config.append((start, group, word, value))
        # The handshake comes a few core cycles after the event starts.
        self.core_resets.append((start + delay + 8, cycles))
        self.now = start + delay + 8 + cycles + 3 + ACCESS
        self.relative = True

    def group_reset(self, group, cycles, address, value):
        """The access after the reset is a read of address that must return value."""
        start = self.now
        self.event(None, GROUP_RESET, group, address, cycles, value)
        self.group_resets.append((group, core_to_grp(start), cycles))
        self.now = start + 3 * ACCESS + int(grp_to_core(cycles))

    def wait_all(self):
        self.event(None, WAIT)
        self.relative = True

    # Configuration

    def program_key(self, group, index, lsb, mode, key, iv):
        words = (0, 1, 4, 5) if mode == bpi.MODE_DES else range(8)
        for word in words:
            source = key if word < 4 else iv
            part = source[4 * (word % 4):4 * (word % 4) + 4]
            self.write(group_word(group, key_words(index, lsb) + word), int.from_bytes(part, "little"))
        for g in range(4) if group is None else [group]:
            self.keys.setdefault(g, {})[(index, lsb)] = (mode, key, iv)

    def program_said(self, group, index, said, mode, valid=1):
        for g in range(4) if group is None else [group]:
            self.said_of[(g, index)] = said
        self.write(group_word(group, said_word(index)), said | (mode << 14) | (valid << 16))

    def new_key(self, mode):
        key = bytes(self.rng.randrange(256) for _ in range(16))
        iv = bytes(self.rng.randrange(256) for _ in range(16))
        return key, iv

    def enable_context(self, index, dsid, enable=True):
        self.write(context_dsid(index), dsid | (int(enable) << 31))

    # Traffic

    def frame(self, length, said=None, key_sequence=0, dsid=None, sequence=None, change_count=0, priority=0,
              fc_type=0, key=None, kind=MacFrame, **options):
        """A MAC frame with a PDU of length bytes (CRC included)."""
        self.labels += 1
        body = bytes(self.rng.randrange(256) for _ in range(length - 4))
        service = None
        if dsid is not None or priority:
            service = Service(priority, dsid, sequence, change_count)
        privacy = Privacy(said, key_sequence) if said is not None else None
        frame = kind(body, fc_type=fc_type, privacy=privacy, service=service, label="f%d" % self.labels,
                     **options)
        frame.tags["key"] = key
        return frame

    def pack(self, group, channel, frames, stuffing=0, tag=0, optional=False):
        """Packets carrying frames, not yet sent."""
        packer = self.packers[(group, channel)]
        for frame in frames:
            frame.tags["tag"] = tag
            frame.tags["optional"] = optional
            key = frame.tags.get("key")
            packer.add(frame.wire(lambda said, sequence, key=key: key or self._key_for(group, said, sequence)),
                       frame, stuffing)
        packets = packer.packets()
        for packet in packets:
            packet.frames = [frame for _, frame in packet.starts]
        self.pending_frames.setdefault((group, channel), []).extend(frames)
        return packets

    def transmit(self, group, channel, packets, interval=8, pattern=None):
        self.timelines[(group, channel)].send(packets, interval, pattern)
        waiting = []
        for frame in self.pending_frames.get((group, channel), []):
            packet, offset = frame.tags["first"]
            if hasattr(packet, "first_index"):
                self.planned[(group, channel, packet.first_index + offset)] = frame
            else:
                waiting.append(frame)
        self.pending_frames[(group, channel)] = waiting
        return packets

    def send(self, group, channel, frames, interval=8, stuffing=0, tag=0, optional=False, pattern=None):
        packets = self.pack(group, channel, frames, stuffing, tag, optional)
        return self.transmit(group, channel, packets, interval, pattern)

    def _key_for(self, group, said, sequence):
        for (index, lsb), entry in self.keys.get(group, {}).items():
            if lsb == sequence & 1 and self.said_of.get((group, index)) == said:
                return entry
        raise CaseError("%s: no key for SAID %#x in group %d" % (self.name, said, group))

    def stuffing(self, group, channel, packets=1, interval=8):
        packer = self.packers[(group, channel)]
        self.timelines[(group, channel)].send([packer.stuffing_packet() for _ in range(packets)], interval)

    def lock(self, channels=None, interval=1):
        """Three stuffing packets so that every channel is locked and in step with its pointer fields."""
        for g, c in channels or self.timelines:
            self.stuffing(g, c, 3, interval)

    def idle_until(self, core_cycle, channels=None):
        for g, c in channels or self.timelines:
            timeline = self.timelines[(g, c)]
            timeline.until(max(timeline.time, int(core_to_grp(core_cycle)) + 1))

    def time_of(self, group, channel):
        """Core cycle at which the channel's stream currently ends."""
        return grp_to_core(self.timelines[(group, channel)].time)


# Expected results

class ConfigView:
    """SAID table and key store of one partition as the configuration writes leave them."""

    def __init__(self, writes):
        self.writes = sorted(writes, key=lambda item: item[0])
        self.lookups = []

    def state(self, core_time):
        words = {}
        for time, word, value in self.writes:
            if time > core_time:
                break
            words[word] = value
        return words

    def __call__(self, grp_time):
        core_time = deframer_latency(grp_time) + 12
        self.lookups.append(core_time)
        words = self.state(core_time)
        table = [words.get(said_word(index), 0) for index in range(16)]

        def keys(index, lsb):
            base = key_words(index, lsb)
            key = b"".join(words.get(base + w, 0).to_bytes(4, "little") for w in range(4))
            iv = b"".join(words.get(base + 4 + w, 0).to_bytes(4, "little") for w in range(4))
            return key, iv
        return table, keys

    def check(self, frame, name):
        """No write to the table or to the frame's key entry may land near its lookup."""
        core_time = deframer_latency(frame.header_time) + 12
        entry = None
        if frame.said_index is not None:
            base = key_words(frame.said_index, frame.header.key_sequence & 1)
            entry = range(base, base + 8)
        # A write that leaves its word as it was cannot change the outcome, wherever it lands.
        previous = {}
        for time, word, value in self.writes:
            same = previous.get(word) == value
            previous[word] = value
            if same:
                continue
            if -600 < time - core_time < 300 and (0x100 <= word < 0x110 or (entry and word in entry)):
                raise CaseError("%s: configuration write at %d too close to the lookup at %d (frame at %d)"
                                % (name, time, core_time, frame.position))


def _overlaps(frame, windows):
    first = frame.header_time if frame.times == [] else min(frame.header_time, frame.times[0])
    last = frame.last_time or frame.end_time
    return any(start <= last + 64 and first - 300 <= end for start, end in windows)


def receive_all(run):
    """Every channel under every variant: frames by position, counter ranges, optional positions."""
    views = {g: ConfigView([(t, w, v) for t, group, w, v in run.config if group == g]) for g in range(4)}
    results = {}
    names = list(receiver.VARIANTS)
    combinations = [dict(zip(names, values)) for values in itertools.product(*receiver.VARIANTS.values())]
    for (g, c), timeline in run.timelines.items():
        stream = list(timeline.bytes_with_time())
        resets = [(int(core_to_grp(start)) - 1, int(core_to_grp(start + cycles)) + 8, "core")
                  for start, cycles in run.core_resets]
        resets += [(int(start) - 1, int(start + cycles) + 8, "group") for group, start, cycles in run.group_resets
                   if group == g]
        windows = [(start, end) for group, channel, start, end in run.uncertain
                   if group in (None, g) and channel in (None, c)]
        outcomes = []
        for variant in combinations:
            result = receiver.receive(g, c, stream, variant, views[g], resets)
            if (g, c) in run.open_headers:
                result.ambiguities = [item for item in result.ambiguities if item[0] != "header open at pointer"]
            if result.ambiguities and not windows:
                raise CaseError("%s: channel %d.%d: %s" % (run.name, g, c, result.ambiguities[:3]))
            outcomes.append(result)
        nominal = outcomes[0]
        optional = set()
        for frame in nominal.frames:
            if _overlaps(frame, windows):
                optional.add(frame.position)
        for result in outcomes[1:]:
            seen = {f.position: f for f in result.frames}
            for frame in nominal.frames:
                other = seen.get(frame.position)
                if frame.position in optional:
                    continue
                if other is None or other.status != frame.status or other.pdu != frame.pdu:
                    raise CaseError("%s: channel %d.%d: frame at %d depends on an open point of the specification"
                                    % (run.name, g, c, frame.position))
            if len(seen) != len(nominal.frames) and not windows:
                raise CaseError("%s: channel %d.%d: frame count depends on an open point" % (run.name, g, c))
        low = [min(r.counters[k] for r in outcomes) for k in range(8)]
        high = [max(r.counters[k] for r in outcomes) for k in range(8)]
        if windows:
            starts = sum(1 for t, value, sync, error in stream if sync and value == 0x47
                         and any(a <= t <= b for a, b in windows))
            frames = len(optional)
            low[0] = max(0, low[0] - starts)
            high[2] += starts
            high[3] += starts
            low[6] = max(0, low[6] - frames)
            high[5] += frames
            high[7] += frames + starts

        # A run of seven or more packets dropped for a full buffer is flagged, and counted, as seven.
        for group, channel, start, end in run.blocked:
            if (group, channel) == (g, c):
                surely = sum(1 for t, value, sync, error in stream if sync and value == 0x47 and start <= t <= end)
                if surely < 7:
                    raise CaseError("%s: channel %d.%d: only %d packet starts while its buffer is full"
                                    % (run.name, g, c, surely))
                low[2] = max(low[2], 7)
        for frame in nominal.frames:
            if frame.encrypted:
                views[g].check(frame, run.name)
            planned = run.planned.get((g, c, frame.position))
            if planned is None:
                raise CaseError("%s: channel %d.%d: unplanned frame at %d" % (run.name, g, c, frame.position))
            frame.plan = planned
            if planned.tags.get("optional"):
                optional.add(frame.position)
        results[(g, c)] = (nominal, low, high, optional, stream)
    return results


def arrival_windows(run, results):
    """Core cycles between which each frame's last word can reach the resequencer."""
    windows = {}
    for g in range(4):
        channels = {}
        for c in range(4):
            nominal, _, _, _, stream = results[(g, c)]
            times = [t for t, _, _, _ in stream]
            starts = [i for i, (t, value, sync, error) in enumerate(stream) if sync and value == 0x47]
            channels[c] = (nominal.frames, times, starts)
        done, fill = load.schedule(channels)
        for c in range(4):
            nominal, _, _, optional, _ = results[(g, c)]
            for when, words in fill[c]:
                if words > load.BUFFER_WORDS - load.PACKET_WORDS - 12 and not any(
                        a <= core_to_grp(when) <= b for group, channel, a, b in run.uncertain
                        if group in (None, g) and channel in (None, c)):
                    raise CaseError("%s: channel %d.%d buffer may hold %.0f words at %d" % (run.name, g, c, words,
                                                                                        when))
            for frame in nominal.frames:
                if frame.status == receiver.ABORTED:
                    reset = min(grp_to_core(start) for group, start, cycles in run.group_resets
                                if group == g and start <= frame.end_time + 2)
                    early, late = reset + 4, reset + 200
                else:
                    early = grp_to_core(frame.last_time) + 8
                    # The last word completes with the next three bytes of the channel.
                    finish = max(deframer_latency(frame.last_time + 24), done.get(id(frame), 0))
                    late = finish + 48 + (4 * load.BLOCK_CYCLES if frame.encrypted else 0) + 16
                    if frame.encrypted and frame.plan.tags.get("burst"):
                        late += release_bound(len(frame.pdu), True)
                windows[(g, c, frame.position)] = (early, late)
    return windows


class TopFrame:
    def __init__(self, frame, key):
        header = frame.header
        self.key = key
        self.frame = frame
        self.dsid = header.dsid
        self.sequence = header.sequence
        self.change_count = header.change_count
        self.good = frame.status == receiver.GOOD


def top_outcomes(run, results, windows, end_time):
    """Resequencer decisions for several draws of the arrival times; they must agree."""
    frames = []
    for (g, c), (nominal, _, _, _, _) in results.items():
        for frame in nominal.frames:
            key = (g, c, frame.position)
            early, late = windows[key]
            finish = late + (len(frame.pdu) + 7) // 8 + 1
            for start, cycles in run.core_resets:
                if early < start + cycles + 64 and start - 64 < finish:
                    raise CaseError("%s: frame %d.%d at %d is in flight at the core reset at %d"
                                    % (run.name, g, c, frame.position, start))
            frames.append((key, frame))
    draws = []
    for sample in range(SAMPLES):
        rng = random.Random(sample)
        arrivals = []
        for key, frame in frames:
            early, late = windows[key]
            arrival = TopFrame(frame, key)
            arrival.time = early if sample == 0 else late if sample == 1 else rng.uniform(early, late)
            arrivals.append(arrival)
        # One channel's frames reach the top in their own order.
        arrivals.sort(key=lambda a: a.key)
        for before, after in zip(arrivals, arrivals[1:]):
            if before.key[:2] == after.key[:2]:
                after.time = max(after.time, before.time + 1)
        draws.append(top.simulate(arrivals, run.top_writes, run.core_resets, CONTEXTS,
                                  timer_jitter=sample % 3, end_time=end_time))
    return frames, draws


def frame_class(decision_context, key):
    g, c, _ = key
    return 0x100 + decision_context if decision_context is not None else 4 * g + c


def releases(decisions):
    by_class = {}
    discards = {}
    for time, action, item, context in decisions:
        if action == "release":
            by_class.setdefault(frame_class(context, item.key), []).append((time, item.key))
        else:
            discards[item.key] = action
    return by_class, discards


def finish(run, settle=3000):
    """Compute the expected output, close the run with its checks and return the file lines."""
    results = receive_all(run)
    windows = arrival_windows(run, results)
    frames, draws = top_outcomes(run, results, windows, None)
    race = {key for key, frame in frames if frame.plan.tags.get("race")}
    released = [releases(decisions) for decisions, _, _ in draws]
    best = max(range(len(draws)), key=lambda i: sum(1 for v in released[i][0].values() for _, k in v if k in race))
    reference, reference_discards = released[best]

    def plain(by_class, discards):
        return ({k: [key for _, key in v if key not in race] for k, v in by_class.items()},
                {k: v for k, v in discards.items() if k not in race})

    expected, expected_discards = plain(reference, reference_discards)
    for other, other_discards in released:
        ordered, discards = plain(other, other_discards)
        if ordered != expected or discards != expected_discards:
            difference = [k for k in set(ordered) | set(expected) if ordered.get(k) != expected.get(k)]
            if difference:
                one, two = expected.get(difference[0], []), ordered.get(difference[0], [])
                index = next((i for i, (a, b) in enumerate(zip(one, two)) if a != b), min(len(one), len(two)))
                detail = " first at %d: %s / %s" % (index, [(k, windows[k]) for k in one[index:index + 2]],
                                                    [(k, windows[k]) for k in two[index:index + 2]])
            else:
                keys = set(discards) ^ set(expected_discards)
                detail = " discards %s" % [(k, expected_discards.get(k), discards.get(k)) for k in keys][:3]
            raise CaseError("%s: outcome depends on arrival timing (classes %s)%s" % (run.name, difference[:4],
                                                                                     detail))
    lookup = {key: frame for key, frame in frames}
    optional = set(race)
    for (g, c), (_, _, _, positions, _) in results.items():
        optional |= {(g, c, p) for p in positions}
    no_page = {key for key, frame in frames if any(a <= windows[key][0] <= b for a, b in run.no_page)}

    # Expected beats
    lines = []
    # Frames decided in one cycle keep their decision order within a class.
    order = sorted((time, rank, cls, key) for cls, items in reference.items()
                   for rank, (time, key) in enumerate(items))
    for _, _, cls, key in order:
        frame = lookup[key]
        tag = frame.plan.tags.get("tag", 0)
        flag = int(key in optional or key in no_page)
        for tuser, tkeep, tlast, tdata in top.beats(frame.descriptor, frame.pdu):
            lines.append("%032x" % ((cls << 112) | (tag << 108) | (flag << 107) | (tuser << 100) | (tkeep << 92)
                                    | (tlast << 64) | tdata))

    # Closing checks
    last_byte = max(grp_to_core(t.time) for t in run.timelines.values())
    latest = max([w[1] for w in windows.values()] + [last_byte])
    run.at(max(run.now, latest + settle))
    run.wait_all()
    run.read(POOL, 256, 0x1FF)
    counters = [[d[1][k] for d in draws] for k in range(10)]
    released_optional = sum(1 for key in optional | no_page if key in {k for v in reference.values()
                                                                        for _, k in v})
    low = [min(v) for v in counters]
    high = [max(v) for v in counters]
    low[0] -= released_optional
    high[8] += len(no_page)
    high[9] += len(no_page) + len(optional)
    low[8] = max(low[8], run.no_page_floor)
    for index in range(10):
        if low[index] == high[index]:
            run.read(top_counter(index), low[index])
        else:
            run.read_range(top_counter(index), max(0, low[index]), high[index])
    for index in range(CONTEXTS):
        states = {d[2].state(index) for d in draws}
        if len(states) == 1:
            run.read(context_state(index), states.pop(), 0xFFE0FFFF)
        else:
            run.read(context_state(index), 0, 0xFF800000)
    for (g, c), (nominal, low_counts, high_counts, _, stream) in sorted(results.items()):
        if not stream:
            continue
        for index in range(8):
            address = group_word(g, channel_counter(c, index))
            if low_counts[index] == high_counts[index]:
                run.read(address, low_counts[index], 0xFFFF)
            else:
                run.read_range(address, low_counts[index], high_counts[index])
    run.event(None, END)
    return lines, results, draws


def write_case(run, expect_lines):
    folder = os.path.join(ROOT, run.name)
    os.makedirs(folder, exist_ok=True)
    counts = []
    for g in range(4):
        for c in range(4):
            lines = run.timelines[(g, c)].lines()
            counts.append(len(lines))
            with open(os.path.join(folder, "channel_%d%d.hex" % (g, c)), "w") as handle:
                handle.write("\n".join(lines) + "\n")
    events = ["%08x%01x%03x%04x%08x%08x" % item for item in run.events]
    counts += [len(events), len(expect_lines)]
    with open(os.path.join(folder, "events.hex"), "w") as handle:
        handle.write("\n".join(events) + "\n")
    with open(os.path.join(folder, "expect.hex"), "w") as handle:
        handle.write("\n".join(expect_lines) + ("\n" if expect_lines else ""))
    with open(os.path.join(folder, "count.hex"), "w") as handle:
        handle.write("\n".join("%08x" % n for n in counts) + "\n")


# Runs

def standard_setup(run, saids=(), contexts=(), skew_wait=None, tick_divider=None, pass_unknown=False):
    """saids: (group or None, index, said, mode, sequences); contexts: (index, dsid)."""
    if tick_divider is not None:
        run.write(TICK_DIVIDER, tick_divider)
    if skew_wait is not None:
        run.write(SKEW_WAIT, skew_wait)
    if pass_unknown:
        run.write(CONTROL, 1)
    for group, index, said, mode, sequences in saids:
        for lsb in sequences:
            key, iv = run.new_key(mode)
            run.program_key(group, index, lsb, mode, key, iv)
        run.program_said(group, index, said, mode)
    for index, dsid in contexts:
        run.enable_context(index, dsid)


def latency(run):
    standard_setup(run)
    run.lock([(0, 0)])
    run.idle_until(2000, [(0, 0)])

    # The ingest forwards whole words, so we end the frame on the last byte of a word.
    for length in range(256, 260):
        probe = Packer()
        frame = MacFrame(bytes(length - 4))
        probe.add(frame.wire(), frame)
        probe.packets()
        if frame.tags["last"][1] % 4 == 3:
            break
    run.send(0, 0, [run.frame(length)])


def setup_end(run):
    return run.now + 400


def mark_error(packet, first, last=187):
    for index in range(first, last + 1):
        packet.error[index] = True


def errors(run):
    aes, des = bpi.MODE_AES, bpi.MODE_DES
    standard_setup(run, saids=[(2, 0, 0x0A1, aes, (0,)), (2, 1, 0x0B2, des, (0,))])
    run.program_said(2, 2, 0x0C3, bpi.MODE_OFF)
    run.program_said(2, 3, 0x0D4, aes, valid=0)
    run.program_said(2, 4, 0x0F6, 3)
    run.lock()
    run.idle_until(setup_end(run))
    fast = 4

    # Header errors, each followed by hunting for the next pointer field
    run.send(0, 0, [run.frame(120), run.frame(90, bad_hcs=True), run.frame(70)], fast)
    run.send(0, 0, [run.frame(200), run.frame(64, priority=1, length_override=2)], fast)
    run.send(0, 0, [run.frame(150, priority=2), run.frame(300, priority=1, length_override=3000)], fast)
    run.send(0, 0, [run.frame(80), run.frame(100, priority=3, extra_elements=bytes([0x25, 1, 2]))], fast)
    run.send(0, 0, [run.frame(64), run.frame(1500)], fast)

    # CRC-32 failures
    run.send(0, 1, [run.frame(300), run.frame(200, bad_crc=True), run.frame(64), run.frame(1000, bad_crc=True),
                    run.frame(65)], fast)

    # Uncorrectable packets: one inside a frame, then a run of nine that counts as seven
    packets = run.pack(0, 2, [run.frame(500), run.frame(100)])
    packets[1].error[0] = True
    run.transmit(0, 2, packets, fast)
    bad = [run.packers[(0, 2)].stuffing_packet() for _ in range(9)]
    for packet in bad:
        packet.error[0] = True
    run.transmit(0, 2, bad, fast)
    run.send(0, 2, [run.frame(128), run.frame(129)], fast)

    # Error rising inside a packet: the frame it cuts fails its CRC, the next one is good
    packets = run.pack(0, 3, [run.frame(600), run.frame(90)])
    mark_error(packets[1], 100)
    run.transmit(0, 3, packets, fast)
    packets = run.pack(0, 3, [run.frame(400), run.frame(91)])
    packets[1].error[50] = True
    run.transmit(0, 3, packets, fast)

    # Sync loss: five stray bytes shift the packet starts until the channel unlocks and relocks
    packets = run.pack(1, 0, [run.frame(90), run.frame(300)])
    run.transmit(1, 0, packets[:1], fast)
    run.timelines[(1, 0)].send_raw([0x47, 0, 1, 2, 3], fast)
    run.transmit(1, 0, packets[1:], fast)
    run.stuffing(1, 0, 5, fast)
    run.send(1, 0, [run.frame(100), run.frame(101)], fast)

    # Continuity break with no byte missing
    packets = run.pack(1, 1, [run.frame(500), run.frame(80)])
    for packet in packets[1:]:
        packet.data[3] = (packet.data[3] & 0xF0) | ((packet.data[3] + 1) & 0xF)
    run.packers[(1, 1)].skip_continuity()
    run.transmit(1, 1, packets, fast)
    run.send(1, 1, [run.frame(70), run.frame(71)], fast)

    # Other PIDs between the packets of a frame
    packets = run.pack(1, 2, [run.frame(700), run.frame(64), run.frame(90)])
    mixed = []
    for number, packet in enumerate(packets):
        mixed += [packet, other_packet(0x0100, number), other_packet(0x1FFF, 0, 0xFF)]
    run.transmit(1, 2, mixed, fast)

    # Stuffing, header variants and every FC_TYPE
    run.send(1, 3, [run.frame(64, fc_type=1), run.frame(100, fc_type=2, fc_parm=3), run.frame(80, priority=5)],
             fast, stuffing=17)
    run.stuffing(1, 3, 2, fast)
    run.send(1, 3, [run.frame(179), run.frame(64, fc_type=3, fc_parm=2), run.frame(200, priority=7)], fast)

    # Keys not available: unknown SAID, mode off, invalid entry, reserved mode
    foreign = (aes,) + run.new_key(aes)
    run.send(2, 0, [run.frame(300, said=0x0A1), run.frame(200, said=0x0E5, key=foreign),
                    run.frame(120, said=0x0C3, key=foreign), run.frame(150, said=0x0D4, key=foreign),
                    run.frame(160, said=0x0F6, key=foreign), run.frame(100, said=0x0B2), run.frame(64)])
    run.send(2, 1, [run.frame(400, said=0x0A1, bad_crc=True), run.frame(300, said=0x0B2, bad_crc=True),
                    run.frame(77, said=0x0A1)])

    # Plain traffic on the last group
    for c in range(4):
        run.send(3, c, [run.frame(64 + 50 * c), run.frame(1000 - 100 * c)], fast)

    # One missing packet start keeps the lock, so the frames after it arrive. Three in a row unlock the channel, and
    # a packet start in the very next byte is only the first of the two that lock it again.
    for g in range(4):
        run.send(g, 2, [run.frame(150)], fast)
        run.timelines[(g, 2)].send_raw([0x00] * 188, fast)
        run.send(g, 2, [run.frame(120), run.frame(90)], fast)
        run.send(g, 1, [run.frame(130)], fast)
        run.timelines[(g, 1)].send_raw([0x00] * 377, fast)
        run.send(g, 1, [run.frame(100), run.frame(200), run.frame(80)], fast)

    # Errors on the sync byte while locked. Three start positions in a row carry a wrong value or a lost sync flag,
    # but their error flag makes them present starts of uncorrectable packets, so the channel stays locked.
    packets = run.pack(0, 2, [run.frame(700), run.frame(100)])
    for packet, value, sync in zip(packets[1:4], (0x47, 0x07, 0x00), (False, True, False)):
        packet.data[0] = value
        packet.sync[0] = sync
        packet.error[0] = True
    run.transmit(0, 2, packets, fast)
    run.send(0, 2, [run.frame(128), run.frame(129)], fast)

    # Errors on the PID bytes of DOCSIS packets
    packets = run.pack(0, 3, [run.frame(600), run.frame(90)])
    packets[1].error[1] = True
    run.transmit(0, 3, packets, fast)
    packets = run.pack(0, 3, [run.frame(400), run.frame(91)])
    mark_error(packets[1], 1)
    run.transmit(0, 3, packets, fast)
    packets = run.pack(0, 3, [run.frame(500), run.frame(92)])
    packets[2].error[2] = True
    run.transmit(0, 3, packets, fast)
    run.send(0, 3, [run.frame(93), run.frame(94)], fast)

    # An error on the PID of another PID's packet fails the DOCSIS frame around it, as that packet may have been ours
    packets = run.pack(1, 2, [run.frame(500), run.frame(80)])
    foreign = other_packet(0x0100, 5)
    foreign.error[1] = True
    run.transmit(1, 2, packets[:2] + [foreign] + packets[2:], fast)
    run.send(1, 2, [run.frame(95)], fast)

    # Starts with an error never lock. After the unlock the first start has an error, and so has the start 188 bytes
    # after the next clean one, so only the fifth start locks the channel.
    run.timelines[(3, 1)].send_raw([0x00] * 377, fast)
    hunt = [run.packers[(3, 1)].stuffing_packet() for _ in range(5)]
    hunt[0].error[0] = True
    hunt[2].error[0] = True
    run.transmit(3, 1, hunt, fast)
    run.send(3, 1, [run.frame(110), run.frame(111)], fast)

    # Channel 0 of a partition has its own continuity check and counters, so it gets a CRC-32 failure and a
    # continuity break too
    run.send(0, 0, [run.frame(240, bad_crc=True), run.frame(66)], fast)
    packets = run.pack(0, 0, [run.frame(500), run.frame(81)])
    for packet in packets[1:]:
        packet.data[3] = (packet.data[3] & 0xF0) | ((packet.data[3] + 1) & 0xF)
    run.packers[(0, 0)].skip_continuity()
    run.transmit(0, 0, packets, fast)
    run.send(0, 0, [run.frame(72), run.frame(73)], fast)

    # An element of another type is skipped, also where it spans two buffer words. Four frames of 51 bytes put its
    # type byte at each offset in a word. Its second byte has the bit that enables BPI+ in a type 4 element.
    skipped = bytes([0x54, 0x10, 0x80, 0x12, 0x00])
    run.send(0, 2, [run.frame(40, extra_elements=skipped) for _ in range(4)], fast)

    # An element of 15 bytes, whose length needs bit 3 of the element count. Its bytes would read as elements of
    # length 4 that overrun MAC_PARM if the count were cut short.
    run.send(3, 0, [run.frame(60, extra_elements=bytes([0x5F] + [0x04] * 15))], fast)

    # A pointer field between the two HCS bytes. A channel in step uses a pointer field only to find its first frame,
    # so it skips the pointer byte and keeps its header state across it. The frame names a SAID whose mode is off,
    # and its PDU goes out in the clear, so it must fail for its key and not for its CRC-32.
    run.program_said(3, 4, 0x0F7, bpi.MODE_OFF)
    straddle(run, 3, 1, run.frame(100, said=0x0F7, key=(aes,) + run.new_key(aes), kind=ClearFrame), 9)

    # Errors on the continuity counter, alone and running on to the end of the packet. The lone one also carries a
    # wrong counter, so that a check against it, or taking it as the next packet's reference, would show as a loss.
    packets = run.pack(0, 0, [run.frame(600), run.frame(82)])
    packets[1].data[3] ^= 0x05
    packets[1].error[3] = True
    run.transmit(0, 0, packets, fast)
    packets = run.pack(0, 0, [run.frame(600), run.frame(83)])
    mark_error(packets[1], 3)
    run.transmit(0, 0, packets, fast)
    run.send(0, 0, [run.frame(74), run.frame(75)], fast)


def straddle(run, group, channel, frame, index):
    """Send frame behind a filler so that its header byte index ends a packet and the next packet has a pointer."""
    key = frame.tags["key"]
    wire = frame.wire(lambda said, sequence: key)
    for length in range(64, 64 + 184):
        probe = Packer()
        filler = MacFrame(bytes(length - 4))
        probe.add(filler.wire(), filler)
        probe.add(wire, frame)
        probe.add(MacFrame(bytes(60)).wire())
        packets = probe.packets()
        packet, first = frame.tags["first"]
        position = packets.index(packet)
        if first + index == 187 and packets[position + 1].data[1] & 0x40:
            break
    else:
        raise CaseError("%s: no filler puts header byte %d at a packet end" % (run.name, index))
    run.open_headers.add((group, channel))
    run.send(group, channel, [run.frame(length), frame, run.frame(64)], 4)


def keys(run):
    aes, des = bpi.MODE_AES, bpi.MODE_DES
    standard_setup(run, saids=[(0, 0, 0x1234, aes, (0, 1)), (0, 5, 0x0005, aes, (0, 1)), (1, 2, 0x2222, des, (0, 1)),
                               (1, 0, 0x0100, aes, (0,)), (2, 7, 0x3FFF, aes, (0,)), (None, 9, 0x0999, aes, (0, 1)),
                               (None, 10, 0x0AAA, des, (0,))])
    run.lock()
    run.idle_until(setup_end(run))

    # AES residual blocks of every length, runt frames and both key sequences
    lengths = [12 + 16 * (1 + n % 3) + n for n in range(16)] + [12 + n for n in range(1, 16)] + [8, 12]
    for number, length in enumerate(lengths):
        run.send(0, number % 4, [run.frame(length, said=0x1234 if number % 5 else 0x0005,
                                           key_sequence=number % 4)])

    # A one-byte residual closes its block a cycle after the last full block, so both wait in the queue together.
    # The lengths vary so that the pair falls on either queue entry and at every offset in a buffer word.
    for n in range(16):
        run.send(0, 0, [run.frame(13 + 16 * (1 + n % 3), said=0x1234, key_sequence=n % 2)], 2, stuffing=n % 4)

    # DES residual blocks and runts
    lengths = [12 + 8 * (1 + n % 4) + n for n in range(8)] + [12 + n for n in range(1, 8)] + [600]
    for number, length in enumerate(lengths):
        run.send(1, number % 4, [run.frame(length, said=0x2222, key_sequence=number % 2)])

    # Key index 0 after other keys on one channel: the cached key must not be taken for it
    run.send(1, 0, [run.frame(100, said=0x0100), run.frame(80, said=0x0999, key_sequence=1),
                    run.frame(120, said=0x0100), run.frame(60, said=0x2222), run.frame(90, said=0x0100)], 4)

    # Key rewrite while frames are in progress on two channels of the group
    mode, old_key, old_iv = run.keys[2][(7, 0)]
    new_key, new_iv = run.new_key(aes)
    begin = max(run.time_of(2, 0), run.time_of(2, 1)) + 100
    run.idle_until(begin, [(2, 0), (2, 1)])
    first = run.frame(700, said=0x3FFF, key=(aes, old_key, old_iv))
    second = run.frame(500, said=0x3FFF, key=(aes, old_key, old_iv))
    run.send(2, 0, [first])
    run.send(2, 1, [run.frame(28, said=0x3FFF, key=(aes, old_key, old_iv)), second])
    header_time = grp_to_core(first.tags["first"][0].times[first.tags["first"][1]])
    run.at(max(run.now, header_time + 3000))
    run.program_key(2, 7, 0, aes, new_key, new_iv)
    after = run.now + 1500
    run.idle_until(after, [(2, 0), (2, 1)])
    run.send(2, 0, [run.frame(300, said=0x3FFF, key=(aes, new_key, new_iv))])
    run.send(2, 1, [run.frame(64, said=0x3FFF, key=(aes, new_key, new_iv)), run.frame(91)])

    # Keys and SAIDs written through the all-groups window
    for g in range(4):
        for c in range(4):
            if g == 3 or c in (2, 3):
                run.send(g, c, [run.frame(100 + 17 * c + g, said=0x0999, key_sequence=1 + g),
                                run.frame(45 + c, said=0x0AAA), run.frame(300, said=0x0999)])

    # Key 0 of group 1 written again with its own words while channel 0 keeps loading it. Every write restarts the
    # load in progress, which must fetch the whole key again, so the frames still decrypt.
    mode, key, iv = run.keys[1][(0, 0)]
    begin = max([run.now] + [run.time_of(1, c) for c in range(4)]) + 500
    run.idle_until(begin - 200, [(1, 0)])
    run.send(1, 0, [run.frame(44 + 16 * (n % 3), said=0x0100) for n in range(8)], 2)
    run.at(begin)
    for _ in range(8):
        run.program_key(1, 0, 0, mode, key, iv)

    # A frame with no usable key right behind a decrypted one, at one byte a cycle on an otherwise idle group. The
    # second header is taken while the engine still works on the first frame, so the information queue of channel
    # 0.3 holds both, and the first frame must still come out good.
    foreign = (aes,) + run.new_key(aes)
    begin = max(run.time_of(0, c) for c in range(4)) + 500
    run.idle_until(begin, [(0, 3)])
    run.send(0, 3, [run.frame(12 + 16 * 6, said=0x1234), run.frame(100, said=0x0E5, key=foreign), run.frame(64)], 1)


def registers(run):
    run.read(ID, 0x44534D30)
    run.read(CONTROL, 0)
    run.read(SKEW_WAIT, 1000)
    run.read(TICK_DIVIDER, 120)
    run.read(POOL, 256)
    run.read_range(CONTEXT_COUNT, 8, 24)
    for index in range(CONTEXTS):
        run.read(context_dsid(index), 0)
        run.read(context_state(index), 0)
    for index in range(10):
        run.read(top_counter(index), 0)
    for g in range(4):
        run.read(group_word(g, 0x1A0), 0x47525030)
        for index in range(16):
            run.read(group_word(g, said_word(index)), 0, 0x1FFFF)
        for c in range(4):
            for index in range(8):
                run.read(group_word(g, channel_counter(c, index)), 0, 0xFFFF)

    # Read-write fields
    run.write(CONTROL, 0xFFFFFFFF)
    run.read(CONTROL, 1, 1)
    run.write(CONTROL, 0)
    run.read(CONTROL, 0, 1)
    run.write(SKEW_WAIT, 0xFFFFFFFF)
    run.read(SKEW_WAIT, 0x7FFF, 0x7FFF)
    run.write(SKEW_WAIT, 0x1234)
    run.read(SKEW_WAIT, 0x1234, 0x7FFF)
    run.write(TICK_DIVIDER, 0xFFFFFFFF)
    run.read(TICK_DIVIDER, 0xFFF, 0xFFF)
    run.write(TICK_DIVIDER, 0x5A5)
    run.read(TICK_DIVIDER, 0x5A5, 0xFFF)
    for index in range(CONTEXTS):
        run.write(context_dsid(index), 0x000FFFFF ^ (index * 0x11111))
        run.read(context_dsid(index), 0x000FFFFF ^ (index * 0x11111), 0x800FFFFF)
    for index in range(CONTEXTS):
        run.write(context_dsid(index), 0)
    for g in range(4):
        for index in (0, 7, 15):
            value = (0x1555 + index + 64 * g) | ((index + g) % 4 << 14) | (1 << 16)
            run.write(group_word(g, said_word(index)), value)
            run.read(group_word(g, said_word(index)), value, 0x1FFFF)

    # Read-only registers ignore writes
    for address, value in ((ID, 0x44534D30), (POOL, 256)):
        run.write(address, 0x5A5A5A5A)
        run.read(address, value)
    run.write(context_state(0), 0xFFFFFFFF)
    run.read(context_state(0), 0)
    run.write(top_counter(3), 0xFFFFFFFF)
    run.read(top_counter(3), 0)
    run.write(group_word(1, 0x1A0), 0)
    run.read(group_word(1, 0x1A0), 0x47525030)
    run.write(group_word(2, channel_counter(1, 4)), 0xFFFF)
    run.read(group_word(2, channel_counter(1, 4)), 0, 0xFFFF)

    # Write-only key words and the all-groups window read back 0
    run.write(group_word(0, 3), 0x12345678)
    run.read(group_word(0, 3), 0)
    run.write(group_word(None, said_word(12)), 0x1ABCD)
    run.read(group_word(None, said_word(12)), 0)
    for g in range(4):
        run.read(group_word(g, said_word(12)), 0x1ABCD, 0x1FFFF)

    # Unmapped addresses read 0 and ignore writes
    for address in (0x0018, 0x00FC, 0x0100 + 8 * 24, 0x0228, 0x0FFC, 0x1000 + 4 * 0x1A1, 0x1000 + 4 * 0x3FF,
                    0x4000 + 4 * 0x110, 0x5000, 0x7FFC, 0x8000 + 4 * 0x3FF + 4):
        run.write(address, 0xFFFFFFFF)
        run.read(address, 0)
    run.read(ID, 0x44534D30)
    run.read(CONTROL, 0, 1)
    run.read(SKEW_WAIT, 0x1234, 0x7FFF)
    run.read(POOL, 256)
    run.write(SKEW_WAIT, 1000)
    run.write(TICK_DIVIDER, 120)


def bonded(run, plan, dsid, first_sequence, interval=8, change_count=0, said=None, tag=0, stuffing=0):
    """Send frames of one DSID on several channels, numbered in the order in which they should end.

    plan maps (group, channel) to a list of PDU lengths. Returns the frames by sequence number.
    """
    ends = []
    for (g, c), lengths in plan.items():
        start = run.timelines[(g, c)].time
        position = 0
        for number, length in enumerate(lengths):
            position += 12 + (5 if said is not None else 0) + length + stuffing
            ends.append((start + position * 188 / 183 * interval, g, c, number, length))
    ends.sort()
    frames = {}
    lists = {key: [None] * len(lengths) for key, lengths in plan.items()}
    for offset, (_, g, c, number, length) in enumerate(ends):
        sequence = (first_sequence + offset) % 65536
        frame = run.frame(length, said=said, dsid=dsid, sequence=sequence, change_count=change_count,
                          priority=sequence % 8)
        frames[sequence] = frame
        lists[(g, c)][number] = frame
    for (g, c), frame_list in lists.items():
        run.send(g, c, frame_list, interval, stuffing=stuffing, tag=tag)
    return frames


def first_frame(run, group, channel, dsid, sequence, channels, change_count=0):
    """One frame alone, so that it is the first that a newly enabled context sees."""
    run.idle_until(max(run.time_of(g, c) for g, c in channels), [(group, channel)])
    run.send(group, channel, [run.frame(64, dsid=dsid, sequence=sequence, change_count=change_count)], 4)
    run.idle_until(run.time_of(group, channel) + 1500, channels)


def reset_group(run):
    aes = bpi.MODE_AES
    standard_setup(run, saids=[(None, 3, 0x0303, aes, (0,))], contexts=[(0, 0x0ABCD), (1, 0x0BEEF)],
                   tick_divider=12, skew_wait=1000)
    run.lock()
    run.idle_until(setup_end(run))
    everywhere = [(g, c) for g in range(4) for c in range(4)]
    first_frame(run, 2, 2, 0x0ABCD, 9, everywhere)
    first_frame(run, 1, 1, 0x0BEEF, 499, everywhere)
    bonded(run, {key: [100 + 40 * key[1], 300] for key in everywhere}, 0x0ABCD, 10, interval=4)
    for g, c in everywhere:
        run.send(g, c, [run.frame(90 + g, said=0x0303)], 4)
    run.idle_until(max(run.time_of(g, c) for g, c in everywhere) + 200)

    # Long frames of both contexts in progress on group 1 when its reset comes
    start = run.time_of(1, 0)
    plan = {(1, c): [900] for c in range(4)}
    aborted = bonded(run, plan, 0x0BEEF, 500, interval=8)
    others = {(g, c): [120, 200, 150] for g in (0, 2, 3) for c in range(4)}
    following = max(bonded(run, others, 0x0ABCD, 10 + 2 * 16, interval=8)) + 1
    run.at(start + grp_to_core(8 * 450))
    run.group_reset(1, 32, group_word(1, 0x1A0), 0x47525030)
    run.read(group_word(1, said_word(3)), 0x0303 | (aes << 14) | (1 << 16), 0x1FFFF)
    run.read(group_word(0, channel_counter(0, 6)), 0, 0)
    run.idle_until(run.now + 400)
    for c in range(4):
        run.stuffing(1, c, 3, 4)
    bonded(run, {(1, c): [64 + c, 128] for c in range(4)}, 0x0BEEF, 504, interval=4)
    run.idle_until(max(run.time_of(g, c) for g, c in everywhere) + 100)
    bonded(run, {key: [70] for key in everywhere}, 0x0ABCD, following, interval=4, said=0x0303)
    return aborted


def reset_core(run):
    aes = bpi.MODE_AES
    saids = [(None, 6, 0x0606, aes, (0,))]
    standard_setup(run, saids=saids, contexts=[(2, 0x12345)], tick_divider=12, skew_wait=500)
    run.lock()
    run.idle_until(setup_end(run))
    everywhere = [(g, c) for g in range(4) for c in range(4)]
    first_frame(run, 3, 3, 0x12345, 65529, everywhere)
    bonded(run, {key: [80 + 30 * key[1], 200] for key in everywhere}, 0x12345, 65530, interval=4, said=0x0606)
    for g, c in everywhere:
        run.send(g, c, [run.frame(60 + 4 * g + c)], 4)
    quiet = max(run.time_of(g, c) for g, c in everywhere) + 3000

    # Frames that the reset cuts, then stuffing until the deframers find pointer fields again
    run.idle_until(quiet - 1500)
    for g, c in everywhere:
        run.send(g, c, [run.frame(700, said=0x0606 if c % 2 else None)], 8)
    run.at(quiet + 1000)
    run.core_reset(64, SKEW_WAIT, 1000)
    standard_setup(run, saids=[(None, 6, 0x0606, aes, (0,))], contexts=[(2, 0x12345)], tick_divider=12,
                   skew_wait=500)
    restart = run.now + 800
    run.idle_until(restart)
    for g, c in everywhere:
        run.stuffing(g, c, 2, 4)
    first_frame(run, 0, 0, 0x12345, 7, everywhere)
    bonded(run, {key: [100 + 20 * key[0]] for key in everywhere}, 0x12345, 8, interval=4, said=0x0606)
    for g, c in everywhere:
        run.send(g, c, [run.frame(200 + g + c)], 4)

    # A core reset in the cycle after a key word has reached the decryption engine of group 1. The word is written
    # again with its own value, so whether it lands does not matter, but the reset must leave the key store as it
    # was. After the reset only the SAID table is written again, and a frame of that key must decrypt.
    quiet = max(run.time_of(g, c) for g, c in everywhere) + 3000
    run.at(quiet)
    mode, key, iv = (aes,) + run.new_key(aes)
    run.program_key(1, 0, 0, mode, key, iv)
    run.program_said(1, 0, 0x0111, aes)
    run.idle_until(run.now + 800, [(1, 0)])
    run.send(1, 0, [run.frame(76, said=0x0111)], 4)
    run.at(max(run.now, run.time_of(1, 0) + 1500))
    run.cut_write(group_word(1, key_words(0, 0)), int.from_bytes(key[:4], "little"), CUT_DELAY, 64)
    run.read(SKEW_WAIT, 1000)
    run.program_said(1, 0, 0x0111, aes)
    restart = run.now + 800
    run.idle_until(restart)
    for g, c in everywhere:
        run.stuffing(g, c, 2, 4)
    run.send(1, 0, [run.frame(92, said=0x0111), run.frame(64)], 4)


def backpressure(run):
    aes = bpi.MODE_AES
    everywhere = [(g, c) for g in range(4) for c in range(4)]
    standard_setup(run, saids=[(None, 1, 0x0101, aes, (0,))], contexts=[(3, 0x0C0DE)])
    run.lock()
    run.idle_until(setup_end(run))
    first_frame(run, 0, 1, 0x0C0DE, 100, everywhere)

    # Random tready with ordinary traffic: every frame arrives
    run.at(run.now)
    run.tready(1, 128)
    bonded(run, {key: [64 + 13 * key[0] + 7 * key[1], 333] for key in everywhere}, 0x0C0DE, 101, interval=4)
    for g, c in everywhere:
        run.send(g, c, [run.frame(100 + 3 * g + c, said=0x0101 if g == c else None), run.frame(64)], 4)
    run.at(max(run.time_of(g, c) for g, c in everywhere) + 1500)
    run.tready(1, 64)
    for g, c in everywhere:
        run.send(g, c, [run.frame(500 - 9 * c), run.frame(70 + g)], 4)
    run.at(max(run.time_of(g, c) for g, c in everywhere) + 3000)

    # tready held low: the pool fills, then the channel buffers, and packets are dropped whole
    hold = run.now
    run.tready(2)
    run.idle_until(hold + 100)
    for g, c in everywhere:
        run.send(g, c, [run.frame(300 + 37 * ((g + c) % 5)) for _ in range(12)], 2, optional=True)
        run.stuffing(g, c, 10, 2)

    # The sixteen channels bring about 3.7 bytes a core cycle, so the 16 KB pool is used up some 4,400 cycles after
    # tready falls, and a stalled channel fills its buffer within 2,200 more. From 13,000 cycles on, every packet
    # start finds its buffer full.
    for g, c in everywhere:
        run.blocked.append((g, c, core_to_grp(hold + 13000), run.timelines[(g, c)].time))
    release = max(run.time_of(g, c) for g, c in everywhere) + 2000
    run.at(release)
    run.tready(0)
    settled = release + 5000
    run.uncertain.append((None, None, core_to_grp(hold), core_to_grp(settled)))
    run.no_page.append((hold, settled))

    # Clean frames afterwards
    run.idle_until(settled)
    for g, c in everywhere:
        run.stuffing(g, c, 2, 4)
        run.send(g, c, [run.frame(64 + g + 4 * c), run.frame(256)], 4)


def pages(run):
    everywhere = [(g, c) for g in range(4) for c in range(4)]
    standard_setup(run)
    run.lock()
    run.idle_until(setup_end(run))

    # Sixteen maximum-length frames at once need 528 pages against 256
    start = run.now
    for g, c in everywhere:
        run.send(g, c, [run.frame(2047)], 3, optional=True)
    end = max(run.time_of(g, c) for g, c in everywhere)
    run.no_page.append((start, end + 2000))
    run.no_page_floor = 1

    # Then ordinary traffic again. Sixteen 1518-byte frames at once would need 384 pages, so only channel 0 of
    # each group sends one, and the peak stays near 216 pages.
    run.idle_until(end + 4000)
    for g, c in everywhere:
        run.send(g, c, [run.frame(1518 if c == 0 else 300), run.frame(64 + 4 * g + c), run.frame(700)], 4)


def workload(run):
    aes = bpi.MODE_AES
    everywhere = [(g, c) for g in range(4) for c in range(4)]
    dsids = [0x10000 + 0x111 * k for k in range(4)]
    saids = [(None, 0, 0x0100, aes, (0, 1))] + [(0, 4 + c, 0x0B00 + c, aes, (0,)) for c in range(4)]
    standard_setup(run, saids=saids, contexts=[(k, dsids[k]) for k in range(4)] + [(5, 0x000C0)])
    run.lock()
    run.idle_until(setup_end(run))
    for k in range(4):
        first_frame(run, k, k, dsids[k], 1000 * k, everywhere)

    # Line rate on every channel, four DSIDs bonded across the partitions
    start = max(run.time_of(g, c) for g, c in everywhere)
    run.idle_until(start)
    run.at(int(start))
    run.mark(POWER_SEGMENT, True)
    sizes = [1518, 64, 590, 128, 1024, 300, 64, 1400, 77, 256]
    for k in range(4):
        plan = {(g, k): [sizes[(3 * g + k + n) % len(sizes)] for n in range(4)] for g in range(4)}
        bonded(run, {key: value[:2] for key, value in plan.items()}, dsids[k], 1000 * k + 1, 8, said=0x0100)
        bonded(run, {key: value[2:] for key, value in plan.items()}, dsids[k], 1000 * k + 9, 8)
    end = max(run.time_of(g, c) for g, c in everywhere)
    run.at(int(end))
    run.mark(POWER_SEGMENT, False)

    # Saturating decryption: four channels of group 0 above the engine's rate. The long frames start
    # first, so that the engine is already busy when the short lead frame leaves.
    begin = end + 3000
    run.at(begin - 400)
    run.mark(DECRYPT_SEGMENT, True)
    run.idle_until(begin - 300, [(0, c) for c in range(1, 4)])
    run.idle_until(begin, [(0, 0)])
    pattern = [3, 4]
    for c in range(1, 4):
        frames = [run.frame(12 + 16 * 94, said=0x0B00 + c) for _ in range(2)]
        frames += [run.frame(12 + 16 * 8, said=0x0B00 + c) for _ in range(1 + c)]
        run.send(0, c, frames, tag=DECRYPT_SEGMENT, pattern=pattern)
    frames = [run.frame(28, said=0x0B00)]
    run.send(0, 0, frames, 1, tag=DECRYPT_SEGMENT)
    frames = [run.frame(12 + 16 * 94, said=0x0B00) for _ in range(2)] + [run.frame(12 + 16 * 8, said=0x0B00)]
    run.send(0, 0, frames, tag=DECRYPT_SEGMENT, pattern=pattern)
    saturated = max(run.time_of(0, c) for c in range(4))
    run.at(saturated + 2000)
    run.mark(DECRYPT_SEGMENT, False)

    # Backlog: one frame of a bonded DSID held back until its successors wait in the buffer
    run.idle_until(saturated + 8000)
    first_frame(run, 1, 0, 0x000C0, 199, everywhere)
    run.at(max(run.now, run.time_of(1, 0)))
    run.tready(0)
    run.mark(BACKLOG_SEGMENT, True)
    plan = {(g, c): [256, 256, 200] for g in (1, 2, 3) for c in (1, 2, 3)}
    frames = bonded(run, plan, 0x000C0, 201, interval=2, tag=BACKLOG_SEGMENT)
    run.idle_until(max(run.time_of(g, c) for g, c in plan) + 1500, [(1, 0)])
    run.send(1, 0, [run.frame(64, dsid=0x000C0, sequence=200)], 2, tag=BACKLOG_SEGMENT)
    run.at(run.time_of(1, 0) + 3000)
    run.mark(BACKLOG_SEGMENT, False)
    return frames


class Scheduler:
    """Single frames on chosen channels at chosen core cycles."""

    def __init__(self, run, channels):
        self.run = run
        self.channels = channels
        self.turn = 0

    def send(self, at, dsid=None, sequence=None, change_count=0, length=64, channel=None, **options):
        run = self.run
        if channel is None:
            channel = min(self.channels, key=lambda key: run.time_of(*key))
        if run.time_of(*channel) > at + 4:
            raise CaseError("%s: channel %s busy at %d" % (run.name, channel, at))
        run.idle_until(at, [channel])
        frame = run.frame(length, dsid=dsid, sequence=sequence, change_count=change_count,
                          priority=options.pop("priority", 0))
        frame.tags["race"] = options.pop("race", False)
        run.send(*channel, [frame], options.pop("interval", 1), **options)
        return frame


def sequence(run):
    everywhere = [(g, c) for g in range(4) for c in range(4)]
    # The divider has bit 6 set, so that every expiry depends on its high bits too
    tick, wait = 74, 27
    timeout = tick * wait
    dsids = {index: 0x0A000 + 0x1111 * index for index in range(8)}
    standard_setup(run, tick_divider=tick, skew_wait=wait, contexts=[(i, dsids[i]) for i in range(5)])
    run.lock()
    begin = max([setup_end(run) + 500] + [run.time_of(g, c) + 100 for g, c in everywhere])
    run.idle_until(begin)
    frames = Scheduler(run, everywhere)
    step = 500
    t = begin

    # In order, late and duplicate
    for number in (10, 11, 12, 11, 14, 14, 13, 15):
        frames.send(t, dsids[0], number)
        t += step

    # Loss of sequence: 256 to 32767 ahead restarts the count, 32768 or more behind is late
    for number in (100, 101, 401, 402, 402 + 40000, 404, 403 + 500, 904):
        frames.send(t, dsids[1], number % 65536)
        t += step

    # Skew timer with several numbers missing, then a late straggler
    for number in (1000, 1001, 1004, 1006):
        frames.send(t, dsids[2], number)
        t += step
    t += 2 * timeout + 4 * step
    frames.send(t, dsids[2], 1002)
    t += step

    # Arrival meeting the expiry: either outcome, but nothing else may change
    frames.send(t, dsids[2], 1007)
    t += step
    frames.send(t, dsids[2], 1009)
    held = t
    t += timeout - 20
    frames.send(t, dsids[2], 1008, race=True)
    t = held + 2 * timeout + step
    frames.send(t, dsids[2], 1010)
    t += step

    # Sequence wrap, with a hold across it and two frames a few cycles apart
    for number in (65533, 65534, 1, 65535, 0, 2):
        frames.send(t, dsids[3], number)
        t += step
    frames.send(t, dsids[3], 4)
    frames.send(t + 4, dsids[3], 3)
    t += step

    # Sequence change count change with channel skew: 101 of the old count is still on its way
    frames.send(t, dsids[4], 99)
    t += step
    frames.send(t, dsids[4], 100)
    frames.send(t + 10, dsids[4], 101, length=300, interval=2)
    t += step
    change = t
    for number in (0, 1, 2):
        frames.send(t, dsids[4], number, change_count=1)
        t += step
    t = change + timeout + step
    frames.send(t, dsids[4], 3, change_count=1)
    frames.send(t + step, dsids[4], 102)
    t += 2 * timeout + 2 * step

    # Slot collision: context 0 holds 1033 while context 1 holds 489, both in slot 9
    run.at(t)
    for index, dsid in ((0, 0x0F0F0), (1, 0x0E0E0)):
        run.enable_context(index, dsids[index], False)
        run.enable_context(index, dsid)
    t = run.now + step
    for dsid, number in ((0x0F0F0, 1030), (0x0E0E0, 480), (0x0F0F0, 1033), (0x0E0E0, 489), (0x0F0F0, 1031),
                         (0x0F0F0, 1032), (0x0F0F0, 1034)):
        frames.send(t, dsid, number)
        t += 300
    for number in range(481, 489):
        frames.send(t, 0x0E0E0, number)
        t += 80
    t += 2 * timeout

    # A context enabled in mid-stream at 40000 and at 20
    for number in (39998, 39999):
        frames.send(t, dsids[5], number)
        t += step
    run.at(t)
    run.enable_context(5, dsids[5])
    t = run.now + step
    for number in (40000, 40002, 40001):
        frames.send(t, dsids[5], number)
        t += step
    run.at(t)
    run.enable_context(5, dsids[5], False)
    run.enable_context(5, dsids[5])
    t = run.now + step
    for number in (20, 21, 23, 22):
        frames.send(t, dsids[5], number)
        t += step

    # Disabling a context releases its held frames in order
    run.at(t)
    run.enable_context(6, dsids[6])
    t = run.now + step
    for number in (5000, 5003, 5002):
        frames.send(t, dsids[6], number)
        t += step
    run.at(t)
    run.enable_context(6, dsids[6], False)
    t = run.now + step
    frames.send(t, dsids[6], 5004)
    t += step

    # Frames without a DSID or a sequence number, and unknown DSIDs with and without pass-unknown
    for number in range(3):
        frames.send(t, None, None)
        frames.send(t + 2, 0x77777, 5 + number)
        t += step
    run.at(t)
    run.write(CONTROL, 1)
    t = run.now + step
    for number in range(3):
        frames.send(t, 0x77777, 8 + number)
        frames.send(t + 2, None, None, priority=number)
        t += step
    run.at(t)
    run.write(CONTROL, 0)
    t = run.now + step
    frames.send(t, 0x77777, 11)


def scan_clock(run):
    """Plain and DES frames on every channel, for the bench's +scan_clock, where every root runs on scan_clk.

    One grp cycle is then one core cycle, so the traffic reaches the core side sooner than the model's times say. It
    starts late enough for the configuration to be in place, and no frame carries a DSID, so only each channel's own
    order counts.
    """
    standard_setup(run, saids=[(None, 2, 0x0202, bpi.MODE_DES, (0,))])
    run.lock()
    run.idle_until(3 * setup_end(run))
    for g in range(4):
        for c in range(4):
            run.send(g, c, [run.frame(64 + 16 * g + 4 * c), run.frame(120 + 8 * c, said=0x0202 if c == g else None),
                            run.frame(90 + g)], 8)


RUNS = [
    ("sequence", sequence),
    ("workload", workload),
    ("backpressure", backpressure),
    ("pages", pages),
    ("reset_group", reset_group),
    ("reset_core", reset_core),
    ("keys", keys),
    ("registers", registers),
    ("errors", errors),
    ("latency", latency),
    ("scan_clock", scan_clock),
]


def main(names=None):
    for name, build in RUNS:
        if names and name not in names:
            continue
        run = Run(name, sum(map(ord, name)))
        build(run)
        lines, results, draws = finish(run)
        write_case(run, lines)
        frames = sum(len(r[0].frames) for r in results.values())
        print("%-12s frames %5d  beats %6d  events %5d  end cycle %8d" % (name, frames, len(lines), len(run.events),
                                                                         run.now))


if __name__ == "__main__":
    main(sys.argv[1:])
