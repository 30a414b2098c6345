# =============================================================================
# scu_ref.py          Transaction-level reference model of the interconnect
# =============================================================================

from collections import deque
from dataclasses import dataclass, field, replace

# Sizes
CORES = 8
CLUSTER_CORES = 4
CLUSTERS = 2
SETS = 1024
WAYS = 4
BUF_LINES = 64
QUEUE_SLOTS = 8
IFT_ENTRIES = 18
KEPT_ENTRIES = 2
RX_LINES = 2
READ_CREDITS = 8
LINE_BEATS = 4
ORDER_PLACES = 4
PIPELINE_OFFERS = 2
REQUEST_IDS = 4
COUNTER_MAX = 0xFFFF

# Codes at the pins
OPCODES = {0: "ReadShared", 1: "ReadUnique", 2: "Upgrade", 3: "WriteBack", 4: "Evict"}
SNOOP_CODES = {"SnoopShared": 0, "SnoopUnique": 1, "SnoopInvalidate": 2}
STATUS_CODES = {"none": 0, "clean": 1, "dirty": 2}
STATE_CODES = {"I": 0, "S": 1, "E": 2, "M": 3}

# Snoop kinds on the global bus
SNOOP_OF_KIND = {
    "fill_shared": "SnoopShared",
    "fill_unique": "SnoopUnique",
    "invalidate":  "SnoopInvalidate",
    "victim":      "SnoopInvalidate",
}

# States a core must hold a line in to send each request
REQUEST_STATES = {
    "ReadShared": "I",
    "ReadUnique": "I",
    "Upgrade":    "S",
    "WriteBack":  "M",
    "Evict":      "ES",
}

# Granted states each request may receive
GRANTED_STATES = {
    "ReadShared": "SE",
    "ReadUnique": "EM",
    "Upgrade":    "EM",
}

# Order in which run() fires actions
RUN_ORDER = ("snoop", "wd", "rd", "mem_write", "mem_return", "drain", "slot")


class StimulusError(Exception):
    """A core or the memory broke a rule of the interface."""


class CoherenceError(AssertionError):
    """The protocol reached a state that the specification forbids."""


def set_index(addr):
    return addr & (SETS - 1)


def line_tag(addr):
    return addr >> 10


def cluster_of(core):
    return core // CLUSTER_CORES


def cores_in(vector):
    return [core for core in range(CORES) if vector >> core & 1]


def initial_value(addr):
    return addr


# =============================================================================
# Transactions and queue items
# =============================================================================

@dataclass(eq=False)
class Request:
    core: int
    op: str
    addr: int
    id: int | None


@dataclass(eq=False)
class Response:
    kind: str
    addr: int
    state: str
    id: int
    data: int | None = None
    source: str = ""
    entry: "Entry | None" = None
    line: "BufferLine | None" = None


@dataclass(eq=False)
class OwedLine:
    reason: str
    addr: int
    data: int | None
    snoop: "Snoop | None" = None
    line: "BufferLine | None" = None


@dataclass(eq=False)
class Snoop:
    entry: "Entry"
    cluster: int
    addr: int
    kind: str
    targets: list
    pending: set
    answers: dict = field(default_factory=dict)
    lines: dict = field(default_factory=dict)
    supplier: object = None
    done: bool = False

    @property
    def op(self):
        return SNOOP_OF_KIND[self.kind]


@dataclass(eq=False)
class Offer:
    op: str
    addr: int
    core: int
    id: int | None = None
    hit: "BufferLine | None" = None
    line: "BufferLine | None" = None
    waiting: bool = False
    after: "BufferLine | None" = None
    taken: bool = False

    def names(self, line):
        return self.hit is line or self.line is line


@dataclass(eq=False)
class Entry:
    number: int
    op: str
    addr: int
    index: int
    way: int | None
    core: int | None
    id: int | None
    snoops: set = field(default_factory=set)
    mem_read: bool = False
    writes: int = 0
    fill: bool = False
    supplied: bool = False
    held: bool = False
    held_data: int | None = None
    memory_state: str = "E"
    visible: bool = False

    def busy(self):
        return bool(self.snoops or self.mem_read or self.writes or self.fill)


@dataclass(frozen=True)
class ErrorPulses:
    """Error reports at the counters and the log in one clk_core cycle."""

    filter_ce: bool = False
    filter_ue: int | None = None
    buffer_ce: tuple = (False, False)
    buffer_ue: tuple = (None, None)
    proto_error: tuple = (False, False)
    voter_mismatch: bool = False
    frame_error: bool = False


# =============================================================================
# L1 data cache of one core
# =============================================================================

class L1:
    def __init__(self, number):
        self.number = number
        self.cluster = cluster_of(number)
        self.lines = {}
        self.outstanding = {}
        self.unsent = set()
        self.requests = deque()
        self.snp = deque()
        self.rd = deque()
        self.wd = deque()

    def state(self, addr):
        return self.lines[addr][0] if addr in self.lines else "I"

    def data(self, addr):
        return self.lines[addr][1] if addr in self.lines else None

    def busy(self, addr):
        return addr in self.unsent or any(a == addr for _, a in self.outstanding.values())

    def free_id(self):
        return next((i for i in range(REQUEST_IDS) if i not in self.outstanding), None)

    def places(self):
        # Order list of expected wd lines, counting gos and snoops not yet answered
        gos = sum(response.kind == "go" for response in self.rd)
        return len(self.snp) + gos + len(self.wd)

    def place_free(self):
        return self.places() < ORDER_PLACES

    def answer(self, snoop):
        addr = snoop.addr
        state = self.state(addr)
        status = "none"
        if state in ("E", "M"):
            status = "clean" if state == "E" else "dirty"
            self.wd.append(OwedLine("snoop", addr, self.data(addr), snoop=snoop))

        if state != "I":
            if snoop.op == "SnoopShared":
                self.lines[addr][0] = "S"
            else:
                del self.lines[addr]
        return status


# =============================================================================
# Bridge: queue and writeback buffer
# =============================================================================

