#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LEF_DIR = FLOW_HOME / "platforms/asap7/lef"
SELFTEST_CASE = ROOT / "tests/cases/floorplan_bad"

# Targets of each level: Grille-SBR requirements, Targets and Outline
TARGETS = {
    "sbr_link": {
        "utilization": 62.0,
        "top_layer": 6,
        "lockups": False,
        "sides": [
            (r"lane\d+_data|sysref|jlink_", "west"),
            (r"smp_|cfg_|sts_|core_|scan_", "east"),
        ],
    },
    "sbr_top": {
        "utilization": 56.0,
        "top_layer": 7,
        "lockups": True,
        "sides": [
            (r"lane\d+_data|sysref|jlink_", "west"),
            (r"cpri", "east"),
            (r"pkt_|core_|scan_", "north"),
        ],
    },
}
UTILIZATION_TOLERANCE = 3.0
CHANNEL_MAX_UM = 10.0
KEEPOUT_UM = 1.0
EDGE_UM = 0.5
MACRO_ORIENTS = ("R0", "MX")

# Partition scan ports and the clock pin of each chain
PARTITION_CHAIN_CLOCKS = {0: "jlink_clk", 1: "core_clk"}

PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
CLOCK_GATE = re.compile(r"^ICG")
LOCKUP = re.compile(r"^DLL")
SCAN_FLOP = re.compile(r"^SDF")
RESET_FLOP = re.compile(r"^DFFASR")


def log(message):
    print(message, flush=True)


def shown(path):
    return os.path.relpath(path, Path.cwd())


# Flow settings

def read_make_variable(path, name):
    pattern = re.compile(rf"^\s*(?:export\s+)?{name}\s*[:?]?=\s*(\S+)")
    for line in path.read_text().splitlines():
        found = pattern.match(line)
        if found:
            return found.group(1)
    return None


def read_settings(flow_dir):
    settings = {"files": []}
    config = flow_dir / "config.mk"
    if config.exists():
        settings["files"].append(shown(config))
        value = read_make_variable(config, "CORE_UTILIZATION")
        settings["utilization"] = float(value) if value else None
    for script in sorted(flow_dir.glob("*.tcl")):
        text = script.read_text()
        found = re.search(r"set_routing_layers\b[^\n]*-signal\s+M(\d+)-M(\d+)", text)
        if found:
            settings["files"].append(shown(script))
            settings["signal_layers"] = (int(found.group(1)), int(found.group(2)))
        found = re.search(r"set_routing_layers\b[^\n]*-clock\s+M(\d+)-M(\d+)", text)
        if found:
            settings["clock_layers"] = (int(found.group(1)), int(found.group(2)))
    return settings


# Facts from the database, read inside openroad -python

def layer_number(name):
    found = re.fullmatch(r"M(\d+)", name or "")
    return int(found.group(1)) if found else 0


def read_facts(database, lefs):
    import odb

    db = odb.dbDatabase.create()
    if database.endswith(".def"):
        for lef in lefs:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), database)
    else:
        odb.read_db(db, database)
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()

    def box(shape):
        return [shape.xMin() / unit, shape.yMin() / unit, shape.xMax() / unit, shape.yMax() / unit]

    facts = {"die": box(block.getDieArea()), "core": box(block.getCoreArea()), "insts": {}, "nets": {}, "ports": {}}
    facts["max_routing_layer"] = block.getMaxRoutingLayer() if hasattr(block, "getMaxRoutingLayer") else 0

    for inst in block.getInsts():
        master = inst.getMaster()
        halo = inst.getHalo()
        pins = {}
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or iterm.getSigType() in ("POWER", "GROUND"):
                continue
            entry = {"net": net.getName(), "output": iterm.isOutputSignal()}
            if master.isBlock():
                entry["box"] = box(iterm.getBBox())
            pins[iterm.getMTerm().getName()] = entry
        facts["insts"][inst.getName()] = {
            "master": master.getName(),
            "block": bool(master.isBlock()),
            "core": bool(master.isCore()),
            "physical": bool(inst.isPhysicalOnly()) or master.isEndCap() or master.isFiller(),
            "area": master.getWidth() * master.getHeight() / unit / unit,
            "placed": inst.getPlacementStatus() not in ("NONE", "UNPLACED"),
            "box": box(inst.getBBox()),
            "orient": inst.getOrient(),
            "halo": box(halo) if halo is not None else None,
            "pins": pins,
        }

    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = []
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                shapes.append({"box": box(shape), "layer": layer_number(shape.getTechLayer().getName())})
        net = bterm.getNet()
        facts["ports"][bterm.getName()] = {"direction": bterm.getIoType(), "net": net.getName() if net else None, "shapes": shapes}

    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        sinks, driver = [], None
        for iterm in net.getITerms():
            pin = [iterm.getInst().getName(), iterm.getMTerm().getName()]
            if iterm.isOutputSignal():
                driver = pin
            else:
                sinks.append(pin)
        ports = [bterm.getName() for bterm in net.getBTerms()]
        facts["nets"][net.getName()] = {"driver": driver, "sinks": sinks, "ports": ports}
    return facts


