"""Clock periods of the testbench and conversions between them."""

CORE_NS = 8.333
GRP_NS = 17.98
LINE_INTERVAL = 8


def grp_to_core(grp_cycles):
    return grp_cycles * GRP_NS / CORE_NS


def core_to_grp(core_cycles):
    return core_cycles * CORE_NS / GRP_NS


def deframer_latency(grp_cycles):
    """Core cycle by which a byte at the pin has reached the deframer, without contention."""
    return grp_to_core(grp_cycles + 4) + 1 + 7


def release_bound(pdu_length, encrypted):
    """Core cycles from the deframer to the last beat on m_axis_, without contention."""
    bound = 40 + (pdu_length + 7) // 8 + 1
    if encrypted:
        bound += 44 * ((pdu_length + 15) // 16)
    return bound