class BufferLine:
    def __init__(self, cluster, index):
        self.cluster = cluster
        self.index = index
        self.clear()

    def clear(self):
        self.state = "free"
        self.addr = None
        self.core = None
        self.id = None
        self.data = None
        self.holds = 0
        self.drain = None
        self.snoop = None
        self.order = 0

    def matching(self):
        return self.state in ("reserved", "full")


class Bridge:
    def __init__(self, number, lines):
        self.number = number
        self.lines = [BufferLine(number, index) for index in range(lines)]
        self.queue = []
        self.filled = 0

    def match(self, addr):
        return next((line for line in self.lines if line.addr == addr and line.matching()), None)

    def drain_candidate(self):
        full = [line for line in self.lines
                if line.state == "full" and not line.holds and line.drain is None]
        if not full or len(self.queue) >= QUEUE_SLOTS:
            return None
        return min(full, key=lambda line: line.order)

    def offer(self):
        # A request behind a Reserved line is not offered until the line's beats arrive
        eligible = []
        older = set()
        for offer in self.queue:
            held = offer.waiting or offer.taken or offer.after is not None
            if offer.addr not in older and not held:
                eligible.append(offer)
            older.add(offer.addr)
        drains = [offer for offer in eligible if offer.op == "Drain"]
        if drains:
            return drains[0]
        return eligible[0] if eligible else None

    def presented(self, line):
        return next((offer for offer in self.queue if offer.taken and offer.names(line)), None)


class LocalBus:
    def __init__(self, number):
        self.number = number
        self.inbound = deque()
        self.active = None


# =============================================================================
# Snoop filter
# =============================================================================

class Directory:
    def __init__(self):
        self.sram = {}
        self.pending = None
        self.victim_pointer = 0

    def lookup(self, index):
        # Bank read, then the previous decision's update in place of the word read
        word = self.sram.get(index, [[0, 0]] * WAYS)
        if self.pending is not None and self.pending[0] == index:
            word = self.pending[1]
        return [list(way) for way in word]

    def view(self, index):
        if self.pending is not None and self.pending[0] == index:
            return [list(way) for way in self.pending[1]]
        return [list(way) for way in self.sram.get(index, [[0, 0]] * WAYS)]

    def commit(self):
        if self.pending is not None:
            index, ways = self.pending
            self.sram[index] = ways
            self.pending = None

    def write(self, index, ways):
        self.pending = (index, [list(way) for way in ways])

    def find(self, addr):
        ways = self.view(set_index(addr))
        for way, (tag, vector) in enumerate(ways):
            if vector and tag == line_tag(addr):
                return way, vector
        return None, 0

    def vector(self, addr):
        return self.find(addr)[1]

    def choose(self, candidates):
        # Round robin over the ways, skipping live ones
        for step in range(WAYS):
            way = (self.victim_pointer + step) % WAYS
            if way in candidates:
                self.victim_pointer = (way + 1) % WAYS
                return way
        raise CoherenceError("victim choice without a candidate")

    def sets(self):
        indexes = set(self.sram)
        if self.pending is not None:
            indexes.add(self.pending[0])
        return sorted(indexes)


# =============================================================================
# Memory behind the link
# =============================================================================

class Memory:
    def __init__(self):
        self.data = {}
        self.reads = {}

    def value(self, addr):
        return self.data.get(addr, initial_value(addr))

    def read(self, tag, addr):
        # Same-line order holds because a read takes its value on arrival
        if tag in self.reads:
            raise CoherenceError(f"memory tag {tag} reused before its read returned")
        self.reads[tag] = (addr, self.value(addr))

    def write(self, addr, value):
        self.data[addr] = value


class Link:
    """Credit state and read framing of the memory link.

    Request and write-data credits are counted only in a model built from reset.
    A model built cleared stands for memory that keeps up with every request.
    """

    def __init__(self, cleared):
        self.cleared = cleared
        self.returned = READ_CREDITS if cleared else 0
        self.request_credits = None if cleared else 0
        self.write_credits = None if cleared else 0
        self.reads = deque()

        # Read framing
        self.position = 0
        self.framed_tag = None
        self.framed_beats = []
        self.unchecked = False

    def take_beat(self, tag, beat, last):
        # Lines are framed by count alone, so a lost or extra beat shifts every
        # later line until reset. The last flag is only checked against the count.
        self.unchecked = last != (self.position == LINE_BEATS - 1)
        if self.position == 0:
            self.framed_tag = tag
        self.framed_beats.append(beat)
        self.position = (self.position + 1) % LINE_BEATS
        if self.position:
            return None
        line = (self.framed_tag, self.framed_beats)
        self.framed_tag, self.framed_beats = None, []
        return line

    def frame_error(self):
        # The beat of the previous edge, checked in this cycle
        error, self.unchecked = self.unchecked, False
        return error

    def has(self, requests, beats=0):
        if self.request_credits is None:
            return True
        return self.request_credits >= requests and self.write_credits >= beats

    def spend(self, requests, beats=0):
        if self.request_credits is not None:
            self.request_credits -= requests
            self.write_credits -= beats


# =============================================================================
# Control and status registers
# =============================================================================

