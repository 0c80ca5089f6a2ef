#!/usr/bin/env python3
# Frame FIFO high-water marks of bench runs

import argparse
import re
import sys

import slot_margins

LINE = re.compile(r"FIFO \S*u_link(\d)\S* high-water (\d+) frames, (\d+) dropped")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="plusargs of one run, quoted, such as '+test=stall'")
    slot_margins.add_build_arguments(parser, "build/frame_fifo_levels")
    args = parser.parse_args()
    slot_margins.SUPPORT = ["tests/xprop_icg.sv", "tests/frame_fifo_level.sv"]
    work = slot_margins.prepare(args)

    # Print each link's high-water mark, counting the FIFO's output register
    failed = False
    for plusargs in args.runs:
        name = "_".join(arg.lstrip("+").replace("=", "-") for arg in plusargs.split())
        verdict, _, _ = slot_margins.run(work, plusargs.split())
        text = (work / f"{name}.log").read_text()
        rows = sorted((int(m[1]), int(m[2]), int(m[3])) for m in LINE.finditer(text))
        slot_margins.log(f"{plusargs}: {verdict}")
        slot_margins.log("  link  high-water  dropped")
        for link, high, drops in rows:
            slot_margins.log(f"  {link:4d}  {high:10d}  {drops:7d}")
        failed |= len(rows) != 4
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
