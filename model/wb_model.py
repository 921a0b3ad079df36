import argparse
import random
import sys
from dataclasses import dataclass

LINE_BYTES = 64
PERIOD_NS = 1.25
BANKS = 32
BANK_GROUPS = 8

# ADDRESS HASH


def decode(addr):
    """Return (slice, bank, row, col) of a 40-bit fabric address."""
    col = (addr >> 6) & 0x7F
    row = (addr >> 21) & 0x1FFFF
    slice_ = ((addr >> 13) & 0x7) ^ ((addr >> 21) & 0x7)
    bank = ((addr >> 16) & 0x1F) ^ ((addr >> 21) & 0x1F)
    return slice_, bank, row, col


def encode(slice_, bank, row, col):
    """Return the line address (bits 39, 38 and 5 to 0 zero) of a slice line."""
    addr = col << 6
    addr |= (slice_ ^ (row & 0x7)) << 13
    addr |= (bank ^ (row & 0x1F)) << 16
    addr |= row << 21
    return addr


def bank_group(bank):
    return bank >> 2


# TIMING SET


@dataclass
class Timing:
    """DDR5-6400AN in ctl_clk cycles, the reset values of the timing registers."""

    trcd: int = 11
    trp: int = 12
    tras: int = 26
    trc: int = 38
    trrd_s: int = 2
    trrd_l: int = 4
    tfaw: int = 8
    trtp: int = 7
    tccd_s: int = 2
    tccd_l: int = 4
    tccd_s_wr: int = 2
    tccd_l_wr: int = 8
    twr: int = 38
    twtr_s: int = 15
    twtr_l: int = 21
    trtw: int = 3
    trefi: int = 3120
    trfc: int = 328
    txs: int = 336
    wrlat: int = 8
    rdlat: int = 10


# TRACE


@dataclass
class Request:
    cycle: int
    write: bool
    bank: int
    row: int
    col: int
    tag: int = 0

    @property
    def line(self):
        return (self.bank, self.row, self.col)


@dataclass
class Command:
    cycle: int
    name: str                           # ACT PRE PREab REFab SRE NOP RD WR
    bank: int = 0
    row: int = 0
    col: int = 0
    ap: bool = False


def read_trace(lines):
    """Parse 'CYCLE REQ RD|WR BANK ROW COL [TAG]' and 'CYCLE CMD NAME [BANK [ROW|COL [AP]]]'."""
    requests, commands = [], []
    for text in lines:
        text = text.split("#")[0].strip()
        if not text:
            continue
        words = text.split()
        cycle = int(words[0])
        if words[1] == "REQ":
            values = [int(word, 0) for word in words[3:]]
            requests.append(Request(cycle, words[2] == "WR", *values))
        elif words[1] == "CMD":
            name = words[2]
            values = [int(word, 0) for word in words[3:] if word != "AP"]
            command = Command(cycle, name, ap="AP" in words)
            if values:
                command.bank = values[0]
            if name == "ACT" and len(values) > 1:
                command.row = values[1]
            if name in ("RD", "WR") and len(values) > 1:
                command.col = values[1]
            commands.append(command)
        else:
            raise ValueError(f"unknown trace line: {text}")
    return requests, commands


# ORDERING CHECKER
# A request enters the order at its first transfer. RD and WR carry no row on
# the DFI, so the row comes from the bank's last ACT.

QUEUE_LATENCY = 4                       # transfer to QUEUED, conservative


def check_order(requests, commands):
    errors = []
    open_row = {}
    pending = []                        # requests in arrival order, not yet issued
    arrivals = sorted(requests, key=lambda request: request.cycle)
    position = 0

    for command in sorted(commands, key=lambda command: command.cycle):
        while position < len(arrivals) and arrivals[position].cycle < command.cycle:
            pending.append(arrivals[position])
            position += 1

        if command.name == "ACT":
            open_row[command.bank] = command.row
            continue
        if command.name in ("PRE",):
            open_row.pop(command.bank, None)
            continue
        if command.name in ("PREab", "REFab", "SRE"):
            open_row.clear()
            continue
        if command.name not in ("RD", "WR"):
            continue

        if command.bank not in open_row:
            errors.append(f"cycle {command.cycle}: {command.name} to closed bank {command.bank}")
            continue
        line = (command.bank, open_row[command.bank], command.col)
        write = command.name == "WR"

        reads = [request for request in pending if not request.write]
        if not write and reads and reads[0].line != line:
            errors.append(f"cycle {command.cycle}: RD out of arrival order, head read is {reads[0].line}")
        match = next((request for request in pending if request.line == line and request.write == write), None)
        if match is None:
            errors.append(f"cycle {command.cycle}: {command.name} to {line} matches no queued request")
            continue

        older = [request for request in pending[:pending.index(match)] if request.line == line]
        for request in older:
            kind = "write" if request.write else "read"
            errors.append(f"cycle {command.cycle}: {command.name} to {line} passes an older {kind} "
                          f"of cycle {request.cycle}")
        pending.remove(match)

        if write:
            others = [request for request in pending
                      if request.write and request.bank == command.bank and request.row == line[1]
                      and request.cycle + QUEUE_LATENCY <= command.cycle]
            if command.ap and others:
                errors.append(f"cycle {command.cycle}: WR with auto-precharge while another write "
                              f"to bank {command.bank} row {line[1]} is queued")
            if command.ap:
                open_row.pop(command.bank, None)

    lost = [request for request in pending + arrivals[position:] if request.write]
    for request in lost:
        errors.append(f"write of cycle {request.cycle} to {request.line} never issued")
    return errors

