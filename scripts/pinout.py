#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

DEFAULT_DB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA756"
OUTPUT = Path(__file__).resolve().parent.parent / "constraints" / "nd_top.lpf"

# BANK PLAN
# bank: (side, usable pins in the plan, VCCIO)
BANKS = {
    7: ("left upper", 48, "2.5"),
    2: ("right upper", 48, "2.5"),
    0: ("top", 56, "3.3"),
    1: ("top", 48, "3.3"),
    4: ("bottom", 24, "3.3"),
    6: ("left lower", 64, "3.3"),
    3: ("right lower", 64, "3.3"),
    8: ("bottom", 13, "3.3"),
}
LINK_BANK = {0: 7, 1: 2}
TRUE_LVDS_BANKS = (2, 3, 6, 7)
LINK_LANES = 4

# IO STANDARDS
# Receivers use the on-die 100 ohm termination, so the board has no resistor at the FPGA.
LVDS_RX = "IO_TYPE=LVDS DIFFRESISTOR=100"
LVDS_TX = "IO_TYPE=LVDS"
CMOS25_IN = "IO_TYPE=LVCMOS25"
CMOS25_RESET = "IO_TYPE=LVCMOS25 PULLMODE=UP"
CMOS25_OUT = "IO_TYPE=LVCMOS25 SLEWRATE=SLOW"  # DRIVE is only settable on 3.3 V banks
SDRAM_DATA = "IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST"  # one load
SDRAM_SHARED = "IO_TYPE=LVCMOS33 DRIVE=12 SLEWRATE=FAST"  # both parts of the channel
SDRAM_MASK = "IO_TYPE=LVCMOS33 DRIVE=16 SLEWRATE=FAST"  # every mask ball of both parts

PARTNER = {"A": "B", "B": "A", "C": "D", "D": "C"}


class PlanError(Exception):
    pass


class Pin:
    def __init__(self, ball, bank, row, col, pio, function):
        self.ball = ball
        self.bank = bank
        self.row = row
        self.col = col
        self.pio = pio
        self.function = function

    @property
    def site(self):
        return f"R{self.row}C{self.col}{self.pio}"

    def key(self):
        # walk along the die edge: top and bottom by column, left and right by row
        if self.bank in (0, 1, 4, 8):
            return (self.col, self.row, self.pio)
        return (self.row, self.col, self.pio)


def load_pins(db_path):
    path = Path(db_path)
    if not path.is_file():
        raise PlanError(f"I/O database not found: {path}")
    with path.open() as handle:
        database = json.load(handle)
    try:
        package = database["packages"][PACKAGE]
        metadata = database["pio_metadata"]
    except KeyError as missing:
        raise PlanError(f"{path} has no {missing} entry")
    info = {(m["row"], m["col"], m["pio"]): m for m in metadata}
    pins = []
    for ball, where in package.items():
        location = (where["row"], where["col"], where["pio"])
        if location not in info:
            raise PlanError(f"ball {ball} has no PIO metadata")
        meta = info[location]
        pins.append(Pin(ball, meta["bank"], *location, meta.get("function", "")))
    if not pins:
        raise PlanError(f"{path} lists no {PACKAGE} balls")
    return pins


class Allocator:
    def __init__(self, pins):
        self.by_bank = {}
        for pin in pins:
            self.by_bank.setdefault(pin.bank, []).append(pin)
        for bank_pins in self.by_bank.values():
            bank_pins.sort(key=Pin.key)
        self.by_site = {(p.row, p.col, p.pio): p for p in pins}
        self.used = {}
        self.order = []

    def bank_pins(self, bank):
        if bank not in self.by_bank:
            raise PlanError(f"bank {bank} has no pins in {PACKAGE}")
        return self.by_bank[bank]

    def function_pin(self, bank, function):
        found = [p for p in self.bank_pins(bank) if p.function == function]
        if len(found) != 1:
            raise PlanError(f"bank {bank} has {len(found)} pins named {function}")
        return found[0]

    def partner(self, pin):
        other = self.by_site.get((pin.row, pin.col, PARTNER[pin.pio]))
        if other is None:
            raise PlanError(f"{pin.ball} ({pin.site}) has no differential partner")
        return other

    def place(self, port, pin, attributes, group, reserve_partner=False):
        for taken in ([pin, self.partner(pin)] if reserve_partner else [pin]):
            if taken.ball in self.used:
                raise PlanError(f"{port} needs ball {taken.ball}, already taken by {self.used[taken.ball]}")
            self.used[taken.ball] = port
        self.order.append((group, port, pin, attributes))

    def free(self, bank, plain_only=False):
        return [p for p in self.bank_pins(bank)
                if p.ball not in self.used and not (plain_only and p.function)]

    def place_run(self, ports, banks, group):
        # fill banks in walk order, spilling into the next bank
        for bank in banks:
            room = self.free(bank)
            while ports and room:
                port, attributes = ports.pop(0)
                self.place(port, room.pop(0), attributes, group)
        if ports:
            raise PlanError(f"{group}: {len(ports)} signals do not fit in banks {banks}")