def collect_facts(database):
    """Read the database in openroad -python, unless this already is that interpreter."""
    lefs = [str(LEF_DIR / "asap7_tech_1x_201209.lef")] + [str(path) for path in sorted(LEF_DIR.glob("asap7sc7p5t_28_*_1x_220121a.lef"))]
    lefs += [str(LEF_DIR / "fakeregfile_128x64.lef")]
    try:
        import odb  # noqa: F401
    except ImportError:
        odb = None
    if odb is not None:
        return read_facts(database, lefs)
    openroad = shutil.which("openroad")
    if not openroad:
        raise SystemExit("check_floorplan: openroad is not installed, so the database cannot be read")
    with tempfile.TemporaryDirectory() as folder:
        output = Path(folder) / "facts.json"
        command = [openroad, "-no_init", "-no_splash", "-exit", "-python", __file__, "--dump", str(output), database]
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode != 0 or not output.exists():
            raise SystemExit(f"check_floorplan: openroad could not read {database}:\n{result.stdout[-2000:]}")
        return json.loads(output.read_text())


# Checks

class Report:
    def __init__(self):
        self.misses = []

    def result(self, name, misses, passed):
        if misses:
            self.misses.append(name)
            log(f"FAIL  {name}: {'; '.join(misses[:6])}" + (f"; and {len(misses) - 6} more" if len(misses) > 6 else ""))
        else:
            log(f"PASS  {name}: {passed}")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def area(rect):
    return max(0.0, rect[2] - rect[0]) * max(0.0, rect[3] - rect[1])


def keepout_of(inst):
    """The macro's outline grown by its halo."""
    x0, y0, x1, y1 = inst["box"]
    halo = inst["halo"] or [0, 0, 0, 0]
    return [x0 - halo[0], y0 - halo[1], x1 + halo[2], y1 + halo[3]]


def check_utilization(report, facts, settings, target):
    misses = []
    if settings.get("utilization") is None:
        misses.append("the flow's config.mk sets no CORE_UTILIZATION")
    elif abs(settings["utilization"] - target) > 1e-6:
        misses.append(f"CORE_UTILIZATION is {settings['utilization']:g}, the target is {target:g}")
    cells = sum(inst["area"] for inst in facts["insts"].values() if inst["core"])
    macros = sum(area(keepout_of(inst)) for inst in facts["insts"].values() if inst["block"])
    free = area(facts["core"]) - macros
    measured = 100.0 * cells / free if free > 0 else 0.0
    if abs(measured - target) > UTILIZATION_TOLERANCE:
        misses.append(f"{measured:.1f}% of the free core area ({cells:.0f} of {free:.0f} um2), target {target:g} +- {UTILIZATION_TOLERANCE:g}")
    report.result("utilization", misses, f"{measured:.1f}% of the free core area, target {target:g} +- {UTILIZATION_TOLERANCE:g}")


