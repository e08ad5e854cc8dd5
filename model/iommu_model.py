"""Transaction-level reference model of the Machair-IOMMU slice."""

from __future__ import annotations

from collections import deque
from dataclasses import dataclass, field
from enum import IntEnum

ENGINES = 16
TRACKER_SETS = 256
TRACKER_WAYS = 8
TOP_RANK = TRACKER_WAYS - 1
BINVQ_ENTRIES = 64
SWEEP_CYCLES = 256
REKEY_CYCLES = 256
TIMEOUT_UNIT = 16
FLUSH_SEQUENCES = 1024

# A drain is started only while four entries are free, because up to four
# tracker decisions can be in flight behind the room signal.
BINVQ_ROOM = 4

NONE, READ, WRITE, READ_WRITE = 0, 1, 2, 3
PROBE = 0

# Pages of 4 KiB under a leaf at each level
LEVEL_PAGES = {1: 1 << 18, 2: 1 << 9, 3: 1}


class Status(IntEnum):
    OK = 0
    PAGE_FAULT = 1
    PERM_FAULT = 2
    BUS_ERROR = 3
    DISABLED = 4


class Reason(IntEnum):
    ALLOWED = 0
    MISS = 1
    NO_PERM = 2
    QUARANTINED = 3
    DISABLED = 4


class BinvKind(IntEnum):
    PAGE = 0
    FLUSH = 1
    ALIAS = 2


class HostKind(IntEnum):
    VA = 0
    CONTEXT = 1
    PA = 2
    ALL = 3


class Register(IntEnum):
    ID = 0x00
    CONTROL = 0x01
    STATUS = 0x02
    QUARANTINE = 0x03
    CTX_BASE = 0x04
    BINV_TIMEOUT = 0x05
    HINV_STATUS = 0x06
    KEY_LO = 0x08
    KEY_HI = 0x09
    REKEY = 0x0A
    TIMEOUTS0 = 0x10
    TIMEOUTS1 = 0x11
    TIMEOUTS2 = 0x12
    TIMEOUTS3 = 0x13
    STRAY_ACKS = 0x14
    LOOKUPS = 0x18
    CHECKS = 0x19
    DENIALS = 0x1A
    TLB_MISSES = 0x1B
    WALKS = 0x1C
    EVICTIONS = 0x1D


BLOCK_ID = 0x4D490001
COUNTERS = (Register.LOOKUPS, Register.CHECKS, Register.DENIALS,
            Register.TLB_MISSES, Register.WALKS, Register.EVICTIONS)


def permits(permission: int, access: int) -> bool:
    return permission != NONE and (access & ~permission & 3) == 0


def engine_permission(vector: int, engine: int) -> int:
    return (vector >> (2 * engine)) & 3


def tracker_set(ppn: int) -> int:
    return ppn & (TRACKER_SETS - 1)


def covers(level: int, base_vpn: int, vpn: int) -> bool:
    pages = LEVEL_PAGES[level]
    return base_vpn // pages == vpn // pages


def engines_of(mask: int) -> list[int]:
    return [engine for engine in range(ENGINES) if mask >> engine & 1]


def mask_of(engines) -> int:
    mask = 0
    for engine in engines:
        mask |= 1 << engine
    return mask


def next_flush_sequence(sequence: int) -> int:
    # Only the first full flush after a core reset carries 0, so the count wraps to 1.
    return sequence + 1 if sequence + 1 < FLUSH_SEQUENCES else 1


def _field(value: int, width: int, name: str) -> int:
    if not 0 <= value < (1 << width):
        raise ValueError(f"{name} {value:#x} does not fit in {width} bits")
    return value


# Port transfers

@dataclass(frozen=True)
class LookupRequest:
    engine: int
    tag: int
    access: int
    context: int
    vpn: int

    def __post_init__(self):
        _field(self.engine, 4, "engine")
        _field(self.tag, 6, "tag")
        _field(self.access, 2, "access")
        _field(self.context, 16, "context")
        _field(self.vpn, 36, "vpn")

    @classmethod
    def unpack(cls, data: int) -> LookupRequest:
        return cls(data & 0xF, data >> 4 & 0x3F, data >> 10 & 3,
                   data >> 12 & 0xFFFF, data >> 28 & (1 << 36) - 1)

    def pack(self) -> int:
        return (self.engine | self.tag << 4 | self.access << 10
                | self.context << 12 | self.vpn << 28)


