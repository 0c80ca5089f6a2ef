"""Grille-SBR reference model"""

MASK16 = 0xFFFF
MASK32 = 0xFFFF_FFFF
MASK64 = (1 << 64) - 1
MASK58 = (1 << 58) - 1
SCRAMBLER_ONES = MASK58

HEADER_DATA = 0b01
HEADER_CONTROL = 0b10

MULTIBLOCKS_PER_EMB = 3
FRAMES_PER_EMB = 64
OCTETS_PER_FRAME = 12
STREAMS = 6

# JESD204C's CRC-12: x^12 + x^9 + x^8 + x^3 + x^2 + x + 1 (0x987 in Koopman form)
CRC12_POLY = 0x30F

RS_ONE = 0x0400_0000
RS_CENTRE = 8
RS_FILL_MIN = 3
RS_FILL_MAX = 15
RS_TRIM_SHIFT = 11

CPRI_BLOCKS = 96
CPRI_CONTAINER_START = 6
CPRI_CONTAINER_BLOCKS = 15
CPRI_SAMPLES_PER_CONTAINER = 32
CPRI_FRAMES_PER_HYPERFRAME = 256
CPRI_HYPERFRAMES = 150


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def sat16(value):
    return sat(value, 16)


def sat15(value):
    return sat(value, 15)


# Sample pattern

PATTERN_FRAME_STEP = 40503
PATTERN_LINK_STEP = 9973
PATTERN_STREAM_STEP = 4099


def pattern(link, stream, frame):
    """(I, Q) of stream `stream` of link `link` at absolute frame `frame`, signed 16-bit."""
    raw = (frame * PATTERN_FRAME_STEP + link * PATTERN_LINK_STEP + stream * PATTERN_STREAM_STEP) & MASK16
    i_value = signed(raw, 16)
    q_value = signed(~raw, 16)
    return i_value, q_value


def pack_iq(i_value, q_value):
    return ((i_value & MASK16) << 16) | (q_value & MASK16)


def unpack_iq(word):
    return signed(word >> 16, 16), signed(word, 16)


# Scrambler 1 + x^39 + x^58

def scramble_block(payload, state):
    """Scramble one 64-bit block, bit 63 first. state bit j-1 holds s[k-j]."""
    out = 0
    for bit in range(63, -1, -1):
        data = (payload >> bit) & 1
        line = data ^ ((state >> 38) & 1) ^ ((state >> 57) & 1)
        state = ((state << 1) | line) & MASK58
        out |= line << bit
    return out, state


def descramble_block(payload, state):
    out = 0
    for bit in range(63, -1, -1):
        line = (payload >> bit) & 1
        data = line ^ ((state >> 38) & 1) ^ ((state >> 57) & 1)
        state = ((state << 1) | line) & MASK58
        out |= data << bit
    return out, state


def scramble_blocks(payloads, state=SCRAMBLER_ONES):
    out = []
    for payload in payloads:
        word, state = scramble_block(payload, state)
        out.append(word)
    return out, state


def descramble_blocks(payloads, state=0):
    out = []
    for payload in payloads:
        word, state = descramble_block(payload, state)
        out.append(word)
    return out, state


# CRC-12

def crc12_bits(bits, crc=0):
    for bit in bits:
        feedback = ((crc >> 11) & 1) ^ bit
        crc = (crc << 1) & 0xFFF
        if feedback:
            crc ^= CRC12_POLY
    return crc


def crc12_block(payload, crc=0):
    return crc12_bits(((payload >> bit) & 1 for bit in range(63, -1, -1)), crc)


def crc12_blocks(payloads, crc=0):
    for payload in payloads:
        crc = crc12_block(payload, crc)
    return crc


def crc12_bytes(data):
    return crc12_bits(((byte >> bit) & 1 for byte in data for bit in range(7, -1, -1)))


# Sync word

COMMAND_POSITIONS = {16: 6, 17: 5, 18: 4, 20: 3, 24: 2, 25: 1, 26: 0}
PILOT = [0, 0, 0, 0, 1]