def check_keepouts(report, facts):
    macros = {name: inst for name, inst in facts["insts"].items() if inst["block"]}
    if not macros:
        report.result("keepouts", [], "no macros at this level")
        return
    misses = []
    for name, inst in sorted(macros.items()):
        halo = inst["halo"]
        if not halo:
            misses.append(f"{name} has no halo")
        elif min(halo) < KEEPOUT_UM:
            misses.append(f"{name} has a halo of {min(halo):g} um (at least {KEEPOUT_UM:g} on every side)")
    cells = [(name, inst) for name, inst in facts["insts"].items() if inst["core"] and not inst["physical"] and inst["placed"]]
    for name, macro in sorted(macros.items()):
        ring = keepout_of(macro)
        intruders = [cell for cell, inst in cells if overlaps(inst["box"], ring)]
        if intruders:
            misses.append(f"{len(intruders)} cells lie in the keep-out of {name}, such as {intruders[0]}")
    report.result("keepouts", misses, f"{len(macros)} macros keep {KEEPOUT_UM:g} um or more clear")


def side_of(shape, die):
    x0, y0, x1, y1 = shape
    distances = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
    side = min(distances, key=distances.get)
    return side if distances[side] <= EDGE_UM else "inside"


def check_pin_sides(report, facts, rules):
    misses, counted = [], 0
    for name, port in sorted(facts["ports"].items()):
        wanted = next((side for pattern, side in rules if re.match(pattern, name)), None)
        if wanted is None:
            misses.append(f"{name} belongs to no interface")
            continue
        if not port["shapes"]:
            misses.append(f"{name} is not placed")
            continue
        sides = {side_of(shape["box"], facts["die"]) for shape in port["shapes"]}
        counted += 1
        if sides != {wanted}:
            misses.append(f"{name} is on the {'/'.join(sorted(sides))} side, not {wanted}")
    report.result("pin_sides", misses, f"{counted} pins on the sides of their interfaces")


def check_macro_orientation(report, facts):
    macros = {name: inst for name, inst in facts["insts"].items() if inst["block"]}
    if not macros:
        report.result("macro_orientation", [], "no macros at this level")
        return
    misses = []
    for name, inst in sorted(macros.items()):
        if inst["orient"] not in MACRO_ORIENTS:
            misses.append(f"{name} is {inst['orient']} ({' or '.join(MACRO_ORIENTS)})")
        if inst["master"].startswith("fakeregfile"):
            west = inst["box"][0]
            facing = [pin for pin, entry in inst["pins"].items() if "box" in entry and entry["box"][0] - west > EDGE_UM]
            if facing:
                misses.append(f"{name} has pins off its west edge, such as {facing[0]}")
    report.result("macro_orientation", misses, f"{len(macros)} macros in {' or '.join(MACRO_ORIENTS)}, memory pins facing west")


def gap(a, b, axis):
    """The gap between two boxes along an axis (0: x, 1: y), if they face each other across it."""
    other = 1 - axis
    if a[other] >= b[other + 2] or b[other] >= a[other + 2]:
        return None
    if a[axis + 2] <= b[axis]:
        return b[axis] - a[axis + 2]
    if b[axis + 2] <= a[axis]:
        return a[axis] - b[axis + 2]
    return None


