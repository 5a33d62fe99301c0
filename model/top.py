"""Top of the block: resequencer decisions in time order, and the beats on m_axis_."""

from dataclasses import dataclass

from .resequencer import Resequencer

CONTROL = 0x0004
SKEW_WAIT = 0x0008
TICK_DIVIDER = 0x000C
CONTEXT_BASE = 0x0100


@dataclass
class Arrival:
    time: float
    key: tuple
    dsid: int | None
    sequence: int | None
    change_count: int
    good: bool


def beats(descriptor, pdu):
    """(tuser, tkeep, tlast, tdata) for the header beat and every data beat of a frame."""
    out = [(1, 0xFF, 0, descriptor)]
    for start in range(0, len(pdu), 8):
        chunk = pdu[start:start + 8]
        last = start + 8 >= len(pdu)
        out.append((0, (1 << len(chunk)) - 1, int(last), int.from_bytes(chunk, "little")))
    return out


def simulate(arrivals, writes, core_resets, contexts, timer_jitter=0, end_time=None):
    """Run the resequencer over arrivals and register writes, both with core cycle times.

    Returns (decisions, counters at the end, resequencer). A core reset clears everything.
    """
    events = [(a.time, 1, a) for a in arrivals if end_time is None or a.time < end_time]
    events += [(time, 0, (address, value)) for time, address, value in writes]
    events += [(time, -1, length) for time, length in core_resets]
    events.sort(key=lambda item: (item[0], item[1]))
    engine = Resequencer(contexts)
    decisions = []

    def fire_until(limit):
        while True:
            tick = engine.next_expiry()
            if tick is None:
                return
            when = (tick + timer_jitter) * max(1, engine.tick_divider)
            # An arrival in the cycle of an expiry is taken first.
            if when >= limit:
                return
            engine.expire(when)

    for time, kind, item in events:
        fire_until(time)
        if kind == -1:
            decisions += engine.out
            engine = Resequencer(contexts)
            continue
        if kind == 0:
            address, value = item
            if address == CONTROL:
                engine.pass_unknown = bool(value & 1)
            elif address == SKEW_WAIT:
                engine.skew_wait = value & 0x7FFF
            elif address == TICK_DIVIDER:
                engine.tick_divider = max(1, value & 0xFFF)
            elif CONTEXT_BASE <= address < CONTEXT_BASE + 8 * len(engine.contexts) and address % 8 == 0:
                engine.write_context(time, (address - CONTEXT_BASE) // 8, value & 0xFFFFF, bool(value >> 31))
            continue
        engine.arrival(time, item)
    fire_until(float("inf") if end_time is None else end_time)
    decisions += engine.out
    return decisions, engine.counters, engine
