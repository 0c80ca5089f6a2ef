#!/usr/bin/env python3
"""Change report of a functional ECO: the patched DEF against the released one, with the
patch, repair and timing reports of the ECO's build folder."""

import argparse
import os
import re
import sys

FILL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def log(message):
    print(f"eco_report: {message}", flush=True)


def read_def(path):
    """Components as {name: (master, status, x, y, orient)} and nets as {name: routing text}."""
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "components":
                match = re.match(r"-\s+(\S+)\s+(\S+)(.*);", text)
                if not match:
                    sys.exit(f"eco_report: unparsed component in {path}: {text[:120]}")
                name, master, rest = match.groups()
                place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
                components[name] = (master,) + (place.groups() if place else ("UNPLACED", "", "", ""))
            else:
                match = re.match(r"-\s+(\S+)(.*);", text)
                if not match:
                    sys.exit(f"eco_report: unparsed net in {path}: {text[:120]}")
                name, rest = match.groups()
                cut = rest.find("+ ROUTED")
                nets[name] = (rest[:cut] if cut >= 0 else rest, rest[cut:] if cut >= 0 else "")
    return components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    log(f"reading {args.released}")
    old_cells, old_nets = read_def(args.released)
    log(f"reading {args.patched}")
    new_cells, new_nets = read_def(args.patched)

    def logic(cells):
        return {name: value for name, value in cells.items() if not FILL.match(value[0])}

    old_logic = logic(old_cells)
    new_logic = logic(new_cells)
    added = sorted(set(new_logic) - set(old_logic))
    removed = sorted(set(old_logic) - set(new_logic))
    resized = []
    moved = []
    for name in sorted(set(old_logic) & set(new_logic)):
        old = old_logic[name]
        new = new_logic[name]
        if old[0] != new[0]:
            resized.append(f"{name} {old[0]} {new[0]}")
        if old[1:] != new[1:]:
            moved.append(f"{name} ({old[2]} {old[3]} {old[4]}) to ({new[2]} {new[3]} {new[4]})")
    rerouted = sorted(name for name in new_nets if name not in old_nets or old_nets[name][1] != new_nets[name][1])
    reconnected = sorted(name for name in new_nets if name in old_nets and old_nets[name][0] != new_nets[name][0])
    gone = sorted(set(old_nets) - set(new_nets))
    fill_changed = sum(1 for name in set(old_cells) | set(new_cells)
                       if FILL.match((old_cells.get(name) or new_cells.get(name))[0])
                       and old_cells.get(name) != new_cells.get(name))

    lines = [f"ECO 1 of sbr_top: {args.patched} against {args.released}", ""]
    lines.append(f"cells added: {len(added)}")
    lines.append(f"cells removed: {len(removed)}")
    lines.append(f"cells resized: {len(resized)}")
    lines.append(f"cells moved: {len(moved)}")
    lines.append(f"nets routed again or new: {len(rerouted)}")
    lines.append(f"nets with changed pins: {len(reconnected)}")
    lines.append(f"nets removed: {len(gone)}")
    lines.append(f"fill cells placed differently: {fill_changed}")

    # router markers of the patch and the repair
    for name in ("eco1_patch.txt", "5_3_eco_changes.txt"):
        path = os.path.join(args.reports, name)
        if not os.path.exists(path):
            sys.exit(f"eco_report: missing {path}")
        with open(path) as handle:
            for line in handle:
                if line.startswith("router_violations"):
                    lines.append(f"router markers ({name}): {line.split()[1]}")
                if line.startswith("changed "):
                    lines.append(f"repair stage changed the database: {'yes' if line.split()[1] == '1' else 'no'}")

    # slack of the final routed database, extracted, per mode and corner
    lines.append("")
    lines.append("Worst slack of the routed, extracted database (ECO stage check), ps")
    lines.append(f"{'mode':6} {'corner':6} {'group':14} {'setup':>9} {'hold':>9}")
    found = False
    for mode in ("func", "shift"):
        path = os.path.join(args.reports, f"5_3_eco_after_{mode}.txt")
        if not os.path.exists(path):
            path = os.path.join(args.reports, f"5_3_eco_before_{mode}.txt")
        if not os.path.exists(path):
            sys.exit(f"eco_report: missing {path}")
        found = True
        setup = {}
        hold = {}
        # The file lists setup rows first, then hold rows, each per corner and group.
        with open(path) as handle:
            text = handle.read()
        blocks = text.split("whs_ps")
        for fields in slack_rows_from(blocks[0]):
            setup[(fields[0], fields[1])] = fields[2]
        for fields in slack_rows_from(blocks[1] if len(blocks) > 1 else ""):
            hold[(fields[0], fields[1])] = fields[2]
        for key in sorted(set(setup) | set(hold), key=lambda key: (["SS", "TT", "FF"].index(key[0]), key[1])):
            lines.append(f"{mode:6} {key[0]:6} {key[1]:14} {setup.get(key, '-'):>9} {hold.get(key, '-'):>9}")
        lines.append(f"  (from {os.path.basename(path)})")
    if not found:
        sys.exit("eco_report: no timing reports")

    lines.append("")
    for title, items in (("Cells added", added), ("Cells removed", removed), ("Cells resized", resized),
                         ("Cells moved", moved), ("Nets routed again or new", rerouted)):
        lines.append(f"{title}: {len(items)}")
        lines.extend(f"  {item}" for item in items)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:40]))
    log(f"wrote {args.out}")


def slack_rows_from(text):
    rows = []
    for line in text.split("\n"):
        fields = line.split()
        if len(fields) == 5 and fields[0] in ("SS", "TT", "FF"):
            rows.append(fields)
    return rows


if __name__ == "__main__":
    main()
