#!/usr/bin/env python3
"""Copy a synthesized netlist with the LUT in front of one register bit inverted, to show the smoke test failing."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="JSON netlist written by make synth")
    parser.add_argument("output", help="JSON netlist to write")
    parser.add_argument("--module", required=True, help="module name in the netlist, for example nd_shard_core$...")
    parser.add_argument("--register", required=True, help="register name in that module")
    parser.add_argument("--bit", type=int, default=0)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    module = design["modules"].get(args.module)
    if module is None:
        sys.exit(f"flip_lut: no module {args.module}")
    net = module["netnames"].get(args.register)
    if net is None or args.bit >= len(net["bits"]):
        sys.exit(f"flip_lut: no bit {args.bit} of {args.register} in {args.module}")
    target = net["bits"][args.bit]

    drivers = {}
    for name, cell in module["cells"].items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    drivers[bit] = name

    # REGISTER, THEN THE LUT ON ITS DATA INPUT
    flop = drivers.get(target)
    if flop is None or module["cells"][flop]["type"] != "TRELLIS_FF":
        sys.exit(f"flip_lut: {args.register}[{args.bit}] is not driven by a TRELLIS_FF")
    lut = drivers.get(module["cells"][flop]["connections"]["DI"][0])
    if lut is None or module["cells"][lut]["type"] != "LUT4":
        sys.exit(f"flip_lut: the data input of {flop} is not driven by a LUT4")

    before = module["cells"][lut]["parameters"]["INIT"]
    after = "".join("1" if bit == "0" else "0" for bit in before)
    module["cells"][lut]["parameters"]["INIT"] = after
    with open(args.output, "w") as handle:
        json.dump(design, handle)
    print(f"flip_lut: {args.module} {lut} INIT {before} -> {after} (data input of {args.register}[{args.bit}])")
    return 0


if __name__ == "__main__":
    sys.exit(main())