class Csr:
    ID_VALUE = 0x53435501
    CTRL_RESET = 0x3
    COUNTERS = {
        0x020: "FILTER_CE",
        0x024: "FILTER_UE",
        0x028: "BUFFER_CE",
        0x02C: "BUFFER_UE",
        0x030: "VOTER_COUNT",
        0x034: "PROTO_COUNT",
    }
    OKAY = 0
    SLVERR = 2

    SOURCE_FILTER = 0
    SOURCE_BUFFER = (1, 2)
    SOURCE_LINK = 3

    def __init__(self):
        self.reset_core()
        self.reset_axi()
        self.directory_cleared = True

    def reset_core(self):
        self.counters = dict.fromkeys(self.COUNTERS.values(), 0)
        self.log_addr = 0
        self.log_info = 0
        self.frame_flag = False
        self.directory_cleared = False
        self.inject_level = 0
        self.clear_level = 0
        self.inject_seen = 0
        self.clear_seen = 0
        self.armed_filter = 0
        self.armed_buffer = 0
        self.commands = 0

    def reset_axi(self):
        # The command levels stay, so a lone AXI reset issues no command
        self.ctrl = self.CTRL_RESET

    def count(self, name, amount=1):
        self.counters[name] = min(self.counters[name] + amount, COUNTER_MAX)

    def status(self):
        valid = self.log_info & 1
        pending = valid and self.ctrl >> 1 & 1
        return int(self.directory_cleared) | valid << 1 | pending << 2

    def irq(self):
        return bool(self.log_info & 1 and self.ctrl >> 1 & 1)

    def write(self, offset, data, strobe=0xF):
        mask = sum(0xFF << 8 * byte for byte in range(4) if strobe >> byte & 1)
        data &= mask
        if offset == 0x004:
            self.ctrl = (self.ctrl & ~mask | data) & 0x3
        elif offset == 0x00C:
            self.inject_level ^= data & 0xF
        elif offset == 0x010:
            self.clear_level ^= data & 0x1
        elif offset not in self.COUNTERS and offset not in (0x000, 0x008, 0x040, 0x044):
            return self.SLVERR
        return self.OKAY

    def read(self, offset):
        if offset == 0x000:
            return self.OKAY, self.ID_VALUE
        if offset == 0x004:
            return self.OKAY, self.ctrl
        if offset == 0x008:
            return self.OKAY, self.status()
        if offset in (0x00C, 0x010):
            return self.OKAY, 0
        if offset in self.COUNTERS:
            return self.OKAY, self.counters[self.COUNTERS[offset]]
        if offset == 0x040:
            return self.OKAY, self.log_addr
        if offset == 0x044:
            return self.OKAY, self.log_info
        return self.SLVERR, 0

    def core_cycle(self, pulses=None):
        pulses = pulses or ErrorPulses()

        # Level change detection on clk_core
        change = self.inject_level ^ self.inject_seen
        if change:
            self.armed_filter |= change & 0x3
            self.armed_buffer |= change >> 2 & 0x3
            self.inject_seen = self.inject_level
            self.commands += 1

        # A clear wins over every error of its cycle, which is lost
        if self.clear_level != self.clear_seen:
            self.counters = dict.fromkeys(self.COUNTERS.values(), 0)
            self.log_addr = 0
            self.log_info = 0
            self.frame_flag = False
            self.clear_seen = self.clear_level
            self.commands += 1
            return

        # Framing flag, counted on its rising edge only
        frame_event = pulses.frame_error and not self.frame_flag
        self.frame_flag = self.frame_flag or pulses.frame_error

        # Counters
        buffer_ue = [addr is not None for addr in pulses.buffer_ue]
        self.count("FILTER_CE", int(pulses.filter_ce))
        self.count("FILTER_UE", int(pulses.filter_ue is not None))
        self.count("BUFFER_CE", sum(pulses.buffer_ce))
        self.count("BUFFER_UE", sum(buffer_ue))
        self.count("VOTER_COUNT", int(pulses.voter_mismatch))
        self.count("PROTO_COUNT", sum(pulses.proto_error) + frame_event)

        # First uncorrectable error, filter before buffer 0, buffer 1 and the link
        if self.log_info & 1:
            return
        if pulses.filter_ue is not None:
            self._log(self.SOURCE_FILTER, pulses.filter_ue & (SETS - 1))
        elif buffer_ue[0]:
            self._log(self.SOURCE_BUFFER[0], pulses.buffer_ue[0])
        elif buffer_ue[1]:
            self._log(self.SOURCE_BUFFER[1], pulses.buffer_ue[1])
        elif frame_event:
            self._log(self.SOURCE_LINK, 0)

    def _log(self, source, addr):
        self.log_addr = addr & (1 << 27) - 1
        self.log_info = source << 1 | 1


# =============================================================================
# Snoop control unit
# =============================================================================