# DDR5 TIMING CHECKER


def check_timing(commands, timing=None):
    timing = timing or Timing()
    errors = []
    last = {}                           # (kind, bank or group or None) -> cycle
    open_row = {}
    ready_act = {}                      # bank -> first cycle an ACT may follow its precharge
    acts = []
    busy_until = -1
    column_cycles = set()
    row_cycles = set()

    def since(key, cycle, limit, text):
        if key in last and cycle - last[key] < limit:
            errors.append(f"cycle {cycle}: {text} {cycle - last[key]} < {limit}")

    for command in sorted(commands, key=lambda command: command.cycle):
        cycle, bank = command.cycle, command.bank
        group = bank_group(bank)
        slot = column_cycles if command.name in ("RD", "WR") else row_cycles
        if cycle in slot:
            errors.append(f"cycle {cycle}: two {'column' if slot is column_cycles else 'row'} commands")
        slot.add(cycle)
        if cycle < busy_until and command.name != "NOP":
            errors.append(f"cycle {cycle}: {command.name} inside tRFC or tXS")

        if command.name == "ACT":
            if bank in open_row:
                errors.append(f"cycle {cycle}: ACT to open bank {bank}")
            if cycle < ready_act.get(bank, 0):
                errors.append(f"cycle {cycle}: tRP or tWR+tRP to bank {bank}")
            since(("ACT", bank), cycle, timing.trc, "tRC")
            since(("ACT", ("group", group)), cycle, timing.trrd_l, "tRRD_L")
            since(("ACT", None), cycle, timing.trrd_s, "tRRD_S")
            if len(acts) >= 4 and cycle - acts[-4] < timing.tfaw:
                errors.append(f"cycle {cycle}: tFAW {cycle - acts[-4]} < {timing.tfaw}")
            acts.append(cycle)
            open_row[bank] = command.row
            for key in (("ACT", bank), ("ACT", ("group", group)), ("ACT", None)):
                last[key] = cycle

        elif command.name in ("RD", "WR"):
            write = command.name == "WR"
            if bank not in open_row:
                errors.append(f"cycle {cycle}: {command.name} to closed bank {bank}")
            since(("ACT", bank), cycle, timing.trcd, "tRCD")
            if write:
                since(("WR", ("group", group)), cycle, timing.tccd_l_wr, "tCCD_L_WR")
                since(("WR", None), cycle, timing.tccd_s_wr, "tCCD_S_WR")
                since(("RD", None), cycle, timing.trtw, "tRTW")
            else:
                since(("RD", ("group", group)), cycle, timing.tccd_l, "tCCD_L")
                since(("RD", None), cycle, timing.tccd_s, "tCCD_S")
                since(("WR", ("group", group)), cycle, timing.twtr_l, "tWTR_L")
                since(("WR", None), cycle, timing.twtr_s, "tWTR_S")
            for key in ((command.name, bank), (command.name, ("group", group)), (command.name, None)):
                last[key] = cycle
            if write and command.ap:
                open_row.pop(bank, None)
                ready_act[bank] = max(cycle + timing.twr, last[("ACT", bank)] + timing.tras) + timing.trp

        elif command.name in ("PRE", "PREab", "REFab", "SRE"):
            banks = [bank] if command.name == "PRE" else range(BANKS)
            if command.name in ("REFab", "SRE") and open_row:
                errors.append(f"cycle {cycle}: {command.name} with banks open")
            for target in banks:
                if command.name in ("PRE", "PREab"):
                    since(("ACT", target), cycle, timing.tras, f"tRAS bank {target}")
                    since(("WR", target), cycle, timing.twr, f"tWR bank {target}")
                    since(("RD", target), cycle, timing.trtp, f"tRTP bank {target}")
                    open_row.pop(target, None)
                    ready_act[target] = cycle + timing.trp
                elif cycle < ready_act.get(target, 0):
                    errors.append(f"cycle {cycle}: {command.name} inside tRP of bank {target}")
            if command.name == "REFab":
                busy_until = cycle + timing.trfc

        elif command.name == "NOP":
            busy_until = cycle + timing.txs

    return errors


