"""Transaction-level tests of the slice reference model."""

import sys
from collections import deque
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

from iommu_model import (  # noqa: E402
    BINVQ_ENTRIES, BINVQ_ROOM, BLOCK_ID, ENGINES, PROBE, READ, READ_WRITE, SWEEP_CYCLES,
    TIMEOUT_UNIT, WRITE, BackInvalidation, BinvKind, Completion, HostKind, IommuModel,
    LookupRequest, Parked, Reason, Refused, Register, Status, TrackerEntry, Verdict,
    choose_victim, next_flush_sequence, unpack_ack, unpack_host_invalidation,
)
from page_tables import LEAF, VALID, PageTables, permission_vector  # noqa: E402

ALL_READ_WRITE = permission_vector({engine: READ_WRITE for engine in range(ENGINES)})
TIMEOUT_CYCLES = 0x100 * TIMEOUT_UNIT


# Tests that count ways use sets that are multiples of 8, where a cold set fills from way 0
def frame(set_index, n=0):
    return 0x40000 + 0x100 * n + set_index


# Test rig

class Engine:
    """An honest engine that applies completions and back-invalidations in handshake order."""

    def __init__(self, number):
        self.number = number
        self.held = {}
        self.requests = {}
        self.unacked = deque()
        self.log = []
        self.acknowledges = True

    def free_tag(self):
        return next(tag for tag in range(64) if tag not in self.requests)

    def completion(self, completion):
        context, vpn = self.requests.pop(completion.tag)
        if completion.status == Status.OK:
            self.held[(context, vpn)] = completion.ppn
        self.log.append(completion)

    def back_invalidation(self, binv):
        if binv.kind in (BinvKind.FLUSH, BinvKind.ALIAS):
            self.held.clear()
        else:
            self.held = {key: ppn for key, ppn in self.held.items() if key[1] != binv.vpn}
        self.unacked.append(binv)
        self.log.append(binv)


class Rig:

    def __init__(self, walkers=8):
        self.model = IommuModel(walkers)
        self.tables = PageTables(self.model.memory)
        self.engines = [Engine(number) for number in range(ENGINES)]
        self.next_vpn = 0x1000

    def bring_up(self):
        model = self.model
        model.tick(SWEEP_CYCLES)
        model.write_register(Register.CTX_BASE, self.tables.context_base)
        model.write_register(Register.CONTROL, 3)
        self.pump()
        assert model.read_register(Register.QUARANTINE) == 0
        for engine in self.engines:
            engine.log.clear()
        return self

    def page(self, ppn, grants=ALL_READ_WRITE, context=1, size="4K", alias=False):
        vpn = self.next_vpn
        self.next_vpn += 1
        self.tables.map(context, vpn, ppn, grants, size, alias)
        return vpn

    def lookup(self, engine, context, vpn, access=READ, tlb_hit=None):
        tag = self.engines[engine].free_tag()
        result = self.model.lookup(engine, tag, access, context, vpn, tlb_hit)
        if not isinstance(result, Refused):
            self.engines[engine].requests[tag] = (context, vpn)
        return result

    def translate(self, engine, context, vpn, access=READ, tlb_hit=None, pump=True):
        result = self.lookup(engine, context, vpn, access, tlb_hit)
        self.model.finish_walks()
        if pump:
            self.pump()
        return completion_of(result)

    def pump(self, accept=True, take=True):
        model = self.model
        moved = True
        while moved:
            moved = False
            while accept and (completion := model.accept_completion()):
                self.engines[completion.engine].completion(completion)
                moved = True
            while take and (binv := model.take_binv()):
                for engine in binv.engines:
                    self.engines[engine].back_invalidation(binv)
                moved = True
            for engine in self.engines:
                while engine.acknowledges and engine.unacked:
                    self.acknowledge(engine.number, engine.unacked.popleft())
                    moved = True

    def acknowledge(self, engine, binv):
        return self.model.ack(engine, binv.tag, binv.kind == BinvKind.FLUSH, binv.sequence)

    def fill_set(self, set_index, engine=0, first=0, count=8):
        frames = [frame(set_index, first + n) for n in range(count)]
        for ppn in frames:
            assert self.translate(engine, 1, self.page(ppn)).status == Status.OK
        return frames

    def register(self, address):
        return self.model.read_register(address)


def completion_of(result):
    return result.completion if isinstance(result, Parked) else result


def assert_inclusive(rig):
    model = rig.model
    for engine in rig.engines:
        if engine.number in model.quarantined:
            continue
        for (context, vpn), ppn in engine.held.items():
            entry = model.tracker_entry(ppn)
            assert entry is not None, f"engine {engine.number} holds {vpn:#x}->{ppn:#x} untracked"
            assert entry.mask >> engine.number & 1


@pytest.fixture
def rig():
    bench = Rig().bring_up()
    yield bench
    bench.model.check_invariants()


# Registers and ring

def test_register_reset_values():
    model = IommuModel()
    model.tick(SWEEP_CYCLES)
    expected = {
        Register.ID: 0x4D490001, Register.CONTROL: 0, Register.STATUS: 0,
        Register.QUARANTINE: 0xFFFF, Register.CTX_BASE: 0, Register.BINV_TIMEOUT: 0x100,
        Register.HINV_STATUS: 0, Register.KEY_LO: 0, Register.KEY_HI: 0, Register.REKEY: 0,
        Register.TIMEOUTS0: 0, Register.TIMEOUTS1: 0, Register.TIMEOUTS2: 0,
        Register.TIMEOUTS3: 0, Register.STRAY_ACKS: 0, Register.LOOKUPS: 0,
        Register.CHECKS: 0, Register.DENIALS: 0, Register.TLB_MISSES: 0, Register.WALKS: 0,
        Register.EVICTIONS: 0,
    }
    for address, value in expected.items():
        assert model.read_register(address) == value, address.name


def test_register_writes_follow_access_and_width():
    model = IommuModel()
    model.tick(SWEEP_CYCLES)
    model.write_register(Register.CONTROL, 0xFFFFFFFF)
    model.write_register(Register.CTX_BASE, 0xFFFFFFFF)
    model.write_register(Register.BINV_TIMEOUT, 0x12345)
    model.write_register(Register.KEY_HI, 0xDEADBEEF)
    assert model.read_register(Register.CONTROL) == 3
    assert model.read_register(Register.CTX_BASE) == 0x0FFFFFFF
    assert model.read_register(Register.BINV_TIMEOUT) == 0x2345
    assert model.read_register(Register.KEY_HI) == 0xDEADBEEF

    # read-only and unmapped
    for address in (Register.ID, Register.QUARANTINE, Register.LOOKUPS, Register.STATUS):
        before = model.read_register(address)
        model.write_register(address, 0x5A5A5A5A)
        assert model.read_register(address) == before
    model.write_register(0x07, 0x1234)
    assert model.read_register(0x07) == 0
    assert model.read_register(0xFF) == 0


def test_registers_are_open_during_the_reset_sweep():
    model = IommuModel()

    def packet(hops, opcode, address, data=0):
        return hops << 42 | opcode << 40 | address << 32 | data

    assert model.ring_packet(packet(0, 0, 0x02)) == packet(63, 2, 0x02, 1)
    assert model.ring_packet(packet(0, 0, 0x00)) == packet(63, 2, 0x00, BLOCK_ID)
    assert model.ring_packet(packet(0, 1, 0x01, 3)) == packet(63, 3, 0x01, 3)
    model.write_register(Register.BINV_TIMEOUT, 0x40)
    assert isinstance(model.check(0, 0, READ, frame(1)), Refused)

    model.tick(SWEEP_CYCLES - 1)
    assert model.read_register(Register.STATUS) == 1
    model.tick(1)
    assert model.read_register(Register.STATUS) == 0
    assert model.read_register(Register.CONTROL) == 3
    assert model.read_register(Register.BINV_TIMEOUT) == 0x40
    assert model.check(0, 0, READ, frame(1)).reason == Reason.QUARANTINED