class Scu:
    def __init__(self, entries=IFT_ENTRIES, buffer_lines=BUF_LINES, cleared=True):
        if not 12 <= entries <= 24:
            raise ValueError("the in-flight table holds 12 to 24 entries")
        self.sizes = (entries, buffer_lines)
        self.cores = [L1(number) for number in range(CORES)]
        self.bridges = [Bridge(number, buffer_lines) for number in range(CLUSTERS)]
        self.local = [LocalBus(number) for number in range(CLUSTERS)]
        self.directory = Directory()
        self.table = [None] * entries
        self.previous = []
        self.memory = Memory()
        self.link = Link(cleared)
        self.writes = deque()
        self.taken = deque()
        self.rx = 0
        self.csr = Csr()
        self.csr.directory_cleared = cleared
        self.golden = {}
        self.log = []
        self.round_robin = 0
        self.grant_pointer = [0] * CLUSTERS
        self.actions = 0
        self.slot_mark = -1
        self.next_value = 1 << 32

    # -------------------------------------------------------------------------
    # Stimulus from the cores
    # -------------------------------------------------------------------------

    def issue(self, core, op, addr, id=None):
        # Request ready stays low until the directory is cleared
        if not self.link.cleared:
            raise StimulusError(f"core {core} requests before the directory is cleared")
        if isinstance(op, int):
            if op not in OPCODES:
                self.csr.count("PROTO_COUNT")
                self._note("reserved", core=core, op=op, addr=addr)
                return None
            op = OPCODES[op]
        if op not in REQUEST_STATES:
            raise StimulusError(f"unknown request {op}")

        l1 = self.cores[core]
        state = l1.state(addr)
        if state not in REQUEST_STATES[op]:
            raise StimulusError(f"core {core} sends {op} for {addr:#x} from {state}")
        if l1.busy(addr):
            raise StimulusError(f"core {core} already has a request for {addr:#x}")

        if op == "Evict":
            id = None
            del l1.lines[addr]
        else:
            if id is None:
                id = l1.free_id()
            if id is None or id in l1.outstanding:
                raise StimulusError(f"core {core} has no free request ID")
            l1.outstanding[id] = (op, addr)
        if op == "WriteBack":
            l1.unsent.add(addr)

        self.actions += 1
        l1.requests.append(Request(core, op, addr, id))
        self._note("request", core=core, op=op, addr=addr, id=id)
        self._settle()
        return id

    def store(self, core, addr, value=None):
        l1 = self.cores[core]
        if l1.state(addr) not in ("E", "M") or l1.busy(addr):
            raise StimulusError(f"core {core} cannot write {addr:#x} in {l1.state(addr)}")
        if value is None:
            value = self.next_value
            self.next_value += 1
        l1.lines[addr] = ["M", value]
        self.golden[addr] = value
        self._note("store", core=core, addr=addr, value=value)
        return value

    # -------------------------------------------------------------------------
    # Handshakes at the core pins
    # -------------------------------------------------------------------------

    def take_snoop(self, core):
        self.actions += 1
        self._take_snoop(core)
        self._settle()

    def take_rd(self, core):
        self.actions += 1
        self._take_rd(core)
        self._settle()

    def take_rd_and_snoop(self, core):
        # One cycle: the go's line is owed first
        if not self.cores[core].rd or not self.cores[core].snp:
            raise StimulusError(f"core {core} needs both an rd beat and a snoop")
        self.actions += 1
        self._take_rd(core)
        self._take_snoop(core)
        self._settle()

    def send_wd(self, core):
        l1 = self.cores[core]
        if not l1.wd:
            raise StimulusError(f"core {core} owes no line")
        owed = l1.wd.popleft()
        self.actions += 1
        self._note("wd", core=core, addr=owed.addr, reason=owed.reason,
                   void=owed.data is None, value=owed.data)
        if owed.reason == "go":
            l1.unsent.discard(owed.addr)
            self._line_written(owed.line, owed.data)
        else:
            self._line_arrives(owed.snoop, core, owed.data)
        self._settle()

    def _take_snoop(self, core):
        l1 = self.cores[core]
        if not l1.snp:
            raise StimulusError(f"no snoop offered to core {core}")
        snoop = l1.snp.popleft()
        status = l1.answer(snoop)
        self._note("answer", core=core, addr=snoop.addr, op=snoop.op, status=status,
                   entry=snoop.entry.number)
        snoop.answers[core] = status
        snoop.pending.discard(core)
        self._snoop_progress(snoop)

    def _take_rd(self, core):
        l1 = self.cores[core]
        if not l1.rd:
            raise StimulusError(f"no rd beat offered to core {core}")
        response = l1.rd.popleft()
        addr = response.addr

        # Go: the core gives up the line
        if response.kind == "go":
            state, data = l1.lines.pop(addr, ("I", None))
            l1.outstanding.pop(response.id)
            void = state != "M"
            l1.wd.append(OwedLine("go", addr, None if void else data, line=response.line))
            self._note("go", core=core, addr=addr, void=void)
            return

        # Fill or dataless grant
        op, requested = l1.outstanding.pop(response.id)
        if requested != addr:
            raise CoherenceError(f"core {core} ID {response.id} filled with the wrong line")
        if response.kind == "grant":
            if l1.state(addr) != "S":
                raise CoherenceError(f"dataless grant to core {core} without its copy of {addr:#x}")
            l1.lines[addr][0] = "E"
            state = "E"
        else:
            l1.lines[addr] = [response.state, response.data]
            state = response.state
        if state not in GRANTED_STATES[op]:
            raise CoherenceError(f"{op} of core {core} granted {state}")
        self._note("fill", core=core, addr=addr, op=op, state=state, source=response.source,
                   nodata=response.kind == "grant", value=l1.data(addr),
                   entry=response.entry.number)

        # Report the fill done at the pin handshake, not when the beat enters the core
        # port. A later snoop of the line could otherwise pass the fill at the pins.
        response.entry.fill = False
        self._try_free(response.entry)

    # -------------------------------------------------------------------------
    # Memory side
    # -------------------------------------------------------------------------

    def mem_return(self, tag, beats=None):
        # The beats come back to back, so a line needs four credits, which
        # the held lines of the receive buffer may have used up
        if tag not in self.memory.reads:
            raise StimulusError(f"no read outstanding with tag {tag}")
        if self.rx >= RX_LINES:
            raise StimulusError("memory returned data without read-data credits")
        beats = self._beat_list(beats)
        addr, value = self.memory.reads.pop(tag)
        self.actions += 1
        for index, last in beats:
            self._clock(beat=(tag, (addr, value, index), last))
        self._settle()

    def core_cycle(self, pulses=None):
        # A clk_core cycle without a read beat
        self.actions += 1
        self._clock(pulses)

    @staticmethod
    def _beat_list(beats):
        # Beat numbers of the line, each with its last flag or with last on beat 3
        if beats is None:
            beats = range(LINE_BEATS)
        listed = []
        for beat in beats:
            index, last = (beat, beat == LINE_BEATS - 1) if isinstance(beat, int) else beat
            if not 0 <= index < LINE_BEATS:
                raise StimulusError(f"a line has no beat {index}")
            listed.append((index, bool(last)))
        return listed

    def _clock(self, pulses=None, beat=None):
        pulses = pulses or ErrorPulses()
        if pulses.frame_error:
            raise StimulusError("framing errors come from the link's own beats")
        pulses = replace(pulses, frame_error=self.link.frame_error())
        self.csr.core_cycle(pulses)
        if beat is None:
            return
        line = self.link.take_beat(*beat)
        if line is not None:
            self._line_received(*line)

    def _line_received(self, tag, beats):
        # The tag of a line's first beat names the entry, whatever the others carry
        entry = self.table[tag]
        if entry is None or not entry.mem_read:
            self._note("mem_stray", tag=tag, beats=beats)
            return
        value = beats[0][1]
        intact = beats == [(entry.addr, value, index) for index in range(LINE_BEATS)]
        data = value if intact else tuple(beats)
        entry.mem_read = False

        if entry.snoops:
            entry.held = True
            entry.held_data = data
            self.rx += 1
            use = "held"
        elif entry.supplied:
            use = "dropped"
        else:
            self._fill(entry, entry.memory_state, data, "memory")
            use = "filled"
        self._note("mem_return", tag=tag, addr=entry.addr, use=use, intact=intact)
        self._try_free(entry)

    def mem_write(self):
        if not self.writes:
            raise StimulusError("no write queued")
        if not self.link.has(1, LINE_BEATS):
            raise StimulusError("write without request and write-data credits")
        entry, addr, value = self.writes.popleft()
        self.link.spend(1, LINE_BEATS)
        self.actions += 1
        self.memory.write(addr, value)
        entry.writes -= 1
        self._note("mem_write", tag=entry.number, addr=addr, value=value, op=entry.op)
        self._try_free(entry)
        self._settle()

    def _send_reads(self):
        while self.link.reads and self.link.has(1):
            entry = self.link.reads.popleft()
            self.link.spend(1)
            self.memory.read(entry.number, entry.addr)
            self._note("mem_read", tag=entry.number, addr=entry.addr)

    def clear_directory(self):
        # Core ports raise ready and the block returns its read-data credits
        if self.link.cleared:
            raise StimulusError("the directory is already cleared")
        self.actions += 1
        self.link.cleared = True
        self.link.returned = READ_CREDITS
        self.csr.directory_cleared = True
        self._note("read_credits", count=READ_CREDITS)

    def reset_core(self):
        # Memory keeps its contents and CTRL its value; all else restarts, cores empty
        data, csr, log, next_value = self.memory.data, self.csr, self.log, self.next_value
        self.__init__(*self.sizes, cleared=False)
        self.memory.data = data
        self.golden = dict(data)
        csr.reset_core()
        self.csr = csr
        self.log = log
        self.next_value = next_value
        self._note("reset")

    def mem_credit(self, channel):
        if not self.link.returned:
            raise StimulusError(f"memory returned a {channel} credit before the block's "
                                f"first read-data credit")
        if channel not in ("req", "wd"):
            raise StimulusError(f"no credit channel {channel}")
        self.actions += 1
        self._note("mem_credit", channel=channel)
        if self.link.request_credits is None:
            return
        if channel == "req":
            self.link.request_credits += 1
        else:
            self.link.write_credits += 1
        self._send_reads()
        self._settle()

    # -------------------------------------------------------------------------
    # Bridge drains and global bus slots
    # -------------------------------------------------------------------------

    def queue_drain(self, cluster):
        bridge = self.bridges[cluster]
        line = bridge.drain_candidate()
        if line is None:
            raise StimulusError(f"bridge {cluster} has no line to drain")
        self.actions += 1
        offer = Offer("Drain", line.addr, line.core, line=line)
        line.drain = offer
        bridge.queue.append(offer)
        self._note("drain", cluster=cluster, addr=line.addr, line=line.index)
        self._settle()

    def take(self, cluster=None):
        # Offer presented and taken into the pipeline; a later slot gives its result
        if len(self.taken) >= PIPELINE_OFFERS:
            raise StimulusError("the global bus pipeline is full")
        choice = self._arbitrate(cluster)
        if choice is None:
            raise StimulusError(f"no offer to take from bridge {cluster}")
        self.actions += 1
        number, offer = choice
        offer.taken = True
        self.taken.append(choice)
        self._note("take", cluster=number, op=offer.op, core=offer.core, addr=offer.addr)
        self._settle()

    def slot(self, cluster=None):
        # Anything else in between stands for idle slots, which write the pending update
        if self.actions != self.slot_mark:
            self._idle_slot()
        self.actions += 1
        self.slot_mark = self.actions

        # Taken offers are decided first, in the order taken
        if self.taken:
            number, offer = self.taken[0]
            if cluster is not None and cluster != number:
                raise StimulusError(f"the offer of bridge {number} is decided first")
            self.taken.popleft()
            offer.taken = False
        else:
            choice = self._arbitrate(cluster)
            if choice is None:
                self._idle_slot()
                return None
            number, offer = choice

        line = offer.hit if offer.hit is not None else offer.line
        snoop = line.snoop if line is not None and line.state == "full" else None
        result = self._decide(number, offer)
        if result == "reject":
            offer.waiting = True
        else:
            self.bridges[number].queue.remove(offer)

        # A snoop that waited for this offer's result takes the line
        if snoop is not None:
            if result != "reject":
                raise CoherenceError(f"offer of {offer.addr:#x} accepted while a snoop "
                                     f"of entry {snoop.entry.number} waits for its line")
            line.snoop = None
            self._buffer_answers(line, snoop)
            self._snoop_progress(snoop)
        self._settle()
        return result

    def _arbitrate(self, cluster):
        choices = []
        for number in range(CLUSTERS):
            if cluster is None or number == cluster:
                offer = self.bridges[number].offer()
                if offer is not None:
                    choices.append((number, offer))
        if not choices:
            return None

        # Drains first, then round robin between the bridges
        pool = [choice for choice in choices if choice[1].op == "Drain"] or choices
        number, offer = pool[0]
        if len(pool) > 1:
            number, offer = next(choice for choice in pool if choice[0] == self.round_robin)
        self.round_robin = 1 - number
        return number, offer

    def _idle_slot(self):
        self.directory.commit()
        for entry in self.previous:
            entry.visible = True
        self.previous = []

    def _decide(self, cluster, offer):
        addr, op, core = offer.addr, offer.op, offer.core
        index, tag = set_index(addr), line_tag(addr)

        # Bank read, with the previous decision's update in place of the word read
        ways = self.directory.lookup(index)
        self.directory.commit()

        # Table compare, with the previous decision's allocations
        older, self.previous = self.previous, []
        visible = [entry for entry in self.table if entry is not None and entry.visible]
        recent = [entry for entry in older if self.table[entry.number] is entry]
        live = visible + recent
        conflict = any(entry.addr == addr for entry in live)
        live_ways = {entry.way for entry in live if entry.index == index and entry.way is not None}
        try:
            return self._decide_op(cluster, offer, ways, conflict, live_ways)
        finally:
            for entry in older:
                entry.visible = True

    def _decide_op(self, cluster, offer, ways, conflict, live_ways):
        addr, op, core = offer.addr, offer.op, offer.core
        index, tag = set_index(addr), line_tag(addr)
        free_entries = self.table.count(None)
        hit_way = next((way for way in range(WAYS) if ways[way][1] and ways[way][0] == tag), None)

        # Conflicts and resources
        if conflict:
            if op == "Evict":
                return self._result(cluster, offer, "drop", "conflict")
            return self._result(cluster, offer, "reject", "conflict")
        if op in ("ReadShared", "ReadUnique", "Upgrade") and free_entries <= KEPT_ENTRIES:
            return self._result(cluster, offer, "reject", "entries")
        if op == "Drain" and not free_entries:
            return self._result(cluster, offer, "reject", "entries")

        # Evict
        if op == "Evict":
            if hit_way is not None:
                ways[hit_way][1] &= ~(1 << core)
                self.directory.write(index, ways)
            return self._result(cluster, offer, "accept", "hit" if hit_way is not None else "miss")

        # Drain
        if op == "Drain":
            if hit_way is not None:
                ways[hit_way][1] &= ~(1 << core)
                self.directory.write(index, ways)
            entry = self._allocate("Drain", addr, index, hit_way, core, None)
            line = offer.line
            entry.writes += 1
            self._write(entry, addr, line.data)
            line.drain = None
            self._free_line(line)
            return self._result(cluster, offer, "accept", "drain", entry=entry.number)

        # Way for a request that misses
        way, victim = hit_way, None
        if way is None:
            free_ways = [w for w in range(WAYS) if not ways[w][1]]
            if free_ways:
                way = free_ways[0]
            else:
                candidates = [w for w in range(WAYS) if w not in live_ways]
                if not candidates:
                    return self._result(cluster, offer, "reject", "set")
                way = self.directory.choose(candidates)
                victim = ((ways[way][0] << 10) | index, ways[way][1])
            ways[way] = [tag, 0]

        requester = 1 << core
        vector = ways[way][1]
        effective = op
        if op == "Upgrade" and not vector & requester:
            effective = "ReadUnique"
        holders = vector & ~requester

        entry = self._allocate(effective, addr, index, way, core, offer.id)
        entry.fill = True
        if victim is not None:
            victim_addr, victim_vector = victim
            victim_entry = self._allocate("Victim", victim_addr, index, way, None, None)
            self._note("victim", addr=victim_addr, way=way, entry=victim_entry.number,
                       holders=cores_in(victim_vector))
            self._send_snoops(victim_entry, victim_vector, "victim")

        hit = offer.hit
        if hit is not None:
            hit.holds -= 1

        # Buffer supplies
        if hit is not None and effective in ("ReadShared", "ReadUnique"):
            shared = effective == "ReadShared"
            if shared:
                entry.writes += 1
            self._supply(hit, entry, "S" if shared else "M", shared)
            vector = vector | requester if shared else requester
            source = "buffer"

        # Upgrade with the requester's copy present
        elif effective == "Upgrade":
            if holders:
                self._send_snoops(entry, holders, "invalidate")
            else:
                self._grant(entry)
            vector = requester
            source = "grant"

        # Memory read at once, alongside any snoops
        else:
            if any(queued == addr for _, queued, _ in self.writes):
                raise CoherenceError(f"read of {addr:#x} passes a queued write of its line")
            entry.mem_read = True
            self.link.reads.append(entry)
            self._send_reads()
            shared = effective == "ReadShared"
            if holders:
                self._send_snoops(entry, holders, "fill_shared" if shared else "fill_unique")
            entry.memory_state = "S" if shared and holders else "E"
            vector = vector | requester if shared else requester
            source = "snoop" if holders else "memory"

        ways[way][1] = vector
        self.directory.write(index, ways)
        return self._result(cluster, offer, "accept", source, entry=entry.number,
                            effective=effective, way=way, holders=cores_in(holders))

    def _result(self, cluster, offer, result, reason, **fields):
        self._note("decide", cluster=cluster, op=offer.op, core=offer.core, addr=offer.addr,
                   result=result, reason=reason, **fields)
        return result

    def _allocate(self, op, addr, index, way, core, id):
        number = self.table.index(None)
        entry = Entry(number, op, addr, index, way, core, id)
        self.table[number] = entry
        self.previous.append(entry)
        return entry

    def _try_free(self, entry):
        if self.table[entry.number] is not entry or entry.busy():
            return
        self.table[entry.number] = None
        self._note("free", entry=entry.number, addr=entry.addr, op=entry.op)

        # Entry freed: every rejected offer may try again
        for bridge in self.bridges:
            for offer in bridge.queue:
                offer.waiting = False

    # -------------------------------------------------------------------------
    # Snoops, cluster responses and line routing
    # -------------------------------------------------------------------------

    def _send_snoops(self, entry, vector, kind):
        for cluster in range(CLUSTERS):
            targets = [core for core in cores_in(vector) if cluster_of(core) == cluster]
            if targets:
                snoop = Snoop(entry, cluster, entry.addr, kind, targets, set(targets))
                entry.snoops.add(cluster)
                self.local[cluster].inbound.append(snoop)

    def _broadcast(self, cluster):
        bus = self.local[cluster]
        if bus.active is not None or not bus.inbound:
            return False
        if not all(self.cores[core].place_free() for core in bus.inbound[0].targets):
            return False
        snoop = bus.inbound.popleft()
        if snoop.kind != "victim" and snoop.entry.core in snoop.targets:
            raise CoherenceError(f"core {snoop.entry.core} snooped for its own request")
        bus.active = snoop
        for core in snoop.targets:
            self.cores[core].snp.append(snoop)
            self._note("snoop", core=core, addr=snoop.addr, op=snoop.op, kind=snoop.kind,
                       entry=snoop.entry.number)

        # Buffer address match in the same cycle. The answer waits for a Reserved
        # line's beats, or for the result of an offer of the line already presented.
        bridge = self.bridges[cluster]
        line = bridge.match(snoop.addr)
        if line is None:
            snoop.answers["buffer"] = "none"
        elif line.state == "full" and bridge.presented(line) is None:
            self._buffer_answers(line, snoop)
        else:
            snoop.pending.add("buffer")
            line.snoop = snoop
        self._snoop_progress(snoop)
        return True

    def _buffer_answers(self, line, snoop):
        data = line.data
        snoop.answers["buffer"] = "dirty"
        snoop.pending.discard("buffer")
        self._note("buffer_answer", cluster=line.cluster, addr=line.addr, line=line.index,
                   entry=snoop.entry.number)
        self._free_line(line)
        self._line_arrives(snoop, "buffer", data)

    def _snoop_progress(self, snoop):
        if snoop.done or snoop.pending:
            return
        snoop.done = True
        self.local[snoop.cluster].active = None
        entry = snoop.entry

        # Supplier: first core in order, then the buffer
        agents = sorted(core for core in snoop.targets if snoop.answers[core] != "none")
        if snoop.answers.get("buffer") == "dirty":
            agents.append("buffer")
        if agents and not (entry.supplied and snoop.kind.startswith("fill")):
            snoop.supplier = agents[0]
        dirty = snoop.supplier is not None and snoop.answers[snoop.supplier] == "dirty"

        # Cluster response
        entry.snoops.discard(snoop.cluster)
        if snoop.supplier is not None:
            entry.supplied = True
            if dirty and snoop.kind in ("fill_shared", "victim"):
                entry.writes += 1
        self._note("response", cluster=snoop.cluster, addr=snoop.addr, entry=entry.number,
                   supplied=snoop.supplier is not None, dirty=dirty)

        for agent, data in list(snoop.lines.items()):
            self._route(snoop, agent, data)
        snoop.lines.clear()
        if not entry.snoops:
            self._snoops_complete(entry)
        self._try_free(entry)

    def _line_arrives(self, snoop, agent, data):
        if snoop.done:
            self._route(snoop, agent, data)
        else:
            snoop.lines[agent] = data

    def _route(self, snoop, agent, data):
        entry = snoop.entry
        if agent != snoop.supplier:
            self.csr.count("PROTO_COUNT")
            self._note("extra_supplier", agent=agent, addr=snoop.addr, entry=entry.number)
            return

        dirty = snoop.answers[agent] == "dirty"
        source = f"buffer {snoop.cluster}" if agent == "buffer" else f"core {agent}"
        if snoop.kind == "fill_shared":
            self._fill(entry, "S", data, source)
            if dirty:
                self._write(entry, entry.addr, data)
        elif snoop.kind == "fill_unique":
            self._fill(entry, "M" if dirty else "E", data, source)
        elif snoop.kind == "victim" and dirty:
            self._write(entry, entry.addr, data)

    def _snoops_complete(self, entry):
        if entry.op == "Upgrade":
            self._grant(entry)
        elif entry.held:
            entry.held = False
            self.rx -= 1
            if entry.supplied:
                self._note("mem_drop", tag=entry.number, addr=entry.addr)
            else:
                self._fill(entry, entry.memory_state, entry.held_data, "memory")

    def _fill(self, entry, state, data, source):
        core = self.cores[entry.core]
        core.rd.append(Response("fill", entry.addr, state, entry.id, data, source, entry))

    def _grant(self, entry):
        core = self.cores[entry.core]
        core.rd.append(Response("grant", entry.addr, "E", entry.id, source="grant", entry=entry))

    def _write(self, entry, addr, data):
        self.writes.append((entry, addr, data))

    # -------------------------------------------------------------------------
    # Writeback buffer lines
    # -------------------------------------------------------------------------

    def _supply(self, line, entry, state, to_memory):
        # The line drains at once, so a later request finds no line to hit
        if line.state != "full":
            raise CoherenceError(f"buffer line {line.index} supplies from {line.state}")
        data = line.data
        cluster = line.cluster
        self._free_line(line)
        self._fill(entry, state, data, f"buffer {cluster}")
        if to_memory:
            self._write(entry, entry.addr, data)

    def _line_written(self, line, data):
        bridge = self.bridges[line.cluster]

        # Void line frees the reservation
        if data is None:
            snoop = line.snoop
            self._free_line(line)
            if snoop is not None:
                snoop.answers["buffer"] = "none"
                snoop.pending.discard("buffer")
                self._snoop_progress(snoop)
            return

        line.data = data
        line.state = "full"
        bridge.filled += 1
        line.order = bridge.filled
        if line.snoop is not None:
            snoop = line.snoop
            line.snoop = None
            self._buffer_answers(line, snoop)
            self._snoop_progress(snoop)
            return

        # Requests held behind the Reserved line now carry the hit
        for offer in bridge.queue:
            if offer.after is line:
                offer.after = None
                offer.hit = line
                line.holds += 1

    def _free_line(self, line):
        bridge = self.bridges[line.cluster]
        if line.drain is not None and line.drain in bridge.queue:
            bridge.queue.remove(line.drain)
        for offer in bridge.queue:
            if offer.hit is line:
                offer.hit = None
            if offer.after is line:
                offer.after = None
        line.clear()

    # -------------------------------------------------------------------------
    # Local bus: grants and gos
    # -------------------------------------------------------------------------

    def _settle(self):
        changed = True
        while changed:
            changed = False
            for cluster in range(CLUSTERS):
                changed |= self._grant_requests(cluster)
                changed |= self._issue_gos(cluster)
                changed |= self._broadcast(cluster)

    def _grant_requests(self, cluster):
        bridge = self.bridges[cluster]
        changed = False
        for step in range(CLUSTER_CORES):
            core = cluster * CLUSTER_CORES + (self.grant_pointer[cluster] + step) % CLUSTER_CORES
            l1 = self.cores[core]
            if not l1.requests:
                continue
            request = l1.requests[0]

            # WriteBack: reserve a buffer line or wait
            if request.op == "WriteBack":
                line = next((line for line in bridge.lines if line.state == "free"), None)
                if line is None:
                    continue
                l1.requests.popleft()
                line.state = "allocated"
                line.addr = request.addr
                line.core = core
                line.id = request.id

            # Queue full: an Evict is dropped, others wait
            elif len(bridge.queue) >= QUEUE_SLOTS - 1:
                if request.op != "Evict":
                    continue
                l1.requests.popleft()
                self._note("evict_dropped", core=core, addr=request.addr)

            else:
                l1.requests.popleft()
                offer = Offer(request.op, request.addr, core, request.id)
                line = bridge.match(request.addr) if request.op != "Evict" else None
                if line is not None and line.state == "reserved":
                    offer.after = line
                elif line is not None and line.drain is None:
                    offer.hit = line
                    line.holds += 1
                bridge.queue.append(offer)

            self.grant_pointer[cluster] = (core + 1) % CLUSTER_CORES
            changed = True
        return changed

    def _issue_gos(self, cluster):
        changed = False
        for line in self.bridges[cluster].lines:
            if line.state != "allocated":
                continue
            core = self.cores[line.core]
            if any(snoop.addr == line.addr for snoop in core.snp) or not core.place_free():
                continue
            line.state = "reserved"
            core.rd.append(Response("go", line.addr, "I", line.id, line=line))
            self._note("go_issued", core=line.core, addr=line.addr, line=line.index)
            changed = True
        return changed

    # -------------------------------------------------------------------------
    # Scheduling
    # -------------------------------------------------------------------------

    def enabled(self):
        actions = []
        for l1 in self.cores:
            if l1.snp:
                actions.append(("snoop", l1.number))
            if l1.wd:
                actions.append(("wd", l1.number))
            if l1.rd:
                actions.append(("rd", l1.number))
            if l1.rd and l1.snp:
                actions.append(("rd_snoop", l1.number))
        if self.writes and self.link.has(1, LINE_BEATS):
            actions.append(("mem_write",))
        if self.rx < RX_LINES:
            actions.extend(("mem_return", tag) for tag in self.memory.reads)
        for cluster in range(CLUSTERS):
            offered = self.bridges[cluster].offer() is not None
            if self.bridges[cluster].drain_candidate() is not None:
                actions.append(("drain", cluster))
            if offered and len(self.taken) < PIPELINE_OFFERS:
                actions.append(("take", cluster))
            if offered and not self.taken:
                actions.append(("slot", cluster))
        if self.taken:
            actions.append(("slot", self.taken[0][0]))
        return actions

    def fire(self, action):
        name, *args = action
        handlers = {
            "snoop":      self.take_snoop,
            "rd":         self.take_rd,
            "rd_snoop":   self.take_rd_and_snoop,
            "wd":         self.send_wd,
            "mem_write":  self.mem_write,
            "mem_return": self.mem_return,
            "drain":      self.queue_drain,
            "take":       self.take,
            "slot":       self.slot,
        }
        handlers[name](*args)

    def run(self, limit=100000, without=(), check=True):
        for count in range(limit):
            actions = [action for action in self.enabled()
                       if action[0] in RUN_ORDER and not self._excluded(action, without)]
            if not actions:
                return count
            actions.sort(key=lambda action: RUN_ORDER.index(action[0]))
            self.fire(actions[0])
            if check:
                self.check()
        raise CoherenceError(f"no quiescence after {limit} actions")

    @staticmethod
    def _excluded(action, without):
        name = action[0]
        tagged = f"{name}:{action[1]}" if len(action) > 1 else name
        return name in without or tagged in without

    # -------------------------------------------------------------------------
    # Observation
    # -------------------------------------------------------------------------

    def state(self, core, addr):
        return self.cores[core].state(addr)

    def data(self, core, addr):
        return self.cores[core].data(addr)

    def expected(self, addr):
        return self.golden.get(addr, initial_value(addr))

    def holders(self, addr):
        return cores_in(self.directory.vector(addr))

    def live(self, addr):
        return [entry for entry in self.table if entry is not None and entry.addr == addr]

    def read_tag(self, addr):
        return next((tag for tag, (read, _) in self.memory.reads.items() if read == addr), None)

    def events(self, since=0, **pattern):
        return [event for event in self.log[since:]
                if all(event.get(key) == value for key, value in pattern.items())]

    def _note(self, event, **fields):
        self.log.append({"event": event, **fields})

    # -------------------------------------------------------------------------
    # Invariants
    # -------------------------------------------------------------------------

    def check(self):
        addresses = set(self.golden)
        for l1 in self.cores:
            addresses.update(l1.lines)
        live = {entry.addr for entry in self.table if entry is not None}
        buffered = {}
        for bridge in self.bridges:
            for line in bridge.lines:
                if line.state == "full":
                    buffered[line.addr] = line
                    addresses.add(line.addr)

        # Single writer, data values and presence
        for addr in sorted(addresses):
            copies = [(l1.number, *l1.lines[addr]) for l1 in self.cores if addr in l1.lines]
            owners = [core for core, state, _ in copies if state in ("E", "M")]
            if owners and len(copies) > 1:
                raise CoherenceError(f"line {addr:#x}: copies {copies} break the single writer")
            expected = self.expected(addr)
            for core, state, data in copies:
                if data != expected:
                    raise CoherenceError(f"line {addr:#x}: core {core} holds {data}, "
                                         f"newest is {expected}")
            line = buffered.get(addr)
            if line is not None:
                if copies:
                    raise CoherenceError(f"line {addr:#x} is buffered while cores {copies} hold it")
                if line.data != expected:
                    raise CoherenceError(f"line {addr:#x}: buffer holds {line.data}, "
                                         f"newest is {expected}")
            if addr not in live:
                vector = self.directory.vector(addr)
                for core, _, _ in copies:
                    if not vector >> core & 1:
                        raise CoherenceError(f"line {addr:#x}: core {core} holds it "
                                             f"without a presence bit")

        # One way per line
        for index in self.directory.sets():
            tags = [tag for tag, vector in self.directory.view(index) if vector]
            if len(tags) != len(set(tags)):
                raise CoherenceError(f"set {index}: one tag in two ways")

    def check_quiescent(self):
        if self.enabled():
            raise CoherenceError(f"actions still enabled: {self.enabled()}")
        if any(entry is not None for entry in self.table):
            raise CoherenceError("in-flight entries still live")
        for bridge in self.bridges:
            if bridge.queue:
                raise CoherenceError(f"bridge {bridge.number} queue stuck: {bridge.queue}")
            if any(line.state != "free" for line in bridge.lines):
                raise CoherenceError(f"bridge {bridge.number} buffer not empty")
        for l1 in self.cores:
            if l1.requests or l1.outstanding or l1.unsent:
                raise CoherenceError(f"core {l1.number} has requests left")
        if self.writes or self.memory.reads or self.link.reads or self.rx:
            raise CoherenceError("memory traffic left")
        addresses = set(self.golden)
        for addr in addresses:
            dirty = any(l1.state(addr) == "M" for l1 in self.cores)
            if not dirty and self.memory.value(addr) != self.expected(addr):
                raise CoherenceError(f"line {addr:#x}: memory holds {self.memory.value(addr)}, "
                                     f"newest is {self.expected(addr)}")
        self.check()
