#!/usr/bin/env python3
"""Reference model self-test"""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
import sbr_model as model
import gen_cases

WIDTHS = {
    "lanes_link0.hex": 33,
    "lanes_link0_crcbad.hex": 33,
    "frames_link0.hex": 50,
    "frames_link0_crcbad.hex": 50,
    "resampler_vectors.hex": 24,
    "crc_vectors.hex": 16,
    "cpri_frame.hex": 17,
    "cpri_frame_x0.hex": 17,
    "ram_port0_a.hex": 16,
    "ram_port0_b.hex": 16,
    "trim_steps.hex": 32,
}


class Failure(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise Failure(message)


def load_hex(path, digits):
    with open(path) as handle:
        lines = handle.read().splitlines()
    expect(lines and lines[0] == f"// {gen_cases.BANNER}", f"{path}: first line is not the generator banner")
    words = []
    for number, line in enumerate(lines[1:], start=2):
        expect(len(line) == digits, f"{path}:{number}: {len(line)} digits, expected {digits}")
        words.append(int(line, 16))
    return words


# Pattern

def test_pattern(cases):
    for link in range(4):
        for stream in range(6):
            toggled = 0
            values = [model.pattern(link, stream, frame) for frame in range(64)]
            for i_value, q_value in values:
                expect(q_value == -i_value - 1, "Q is not the complement of I")
            for (first, _), (second, _) in zip(values, values[1:]):
                toggled |= (first ^ second) & 0xFFFF
            expect(toggled == 0xFFFF, f"link {link} stream {stream}: bits {~toggled & 0xFFFF:#06x} never toggle")
    offsets = {(link, stream): model.pattern(link, stream, 0)[0] & 0xFFFF for link in range(4) for stream in range(6)}
    worst = 1 << 16
    for first, base in offsets.items():
        for second, other in offsets.items():
            for delta in range(-96, 97):
                if first == second and delta == 0:
                    continue
                diff = (other + delta * model.PATTERN_FRAME_STEP - base) & 0xFFFF
                worst = min(worst, diff, 0x10000 - diff)
    expect(worst >= 7, f"two streams within 96 frames differ by only {worst}")
    return f"every I bit toggles within 64 frames, closest pair differs by {worst}"


# Scrambler, CRC and sync word

def test_scrambler(cases):
    rng = random.Random(1)
    data = [rng.getrandbits(64) for _ in range(40)]
    state = rng.getrandbits(58)
    lines, _ = model.scramble_blocks(data, state)
    back, _ = model.descramble_blocks(lines, state)
    expect(back == data, "descrambling with the same state does not restore the data")
    guessed, _ = model.descramble_blocks(lines, 0)
    expect(guessed[0] & ((1 << 6) - 1) == data[0] & ((1 << 6) - 1), "bits after the first 58 are wrong")
    expect(guessed[1:] == data[1:], "descrambler does not synchronize itself after 58 bits")
    history = [1] * 58
    stream = []
    for _ in range(128):
        value = history[-39] ^ history[-58]
        history.append(value)
        stream.append(value)
    first, _ = model.scramble_blocks([0, 0], model.SCRAMBLER_ONES)
    word = int("".join(map(str, stream)), 2)
    expect((first[0] << 64) | first[1] == word, "scrambler does not follow s[k] = d[k] ^ s[k-39] ^ s[k-58]")
    return "inverse, self-synchronizing, matches the recurrence"


def test_crc(cases):
    # The generator as JESD204C gives it, written out apart from the model's constant
    generator = sum(1 << power for power in (12, 9, 8, 3, 2, 1, 0))
    rng = random.Random(2)
    for _ in range(20):
        bits = [rng.getrandbits(1) for _ in range(64)]
        remainder = int("".join(map(str, bits)), 2) << 12
        for power in range(75, 11, -1):
            if remainder >> power & 1:
                remainder ^= generator << (power - 12)
        expect(model.crc12_bits(bits) == remainder, "CRC-12 is not the remainder of x^12 + x^9 + x^8 + x^3 + x^2 + x + 1")
    for _ in range(20):
        blocks = [rng.getrandbits(64) for _ in range(32)]
        crc = model.crc12_blocks(blocks)
        tail = [(crc >> bit) & 1 for bit in range(11, -1, -1)]
        expect(model.crc12_bits(tail, crc) == 0, "message followed by its CRC leaves a remainder")
    words = load_hex(os.path.join(cases, "crc_vectors.hex"), WIDTHS["crc_vectors.hex"])
    expect(len(words) % 33 == 0, "crc_vectors.hex is not a whole number of vectors")
    for start in range(0, len(words), 33):
        crc = model.crc12_blocks(words[start:start + 32])
        expect(words[start + 32] == crc, f"crc_vectors.hex vector {start // 33}: {words[start + 32]:#x} != {crc:#x}")
    return f"JESD204C generator, {len(words) // 33} file vectors"


def test_sync_word(cases):
    # Check each command bit at its position in the plan's sync word table
    command_positions = {6: 16, 5: 17, 4: 18, 3: 20, 2: 24, 1: 25, 0: 26}
    base = model.sync_word(0, 0)
    for bit, position in command_positions.items():
        changed = [j for j, (a, b) in enumerate(zip(base, model.sync_word(0, 0, 1 << bit))) if a != b]
        expect(changed == [position], f"command bit {bit} at positions {changed}, not {position}")
    expect(base[21] == 1 and base[27:32] == [0, 0, 0, 0, 1], "position 21 or the pilot is wrong")

    rng = random.Random(3)
    for _ in range(200):
        crc = rng.getrandbits(12)
        command = rng.getrandbits(7)
        eoemb = rng.getrandbits(1)
        bits = model.sync_word(crc, eoemb, command)
        parsed = model.parse_sync_word(bits)
        expect(parsed == {"crc": crc, "eoemb": eoemb, "command": command, "fixed_ok": True}, "sync word round trip")
        stream = model.sync_word(rng.getrandbits(12), 1, rng.getrandbits(7)) + bits
        for end in range(32, 64):
            if stream[end - 4:end + 1] == [0, 0, 0, 0, 1]:
                expect(end == 63, f"pilot pattern ends at position {end - 32}")
    return "command bits at the table's positions, fields round trip, pilot ends only at position 31"


# Link

def check_link(link, emb_count, states, lane_delay=0):
    lane0, lane1, info = model.jesd_transmit(link, emb_count, states=states)
    lane1 = [model.HEADER_DATA << 64] * lane_delay + lane1
    frames, records = model.link_receive(lane0, lane1, states=(0, 0))
    for lane in range(2):
        first = next(time for time, record in enumerate(records[lane]) if record["index"] is not None)
        expect(first == 192 + (lane_delay if lane else 0), f"link {link} lane {lane} aligned at block {first}")
        checks = [record["crc_error"] for record in records[lane] if record["crc_error"] is not None]
        expect(checks and not any(checks), f"link {link} lane {lane} CRC checks {checks}")
        for multiblock in range(1, 3 * emb_count):
            blocks = info["line"][lane][32 * (multiblock - 1):32 * multiblock]
            expect(info["crc_sent"][lane][multiblock] == model.crc12_blocks(blocks), "CRC field differs")
    expect(len(frames) == emb_count - 2, f"link {link}: {len(frames)} extended multiblocks delivered")
    for start, emb_frames in frames:
        emb = start // 96
        for index, samples in enumerate(emb_frames):
            for stream in range(6):
                expect(samples[stream] == model.pattern(link, stream, 64 * emb + index),
                       f"link {link} frame {64 * emb + index} stream {stream}")
    return len(frames)


def test_link_round_trip(cases):
    rng = random.Random(4)
    delivered = 0
    for link in range(4):
        states = (rng.getrandbits(58), rng.getrandbits(58))
        delivered += check_link(link, 5, states)
    delivered += check_link(1, 4, (model.SCRAMBLER_ONES, model.SCRAMBLER_ONES), lane_delay=7)
    return f"{delivered} extended multiblocks back as sent, CRC fields match, skew 7 paired"


def test_lock_loss(cases):
    lane0, _, _ = model.jesd_transmit(0, 2)
    for invalid, expected in ((15, True), (16, False)):
        damaged = list(lane0)
        for time in range(100, 100 + invalid):
            damaged[time] &= model.MASK64
        records = model.lane_receive(damaged)
        expect(records[170]["locked"] == expected, f"{invalid} invalid headers: lock {records[170]['locked']}")
    return "15 invalid headers in a window keep lock, 16 drop it"


def test_gearbox(cases):
    for frame in range(64):
        first = frame * 12 // 8
        last = (frame * 12 + 11) // 8
        group = frame // 2
        completed = [block for block in range(3) if frame in model.gearbox_frames(group)[block]]
        expect(completed == [last - 3 * group], f"frame {frame} completes in block {last}")
        expect(first >= 3 * group and last <= 3 * group + 2, f"frame {frame} leaves its block group")
    return "frames 2g and 2g+1 complete with blocks 3g+1 and 3g+2"


def test_release(cases):
    expect(model.release_decision(0, 16, 16) == (True, (True, False)), "skew of EB_DEPTH must release")
    expect(model.release_decision(3, 3, 16) == (True, (False, False)), "full lanes do not bypass")
    expect(model.release_decision(0, 17, 16)[0] is False, "skew beyond EB_DEPTH must wait")
    expect(model.release_decision(None, 0, 16)[0] is False, "unaligned lane must wait")
    return "release up to EB_DEPTH, bypass only for an empty lane"


def test_lane_files(cases):
    lane0, lane1, _ = gen_cases.lanes_link0()
    results = {}
    for name, expected0 in (("lanes_link0.hex", lane0), ("lanes_link0_crcbad.hex", gen_cases.corrupt_lanes(lane0))):
        words = load_hex(os.path.join(cases, name), WIDTHS[name])
        expect(len(words) == 288, f"{name}: {len(words)} lines")
        file0 = [word & ((1 << 66) - 1) for word in words]
        file1 = [word >> 66 for word in words]
        expect(file0 == expected0 and file1 == lane1, f"{name} differs from the model")
        records = [model.lane_receive(file0), model.lane_receive(file1)]
        for lane in range(2):
            first = next(time for time, record in enumerate(records[lane]) if record["index"] is not None)
            expect(first == 192, f"{name} lane {lane} aligned at {first}")
        results[name] = [[(time, record["crc_error"]) for time, record in enumerate(records[lane])
                          if record["crc_error"] is not None] for lane in range(2)]
    plain0, _ = model.descramble_blocks([block & model.MASK64 for block in lane0], model.SCRAMBLER_ONES)
    plain1, _ = model.descramble_blocks([block & model.MASK64 for block in lane1], model.SCRAMBLER_ONES)
    first = [model.pattern(0, stream, 0) for stream in range(6)] + [model.pattern(0, 0, 1)]

    def expected_block(upper, lower):
        return (model.pack_iq(*first[upper]) << 32) | model.pack_iq(*first[lower])

    expect(plain0[0] == expected_block(0, 1) and plain1[0] == expected_block(3, 4), "octet order in block 0")
    expect(plain0[1] == expected_block(2, 6), "frame 1 does not follow frame 0 in lane 0")
    expect([block >> 64 for block in lane0[:8]] == [1, 1, 1, 2, 1, 1, 1, 2], "sync headers of blocks 0 to 7")
    expect(results["lanes_link0.hex"] == [[(238, False), (270, False)]] * 2, "good file CRC checks")
    expect(results["lanes_link0_crcbad.hex"] == [[(238, False), (270, True)], [(238, False), (270, False)]],
           f"corrupted file CRC checks {results['lanes_link0_crcbad.hex']}")
    return "both files match, one CRC mismatch in block 270 of lane 0 only"


def test_frame_files(cases):
    lane0, lane1, _ = gen_cases.lanes_link0()
    for name, lanes in (("frames_link0.hex", (lane0, lane1)),
                        ("frames_link0_crcbad.hex", (gen_cases.corrupt_lanes(lane0), lane1))):
        words = load_hex(os.path.join(cases, name), WIDTHS[name])
        expect(len(words) == 192, f"{name}: {len(words)} lines")
        frames, _ = model.link_receive(*lanes)
        expect([start for start, _ in frames] == [192], f"{name}: delivered {[s for s, _ in frames]}")
        wrong = 0
        for frame, word in enumerate(words):
            expect(word >> 192 == frame % 64, f"{name} line {frame}: index")
            expected = [model.pattern(0, stream, frame) for stream in range(6)]
            got = [model.unpack_iq(word >> (32 * stream)) for stream in range(6)]
            wrong += sum(1 for a, b in zip(expected, got) if a != b)
            if frame >= 128:
                expect(model.smp_data(frames[0][1][frame - 128]) == word & ((1 << 192) - 1),
                       f"{name} frame {frame} differs from the receiver's output")
        expect(wrong == (0 if "crcbad" not in name else 3), f"{name}: {wrong} samples off the pattern")
    return "frames match the receiver, corrupted file has 3 samples off the pattern"


# Resampler

def lagrange(a, b, c, d, mu):
    x = mu / 65536
    return (-a * x * (x - 1) * (x - 2) / 6 + b * (x + 1) * (x - 1) * (x - 2) / 2
            - c * (x + 1) * x * (x - 2) / 2 + d * (x + 1) * x * (x - 1) / 6)


def check_resampler_vectors(words):
    """Indices of vectors whose y differs from the model or from exact interpolation."""
    bad = []
    for index, word in enumerate(words):
        fields = [(word >> (80 - 16 * k)) & 0xFFFF for k in range(6)]
        a, b, c, d = (model.signed(field, 16) for field in fields[:4])
        mu = fields[4]
        y = model.signed(fields[5], 16)
        exact = model.sat16(round(lagrange(a, b, c, d, mu)))
        if y != model.resample(a, b, c, d, mu) or abs(y - exact) > 3:
            bad.append(index)
    return bad


def test_resampler(cases):
    rng = random.Random(5)
    for _ in range(5000):
        taps = [rng.randrange(-32768, 32768) for _ in range(4)]
        expect(model.resample(*taps, 0) == taps[1], "mu = 0 does not return b")
        value = rng.randrange(-32768, 32768)
        expect(model.resample(value, value, value, value, rng.randrange(65536)) == value, "constant input")
    worst = 0
    for _ in range(5000):
        slope = rng.randrange(-10000, 10001)
        base = rng.randrange(-32768 + abs(slope), 32768 - 2 * abs(slope))
        mu = rng.randrange(65536)
        y = model.resample(base - slope, base, base + slope, base + 2 * slope, mu)
        worst = max(worst, abs(y - (base + slope * mu / 65536)))
    expect(worst <= 2, f"ramp off by {worst:.2f}")
    words = load_hex(os.path.join(cases, "resampler_vectors.hex"), WIDTHS["resampler_vectors.hex"])
    expect(len(words) == 512, f"resampler_vectors.hex: {len(words)} lines")
    expect(words == [int(gen_cases.resampler_line(v), 16) for v in gen_cases.resampler_cases()],
           "resampler_vectors.hex differs from the model")
    bad = check_resampler_vectors(words)
    expect(not bad, f"resampler vectors {bad[:5]} fail")
    return f"mu = 0 gives b, ramps within {worst:.2f}, {len(words)} vectors within 3 of exact interpolation"


def test_resampler_paths(cases):
    ring = [model.pattern(2, 3, frame) for frame in range(16)]
    for count in range(64):
        for rs_delay in (0, 5, 9):
            k = (count - rs_delay) % 64
            phase = (k << 26) | (0x1234 << 10)
            expect(model.resample_fixed(ring, count, rs_delay, 0x1234) == model.resample_phase(ring, phase),
                   "fixed and trimmed paths disagree")
            if rs_delay:
                expect(model.resample_fixed(ring, count, rs_delay, 0) == ring[k % 16], "rs_frac 0 is not a delay")
    return "fixed delay and phase paths agree, rs_frac 0 returns x[k]"


def test_cpri_counters(cases):
    counters = model.CpriCounters()
    epoch = counters.epoch
    positions = [counters.step() for _ in range(96 * 256 + 3)]
    expect(positions[0] == (0, 0, 0) and positions[96 * 256] == (0, 0, 1), "hyperframe wrap")
    expect(positions[96 * 5 + 7] == (7, 5, 0) and model.cpri_count(5, 7) == 162, "block and count")
    expect(counters.epoch == epoch and counters.realign_count == 0, "free-running counters changed the epoch")
    counters = model.CpriCounters()
    epoch = counters.epoch
    for _ in range(500):
        counters.step()
    expect(counters.step(hfp=True) == (20, 5, 0) and counters.step() == (0, 0, 1), "hfp off position reloads")
    expect(counters.epoch != epoch and counters.realign_count == 1, "reload flips the epoch and counts")
    epoch = counters.epoch
    for _ in range(96 * 256 - 2):
        counters.step()
    expect(counters.step(hfp=True) == (95, 255, 1) and counters.step() == (0, 0, 2), "hfp on position")
    expect(counters.epoch == epoch and counters.realign_count == 1, "hfp on position changed something")
    counters.reset()
    expect(counters.epoch != epoch, "a reset flips the epoch")
    fill, fault = model.fixed_fill(30, 40, 12)
    expect((fill, fault) == (2, True) and model.fixed_fill(40, 40, 10) == (10, False), "fixed-delay fill")
    return "wraps, reload on an off-position pulse, epoch flips on reload and reset"


def test_trim(cases):
    summary = []
    for ppm in (100, -100):
        fills = []
        for output, write_count, phase, fill, fault, step_eff, next_phase in model.trim_run(200000, ppm, 1_000_000):
            expect(not fault, f"{ppm:+d} ppm: fault at output {output}, fill {fill}")
            fills.append(fill)
        tail = fills[100000:]
        mean = sum(tail) / len(tail)
        expected = 8 + ppm * 1e-6 * (1 << 26) / 2048
        expect(abs(mean - expected) < 1, f"{ppm:+d} ppm: mean fill {mean:.2f}, expected about {expected:.2f}")
        summary.append(f"{ppm:+d} ppm fill {min(tail)} to {max(tail)}")
    fill, fault, _, phase = model.trim_update(0, model.RS_ONE, 2)
    expect(fault and phase == model.recentre_phase(2) == 58 << 26, "fill 2 must re-centre")
    words = load_hex(os.path.join(cases, "trim_steps.hex"), WIDTHS["trim_steps.hex"])
    expect(words == [int(gen_cases.trim_line(row), 16) for row in gen_cases.trim_cases()],
           "trim_steps.hex differs from the model")
    for index, word in enumerate(words):
        step = word >> 96
        phase = (word >> 64) & model.MASK32
        write_count = (word >> 56) & 0xFF
        fill, fault, _, next_phase = model.trim_update(phase, step, write_count)
        expect((word >> 48) & 0xFF == fill and (word >> 40) & 0xFF == int(fault) and word & model.MASK32 == next_phase,
               f"trim_steps.hex line {index}")
        if index % 512 != 511 and index < 1535:
            expect(next_phase == (words[index + 1] >> 64) & model.MASK32, f"trim_steps.hex line {index}: run breaks")
    return ", ".join(summary) + f", {len(words)} file updates"


# Memories and framer

def test_ram_layout(cases):
    seen = set()
    for carrier in range(6):
        for position in range(64):
            location = model.ram_location(carrier, position)
            expect(location not in seen and location[1] < 96, f"carrier {carrier} position {position}")
            seen.add(location)
    images = gen_cases.ram_port0()
    for memory, name in enumerate(("ram_port0_a.hex", "ram_port0_b.hex")):
        words = load_hex(os.path.join(cases, name), WIDTHS[name])
        expect(words == images[memory], f"{name} differs from the model")
    for carrier in range(6):
        for position in range(64):
            expect(model.ram_read(images, carrier, position) == model.pattern(0, carrier, position), "ring read")
    return "384 distinct slots below word 96, both images match"


def check_cpri_frame(words, frame_number):
    """Problems found in one unscrambled basic frame of the cpri_frame case."""
    problems = []
    if not model.cpri_check_headers(words, frame_number):
        problems.append("headers")
    marker = 0xFB if frame_number == 0 else 0x50
    if words[0] & model.MASK64 != (marker << 56) | (frame_number << 48) or any(w & model.MASK64 for w in words[1:6]):
        problems.append("control word")
    number, hyperframe, _, containers = model.cpri_unpack(words)
    if (number, hyperframe) != (frame_number, 0):
        problems.append("X or Z")
    for carrier in range(6):
        for offset in range(32):
            position = (32 * frame_number + offset - gen_cases.CPRI_DELAY) % 64
            i_value, q_value = model.pattern(0, carrier, position)
            if containers[carrier][offset] != (model.round15(i_value), model.round15(q_value)):
                problems.append(f"carrier {carrier} sample {offset}")
    return problems


def test_framer(cases):
    expect(model.round15(32767) == 16383 and model.round15(-32768) == -16384, "round15 limits")
    expect(model.round15(1) == 1 and model.round15(-1) == 0 and model.round15(-2) == -1, "round15 rounding")
    for frame_number, name in ((1, "cpri_frame.hex"), (0, "cpri_frame_x0.hex")):
        words = load_hex(os.path.join(cases, name), WIDTHS[name])
        first = [model.round15(x) & 0x7FFF for x in model.pattern(0, 0, (32 * frame_number - 40) % 64)]
        last = [model.round15(x) & 0x7FFF for x in model.pattern(0, 5, (32 * frame_number + 31 - 40) % 64)]
        expect(words[6] >> 34 & (1 << 30) - 1 == (first[0] << 15) | first[1], f"{name}: first sample of carrier 0")
        expect(words[95] & (1 << 30) - 1 == (last[0] << 15) | last[1], f"{name}: last sample of carrier 5")
        expect(len(words) == 96 and words == gen_cases.cpri_frame(frame_number), f"{name} differs from the model")
        problems = check_cpri_frame(words, frame_number)
        expect(not problems, f"{name}: {problems[:4]}")
        scrambled, _ = model.cpri_scramble(words)
        expect([w >> 64 for w in scrambled] == [w >> 64 for w in words], "scrambler touched a header")
        restored, _ = model.cpri_descramble(scrambled, 0)
        expect(restored == words, "CPRI scrambler round trip")
    return "both basic frames unpack to the rounded ring samples"


def test_registers(cases):
    registers = model.Registers()
    expect(registers.packet([0x2010_0000]) == [0xA010_0000, 0x5342_0001], "read ID")
    expect(registers.packet([0x1020_0001, 0xDEAD_BEEF]) == [0x9020_0001], "write SCRATCH")
    expect(registers.packet([0x2030_0001]) == [0xA030_0001, 0xDEAD_BEEF], "read SCRATCH")
    expect(registers.packet([0x3040_0001]) == [0xF041_0001], "bad opcode")
    expect(registers.packet([0x1050_0001]) == [0xF052_0001], "short write")
    expect(registers.packet([0x1060_0000, 1]) == [0xF064_0000], "write to ID")
    expect(registers.packet([0x1070_0010, 96]) == [0xF073_0010], "release offset 96")
    expect(registers.packet([0x1080_0020, 0x001]) == [0x9080_0020], "route link 0 stream 0")
    expect(registers.packet([0x1090_0021, 0x001]) == [0xF093_0021], "second route to one carrier")
    expect(registers.packet([0x10A0_0010, 0x100]) == [0xF0A3_0010], "off-grid with a direct route")
    expect(registers.packet([0x10B0_0060, 0x001]) == [0xF0B3_0060], "resampler channel on a routed carrier")
    return "reads, writes, error codes and route rules"


# Negative check

def test_rejects_corruption(cases):
    words = load_hex(os.path.join(cases, "resampler_vectors.hex"), WIDTHS["resampler_vectors.hex"])
    corrupted = list(words)
    corrupted[100] ^= 1
    expect(check_resampler_vectors(corrupted) == [100], "a corrupted resampler vector was accepted")
    frame = load_hex(os.path.join(cases, "cpri_frame.hex"), WIDTHS["cpri_frame.hex"])
    frame[50] ^= 1 << 20
    expect(check_cpri_frame(frame, 1), "a corrupted CPRI block was accepted")
    lanes = load_hex(os.path.join(cases, "lanes_link0.hex"), WIDTHS["lanes_link0.hex"])
    lanes[200] ^= 1 << 10
    records = model.lane_receive([word & ((1 << 66) - 1) for word in lanes])
    expect(any(record["crc_error"] for record in records), "a corrupted lane block passed the CRC check")
    return "corrupted resampler vector, CPRI block and lane block are rejected"


TESTS = [
    test_pattern, test_scrambler, test_crc, test_sync_word, test_link_round_trip, test_lock_loss, test_gearbox, test_release,
    test_lane_files, test_frame_files, test_resampler, test_resampler_paths, test_trim, test_cpri_counters, test_ram_layout, test_framer, test_registers,
    test_rejects_corruption,
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases"))
    arguments = parser.parse_args()
    failed = 0
    for test in TESTS:
        name = test.__name__[5:]
        print(f"{name} ...", end=" ", flush=True)
        try:
            print(f"ok ({test(arguments.cases)})", flush=True)
        except (Failure, OSError, ValueError) as problem:
            failed += 1
            print(f"FAIL: {problem}", flush=True)
    print(f"{len(TESTS) - failed} of {len(TESTS)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