def test_ring_packet_forwarding_and_access():
    model = IommuModel()
    model.tick(SWEEP_CYCLES)

    def packet(hops, opcode, address, data=0):
        return hops << 42 | opcode << 40 | address << 32 | data

    assert model.ring_packet(packet(3, 0, 0x00)) == packet(2, 0, 0x00)
    assert model.ring_packet(packet(0, 2, 0x00, 7)) == packet(0, 2, 0x00, 7)
    assert model.ring_packet(packet(0, 0, 0x00)) == packet(63, 2, 0x00, 0x4D490001)
    assert model.ring_packet(packet(0, 1, 0x01, 3)) == packet(63, 3, 0x01, 3)
    assert model.read_register(Register.CONTROL) == 3
    assert model.ring_packet(packet(0, 0, 0x40)) == packet(63, 2, 0x40, 0)


def test_rekey_runs_once_and_drops_a_second_start():
    model = IommuModel()
    model.tick(SWEEP_CYCLES)
    model.write_register(Register.KEY_LO, 0x11111111)
    model.write_register(Register.KEY_HI, 0x22222222)
    model.write_register(Register.REKEY, 1 << 31 | 2)
    assert model.read_register(Register.REKEY) == 1 << 31 | 2
    assert model.read_register(Register.STATUS) == 4

    model.write_register(Register.REKEY, 1 << 31 | 1)
    assert model.read_register(Register.REKEY) == 1 << 31 | 2
    model.tick(256)
    assert model.read_register(Register.REKEY) == 2
    assert model.keys[2] == 0x22222222_11111111
    assert model.keys[1] == 0


# Lookups

def test_lookup_completes_disabled_while_translation_is_off():
    rig = Rig().bring_up()
    rig.model.write_register(Register.CONTROL, 2)
    vpn = rig.page(frame(3))
    completion = rig.translate(0, 1, vpn)
    assert completion == Completion(0, 0, 0, 0, Status.DISABLED)
    assert rig.register(Register.LOOKUPS) == 1
    assert rig.register(Register.WALKS) == 0


def test_lookup_miss_walks_and_then_hits(rig):
    model = rig.model
    vpn = rig.page(frame(5), permission_vector({3: READ_WRITE}), context=7)

    result = rig.lookup(3, 7, vpn, READ)
    assert isinstance(result, Parked) and result.reason == "walk"
    outcome = model.finish_walk()
    assert len(outcome.reads) == 5
    assert result.completion == Completion(3, 0, frame(5), READ_WRITE, Status.OK)
    assert result.completion.pack() == 3 | frame(5) << 10 | READ_WRITE << 38
    rig.pump()

    again = rig.lookup(3, 7, vpn, WRITE)
    assert again.status == Status.OK
    assert rig.register(Register.LOOKUPS) == 2
    assert rig.register(Register.TLB_MISSES) == 1
    assert rig.register(Register.WALKS) == 1
    assert model.tracker_entry(frame(5)).mask == 1 << 3


def test_page_walk_faults_cache_nothing(rig):
    model, tables = rig.model, rig.tables

    # invalid context
    assert rig.translate(0, 9, 0x2000).status == Status.PAGE_FAULT

    # invalid entry below a valid table
    vpn = rig.page(frame(1))
    assert rig.translate(0, 1, vpn + 0x200).status == Status.PAGE_FAULT

    # leaf at level 0
    address = tables.entry_address(2, 0x8000000, 0)
    model.memory.write(address, ALL_READ_WRITE << 32 | 0x80000 << 4 | LEAF | VALID)
    assert rig.translate(0, 2, 0x8000000).status == Status.PAGE_FAULT

    # pointer at level 3
    address = tables.entry_address(2, 0x3000, 3)
    model.memory.write(address, 0x90000 << 4 | VALID)
    assert rig.translate(0, 2, 0x3000).status == Status.PAGE_FAULT

    # bus error on the leaf read
    vpn = rig.page(frame(2))
    leaf_address, _ = tables.find_leaf(1, vpn)
    model.memory.fail(leaf_address)
    completion = rig.translate(0, 1, vpn)
    assert completion == Completion(0, 0, 0, 0, Status.BUS_ERROR)

    assert not model.tlb
    assert model.tracker_entry(frame(2)) is None
    assert rig.register(Register.EVICTIONS) == 0


def test_permission_fault_after_walk(rig):
    model = rig.model
    vpn = rig.page(frame(4), permission_vector({3: READ}))
    assert rig.translate(3, 1, vpn, WRITE).status == Status.PERM_FAULT
    assert model.tlb_holds(1, vpn)
    assert model.tracker_entry(frame(4)) is None

    # a probe is refused a permission of none
    assert rig.translate(4, 1, vpn, PROBE).status == Status.PERM_FAULT
    assert rig.translate(3, 1, vpn, PROBE).status == Status.OK


@pytest.mark.parametrize("size, base_vpn, base_ppn, offset", [
    ("2M", 0x200, 0x80000, 0x37),
    ("1G", 1 << 18, 0x400000, 0x12345),
])
def test_huge_pages_are_fractured(rig, size, base_vpn, base_ppn, offset):
    model = rig.model
    rig.tables.map(1, base_vpn, base_ppn, ALL_READ_WRITE, size)

    # low frame bits of a huge leaf are ignored
    address, _ = rig.tables.find_leaf(1, base_vpn)
    model.memory.write(address, model.memory.read(address) | 5 << 4)

    completion = rig.translate(6, 1, base_vpn + offset)
    assert completion.ppn == base_ppn + offset
    entry = model.tracker_entry(base_ppn + offset)
    assert entry.vpn == base_vpn + offset
    assert entry.level == {"2M": 2, "1G": 1}[size]


def test_two_misses_on_one_page_share_one_walk(rig):
    model = rig.model
    vpn = rig.page(frame(8))
    first = rig.lookup(1, 1, vpn)
    second = rig.lookup(2, 1, vpn)
    assert len(model.walks) == 1
    model.finish_walks()
    assert first.completion.ppn == second.completion.ppn == frame(8)
    assert rig.register(Register.WALKS) == 1
    assert rig.register(Register.TLB_MISSES) == 2


def test_lookups_wait_for_a_free_walker():
    rig = Rig(walkers=2).bring_up()
    model = rig.model
    vpns = [rig.page(frame(10 + n)) for n in range(3)]
    results = [rig.lookup(0, 1, vpn) for vpn in vpns]
    assert results[2].reason == "walker"
    model.check_invariants()
    model.finish_walks()
    assert [result.completion.ppn for result in results] == [frame(10 + n) for n in range(3)]
    assert rig.register(Register.WALKS) == 3
    assert rig.register(Register.TLB_MISSES) == 4


def test_lookup_request_field_layout():
    request = LookupRequest(5, 0x2A, WRITE, 0xBEEF, 0x123456789)
    assert LookupRequest.unpack(request.pack()) == request
    with pytest.raises(ValueError):
        LookupRequest(16, 0, 0, 0, 0)