@dataclass(frozen=True)
class Completion:
    engine: int
    tag: int
    ppn: int
    permission: int
    status: Status

    def pack(self) -> int:
        return (self.engine | self.tag << 4 | self.ppn << 10
                | self.permission << 38 | int(self.status) << 40)


@dataclass(frozen=True)
class CheckRequest:
    engine: int
    tag: int
    access: int
    ppn: int

    def __post_init__(self):
        _field(self.engine, 4, "engine")
        _field(self.tag, 8, "tag")
        _field(self.access, 2, "access")
        _field(self.ppn, 28, "ppn")

    @classmethod
    def unpack(cls, data: int) -> CheckRequest:
        return cls(data & 0xF, data >> 4 & 0xFF, data >> 12 & 3,
                   data >> 14 & (1 << 28) - 1)


@dataclass(frozen=True)
class Verdict:
    engine: int
    tag: int
    allow: bool
    reason: Reason

    def pack(self) -> int:
        return self.engine | self.tag << 4 | int(self.allow) << 12 | int(self.reason) << 13


@dataclass(frozen=True)
class BackInvalidation:
    mask: int
    vpn: int
    kind: BinvKind
    tag: int
    sequence: int = 0

    @classmethod
    def full_flush(cls, mask: int, number: int) -> BackInvalidation:
        return cls(mask, 0, BinvKind.FLUSH, number & 0x3F, number >> 6)

    @property
    def engines(self) -> list[int]:
        return engines_of(self.mask)

    @property
    def number(self) -> int:
        return self.tag | self.sequence << 6

    def pack(self) -> int:
        return (self.mask | self.vpn << 16 | int(self.kind) << 52 | self.tag << 54
                | self.sequence << 60)


def unpack_host_invalidation(data: int) -> dict:
    """Fields of hinv_data as keyword arguments of host_invalidate."""
    return {"kind": HostKind(data & 3), "tag": data >> 2 & 0x3F,
            "context": data >> 8 & 0xFFFF, "vpn": data >> 24 & (1 << 36) - 1,
            "ppn": data >> 8 & (1 << 28) - 1}


def unpack_ack(data: int) -> tuple[int, int, bool, int]:
    return data & 0xF, data >> 4 & 0x3F, bool(data >> 10 & 1), data >> 11 & 0xF


@dataclass(frozen=True)
class Refused:
    """A transfer the slice did not accept (its ready was low)."""
    reason: str


@dataclass
class Parked:
    """A lookup that has no completion yet. The completion is filled in when it arrives."""
    request: LookupRequest
    reason: str | None = None
    key: object = None
    completion: Completion | None = None


# Page tables

class Memory:
    """Sparse 64-bit memory for page tables. Unwritten words read as 0."""

    def __init__(self):
        self.words: dict[int, int] = {}
        self.faulty: set[int] = set()

    def read(self, address: int) -> int:
        return self.words.get(address & ~7, 0)

    def write(self, address: int, value: int):
        self.words[address & ~7] = value & (1 << 64) - 1

    def fail(self, address: int, failing: bool = True):
        """Make reads of this word end in a bus error."""
        if failing:
            self.faulty.add(address & ~7)
        else:
            self.faulty.discard(address & ~7)


@dataclass(frozen=True)
class WalkOutcome:
    status: Status
    ppn: int = 0
    permissions: int = 0
    level: int = 3
    alias: bool = False
    reads: tuple[int, ...] = ()