def check_bank_counts(allocator):
    problems = []
    for bank, (side, planned, _) in sorted(BANKS.items()):
        found = len(allocator.by_bank.get(bank, []))
        if found != planned:
            problems.append(f"bank {bank} ({side}) has {found} usable pins, the plan assumes {planned}")
    extra = sorted(set(allocator.by_bank) - set(BANKS))
    for bank in extra:
        problems.append(f"bank {bank} is not in the plan")
    if problems:
        raise PlanError("; ".join(problems))


def place_link(allocator, link):
    bank = LINK_BANK[link]
    prefix = f"l{link}"
    group = f"LINK {link}"
    clock = allocator.function_pin(bank, f"PCLKT{bank}_0")
    if clock.pio != "C":
        raise PlanError(f"{clock.function} is on PIO {clock.pio}, expected the C pin of a C/D pair")
    allocator.place(f"{prefix}_rx_clk", clock, LVDS_RX, group, reserve_partner=True)

    # lanes in the rows next to the PCLK row, transmit clock in the row after them
    def row_free(row, pios):
        pins = [allocator.by_site.get((row, clock.col, pio)) for pio in pios]
        return all(pin is not None and pin.ball not in allocator.used for pin in pins)

    rows = sorted({p.row for p in allocator.bank_pins(bank)} - {clock.row}, key=lambda r: (abs(r - clock.row), r))
    lane_rows = [r for r in rows if row_free(r, "ABCD")][:LINK_LANES]
    if len(lane_rows) < LINK_LANES:
        raise PlanError(f"bank {bank} has no {LINK_LANES} free rows for link {link}")
    farthest = max(abs(r - clock.row) for r in lane_rows)
    clock_rows = [r for r in rows if abs(r - clock.row) > farthest and row_free(r, "AB")]
    if not clock_rows:
        raise PlanError(f"bank {bank} has no free A/B pair for the link {link} transmit clock")

    lanes = [(f"data[{lane}]", row) for lane, row in enumerate(lane_rows)] + [("clk", clock_rows[0])]
    for name, row in lanes:
        transmit = allocator.by_site[(row, clock.col, "A")]
        if transmit.bank not in TRUE_LVDS_BANKS or transmit.pio != "A":
            raise PlanError(f"{prefix}_tx_{name} on {transmit.ball} is not a true LVDS output")
        if name != "clk":
            receive = allocator.by_site[(row, clock.col, "C")]
            allocator.place(f"{prefix}_rx_{name}", receive, LVDS_RX, group, reserve_partner=True)
        allocator.place(f"{prefix}_tx_{name}", transmit, LVDS_TX, group, reserve_partner=True)


def sdram_signals(channel):
    prefix = f"sd{channel}"
    data = []
    for lane in range(5):
        if lane == 2:
            data += [(f"{prefix}_clk", SDRAM_SHARED), (f"{prefix}_dqm", SDRAM_MASK)]
        data += [(f"{prefix}_dq[{bit}]", SDRAM_DATA) for bit in range(8 * lane, 8 * lane + 8)]
    command = [(f"{prefix}_{name}", SDRAM_SHARED) for name in ("cke", "cs_n", "ras_n", "cas_n", "we_n")]
    command += [(f"{prefix}_ba[{bit}]", SDRAM_SHARED) for bit in range(2)]
    command += [(f"{prefix}_a[{bit}]", SDRAM_SHARED) for bit in range(12)]
    return data, command


