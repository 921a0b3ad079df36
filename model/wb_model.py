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


def at_least_two(value):
    """A timing field below 2 acts as 2."""
    return max(value, 2)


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
    ca: int = None                      # first half CA[13:0] of a one-cycle command, when seen


# ONE-CYCLE ENCODINGS
# CA[4:0] of REF and SRE, with CA0 in bit 0. CA9 and CA10 tell the variants apart.

REF_OPCODE = 0b10011
SRE_OPCODE = 0b10111
CA9 = 1 << 9
CA10 = 1 << 10
ENCODING = {"REFab": 0x0213, "SRE": 0x0217}


def one_cycle_command(ca):
    """Name the DDR5 command that a device takes from the first half CA of REF or SRE."""
    opcode = ca & 0x1F
    if opcode == REF_OPCODE:
        if not ca & CA9:
            return "RFMsb" if ca & CA10 else "RFMab"
        return "REFsb" if ca & CA10 else "REFab"
    if opcode == SRE_OPCODE:
        if ca & CA10:
            return "PDE"
        return "SRE" if ca & CA9 else "SREF"
    return None


def check_encoding(command):
    """Errors for a REFab or SRE whose CA the device would take as another command."""
    if command.ca is None or command.name not in ENCODING or command.ca == ENCODING[command.name]:
        return []
    taken = one_cycle_command(command.ca)
    if taken != command.name:
        return [f"cycle {command.cycle}: {command.name} sent as {command.ca:04x}h, which the device takes as {taken}"]
    return [f"cycle {command.cycle}: {command.name} sent as {command.ca:04x}h, expected {ENCODING[command.name]:04x}h"]


def read_trace(lines):
    """Parse 'CYCLE REQ RD|WR BANK ROW COL [TAG]' and 'CYCLE CMD NAME [BANK [ROW|COL [AP]]] [CA=HEX]'."""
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
            values = [int(word, 0) for word in words[3:] if word != "AP" and not word.startswith("CA=")]
            command = Command(cycle, name, ap="AP" in words)
            for word in words[3:]:
                if word.startswith("CA="):
                    command.ca = int(word[3:], 16)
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
    limit = Timing(**{name: at_least_two(value) for name, value in vars(timing).items()})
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
        errors += check_encoding(command)

        if command.name == "ACT":
            if bank in open_row:
                errors.append(f"cycle {cycle}: ACT to open bank {bank}")
            if cycle < ready_act.get(bank, 0):
                errors.append(f"cycle {cycle}: tRP or tWR+tRP to bank {bank}")
            since(("ACT", bank), cycle, limit.trc, "tRC")
            since(("ACT", ("group", group)), cycle, limit.trrd_l, "tRRD_L")
            since(("ACT", None), cycle, limit.trrd_s, "tRRD_S")
            if len(acts) >= 4 and cycle - acts[-4] < limit.tfaw:
                errors.append(f"cycle {cycle}: tFAW {cycle - acts[-4]} < {limit.tfaw}")
            acts.append(cycle)
            open_row[bank] = command.row
            for key in (("ACT", bank), ("ACT", ("group", group)), ("ACT", None)):
                last[key] = cycle

        elif command.name in ("RD", "WR"):
            write = command.name == "WR"
            if bank not in open_row:
                errors.append(f"cycle {cycle}: {command.name} to closed bank {bank}")
            since(("ACT", bank), cycle, limit.trcd, "tRCD")
            if write:
                since(("WR", ("group", group)), cycle, limit.tccd_l_wr, "tCCD_L_WR")
                since(("WR", None), cycle, limit.tccd_s_wr, "tCCD_S_WR")
                since(("RD", None), cycle, limit.trtw, "tRTW")
            else:
                since(("RD", ("group", group)), cycle, limit.tccd_l, "tCCD_L")
                since(("RD", None), cycle, limit.tccd_s, "tCCD_S")
                since(("WR", ("group", group)), cycle, limit.twtr_l, "tWTR_L")
                since(("WR", None), cycle, limit.twtr_s, "tWTR_S")
            for key in ((command.name, bank), (command.name, ("group", group)), (command.name, None)):
                last[key] = cycle
            # the auto-precharge falls tWR after the WR and keeps tRAS and tRTP like a PRE, since
            # the slice may not lean on a device that holds it back
            if write and command.ap:
                open_row.pop(bank, None)
                precharge = cycle + limit.twr
                for kind, rule, needed in (("ACT", "tRAS", limit.tras), ("RD", "tRTP", limit.trtp)):
                    if (kind, bank) in last and precharge - last[(kind, bank)] < needed:
                        errors.append(f"cycle {cycle}: {rule} bank {bank} auto-precharge "
                                      f"{precharge - last[(kind, bank)]} < {needed}")
                ready_act[bank] = precharge + limit.trp

        elif command.name in ("PRE", "PREab", "REFab", "SRE"):
            banks = [bank] if command.name == "PRE" else range(BANKS)
            if command.name in ("REFab", "SRE") and open_row:
                errors.append(f"cycle {cycle}: {command.name} with banks open")
            for target in banks:
                if command.name in ("PRE", "PREab"):
                    since(("ACT", target), cycle, limit.tras, f"tRAS bank {target}")
                    since(("WR", target), cycle, limit.twr, f"tWR bank {target}")
                    since(("RD", target), cycle, limit.trtp, f"tRTP bank {target}")
                    open_row.pop(target, None)
                    ready_act[target] = cycle + limit.trp
                elif cycle < ready_act.get(target, 0):
                    errors.append(f"cycle {cycle}: {command.name} inside tRP of bank {target}")
            if command.name == "REFab":
                busy_until = cycle + limit.trfc

        elif command.name == "NOP":
            busy_until = cycle + limit.txs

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
    timing = Timing(**{name: at_least_two(value) for name, value in vars(timing).items()})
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
