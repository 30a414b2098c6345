# =============================================================================
# test_framing_model.py   Read framing check of the memory link
# =============================================================================

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model.scu_ref import ErrorPulses, Scu, StimulusError  # noqa: E402

PROTO_COUNT = 0x034
ERR_LOG_ADDR = 0x040
ERR_LOG_INFO = 0x044
STATUS = 0x008
CTRL = 0x004
CLEAR = 0x010

LINK_LOGGED = 0x7
FIRST_LINE = 0x100


def read_line(model, number, beats=None):
    """One ReadShared from memory, returned with the given beats, fill taken."""
    core, addr = number % 8, FIRST_LINE + number
    model.issue(core, "ReadShared", addr)
    model.slot()
    if model.link.request_credits is not None:
        model.mem_credit("req")
    model.mem_return(model.read_tag(addr), beats)
    model.run(without=("mem_return",), check=False)
    return addr


def expect_errors(model, count, info=0, addr=0, directory_cleared=True):
    csr = model.csr
    valid = info & 1
    interrupt = valid and csr.ctrl >> 1 & 1
    status = int(directory_cleared) | valid << 1 | interrupt << 2
    actual = {name: csr.read(offset)[1] for name, offset in
              (("PROTO_COUNT", PROTO_COUNT), ("ERR_LOG_INFO", ERR_LOG_INFO),
               ("ERR_LOG_ADDR", ERR_LOG_ADDR), ("STATUS", STATUS))}
    actual["irq"] = csr.irq()
    expected = {"PROTO_COUNT": count, "ERR_LOG_INFO": info, "ERR_LOG_ADDR": addr,
                "STATUS": status, "irq": bool(interrupt)}
    assert actual == expected


def clear(model):
    assert model.csr.write(CLEAR, 1) == model.csr.OKAY
    model.core_cycle()


def restart(model):
    model.reset_core()
    expect_errors(model, 0, directory_cleared=False)
    model.clear_directory()


def fill_data(model, addr):
    fills = model.events(event="fill", addr=addr)
    assert fills, f"no fill of {addr:#x}"
    return fills[-1]["value"]


def lines_in(data):
    return {addr for addr, _, _ in data}


# =============================================================================
# Single faults
# =============================================================================

def test_dropped_beat():
    model = Scu()
    read_line(model, 0, beats=[0, 1, 3])

    # Beat 3 lands on position 2 and is checked one cycle later
    expect_errors(model, 0)
    model.core_cycle()
    expect_errors(model, 1, LINK_LOGGED)
    assert model.csr.frame_flag
    assert model.link.position == 3


def test_last_on_third_beat():
    model = Scu()
    addr = read_line(model, 0, beats=[0, 1, (2, True), (3, False)])

    # Beat 2 is checked at beat 3's edge; beat 3's own error finds the flag set
    expect_errors(model, 1, LINK_LOGGED)
    model.core_cycle()
    expect_errors(model, 1, LINK_LOGGED)

    # Framed by count, so the data is whole
    assert fill_data(model, addr) == model.expected(addr)
    model.check()


def test_missing_last_on_fourth_beat():
    model = Scu()
    read_line(model, 0, beats=[0, 1, 2, (3, False)])
    expect_errors(model, 0)
    model.core_cycle()
    expect_errors(model, 1, LINK_LOGGED)

    # Still in step: later lines are whole and nothing more is counted
    for number in range(1, 4):
        addr = read_line(model, number)
        assert fill_data(model, addr) == model.expected(addr)
    model.core_cycle()
    expect_errors(model, 1, LINK_LOGGED)
    model.check()


def test_extra_beat():
    model = Scu()
    first = read_line(model, 0, beats=[0, 1, 2, 2, 3])
    model.core_cycle()
    expect_errors(model, 1, LINK_LOGGED)
    assert [index for _, _, index in fill_data(model, first)] == [0, 1, 2, 2]

    # The freed tag is reused, so the next read takes the stray beat
    second = read_line(model, 1)
    third = read_line(model, 2)
    assert model.events(event="mem_read", addr=second)[0]["tag"] == 0
    assert [(addr, index) for addr, _, index in fill_data(model, second)] == \
        [(first, 3), (second, 0), (second, 1), (second, 2)]
    assert lines_in(fill_data(model, third)) == {second, third}
    model.core_cycle()
    expect_errors(model, 1, LINK_LOGGED)


def test_extra_beat_for_a_live_tag_is_dropped():
    model = Scu()
    first, second = FIRST_LINE, FIRST_LINE + 1
    model.issue(0, "ReadShared", first)
    model.slot()
    model.mem_return(model.read_tag(first), [0, 1, 2, 2, 3])

    # The first fill waits at the core port, so its tag stays live
    model.issue(1, "ReadShared", second)
    model.slot()
    tag = model.read_tag(second)
    assert tag == 1
    model.mem_return(tag)
    assert model.events(event="mem_stray", tag=0)
    assert model.live(second) and not model.events(event="mem_return", tag=1)
    model.core_cycle()
    expect_errors(model, 1, LINK_LOGGED)


# =============================================================================
# Recovery by CLEAR and by reset
# =============================================================================

