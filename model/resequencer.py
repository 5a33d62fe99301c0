"""DSID resequencer of the top: contexts, reorder window, skew timers and counters."""

from dataclasses import dataclass, field

SEQUENCE = 65536
HALF = 32768
HOLD = 256
CHANGE_BELOW = 32

RELEASED = 0
LATE = 1
DUPLICATE = 2
TIMER_SKIP = 3
LOSS = 4
CHANGE = 5
UNKNOWN = 6
STRAGGLER = 7
NO_PAGE = 8
FAILED = 9


def distance(a, b):
    return (a - b) % SEQUENCE


@dataclass
class Context:
    dsid: int = 0
    enabled: bool = False
    in_sync: bool = False
    change_count: int = 0
    expected: int = 0
    held: dict = field(default_factory=dict)
    new_held: dict = field(default_factory=dict)
    phase: str = "normal"
    base: int = 0
    deadline: int | None = None
    straggle_until: int | None = None

    def clear(self):
        self.in_sync = False
        self.change_count = 0
        self.expected = 0
        self.held = {}
        self.new_held = {}
        self.phase = "normal"
        self.deadline = None
        self.straggle_until = None


class Resequencer:
    """Decides, for each arriving frame, whether it is released, held or discarded.

    Frames are objects with dsid, sequence (None when absent), change_count and good. Every
    decision is appended to self.out as (time, action, frame, context); action is "release" or
    a counter index for a discard.
    """

    def __init__(self, contexts):
        self.contexts = [Context() for _ in range(contexts)]
        self.pass_unknown = False
        self.skew_wait = 1000
        self.tick_divider = 120
        self.counters = [0] * 10
        self.out = []

    # Registers

    def ticks(self, time):
        return time // max(1, self.tick_divider)

    def write_context(self, time, index, dsid, enable):
        context = self.contexts[index]
        if context.enabled and not enable:
            self._flush_all(time, index)
            context.clear()
        if enable and not context.enabled:
            context.clear()
        context.dsid = dsid
        context.enabled = enable

    def state(self, index):
        context = self.contexts[index]
        held = len(context.held) + len(context.new_held)
        return (context.expected & 0xFFFF) | (context.change_count << 21) | (int(context.in_sync) << 22) | (held << 23)

    # Decisions

    def _count(self, index):
        self.counters[index] = (self.counters[index] + 1) & 0xFFFFFFFF

    def _emit(self, time, frame, index):
        if frame.good:
            self.out.append((time, "release", frame, index))
            self._count(RELEASED)
        else:
            self.out.append((time, FAILED, frame, index))
            self._count(FAILED)

    def _discard(self, time, frame, counter, index=None):
        self.out.append((time, counter, frame, index))
        self._count(counter)

    def _hold(self, time, index, frame, table):
        """Frames of two contexts may share a window slot; only a second copy of a number is dropped."""
        if frame.sequence in table:
            self._discard(time, frame, DUPLICATE, index)
            return False
        table[frame.sequence] = frame
        return True

    def _unhold(self, index, sequence, table):
        return table.pop(sequence)

    def _start_timer(self, time, context):
        if context.deadline is None:
            context.deadline = self.ticks(time) + self.skew_wait

    def _drain(self, time, index):
        context = self.contexts[index]
        while context.expected in context.held:
            self._emit(time, self._unhold(index, context.expected, context.held), index)
            context.expected = (context.expected + 1) % SEQUENCE

    def _flush(self, time, index, table):
        context = self.contexts[index]
        start = context.expected if table is context.held else context.base
        for sequence in sorted(table, key=lambda s: distance(s, start)):
            self._emit(time, self._unhold(index, sequence, table), index)

    def _flush_all(self, time, index):
        context = self.contexts[index]
        self._flush(time, index, context.held)
        self._flush(time, index, context.new_held)

    def arrival(self, time, frame, source_failed=False):
        self._expire_stragglers(time)
        if frame.dsid is None or frame.sequence is None:
            matched = None if frame.dsid is None else self._match(frame.dsid)
            if frame.dsid is not None and matched is None and not self.pass_unknown:
                self._discard(time, frame, UNKNOWN)
                return
            self._emit(time, frame, None)
            return
        index = self._match(frame.dsid)
        if index is None:
            if self.pass_unknown:
                self._emit(time, frame, None)
            else:
                self._discard(time, frame, UNKNOWN)
            return
        context = self.contexts[index]
        if not context.in_sync:
            context.in_sync = True
            context.change_count = frame.change_count
            context.expected = (frame.sequence + 1) % SEQUENCE
            self._emit(time, frame, index)
            return
        if frame.change_count != context.change_count:
            self._other_count(time, index, frame)
            return
        gap = distance(frame.sequence, context.expected)
        if gap == 0:
            self._emit(time, frame, index)
            context.expected = (frame.sequence + 1) % SEQUENCE
            self._drain(time, index)
            if context.phase != "change":
                context.deadline = self.ticks(time) + self.skew_wait if context.held else None
        elif gap < HOLD:
            if self._hold(time, index, frame, context.held) and context.phase != "change":
                self._start_timer(time, context)
        elif gap < HALF:
            self._count(LOSS)
            self._flush(time, index, context.held)
            self._emit(time, frame, index)
            context.expected = (frame.sequence + 1) % SEQUENCE
            if context.phase != "change":
                context.deadline = None
        else:
            self._discard(time, frame, LATE, index)

    def _other_count(self, time, index, frame):
        context = self.contexts[index]
        if context.phase == "straggle":
            self._discard(time, frame, STRAGGLER, index)
            return
        if context.phase == "normal":
            context.phase = "change"
            context.base = (frame.sequence - CHANGE_BELOW) % SEQUENCE
            context.deadline = self.ticks(time) + self.skew_wait
            self._hold(time, index, frame, context.new_held)
            return
        gap = distance(frame.sequence, context.base)
        if 1 <= gap < HOLD:
            self._hold(time, index, frame, context.new_held)
        else:
            self._discard(time, frame, STRAGGLER, index)

    def _match(self, dsid):
        for index, context in enumerate(self.contexts):
            if context.enabled and context.dsid == dsid:
                return index
        return None

    # Timers

    def next_expiry(self):
        """Earliest tick at which a timer fires, or None."""
        deadlines = [c.deadline for c in self.contexts if c.deadline is not None]
        return min(deadlines) if deadlines else None

    def expire(self, time):
        tick = self.ticks(time)
        for index, context in enumerate(self.contexts):
            if context.deadline is None or tick < context.deadline:
                continue
            if context.phase == "change":
                self._count(CHANGE)
                self._flush(time, index, context.held)
                context.held = {}
                context.change_count ^= 1
                context.held = context.new_held
                context.new_held = {}
                context.expected = (context.base + 1) % SEQUENCE
                context.phase = "straggle"
                context.straggle_until = tick + self.skew_wait
            else:
                self._count(TIMER_SKIP)
            if context.held:
                context.expected = min(context.held, key=lambda s: distance(s, context.expected))
                self._drain(time, index)
            context.deadline = tick + self.skew_wait if context.held else None

    def _expire_stragglers(self, time):
        tick = self.ticks(time)
        for context in self.contexts:
            if context.phase == "straggle" and tick >= context.straggle_until:
                context.phase = "normal"
                context.straggle_until = None
