"""Rough schedule of a partition's decryption engine, used to size the cases."""

import bisect

from .clocks import grp_to_core, deframer_latency

BLOCK_CYCLES = 44
QUEUE_BLOCKS = 2
BUFFER_WORDS = 128
PACKET_WORDS = 47


def _blocks(frame):
    if not (frame.encrypted and frame.said_index is not None and frame.mode in (1, 2)):
        return []
    length = len(frame.times)
    blocks = []
    for start in range(12, length, 16):
        last = min(start + 15, length - 1)
        blocks.append((deframer_latency(frame.times[last]), frame.positions[last]))
    return blocks


def schedule(channels):
    """Blocks go round-robin at 44 core cycles each, and a deframer reads at most two blocks ahead.

    channels maps a channel to (frames, byte times in grp cycles, packet start indices).

    Returns (done, fill): done maps id(frame) to the core cycle of its last block, fill maps a
    channel to a list of (core cycle, words in its buffer) at each packet start.
    """
    queues = {}
    owners = {}
    for channel, (frames, _, _) in channels.items():
        queue = []
        for frame in frames:
            for block in _blocks(frame):
                queue.append(block)
                owners[(channel, len(queue) - 1)] = frame
        queues[channel] = queue
    done_times = {channel: [] for channel in channels}
    heads = {channel: 0 for channel in channels}
    order = sorted(channels)
    turn = 0
    time = 0.0
    while any(heads[c] < len(queues[c]) for c in order):
        ready = [c for c in order if heads[c] < len(queues[c]) and queues[c][heads[c]][0] <= time]
        if not ready:
            time = min(queues[c][heads[c]][0] for c in order if heads[c] < len(queues[c]))
            continue
        rotated = order[turn:] + order[:turn]
        channel = next(c for c in rotated if c in ready)
        turn = (order.index(channel) + 1) % len(order)
        time += BLOCK_CYCLES
        done_times[channel].append(time)
        heads[channel] += 1
    done = {}
    for (channel, index), frame in owners.items():
        done[id(frame)] = max(done.get(id(frame), 0), done_times[channel][index])
    fill = {}
    for channel, (frames, times, starts) in channels.items():
        core_times = [deframer_latency(t) for t in times]
        stalls = [position for _, position in queues[channel]]
        finished = done_times[channel]
        samples = []
        for start in starts:
            when = grp_to_core(times[start])
            arrived = bisect.bisect_right(core_times, when)
            taken = bisect.bisect_right(finished, when)
            limit = stalls[taken + QUEUE_BLOCKS] if taken + QUEUE_BLOCKS < len(stalls) else len(times)
            samples.append((when, max(0, arrived - min(arrived, limit + 1)) / 4))
        fill[channel] = samples
    return done, fill
