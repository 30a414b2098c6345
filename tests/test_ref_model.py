# =============================================================================
# test_ref_model.py   Directed and random tests of the reference model
# =============================================================================

import json
import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model.scu_ref import CoherenceError, Scu, StimulusError  # noqa: E402

CASES = Path(__file__).with_name("cases")
CSR_OFFSETS = {
    "ID": 0x000, "CTRL": 0x004, "STATUS": 0x008, "INJECT": 0x00C, "CLEAR": 0x010,
    "PROTO_COUNT": 0x034, "UNMAPPED": 0x100,
}


# =============================================================================
# Directed scenarios
# =============================================================================

class Scenario:
    """Runs the steps of one case file entry and checks the model after each."""

    def __init__(self, case):
        self.model = Scu(**case.get("model", {}))
        self.lines = {name: int(addr, 0) for name, addr in case.get("lines", {}).items()}
        self.values = {}
        self.mark = 0

    def run(self, steps):
        for number, step in enumerate(steps):
            name, *args = step
            try:
                getattr(self, "do_" + name)(*args)
                self.model.check()
            except AssertionError as error:
                raise AssertionError(f"step {number} {step}: {error}") from error

    # Operands
    def addr(self, value):
        if isinstance(value, int):
            return value
        return self.lines[value] if value in self.lines else int(value, 0)

    def value(self, value):
        if isinstance(value, str) and value.startswith("$"):
            return self.values[value[1:]]
        return value

    def pattern(self, pattern):
        resolved = {}
        for key, value in pattern.items():
            value = self.value(value)
            if key == "addr":
                value = self.addr(value)
            resolved[key] = value
        return resolved

    def find(self, pattern):
        return self.model.events(since=self.mark, **self.pattern(pattern))

    # Core stimulus
    def do_request(self, core, op, addr, id=None):
        self.model.issue(core, op, self.addr(addr), id)

    def do_store(self, core, addr, label=None):
        value = self.model.store(core, self.addr(addr))
        if label:
            self.values[label] = value

    def do_obtain(self, core, addr, state):
        addr = self.addr(addr)
        self.model.issue(core, "ReadShared" if state == "S" else "ReadUnique", addr)
        self.model.run()
        if state == "M":
            self.model.store(core, addr)
        assert self.model.state(core, addr) == state, \
            f"core {core} obtained {self.model.state(core, addr)}, not {state}"

    def do_fill_buffer(self, cluster, first, count):
        first = self.addr(first)
        cores = [cluster * 4 + number for number in range(4)]
        for number in range(count):
            self.do_obtain(cores[number % 4], first + number, "M")
        for number in range(count):
            self.model.issue(cores[number % 4], "WriteBack", first + number)
            self.model.run(without=("drain", "slot"))
        full = sum(line.state == "full" for line in self.model.bridges[cluster].lines)
        assert full == count, f"buffer {cluster} holds {full} lines, not {count}"

    # Handshakes and slots
    def do_take(self, cluster=None):
        self.model.take(cluster)

    def do_slot(self, cluster=None, expected=None):
        result = self.model.slot(cluster)
        assert expected is None or result == expected, f"slot gave {result}, not {expected}"

    def do_snoop(self, core):
        self.model.take_snoop(core)

    def do_rd(self, core):
        self.model.take_rd(core)

    def do_rd_snoop(self, core):
        self.model.take_rd_and_snoop(core)

    def do_wd(self, core):
        self.model.send_wd(core)

    def do_drain(self, cluster):
        self.model.queue_drain(cluster)

    def do_mem_write(self):
        self.model.mem_write()

    def do_clear_directory(self):
        self.model.clear_directory()

    def do_mem_credit(self, channel, count=1):
        for _ in range(count):
            self.model.mem_credit(channel)

    def do_refused(self, step):
        name, *args = step
        with pytest.raises(StimulusError):
            getattr(self, "do_" + name)(*args)

    def do_mem_return(self, addr):
        tag = self.model.read_tag(self.addr(addr))
        assert tag is not None, f"no read outstanding for {addr}"
        self.model.mem_return(tag)

    def do_run(self, options=None):
        self.model.run(**(options or {}))

    def do_mark(self):
        self.mark = len(self.model.log)

    def do_capture_tag(self, label, addr):
        self.values[label] = self.model.read_tag(self.addr(addr))

    def do_capture_value(self, label, addr):
        self.values[label] = self.model.expected(self.addr(addr))

    # Control and status
    def do_csr_write(self, register, data, expected="OKAY"):
        response = self.model.csr.write(CSR_OFFSETS[register], data)
        assert response == (0 if expected == "OKAY" else 2), f"{register} write gave {response}"

    def do_reset_axi(self):
        self.model.csr.reset_axi()

    def do_reset_core(self):
        self.model.csr.reset_core()

    def do_core_cycles(self, count):
        for _ in range(count):
            self.model.csr.core_cycle()

    # Expectations
    def do_expect_state(self, core, addr, state):
        actual = self.model.state(core, self.addr(addr))
        assert actual == state, f"core {core} holds {addr} in {actual}, not {state}"

    def do_expect_data(self, core, addr, label=None):
        expected = self.values[label] if label else self.model.expected(self.addr(addr))
        actual = self.model.data(core, self.addr(addr))
        assert actual == expected, f"core {core} holds {actual} for {addr}, not {expected}"

    def do_expect_holders(self, addr, cores):
        actual = self.model.holders(self.addr(addr))
        assert actual == cores, f"presence of {addr} is {actual}, not {cores}"

    def do_expect_memory(self, addr, label=None):
        addr = self.addr(addr)
        expected = self.values[label] if label else self.model.expected(addr)
        actual = self.model.memory.value(addr)
        assert actual == expected, f"memory holds {actual} for {addr:#x}, not {expected}"

    def do_expect_fill(self, core, addr, state, source):
        fills = self.model.events(event="fill", core=core, addr=self.addr(addr))
        assert fills, f"core {core} got no fill of {addr}"
        last = fills[-1]
        assert (last["state"], last["source"]) == (state, source), \
            f"core {core} got {last['state']} from {last['source']}, not {state} from {source}"

    def do_expect_event(self, pattern):
        assert self.find(pattern), f"no event {pattern}"

    def do_expect_no_event(self, pattern):
        found = self.find(pattern)
        assert not found, f"unexpected event {found[0]}"

    def do_expect_events(self, pattern, count):
        found = self.find(pattern)
        assert len(found) == count, f"{len(found)} events {pattern}, not {count}"

    def do_expect_order(self, first, second):
        log = self.model.log[self.mark:]
        first, second = self.pattern(first), self.pattern(second)
        index = [next((n for n, event in enumerate(log)
                       if all(event.get(key) == value for key, value in pattern.items())), None)
                 for pattern in (first, second)]
        assert None not in index, f"missing event among {first}, {second}"
        assert index[0] < index[1], f"{second} came before {first}"

    def do_expect_pending(self, core, channel, count):
        actual = len(getattr(self.model.cores[core], channel))
        assert actual == count, f"core {core} has {actual} on {channel}, not {count}"

    def do_expect_owed(self, core, addresses):
        owed = [line.addr for line in self.model.cores[core].wd]
        expected = [self.addr(addr) for addr in addresses]
        assert owed == expected, f"core {core} owes {owed}, not {expected}"

    def do_expect_queue_hit(self, cluster, addr, hit):
        offers = [offer for offer in self.model.bridges[cluster].queue
                  if offer.addr == self.addr(addr) and offer.op != "Drain"]
        assert offers, f"no request for {addr} queued in bridge {cluster}"
        actual = offers[-1].hit is not None
        assert actual == hit, f"request for {addr} carries buffer hit {actual}"

    def do_expect_held(self, cluster, addr, held):
        offers = [offer for offer in self.model.bridges[cluster].queue
                  if offer.addr == self.addr(addr) and offer.op != "Drain"]
        assert offers, f"no request for {addr} queued in bridge {cluster}"
        actual = offers[-1].after is not None
        assert actual == held, f"request for {addr} held behind a Reserved line is {actual}"

    def do_expect_places(self, core, count):
        actual = self.model.cores[core].places()
        assert actual == count, f"core {core} uses {actual} order places, not {count}"

    def do_expect_live(self, addr, live):
        actual = bool(self.model.live(self.addr(addr)))
        assert actual == live, f"line {addr} live is {actual}"

    def do_expect_buffer(self, cluster, addr, state):
        addr = self.addr(addr)
        lines = [line.state for line in self.model.bridges[cluster].lines if line.addr == addr]
        actual = lines[0] if lines else "free"
        assert actual == state, f"buffer {cluster} line {addr:#x} is {actual}, not {state}"

    def do_expect_csr(self, register, value, response="OKAY"):
        value = int(value, 0) if isinstance(value, str) else value
        actual = self.model.csr.read(CSR_OFFSETS[register])
        assert actual == (0 if response == "OKAY" else 2, value), f"{register} reads {actual}"

    def do_expect_counter(self, name, value):
        actual = self.model.csr.counters[name]
        assert actual == value, f"{name} is {actual}, not {value}"

    def do_expect_commands(self, count):
        actual = self.model.csr.commands
        assert actual == count, f"{actual} commands acted on, not {count}"

    def do_expect_armed(self, filter_bits, buffer_bits):
        actual = (self.model.csr.armed_filter, self.model.csr.armed_buffer)
        assert actual == (filter_bits, buffer_bits), f"armed {actual}"

    def do_expect_quiescent(self):
        self.model.check_quiescent()
        assert self.model.csr.counters["PROTO_COUNT"] == 0, "protocol errors counted"