def test_host_invalidation_and_ack_field_layout():
    by_address = 0 | 9 << 2 | 0x1234 << 8 | 0xABCDE << 24
    fields = unpack_host_invalidation(by_address)
    assert (fields["kind"], fields["tag"], fields["context"], fields["vpn"]) == (
        HostKind.VA, 9, 0x1234, 0xABCDE)
    by_page = 2 | 0x0FEDCBA << 8
    assert unpack_host_invalidation(by_page)["ppn"] == 0x0FEDCBA
    assert unpack_ack(7 | 33 << 4 | 1 << 10 | 0xA << 11) == (7, 33, True, 0xA)

    flush = BackInvalidation.full_flush(0x8001, 0x2EA)
    assert (flush.tag, flush.sequence, flush.number) == (0x2A, 0xB, 0x2EA)
    assert flush.pack() == 0x8001 | 1 << 52 | 0x2A << 54 | 0xB << 60


# Checks

def test_check_reasons_and_counters(rig):
    model = rig.model
    ppn = frame(20)
    vpn = rig.page(ppn, permission_vector({3: READ, 4: READ_WRITE}))
    rig.translate(3, 1, vpn)

    assert model.check(3, 1, READ, ppn) == Verdict(3, 1, True, Reason.ALLOWED)
    assert model.check(3, 2, WRITE, ppn).reason == Reason.NO_PERM
    assert model.check(3, 3, PROBE, ppn).reason == Reason.ALLOWED
    assert model.check(5, 4, READ, ppn).reason == Reason.NO_PERM
    assert model.check(3, 5, READ, frame(21)).reason == Reason.MISS
    assert model.check(3, 0xFF, READ, frame(21)).pack() == 3 | 0xFF << 4 | 1 << 13

    # an allowed check sets its engine's mask bit
    assert model.check(4, 6, WRITE, ppn).allow
    assert model.tracker_entry(ppn).mask == 1 << 3 | 1 << 4

    model.write_register(Register.CONTROL, 1)
    assert model.check(3, 7, READ, ppn).reason == Reason.DISABLED

    assert rig.register(Register.CHECKS) == 8
    assert rig.register(Register.DENIALS) == 5


def test_denied_check_leaves_the_ranks_alone(rig):
    model = rig.model
    set_index = 48
    first = frame(set_index, 0)
    rig.translate(0, 1, rig.page(first, permission_vector({0: READ})))
    rig.fill_set(set_index, first=1, count=7)
    ranks = list(model.ranks[set_index])

    # way 0 stays least recent and is the victim
    assert model.check(0, 0, WRITE, first).reason == Reason.NO_PERM
    assert model.ranks[set_index] == ranks
    rig.lookup(1, 1, rig.page(frame(set_index, 20)))
    model.finish_walks()
    assert model.tracker[set_index][0].draining


def test_allowed_check_on_a_draining_entry_changes_nothing(rig):
    model = rig.model
    set_index = 46
    ppn = frame(set_index)
    rig.translate(4, 1, rig.page(ppn))
    rig.translate(4, 1, rig.page(frame(set_index, 1)))
    rig.engines[4].acknowledges = False
    model.host_invalidate(HostKind.PA, ppn=ppn)
    rig.pump()
    ranks = list(model.ranks[set_index])

    assert model.check(5, 0, READ, ppn).allow
    assert model.tracker_entry(ppn).mask == 1 << 4
    assert model.ranks[set_index] == ranks


# Tracker victim choice

def test_victim_rule_on_its_own():
    entries = [TrackerEntry(valid=True, mask=1) for _ in range(8)]
    ranks = [3, 0, 1, 2, 4, 5, 6, 7]
    assert choose_victim(entries, ranks) == 1
    entries[1].mask = 0b111
    assert choose_victim(entries, ranks) == 2
    entries[1].mask = 0b11
    assert choose_victim(entries, ranks) == 1
    entries[1].draining = True
    assert choose_victim(entries, ranks) == 2
    entries[5] = TrackerEntry()
    assert choose_victim(entries, ranks) == 5
    entries = [TrackerEntry(valid=True, draining=True, mask=1) for _ in range(8)]
    assert choose_victim(entries, ranks) is None


def test_free_way_search_starts_at_low_frame_bits():
    entries = [TrackerEntry(valid=True, mask=1) for _ in range(8)]
    ranks = list(range(8))
    entries[2] = TrackerEntry()
    entries[6] = TrackerEntry()
    assert choose_victim(entries, ranks, 0x103) == 6
    assert choose_victim(entries, ranks, 0x107) == 2
    assert choose_victim(entries, ranks, 0x102) == 2


def test_eviction_takes_invalid_way_first_then_lowest_score(rig):
    model = rig.model
    set_index = 40
    frames = rig.fill_set(set_index)
    assert [model.tracker_way(ppn) for ppn in frames] == list(range(8))
    assert model.ranks[set_index] == list(range(8))

    # way 0 has the lowest rank plus population
    newcomer = frame(set_index, 20)
    result = rig.lookup(1, 1, rig.page(newcomer))
    model.finish_walks()
    assert result.completion is None and result.reason == "drain"
    assert model.tracker[set_index][0].draining
    assert rig.register(Register.EVICTIONS) == 1
    binv = model.binv_offer()
    assert binv == BackInvalidation(1, model.tracker[set_index][0].vpn, BinvKind.PAGE, 0)

    rig.pump()
    assert result.completion.ppn == newcomer
    assert model.tracker_way(newcomer) == 0
    assert model.tracker_entry(frames[0]) is None
    assert_inclusive(rig)
    model.check_invariants()


def test_eviction_counts_mask_population(rig):
    model = rig.model
    set_index = 56
    first = frame(set_index, 0)
    rig.translate(0, 1, rig.page(first))
    assert model.check(1, 0, READ, first).allow
    assert model.check(2, 0, READ, first).allow
    rig.fill_set(set_index, first=1, count=7)

    # way 0 has rank 0 and three engines, way 1 rank 1 and one engine
    assert model.ranks[set_index][:2] == [0, 1]
    rig.lookup(3, 1, rig.page(frame(set_index, 30)))
    model.finish_walks()
    assert model.tracker[set_index][1].draining
    assert not model.tracker[set_index][0].draining


def test_eviction_tie_goes_to_lowest_way(rig):
    model = rig.model
    set_index = 64
    first = frame(set_index, 0)
    rig.translate(0, 1, rig.page(first))
    assert model.check(1, 0, READ, first).allow
    rig.fill_set(set_index, first=1, count=7)

    # way 0 scores 0 + 2, way 1 scores 1 + 1
    rig.lookup(3, 1, rig.page(frame(set_index, 30)))
    model.finish_walks()
    assert model.tracker[set_index][0].draining
    assert not model.tracker[set_index][1].draining


def test_eviction_skips_draining_ways_and_parks_on_a_full_drain(rig):
    model = rig.model
    set_index = 43
    frames = rig.fill_set(set_index)
    rig.engines[0].acknowledges = False

    # each new victim is a way that is not yet draining
    parked = []
    for n in range(8):
        result = rig.lookup(1, 1, rig.page(frame(set_index, 20 + n)))
        model.finish_walks()
        rig.pump()
        assert result.reason == "drain"
        parked.append(result)
        assert sum(entry.draining for entry in model.tracker[set_index]) == n + 1
    assert all(entry.draining for entry in model.tracker[set_index])

    # a ninth miss finds nothing to evict and parks on the set
    extra = rig.lookup(2, 1, rig.page(frame(set_index, 40)))
    model.finish_walks()
    assert extra.reason == "drain"
    assert rig.register(Register.EVICTIONS) == 8
    model.check_invariants()

    rig.engines[0].acknowledges = True
    rig.pump()
    assert all(result.completion.status == Status.OK for result in parked + [extra])
    assert not any(model.tracker_entry(ppn) for ppn in frames)
    assert not model.outstanding()
    model.check_invariants()


# Host invalidations