def test_reset_in_mid_line_then_clean_lines():
    model = Scu()
    read_line(model, 0)
    read_line(model, 1, beats=[0, 1])
    restart(model)
    for number in range(2, 6):
        addr = read_line(model, number)
        assert fill_data(model, addr) == model.expected(addr)
    model.core_cycle()
    expect_errors(model, 0)
    assert not model.csr.frame_flag
    model.check_quiescent()

    # The same lines without the reset are shifted and counted
    twin = Scu()
    read_line(twin, 0)
    read_line(twin, 1, beats=[0, 1])
    for number in range(2, 6):
        read_line(twin, number)
    expect_errors(twin, 1, LINK_LOGGED)


def test_clear_with_link_out_of_step_then_reset():
    model = Scu()
    read_line(model, 0, beats=[0, 1, 3])
    model.core_cycle()
    expect_errors(model, 1, LINK_LOGGED)

    # CLEAR drops the flag, and the next shifted line sets it again
    clear(model)
    expect_errors(model, 0)
    assert not model.csr.frame_flag
    model.core_cycle()
    expect_errors(model, 0)
    read_line(model, 1)
    model.core_cycle()
    expect_errors(model, 1, LINK_LOGGED)

    # Reset puts the link back in step
    restart(model)
    for number in range(2, 6):
        read_line(model, number)
    model.core_cycle()
    expect_errors(model, 0)
    model.check_quiescent()


def test_clear_wins_over_a_framing_error_in_its_cycle():
    model = Scu()
    read_line(model, 0, beats=[0, 1, 2, (3, False)])
    clear(model)
    expect_errors(model, 0)
    assert not model.csr.frame_flag
    read_line(model, 1)
    model.core_cycle()
    expect_errors(model, 0)


def test_fifty_lines_after_one_lost_beat():
    model = Scu()
    read_line(model, 0, beats=[0, 1, 3])
    addresses = [read_line(model, number) for number in range(1, 51)]
    model.core_cycle()
    expect_errors(model, 1, LINK_LOGGED)

    # Each line takes its last three beats and the first beat of the next read
    for addr, following in zip(addresses, addresses[1:]):
        data = fill_data(model, addr)
        assert lines_in(data) == {addr, following}
        assert [index for _, _, index in data] == [1, 2, 3, 0]
    assert model.live(addresses[-1]) and not model.events(event="fill", addr=addresses[-1])


# =============================================================================
# Counting and logging beside other errors
# =============================================================================

def test_log_holding_filter_error_is_kept():
    model = Scu()
    model.core_cycle(ErrorPulses(filter_ue=0x2A5))
    expect_errors(model, 0, 0x1, 0x2A5)

    read_line(model, 0, beats=[0, 1, 3])
    model.core_cycle()
    expect_errors(model, 1, 0x1, 0x2A5)
    assert model.csr.counters["FILTER_UE"] == 1


@pytest.mark.parametrize("proto_error, count", [
    ((True, False), 2),
    ((False, True), 2),
    ((True, True), 3),
])
def test_framing_event_with_reserved_codes(proto_error, count):
    model = Scu()
    read_line(model, 0, beats=[0, 1, 2, (3, False)])
    model.core_cycle(ErrorPulses(proto_error=proto_error))
    expect_errors(model, count, LINK_LOGGED)


@pytest.mark.parametrize("pulses, info, addr", [
    (ErrorPulses(filter_ue=0x13, buffer_ue=(0x4000123, 0x55)), 0x1, 0x13),
    (ErrorPulses(buffer_ue=(0x4000123, 0x55)), 0x3, 0x4000123),
    (ErrorPulses(buffer_ue=(None, 0x55)), 0x5, 0x55),
    (ErrorPulses(), LINK_LOGGED, 0),
])
def test_log_priority_in_one_cycle(pulses, info, addr):
    model = Scu()
    read_line(model, 0, beats=[0, 1, 2, (3, False)])
    model.core_cycle(pulses)
    expect_errors(model, 1, info, addr)


def test_interrupt_follows_enable():
    model = Scu()
    model.csr.write(CTRL, 0x1)
    read_line(model, 0, beats=[0, 1, 3])
    model.core_cycle()
    expect_errors(model, 1, LINK_LOGGED)
    assert not model.csr.irq()
    model.csr.write(CTRL, 0x3)
    expect_errors(model, 1, LINK_LOGGED)
    assert model.csr.irq()


def test_count_saturates():
    model = Scu()
    model.csr.counters["PROTO_COUNT"] = 0xFFFE
    read_line(model, 0, beats=[0, 1, 2, (3, False)])
    model.core_cycle(ErrorPulses(proto_error=(True, True)))
    expect_errors(model, 0xFFFF, LINK_LOGGED)


def test_ordinary_traffic_counts_nothing():
    model = Scu()
    for number in range(12):
        read_line(model, number)
    model.issue(2, "ReadUnique", FIRST_LINE + 9)
    model.issue(3, "ReadShared", FIRST_LINE + 5)
    model.run()
    model.store(2, FIRST_LINE + 9)
    model.issue(2, "WriteBack", FIRST_LINE + 9)
    model.run()
    model.issue(6, "ReadShared", FIRST_LINE + 9)
    model.run()
    model.core_cycle()

    expect_errors(model, 0)
    assert not model.csr.frame_flag
    assert model.link.position == 0
    assert all(event["intact"] for event in model.events(event="mem_return"))
    model.check_quiescent()


def test_framing_error_is_not_an_input_of_the_block():
    model = Scu()
    with pytest.raises(StimulusError):
        model.core_cycle(ErrorPulses(frame_error=True))