def sync_word(crc, eoemb, command=0):
    """32 sync bits of one multiblock, position 0 first."""
    bits = [0] * 32
    for group in range(4):
        for j in range(3):
            bits[4 * group + j] = (crc >> (11 - 3 * group - j)) & 1
        bits[4 * group + 3] = 1

    # Command bits 6 to 4 at 16 to 18, bit 3 at 20, bits 2 to 0 at 24 to 26
    for position, bit in COMMAND_POSITIONS.items():
        bits[position] = (command >> bit) & 1
    bits[19] = 1
    bits[21] = 1
    bits[22] = eoemb & 1
    bits[23] = 1
    bits[27:32] = PILOT
    return bits


def parse_sync_word(bits):
    crc = 0
    for group in range(4):
        for j in range(3):
            crc = (crc << 1) | bits[4 * group + j]
    command = 0
    for position, bit in COMMAND_POSITIONS.items():
        command |= bits[position] << bit
    fixed_ok = all(bits[p] == 1 for p in (3, 7, 11, 15, 19, 21, 23)) and bits[27:32] == PILOT
    return {"crc": crc, "eoemb": bits[22], "command": command, "fixed_ok": fixed_ok}


def header_of(sync_bit):
    return HEADER_CONTROL if sync_bit else HEADER_DATA


def sync_bit_of(header):
    return (header >> 1) & 1


def header_valid(header):
    return header in (HEADER_DATA, HEADER_CONTROL)


# Transport mapping