def test_host_invalidation_by_virtual_address(rig):
    model = rig.model
    huge_vpn, huge_ppn = 0x400, 0x80000
    rig.tables.map(1, huge_vpn, huge_ppn, ALL_READ_WRITE, "2M")
    rig.tables.map(2, huge_vpn + 3, frame(60), ALL_READ_WRITE)
    small = rig.page(frame(61))
    for offset in (0, 3, 100):
        rig.translate(2, 1, huge_vpn + offset)
    rig.translate(2, 2, huge_vpn + 3)
    rig.translate(2, 1, small)

    job = model.host_invalidate(HostKind.VA, tag=9, context=1, vpn=huge_vpn + 200)
    assert job.applied and not job.complete
    assert not any(model.tlb_holds(1, huge_vpn + offset) for offset in (0, 3, 100))
    assert model.tlb_holds(2, huge_vpn + 3) and model.tlb_holds(1, small)
    assert all(model.tracker_entry(huge_ppn + offset).draining for offset in (0, 3, 100))
    assert not model.tracker_entry(frame(60)).draining
    assert rig.register(Register.HINV_STATUS) == 1 << 31
    assert isinstance(model.host_invalidate(HostKind.ALL), Refused)

    # lookups go on while the drains run
    assert rig.translate(2, 1, small, pump=False).status == Status.OK

    rig.pump()
    assert job.complete
    assert rig.register(Register.HINV_STATUS) == 1 | 9 << 16
    assert model.tracker_entry(huge_ppn) is None
    assert rig.engines[2].log[-3:] == [BackInvalidation(1 << 2, huge_vpn + offset,
                                                        BinvKind.PAGE, tag)
                                       for tag, offset in enumerate((0, 3, 100))]
    assert_inclusive(rig)


def test_host_invalidation_by_context(rig):
    model = rig.model
    mine = [rig.page(frame(70 + n), context=4) for n in range(3)]
    other = rig.page(frame(75), context=5)
    for vpn in mine:
        rig.translate(1, 4, vpn)
    rig.translate(1, 5, other)

    job = model.host_invalidate(HostKind.CONTEXT, tag=3, context=4)
    assert not any(model.tlb_holds(4, vpn) for vpn in mine)
    assert model.tlb_holds(5, other)
    assert not model.tracker_entry(frame(75)).draining
    rig.pump()
    assert job.complete
    assert all(model.tracker_entry(frame(70 + n)) is None for n in range(3))
    assert model.tracker_entry(frame(75)) is not None
    assert rig.register(Register.EVICTIONS) == 3


def test_host_invalidation_by_physical_page(rig):
    model = rig.model
    shared = frame(80)
    first = rig.page(shared, context=1)
    second = rig.page(shared, context=2)
    neighbour = rig.page(frame(81))
    rig.translate(1, 1, first)
    rig.translate(2, 2, second)
    rig.translate(1, 1, neighbour)

    job = model.host_invalidate(HostKind.PA, ppn=shared)
    assert not model.tlb_holds(1, first) and not model.tlb_holds(2, second)
    assert model.tlb_holds(1, neighbour)
    binv = model.binv_offer()
    assert binv.kind == BinvKind.ALIAS and binv.mask == 0b110
    rig.pump()
    assert job.complete
    assert model.tracker_entry(shared) is None
    assert model.tracker_entry(frame(81)) is not None


def test_host_invalidation_of_everything(rig):
    model = rig.model
    for n in range(5):
        rig.translate(n, 1, rig.page(frame(90 + n)))
    job = model.host_invalidate(HostKind.ALL, tag=63)
    assert not model.tlb
    assert rig.register(Register.EVICTIONS) == 5
    rig.pump()
    assert job.complete
    assert all(model.tracker_entry(frame(90 + n)) is None for n in range(5))
    assert rig.register(Register.HINV_STATUS) == 1 | 63 << 16


def test_lookup_parked_before_an_invalidation_replays_after_it(rig):
    model = rig.model
    set_index = 44
    rig.fill_set(set_index)
    rig.engines[0].acknowledges = False
    target = rig.page(frame(set_index, 20))
    waiting = rig.lookup(1, 1, target)
    model.finish_walks()
    rig.pump()
    assert waiting.reason == "drain"

    # remap the page and invalidate it, then let the drain end
    rig.tables.unmap(1, target)
    rig.tables.map(1, target, frame(set_index, 21), ALL_READ_WRITE)
    job = model.host_invalidate(HostKind.VA, context=1, vpn=target)
    rig.engines[0].acknowledges = True
    rig.pump()
    model.finish_walks()
    assert job.complete
    assert waiting.completion.ppn == frame(set_index, 21)


def test_stray_acknowledgments_are_counted(rig):
    model = rig.model
    rig.translate(3, 1, rig.page(frame(30)))
    model.host_invalidate(HostKind.PA, ppn=frame(30))
    model.take_binv()
    assert model.ack(3, 1) is False
    assert model.ack(4, 0) is False
    assert model.ack(3, 0, flush=True) is False
    assert model.ack(3, 0) is True
    assert model.ack(3, 0) is False
    assert rig.register(Register.STRAY_ACKS) == 4


@pytest.mark.parametrize("alias", [False, True])
def test_engine_with_unsent_flush_owes_no_drain_acknowledgment(rig, alias):
    model = rig.model
    rig.translate(6, 1, rig.page(frame(31)))
    rig.engines[6].acknowledges = False
    model.host_invalidate(HostKind.PA, ppn=frame(31))
    rig.pump()
    model.tick(TIMEOUT_CYCLES)
    assert model.binv_offer().kind == BinvKind.FLUSH

    # the flush is not taken yet, so a new drain of engine 6 ends at once
    vpn = rig.page(frame(32), alias=alias)
    rig.translate(6, 1, vpn, pump=False)
    model.accept_completion()
    job = model.host_invalidate(HostKind.PA, ppn=frame(32))
    assert job.complete
    assert model.tracker_entry(frame(32)) is None
    assert rig.register(Register.EVICTIONS) == 2

    # its back-invalidation still goes out after the flush, to no engine
    flush = model.take_binv()
    assert flush == BackInvalidation.full_flush(1 << 6, 1)
    drain = model.take_binv()
    if alias:
        assert drain == BackInvalidation(0, vpn, BinvKind.ALIAS, 1)
    else:
        assert drain == BackInvalidation(0, vpn, BinvKind.PAGE, 1)
    assert model.take_binv() is None
    assert rig.acknowledge(6, flush) is True
    assert rig.acknowledge(6, drain) is False
    assert not model.queue


def test_engine_waiting_for_its_flush_gets_no_copy_to_answer_late(rig):
    model = rig.model
    slow = rig.engines[6]
    shared = frame(34)
    shared_vpn = rig.page(shared)
    rig.translate(6, 1, shared_vpn)
    rig.translate(1, 1, shared_vpn)

    # engine 6 times out, and its flush is held unsent
    rig.translate(6, 1, rig.page(frame(35)))
    slow.acknowledges = False
    model.host_invalidate(HostKind.PA, ppn=frame(35))
    rig.pump()
    model.tick(TIMEOUT_CYCLES)
    assert model.quarantined == {6}
    assert model.binv_offer().kind == BinvKind.FLUSH

    # a drain of the shared frame is queued meanwhile and goes to engine 1 alone
    model.host_invalidate(HostKind.PA, ppn=shared)
    rig.pump()
    drain = rig.engines[1].log[-1]
    assert drain.kind == BinvKind.PAGE and drain.mask == 1 << 1
    assert model.tracker_entry(shared) is None

    # a newer drain that engine 6 owes reuses the tag
    scratch = frame(36)
    scratch_vpn = rig.page(scratch)
    while model.next_serial % BINVQ_ENTRIES != drain.tag:
        rig.translate(1, 1, scratch_vpn)
        model.host_invalidate(HostKind.PA, ppn=scratch)
        rig.pump()
    newer = frame(37)
    rig.translate(6, 1, rig.page(newer))
    model.host_invalidate(HostKind.PA, ppn=newer)
    rig.pump()
    assert [binv.kind for binv in slow.unacked] == [BinvKind.PAGE, BinvKind.FLUSH, BinvKind.PAGE]
    late, flush, fresh = slow.unacked
    assert fresh.tag == drain.tag

    # only engine 6's answer to the newer drain ends it
    assert rig.acknowledge(6, late) is False
    assert rig.acknowledge(6, flush) is True
    assert model.tracker_entry(newer).draining
    assert rig.acknowledge(6, fresh) is True
    assert model.tracker_entry(newer) is None
    assert rig.register(Register.STRAY_ACKS) == 1