def build_plan(pins):
    allocator = Allocator(pins)
    check_bank_counts(allocator)

    # reference, reset and status
    # The reference goes on a PCLK pin rather than the ULC PLL input because it also clocks the
    # management logic and three PLLs, and only a PCLK pin reaches the primary clock network directly.
    reference = allocator.function_pin(7, "PCLKT7_1")
    allocator.place("clk_ref", reference, CMOS25_IN, "REFERENCE AND RESET")
    place_link(allocator, 0)
    place_link(allocator, 1)
    misc = allocator.free(7, plain_only=True)
    if len(misc) < 3:
        raise PlanError("bank 7 has no room for reset and status")
    allocator.place("rst_n", misc[0], CMOS25_RESET, "REFERENCE AND RESET")
    allocator.place("status[0]", misc[1], CMOS25_OUT, "STATUS AND ALERTS")
    allocator.place("status[1]", misc[2], CMOS25_OUT, "STATUS AND ALERTS")
    alerts = allocator.free(2, plain_only=True)
    if len(alerts) < 2:
        raise PlanError("bank 2 has no room for the alerts")
    allocator.place("alert_n[0]", alerts[0], CMOS25_OUT, "STATUS AND ALERTS")
    allocator.place("alert_n[1]", alerts[1], CMOS25_OUT, "STATUS AND ALERTS")

    # channel 0 spills its last command pins into bank 1
    data, command = sdram_signals(0)
    allocator.place_run(data + command, [0, 1], "SDRAM CHANNEL 0")

    # channel 1 data beside channel 0, command on the bottom
    data, command = sdram_signals(1)
    allocator.place_run(data, [1], "SDRAM CHANNEL 1 DATA")
    allocator.place_run(command, [4], "SDRAM CHANNEL 1 COMMAND")

    for channel, bank in ((2, 6), (3, 3)):
        data, command = sdram_signals(channel)
        allocator.place_run(data + command, [bank], f"SDRAM CHANNEL {channel}")

    if allocator.free(8) != allocator.bank_pins(8):
        raise PlanError("bank 8 is reserved for configuration")
    return allocator


def render(allocator):
    lines = [
        "# Generated by scripts/pinout.py from the Trellis I/O database; do not edit, run the script instead.",
        "",
        "# CLOCKS",
        'FREQUENCY PORT "clk_ref" 25 MHZ;',
        'FREQUENCY PORT "l0_rx_clk" 300 MHZ;',
        'FREQUENCY PORT "l1_rx_clk" 300 MHZ;',
        "",
        "# CONFIGURATION",
        "SYSCONFIG CONFIG_IOVOLTAGE=3.3;",
    ]
    groups = []
    for group, *_ in allocator.order:
        if group not in groups:
            groups.append(group)
    groups.sort(key=lambda g: (not g.startswith("REFERENCE"), not g.startswith("STATUS")))
    for group in groups:
        lines += ["", f"# {group}"]
        for port, pin, attributes in [entry[1:] for entry in allocator.order if entry[0] == group]:
            lines += port_lines(port, pin, attributes)
    return "\n".join(lines) + "\n"


def port_lines(port, pin, attributes):
    label = f"  # bank {pin.bank} {pin.site}" + (f" {pin.function}" if pin.function else "")
    return [f'LOCATE COMP "{port}" SITE "{pin.ball}";{label}', f'IOBUF PORT "{port}" {attributes};']


def summary(allocator):
    rows = []
    for bank, (side, _, vccio) in sorted(BANKS.items()):
        bank_pins = allocator.bank_pins(bank)
        used = sum(1 for p in bank_pins if p.ball in allocator.used)
        rows.append(f"bank {bank}  {side:12s} {len(bank_pins):3d} pins  {vccio} V  {used:3d} used")
    return "\n".join(rows)


def main():
    parser = argparse.ArgumentParser(description="Write the nd_top pin constraints from the Trellis I/O database.")
    parser.add_argument("--db", default=DEFAULT_DB, help="iodb.json of the LFE5U-85F")
    parser.add_argument("--output", default=str(OUTPUT), help="LPF to write")
    parser.add_argument("--check", action="store_true", help="compare with the LPF instead of writing it")
    arguments = parser.parse_args()
    try:
        allocator = build_plan(load_pins(arguments.db))
    except (PlanError, OSError, ValueError, KeyError) as error:
        print(f"pinout: {error}", file=sys.stderr)
        return 1
    text = render(allocator)
    output = Path(arguments.output)

    if arguments.check:
        committed = output.read_text().splitlines() if output.is_file() else []
        for number, (expected, found) in enumerate(zip(text.splitlines() + [""], committed + [""]), 1):
            if expected != found:
                print(f"pinout: {output}:{number} differs from the generated file", file=sys.stderr)
                print(f"  generated: {expected}", file=sys.stderr)
                print(f"  in file:   {found}", file=sys.stderr)
                return 1
        print(f"pinout: {output} matches the generated file")
        return 0

    output.write_text(text)
    print(summary(allocator))
    print(f"wrote {arguments.output}: {len(allocator.order)} ports on {len(allocator.used)} balls")
    return 0


if __name__ == "__main__":
    sys.exit(main())
