#!/usr/bin/env python3
"""Crossbar cycle model"""

import numpy as np

# Clock periods in ps, as the testbench runs them
CORE_PS = 941
LINK_PS = 5424
CPRI_PS = 2712
PAIR_PS = 3 * LINK_PS
COUNT_PS = 3 * CPRI_PS
CORE_PHASE_PS = 200
CPRI_PHASE_PS = 600
LINKS = 4
STREAMS = 6
MEMORIES = 8
CHANNELS = 4
RESAMPLER = 8
NONE = -1

# Edges from the first core edge that samples the count toggle to the write register of channel c,
# and from a write register capture to the macro write
RS_OFFER = 17
RS_SPACING = 2
MACRO_LAG = 1

VERSIONS = ("1.0", "fix", "pipe")


def memory_of(port, carrier):
    return 2 * port + (1 if carrier >= 3 else 0)


def ring_of(carrier):
    return carrier % 3


def decode_route(value):
    """(enable, resampled, channel, port, carrier) of a ROUTE register value"""
    return (value & 1, (value >> 1) & 1, (value >> 2) & 3, (value >> 4) & 3, (value >> 6) & 7)


def route_value(kind, port=0, carrier=0, channel=0):
    """ROUTE register value: kind is 'off', 'direct' or 'resampled'"""
    if kind == "off":
        return 0
    if kind == "direct":
        return 1 | (port << 4) | (carrier << 6)
    return 3 | (channel << 2)


def rs_ctrl_value(port, carrier, enable=1, trim=0, delay=11):
    return enable | (trim << 1) | (port << 2) | (carrier << 4) | (delay << 8)