def test_engine_quarantined_after_a_drain_is_queued_gets_no_copy(rig):
    model = rig.model
    slow = rig.engines[6]
    shared = frame(38)
    shared_vpn = rig.page(shared)
    rig.translate(6, 1, shared_vpn)
    rig.translate(1, 1, shared_vpn)

    # an eviction that engine 6 never answers holds the port
    set_index = 160
    rig.fill_set(set_index, engine=6)
    slow.acknowledges = False
    rig.lookup(6, 1, rig.page(frame(set_index, 20)))
    model.finish_walks()
    assert model.binv_offer().mask == 1 << 6

    # the shared frame is queued behind it, and engine 6 times out before it goes out
    model.tick(100)
    model.host_invalidate(HostKind.PA, ppn=shared)
    model.tick(TIMEOUT_CYCLES - 100)
    assert model.quarantined == {6}
    rig.pump()
    drain = rig.engines[1].log[-1]
    assert drain.kind == BinvKind.PAGE and drain.mask == 1 << 1
    assert model.tracker_entry(shared) is None

    # a newer drain that engine 6 owes reuses the tag
    scratch = frame(36)
    scratch_vpn = rig.page(scratch)
    while model.next_serial % BINVQ_ENTRIES != drain.tag:
        rig.translate(1, 1, scratch_vpn)
        model.host_invalidate(HostKind.PA, ppn=scratch)
        rig.pump()
    newer = frame(37)
    rig.translate(6, 1, rig.page(newer))
    model.host_invalidate(HostKind.PA, ppn=newer)
    rig.pump()
    assert [binv.kind for binv in slow.unacked] == [BinvKind.PAGE, BinvKind.FLUSH, BinvKind.PAGE]
    evicted, flush, fresh = slow.unacked
    assert fresh.tag == drain.tag

    # only engine 6's answer to the newer drain ends it
    assert rig.acknowledge(6, evicted) is False
    assert rig.acknowledge(6, flush) is True
    assert model.tracker_entry(newer).draining
    assert rig.acknowledge(6, fresh) is True
    assert model.tracker_entry(newer) is None
    assert rig.register(Register.STRAY_ACKS) == 1


def test_quarantine_before_the_offer_narrows_drain_masks(rig):
    model = rig.model
    aliased = rig.page(frame(150), context=5, alias=True)
    plain = rig.page(frame(151), context=5)
    for engine in (2, 3):
        rig.translate(engine, 5, aliased)
        rig.translate(engine, 5, plain)

    # an eviction of engine 3 holds the port while both entries are queued
    set_index = 152
    rig.fill_set(set_index, engine=3)
    rig.lookup(3, 1, rig.page(frame(set_index, 20)))
    model.finish_walks()
    held = model.binv_offer()
    assert held.mask == 1 << 3
    model.tick(100)
    model.host_invalidate(HostKind.CONTEXT, context=5)
    model.tick(TIMEOUT_CYCLES - 100)
    assert model.quarantined == {3}

    # engine 3 is left out of both, but keeps the copy already on the port
    assert model.take_binv() is held
    assert model.take_binv() == BackInvalidation.full_flush(1 << 3, 1)
    assert model.take_binv() == BackInvalidation(1 << 2, aliased, BinvKind.ALIAS, 1)
    assert model.take_binv() == BackInvalidation(1 << 2, plain, BinvKind.PAGE, 2)
    assert rig.acknowledge(3, held) is False
    assert model.ack(3, 1, flush=True) is True
    assert model.ack(3, 1) is False
    assert model.ack(2, 1) is True


def test_flush_numbers_count_from_zero_and_wrap_to_one(rig):
    model = rig.model
    assert [next_flush_sequence(n) for n in (0, 1, 1022, 1023)] == [1, 2, 1023, 1]

    # Each round drops an unsent page drain at its timeout, which costs engine 7 one
    # full flush. The alias drain in between takes no number.
    model.write_register(Register.BINV_TIMEOUT, 0)
    vpn = rig.page(frame(153))
    aliased = rig.page(frame(154), alias=True)
    numbers = []
    for round_number in range(1024):
        rig.translate(7, 1, vpn, pump=False)
        model.host_invalidate(HostKind.PA, ppn=frame(153))
        model.tick()
        assert model.quarantined == {7}
        rig.pump()
        numbers.append(rig.engines[7].log[-1].number)
        assert not model.quarantined
        if round_number == 500:
            rig.translate(7, 1, aliased)
            model.host_invalidate(HostKind.PA, ppn=frame(154))
            rig.pump()
            assert rig.engines[7].log[-1].kind == BinvKind.ALIAS
    assert numbers == list(range(1, 1024)) + [1]
    assert rig.register(Register.STRAY_ACKS) == 0


def test_alias_flush_is_a_tagged_queue_entry(rig):
    model = rig.model
    plain = rig.page(frame(155))
    aliased = rig.page(frame(156), alias=True)
    rig.translate(7, 1, plain)
    for engine in (7, 8):
        rig.translate(engine, 1, aliased)

    # queued behind a page drain, so it takes tag 1
    model.host_invalidate(HostKind.PA, ppn=frame(155))
    rig.pump()
    model.host_invalidate(HostKind.PA, ppn=frame(156))
    alias = model.take_binv()
    assert alias == BackInvalidation(0b11 << 7, aliased, BinvKind.ALIAS, 1)
    assert alias.pack() == 0b11 << 7 | aliased << 16 | 2 << 52 | 1 << 54

    # acknowledged like a page, never as a full flush
    assert model.ack(7, 1, flush=True) is False
    assert model.ack(7, 1) is True
    assert model.tracker_entry(frame(156)).draining
    assert model.ack(8, 1) is True
    assert model.tracker_entry(frame(156)) is None
    assert rig.register(Register.STRAY_ACKS) == 1

    # the next full flush still takes number 1
    rig.engines[7].acknowledges = False
    rig.translate(7, 1, plain)
    model.host_invalidate(HostKind.PA, ppn=frame(155))
    rig.pump()
    model.tick(TIMEOUT_CYCLES)
    assert model.binv_offer() == BackInvalidation.full_flush(1 << 7, 1)


def test_second_timeout_before_the_flush_acknowledgment_needs_a_new_flush(rig):
    model = rig.model
    slow = rig.engines[6]
    slow.acknowledges = False
    rig.translate(6, 1, rig.page(frame(33)))
    model.host_invalidate(HostKind.PA, ppn=frame(33))
    rig.pump()
    model.tick(TIMEOUT_CYCLES)
    rig.pump()
    assert [binv.kind for binv in slow.unacked] == [BinvKind.PAGE, BinvKind.FLUSH]

    # the flush is out, so the next drain waits for engine 6 and times out too
    rig.translate(6, 1, rig.page(frame(34)))
    model.host_invalidate(HostKind.PA, ppn=frame(34))
    rig.pump()
    model.tick(TIMEOUT_CYCLES)
    rig.pump()
    assert rig.register(Register.TIMEOUTS1) == 2 << 16
    assert [binv.kind for binv in slow.unacked][-2:] == [BinvKind.PAGE, BinvKind.FLUSH]

    # only the acknowledgment of the second flush releases the engine
    results = [rig.acknowledge(6, binv) for binv in slow.unacked]
    assert results == [False, False, False, True]
    assert not model.quarantined
    assert rig.register(Register.STRAY_ACKS) == 3