def check_channels(report, facts):
    """Gaps between macros of one kind that face each other, and from each kind's group to its nearest core edge."""
    macros = {name: inst for name, inst in facts["insts"].items() if inst["block"]}
    if not macros:
        report.result("channels", [], "no macros at this level")
        return
    misses, widest = [], 0.0
    core = facts["core"]
    for kind in sorted({inst["master"] for inst in macros.values()}):
        group = {name: inst for name, inst in macros.items() if inst["master"] == kind}
        boxes = [inst["box"] for inst in group.values()]
        outline = [min(box[0] for box in boxes), min(box[1] for box in boxes), max(box[2] for box in boxes), max(box[3] for box in boxes)]
        edge = min(outline[0] - core[0], core[2] - outline[2], outline[1] - core[1], core[3] - outline[3])
        widest = max(widest, edge)
        if edge > CHANNEL_MAX_UM:
            misses.append(f"the {kind} macros stand {edge:.2f} um from the nearest core edge")
        for name, inst in sorted(group.items()):
            for axis in (0, 1):
                facing = [gap(inst["box"], other["box"], axis) for key, other in group.items() if key != name]
                facing = [value for value in facing if value is not None]
                if facing:
                    nearest = min(facing)
                    widest = max(widest, nearest)
                    if nearest > CHANNEL_MAX_UM:
                        misses.append(f"{name} is {nearest:.2f} um from its neighbour along {'xy'[axis]}")
    report.result("channels", misses, f"widest channel {widest:.2f} um (at most {CHANNEL_MAX_UM:g})")


def check_layers(report, facts, settings, top_layer):
    misses = []
    layers = settings.get("signal_layers")
    if not layers:
        misses.append("the flow's scripts set no set_routing_layers -signal")
    elif layers[1] > top_layer:
        misses.append(f"signals route up to M{layers[1]} (M{top_layer} at most)")
    clock = settings.get("clock_layers")
    if clock and clock[1] > top_layer:
        misses.append(f"clocks route up to M{clock[1]} (M{top_layer} at most)")
    if facts["max_routing_layer"] > top_layer:
        misses.append(f"the database routes up to M{facts['max_routing_layer']} (M{top_layer} at most)")
    high = sorted(name for name, port in facts["ports"].items() if any(shape["layer"] > top_layer for shape in port["shapes"]))
    if high:
        misses.append(f"{len(high)} pins above M{top_layer}, such as {high[0]}")
    shown = f"M{layers[0]}-M{layers[1]}" if layers else "none"
    report.result("routing_layers", misses, f"signals on {shown}, pins at or below M{top_layer}")


class Netlist:
    """Connectivity walks over the facts."""

    def __init__(self, facts):
        self.facts = facts
        self.insts = facts["insts"]
        self.nets = facts["nets"]

    def pin_net(self, inst, pin):
        entry = self.insts[inst]["pins"].get(pin)
        return entry["net"] if entry else None

    def inputs(self, inst):
        return [pin for pin, entry in self.insts[inst]["pins"].items() if not entry["output"]]

    def outputs(self, inst):
        return [pin for pin, entry in self.insts[inst]["pins"].items() if entry["output"]]

    def through(self, net, depth=0):
        """The sink pins that a net reaches through buffers and inverters, and the ports it drives."""
        if net is None or net not in self.nets or depth > 12:
            return [], []
        sinks, ports = [], list(self.nets[net]["ports"])
        for inst, pin in self.nets[net]["sinks"]:
            if PASS_THROUGH.match(self.insts[inst]["master"]):
                for output in self.outputs(inst):
                    more, more_ports = self.through(self.pin_net(inst, output), depth + 1)
                    sinks += more
                    ports += more_ports
            else:
                sinks.append((inst, pin))
        return sinks, ports

    def source(self, net, depth=0):
        """The instance and pin, or the port, that drives a net through buffers and inverters."""
        if net is None or net not in self.nets or depth > 12:
            return None
        driver = self.nets[net]["driver"]
        if driver is None:
            ports = self.nets[net]["ports"]
            return ("port", ports[0]) if ports else None
        inst, pin = driver
        if PASS_THROUGH.match(self.insts[inst]["master"]):
            inputs = self.inputs(inst)
            return self.source(self.pin_net(inst, inputs[0]), depth + 1) if inputs else None
        return (inst, pin)

    def clock_roots(self, net, depth=0):
        """The clock ports behind a clock net, through buffers, clock gates and the scan clock muxes."""
        if net is None or net not in self.nets or depth > 16:
            return set()
        driver = self.nets[net]["driver"]
        if driver is None:
            return set(self.nets[net]["ports"])
        inst, _ = driver
        master = self.insts[inst]["master"]
        if CLOCK_GATE.match(master):
            return self.clock_roots(self.pin_net(inst, "CLK"), depth + 1)
        roots = set()
        for pin in self.inputs(inst):
            roots |= self.clock_roots(self.pin_net(inst, pin), depth + 1)
        return roots

    def domain(self, inst, pin="CLK"):
        roots = self.clock_roots(self.pin_net(inst, pin)) - {"scan_clk", "scan_mode", "scan_en"}
        return "/".join(sorted(root for root in roots if "clk" in root)) or "none"


