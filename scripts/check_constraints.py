#!/usr/bin/env python3
"""Check the clock constraints against the clock plan and the flow against forbidden relaxations."""
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Input clocks of the clock plan, MHz
REQUIRED = {
    "clk_ref": 25.0,
    "l0_rx_clk": 300.0,
    "l1_rx_clk": 300.0,
}
FLOW_FILES = ["Makefile", "scripts/pnr.sh", "flow/synth.ys"]
FORBIDDEN = ["--timing-allow-fail", "--allow-unconstrained", "--ignore-loops", "--no-tmdriv"]


def main():
    lpf = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT / "constraints" / "nd_top.lpf"
    errors = []
    seen = {}
    for number, line in enumerate(lpf.read_text().splitlines(), 1):
        m = re.match(r'\s*FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s*MHZ\s*;', line, re.I)
        if m:
            seen[m.group(2)] = float(m.group(3))
        elif line.strip().upper().startswith("FREQUENCY"):
            errors.append(f"{lpf}:{number}: FREQUENCY line not understood: {line.strip()}")
    for port, mhz in REQUIRED.items():
        if port not in seen:
            errors.append(f"no FREQUENCY constraint on {port}")
        elif abs(seen[port] - mhz) > 1e-6:
            errors.append(f"{port} constrained at {seen[port]} MHz, the clock plan says {mhz} MHz")
    for name in FLOW_FILES:
        text = (ROOT / name).read_text()
        for option in FORBIDDEN:
            if option in text:
                errors.append(f"{name} uses {option}")
    for error in errors:
        print("constraints:", error)
    if errors:
        return 1
    print(f"constraints: {len(REQUIRED)} input clocks at plan frequency, no relaxing flow option")
    return 0


if __name__ == "__main__":
    sys.exit(main())