def load_cases():
    cases = []
    for path in sorted(CASES.glob("*.json")):
        for case in json.loads(path.read_text()):
            cases.append(pytest.param(case, id=f"{path.stem}:{case['id']}"))
    return cases


@pytest.mark.parametrize("case", load_cases())
def test_case(case):
    Scenario(case).run(case["steps"])


def test_every_outcome_row_has_a_case():
    # The interface's table of ordering and outcomes has 18 rows
    rows = set()
    for path in CASES.glob("*.json"):
        for case in json.loads(path.read_text()):
            rows.update(case.get("rows", []))
    assert rows == set(range(1, 19)), f"rows without a case: {sorted(set(range(1, 19)) - rows)}"


def test_scenario_checks_can_fail():
    case = {"lines": {"X": "0x1003"}}
    scenario = Scenario(case)
    scenario.run([["obtain", 1, "X", "E"]])
    with pytest.raises(AssertionError):
        scenario.run([["expect_state", 1, "X", "S"]])
    with pytest.raises(AssertionError):
        scenario.run([["expect_fill", 1, "X", "E", "core 5"]])
    with pytest.raises(AssertionError):
        scenario.run([["expect_places", 1, 1]])
    with pytest.raises(pytest.fail.Exception):
        scenario.run([["refused", ["request", 1, "Evict", "X"]]])