def walk_page_tables(memory: Memory, ctx_base: int, context: int, vpn: int) -> WalkOutcome:
    reads = []

    def fetch(address):
        reads.append(address)
        return None if address in memory.faulty else memory.read(address)

    # context entry
    word = fetch(ctx_base * 4096 + 8 * context)
    if word is None:
        return WalkOutcome(Status.BUS_ERROR, reads=tuple(reads))
    if not word & 1:
        return WalkOutcome(Status.PAGE_FAULT, reads=tuple(reads))
    table = word >> 4 & (1 << 28) - 1

    # four levels
    for level in range(4):
        index = vpn >> (9 * (3 - level)) & 0x1FF
        word = fetch(table * 4096 + 8 * index)
        if word is None:
            return WalkOutcome(Status.BUS_ERROR, reads=tuple(reads))
        if not word & 1:
            return WalkOutcome(Status.PAGE_FAULT, reads=tuple(reads))
        ppn = word >> 4 & (1 << 28) - 1
        if word & 2:
            if level == 0:
                return WalkOutcome(Status.PAGE_FAULT, reads=tuple(reads))
            pages = LEVEL_PAGES[level]
            frame = (ppn & ~(pages - 1)) + (vpn & (pages - 1))
            return WalkOutcome(Status.OK, frame, word >> 32, level, bool(word & 4), tuple(reads))
        table = ppn

    # A pointer at level 3 has no table to point to.
    return WalkOutcome(Status.PAGE_FAULT, reads=tuple(reads))


@dataclass
class Walk:
    number: int
    context: int
    vpn: int
    outcome: WalkOutcome
    marked: bool = False


# Arrays

@dataclass(frozen=True)
class TlbEntry:
    context: int
    vpn: int
    ppn: int
    permissions: int
    level: int
    alias: bool


@dataclass
class TrackerEntry:
    valid: bool = False
    draining: bool = False
    ppn: int = 0
    vpn: int = 0
    context: int = 0
    permissions: int = 0
    mask: int = 0
    alias: bool = False
    level: int = 3


@dataclass
class QueueEntry:
    serial: int
    kind: BinvKind
    vpn: int
    set_index: int
    way: int
    mask: int
    owed: set[int]
    queued_at: int
    barrier: int
    sent: bool = False
    expired: bool = False
    dropped: bool = False
    ended: bool = False

    @property
    def tag(self) -> int:
        return self.serial % BINVQ_ENTRIES

    @property
    def retirable(self) -> bool:
        return self.ended and (self.sent or self.dropped)


@dataclass
class HostInvalidation:
    kind: HostKind
    tag: int
    context: int = 0
    vpn: int = 0
    ppn: int = 0
    applied: bool = False
    complete: bool = False
    cursor: int = 0
    waits_for: set[int] = field(default_factory=set)

    def matches_tlb(self, entry: TlbEntry) -> bool:
        if self.kind == HostKind.VA:
            return entry.context == self.context and covers(entry.level, entry.vpn, self.vpn)
        if self.kind == HostKind.CONTEXT:
            return entry.context == self.context
        if self.kind == HostKind.PA:
            return entry.ppn == self.ppn
        return True

    def matches_tracker(self, entry: TrackerEntry) -> bool:
        if self.kind == HostKind.VA:
            return entry.alias or (entry.context == self.context
                                   and covers(entry.level, entry.vpn, self.vpn))
        if self.kind == HostKind.CONTEXT:
            return entry.alias or entry.context == self.context
        if self.kind == HostKind.PA:
            return entry.ppn == self.ppn
        return True


def choose_victim(entries: list[TrackerEntry], ranks: list[int], ppn: int = 0) -> int | None:
    # Free ways are searched from way ppn[2:0] so that cold fills spread over the macros
    for step in range(TRACKER_WAYS):
        way = (ppn + step) % TRACKER_WAYS
        if not entries[way].valid:
            return way
    scores = [(ranks[way] + bin(entry.mask).count("1"), way)
              for way, entry in enumerate(entries) if not entry.draining]
    return min(scores)[1] if scores else None