def check_scan(report, facts, lockups):
    netlist = Netlist(facts)
    insts = facts["insts"]
    flops = {name for name, inst in insts.items() if re.match(r"^(SDF|DFF|ASYNC_DFF)", inst["master"])}
    scan = {name for name in flops if SCAN_FLOP.match(insts[name]["master"])}

    # Scan flops
    misses = []
    plain = sorted(name for name in flops - scan if not RESET_FLOP.match(insts[name]["master"]))
    if plain:
        misses.append(f"{len(plain)} flops without scan, such as {plain[0]} ({insts[plain[0]]['master']})")
    resets = sorted(name for name in flops - scan if RESET_FLOP.match(insts[name]["master"]))
    strays = [name for name in resets if not re.search(r"reset.*sync", name)]
    if strays:
        misses.append(f"{len(strays)} asynchronous-reset flops outside the reset synchronizers, such as {strays[0]}")
    report.result("scan_flops", misses, f"{len(scan)} scan flops; {len(resets)} reset synchronizer flops have no scan twin")

    # Chains from each scan_in bit to its scan_out bit
    misses, stitched, lengths = [], set(), []
    inputs = sorted(name for name in facts["ports"] if name.startswith("scan_in"))
    outputs = {name for name in facts["ports"] if name.startswith("scan_out")}
    if not inputs:
        misses.append("the level has no scan_in port")
    for port in inputs:
        chain, domains, reached = [], [], None
        sinks, ports = netlist.through(facts["ports"][port]["net"])
        last_latch = False
        for _ in range(len(insts) + 1):
            scan_sinks = [(inst, pin) for inst, pin in sinks if pin == "SI" and inst in scan]
            latches = [(inst, pin) for inst, pin in sinks if LOCKUP.match(insts[inst]["master"]) and pin == "D"]
            blocks = [(inst, pin) for inst, pin in sinks if insts[inst]["block"] and pin.startswith("scan_in")]
            hops = scan_sinks + latches + blocks
            ends = [name for name in ports if name in outputs]
            if ends and not hops:
                reached = ends[0]
                break
            if len(hops) != 1:
                misses.append(f"{port} {'stops' if not hops else 'forks'} after {len(chain)} flops")
                break
            inst, pin = hops[0]
            if (inst, pin) in stitched:
                misses.append(f"{port} loops back at {inst}")
                break
            stitched.add((inst, pin))
            if pin == "D":
                last_latch = True
                sinks, ports = netlist.through(netlist.pin_net(inst, "Q"))
                continue
            if pin.startswith("scan_in"):
                bit = int(re.search(r"(\d+)\D*$", pin).group(1))
                domain = netlist.domain(inst, PARTITION_CHAIN_CLOCKS.get(bit, "core_clk"))
                output = "scan_out" + pin[len("scan_in"):]
                sinks, ports = netlist.through(netlist.pin_net(inst, output))
            else:
                domain = netlist.domain(inst)
                chain.append(inst)
                sinks, ports = netlist.through(netlist.pin_net(inst, "QN"))
            if domains and domains[-1] != domain and not lockups:
                misses.append(f"{port} mixes {domains[-1]} and {domain} at {inst}")
            elif domains and domains[-1] != domain and not last_latch:
                misses.append(f"{port} changes from {domains[-1]} to {domain} at {inst} without a lockup latch")
            domains.append(domain)
            last_latch = False
        if reached is None:
            continue
        lengths.append(len(chain))
        if chain:
            last = chain[-1]
            feeder = netlist.source(netlist.pin_net(last, "D"))
            if feeder and feeder[0] == "port":
                if not re.match(r"lane\d+_data|sysref|smp_|pkt_|cpri_hfp", feeder[1]):
                    misses.append(f"{port} ends on {last}, the first stage behind the asynchronous input {feeder[1]}")
            elif feeder and feeder[0] in insts and feeder[0] in flops and netlist.domain(feeder[0]) != netlist.domain(last):
                misses.append(f"{port} ends on {last}, a synchronizer's first stage")
    unstitched = sorted(scan - {inst for inst, pin in stitched})
    if unstitched and inputs:
        misses.append(f"{len(unstitched)} scan flops are on no chain, such as {unstitched[0]}")
    missing = sorted(name for name in outputs if not facts["ports"][name]["net"])
    if missing:
        misses.append(f"scan outputs without a net: {', '.join(missing)}")
    report.result("scan_chains", misses, f"{len(lengths)} chains of {', '.join(map(str, lengths))} flops")