# Design-review findings

def test_dr1_burst_of_lookups_then_checks_on_one_set(rig):
    """DR-1: four lookups and four checks on one tracker set each get exactly one answer."""
    model = rig.model
    set_index = 50
    frames = [frame(set_index, n) for n in range(4)]
    vpns = [rig.page(ppn) for ppn in frames]
    for engine, vpn in enumerate(vpns):
        rig.translate(engine, 1, vpn, pump=False)
    model.accept_completion()

    results = [rig.lookup(engine, 1, vpn) for engine, vpn in enumerate(vpns)]
    verdicts = [model.check(engine + 4, engine, READ, ppn) for engine, ppn in enumerate(frames)]
    assert [result.status for result in results] == [Status.OK] * 4
    assert all(verdict.allow for verdict in verdicts)
    assert len(model.completions) == 7
    assert not model.outstanding()

    # the other order is also correct: a check ahead of the first lookup misses
    fresh = frame(set_index, 9)
    vpn = rig.page(fresh)
    assert model.check(8, 0, READ, fresh).reason == Reason.MISS
    assert rig.translate(8, 1, vpn).status == Status.OK
    assert model.check(8, 1, READ, fresh).allow


def test_dr2_new_mask_bits_cost_one_write_each(rig):
    """DR-2: engines 1 to 15 join pages that engine 0 brought in; each new bit is one write."""
    model = rig.model
    frames = [frame(51, n) for n in range(4)]
    vpns = [rig.page(ppn) for ppn in frames]
    for vpn in vpns:
        rig.translate(0, 1, vpn)

    writes = model.tracker_writes
    for engine in range(1, ENGINES):
        for vpn in vpns:
            assert rig.lookup(engine, 1, vpn).status == Status.OK
            model.accept_completion()
    assert model.tracker_writes - writes == 15 * 4
    assert all(model.tracker_entry(ppn).mask == 0xFFFF for ppn in frames)

    writes = model.tracker_writes
    for engine in range(ENGINES):
        rig.lookup(engine, 1, vpns[0])
        model.accept_completion()
    assert model.tracker_writes == writes
    assert rig.register(Register.EVICTIONS) == 0


def test_dr3_page_kept_hot_by_checks_survives_a_miss(rig):
    """DR-3: checks update the LRU ranks, so a page used only through checks is not evicted."""
    model = rig.model
    set_index = 72
    hot = frame(set_index, 0)
    rig.translate(0, 1, rig.page(hot))
    for n in range(1, 8):
        assert model.check(0, 0, READ, hot).allow
        rig.translate(n, 1, rig.page(frame(set_index, n)))
    assert model.check(0, 0, READ, hot).allow
    assert model.ranks[set_index][0] == 7

    rig.lookup(9, 1, rig.page(frame(set_index, 20)))
    model.finish_walks()
    assert not model.tracker_entry(hot).draining
    assert model.tracker[set_index][1].draining


def test_dr4_alias_merges_permissions_and_is_evicted_by_alias_flush(rig):
    """DR-4: a second VPN of one frame sets the alias flag and merges permissions."""
    model = rig.model
    shared = frame(53)
    reader = rig.page(shared, permission_vector({2: READ}))
    writer = rig.page(shared, permission_vector({2: READ_WRITE}))

    assert rig.translate(2, 1, reader).permission == READ
    assert model.check(2, 0, WRITE, shared).reason == Reason.NO_PERM
    assert rig.translate(2, 1, writer, WRITE).permission == READ_WRITE
    entry = model.tracker_entry(shared)
    assert entry.alias and entry.vpn == reader
    assert model.check(2, 1, WRITE, shared).allow
    assert model.check(2, 2, READ, shared).allow

    # the first mapping still completes with its own permission
    assert rig.translate(2, 1, reader).permission == READ

    model.host_invalidate(HostKind.PA, ppn=shared)
    assert model.binv_offer() == BackInvalidation(1 << 2, reader, BinvKind.ALIAS, 0)
    rig.pump()
    assert not rig.engines[2].held
    assert model.tracker_entry(shared) is None


def test_dr4_alias_bit_in_the_leaf_sets_the_flag(rig):
    """DR-4: a leaf marked alias installs an aliased entry, evicted with an alias flush."""
    model = rig.model
    vpn = rig.page(frame(54), alias=True)
    rig.translate(5, 1, vpn)
    assert model.tracker_entry(frame(54)).alias
    model.host_invalidate(HostKind.PA, ppn=frame(54))
    assert model.binv_offer().kind == BinvKind.ALIAS


def test_dr5_back_invalidation_waits_for_the_completion(rig):
    """DR-5: the back-invalidation of a new entry is not offered before its completion is taken."""
    model = rig.model
    ppn = frame(55)
    vpn = rig.page(ppn)
    rig.lookup(3, 1, vpn)
    model.finish_walks()
    assert len(model.completions) == 1

    job = model.host_invalidate(HostKind.PA, ppn=ppn)
    assert model.tracker_entry(ppn).draining
    assert model.binv_offer() is None
    rig.pump(accept=False)
    assert model.binv_offer() is None and not rig.engines[3].log

    rig.pump()
    log = rig.engines[3].log
    assert isinstance(log[0], Completion) and isinstance(log[1], BackInvalidation)
    assert job.complete
    assert not rig.engines[3].held
    assert_inclusive(rig)


def test_dr5_quarantine_flush_waits_for_earlier_completions(rig):
    """DR-5: a full flush also waits for the completions registered before it."""
    model = rig.model
    rig.engines[6].acknowledges = False
    rig.translate(6, 1, rig.page(frame(56)))
    model.host_invalidate(HostKind.PA, ppn=frame(56))
    rig.pump()

    rig.lookup(6, 1, rig.page(frame(57)))
    model.finish_walks()
    model.tick(TIMEOUT_CYCLES)
    assert 6 in model.quarantined
    assert model.binv_offer() is None
    rig.pump()
    assert isinstance(rig.engines[6].log[-2], Completion)
    assert rig.engines[6].log[-1].kind == BinvKind.FLUSH


def test_dr6_lookup_parked_on_a_drain_is_woken_when_it_ends(rig):
    """DR-6: a lookup that found a draining entry replays when the drain ends."""
    model = rig.model
    ppn = frame(57)
    vpn = rig.page(ppn)
    rig.translate(4, 1, vpn)
    rig.engines[4].acknowledges = False
    model.host_invalidate(HostKind.PA, ppn=ppn)
    rig.pump()

    # the check is judged as on a valid entry, and the lookup waits
    assert model.check(4, 0, READ, ppn).allow
    waiting = rig.lookup(5, 1, vpn)
    model.finish_walks()
    assert waiting.reason == "drain"
    model.check_invariants()

    rig.engines[4].acknowledges = True
    rig.pump()
    assert waiting.completion.status == Status.OK
    assert model.tracker_entry(ppn).mask == 1 << 5
    assert not model.outstanding()


def test_dr6_miss_after_its_walk_ended_is_not_lost(rig):
    """DR-6: a miss that arrives after the walk for its page finished still completes."""
    model = rig.model
    vpn = rig.page(frame(58))
    first = rig.lookup(1, 1, vpn)
    model.finish_walk()
    second = rig.lookup(2, 1, vpn, tlb_hit=False)
    model.check_invariants()
    model.finish_walks()
    assert first.completion.ppn == second.completion.ppn == frame(58)
    assert not model.outstanding()
    model.check_invariants()