def check_routes(routes, rs_ctrl, off_grid=(0, 0, 0, 0)):
    """Problems with a map under the interface's route rules (an empty list when legal)"""
    problems = []
    slots = {}
    channels = {}
    rs_slots = {}
    for ch, value in enumerate(rs_ctrl):
        enable, port, carrier = value & 1, (value >> 2) & 3, (value >> 4) & 7
        if enable:
            if carrier > 5:
                problems.append(f"channel {ch} carrier {carrier}")
            if (port, carrier) in rs_slots:
                problems.append(f"channels {rs_slots[(port, carrier)]} and {ch} share port {port} carrier {carrier}")
            rs_slots[(port, carrier)] = ch
    for e, value in enumerate(routes):
        enable, resampled, channel, port, carrier = decode_route(value)
        if not enable:
            continue
        if resampled:
            if channel in channels:
                problems.append(f"routes {channels[channel]} and {e} share channel {channel}")
            channels[channel] = e
            continue
        if off_grid[e // STREAMS]:
            problems.append(f"direct route {e} from an off-grid link")
        if carrier > 5:
            problems.append(f"route {e} carrier {carrier}")
        if (port, carrier) in slots:
            problems.append(f"routes {slots[(port, carrier)]} and {e} share port {port} carrier {carrier}")
        if (port, carrier) in rs_slots:
            problems.append(f"route {e} meets channel {rs_slots[(port, carrier)]}")
        slots[(port, carrier)] = e
    return problems


# Round robin over four requesters, first after the last grant
def _round_robin_table(direction=1):
    table = np.full((4, 16), NONE, dtype=np.int8)
    for last in range(4):
        for request in range(16):
            for k in range(1, 5):
                candidate = (last + direction * k) % 4
                if request >> candidate & 1:
                    table[last, request] = candidate
                    break
    return table


ROUND_ROBIN = _round_robin_table()

# Fault for the agreement test: one arbiter searching downwards from its last grant
REVERSED_ROUND_ROBIN = _round_robin_table(-1)
LOWEST = np.array([NONE] + [(v & -v).bit_length() - 1 for v in range(1, 64)], dtype=np.int8)
BELOW = np.array([[bin(active & ((1 << s) - 1)).count("1") for s in range(STREAMS)] for active in range(64)],
                 dtype=np.int16)


class Setup:
    """One configuration: map, clock phases, synchronizer resolution and arbiter states

    Link l writes frame F into its FIFO at link_write_ps[l] + (3 * (F // 2) + F % 2) * LINK_PS, and releases it
    2 link cycles (even F) or 1.5 (odd F) before that. The count toggle for count n flips at
    toggle_ps + n * COUNT_PS. A late resolution moves the first sampling core edge one edge later.
    """

    def __init__(self, routes, rs_ctrl=(0, 0, 0, 0), link_write_ps=(0, 0, 0, 0), link_late=(0, 0, 0, 0),
                 toggle_ps=0, toggle_late=0, memory_last=(3,) * 8, resampler_last=3, core_phase_ps=CORE_PHASE_PS,
                 link_start=(0, 0, 0, 0), count_start=0, link_frames=None, pointer_late=0,
                 fifo_mutant=(0, 0, 0, 0), route_changes=(), late_draws=0):
        self.routes = list(routes)
        self.rs_ctrl = list(rs_ctrl)
        self.link_write_ps = list(link_write_ps)
        self.link_late = list(link_late)
        self.toggle_ps = toggle_ps
        self.toggle_late = toggle_late
        self.memory_last = list(memory_last)
        self.resampler_last = resampler_last
        self.core_phase_ps = core_phase_ps
        self.link_start = list(link_start)
        self.count_start = count_start
        self.link_frames = link_frames
        self.pointer_late = pointer_late
        self.fifo_mutant = list(fifo_mutant)
        self.route_changes = list(route_changes)
        self.late_draws = late_draws

    def destinations(self):
        dest = np.full((LINKS, STREAMS), NONE, dtype=np.int16)
        for e, value in enumerate(self.routes):
            enable, resampled, channel, port, carrier = decode_route(value)
            if enable:
                dest[e // STREAMS, e % STREAMS] = RESAMPLER if resampled else memory_of(port, carrier)
        return dest

    def rs_memories(self):
        out = np.full(CHANNELS, NONE, dtype=np.int16)
        for ch, value in enumerate(self.rs_ctrl):
            if value & 1:
                out[ch] = memory_of((value >> 2) & 3, (value >> 4) & 7)
        return out


class Batch:
    """Configurations simulated side by side, one row each"""

    def __init__(self, setups):
        self.setups = setups
        n = len(setups)
        self.size = n
        self.dest = np.stack([s.destinations() for s in setups])
        self.active = np.zeros((n, LINKS), dtype=np.int16)
        for s in range(STREAMS):
            self.active |= ((self.dest[:, :, s] != NONE).astype(np.int16) << s)
        self.rs_mem = np.stack([s.rs_memories() for s in setups])
        self.write_ps = np.array([s.link_write_ps for s in setups], dtype=np.int64)
        self.link_late = np.array([s.link_late for s in setups], dtype=np.int64)
        self.toggle_ps = np.array([s.toggle_ps for s in setups], dtype=np.int64)
        self.toggle_late = np.array([s.toggle_late for s in setups], dtype=np.int64)
        self.late_draws = np.array([s.late_draws for s in setups], dtype=np.int64)
        self.core_phase = np.array([s.core_phase_ps for s in setups], dtype=np.int64)
        self.memory_last = np.array([s.memory_last for s in setups], dtype=np.int16)
        self.resampler_last = np.array([s.resampler_last for s in setups], dtype=np.int16)
        self.link_start = np.array([s.link_start for s in setups], dtype=np.int64)
        self.pointer_late = np.array([s.pointer_late for s in setups], dtype=np.int64)
        self.fifo_mutant = np.array([s.fifo_mutant for s in setups], dtype=bool)
        self.count_start = np.array([s.count_start for s in setups], dtype=np.int64)
        limit = [s.link_frames if s.link_frames is not None else [1 << 40] * LINKS for s in setups]
        self.link_frames = np.array(limit, dtype=np.int64)

    # Times of frame F
    def write_time(self, frame):
        return self.write_ps + (3 * (frame // 2) + frame % 2) * LINK_PS

    def release_time(self, frame):
        return self.write_time(frame) - np.where(frame % 2 == 0, 2 * LINK_PS, 3 * LINK_PS // 2)

    def first_edge(self, time_ps, late):
        """Index of the first core edge strictly after time_ps, one later when late"""
        return (time_ps - self.core_phase[:, None]) // CORE_PS + 1 + late

    def available_edge(self, frame):
        """First core edge at which the FIFO output register can load frame F"""
        return self.first_edge(self.write_time(frame), self.link_late) + 2

    def edge_time(self, edge):
        return self.core_phase[:, None] + edge * CORE_PS

    def late_of(self, frame):
        """Resolution of each frame's write pointer: the link's own, or drawn per crossing when late_draws is set"""
        drawn = ((frame * 2654435761 + self.late_draws[:, None] * 40503 + np.arange(LINKS) * 9973) >> 11) & 1
        return np.where(self.late_draws[:, None] != 0, drawn, self.link_late)

    def toggle_edge(self, count):
        """Core edge 1 of count n (first edge that samples its toggle)"""
        drawn = ((count * 2654435761 + self.late_draws * 40503 + 7) >> 11) & 1
        late = np.where(self.late_draws != 0, drawn, self.toggle_late)
        return ((self.toggle_ps + count * COUNT_PS - self.core_phase) // CORE_PS + 1 + late)


class Result:
    pass



def _take(array, index):
    return np.take_along_axis(array, index[:, :, None], 2)[:, :, 0]


def _put(array, index, values):
    np.put_along_axis(array, index[:, :, None], values[:, :, None], 2)


def simulate(batch, edges, version="1.0", contention=True, trace=False, settle_edges=0, reversed_arbiter=None):
    """Run the crossbar for a number of core edges

    Figures count from settle_edges on. Lateness is taken against the transfer edges that an unstalled
    serializer would have had with the same arrivals. With trace, row 0's ports are kept per edge.
    """
    if version not in VERSIONS:
        raise ValueError(f"unknown version {version}")
    n = batch.size
    rows = np.arange(n)
    link_index = np.arange(LINKS)
    link_bits = (1 << link_index).astype(np.int16)
    ring = 32

    # Serializers and FIFO read sides
    frame_valid = np.zeros((n, LINKS), dtype=bool)
    pending = np.zeros((n, LINKS), dtype=np.int16)
    ready = np.zeros((n, LINKS), dtype=bool)
    valid = np.zeros((n, LINKS), dtype=bool)
    req_dest = np.zeros((n, LINKS), dtype=np.int16)
    req_stream = np.zeros((n, LINKS), dtype=np.int16)
    req_frame = np.zeros((n, LINKS), dtype=np.int64)
    frame_reg = np.zeros((n, LINKS), dtype=np.int64)
    out_valid = np.zeros((n, LINKS), dtype=bool)
    out_frame = np.zeros((n, LINKS), dtype=np.int64)
    read_pointer = np.zeros((n, LINKS), dtype=np.int64)

    # FIFO entries with their frame and the first core edge that can load each, and the read pointer
    # history that the write side sees through its synchronizer
    depth = 8
    entry_frame = np.zeros((n, LINKS, 16), dtype=np.int64)
    entry_edge = np.zeros((n, LINKS, 16), dtype=np.int64)
    written = np.zeros((n, LINKS), dtype=np.int64)
    next_frame = batch.link_start.copy()
    drops = np.zeros((n, LINKS), dtype=np.int64)
    first_drop = np.full((n, LINKS), -1, dtype=np.int64)
    history = np.zeros((n, LINKS, ring), dtype=np.int64)
    pointer_lag = (2 + batch.pointer_late[:, None]) * LINK_PS

    # Arbiters and the resampler output register
    memory_last = batch.memory_last.copy()
    resampler_last = batch.resampler_last.copy()
    rs_valid = np.zeros(n, dtype=bool)
    rs_memory = np.zeros(n, dtype=np.int16)
    rs_tag = np.zeros((n, 2), dtype=np.int64)

    # Resampler rounds, one at a time. A round spans 7 edges, and counts begin 8 or 9 edges apart, or 7 when the
    # toggle's synchronizer is late on one count and early on the next, so two rounds never overlap.
    count_next = batch.count_start.copy()
    round_edge = np.full(n, -(1 << 40), dtype=np.int64)
    round_count = np.zeros(n, dtype=np.int64)

    # Unstalled transfer edges by frame
    unstalled = np.zeros((n, LINKS, ring), dtype=np.int64)
    unstalled_last = np.full((n, LINKS), -(1 << 40), dtype=np.int64)
    count = np.array([bin(v).count("1") for v in range(64)])
    step = np.maximum(count[batch.active], 1) + 1

    # The fixed design issues every target of a frame at once, one stream per target and cycle
    fix = version == "fix"
    pipe = version == "pipe"
    parallel = fix or pipe
    targets = MEMORIES + 1

    def target_tables(dest, active):
        masks = np.zeros(dest.shape[:2] + (targets,), dtype=np.int16)
        for t in range(targets):
            for st in range(STREAMS):
                masks[:, :, t] |= (((dest[:, :, st] == t) & ((active >> st) & 1).astype(bool)) << st).astype(np.int16)
        rank = np.zeros(dest.shape, dtype=np.int64)
        for st in range(STREAMS):
            same = np.zeros(dest.shape[:2], dtype=np.int64)
            for earlier in range(st):
                same += (dest[:, :, earlier] == dest[:, :, st]) & ((active >> earlier) & 1).astype(bool)
            rank[:, :, st] = same
        widest = np.max(count[np.maximum(masks, 0)], axis=2)
        return masks, rank, np.maximum(widest, 1) + 1

    # Route writes, each in effect from the cycle after its edge (the route decode register)
    dest_now = batch.dest.copy()
    active_now = batch.active.copy()
    value_now = np.array([s.routes for s in batch.setups], dtype=np.int64).reshape(n, LINKS, STREAMS)
    req_value = np.zeros((n, LINKS), dtype=np.int64)

    # Route values as the pipelined picks read them, two cycles before their select
    value_picked = value_now.copy()
    value_select = value_now.copy()
    if parallel:
        target_mask, rank, step = target_tables(dest_now, active_now)

    # Pipelined crossbar: picks and requests per link and target, grants per memory and resampler input
    pick_q = np.zeros((n, LINKS, targets), dtype=np.int16)
    request_q = np.zeros((n, LINKS, targets), dtype=bool)
    grant_q = np.full((n, targets), NONE, dtype=np.int16)
    grant_stream = np.zeros((n, targets), dtype=np.int16)
    changes = {}
    for row, setup in enumerate(batch.setups):
        for change_edge, entry, value in setup.route_changes:
            changes.setdefault(change_edge + 1, []).append((row, entry, value))

    # Figures
    stall_total = np.zeros((n, LINKS), dtype=np.int64)
    pair_stalls = np.zeros((n, LINKS, ring), dtype=np.int64)
    pair_seen = np.full((n, LINKS, ring), -1, dtype=np.int64)
    worst_pair = np.zeros((n, LINKS), dtype=np.int64)
    worst_pair_at = np.zeros((n, LINKS), dtype=np.int64)
    lateness = np.full((n, LINKS, STREAMS, 2), -1, dtype=np.int64)
    write_from_release = np.full((n, LINKS, STREAMS, 2), -(1 << 40), dtype=np.int64)
    earliest_write = np.full((n, LINKS, STREAMS, 2), 1 << 40, dtype=np.int64)
    level_max = np.zeros((n, LINKS), dtype=np.int64)
    served = np.zeros((n, LINKS), dtype=np.int64)
    ports = []
    tables = [ROUND_ROBIN] * MEMORIES
    if reversed_arbiter is not None:
        tables[reversed_arbiter] = REVERSED_ROUND_ROBIN

    for edge in range(1, edges + 1):
        counted = edge > settle_edges
        for row, entry, value in changes.get(edge, ()):
            enable, resampled, _, port, carrier = decode_route(value)
            link, stream = entry // STREAMS, entry % STREAMS
            dest_now[row, link, stream] = (RESAMPLER if resampled else memory_of(port, carrier)) if enable else NONE
            value_now[row, link, stream] = value
            active_now[row, link] = (active_now[row, link] & ~(1 << stream)) | (enable << stream)
            step[row, link] = max(count[active_now[row, link]], 1) + 1
            if parallel:
                masks, ranks, steps = target_tables(dest_now[row:row + 1], active_now[row:row + 1])
                target_mask[row], rank[row], step[row] = masks[0], ranks[0], steps[0]

        # Resampler output offered in the cycle before this edge
        upcoming = batch.toggle_edge(count_next)
        begin = upcoming + RS_OFFER <= edge - 1
        round_edge = np.where(begin, upcoming, round_edge)
        round_count = np.where(begin, count_next, round_count)
        count_next = count_next + begin
        offset = edge - 1 - RS_OFFER - round_edge
        channel = np.clip(offset // RS_SPACING, 0, CHANNELS - 1)
        offer_memory = batch.rs_mem[rows, channel]
        offer = (offset >= 0) & (offset % RS_SPACING == 0) & (offset < RS_SPACING * CHANNELS)
        offer &= offer_memory != NONE

        # FIFO read side
        available = (read_pointer < written) & (_take(entry_edge, read_pointer % 16) <= edge)
        # A FIFO mutant loads its output register only while the crossbar is ready
        load = available & ((~out_valid & ~batch.fifo_mutant) | ready)
        transfer = out_valid & ready

        # Registered picks and requests per target, with their successors worked out beside them
        if pipe:
            candidates = np.where(frame_valid, pending & active_now, 0).astype(np.int16)
            streams = np.where(frame_valid, candidates, active_now).astype(np.int16)
            wanted = candidates[:, :, None] & target_mask
            held = streams[:, :, None] & target_mask
            after = wanted & ~pick_q
            pick_after = (after & -after).astype(np.int16)
            pick_held = (held & -held).astype(np.int16)
            last_pick = after == 0
            request_held = (frame_valid | transfer)[:, :, None] & (held != 0)

            # Write arbiters: the resampler slot is reserved one cycle ahead, from its output queue, and a
            # granted link is selected into the write register one cycle after its grant
            granted_target = np.zeros((n, LINKS, targets), dtype=bool)
            new_grant = np.full((n, targets), NONE, dtype=np.int16)
            new_stream = np.zeros((n, targets), dtype=np.int16)
            memory_enable = np.zeros((n, MEMORIES), dtype=bool)
            memory_winner = np.full((n, MEMORIES), NONE, dtype=np.int16)
            memory_resampler = np.zeros((n, MEMORIES), dtype=bool)
            memory_tags = [None] * MEMORIES
            for m in range(MEMORIES):
                request = (request_q[:, :, m] * link_bits).sum(axis=1)
                reserved = offer & (offer_memory == m)
                winner = np.where(reserved, NONE, tables[m][memory_last[:, m], request])
                memory_last[:, m] = np.where(winner != NONE, winner, memory_last[:, m])
                granted_target[:, :, m] = winner[:, None] == link_index[None, :]
                new_grant[:, m] = winner
                new_stream[:, m] = np.where(winner != NONE, pick_q[rows, np.maximum(winner, 0), m], 0)
                resampler_here = rs_valid & (rs_memory == m)
                memory_resampler[:, m] = resampler_here
                memory_winner[:, m] = np.where(resampler_here, NONE, grant_q[:, m])
                memory_enable[:, m] = resampler_here | (grant_q[:, m] != NONE)
                if trace and memory_winner[0, m] != NONE:
                    l0 = int(grant_q[0, m])
                    st = int(LOWEST[grant_stream[0, m]])
                    memory_tags[m] = (st, int(frame_reg[0, l0]), int(value_select[0, l0, st]))

            # Resampler input arbiter, its select one cycle after the grant
            rs_request = (request_q[:, :, RESAMPLER] * link_bits).sum(axis=1)
            winner = ROUND_ROBIN[resampler_last, rs_request]
            resampler_last = np.where(rs_request != 0, winner, resampler_last).astype(np.int16)
            granted_target[:, :, RESAMPLER] = winner[:, None] == link_index[None, :]
            new_grant[:, RESAMPLER] = winner
            new_stream[:, RESAMPLER] = np.where(winner != NONE, pick_q[rows, np.maximum(winner, 0), RESAMPLER], 0)
            rs_in_tag = None
            if trace and grant_q[0, RESAMPLER] != NONE:
                l0 = int(grant_q[0, RESAMPLER])
                st = int(LOWEST[grant_stream[0, RESAMPLER]])
                rs_in_tag = (l0, st, int(frame_reg[0, l0]), int(value_select[0, l0, st]))
            rs_winner = grant_q[:, RESAMPLER]
            rs_request = (rs_winner != NONE).astype(np.int16)
            grant_q, grant_stream = new_grant, new_stream

            # Retire the granted streams; the frame is done when every requesting target takes its last now
            live = granted_target & frame_valid[:, :, None]
            retired = np.bitwise_or.reduce(np.where(granted_target, pick_q, 0), axis=2).astype(np.int16)
            finished = (~request_q | (granted_target & last_pick)).all(axis=2)
            frame_done = ~frame_valid | finished
            granted_bits = np.bitwise_or.reduce(np.where(live, pick_q, 0), axis=2).astype(np.int16)
            valid = frame_valid & request_q.any(axis=2)
            req_frame = frame_reg
            granted = granted_bits != 0
            waiting_fix = (request_q & ~granted_target).any(axis=2)
        else:
            # Serializer (1.0), or one request per target straight from the frame register (fixed design)
            if fix:
                candidates = np.where(frame_valid, pending & active_now, 0).astype(np.int16)
                target_pick = LOWEST[candidates[:, :, None] & target_mask]
                link_request = target_pick >= 0
            candidates = pending & active_now if not fix else candidates
            pick = LOWEST[candidates]
            pick_safe = np.maximum(pick, 0)
            pick_bit = np.where(pick >= 0, 1 << pick_safe, 0).astype(np.int16)
            remaining = candidates & ~pick_bit
            next_valid = frame_valid & (candidates != 0)
            next_dest = np.where(pick >= 0, dest_now[rows[:, None], link_index[None, :], pick_safe], 0)

            # Write arbiters, the resampler output first
            granted = np.zeros((n, LINKS), dtype=bool)
            memory_enable = np.zeros((n, MEMORIES), dtype=bool)
            memory_winner = np.full((n, MEMORIES), NONE, dtype=np.int16)
            memory_resampler = np.zeros((n, MEMORIES), dtype=bool)
            memory_tags = [None] * MEMORIES
            granted_bits = np.zeros((n, LINKS), dtype=np.int16)
            for m in range(MEMORIES):
                wants = link_request[:, :, m] if fix else valid & (req_dest == m)
                request = (wants * link_bits).sum(axis=1)
                resampler_here = rs_valid & (rs_memory == m)
                if contention:
                    winner = np.where(resampler_here, NONE, tables[m][memory_last[:, m], request])
                    granted |= winner[:, None] == link_index[None, :]
                else:
                    winner = tables[m][memory_last[:, m], request]
                    granted |= wants
                memory_enable[:, m] = resampler_here | (request != 0)
                memory_winner[:, m] = winner
                memory_resampler[:, m] = resampler_here
                memory_last[:, m] = np.where(winner != NONE, winner, memory_last[:, m])
                if fix:
                    win = (winner[:, None] == link_index[None, :]) if contention else wants
                    granted_bits |= np.where(win, 1 << np.maximum(target_pick[:, :, m], 0), 0).astype(np.int16)
                if trace and winner[0] != NONE:
                    l0 = int(winner[0])
                    if fix:
                        st = int(target_pick[0, l0, m])
                        memory_tags[m] = (st, int(frame_reg[0, l0]), int(value_now[0, l0, st]))
                    else:
                        memory_tags[m] = (int(req_stream[0, l0]), int(req_frame[0, l0]), int(req_value[0, l0]))

            # Resampler input arbiter
            wants = link_request[:, :, RESAMPLER] if fix else valid & (req_dest == RESAMPLER)
            rs_request = (wants * link_bits).sum(axis=1)
            rs_winner = ROUND_ROBIN[resampler_last, rs_request]
            if contention:
                granted |= rs_winner[:, None] == link_index[None, :]
            else:
                granted |= wants
            resampler_last = np.where(rs_request != 0, rs_winner, resampler_last).astype(np.int16)
            if fix:
                win = (rs_winner[:, None] == link_index[None, :]) if contention else wants
                granted_bits |= np.where(win, 1 << np.maximum(target_pick[:, :, RESAMPLER], 0), 0).astype(np.int16)
                valid = frame_valid & (candidates != 0)
                req_frame = frame_reg
                granted = granted_bits != 0
                waiting_fix = (link_request & ~((granted_bits[:, :, None] >> np.maximum(target_pick, 0)) & 1).astype(bool)
                               ).any(axis=2)
            rs_in_tag = None
            if trace and rs_request[0]:
                l0 = int(rs_winner[0])
                if fix:
                    st = int(target_pick[0, l0, RESAMPLER])
                    rs_in_tag = (l0, st, int(frame_reg[0, l0]), int(value_now[0, l0, st]))
                else:
                    rs_in_tag = (l0, int(req_stream[0, l0]), int(req_frame[0, l0]), int(req_value[0, l0]))

        # Stalls per frame pair
        waiting = waiting_fix if parallel else valid & ~granted
        pair = req_frame // 2
        slot = pair % ring
        seen = _take(pair_seen, slot)
        fresh = valid & (seen != pair)
        old = _take(pair_stalls, slot)
        flush = fresh & (seen >= 0) & counted & (old > worst_pair)
        worst_pair = np.where(flush, old, worst_pair)
        worst_pair_at = np.where(flush, seen, worst_pair_at)
        _put(pair_stalls, slot, np.where(fresh, 0, old) + waiting)
        _put(pair_seen, slot, np.where(valid, pair, seen))
        stall_total += waiting & counted

        # Lateness and write time of every granted request
        done = valid & granted
        if parallel and counted and granted_bits.any():
            base = _take(unstalled, frame_reg % ring)
            write = batch.edge_time(edge + MACRO_LAG + pipe) - batch.release_time(frame_reg)
            parity = frame_reg % 2
            for st in range(STREAMS):
                sel = np.nonzero((granted_bits >> st) & 1)
                if sel[0].size:
                    index = (sel[0], sel[1], st, parity[sel])
                    late = edge - (base[sel] + 1 + rank[sel[0], sel[1], st])
                    lateness[index] = np.maximum(lateness[index], late)
                    write_from_release[index] = np.maximum(write_from_release[index], write[sel])
                    earliest_write[index] = np.minimum(earliest_write[index], write[sel])
        elif counted and done.any():
            base = _take(unstalled, req_frame % ring)
            position = BELOW[active_now, req_stream]
            late = edge - (base + 2 + position)
            write = batch.edge_time(edge + MACRO_LAG) - batch.release_time(req_frame)
            parity = req_frame % 2
            for l in range(LINKS):
                sel = np.nonzero(done[:, l])[0]
                if sel.size:
                    index = (sel, l, req_stream[sel, l], parity[sel, l])
                    lateness[index] = np.maximum(lateness[index], late[sel, l])
                    write_from_release[index] = np.maximum(write_from_release[index], write[sel, l])
                    earliest_write[index] = np.minimum(earliest_write[index], write[sel, l])

        if trace:
            saved = dict(memory_enable=memory_enable[0].copy(), memory_winner=memory_winner[0].copy(),
                         memory_resampler=memory_resampler[0].copy(), memory_tags=memory_tags, rs_in_tag=rs_in_tag,
                         rs_tag=(int(rs_tag[0, 0]), int(rs_tag[0, 1]), int(rs_memory[0])),
                         rs_in=int(rs_winner[0]) if rs_request[0] else NONE,
                         smp_valid=out_valid[0].copy(), smp_frame=out_frame[0].copy(),
                         rs_out=(bool(offer[0]), int(channel[0]), int(round_count[0])))

        # Frame registers of the fixed design
        if fix:
            remaining = candidates & ~granted_bits
            frame_done = ~frame_valid | (remaining == 0)
            pending = np.where(transfer, 63, np.where(frame_done, pending, remaining)).astype(np.int16)
            ready_next = ~transfer & (~frame_valid | frame_done)
            frame_valid = np.where(transfer, True, np.where(frame_done, False, frame_valid))
            frame_reg = np.where(transfer, out_frame, frame_reg)

        # Registers of the pipelined design
        if pipe:
            pick_q = np.where(live, pick_after, pick_held).astype(np.int16)
            request_q = np.where(live, ~last_pick, request_held)
            ready_next = ~transfer & frame_done
            pending = np.where(transfer, 63, candidates & ~retired).astype(np.int16)
            frame_valid = transfer | ~frame_done
            frame_reg = np.where(transfer, out_frame, frame_reg)
            value_select = value_picked
            value_picked = value_now.copy()

        # Serializer registers
        if not parallel:
            advance = ~valid | granted
            frame_done = ~frame_valid | (candidates == 0) | (advance & (remaining == 0))
            pending = np.where(transfer, 63, np.where(frame_done, pending, np.where(advance, remaining, pending)))
            pending = pending.astype(np.int16)
            ready_next = ~transfer & (~frame_valid | frame_done)
            frame_valid = np.where(transfer, True, np.where(frame_done, False, frame_valid))
            valid = np.where(advance, next_valid, valid)
            req_dest = np.where(advance, next_dest, req_dest).astype(np.int16)
            req_stream = np.where(advance, pick_safe, req_stream).astype(np.int16)
            if trace:
                req_value = np.where(advance, value_now[rows[:, None], link_index[None, :], pick_safe], req_value)
            req_frame = np.where(advance, frame_reg, req_frame)
            frame_reg = np.where(transfer, out_frame, frame_reg)

        # FIFO output register, and the unstalled transfer edge of each frame it loads
        if load.any():
            base = np.maximum(_take(entry_edge, read_pointer % 16) + 1, unstalled_last + step)
            slot = _take(entry_frame, read_pointer % 16) % ring
            _put(unstalled, slot, np.where(load, base, _take(unstalled, slot)))
            unstalled_last = np.where(load, base, unstalled_last)
        out_valid = np.where(load, True, np.where(ready, False, out_valid))
        out_frame = np.where(load, _take(entry_frame, read_pointer % 16), out_frame)
        read_pointer = read_pointer + load
        served += load & counted
        history[:, :, edge % ring] = read_pointer
        ready = ready_next

        # Resampler output register
        rs_valid = offer
        rs_memory = np.where(offer, offer_memory, rs_memory).astype(np.int16)
        rs_tag = np.where(offer[:, None], np.stack([channel, round_count], axis=1), rs_tag)

        # FIFO writes before the next edge. The full check at link edge k sees the read pointer as it stood at
        # link edge k - 2, so it counts the loads at core edges before that time.
        write = batch.write_time(next_frame)
        due = (write < batch.edge_time(edge + 1)) & (next_frame < batch.link_frames)
        if due.any():
            seen_edge = -((batch.core_phase[:, None] - (write - pointer_lag)) // CORE_PS) - 1
            seen = np.where(seen_edge >= 1, _take(history, np.maximum(seen_edge, 0) % ring), 0)
            full = written - seen >= depth
            accept = due & ~full
            dropped = due & full
            drops += dropped
            first_drop = np.where(dropped & (first_drop < 0), next_frame, first_drop)
            slot = written % 16
            _put(entry_frame, slot, np.where(accept, next_frame, _take(entry_frame, slot)))
            _put(entry_edge, slot, np.where(accept, batch.first_edge(write, batch.late_of(next_frame)) + 2,
                                            _take(entry_edge, slot)))
            written = written + accept
            level_max = np.where(accept & counted, np.maximum(level_max, written - seen), level_max)
            next_frame = next_frame + due

        if trace:
            saved["ready"] = ready[0].copy()
            ports.append(saved)

    # Pairs still open at the end
    for k in range(ring):
        old = pair_stalls[:, :, k]
        flush = (pair_seen[:, :, k] >= 0) & (old > worst_pair)
        worst_pair = np.where(flush, old, worst_pair)
        worst_pair_at = np.where(flush, pair_seen[:, :, k], worst_pair_at)

    result = Result()
    result.stall_total = stall_total
    result.pairs = served / 2.0
    result.rate = stall_total / np.maximum(served / 2.0, 1.0)
    result.worst_pair = worst_pair
    result.worst_pair_at = worst_pair_at
    result.lateness = lateness
    result.write_from_release = write_from_release
    result.earliest_write = earliest_write
    result.level_max = level_max
    result.frames = read_pointer
    result.drops = drops
    result.first_drop = first_drop
    result.ports = ports
    return result


# Latest direct write of the delay range (2 link and 16 core cycles from release) and the margin that each
# carrier's direct low end keeps with it, in ps
LATEST_WRITE_PS = 2 * LINK_PS + 16 * CORE_PS
GUARD_PS = 350


def low_end_margin_ps(carrier):
    start = (-1, 15, 31, 44, 60, 76)[carrier]
    latest = LATEST_WRITE_PS / CPRI_PS
    low_end = int((latest + 0.13 + 77 - start) // 3) + 1
    return (3 * low_end - (latest + 77 - start)) * CPRI_PS


def random_setup(rng, family, phases):
    """A legal map of a family ('direct' or 'mixed') with clock phases of a kind ('bench', 'window', 'any')"""
    slots = [(p, c) for p in range(4) for c in range(6)]
    order = rng.permutation(len(slots))
    slots = [slots[k] for k in order]
    routes = [0] * 24
    rs_ctrl = [0] * 4
    if family == "direct":
        for e in range(24):
            routes[e] = route_value("direct", port=slots[e][0], carrier=slots[e][1])
    else:
        channels = [ch for ch in range(4) if rng.random() < 0.8]
        for ch in channels:
            port, carrier = slots.pop()
            rs_ctrl[ch] = rs_ctrl_value(port, carrier)
        entries = rng.permutation(24)
        free_channels = list(rng.permutation(4))
        for e in entries:
            draw = rng.random()
            if draw < 0.12 and free_channels:
                routes[e] = route_value("resampled", channel=int(free_channels.pop()))
            elif draw < 0.92 and slots:
                port, carrier = slots.pop()
                routes[e] = route_value("direct", port=port, carrier=carrier)
    late = [int(v) for v in rng.integers(0, 2, LINKS)]
    if phases == "early":
        late = [0] * LINKS
    if phases in ("bench", "early"):
        write = [610 + 10 * l + 12 * LINK_PS for l in range(LINKS)]
        toggle = write[0] - 2 * LINK_PS - 10
        memory_last, resampler_last = [3] * 8, 3
    else:
        span = PAIR_PS if phases == "any" else LINK_PS
        write = [12 * LINK_PS + int(v) for v in rng.integers(0, span, LINKS)]
        toggle = write[0] - 2 * LINK_PS + int(rng.integers(0, COUNT_PS))
        memory_last = [int(v) for v in rng.integers(0, 4, 8)]
        resampler_last = int(rng.integers(0, 4))
    early = phases == "early"
    draws = int(rng.integers(1, 1 << 20)) if phases == "jitter" else 0
    return Setup(routes, rs_ctrl, link_write_ps=write, link_late=late, toggle_ps=toggle,
                 toggle_late=0 if early else int(rng.integers(0, 2)), memory_last=memory_last,
                 resampler_last=resampler_last, pointer_late=0 if early else int(rng.integers(0, 2)),
                 late_draws=draws)


def figures(setup, result, row):
    """Summary of one row: rates, worst pair, lateness and margins per carrier, FIFO level and drops"""
    dest = setup.destinations()
    out = dict(rate=[round(float(v), 3) for v in result.rate[row]],
               worst_pair=result.worst_pair[row].tolist(), level=result.level_max[row].tolist(),
               drops=result.drops[row].tolist())
    carrier_late = [-1] * 6
    carrier_margin = [None] * 6
    for e, value in enumerate(setup.routes):
        enable, resampled, _, _, carrier = decode_route(value)
        link, stream = e // STREAMS, e % STREAMS
        if not enable or resampled:
            continue
        late = int(result.lateness[row, link, stream].max())
        write = int(result.write_from_release[row, link, stream].max())
        carrier_late[carrier] = max(carrier_late[carrier], late)
        if write > 0:
            margin = low_end_margin_ps(carrier) + LATEST_WRITE_PS - write
            if carrier_margin[carrier] is None or margin < carrier_margin[carrier]:
                carrier_margin[carrier] = int(margin)
    out["carrier_lateness"] = carrier_late
    out["carrier_margin_ps"] = carrier_margin
    out["stream_lateness"] = result.lateness[row].max(axis=2).tolist()
    out["stream_write_ps"] = result.write_from_release[row].tolist()
    out["stream_earliest_ps"] = result.earliest_write[row].tolist()
    out["dest"] = dest.tolist()
    return out


def search(seed, family, phases, count, edges, settle, version="1.0"):
    import json
    rng = np.random.default_rng(seed)
    setups = []
    for _ in range(count):
        while True:
            setup = random_setup(rng, family, phases)
            if not check_routes(setup.routes, setup.rs_ctrl):
                break
        setups.append(setup)
    result = simulate(Batch(setups), edges, version=version, settle_edges=settle)
    rows = []
    for row, setup in enumerate(setups):
        item = figures(setup, result, row)
        item.update(routes=setup.routes, rs_ctrl=setup.rs_ctrl, link_write_ps=setup.link_write_ps,
                    link_late=setup.link_late, toggle_ps=setup.toggle_ps, toggle_late=setup.toggle_late,
                    memory_last=setup.memory_last, resampler_last=setup.resampler_last,
                    pointer_late=setup.pointer_late)
        rows.append(item)
    return rows


def load_case(name):
    import json
    from pathlib import Path
    path = Path(__file__).resolve().parent.parent / "tests/cases/xbar_maps.json"
    return json.loads(path.read_text())[name]


def target_margin(case, result):
    link, stream = case["target"]
    carrier = decode_route(case["routes"][STREAMS * link + stream])[4]
    write = result.write_from_release[:, link, stream, 0]
    return write, low_end_margin_ps(carrier) + LATEST_WRITE_PS - write


def robust(name, version, seed, mutant=None, offsets=True):
    """A stored map from drawn starts, route writes in traffic and link offsets"""
    case = load_case(name)
    rng = np.random.default_rng(seed)
    report = []
    marks = [int(l == mutant) for l in range(LINKS)]

    def simulate_marked(setups, edges, settle):
        for setup in setups:
            setup.fifo_mutant = marks
        return simulate(Batch(setups), edges, version=version, settle_edges=settle)

    # Staggered releases and drawn arbiter states, row 0 from reset
    setups = variations(case["routes"], case["rs_ctrl"], [0] * LINKS, rng, 40)
    result = simulate_marked(setups, 5200, 2200)
    write, margin = target_margin(case, result)
    report.append(("staggered starts and arbiter states", len(setups), result, write, margin))

    # Routes written one by one in traffic, in the bench's loop order
    setups = []
    for k in range(45):
        base = variations(case["routes"], case["rs_ctrl"], [0] * LINKS, rng, 2)[k % 2]
        spacing = (25, 50, 100)[k % 3]
        first = int(rng.integers(0, 1500))
        base.routes = [0] * 24
        base.route_changes = [(first + spacing * e, e, case["routes"][e]) for e in range(24)]
        setups.append(base)
    result = simulate_marked(setups, 7000, 4500)
    write, margin = target_margin(case, result)
    report.append(("routes written in traffic", len(setups), result, write, margin))

    # Link clock offsets drawn up to a span
    for span in (100, CORE_PS, LINK_PS) if offsets else ():
        setups = []
        for _ in range(200):
            offsets = [0] + [int(v) for v in rng.integers(0, span, LINKS - 1)]
            setups += variations(case["routes"], case["rs_ctrl"], offsets, rng, 1)
        result = simulate_marked(setups, 5200, 2200)
        write, margin = target_margin(case, result)
        report.append((f"offsets drawn in 0 to {span} ps", len(setups), result, write, margin))

    for what, count, result, write, margin in report:
        dropping = int((result.drops.sum(axis=1) > 0).sum())
        label = "" if mutant is None else f", FIFO mutant on link {mutant}"
        print(f"xbar_cycle: {name} ({version}{label}), {what}: {count} runs, {dropping} drop frames, "
              f"target write {int(write.min())} to {int(write.max())} ps from release, margin below 0 in "
              f"{int((margin < 0).sum())}, below {GUARD_PS} ps in {int((margin < GUARD_PS).sum())}, "
              f"FIFO level up to {int(result.level_max.max())}", flush=True)


def from_reset(name, version):
    """Per-window figures of a stored map from reset at the bench's link phases"""
    case = load_case(name)
    setup = variations(case["routes"], case["rs_ctrl"], [0] * LINKS, np.random.default_rng(0), 1)[0]
    for edges in (300, 600, 900, 1200, 1500, 2000, 3000, 5200):
        result = simulate(Batch([setup]), edges, version=version, settle_edges=edges - 300)
        print(f"xbar_cycle: {name} ({version}) edges {edges - 300} to {edges}: stalls per pair "
              f"{np.round(result.rate[0], 2).tolist()}, lateness {result.lateness[0].max(axis=(1, 2)).tolist()}, "
              f"level {result.level_max[0].tolist()}, drops so far {result.drops[0].tolist()}", flush=True)


# Write lead that the bench requires at the memory pins: a late synchronizer's core cycle and the guard
BENCH_LEAD_PS = CORE_PS + GUARD_PS


def mutant_search(seed, family, phases, count, mutant_links=(3, 2), version="1.0"):
    """Maps where a link's FIFO output-register mutant gives a port-visible difference

    Each map runs unmutated and with the mutant on each listed link. A stream kills a mutant when, fed into
    carrier 1 or 4 at its low end, it leads its read by the bench's margin unmutated and not with the mutant, or
    when the mutant drops frames and the original does not.
    """
    rng = np.random.default_rng(seed)
    maps = []
    while len(maps) < count:
        setup = random_setup(rng, family, phases)
        if not check_routes(setup.routes, setup.rs_ctrl):
            maps.append(setup)
    rows = []
    for setup in maps:
        rows.append(setup)
        for link in mutant_links:
            copy = Setup(setup.routes, setup.rs_ctrl, link_write_ps=setup.link_write_ps, link_late=setup.link_late,
                         toggle_ps=setup.toggle_ps, toggle_late=setup.toggle_late, memory_last=setup.memory_last,
                         resampler_last=setup.resampler_last, pointer_late=setup.pointer_late,
                         fifo_mutant=[int(l == link) for l in range(LINKS)])
            rows.append(copy)
    result = simulate(Batch(rows), 5000, version=version, settle_edges=1500)
    width = 1 + len(mutant_links)
    dest = np.stack([setup.destinations() for setup in maps])
    direct = (dest >= 0) & (dest < MEMORIES)
    latest = result.write_from_release.max(axis=3)
    for j, link in enumerate([None] + list(mutant_links)):
        part = latest[j::width]
        label = "design" if link is None else f"mutant on link {link}"
        print(f"xbar_cycle: {version} {label}: latest direct write {int(part[direct].max())} ps from release, "
              f"{int(result.drops[j::width].sum())} frames dropped, FIFO level up to "
              f"{int(result.level_max[j::width].max())}", flush=True)
    lead = low_end_margin_ps(1) + LATEST_WRITE_PS - result.write_from_release.max(axis=3)
    kills = []
    for k, setup in enumerate(maps):
        base = k * width
        for j, link in enumerate(mutant_links):
            row = base + 1 + j
            dropped = bool(result.drops[row].sum() > 0 and result.drops[base].sum() == 0)
            good = (lead[base] >= BENCH_LEAD_PS) & (lead[row] < BENCH_LEAD_PS) & (result.drops[base].sum() == 0)
            if dropped or good.any():
                ls = np.argwhere(good)
                pick = min(ls.tolist(), key=lambda x: lead[row][x[0], x[1]]) if len(ls) else None
                kills.append(dict(link=link, dropped=dropped, stream=pick, routes=setup.routes,
                                  rs_ctrl=setup.rs_ctrl, link_write_ps=setup.link_write_ps,
                                  link_late=setup.link_late, toggle_ps=setup.toggle_ps,
                                  lead_original=int(lead[base][tuple(pick)]) if pick else None,
                                  lead_mutant=int(lead[row][tuple(pick)]) if pick else None,
                                  drops_mutant=result.drops[row].tolist()))
    return kills


def summary(pattern):
    """Table rows of search output files, split into bounded maps and runaways (drops, or a FIFO at 4 or more)"""
    import glob
    import json
    groups = {}
    for path in sorted(glob.glob(pattern)):
        key = ", ".join(path.rsplit("/", 1)[-1].split("_")[1:3])
        with open(path) as handle:
            groups.setdefault(key, []).extend(json.loads(line) for line in handle)
    print("| Family, phases | Maps | Runaways | Dropping | Bounded: worst rate | worst pair | worst lateness | "
          "max FIFO level | below 0.35 ns / wrong sample | Runaway: worst rate | worst lateness |")
    print("| --- " * 11 + "|")
    for key, rows in sorted(groups.items()):
        runaway = [r for r in rows if max(r["drops"]) > 0 or max(r["level"]) >= 4]
        bounded = [r for r in rows if r not in runaway]
        guard = sum(1 for r in bounded if any(v is not None and v < GUARD_PS for v in r["carrier_margin_ps"]))
        wrong = sum(1 for r in bounded if any(v is not None and v < 0 for v in r["carrier_margin_ps"]))
        worst = lambda items, field: max((max(r[field]) for r in items), default=None)
        print(f"| {key} | {len(rows)} | {len(runaway)} | {sum(1 for r in runaway if max(r['drops']) > 0)} | "
              f"{worst(bounded, 'rate')} | {worst(bounded, 'worst_pair')} | {worst(bounded, 'carrier_lateness')} | "
              f"{worst(bounded, 'level')} | {guard} / {wrong} | {worst(runaway, 'rate')} | "
              f"{worst(runaway, 'carrier_lateness')} |")
    rows = [r for items in groups.values() for r in items if max(r["drops"]) == 0 and max(r["level"]) < 4]
    late = np.max([r["stream_lateness"] for r in rows], axis=0)
    print("bounded lateness per link and stream:", late.tolist())
    print("bounded lateness per carrier:", [max(r["carrier_lateness"][c] for r in rows) for c in range(6)])
    # Write times from release and resampler input lateness, over every map of the pattern
    every = [r for items in groups.values() for r in items]
    latest = [-(1 << 40), -(1 << 40)]
    earliest = 1 << 40
    resampled = -1
    for r in every:
        for l in range(LINKS):
            for s in range(STREAMS):
                target = r["dest"][l][s]
                if 0 <= target < MEMORIES:
                    for parity in range(2):
                        latest[parity] = max(latest[parity], r["stream_write_ps"][l][s][parity])
                        earliest = min(earliest, r["stream_earliest_ps"][l][s][parity])
                elif target == RESAMPLER:
                    resampled = max(resampled, r["stream_lateness"][l][s])
    print(f"latest direct write from release: {latest[0]} ps (even frame), {latest[1]} ps (odd frame); earliest "
          f"{earliest} ps; worst resampler input lateness {resampled} core cycles")
    print("bounded low-end margin per carrier (ps):",
          [min((r["carrier_margin_ps"][c] for r in rows if r["carrier_margin_ps"][c] is not None), default=None)
           for c in range(6)])


def main():
    import argparse
    import json
    import time
    parser = argparse.ArgumentParser(description="crossbar cycle model")
    sub = parser.add_subparsers(dest="command", required=True)
    run = sub.add_parser("random", help="random legal maps, phases and arbiter states")
    run.add_argument("--seed", type=int, default=1)
    run.add_argument("--family", choices=("direct", "mixed"), default="direct")
    run.add_argument("--phases", choices=("bench", "early", "window", "any", "jitter"), default="window")
    run.add_argument("--count", type=int, default=1000)
    run.add_argument("--edges", type=int, default=3000)
    run.add_argument("--settle", type=int, default=500)
    run.add_argument("--out", required=True)
    run.add_argument("--version", choices=VERSIONS, default="1.0")
    kill = sub.add_parser("mutant", help="maps that tell a FIFO output-register mutant from the design")
    kill.add_argument("--seed", type=int, default=1)
    kill.add_argument("--family", choices=("direct", "mixed"), default="direct")
    kill.add_argument("--phases", choices=("bench", "early", "window", "any", "jitter"), default="early")
    kill.add_argument("--count", type=int, default=500)
    kill.add_argument("--out", required=True)
    kill.add_argument("--version", choices=VERSIONS, default="1.0")
    table = sub.add_parser("summary", help="tables from search output files")
    table.add_argument("pattern")
    check = sub.add_parser("robust", help="a stored map from drawn starts, route writes and offsets")
    check.add_argument("--case", required=True)
    check.add_argument("--version", choices=VERSIONS, default="1.0")
    check.add_argument("--seed", type=int, default=5)
    check.add_argument("--mutant", type=int, help="link whose FIFO loads its output register only when ready")
    check.add_argument("--no-offsets", action="store_true", help="leave out the drawn link offsets")
    reset = sub.add_parser("reset", help="a stored map from reset, window by window")
    reset.add_argument("--case", required=True)
    reset.add_argument("--version", choices=VERSIONS, default="1.0")
    args = parser.parse_args()
    if args.command == "robust":
        robust(args.case, args.version, args.seed, args.mutant, not args.no_offsets)
    if args.command == "mutant":
        kills = mutant_search(args.seed, args.family, args.phases, args.count, version=args.version)
        with open(args.out, "w") as handle:
            json.dump(kills, handle)
        for link in (3, 2):
            found = [k for k in kills if k["link"] == link]
            print(f"xbar_cycle: mutant on link {link}: {len(found)} of {args.count} maps tell it apart, "
                  f"{sum(1 for k in found if k['dropped'])} by dropped frames", flush=True)
    if args.command == "summary":
        summary(args.pattern)
    if args.command == "reset":
        from_reset(args.case, args.version)
    if args.command == "random":
        start = time.time()
        print(f"xbar_cycle: {args.count} {args.family} maps, {args.phases} phases, seed {args.seed}, "
              f"{args.edges} edges, version {args.version}", flush=True)
        rows = search(args.seed, args.family, args.phases, args.count, args.edges, args.settle, args.version)
        with open(args.out, "w") as handle:
            for item in rows:
                handle.write(json.dumps(item) + "\n")
        runaway = sum(1 for item in rows if max(item["drops"]) > 0)
        worst = max(max(item["rate"]) for item in rows)
        print(f"xbar_cycle: done in {time.time() - start:.0f} s, {runaway} maps drop frames, "
              f"worst rate {worst:.2f} stall cycles per pair, written to {args.out}", flush=True)



def variations(routes, rs_ctrl, offsets_ps, rng, count, toggle_ps=None):
    """Setups of one map at the bench's link phases plus offsets, from reset and from drawn starts and states

    Row 0 starts every link at frame 0 with the arbiters in their reset state. The others start each link
    0 to 3 extended multiblocks (64 frames) late and draw the arbiter states.
    """
    write = [610 + 10 * l + offsets_ps[l] + 12 * LINK_PS for l in range(LINKS)]
    toggle = write[0] - offsets_ps[0] - 2 * LINK_PS - 10 if toggle_ps is None else toggle_ps
    setups = [Setup(routes, rs_ctrl, link_write_ps=write, toggle_ps=toggle)]
    for _ in range(count - 1):
        setups.append(Setup(routes, rs_ctrl, link_write_ps=write, toggle_ps=toggle,
                            memory_last=[int(v) for v in rng.integers(0, 4, 8)],
                            resampler_last=int(rng.integers(0, 4)),
                            link_start=[64 * int(v) for v in rng.integers(0, 4, LINKS)]))
    return setups


if __name__ == "__main__":
    main()