class IommuModel:

    def __init__(self, walkers: int = 8):
        self.walkers = walkers
        self.memory = Memory()
        self.now = 0
        self.core_reset()

    # Reset

    def core_reset(self):
        self.control = 0
        self.ctx_base = 0
        self.binv_timeout = 0x100
        self.key_lo = 0
        self.key_hi = 0
        self.keys = [0] * 4
        self.rekey_way = 0
        self.rekey_until: int | None = None
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.timeouts = [0] * ENGINES
        self.stray_acks = 0
        self.hinv_count = 0
        self.hinv_last_tag = 0
        self.sweep_until = self.now + SWEEP_CYCLES

        self.tlb: dict[tuple[int, int], TlbEntry] = {}
        self.tracker = [[TrackerEntry() for _ in range(TRACKER_WAYS)] for _ in range(TRACKER_SETS)]
        self.ranks = [list(range(TRACKER_WAYS)) for _ in range(TRACKER_SETS)]
        self.tracker_writes = 0

        self.walks: dict[int, Walk] = {}
        self.next_walk = 0
        self.parked: list[Parked] = []
        self.ready: deque[tuple[Parked, Status | None]] = deque()
        self.completions: deque[Completion] = deque()
        self.completions_registered = 0
        self.completions_accepted = 0

        self.queue: list[QueueEntry] = []
        self.next_serial = 0
        self.offered: BackInvalidation | None = None
        self.offered_entry: QueueEntry | None = None
        self.hinv: HostInvalidation | None = None

        # Engines are not reset with the slice, so each one starts quarantined.
        self.quarantined = set(range(ENGINES))
        self.flush_state = {engine: "pending" for engine in range(ENGINES)}
        self.flush_sent = [0] * ENGINES
        self.flush_barrier = 0
        self.flush_sequence = 0

    def in_sweep(self) -> bool:
        return self.now < self.sweep_until

    def _applying(self) -> bool:
        return self.hinv is not None and not self.hinv.applied

    def _count(self, register: Register):
        self.counters[register] = (self.counters[register] + 1) & 0xFFFFFFFF

    # Time

    def tick(self, cycles: int = 1):
        self.now += cycles
        self._expire()
        if self.rekey_until is not None and self.now >= self.rekey_until:
            self.keys[self.rekey_way] = self.key_hi << 32 | self.key_lo
            self.rekey_until = None
        self._settle()

    # Translation requests

    def lookup(self, engine: int, tag: int, access: int, context: int, vpn: int,
               tlb_hit: bool | None = None) -> Completion | Parked | Refused:
        """With tlb_hit None the model's TLB decides, and True or False forces the outcome."""
        request = LookupRequest(engine, tag, access, context, vpn)
        if self.in_sweep():
            return Refused("reset sweep")
        if self._applying():
            return Refused("host invalidation")

        self._count(Register.LOOKUPS)
        handle = Parked(request)
        self._issue(handle, None, tlb_hit)
        self._settle()
        return handle.completion or handle

    def _issue(self, handle: Parked, forced: Status | None, tlb_hit: bool | None = None):
        request = handle.request
        if not self.control & 1:
            self._complete(handle, Status.DISABLED)
            return
        if forced is not None:
            self._complete(handle, forced)
            return

        entry = self._tlb_read(request, tlb_hit)
        if entry is None:
            self._count(Register.TLB_MISSES)
            self._walk_or_wait(handle)
            return

        permission = engine_permission(entry.permissions, request.engine)
        if not permits(permission, request.access):
            self._complete(handle, Status.PERM_FAULT)
            return
        self._tracker_lookup(handle, entry, permission)

    def _tlb_read(self, request: LookupRequest, tlb_hit: bool | None) -> TlbEntry | None:
        key = (request.context, request.vpn)
        entry = self.tlb.get(key)
        if tlb_hit is None:
            return entry
        if tlb_hit:
            if entry is None:
                raise ValueError(f"TLB hit given for {key}, which the TLB does not hold")
            return entry
        self.tlb.pop(key, None)
        return None

    def _complete(self, handle: Parked, status: Status, ppn: int = 0, permission: int = 0):
        request = handle.request
        if status != Status.OK:
            ppn = permission = 0
        handle.completion = Completion(request.engine, request.tag, ppn, permission, status)
        handle.reason = None
        self.completions.append(handle.completion)
        self.completions_registered += 1

    def _park(self, handle: Parked, reason: str, key=None):
        handle.reason = reason
        handle.key = key
        self.parked.append(handle)

    def _wake(self, reason: str, key=None, status: Status | None = None):
        staying = []
        for handle in self.parked:
            if handle.reason == reason and (key is None or handle.key == key):
                handle.reason = None
                self.ready.append((handle, status))
            else:
                staying.append(handle)
        self.parked = staying

    def accept_completion(self) -> Completion | None:
        """Handshake on eng_tcpl for the oldest completion."""
        if self.in_sweep() or not self.completions:
            return None
        completion = self.completions.popleft()
        self.completions_accepted += 1
        self._settle()
        return completion

    # Page walks

    def _walk_or_wait(self, handle: Parked):
        request = handle.request
        for walk in self.walks.values():
            if (walk.context, walk.vpn) == (request.context, request.vpn):
                self._park(handle, "walk", walk.number)
                return
        if len(self.walks) >= self.walkers:
            self._park(handle, "walker")
            return

        outcome = walk_page_tables(self.memory, self.ctx_base, request.context, request.vpn)
        walk = Walk(self.next_walk, request.context, request.vpn, outcome)
        self.walks[walk.number] = walk
        self.next_walk += 1
        self._count(Register.WALKS)
        self._park(handle, "walk", walk.number)

    def finish_walk(self, number: int | None = None) -> WalkOutcome | None:
        """End a walk in flight (the oldest by default) as its last read returns."""
        if not self.walks:
            return None
        walk = self.walks.pop(next(iter(self.walks)) if number is None else number)
        outcome = walk.outcome

        if walk.marked:
            self._wake("walk", walk.number)
        elif outcome.status == Status.OK:
            self.tlb[(walk.context, walk.vpn)] = TlbEntry(
                walk.context, walk.vpn, outcome.ppn, outcome.permissions,
                outcome.level, outcome.alias)
            self._wake("walk", walk.number)
        else:
            self._wake("walk", walk.number, outcome.status)

        self._wake("walker")
        self._settle()
        return outcome

    def finish_walks(self):
        while self.walks:
            self.finish_walk()

    # Permission tracker

    def _find(self, set_index: int, ppn: int) -> int | None:
        for way, entry in enumerate(self.tracker[set_index]):
            if entry.valid and entry.ppn == ppn:
                return way
        return None

    def tracker_entry(self, ppn: int) -> TrackerEntry | None:
        way = self._find(tracker_set(ppn), ppn)
        return None if way is None else self.tracker[tracker_set(ppn)][way]

    def tracker_way(self, ppn: int) -> int | None:
        return self._find(tracker_set(ppn), ppn)

    def _promote(self, set_index: int, way: int):
        ranks = self.ranks[set_index]
        old = ranks[way]
        for other in range(TRACKER_WAYS):
            if ranks[other] > old:
                ranks[other] -= 1
        ranks[way] = TOP_RANK

    def _tracker_lookup(self, handle: Parked, tlb_entry: TlbEntry, permission: int):
        request = handle.request
        set_index = tracker_set(tlb_entry.ppn)
        entries = self.tracker[set_index]

        # hit
        way = self._find(set_index, tlb_entry.ppn)
        if way is not None:
            entry = entries[way]
            if entry.draining:
                self._park(handle, "drain", set_index)
                return
            before = (entry.mask, entry.alias, entry.permissions)
            entry.mask |= 1 << request.engine
            if (entry.vpn, entry.context) != (request.vpn, request.context) or tlb_entry.alias:
                entry.alias = True
            entry.permissions |= tlb_entry.permissions
            if (entry.mask, entry.alias, entry.permissions) != before:
                self.tracker_writes += 1
            self._promote(set_index, way)
            self._complete(handle, Status.OK, tlb_entry.ppn, permission)
            return

        # victim on a miss
        way = choose_victim(entries, self.ranks[set_index], tlb_entry.ppn)
        if way is None:
            self._park(handle, "drain", set_index)
            return
        if entries[way].valid:
            if not self.binvq_room():
                self._park(handle, "room")
                return
            self._park(handle, "drain", set_index)
            self._start_drain(set_index, way)
            return

        # fill
        entries[way] = TrackerEntry(
            valid=True, ppn=tlb_entry.ppn, vpn=request.vpn, context=request.context,
            permissions=tlb_entry.permissions, mask=1 << request.engine,
            alias=tlb_entry.alias, level=tlb_entry.level)
        self.tracker_writes += 1
        self._promote(set_index, way)
        self._complete(handle, Status.OK, tlb_entry.ppn, permission)

    # Access checks

    def check(self, engine: int, tag: int, access: int, ppn: int) -> Verdict | Refused:
        request = CheckRequest(engine, tag, access, ppn)
        if self.in_sweep():
            return Refused("reset sweep")
        self._count(Register.CHECKS)
        reason = self._judge(request)
        if reason != Reason.ALLOWED:
            self._count(Register.DENIALS)
        return Verdict(engine, tag, reason == Reason.ALLOWED, reason)

    def _judge(self, request: CheckRequest) -> Reason:
        if not self.control & 2:
            return Reason.DISABLED
        if request.engine in self.quarantined:
            return Reason.QUARANTINED

        set_index = tracker_set(request.ppn)
        way = self._find(set_index, request.ppn)
        if way is None:
            return Reason.MISS
        entry = self.tracker[set_index][way]
        if not permits(engine_permission(entry.permissions, request.engine), request.access):
            return Reason.NO_PERM
        if entry.draining:
            return Reason.ALLOWED

        self._promote(set_index, way)
        if not entry.mask >> request.engine & 1:
            entry.mask |= 1 << request.engine
            self.tracker_writes += 1
        return Reason.ALLOWED

    # Drains and the back-invalidation queue

    def binvq_room(self) -> bool:
        return BINVQ_ENTRIES - len(self.queue) >= BINVQ_ROOM

    def _start_drain(self, set_index: int, way: int):
        entry = self.tracker[set_index][way]
        entry.draining = True
        self.tracker_writes += 1
        self._count(Register.EVICTIONS)

        kind = BinvKind.ALIAS if entry.alias else BinvKind.PAGE

        # Engines still waiting for an unsent full flush are left out of the mask as well as
        # the owed set. The flush covers them, and a copy they answered late could otherwise
        # be taken for a newer entry that reuses the tag.
        owed = {engine for engine in engines_of(entry.mask)
                if self.flush_state.get(engine) != "pending"}
        item = QueueEntry(self.next_serial, kind, entry.vpn, set_index, way, mask_of(owed),
                          owed, self.now, self.completions_registered)
        self.next_serial += 1
        self.queue.append(item)

        # With nobody owing, the drain ends at once. The entry stays queued and is still
        # sent, with an empty mask.
        if not owed:
            self._end_drain(item)

    def _end_drain(self, item: QueueEntry):
        item.ended = True
        self.tracker[item.set_index][item.way] = TrackerEntry()
        self.tracker_writes += 1
        self._wake("drain", item.set_index)

    def _retire(self):
        while self.queue and self.queue[0].retirable:
            self.queue.pop(0)
        if self.binvq_room():
            self._wake("room")

    def _number_flush(self) -> int:
        number = self.flush_sequence
        self.flush_sequence = next_flush_sequence(number)
        return number

    def _load_port(self):
        if self.offered is not None:
            return

        # quarantine flush first
        pending = [engine for engine, state in self.flush_state.items() if state == "pending"]
        if pending:
            if self.completions_accepted >= self.flush_barrier:
                self.offered = BackInvalidation.full_flush(mask_of(pending), self._number_flush())
            return

        for item in self.queue:
            if item.sent or item.dropped:
                continue
            if self.completions_accepted < item.barrier:
                return
            self.offered = BackInvalidation(item.mask, item.vpn, item.kind, item.tag)
            self.offered_entry = item
            return

    def binv_offer(self) -> BackInvalidation | None:
        return None if self.in_sweep() else self.offered

    def take_binv(self) -> BackInvalidation | None:
        """Handshake on eng_binv for the offered back-invalidation."""
        binv = self.binv_offer()
        if binv is None:
            return None
        item = self.offered_entry
        self.offered = None
        self.offered_entry = None

        if item is None:
            for engine in binv.engines:
                self.flush_state[engine] = "sent"
                self.flush_sent[engine] = binv.number
        else:
            item.sent = True

        self._settle()
        return binv

    def ack(self, engine: int, tag: int, flush: bool = False,
            sequence: int = 0) -> bool | Refused:
        """Return True when the acknowledgment matched something owed."""
        _field(engine, 4, "engine")
        _field(tag, 6, "tag")
        _field(sequence, 4, "sequence")
        if self.in_sweep():
            return Refused("reset sweep")
        if flush:
            matched = self._match_flush_ack(engine, tag | sequence << 6)
        else:
            matched = self._match_queue_ack(engine, tag)
        if not matched:
            self.stray_acks = min(self.stray_acks + 1, 0xFFFF)
        self._settle()
        return matched

    def _match_flush_ack(self, engine: int, number: int) -> bool:
        # Only a quarantined engine owes a full flush. It answers only to its newest
        # flush, and only once that flush has been taken.
        if engine not in self.quarantined:
            return False
        if self.flush_state[engine] == "sent" and self.flush_sent[engine] == number:
            self.quarantined.discard(engine)
            del self.flush_state[engine]
            return True
        return False

    def _match_queue_ack(self, engine: int, tag: int) -> bool:
        if engine in self.quarantined:
            return False
        for item in self.queue:
            if item.tag == tag:
                return self._release(item, engine)
        return False

    def _release(self, item: QueueEntry, engine: int) -> bool:
        if item.ended or engine not in item.owed:
            return False
        item.owed.discard(engine)
        if not item.owed:
            self._end_drain(item)
        return True

    def _expire(self):
        limit = self.binv_timeout * TIMEOUT_UNIT
        for item in list(self.queue):
            if item.expired or self.now - item.queued_at < limit:
                continue
            item.expired = True
            for engine in sorted(item.owed):
                self.timeouts[engine] = min(self.timeouts[engine] + 1, 0xFF)
                self._quarantine(engine)
            if not item.ended:
                self._end_drain(item)
            if not item.sent and item is not self.offered_entry:
                item.dropped = True

    def _quarantine(self, engine: int):
        self.quarantined.add(engine)
        self.flush_state[engine] = "pending"
        self.flush_barrier = self.completions_registered

        # Release the engine from every drain it owes. Entries not yet on the port also drop
        # it from their masks, as in _start_drain. The one on the port keeps it, because the
        # engine takes that copy before its flush and answers it while still quarantined.
        for item in list(self.queue):
            if engine not in item.owed:
                continue
            item.owed.discard(engine)
            if not item.sent and item is not self.offered_entry:
                item.mask &= ~(1 << engine)
            if not item.owed and not item.ended:
                self._end_drain(item)

    # Host invalidations

    def host_invalidate(self, kind: HostKind, tag: int = 0, context: int = 0,
                        vpn: int = 0, ppn: int = 0) -> HostInvalidation | Refused:
        _field(tag, 6, "tag")
        if self.in_sweep():
            return Refused("reset sweep")
        if self.hinv is not None:
            return Refused("host invalidation busy")

        job = HostInvalidation(HostKind(kind), tag, context, vpn, ppn)
        self.hinv = job
        for walk in self.walks.values():
            walk.marked = True
        self.tlb = {key: entry for key, entry in self.tlb.items() if not job.matches_tlb(entry)}
        self._settle()
        return job

    def _continue_sweep(self) -> bool:
        job = self.hinv
        start = job.cursor
        while job.cursor < TRACKER_SETS * TRACKER_WAYS:
            set_index, way = divmod(job.cursor, TRACKER_WAYS)
            entry = self.tracker[set_index][way]
            if entry.valid and not entry.draining and job.matches_tracker(entry):
                if not self.binvq_room():
                    return job.cursor != start
                self._start_drain(set_index, way)
            job.cursor += 1

        job.applied = True
        job.waits_for = {item.serial for item in self.queue if not item.ended}
        return True

    def _finish_hinv(self) -> bool:
        job = self.hinv
        if any(item.serial in job.waits_for and not item.ended for item in self.queue):
            return False
        job.complete = True
        self.hinv_count = (self.hinv_count + 1) & 0xFFFF
        self.hinv_last_tag = job.tag
        self.hinv = None
        return True

    # Event loop

    def _settle(self):
        while True:
            progressed = False
            if self._applying():
                progressed = self._continue_sweep()
            elif self.hinv is not None:
                progressed = self._finish_hinv()
            self._retire()
            self._load_port()
            if not self._applying() and self.ready:
                handle, status = self.ready.popleft()
                self._issue(handle, status)
                progressed = True
            if not progressed:
                return

    # Registers

    def read_register(self, address: int) -> int:
        if address == Register.ID:
            return BLOCK_ID
        if address == Register.CONTROL:
            return self.control
        if address == Register.STATUS:
            return (int(self.in_sweep()) | int(self.hinv is not None) << 1
                    | int(self.rekey_until is not None) << 2)
        if address == Register.QUARANTINE:
            return mask_of(self.quarantined)
        if address == Register.CTX_BASE:
            return self.ctx_base
        if address == Register.BINV_TIMEOUT:
            return self.binv_timeout
        if address == Register.HINV_STATUS:
            return self.hinv_count | self.hinv_last_tag << 16 | int(self.hinv is not None) << 31
        if address == Register.KEY_LO:
            return self.key_lo
        if address == Register.KEY_HI:
            return self.key_hi
        if address == Register.REKEY:
            return self.rekey_way | int(self.rekey_until is not None) << 31
        if Register.TIMEOUTS0 <= address <= Register.TIMEOUTS3:
            first = 4 * (address - Register.TIMEOUTS0)
            return sum(self.timeouts[first + i] << 8 * i for i in range(4))
        if address == Register.STRAY_ACKS:
            return self.stray_acks
        if address in self.counters:
            return self.counters[Register(address)]
        return 0

    def write_register(self, address: int, value: int):
        value &= 0xFFFFFFFF
        if address == Register.CONTROL:
            self.control = value & 3
        elif address == Register.CTX_BASE:
            self.ctx_base = value & (1 << 28) - 1
        elif address == Register.BINV_TIMEOUT:
            self.binv_timeout = value & 0xFFFF
        elif address == Register.KEY_LO:
            self.key_lo = value
        elif address == Register.KEY_HI:
            self.key_hi = value
        elif address == Register.REKEY:
            if value >> 31 and self.rekey_until is None:
                self.rekey_way = value & 3
                self.rekey_until = self.now + REKEY_CYCLES
        self._settle()

    def ring_packet(self, packet: int) -> int:
        """Pass one 48-bit packet through the node and return what leaves on ring_out."""
        hops = packet >> 42 & 0x3F
        opcode = packet >> 40 & 3
        address = packet >> 32 & 0xFF
        data = packet & 0xFFFFFFFF
        if opcode >= 2:
            return packet
        if hops:
            return packet - (1 << 42)

        if opcode == 0:
            data = self.read_register(address)
        else:
            self.write_register(address, data)
        return 63 << 42 | (opcode + 2) << 40 | address << 32 | data

    # TLB as a set of translations

    def tlb_holds(self, context: int, vpn: int) -> bool:
        return (context, vpn) in self.tlb

    def tlb_drop(self, context: int, vpn: int):
        self.tlb.pop((context, vpn), None)

    # Checks on the model itself

    def outstanding(self) -> list[Parked]:
        return list(self.parked) + [handle for handle, _ in self.ready]

    def check_invariants(self):
        for set_index in range(TRACKER_SETS):
            ranks = self.ranks[set_index]
            assert sorted(ranks) == list(range(TRACKER_WAYS)), f"set {set_index} ranks {ranks}"
            frames = [entry.ppn for entry in self.tracker[set_index] if entry.valid]
            assert len(frames) == len(set(frames)), f"set {set_index} holds a frame twice"
            for way, entry in enumerate(self.tracker[set_index]):
                if entry.valid:
                    assert tracker_set(entry.ppn) == set_index
                    assert entry.mask, f"valid entry {set_index}/{way} with an empty mask"
                if entry.draining:
                    owners = [item for item in self.queue if not item.ended
                              and (item.set_index, item.way) == (set_index, way)]
                    assert len(owners) == 1, f"draining entry {set_index}/{way} without its drain"

        for item in self.queue:
            if not item.ended:
                entry = self.tracker[item.set_index][item.way]
                assert entry.draining, f"drain {item.serial} points at a non-draining entry"
        assert len(self.queue) <= BINVQ_ENTRIES
        assert len({item.tag for item in self.queue}) == len(self.queue)

        for handle in self.parked:
            if handle.reason == "walk":
                assert handle.key in self.walks, "lookup parked on a walk that has ended"
            elif handle.reason == "walker":
                assert len(self.walks) >= self.walkers, "lookup waits for a free walker"
            elif handle.reason == "drain":
                assert any(entry.draining for entry in self.tracker[handle.key]), \
                    f"lookup parked on set {handle.key}, which has no drain"
            elif handle.reason == "room":
                assert not self.binvq_room(), "lookup waits for room that exists"
        assert not self.ready or self._applying(), "replays left behind"

        for engine in range(ENGINES):
            assert (engine in self.quarantined) == (engine in self.flush_state)