def test_dr7_invalidation_marks_a_walk_in_flight(rig):
    """DR-7: a walk whose leaf is outstanding at a host invalidation fills nothing."""
    model = rig.model
    ppn = frame(59)
    vpn = rig.page(ppn)
    waiting = rig.lookup(3, 1, vpn)
    assert model.walks

    rig.tables.unmap(1, vpn)
    job = model.host_invalidate(HostKind.PA, ppn=ppn)
    assert job.complete

    model.finish_walk()
    assert not model.tlb_holds(1, vpn)
    model.finish_walks()
    assert waiting.completion.status == Status.PAGE_FAULT
    assert model.tracker_entry(ppn) is None
    assert rig.register(Register.WALKS) == 2


def test_dr8_engine_that_never_acknowledges_times_out(rig):
    """DR-8: one engine that never acknowledges cannot block the others."""
    model = rig.model
    mine = rig.page(frame(60))
    theirs = rig.page(frame(61))
    rig.translate(9, 1, mine)
    rig.translate(1, 1, theirs)
    rig.engines[9].acknowledges = False

    job = model.host_invalidate(HostKind.ALL)
    rig.pump()
    assert model.tracker_entry(frame(61)) is None
    assert model.tracker_entry(frame(60)).draining
    model.tick(TIMEOUT_CYCLES - 1)
    assert not job.complete

    model.tick(1)
    assert job.complete
    assert model.quarantined == {9}
    assert rig.register(Register.TIMEOUTS2) == 1 << 8
    assert model.binv_offer() == BackInvalidation.full_flush(1 << 9, 1)
    assert model.check(9, 0, READ, frame(61)).reason == Reason.QUARANTINED

    # other engines go on translating
    assert rig.translate(1, 1, theirs).status == Status.OK

    # the late page acknowledgment is stray, and the flush acknowledgment releases the engine
    rig.engines[9].acknowledges = True
    rig.pump()
    assert rig.register(Register.STRAY_ACKS) == 1
    assert not model.quarantined
    assert_inclusive(rig)


def test_dr8_unsent_back_invalidation_is_dropped_at_timeout(rig):
    """DR-8: a stalled port drops unsent entries and keeps the offered one."""
    model = rig.model
    rig.translate(2, 1, rig.page(frame(62)))
    rig.translate(3, 1, rig.page(frame(63)))
    model.host_invalidate(HostKind.ALL)
    offered = model.binv_offer()
    assert offered.mask == 1 << 2

    model.tick(TIMEOUT_CYCLES)
    assert model.binv_offer() is offered
    assert model.quarantined == {2, 3}
    assert model.read_register(Register.HINV_STATUS) == 1

    assert model.take_binv() is offered
    assert model.take_binv() == BackInvalidation.full_flush(0b1100, 1)
    assert model.take_binv() is None
    assert not model.queue


def test_dr9_core_reset_in_mid_traffic(rig):
    """DR-9: a core reset discards all traffic and quarantines every engine."""
    model = rig.model
    busy = rig.page(frame(64))
    rig.translate(2, 1, busy)
    rig.engines[2].acknowledges = False
    model.host_invalidate(HostKind.PA, ppn=frame(64))
    rig.pump()
    waiting = rig.lookup(5, 1, busy)
    model.finish_walks()
    assert waiting.reason == "drain"
    rig.translate(6, 1, rig.page(frame(66)), pump=False)
    walking = rig.lookup(4, 1, rig.page(frame(65)))
    model.write_register(Register.BINV_TIMEOUT, 7)

    model.core_reset()
    assert walking.completion is None and waiting.completion is None
    assert not model.completions and model.binv_offer() is None

    # no port takes a transfer during the sweep, but the registers answer
    assert isinstance(model.lookup(0, 0, READ, 1, busy), Refused)
    assert isinstance(model.check(0, 0, READ, frame(64)), Refused)
    assert isinstance(model.ack(2, 0), Refused)
    assert isinstance(model.host_invalidate(HostKind.ALL), Refused)
    assert model.read_register(Register.STATUS) == 1
    assert model.read_register(Register.BINV_TIMEOUT) == 0x100
    model.tick(SWEEP_CYCLES - 1)
    assert model.in_sweep()
    model.tick(1)

    # registers are back at reset, and CONTROL must be written again
    assert model.read_register(Register.QUARANTINE) == 0xFFFF
    assert model.read_register(Register.LOOKUPS) == 0
    assert model.lookup(0, 0, READ, 1, busy).status == Status.DISABLED
    assert model.check(0, 0, READ, frame(64)).reason == Reason.DISABLED
    model.write_register(Register.CTX_BASE, rig.tables.context_base)
    model.write_register(Register.CONTROL, 3)
    assert model.check(0, 1, READ, frame(64)).reason == Reason.QUARANTINED

    # first back-invalidation is a full flush to all engines, numbered 0
    assert model.binv_offer() == BackInvalidation.full_flush(0xFFFF, 0)
    model.take_binv()
    assert model.ack(2, 0) is False
    assert model.read_register(Register.QUARANTINE) == 0xFFFF
    assert model.ack(0, 0, flush=True) is True
    assert model.check(0, 2, READ, frame(64)).reason == Reason.MISS
    assert model.read_register(Register.QUARANTINE) == 0xFFFE
    assert model.read_register(Register.STRAY_ACKS) == 1

    # the TLB was cleared, so the first lookup walks
    result = model.lookup(0, 3, READ, 1, busy)
    assert result.reason == "walk"


# Second review

@pytest.mark.parametrize("kind", [HostKind.VA, HostKind.CONTEXT])
@pytest.mark.parametrize("same_vpn", [False, True])
def test_case1_alias_across_contexts_is_found_by_invalidation(rig, kind, same_vpn):
    """Second review case 1: an entry reached from another context is drained."""
    model = rig.model
    shared = frame(100)
    first = rig.page(shared, context=1)
    second = first if same_vpn else rig.next_vpn
    rig.tables.map(2, second, shared, ALL_READ_WRITE)
    rig.translate(3, 1, first)
    rig.translate(4, 2, second)
    entry = model.tracker_entry(shared)
    assert (entry.context, entry.vpn, entry.alias, entry.mask) == (1, first, True, 0b11000)

    rig.tables.unmap(2, second)
    job = model.host_invalidate(kind, context=2, vpn=second)
    assert model.tracker_entry(shared).draining
    assert model.binv_offer() == BackInvalidation(0b11000, first, BinvKind.ALIAS, 0)
    rig.pump()
    assert job.complete
    assert model.check(4, 0, READ, shared).reason == Reason.MISS
    assert not rig.engines[4].held
    assert_inclusive(rig)


def test_case2_huge_page_with_more_frames_than_the_queue(rig):
    """Second review case 2: checks keep running while the sweep waits for queue room."""
    model = rig.model
    base_vpn, base_ppn = 0x800, 0xA0000
    rig.tables.map(1, base_vpn, base_ppn, ALL_READ_WRITE, "2M")
    for offset in range(100):
        rig.translate(2, 1, base_vpn + offset)

    engine = rig.engines[2]
    engine.acknowledges = False
    job = model.host_invalidate(HostKind.VA, context=1, vpn=base_vpn)
    rig.pump()
    draining = sum(bool(model.tracker_entry(base_ppn + n).draining) for n in range(100))
    assert draining == BINVQ_ENTRIES - BINVQ_ROOM + 1
    assert not job.applied
    assert isinstance(rig.lookup(1, 1, base_vpn), Refused)

    # in-flight accesses on every frame are allowed, then the engine acknowledges
    for n in range(100):
        assert model.check(2, n, WRITE, base_ppn + n).allow
    engine.acknowledges = True
    rig.pump()
    assert job.complete
    assert rig.register(Register.EVICTIONS) == 100
    assert rig.register(Register.TIMEOUTS0) == 0
    assert model.check(2, 0, READ, base_ppn).reason == Reason.MISS


