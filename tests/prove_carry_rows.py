#!/usr/bin/env python3
# Proof of the resampler's constant carry-row bits

import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Bits of sbr_resampler's trees, taken as a packed [20:0][35:0] vector, so row 1 starts at bit 36
CLAIMS = [
    ("tree_t2[37:36]", "2'b00", "carry row of t2, bits 1:0", True),
    ("tree_t1[37:36]", "2'b00", "carry row of t1, bits 1:0", True),
    ("tree_t0[37:36]", "2'b00", "carry row of t0, bits 1:0", True),
    ("tree_y[41:36]", "6'b000000", "carry row of y, bits 5:0", True),
    ("tree_y[35]", "1'b1", "sum row of y, bit 35", True),
    ("tree_t2[1:0]", "2'b00", "sum row of t2, bits 1:0 (carries data, so the proof must fail)", False),
]

CELL_STUB = """(* blackbox *)
module ICGx1_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
endmodule
"""


def script(stub):
    # Registers and clock gates are cut, so each claim holds for any register contents
    lines = [
        f"read_slang {ROOT}/rtl/sbr_resampler.sv {ROOT}/rtl/sbr_sync.sv {ROOT}/rtl/sbr_clock_gate.sv {stub}",
        "hierarchy -top sbr_resampler",
        "proc",
        "flatten",
        "opt_clean",
        "expose -evert-dff",
        "delete t:$*dff* t:$*dlatch* t:ICGx1_ASAP7_75t_L",
        "opt_clean",
    ]
    for signal, value, _, _ in CLAIMS:
        lines.append(f"log CLAIM {signal}")
        lines.append(f"sat -prove {signal} {value}")
    return "\n".join(lines) + "\n"


def main():
    with tempfile.TemporaryDirectory() as work:
        stub = Path(work) / "cells.sv"
        stub.write_text(CELL_STUB)
        commands = Path(work) / "prove.ys"
        commands.write_text(script(stub))
        print(f"prove: yosys on sbr_resampler, {len(CLAIMS)} claims", flush=True)
        result = subprocess.run(["yosys", "-s", str(commands)], capture_output=True, text=True)
    output = result.stdout + result.stderr

    verdicts = []
    current = None
    for line in output.splitlines():
        if "CLAIM " in line:
            current = line.split("CLAIM ", 1)[1].strip()
        elif "SAT proof finished" in line and current is not None:
            verdicts.append((current, "SUCCESS" in line))
            current = None

    if result.returncode != 0 or len(verdicts) != len(CLAIMS):
        print(output[-2000:])
        print(f"FAIL carry rows: yosys ended with status {result.returncode} and decided {len(verdicts)} of "
              f"{len(CLAIMS)} claims")
        return 1

    misses = 0
    for (signal, value, text, expected), (seen, proved) in zip(CLAIMS, verdicts):
        if seen != signal:
            print(f"FAIL carry rows: claim {signal} read back as {seen}")
            return 1
        ok = proved == expected
        misses += not ok
        print(f"  {'ok' if ok else 'MISS':4s} {text}: {signal} = {value} {'proved' if proved else 'refuted'}",
              flush=True)
    if misses:
        print(f"FAIL carry rows: {misses} claims not as expected")
        return 1
    print("PASS carry rows: the resampler's unregistered sum bits never carry into a kept bit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