# DRAIN RATE


def drain_gbps(wr_cycles, period_ns=PERIOD_NS):
    """Drain figure of a window, as the slice bench prints it."""
    if len(wr_cycles) < 2:
        return 0.0
    span = (max(wr_cycles) - min(wr_cycles)) * period_ns
    return LINE_BYTES * (len(wr_cycles) - 1) / span


def peak_write_interval(timing=None):
    """Cycles between WRs of the peak workload, from the rules that bind it.

    Writes rotate through the 32 banks in bank group order, each to a new row,
    so one bank group recurs every 8 writes and one bank every 32.
    """
    timing = timing or Timing()
    bound = [
        timing.tccd_s_wr,
        timing.trrd_s,
        timing.tfaw / 4,
        timing.tccd_l_wr / BANK_GROUPS,
        timing.trrd_l / BANK_GROUPS,
        (timing.trcd + timing.twr + timing.trp) / BANKS,
        timing.trc / BANKS,
    ]
    return max(bound)


def expected_drain_gbps(timing=None):
    return LINE_BYTES / (peak_write_interval(timing) * PERIOD_NS)


# GENERATORS


def peak_bank_order():
    """Bank numbers {bg, ba} in bank group order: 0, 4, ..., 28, 1, 5, ..."""
    return [ba + 4 * bg for ba in range(4) for bg in range(BANK_GROUPS)]


def peak_workload(count=256, first_row=0x100):
    """Writes of the peak workload, each to a new row, two cycles apart."""
    order = peak_bank_order()
    return [Request(2 * index, True, order[index % BANKS], first_row + index, index % 128, index % 1024)
            for index in range(count)]


def peak_schedule(count=64, timing=None, start=0):
    """A legal ACT and WR schedule for the peak workload at one WR every two cycles."""
    timing = timing or Timing()
    interval = int(peak_write_interval(timing))
    commands = []
    for request, index in zip(peak_workload(count), range(count)):
        act = start + interval * index
        commands.append(Command(act, "ACT", request.bank, request.row))
        commands.append(Command(act + timing.trcd, "WR", request.bank, col=request.col, ap=True))
    return commands


def random_traffic(count, seed=1, lines=4):
    """Mixed reads and writes over a few lines of two banks, for ordering tests."""
    generator = random.Random(seed)
    choices = [(bank, row, col) for bank in (0, 4) for row in (1, 2) for col in (0, 1)][:max(lines, 1)]
    requests, cycle = [], 0
    for tag in range(count):
        write = generator.random() < 0.5
        requests.append(Request(cycle, write, *generator.choice(choices), tag % 1024))
        cycle += 2 if write else 1
    return requests


def request_word(request):
    """Slice request as one 40-bit word: write, bank, row, col, tag."""
    word = int(request.write)
    for value, width in ((request.bank, 5), (request.row, 17), (request.col, 7), (request.tag, 10)):
        word = (word << width) | value
    return word


# COMMAND LINE


def main(argv=None):
    parser = argparse.ArgumentParser(prog="wb_model")
    commands = parser.add_subparsers(dest="command", required=True)
    hash_parser = commands.add_parser("hash", help="decode fabric addresses")
    hash_parser.add_argument("address", nargs="+")
    check_parser = commands.add_parser("check", help="check a trace of requests and DFI commands")
    check_parser.add_argument("trace")
    commands.add_parser("drain", help="print the expected drain rate")
    arguments = parser.parse_args(argv)

    if arguments.command == "hash":
        for text in arguments.address:
            slice_, bank, row, col = decode(int(text, 0))
            print(f"{text} slice {slice_} bank {bank} row 0x{row:05x} col {col}")
        return 0

    if arguments.command == "drain":
        print(f"WR every {peak_write_interval()} cycles, {expected_drain_gbps():.1f} GB/s")
        return 0

    with open(arguments.trace) as trace:
        requests, dfi = read_trace(trace)
    errors = check_order(requests, dfi) + check_timing(dfi)
    for error in errors:
        print(error)
    print(f"{len(errors)} errors in {len(requests)} requests and {len(dfi)} commands")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