def test_case3_dropped_back_invalidation_quarantines_its_engine(rig):
    """Second review case 3: an engine whose back-invalidation was dropped is denied."""
    model = rig.model
    stuck = frame(10)
    old = frame(110)
    new = frame(111)
    rig.translate(3, 1, rig.page(stuck))
    v = rig.page(old, permission_vector({5: READ_WRITE}))
    rig.translate(5, 1, v, WRITE)

    # the host moves v from the old frame to the new one
    rig.tables.unmap(1, v)
    rig.tables.map(1, v, new, permission_vector({5: READ_WRITE}))
    model.host_invalidate(HostKind.ALL)
    offered = model.binv_offer()
    assert offered.mask == 1 << 3
    model.tick(TIMEOUT_CYCLES)
    assert model.binv_offer() is offered
    assert model.quarantined == {3, 5}

    # the old frame comes back through another page
    w = rig.page(old, permission_vector({5: READ_WRITE}))
    assert rig.translate(5, 1, w, WRITE, pump=False).status == Status.OK
    assert model.check(5, 0, WRITE, old).reason == Reason.QUARANTINED

    rig.pump()
    assert not any(isinstance(item, BackInvalidation) and item.kind == BinvKind.PAGE
                   for item in rig.engines[5].log)
    assert (1, v) not in rig.engines[5].held
    assert not model.quarantined
    assert model.check(5, 1, WRITE, old).allow
    assert_inclusive(rig)


def test_case4_nothing_from_before_a_core_reset_is_delivered(rig):
    """Second review case 4: completions and back-invalidations queued at a reset are lost."""
    model = rig.model
    rig.translate(8, 1, rig.page(frame(121)))
    rig.translate(7, 1, rig.page(frame(120)), pump=False)
    model.host_invalidate(HostKind.PA, ppn=frame(121))
    assert model.completions and model.queue and model.binv_offer() is None

    model.core_reset()
    model.tick(SWEEP_CYCLES)
    assert model.accept_completion() is None
    assert model.take_binv() == BackInvalidation.full_flush(0xFFFF, 0)
    assert model.take_binv() is None


def test_case5_late_acknowledgment_is_not_taken_for_a_reused_tag(rig):
    """Second review case 5: a late page acknowledgment after a timeout does not end a newer drain."""
    model = rig.model
    scratch = frame(130)
    scratch_vpn = rig.page(scratch)

    def use_tag():
        rig.translate(1, 1, scratch_vpn)
        model.host_invalidate(HostKind.PA, ppn=scratch)
        rig.pump()

    for _ in range(5):
        use_tag()
    p = frame(131)
    rig.translate(2, 1, rig.page(p))
    slow = rig.engines[2]
    slow.acknowledges = False
    model.host_invalidate(HostKind.PA, ppn=p)
    rig.pump()
    assert slow.unacked[0].tag == 5
    model.tick(TIMEOUT_CYCLES)
    assert model.quarantined == {2}
    rig.pump()

    while model.next_serial % BINVQ_ENTRIES != 5:
        use_tag()
    q = frame(132)
    rig.translate(2, 1, rig.page(q))
    model.host_invalidate(HostKind.PA, ppn=q)
    rig.pump()
    late, flush, fresh = slow.unacked
    assert (late.tag, flush.number, fresh.tag) == (5, 1, 5)

    # acknowledgments in order, the late one first
    assert rig.acknowledge(2, late) is False
    assert model.tracker_entry(q).draining
    assert rig.acknowledge(2, flush) is True
    assert rig.acknowledge(2, fresh) is True
    assert model.tracker_entry(q) is None
    assert rig.register(Register.STRAY_ACKS) == 1


def test_case5_stale_acknowledgment_after_core_reset(rig):
    """Second review case 5: a page acknowledgment from before a core reset is stray."""
    model = rig.model
    rig.translate(2, 1, rig.page(frame(133)))
    model.host_invalidate(HostKind.PA, ppn=frame(133))
    assert model.take_binv().tag == 0
    model.core_reset()
    model.tick(SWEEP_CYCLES)
    model.take_binv()

    assert model.ack(2, 0) is False
    assert 2 in model.quarantined
    assert model.ack(2, 0, flush=True) is True
    assert 2 not in model.quarantined


def test_case5_stale_flush_acknowledgment_after_core_reset(rig):
    """Second review case 5: a flush acknowledgment from before a core reset does not release."""
    model = rig.model
    slow = rig.engines[6]
    slow.acknowledges = False
    rig.translate(6, 1, rig.page(frame(134)))
    model.host_invalidate(HostKind.PA, ppn=frame(134))
    rig.pump()
    model.tick(TIMEOUT_CYCLES)
    rig.pump()

    model.core_reset()
    model.tick(SWEEP_CYCLES)
    model.write_register(Register.CONTROL, 3)
    rig.pump()
    page, stale, fresh = slow.unacked
    assert page.kind == BinvKind.PAGE
    assert (stale.number, fresh.number) == (1, 0)

    # the stale acknowledgments come first and are stray
    assert rig.acknowledge(6, page) is False
    assert rig.acknowledge(6, stale) is False
    assert model.check(6, 0, READ, frame(134)).reason == Reason.QUARANTINED
    assert rig.acknowledge(6, fresh) is True
    assert not model.quarantined
    assert rig.register(Register.STRAY_ACKS) == 2


def test_case5_flush_acknowledgment_held_over_two_core_resets(rig):
    """Second review case 5, left open: every reset numbers its first flush 0."""
    model = rig.model
    early, late = rig.engines[6], rig.engines[8]
    early.acknowledges = late.acknowledges = False
    model.core_reset()
    model.tick(SWEEP_CYCLES)
    rig.pump()
    model.core_reset()
    model.tick(SWEEP_CYCLES)

    # an answer that comes before the new flush is taken is stray
    assert rig.acknowledge(8, late.unacked.popleft()) is False

    # one that comes after it is taken for the new flush
    rig.pump()
    older, newer = early.unacked
    assert older == newer == BackInvalidation.full_flush(0xFFFF, 0)
    assert rig.acknowledge(6, older) is True
    assert rig.acknowledge(6, newer) is False
    assert rig.acknowledge(8, late.unacked.popleft()) is True
    assert not model.quarantined


def test_case6_stale_way_hint_still_hits(rig):
    """Second review case 6: a frame that moved to another way is still a plain hit."""
    model = rig.model
    set_index = 136
    shared = frame(set_index, 0)
    v1 = rig.page(shared)
    v2 = rig.page(shared)
    rig.translate(1, 1, v1)
    rig.fill_set(set_index, first=1, count=7)
    assert model.tracker_way(shared) == 0

    # evict the shared frame, then bring it back through the other page
    rig.translate(2, 1, rig.page(frame(set_index, 20)))
    assert model.tracker_entry(shared) is None
    assert rig.translate(3, 1, v2).status == Status.OK
    moved = model.tracker_way(shared)
    assert moved not in (None, 0)

    evictions = rig.register(Register.EVICTIONS)
    result = rig.lookup(1, 1, v1, tlb_hit=True)
    assert result.status == Status.OK and result.ppn == shared
    assert model.tracker_way(shared) == moved
    assert rig.register(Register.EVICTIONS) == evictions
    assert not model.outstanding()