def run_checks(block, facts, settings, placed=None):
    target = TARGETS[block]
    report = Report()
    log(f"check_floorplan: {block}, settings from {', '.join(settings['files']) or 'nothing'}")
    check_utilization(report, placed or facts, settings, target["utilization"])
    check_keepouts(report, facts)
    check_pin_sides(report, facts, target["sides"])
    check_macro_orientation(report, facts)
    check_channels(report, facts)
    check_scan(report, facts, target["lockups"])
    check_layers(report, facts, settings, target["top_layer"])
    return report.misses


def check(block, database, flow_dir, utilization_from=None):
    log(f"check_floorplan: reading {shown(database)}")
    facts = collect_facts(str(database))
    placed = None
    if utilization_from:
        log(f"check_floorplan: reading {shown(utilization_from)}, the placement whose utilization is judged")
        placed = collect_facts(str(utilization_from))
    settings = read_settings(Path(flow_dir))
    return run_checks(block, facts, settings, placed)


def selftest():
    """Each bad case must fail on exactly the checks that its faults break."""
    cases = json.loads((SELFTEST_CASE / "expected.json").read_text())
    failed = 0
    for block, case in cases.items():
        expected = set(case["fails"])
        log(f"check_floorplan: self-test {block}, expecting misses in {', '.join(sorted(expected))}")
        misses = set(check(block, SELFTEST_CASE / case["database"], SELFTEST_CASE / "flow" / block))
        if misses == expected:
            log(f"self-test {block}: PASS, the bad case fails where it should")
        else:
            log(f"self-test {block}: FAIL, missed {sorted(misses)}, expected {sorted(expected)}")
            failed += 1
    log(f"self-test: {len(cases) - failed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to the floorplan and scan targets.")
    parser.add_argument("database", nargs="?", help="placed .odb, or a .def")
    parser.add_argument("--block", choices=sorted(TARGETS), default="sbr_link")
    parser.add_argument("--flow", help="the level's settings folder (default flow/BLOCK)")
    parser.add_argument("--utilization-from", metavar="DATABASE",
                        help="judge the utilization on this placed database, the one that the given database "
                             "started from (an ECO'd database holds the clock tree, repair and fill)")
    parser.add_argument("--selftest", action="store_true", help="check the bad case in tests/cases/floorplan_bad")
    parser.add_argument("--dump", help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.dump:
        Path(args.dump).write_text(json.dumps(collect_facts(args.database)))
        return 0
    if args.selftest:
        return selftest()
    if not args.database:
        parser.error("give the placed database, or --selftest")
    if not Path(args.database).exists():
        log(f"FAIL  {args.database} does not exist")
        return 1
    if args.utilization_from and not Path(args.utilization_from).exists():
        log(f"FAIL  {args.utilization_from} does not exist")
        return 1
    misses = check(args.block, args.database, args.flow or ROOT / "flow" / args.block, args.utilization_from)
    if misses:
        log(f"check_floorplan: FAIL ({', '.join(misses)})")
        return 1
    log("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
