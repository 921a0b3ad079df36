import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

import wb_model as model


def test_hash_inverts_on_every_field_value():
    for slice_ in range(8):
        for bank in range(32):
            for row in (0, 1, 0x1F, 0x155AA, 0x1FFFF):
                for col in (0, 1, 127):
                    address = model.encode(slice_, bank, row, col)
                    assert model.decode(address) == (slice_, bank, row, col)


def test_hash_is_a_bijection_on_line_addresses():
    generator = random.Random(7)
    seen = {}
    for _ in range(20000):
        line = generator.getrandbits(32)
        address = line << 6
        key = model.decode(address)
        assert seen.setdefault(key, line) == line
        assert model.encode(*key) == address


def test_hash_ignores_top_and_byte_bits():
    address = model.encode(3, 17, 0x1234, 99)
    assert model.decode(address | (3 << 38) | 0x3F) == (3, 17, 0x1234, 99)


def test_peak_schedule_is_legal():
    commands = model.peak_schedule(96)
    assert model.check_timing(commands) == []
    writes = [command.cycle for command in commands if command.name == "WR"]
    assert model.drain_gbps(writes) >= 25.6


def test_expected_drain_rate():
    assert model.peak_write_interval() == 2
    assert model.expected_drain_gbps() == 25.6


def test_timing_checker_catches_trcd():
    commands = [model.Command(0, "ACT", 5, 0x40),
                model.Command(model.Timing().trcd - 1, "WR", 5, col=3)]
    errors = model.check_timing(commands)
    assert any("tRCD" in error for error in errors)


def test_timing_checker_catches_tccd_l_wr():
    commands = [model.Command(0, "ACT", 0, 1), model.Command(2, "ACT", 1, 1),
                model.Command(20, "WR", 0), model.Command(22, "WR", 1)]
    assert any("tCCD_L_WR" in error for error in model.check_timing(commands))


def test_ordering_checker_passes_legal_trace():
    requests = [model.Request(0, True, 2, 9, 4), model.Request(3, False, 2, 9, 4)]
    commands = [model.Command(5, "ACT", 2, 9), model.Command(20, "WR", 2, col=4),
                model.Command(40, "RD", 2, col=4)]
    assert model.check_order(requests, commands) == []


def test_ordering_checker_catches_read_before_older_write():
    requests = [model.Request(0, True, 2, 9, 4), model.Request(3, False, 2, 9, 4)]
    commands = [model.Command(5, "ACT", 2, 9), model.Command(20, "RD", 2, col=4),
                model.Command(40, "WR", 2, col=4)]
    errors = model.check_order(requests, commands)
    assert any("passes an older write" in error for error in errors)


def test_ordering_checker_catches_write_before_older_read():
    requests = [model.Request(0, False, 1, 3, 0), model.Request(2, True, 1, 3, 0)]
    commands = [model.Command(4, "ACT", 1, 3), model.Command(20, "WR", 1, col=0),
                model.Command(40, "RD", 1, col=0)]
    errors = model.check_order(requests, commands)
    assert any("passes an older read" in error for error in errors)


def test_ordering_checker_catches_lost_write():
    requests = [model.Request(0, True, 1, 3, 0)]
    assert any("never issued" in error for error in model.check_order(requests, []))


def test_trace_text_round_trip():
    text = ["0 REQ WR 4 0x20 7 1", "2 CMD ACT 4 0x20", "14 CMD WR 4 7 AP"]
    requests, commands = model.read_trace(text)
    assert requests[0].line == (4, 0x20, 7)
    assert commands[1].ap and commands[1].col == 7
    assert model.check_order(requests, commands) == []


def test_auto_precharge_is_held_to_tras_from_its_act():
    timing = model.Timing(tras=40, trcd=5, twr=10)
    early = [model.Command(0, "ACT", 3, 0x11), model.Command(9, "WR", 3, col=1, ap=True)]
    assert any("tRAS bank 3 auto-precharge 19 < 40" in error for error in model.check_timing(early, timing))
    late = [model.Command(0, "ACT", 3, 0x11), model.Command(30, "WR", 3, col=1, ap=True)]
    assert model.check_timing(late, timing) == []


def test_auto_precharge_keeps_trtp_after_a_read():
    timing = model.Timing(tras=2, trtp=21, twr=4)
    for gap, legal in ((16, False), (17, True)):
        commands = [model.Command(0, "ACT", 6, 0x21), model.Command(20, "RD", 6, col=0),
                    model.Command(20 + gap, "WR", 6, col=1, ap=True)]
        errors = model.check_timing(commands, timing)
        assert (errors == []) == legal, (gap, errors)


def test_fields_below_two_act_as_two_after_auto_precharge():
    for twr, trp in ((4, 1), (1, 2)):
        timing = model.Timing(twr=twr, trp=trp)
        ready = 40 + max(twr, 2) + max(trp, 2)
        for act, legal in ((ready - 1, False), (ready, True)):
            commands = [model.Command(0, "ACT", 3, 0x11), model.Command(40, "WR", 3, col=1, ap=True),
                        model.Command(act, "ACT", 3, 0x12)]
            errors = model.check_timing(commands, timing)
            assert (errors == []) == legal, (twr, trp, act, errors)


def test_refab_and_sre_encodings():
    cases = {"REFab CA=0213": None, "REFab CA=0013": "RFMab", "REFab CA=0613": "REFsb",
             "SRE CA=0217": None, "SRE CA=0617": "PDE", "SRE CA=0017": "SREF"}
    for text, taken in cases.items():
        _, commands = model.read_trace([f"100 CMD {text}"])
        errors = model.check_timing(commands)
        if taken is None:
            assert errors == [], text
        else:
            assert any(f"takes as {taken}" in error for error in errors), (text, errors)