def test_table_keeps_two_entries_for_drains_and_victims():
    model = Scu()
    assert len(model.table) == 18
    for number in range(16):
        model.issue(number % 8, "ReadShared", 0x100 + number)
    assert [model.slot() for _ in range(16)] == ["accept"] * 16
    model.issue(0, "ReadShared", 0x200)
    assert model.slot(0) == "reject"
    assert model.events(event="decide", result="reject")[-1]["reason"] == "entries"
    model.run()
    model.check_quiescent()


# =============================================================================
# Random traffic
# =============================================================================

def random_lines():
    # Two crowded sets force victims, the rest spread out
    crowded = [tag << 10 | index for index in (3, 7) for tag in range(6)]
    return crowded + [0x155, 0x2AA, 0x1001, 0x5002]


def random_request(model, rng, lines):
    core = rng.randrange(8)
    l1 = model.cores[core]
    held = list(l1.lines)
    addr = rng.choice(held) if held and rng.random() < 0.6 else rng.choice(lines)
    if l1.busy(addr):
        return False

    state = l1.state(addr)
    if state in ("E", "M") and rng.random() < (0.8 if state == "E" else 0.3):
        model.store(core, addr)
        return True
    if state in ("S", "E") and rng.random() < 0.5:
        model.issue(core, "Evict", addr)
        return True
    if l1.free_id() is None:
        return False
    choices = {"I": ("ReadShared", "ReadUnique"), "S": ("Upgrade",),
               "E": ("Evict",), "M": ("WriteBack",)}[state]
    model.issue(core, rng.choice(choices), addr)
    return True


@pytest.mark.parametrize("seed, sizes", [
    (1, {}),
    (2, {}),
    (3, {"entries": 12, "buffer_lines": 2}),
    (4, {"entries": 12, "buffer_lines": 2}),
    (5, {"entries": 24, "buffer_lines": 4}),
])
def test_random_traffic(seed, sizes):
    rng = random.Random(seed)
    model = Scu(**sizes)
    lines = random_lines()
    for _ in range(3000):
        actions = model.enabled()
        if not actions or rng.random() < 0.3:
            for _ in range(8):
                if random_request(model, rng, lines):
                    break
        else:
            model.fire(rng.choice(actions))
        model.check()

    model.run()
    model.check_quiescent()
    assert model.csr.counters["PROTO_COUNT"] == 0
    kinds = {event["event"] for event in model.log}
    assert {"victim", "buffer_answer", "go", "mem_write"} <= kinds


def test_random_checks_catch_a_lost_invalidation():
    model = Scu()
    model.issue(1, "ReadUnique", 0x1003)
    model.run()
    model.cores[5].lines[0x1003] = ["S", 0x1003]
    with pytest.raises(CoherenceError):
        model.check()


def test_illegal_core_request_is_refused():
    model = Scu()
    with pytest.raises(StimulusError):
        model.issue(2, "Upgrade", 0x40)
