#!/usr/bin/env python3
"""Crossbar cycle model against the RTL"""

import argparse
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
import xbar_cycle as xc

RESETS = 4
HARNESS_SOURCES = ["tests/xbar_trace.sv", "rtl/sbr_xbar.sv", "rtl/sbr_clock_gate.sv", "tests/xprop_icg.sv"]


def log(text):
    print(f"test_xbar_model: {text}", flush=True)


def agreement_setup():
    """Three links at each of memories 0 to 3, two links and a resampler channel at each of 4 to 7"""
    plan = [[0, 1, 2, 4, "r0", 5], [1, 0, 3, 4, 6, "r1"], [2, 3, 0, "r2", 5, 7], [3, 2, 1, 6, "r3", 7]]
    used = [0] * xc.MEMORIES
    routes = []
    for link in plan:
        for target in link:
            if isinstance(target, str):
                routes.append(xc.route_value("resampled", channel=int(target[1])))
                continue
            port, carrier = target // 2, 3 * (target % 2) + used[target]
            used[target] += 1
            routes.append(xc.route_value("direct", port=port, carrier=carrier))
    rs_ctrl = [xc.rs_ctrl_value(m // 2, 3 * (m % 2) + used[m]) for m in range(4, 8)]
    return xc.Setup(routes, rs_ctrl, link_write_ps=[1200, 1500, 2300, 9000], link_late=[0, 1, 0, 0],
                    toggle_ps=700)


def changing_setup():
    """The agreement map with link 3's routes written one by one in traffic and one route off for a while"""
    setup = agreement_setup()
    final = list(setup.routes)
    setup.routes = final[:18] + [0] * 6
    setup.route_changes = [(400 + 37 * k, 18 + k, final[18 + k]) for k in range(6)]
    setup.route_changes += [(1500, 2, 0), (1713, 2, final[2])]
    return setup


# Routes moved in one write each, between two routes of their own: direct routes of links 0 to 2 to another
# memory and ring, link 3 stream 1 between a direct route and resampler channel 3, and link 3 stream 3 between
# channels 2 and 1. No other route or channel uses their slots or channels, so every state is legal.
MOVERS = [(5, ("direct", 0, 5), ("direct", 3, 3)),
          (6, ("direct", 1, 0), ("direct", 2, 4)),
          (14, ("direct", 2, 2), ("direct", 3, 1)),
          (19, ("direct", 3, 4), ("resampled", 3)),
          (21, ("resampled", 2), ("resampled", 1))]
MOVE_FIRST_EDGE = 300
MOVE_ROUNDS = 12
MOVE_EDGES = 1700

# A write follows the route table as it stood one to three edges before it, so it may land at any slot that
# the table named within this many edges before it
MOVE_WINDOW = 4


def move_route(kind):
    if kind[0] == "direct":
        return xc.route_value("direct", port=kind[1], carrier=kind[2])
    return xc.route_value("resampled", channel=kind[1])


def moving_setup():
    """Every link running, and each mover's route written to its other route every 97 edges

    The movers' writes are 19 edges apart, and 97 edges is 5.6 frame pairs, so each mover's write falls at
    a new place in the frame pair in every round.
    """
    steady = [[(0, 0), (0, 1), (0, 2), (0, 3), (0, 4), None],
              [None, (1, 1), (1, 2), (1, 3), "r0", None],
              [(2, 0), (2, 1), None, (2, 3), None, None],
              [(3, 0), None, (3, 2), None, None, None]]
    routes = []
    for link in steady:
        for target in link:
            if target is None:
                routes.append(0)
            elif isinstance(target, str):
                routes.append(xc.route_value("resampled", channel=int(target[1])))
            else:
                routes.append(xc.route_value("direct", port=target[0], carrier=target[1]))
    for entry, first, _ in MOVERS:
        routes[entry] = move_route(first)
    rs_ctrl = [xc.rs_ctrl_value(1, 5), xc.rs_ctrl_value(2, 5), xc.rs_ctrl_value(3, 5), xc.rs_ctrl_value(1, 4)]
    setup = xc.Setup(routes, rs_ctrl, link_write_ps=[1200, 1500, 2300, 9000], link_late=[0, 1, 0, 0],
                     toggle_ps=700)
    for k in range(MOVE_ROUNDS):
        for i, (entry, first, second) in enumerate(MOVERS):
            setup.route_changes.append((MOVE_FIRST_EDGE + 97 * k + 19 * i, entry,
                                        move_route(second if k % 2 == 0 else first)))

    # Check every state of the map against the route rules
    state = list(routes)
    problems = xc.check_routes(state, rs_ctrl)
    for _, entry, value in sorted(setup.route_changes):
        state[entry] = value
        problems += xc.check_routes(state, rs_ctrl)
    if problems:
        raise SystemExit(f"test_xbar_model: the move map breaks a route rule: {problems[0]}")
    return setup


def routes_by_edge(setup, edges):
    """Route values that the crossbar registers at each edge, from edge 1"""
    routes = list(setup.routes)
    changes = sorted(setup.route_changes)
    table = []
    for edge in range(1, edges + 1):
        while changes and changes[0][0] <= edge:
            _, entry, value = changes.pop(0)
            routes[entry] = value
        table.append(list(routes))
    return table


def stray_writes(setup, lines):
    """Writes of a stream to a slot or resampler channel that its route named neither before nor after its
    move, and the number of writes of the movers' streams"""
    table = routes_by_edge(setup, len(lines))
    moved = {entry for entry, _, _ in MOVERS}
    strays = []
    checked = 0
    for j, line in enumerate(lines):
        fields = line.split()
        enable = int(fields[1], 16)
        named = [table[k] for k in range(max(0, j - MOVE_WINDOW), j + 1)]
        for m in range(xc.MEMORIES):
            if not (enable >> m) & 1:
                continue
            address = int(fields[2 + 3 * m], 16)
            data = int(fields[3 + 3 * m], 16) & 0xffffffff
            entry = data >> 24
            if entry >= xc.LINKS * xc.STREAMS:
                continue
            checked += entry in moved
            slots = set()
            for routes in named:
                on, resampled, _, port, carrier = xc.decode_route(routes[entry])
                if on and not resampled:
                    slots.add((xc.memory_of(port, carrier), xc.ring_of(carrier)))
            if (m, address >> 5) not in slots:
                named_slots = ", ".join(f"memory {slot[0]} ring {slot[1]}" for slot in sorted(slots))
                strays.append(f"edge {j + 1}: link {entry // 6} stream {entry % 6} frame {data & 0xffffff} "
                              f"written to memory {m} ring {address >> 5}, its routes name "
                              f"{named_slots or 'no memory'}")
        if int(fields[-4], 16):
            entry = int(fields[-1], 16) >> 24
            channel = int(fields[-3], 16)
            checked += entry in moved
            channels = set()
            for routes in named:
                on, resampled, named_channel, _, _ = xc.decode_route(routes[entry])
                if on and resampled:
                    channels.add(named_channel)
            if channel not in channels:
                strays.append(f"edge {j + 1}: link {entry // 6} stream {entry % 6} sent to resampler channel "
                              f"{channel}, its routes name {', '.join(map(str, sorted(channels))) or 'no channel'}")
    return strays, checked


def moves(rtl_root, version, work):
    """The move map, model against RTL, and the RTL's writes against the routes"""
    setup = moving_setup()
    result = xc.simulate(xc.Batch([setup]), MOVE_EDGES, version=version, trace=True)
    log(f"model: {MOVE_EDGES} edges, {len(setup.route_changes)} route writes that move a stream, "
        f"{int(result.stall_total.sum())} stall cycles")
    actual = rtl_response(setup, result, rtl_root, work)
    strays, checked = stray_writes(setup, actual)
    log(f"RTL: {checked} writes of moved streams, {len(strays)} to a slot or channel that no route of theirs names")
    return compare(expected_lines(setup, result.ports), actual), strays


def fault_root(patch, rtl_root, work):
    """A copy of the crossbar with a fault patch applied, as a root for the harness"""
    text = (ROOT / patch).read_text()
    targets = [line[6:].strip() for line in text.split("\n") if line.startswith("+++ b/")]
    if len(targets) != 1 or not targets[0].endswith("rtl/sbr_xbar.sv"):
        raise SystemExit(f"test_xbar_model: {patch} must change the crossbar alone, it names {targets}")
    root = work / "fault"
    shutil.rmtree(root, ignore_errors=True)
    (root / targets[0]).parent.mkdir(parents=True)
    shutil.copy(Path(rtl_root) / "rtl/sbr_xbar.sv", root / targets[0])
    applied = subprocess.run(["patch", "-p1", "-F0", "--no-backup-if-mismatch", "-d", str(root), "-i",
                              str(ROOT / patch)], capture_output=True, text=True)
    if applied.returncode != 0:
        raise SystemExit(f"test_xbar_model: {patch} does not apply: {applied.stdout} {applied.stderr}")
    log(f"fault {patch} applied to a copy of {Path(rtl_root) / 'rtl/sbr_xbar.sv'}")
    return root / targets[0][:-len("rtl/sbr_xbar.sv")]


def route_word(routes):
    word = 0
    for e, value in enumerate(routes):
        word |= value << (9 * e)
    return word


def schedule_lines(setup, ports):
    lines = [f"{len(ports)} {RESETS} {route_word(setup.routes):054x}"]
    routes = list(setup.routes)
    changes = sorted(setup.route_changes)
    for edge, port in enumerate(ports, start=1):
        # The route input of the cycle before a change's edge already carries it
        while changes and changes[0][0] <= edge:
            _, entry, value = changes.pop(0)
            routes[entry] = value
        valid = sum(int(v) << l for l, v in enumerate(port["smp_valid"]))
        frames = " ".join(f"{int(f) & 0xffffff:06x}" for f in port["smp_frame"])
        offer, channel, count = port["rs_out"]
        ctrl = setup.rs_ctrl[channel]
        out_port, out_carrier = (ctrl >> 2) & 3, (ctrl >> 4) & 7
        lines.append(f"{valid:x} {frames} {int(offer):x} {out_port:x} {out_carrier:x} {channel:x} "
                     f"{count & 0xffffff:06x} {route_word(routes):054x}")
    return lines


def stream_word(link, stream, frame):
    return ((6 * link + stream) << 24) | (frame & 0xffffff)


def expected_lines(setup, ports):
    lines = []
    for port in ports:
        ready = sum(int(v) << l for l, v in enumerate(port["ready"]))
        enable = sum(int(v) << m for m, v in enumerate(port["memory_enable"]))
        fields = [f"{ready:x}", f"{enable:02x}"]
        for m in range(xc.MEMORIES):
            address, data, upper = 0, 0, 0
            if port["memory_resampler"][m]:
                channel, count, _ = port["rs_tag"]
                carrier = (setup.rs_ctrl[channel] >> 4) & 7
                address = (xc.ring_of(carrier) << 5) | ((count & 63) >> 1)
                data = (0b110000 << 26) | (channel << 24) | (count & 0xffffff)
                upper = count & 1
            elif port["memory_winner"][m] != xc.NONE:
                link = int(port["memory_winner"][m])
                stream, frame, value = port["memory_tags"][m]
                carrier = xc.decode_route(value)[4]
                address = (xc.ring_of(carrier) << 5) | ((frame & 63) >> 1)
                data = stream_word(link, stream, frame)
                upper = frame & 1
            mask = 0xffffffff00000000 if upper else 0x00000000ffffffff
            fields += [f"{address:02x}", f"{(data << 32) | data:016x}", f"{mask:016x}"]
        if port["rs_in_tag"] is not None:
            link, stream, frame, value = port["rs_in_tag"]
            channel = xc.decode_route(value)[2]
            fields += ["1", f"{channel:x}", f"{frame & 63:02x}", f"{stream_word(link, stream, frame):08x}"]
        else:
            fields += ["0", "0", "00", "00000000"]
        lines.append(" ".join(fields))
    return lines


def build_harness(rtl_root, work):
    binary = work / "obj" / "xbar_trace"
    shutil.rmtree(work / "obj", ignore_errors=True)
    sources = [str(ROOT / s) for s in HARNESS_SOURCES]
    sources[1] = str(Path(rtl_root) / "rtl/sbr_xbar.sv")
    command = ["nice", "-n", "10", "verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "xbar_trace", "--Mdir", str(work / "obj"), "-j", "2", "--build-jobs", "2",
               "-CFLAGS", "-O1", "-o", "xbar_trace"] + sources
    log(f"compile the harness with Verilator from {sources[1]}")
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    (work / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not binary.exists():
        raise SystemExit(f"test_xbar_model: Verilator failed, see {work / 'compile.log'}")
    return binary


def run_harness(binary, work, schedule):
    schedule_path = work / "schedule.txt"
    response_path = work / "response.txt"
    schedule_path.write_text("\n".join(schedule) + "\n")
    result = subprocess.run(["nice", "-n", "10", str(binary), f"+schedule={schedule_path}",
                             f"+response={response_path}"], capture_output=True, text=True, timeout=600,
                            cwd=work)
    if result.returncode != 0 or "TRACE-DONE" not in result.stdout:
        raise SystemExit(f"test_xbar_model: harness stopped: {result.stdout[-400:]} {result.stderr[-400:]}")
    done = [line for line in result.stdout.split("\n") if "TRACE-DONE" in line]
    (work / "drops.txt").write_text(done[0].split("drops")[-1] if "drops" in done[0] else "")
    (work / "high_water.txt").write_text(done[0].split("high water")[-1].split(",")[0] if "high water" in done[0]
                                         else "")
    return response_path.read_text().split("\n")[:len(schedule) - 1]


def rtl_response(setup, result, rtl_root, work):
    """The harness's response to a setup's inputs as the model traced them"""
    binary = work / "obj" / "xbar_trace"
    if not binary.exists():
        binary = build_harness(rtl_root, work)
    return run_harness(binary, work, schedule_lines(setup, result.ports))


def compare(expected, actual):
    """Index and text of the first cycle that differs, or None"""
    if len(actual) != len(expected):
        return (min(len(actual), len(expected)), f"{len(actual)} response lines for {len(expected)} cycles")
    for j, (e, a) in enumerate(zip(expected, actual)):
        if e.split() != a.split():
            names = ["smp_ready", "mem_wr_enable"] + [f"mem{m}_{f}" for m in range(8) for f in
                                                     ("address", "data", "mask")] + ["rs_in_valid",
                                                     "rs_in_channel", "rs_in_index", "rs_in_data"]
            diff = [f"{n} model {x} rtl {y}" for n, x, y in zip(names, e.split(), a.split()) if x != y]
            return (j, "; ".join(diff[:4]))
    return None


def agreement(rtl_root, version, work, edges, reversed_arbiter=None):
    setup = changing_setup()
    result = xc.simulate(xc.Batch([setup]), edges, version=version, trace=True, reversed_arbiter=reversed_arbiter)
    stalls = int(result.stall_total.sum())
    grants = sum(int(p["memory_resampler"].sum()) for p in result.ports)
    log(f"model: {edges} edges, {stalls} stall cycles, {grants} resampler writes, "
        f"worst pair {result.worst_pair[0].tolist()}")
    actual = rtl_response(setup, result, rtl_root, work)
    return compare(expected_lines(setup, result.ports), actual), stalls


FIFO_SOURCES = ["tests/xbar_fifo_trace.sv", "rtl/sbr_xbar.sv", "rtl/sbr_frame_fifo.sv", "rtl/sbr_sync.sv",
                "rtl/sbr_clock_gate.sv", "tests/xprop_icg.sv"]
FIFO_RESETS = 8
FIFO_FIRST_EDGE = 12


def fifo_setup(phases_ps, frames, setup=None):
    """A map (the agreement map by default) fed through four frame FIFOs on link clocks of the given phases"""
    setup = setup or agreement_setup()
    setup.link_write_ps = [p + FIFO_FIRST_EDGE * xc.LINK_PS for p in phases_ps]
    setup.link_late = [0] * 4
    setup.core_phase_ps = xc.CORE_PHASE_PS + (FIFO_RESETS - 1) * xc.CORE_PS
    setup.link_frames = [frames] * 4
    return setup


def fifo_schedule_lines(setup, phases_ps, frames, ports):
    route_word = 0
    for e, value in enumerate(setup.routes):
        route_word |= value << (9 * e)
    lines = [f"{len(ports)} {FIFO_RESETS} {route_word:054x}"]
    lines += [f"{p} {FIFO_FIRST_EDGE} {frames}" for p in phases_ps]
    for port in ports:
        offer, channel, count = port["rs_out"]
        ctrl = setup.rs_ctrl[channel]
        lines.append(f"{int(offer):x} {(ctrl >> 2) & 3:x} {(ctrl >> 4) & 7:x} {channel:x} {count & 0xffffff:06x}")
    return lines


def mutant_sources(work, link):
    """The FIFO harness with link's FIFO replaced by the output-register mutant (survivors 9 and 96)"""
    fifo = (ROOT / "rtl/sbr_frame_fifo.sv").read_text()
    original = "assign load = !empty && (!output_valid || read_ready);"
    if original not in fifo:
        raise SystemExit("test_xbar_model: the FIFO's load expression is not where the mutant expects it")
    mutant = fifo.replace(original, "assign load = !empty && read_ready;")
    mutant = mutant.replace("module sbr_frame_fifo ", "module sbr_frame_fifo_mutant ")
    (work / "sbr_frame_fifo_mutant.sv").write_text(mutant)
    harness = (ROOT / "tests/xbar_fifo_trace.sv").read_text()
    instance = "    sbr_frame_fifo #(.WIDTH(198)) u_fifo ("
    if instance not in harness:
        raise SystemExit("test_xbar_model: the harness's FIFO instance is not where the mutant expects it")
    harness = harness.replace("  for (genvar l = 0; l < 4; l++) begin : g_fifo\n" + instance,
                              "  for (genvar l = 0; l < 4; l++) begin : g_fifo\n"
                              f"    if (l == {link}) begin : g_mutant\n"
                              "    sbr_frame_fifo_mutant #(.WIDTH(198)) u_fifo (", 1)
    harness = harness.replace("      .read_data   ({smp_index[l], smp_data[l]})\n    );\n  end",
                              "      .read_data   ({smp_index[l], smp_data[l]})\n    );\n    end else begin : g_plain\n"
                              + instance + "\n"
                              "      .write_clk (link_clk[l]), .write_rst (link_rst[l]), .scan_en (1'b0),\n"
                              "      .write_valid (write_valid[l]), .write_data (write_data[l]),\n"
                              "      .write_drop (write_drop[l]), .read_clk (core_clk), .read_rst (core_rst),\n"
                              "      .read_valid (smp_valid[l]), .read_ready (smp_ready[l]),\n"
                              "      .read_data ({smp_index[l], smp_data[l]})\n    );\n    end\n  end", 1)
    # The mutant's FIFO sits one generate level deeper, so the high-water probe is left out
    harness = harness.replace("g_fifo[l].u_fifo.read_gray_sync", "4'd0").replace("g_fifo[l].u_fifo.write_pointer",
                                                                                 "4'd0")
    (work / "xbar_fifo_trace_mutant.sv").write_text(harness)
    return [work / "xbar_fifo_trace_mutant.sv", work / "sbr_frame_fifo_mutant.sv"]


def fifo_agreement(rtl_root, version, work, edges, phases_ps, frames, setup=None, mutant=None):
    setup = fifo_setup(phases_ps, frames, setup)
    if mutant is not None:
        setup.fifo_mutant = [int(l == mutant) for l in range(4)]
    result = xc.simulate(xc.Batch([setup]), edges, version=version, trace=True)
    log(f"model through the FIFOs, link phases {phases_ps} ps: {edges} edges, "
        f"{int(result.stall_total.sum())} stall cycles, FIFO level up to {result.level_max[0].tolist()}")
    binary = work / "obj" / "xbar_fifo_trace"
    if not binary.exists():
        shutil.rmtree(work / "obj", ignore_errors=True)
        sources = [str(ROOT / s) for s in FIFO_SOURCES]
        sources[1] = str(Path(rtl_root) / "rtl/sbr_xbar.sv")
        if mutant is not None:
            harness, fifo = mutant_sources(work, mutant)
            sources[0] = str(harness)
            sources.append(str(fifo))
        command = ["nice", "-n", "10", "verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "--top-module", "xbar_fifo_trace", "--Mdir", str(work / "obj"), "-j", "2",
                   "--build-jobs", "2", "-CFLAGS", "-O1", "-o", "xbar_fifo_trace"] + sources
        log(f"compile the FIFO harness with Verilator from {sources[1]}")
        built = subprocess.run(command, capture_output=True, text=True, timeout=600)
        (work / "compile_fifo.log").write_text(built.stdout + built.stderr)
        if built.returncode != 0 or not binary.exists():
            raise SystemExit(f"test_xbar_model: Verilator failed, see {work / 'compile_fifo.log'}")
    schedule = fifo_schedule_lines(setup, phases_ps, frames, result.ports)
    actual = run_harness(binary, work, schedule)[:edges]
    fifo_agreement.drops = (work / "drops.txt").read_text().strip() if (work / "drops.txt").exists() else ""
    return compare(expected_lines(setup, result.ports), actual)


def test_agreement_1_0():
    work = ROOT / "build" / "xbar_trace_1.0"
    work.mkdir(parents=True, exist_ok=True)
    miss, stalls = agreement(ROOT, "1.0", work, 3000)
    assert stalls > 100, "the agreement map meets too few stalls to test the arbiters"
    assert miss is None, f"model and RTL differ at edge {miss[0] + 1}: {miss[1]}"
    log("model and RTL agree on every port for 3000 cycles")


def test_agreement_fails_on_fault():
    work = ROOT / "build" / "xbar_trace_1.0"
    work.mkdir(parents=True, exist_ok=True)
    miss, _ = agreement(ROOT, "1.0", work, 3000, reversed_arbiter=0)
    assert miss is not None, "a model with memory 0's arbiter reversed still agrees"
    log(f"a model with memory 0's arbiter reversed differs at edge {miss[0] + 1}: {miss[1]}")


FIFO_PHASES = [[610, 620, 630, 640], [610, 3000, 4800, 1700], [5000, 100, 2222, 4444]]


def test_fifo_agreement_1_0():
    work = ROOT / "build" / "xbar_fifo_1.0"
    work.mkdir(parents=True, exist_ok=True)
    for phases in FIFO_PHASES:
        miss = fifo_agreement(ROOT, "1.0", work, 2500, phases, 200)
        assert miss is None, f"model and RTL differ at edge {miss[0] + 1}: {miss[1]}"
    log("model and RTL agree through the FIFOs at every phase set")


def run_case(args):
    """A stored map at the bench's link phases plus offsets, model against RTL, with drops from both"""
    import json
    case = json.loads((ROOT / "tests/cases/xbar_maps.json").read_text())[args.case]
    if args.offsets:
        offsets = [int(v) for v in args.offsets.split(",")]
    else:
        offsets = [xc.CORE_PS * late for late in case["link_late"]]
    phases = [610 + 10 * l + offsets[l] for l in range(4)]
    frames = int(args.edges / 8.6) - 40
    suffix = "" if args.mutant is None else f"_mutant{args.mutant}"
    work = ROOT / "build" / f"xbar_fifo_{args.version}{suffix}"
    work.mkdir(parents=True, exist_ok=True)
    setup = xc.Setup(case["routes"], case["rs_ctrl"])
    modelled = fifo_setup(phases, frames, xc.Setup(case["routes"], case["rs_ctrl"]))
    if args.mutant is not None:
        modelled.fifo_mutant = [int(l == args.mutant) for l in range(4)]
    modelled.pointer_late = int(args.pointer_late)
    model = xc.simulate(xc.Batch([modelled]), args.edges, version=args.version, settle_edges=500)
    summary = xc.figures(setup, model, 0)
    log(f"case {args.case}, link phases {phases} ps, {frames} frames per link"
        + ("" if args.mutant is None else f", FIFO output-register mutant on link {args.mutant}"))
    for key in ("rate", "worst_pair", "level", "drops", "carrier_lateness", "carrier_margin_ps"):
        log(f"model {key}: {summary[key]}")
    miss = fifo_agreement(args.rtl, args.version, work, args.edges, phases, frames, setup, args.mutant)
    if "target" in case:
        link, stream = case["target"]
        carrier = xc.decode_route(case["routes"][6 * link + stream])[4]
        write = int(model.write_from_release[0, link, stream].max())
        log(f"model: target link {link} stream {stream} (carrier {carrier}) written up to {write} ps after "
            f"release, {xc.low_end_margin_ps(carrier) + xc.LATEST_WRITE_PS - write:.0f} ps before its read "
            f"at the low end")
    log(f"RTL drops per link:{fifo_agreement.drops}")
    high_water = (work / "high_water.txt").read_text().split()
    log(f"RTL FIFO high water per link (write side, entries in use at a write, of 8): {' '.join(high_water)}")
    if args.mutant is None and [int(v) for v in high_water] != model.level_max[0].tolist():
        log(f"FAIL FIFO high water: model {model.level_max[0].tolist()}, RTL {high_water}")
        print("0 passed, 1 failed")
        return 1
    if miss is None:
        log(f"PASS model and RTL agree for {args.edges} cycles")
        print("1 passed, 0 failed")
        return 0
    log(f"FAIL edge {miss[0] + 1}: {miss[1]}")
    print("0 passed, 1 failed")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default=str(ROOT), help="clone whose rtl/sbr_xbar.sv is compared")
    parser.add_argument("--version", default="1.0", choices=xc.VERSIONS)
    parser.add_argument("--edges", type=int, default=3000)
    parser.add_argument("--case", help="run a map of tests/cases/xbar_maps.json through the FIFO harness")
    parser.add_argument("--offsets", help="link clock offsets in ps, comma separated, for --case")
    parser.add_argument("--mutant", type=int, help="link whose FIFO loads its output register only when ready")
    parser.add_argument("--pointer-late", action="store_true",
                        help="model the read pointer one link cycle late (a wrong input, for the level check)")
    parser.add_argument("--fault", help="patch of the crossbar on which the move map must show stray writes")
    parser.add_argument("--moves", action="store_true", help="run the move map alone")
    args = parser.parse_args()
    if args.case:
        return run_case(args)
    work = ROOT / "build" / f"xbar_trace_{args.version}"
    work.mkdir(parents=True, exist_ok=True)
    shutil.rmtree(work / "obj", ignore_errors=True)
    failed = 0
    total = 0

    # Routes moved in traffic, and the same map on the fault's crossbar
    miss, strays = moves(args.rtl, args.version, work)
    total += 1
    if miss is None and not strays:
        log("PASS moves: model and RTL agree, and every write follows its route before or after its move")
    else:
        failed += 1
        for line in strays[:4]:
            log(f"stray write, {line}")
        log(f"FAIL moves: {len(strays)} stray writes" + ("" if miss is None else f", edge {miss[0] + 1}: {miss[1]}"))
    if args.fault:
        fault_work = ROOT / "build" / f"xbar_trace_{args.version}_fault"
        fault_work.mkdir(parents=True, exist_ok=True)
        shutil.rmtree(fault_work / "obj", ignore_errors=True)
        miss, strays = moves(fault_root(args.fault, args.rtl, fault_work), args.version, fault_work)
        total += 1
        for line in strays[:4]:
            log(f"stray write, {line}")
        if strays:
            log(f"PASS fault seen: {len(strays)} stray writes with {args.fault}"
                + ("" if miss is None else f", model and RTL first differ at edge {miss[0] + 1}: {miss[1]}"))
        else:
            failed += 1
            log(f"FAIL fault not seen: no stray write with {args.fault}")
    if args.moves:
        print(f"{total - failed} passed, {failed} failed")
        return 1 if failed else 0

    miss, stalls = agreement(args.rtl, args.version, work, args.edges)
    if miss is None and stalls > 100:
        log(f"PASS agreement: {args.edges} cycles, every port equal")
    else:
        failed += 1
        log(f"FAIL agreement: {'too few stalls' if miss is None else f'edge {miss[0] + 1}: {miss[1]}'}")
    miss, _ = agreement(args.rtl, args.version, work, args.edges, reversed_arbiter=0)
    if miss is not None:
        log(f"PASS fault seen: memory 0's arbiter reversed differs at edge {miss[0] + 1}: {miss[1]}")
    else:
        failed += 1
        log("FAIL fault not seen: memory 0's arbiter reversed still agrees")
    work = ROOT / "build" / f"xbar_fifo_{args.version}"
    work.mkdir(parents=True, exist_ok=True)
    shutil.rmtree(work / "obj", ignore_errors=True)
    for phases in FIFO_PHASES:
        miss = fifo_agreement(args.rtl, args.version, work, 2500, phases, 200)
        if miss is None:
            log(f"PASS FIFO agreement at link phases {phases} ps")
        else:
            failed += 1
            log(f"FAIL FIFO agreement at link phases {phases} ps, edge {miss[0] + 1}: {miss[1]}")
    total += 2 + len(FIFO_PHASES)
    print(f"{total - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