def frame_octets(samples):
    """Six (I, Q) samples of one frame -> (lane 0 octets, lane 1 octets), 12 each."""
    lanes = ([], [])
    for stream, (i_value, q_value) in enumerate(samples):
        lane = lanes[stream // 3]
        for value in (i_value, q_value):
            lane.append((value >> 8) & 0xFF)
            lane.append(value & 0xFF)
    return lanes


def octets_to_blocks(octets):
    blocks = []
    for start in range(0, len(octets), 8):
        word = 0
        for octet in octets[start:start + 8]:
            word = (word << 8) | octet
        blocks.append(word)
    return blocks


def blocks_to_octets(blocks):
    return [(block >> (56 - 8 * o)) & 0xFF for block in blocks for o in range(8)]


def emb_payloads(link, emb, pattern_function=pattern):
    """Descrambled payload blocks of both lanes for extended multiblock `emb` (frame F = 64 emb + f)."""
    octets = ([], [])
    for index in range(FRAMES_PER_EMB):
        frame = emb * FRAMES_PER_EMB + index
        samples = [pattern_function(link, stream, frame) for stream in range(STREAMS)]
        lane0, lane1 = frame_octets(samples)
        octets[0].extend(lane0)
        octets[1].extend(lane1)
    return octets_to_blocks(octets[0]), octets_to_blocks(octets[1])


def deframe_emb(lane0_blocks, lane1_blocks):
    """96 aligned blocks per lane -> 64 frames of six (I, Q) samples."""
    octets = (blocks_to_octets(lane0_blocks), blocks_to_octets(lane1_blocks))
    frames = []
    for index in range(FRAMES_PER_EMB):
        samples = []
        for stream in range(STREAMS):
            lane = octets[stream // 3]
            base = index * OCTETS_PER_FRAME + 4 * (stream % 3)
            i_value = signed((lane[base] << 8) | lane[base + 1], 16)
            q_value = signed((lane[base + 2] << 8) | lane[base + 3], 16)
            samples.append((i_value, q_value))
        frames.append(samples)
    return frames


def gearbox_frames(group):
    """Frames completed by blocks 3g, 3g+1, 3g+2 (frame 2g with block 3g+1, 2g+1 with 3g+2)."""
    return {0: (), 1: (2 * group,), 2: (2 * group + 1,)}


def smp_data(samples):
    word = 0
    for stream, (i_value, q_value) in enumerate(samples):
        word |= pack_iq(i_value, q_value) << (32 * stream)
    return word


# JESD204C transmit

def jesd_transmit(link, emb_count, first_emb=0, states=(SCRAMBLER_ONES, SCRAMBLER_ONES),
                  first_crc=(0, 0), pattern_function=pattern):
    """Lane blocks of a link, from block 0 of extended multiblock `first_emb`.

    Returns (lane0, lane1, info): 66-bit blocks {header, scrambled payload} per lane, and
    info with the descrambled payloads, the scrambled payloads (line), the CRC sent in each
    multiblock (computed over the scrambled payload of the one before) and the final states.
    """
    lanes = ([], [])
    plain = ([], [])
    line_payloads = ([], [])
    crc_sent = ([], [])
    state = list(states)
    previous_crc = list(first_crc)
    for emb in range(first_emb, first_emb + emb_count):
        payloads = emb_payloads(link, emb, pattern_function)
        for lane in range(2):
            for multiblock in range(MULTIBLOCKS_PER_EMB):
                blocks = payloads[lane][32 * multiblock:32 * multiblock + 32]
                bits = sync_word(previous_crc[lane], int(multiblock == MULTIBLOCKS_PER_EMB - 1))
                crc_sent[lane].append(previous_crc[lane])
                lines = []
                for position, payload in enumerate(blocks):
                    line, state[lane] = scramble_block(payload, state[lane])
                    lanes[lane].append((header_of(bits[position]) << 64) | line)
                    plain[lane].append(payload)
                    lines.append(line)
                line_payloads[lane].extend(lines)
                previous_crc[lane] = crc12_blocks(lines)
    info = {"plain": plain, "line": line_payloads, "crc_sent": crc_sent, "next_crc": tuple(previous_crc),
            "states": tuple(state)}
    return lanes[0], lanes[1], info


# JESD204C receive

LOCK_COUNT = 64
LOCK_WINDOW = 64
LOCK_LOSS_INVALID = 16


def lane_receive(blocks, state=0):
    """Receive one lane's 66-bit blocks. Returns one record per block.

    A record holds the descrambled payload, lock, the block index 0..95 while aligned (else
    None), and crc_error (None, True or False) in the block that completes a CRC check.
    """
    records = []
    locked = False
    valid_run = 0
    window_count = 0
    window_invalid = 0
    sync_history = [0] * 32
    last_pilot = None
    mb_aligned = False
    aligned = False
    position = 0
    multiblock = 0
    crc_running = 0
    crc_expected = None

    for time, block in enumerate(blocks):
        header = block >> 64
        data, state = descramble_block(block & MASK64, state)
        valid = header_valid(header)
        sync_history = sync_history[1:] + [sync_bit_of(header)]

        # Lock search and loss
        if not locked:
            valid_run = valid_run + 1 if valid else 0
            if valid_run >= LOCK_COUNT:
                locked = True
                window_count = 0
                window_invalid = 0
        else:
            window_count += 1
            window_invalid += 0 if valid else 1
            if window_invalid >= LOCK_LOSS_INVALID:
                locked = False
                valid_run = 0
                mb_aligned = aligned = False
                last_pilot = None
            elif window_count == LOCK_WINDOW:
                window_count = 0
                window_invalid = 0

        record = {"header": header, "data": data, "locked": locked, "index": None, "crc_error": None}
        pilot = locked and sync_history[-5:] == [0, 0, 0, 0, 1]

        # Index and CRC check while aligned
        if aligned:
            record["index"] = multiblock * 32 + position
            crc_running = crc12_block(block & MASK64, crc_running)
            if position == 14 and crc_expected is not None:
                received = parse_sync_word(sync_history[-15:] + [0] * 17)["crc"]
                record["crc_error"] = received != crc_expected

        # Multiblock and extended multiblock alignment
        if mb_aligned and position == 31:
            eoemb = parse_sync_word(sync_history)["eoemb"]
            if not pilot or (aligned and eoemb != int(multiblock == 2)):
                mb_aligned = aligned = False
                last_pilot = None
            elif aligned:
                crc_expected = crc_running
            elif eoemb:
                aligned = True
                multiblock = 2
                crc_expected = None
        elif not mb_aligned and pilot:
            if last_pilot is not None and time - last_pilot == 32:
                mb_aligned = True
                position = 31
            last_pilot = time

        # Advance the block position
        if mb_aligned:
            if position == 31:
                position = 0
                multiblock = (multiblock + 1) % MULTIBLOCKS_PER_EMB
                crc_running = 0
            else:
                position += 1
        else:
            crc_expected = None
        records.append(record)
    return records


def link_receive(lane0, lane1, states=(0, 0)):
    """Receive both lanes and deframe every extended multiblock that both lanes deliver whole.

    Lanes are paired by the nearest start of their extended multiblocks. Returns
    (frames, records): frames as (start block of lane 0, list of 64 frames), records per lane.
    """
    records = (lane_receive(lane0, states[0]), lane_receive(lane1, states[1]))
    starts = []
    for lane in range(2):
        found = []
        for time, record in enumerate(records[lane]):
            if record["index"] == 0 and time + 95 < len(records[lane]):
                run = records[lane][time:time + 96]
                if all(r["index"] == k for k, r in enumerate(run)):
                    found.append(time)
        starts.append(found)
    frames = []
    for start0 in starts[0]:
        match = [start1 for start1 in starts[1] if abs(start1 - start0) < 48]
        if not match:
            continue
        start1 = match[0]
        lane0_blocks = [r["data"] for r in records[0][start0:start0 + 96]]
        lane1_blocks = [r["data"] for r in records[1][start1:start1 + 96]]
        frames.append((start0, deframe_emb(lane0_blocks, lane1_blocks)))
    return frames, records


# Elastic buffer release

def release_decision(block_index0, block_index1, eb_depth):
    """At the release point: (release, lane empty flags). Blocks arriving there have these indices."""
    indices = (block_index0, block_index1)
    if any(index is None or index > eb_depth for index in indices):
        return False, (False, False)
    return True, tuple(index == 0 for index in indices)


# Crossbar memory layout

def ram_location(carrier, index):
    """(memory 0 = A or 1 = B, word address, half 0 = [31:0] or 1 = [63:32])."""
    return carrier // 3, (carrier % 3) * 32 + (index >> 1), index & 1


def ram_images(ring):
    """ring[c][r] = (I, Q) for carriers 0..5 of a port -> two lists of 128 64-bit words."""
    images = ([0] * 128, [0] * 128)
    for carrier in range(6):
        for position in range(64):
            memory, word, half = ram_location(carrier, position)
            images[memory][word] |= pack_iq(*ring[carrier][position]) << (32 * half)
    return images


def ram_read(images, carrier, position):
    memory, word, half = ram_location(carrier, position)
    return unpack_iq(images[memory][word] >> (32 * half))


# Resampler

RS_SIXTH = 10923


def resampler_coefficients(a, b, c, d):
    c3 = -a + 3 * b - 3 * c + d
    c2 = 3 * a - 6 * b + 3 * c
    c1 = -2 * a - 3 * b + 6 * c - d
    return c3, c2, c1


def resample(a, b, c, d, mu, trace=None):
    """Cubic Lagrange (Farrow) interpolation of one real component, mu unsigned 16-bit."""
    c3, c2, c1 = resampler_coefficients(a, b, c, d)
    t2 = c2 + ((c3 * mu) >> 16)
    t1 = c1 + ((t2 * mu) >> 16)
    t0 = (t1 * mu) >> 16
    raw = b + ((t0 * RS_SIXTH + 32768) >> 16)
    if trace is not None:
        trace.update(c3=c3, c2=c2, c1=c1, t2=t2, t1=t1, t0=t0, raw=raw)
    return sat16(raw)


def resample_complex(taps, mu):
    """taps = four (I, Q) samples x[k-1], x[k], x[k+1], x[k+2]."""
    return tuple(resample(*(tap[part] for tap in taps), mu) for part in (0, 1))


def resampler_taps(input_ring, k):
    """input_ring[addr] for addr 0..15, written at frame index mod 16."""
    return [input_ring[(k + offset) % 16] for offset in (-1, 0, 1, 2)]


def resample_fixed(input_ring, count, rs_delay, rs_frac):
    """Output for CPRI sample count n with the trim off: k = (n - rs_delay) mod 64, mu = rs_frac."""
    k = (count - rs_delay) % 64
    return resample_complex(resampler_taps(input_ring, k), rs_frac)


def fixed_fill(write_count, count, rs_delay):
    """Fill reported in fixed-delay mode, with k in place of p[31:26]. Nothing is re-centred."""
    fill = (write_count - (count - rs_delay)) % 64
    return fill, fill < RS_FILL_MIN or fill > RS_FILL_MAX


def phase_position(phase):
    return (phase >> 26) & 0x3F


def phase_mu(phase):
    return (phase >> 10) & MASK16


def recentre_phase(write_count):
    return ((write_count - RS_CENTRE) % 64) << 26


def resample_phase(input_ring, phase):
    """Output with the trim on: k = p[31:26], mu = p[25:10]."""
    return resample_complex(resampler_taps(input_ring, phase_position(phase)), phase_mu(phase))


def trim_update(phase, step, write_count):
    """One output of the trim loop. Returns (fill, fault, step_eff, next phase).

    A fill outside 3..15 is an underrun or overrun: it is counted and the phase is re-centred
    instead of advanced, so step_eff is None then.
    """
    fill = (write_count - phase_position(phase)) % 64
    if fill < RS_FILL_MIN or fill > RS_FILL_MAX:
        return fill, True, None, recentre_phase(write_count)
    error = fill - RS_CENTRE
    step_eff = (step + (error << RS_TRIM_SHIFT)) & MASK32
    return fill, False, step_eff, (phase + step_eff) & MASK32


def gearbox_arrival(frame):
    """Link cycle in which frame `frame` leaves the gearbox (two frames every three cycles)."""
    return 3 * (frame // 2) + 1 + (frame % 2)


def trim_run(outputs, ppm_numerator, ppm_denominator, step=RS_ONE, lead=96):
    """Trim loop against a link off the grid by ppm_numerator / ppm_denominator.

    Output n is due at 1.5 n + lead nominal link cycles, and frame j arrives at gearbox_arrival(j)
    cycles of the off-grid link. The first output re-centres. Yields
    (n, write count, phase, fill, fault, step_eff, next phase) for each output.
    """
    arrived = 0
    phase = None
    for output in range(outputs):
        # frame j is in when arrival(j) / (1 + e) <= 1.5 n + lead, with e = N / D
        while 2 * gearbox_arrival(arrived) * ppm_denominator <= \
                (3 * output + 2 * lead) * (ppm_denominator + ppm_numerator):
            arrived += 1
        write_count = arrived % 64
        if phase is None:
            phase = recentre_phase(write_count)
        fill, fault, step_eff, next_phase = trim_update(phase, step, write_count)
        yield output, write_count, phase, fill, fault, step_eff, next_phase
        phase = next_phase


# Framer

def round15(value):
    return sat15((value + 1) >> 1)


def cpri_count(frame_number, block):
    """CPRI sample count n = 32 X + b / 3, which paces the resampler."""
    return (32 * frame_number + block // 3) & 0x1FFF


def cpri_control_block(frame_number, hyperframe):
    marker = 0x50 if frame_number != 0 else 0xFB
    return (marker << 56) | ((frame_number & 0xFF) << 48) | ((hyperframe & 0xFF) << 40)


def cpri_header(frame_number, block):
    return HEADER_CONTROL if frame_number == 0 and block == 0 else HEADER_DATA


def container_bits(samples):
    """32 (I, Q) samples of 16 bits -> 960 bits, sample 0 first, MSB first."""
    bits = []
    for i_value, q_value in samples:
        for value in (round15(i_value), round15(q_value)):
            bits.extend(((value & 0x7FFF) >> bit) & 1 for bit in range(14, -1, -1))
    return bits


def bits_to_blocks(bits):
    blocks = []
    for start in range(0, len(bits), 64):
        word = 0
        for bit in bits[start:start + 64]:
            word = (word << 1) | bit
        blocks.append(word)
    return blocks


def container_samples(frame_number, carrier, delays, ring_read):
    """Samples of carrier c in basic frame X: n = 32 X + i read at ring position (n - delay) mod 64."""
    samples = []
    for offset in range(CPRI_SAMPLES_PER_CONTAINER):
        count = (32 * frame_number + offset) & 0x1FFF
        samples.append(ring_read(carrier, (count - delays[carrier]) % 64))
    return samples


def cpri_basic_frame(frame_number, hyperframe, delays, ring_read):
    """96 unscrambled 66-bit blocks {header, payload} of one basic frame."""
    payloads = [cpri_control_block(frame_number, hyperframe)] + [0] * 5
    for carrier in range(6):
        samples = container_samples(frame_number, carrier, delays, ring_read)
        payloads.extend(bits_to_blocks(container_bits(samples)))
    return [(cpri_header(frame_number, block) << 64) | payload for block, payload in enumerate(payloads)]


def cpri_scramble(blocks, state=0):
    out = []
    for block in blocks:
        line, state = scramble_block(block & MASK64, state)
        out.append(((block >> 64) << 64) | line)
    return out, state


def cpri_descramble(blocks, state=0):
    out = []
    for block in blocks:
        data, state = descramble_block(block & MASK64, state)
        out.append(((block >> 64) << 64) | data)
    return out, state


def cpri_unpack(blocks):
    """96 descrambled blocks of one basic frame -> (X, Z, marker, containers of 32 (I15, Q15))."""
    control = blocks[0] & MASK64
    marker = control >> 56
    frame_number = (control >> 48) & 0xFF
    hyperframe = (control >> 40) & 0xFF
    containers = []
    for carrier in range(6):
        start = CPRI_CONTAINER_START + CPRI_CONTAINER_BLOCKS * carrier
        word = 0
        for block in blocks[start:start + CPRI_CONTAINER_BLOCKS]:
            word = (word << 64) | (block & MASK64)
        samples = []
        for offset in range(CPRI_SAMPLES_PER_CONTAINER):
            shift = 960 - 30 * (offset + 1)
            pair = (word >> shift) & ((1 << 30) - 1)
            samples.append((signed(pair >> 15, 15), signed(pair, 15)))
        containers.append(samples)
    return frame_number, hyperframe, marker, containers


def cpri_check_headers(blocks, frame_number):
    return all((block >> 64) == cpri_header(frame_number, index) for index, block in enumerate(blocks))


class CpriCounters:
    """Block, basic frame and hyperframe counters of the CPRI domain, one step per cpri_clk cycle.

    A registered hyperframe pulse marks the next cycle as block 0 of basic frame 0. The epoch is kept
    across a reset, so that the flip after a reset is visible.
    """

    def __init__(self):
        self.epoch = 0
        self.realign_count = 0
        self.reset()

    def reset(self):
        self.block = 0
        self.frame_number = 0
        self.hyperframe = 0
        self.epoch ^= 1

    def step(self, hfp=False):
        """Advance one cycle. Returns (b, X, Z) of the current cycle, which hfp refers to."""
        position = (self.block, self.frame_number, self.hyperframe)
        on_position = (self.block, self.frame_number) == (CPRI_BLOCKS - 1, CPRI_FRAMES_PER_HYPERFRAME - 1)
        if hfp and not on_position:
            self.block = 0
            self.frame_number = 0
            self.hyperframe = (self.hyperframe + 1) % CPRI_HYPERFRAMES
            self.epoch ^= 1
            self.realign_count = (self.realign_count + 1) & 0xFF
            return position
        self.block += 1
        if self.block == CPRI_BLOCKS:
            self.block = 0
            self.frame_number += 1
            if self.frame_number == CPRI_FRAMES_PER_HYPERFRAME:
                self.frame_number = 0
                self.hyperframe = (self.hyperframe + 1) % CPRI_HYPERFRAMES
        return position


# Configuration registers and packets

OPCODE_WRITE = 1
OPCODE_READ = 2
STATUS_FORMAT = 1
STATUS_LENGTH = 2
STATUS_REFUSED = 3
STATUS_ADDRESS = 4


class Registers:
    """Register file of the configuration packet handler. Status registers are given by the caller."""

    masks = {0x001: MASK32}
    masks.update({0x010 + link: 0x17F for link in range(4)})
    masks.update({0x020 + k: 0x1FF for k in range(24)})
    masks.update({0x040 + k: 0x3F for k in range(24)})
    masks.update({0x060 + k: 0xFFFF_3F7F for k in range(4)})
    masks.update({0x064 + k: MASK32 for k in range(4)})

    def __init__(self):
        self.values = {0x001: 0}
        for link in range(4):
            self.values[0x010 + link] = 0
            for stream in range(6):
                self.values[0x020 + 6 * link + stream] = 0
        for port in range(4):
            for carrier in range(6):
                self.values[0x040 + 6 * port + carrier] = 0
        for channel in range(4):
            self.values[0x060 + channel] = 0
            self.values[0x064 + channel] = RS_ONE
        self.status = {0x000: 0x5342_0001}
        for address in list(range(0x014, 0x01C)) + list(range(0x068, 0x06C)) + [0x070]:
            self.status[address] = 0

    def read(self, address):
        if address in self.status:
            return self.status[address]
        return self.values.get(address)

    def routes(self, values):
        for link in range(4):
            for stream in range(6):
                entry = values[0x020 + 6 * link + stream]
                yield link, stream, {"enable": entry & 1, "resampled": (entry >> 1) & 1,
                                     "channel": (entry >> 2) & 3, "port": (entry >> 4) & 3,
                                     "carrier": (entry >> 6) & 7}

    def rules_hold(self, values):
        """Route rules of the register map, checked on the state that a write would leave."""
        slots = []
        channels = []
        for link, stream, route in self.routes(values):
            if not route["enable"]:
                continue
            if route["resampled"]:
                channels.append(route["channel"])
                continue
            if (values[0x010 + link] >> 8) & 1:
                return False
            if route["carrier"] > 5:
                return False
            slots.append((route["port"], route["carrier"]))
        for channel in range(4):
            control = values[0x060 + channel]
            if control & 1:
                if (control >> 4) & 7 > 5:
                    return False
                slots.append(((control >> 2) & 3, (control >> 4) & 7))
        if len(set(slots)) != len(slots) or len(set(channels)) != len(channels):
            return False
        return all((values[0x010 + link] & 0x7F) <= 95 for link in range(4))

    def packet(self, words):
        """Handle one packet (list of 32-bit words, the last one flagged last). Returns response words."""
        header = words[0]
        opcode = header >> 28
        tag = (header >> 20) & 0xFF
        address = header & 0xFFFF

        def error(status):
            return [(0xF << 28) | (tag << 20) | (status << 16) | address]

        if opcode not in (OPCODE_WRITE, OPCODE_READ) or (header >> 16) & 0xF:
            return error(STATUS_FORMAT)
        if len(words) != (2 if opcode == OPCODE_WRITE else 1):
            return error(STATUS_LENGTH)
        if opcode == OPCODE_READ:
            value = self.read(address)
            if value is None:
                return error(STATUS_ADDRESS)
            return [(0xA << 28) | (tag << 20) | address, value]
        if address not in self.values:
            return error(STATUS_ADDRESS)
        proposed = dict(self.values)
        proposed[address] = words[1] & self.masks[address]
        if not self.rules_hold(proposed):
            return error(STATUS_REFUSED)
        self.values = proposed
        return [(0x9 << 28) | (tag << 20) | address]
