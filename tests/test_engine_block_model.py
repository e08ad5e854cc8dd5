"""ENGINE_BLOCK in the reference model with the change's patches applied (make change)."""

import importlib.util
import sys
from collections import deque
from pathlib import Path

import pytest

CHANGE_MODEL = Path(__file__).resolve().parents[1] / "build" / "change" / "model"


# The patched model is loaded under names of its own, because tests/test_model.py imports
# the unpatched one as iommu_model in the same test process.
def load(name):
    path = CHANGE_MODEL / f"{name}.py"
    if not path.is_file():
        raise FileNotFoundError(f"{path} is missing; make change builds it")
    spec = importlib.util.spec_from_file_location(f"engine_block_{name}", path)
    module = importlib.util.module_from_spec(spec)
    sys.modules[spec.name] = module
    spec.loader.exec_module(module)
    return module


model_module = load("iommu_model")
page_tables = load("page_tables")

ENGINES = model_module.ENGINES
READ = model_module.READ
WRITE = model_module.WRITE
READ_WRITE = model_module.READ_WRITE
SWEEP_CYCLES = model_module.SWEEP_CYCLES
TIMEOUT_UNIT = model_module.TIMEOUT_UNIT
BinvKind = model_module.BinvKind
Completion = model_module.Completion
HostKind = model_module.HostKind
IommuModel = model_module.IommuModel
Parked = model_module.Parked
Reason = model_module.Reason
Register = model_module.Register
Status = model_module.Status
Verdict = model_module.Verdict

ALL_READ_WRITE = page_tables.permission_vector({engine: READ_WRITE for engine in range(ENGINES)})


def frame(set_index, n=0):
    return 0x40000 + 0x100 * n + set_index


def completion_of(result):
    return result.completion if isinstance(result, Parked) else result


# Test rig

class Engine:

    def __init__(self, number):
        self.number = number
        self.requests = {}
        self.held = {}
        self.unacked = deque()
        self.received = []
        self.acknowledges = True

    def free_tag(self):
        return next(tag for tag in range(64) if tag not in self.requests)


class Rig:

    def __init__(self):
        self.model = IommuModel()
        self.tables = page_tables.PageTables(self.model.memory)
        self.engines = [Engine(number) for number in range(ENGINES)]
        self.next_vpn = 0x2000

    def bring_up(self):
        self.model.tick(SWEEP_CYCLES)
        self.model.write_register(Register.CTX_BASE, self.tables.context_base)
        self.model.write_register(Register.CONTROL, 3)
        self.pump()
        assert self.register(Register.QUARANTINE) == 0
        for engine in self.engines:
            engine.received.clear()
        return self

    def page(self, ppn, grants=ALL_READ_WRITE, context=1):
        vpn = self.next_vpn
        self.next_vpn += 1
        self.tables.map(context, vpn, ppn, grants)
        return vpn

    def lookup(self, engine, vpn, access=READ, context=1):
        tag = self.engines[engine].free_tag()
        result = self.model.lookup(engine, tag, access, context, vpn)
        self.engines[engine].requests[tag] = (context, vpn)
        return result

    def translate(self, engine, vpn, access=READ, context=1):
        result = self.lookup(engine, vpn, access, context)
        self.model.finish_walks()
        self.pump()
        return completion_of(result)

    def pump(self):
        model = self.model
        moved = True
        while moved:
            moved = False
            while completion := model.accept_completion():
                engine = self.engines[completion.engine]
                key = engine.requests.pop(completion.tag)
                if completion.status == Status.OK:
                    engine.held[key] = completion.ppn
                moved = True
            while binv := model.take_binv():
                for number in binv.engines:
                    self.engines[number].unacked.append(binv)
                    self.engines[number].received.append(binv)
                moved = True
            for engine in self.engines:
                while engine.acknowledges and engine.unacked:
                    binv = engine.unacked.popleft()
                    model.ack(engine.number, binv.tag, binv.kind == BinvKind.FLUSH, binv.sequence)
                    moved = True

    def block(self, mask):
        self.model.write_register(Register.ENGINE_BLOCK, mask)

    def register(self, address):
        return self.model.read_register(address)

    def counters(self):
        return {name: self.register(Register[name])
                for name in ("LOOKUPS", "CHECKS", "DENIALS", "TLB_MISSES", "WALKS", "EVICTIONS")}


@pytest.fixture
def rig():
    bench = Rig().bring_up()
    yield bench
    bench.model.check_invariants()


# The register

def test_register_resets_to_zero_and_id_is_revision_two():
    model = IommuModel()
    assert model.read_register(Register.ENGINE_BLOCK) == 0
    assert model.read_register(Register.ID) == 0x4D490002
    assert Register.ENGINE_BLOCK == 0x0C


def test_register_keeps_sixteen_bits():
    model = IommuModel()
    model.write_register(Register.ENGINE_BLOCK, 0xFFFFFFFF)
    assert model.read_register(Register.ENGINE_BLOCK) == 0xFFFF
    model.write_register(Register.ENGINE_BLOCK, 0xA5A50081)
    assert model.read_register(Register.ENGINE_BLOCK) == 0x0081
    assert model.read_register(Register.CONTROL) == 0
    model.write_register(0x0D, 0x1234)
    assert model.read_register(Register.ENGINE_BLOCK) == 0x0081


def test_register_through_the_ring_and_during_the_sweep():
    model = IommuModel()

    def packet(hops, opcode, address, data=0):
        return hops << 42 | opcode << 40 | address << 32 | data

    assert model.in_sweep()
    assert model.ring_packet(packet(0, 1, 0x0C, 0x12345678)) == packet(63, 3, 0x0C, 0x12345678)
    assert model.ring_packet(packet(0, 0, 0x0C)) == packet(63, 2, 0x0C, 0x5678)
    assert model.ring_packet(packet(4, 1, 0x0C, 0)) == packet(3, 1, 0x0C, 0)
    assert model.read_register(Register.ENGINE_BLOCK) == 0x5678


def test_core_reset_clears_the_register(rig):
    rig.block(0x8001)
    rig.model.core_reset()
    assert rig.register(Register.ENGINE_BLOCK) == 0
    rig.model.tick(SWEEP_CYCLES)
    rig.model.write_register(Register.CONTROL, 3)
    assert rig.model.check(0, 0, READ, frame(1)).reason == Reason.QUARANTINED


# Lookups

def test_blocked_lookup_completes_disabled_without_a_walk(rig):
    vpn = rig.page(frame(8))
    rig.block(1 << 6)
    before = rig.counters()

    assert rig.translate(6, vpn) == Completion(6, 0, 0, 0, Status.DISABLED)
    assert not rig.model.walks and not rig.model.tlb_holds(1, vpn)
    assert rig.model.tracker_entry(frame(8)) is None
    after = rig.counters()
    assert after["LOOKUPS"] == before["LOOKUPS"] + 1
    assert after["TLB_MISSES"] == before["TLB_MISSES"]
    assert after["WALKS"] == before["WALKS"]

    # the others translate the same page as usual
    assert rig.translate(7, vpn).status == Status.OK
    assert rig.register(Register.WALKS) == before["WALKS"] + 1


@pytest.mark.parametrize("engine", range(ENGINES))
def test_only_the_blocked_engine_is_refused(rig, engine):
    vpn = rig.page(frame(16))
    rig.block(1 << engine)
    for other in range(ENGINES):
        status = rig.translate(other, vpn, READ_WRITE).status
        assert status == (Status.DISABLED if other == engine else Status.OK), other
        reason = rig.model.check(other, 0, READ, frame(16)).reason
        assert reason == (Reason.DISABLED if other == engine else Reason.ALLOWED), other
    assert rig.model.tracker_entry(frame(16)).mask == 0xFFFF & ~(1 << engine)


def test_blocked_hit_sets_no_mask_bit_and_moves_no_rank(rig):
    model = rig.model
    set_index = 24
    vpn = rig.page(frame(set_index))
    rig.translate(0, vpn)
    rig.translate(1, rig.page(frame(set_index, 1)))
    ranks = list(model.ranks[set_index])
    writes = model.tracker_writes

    rig.block(1 << 2)
    assert rig.translate(2, vpn).status == Status.DISABLED
    assert model.tracker_entry(frame(set_index)).mask == 1 << 0
    assert model.ranks[set_index] == ranks
    assert model.tracker_writes == writes
    assert (1, vpn) not in rig.engines[2].held


def test_permission_fault_and_disable_give_way_to_the_block(rig):
    vpn = rig.page(frame(32), page_tables.permission_vector({3: READ}))
    rig.block(1 << 3)
    assert rig.translate(3, vpn, WRITE).status == Status.DISABLED
    rig.model.write_register(Register.CONTROL, 2)
    assert rig.translate(3, vpn).status == Status.DISABLED
    rig.model.write_register(Register.CONTROL, 3)
    rig.block(0)
    assert rig.translate(3, vpn, WRITE).status == Status.PERM_FAULT
    assert rig.translate(3, vpn).status == Status.OK


def test_unblocking_restores_translation(rig):
    vpn = rig.page(frame(40))
    rig.block(0xFFFF)
    assert all(rig.translate(engine, vpn).status == Status.DISABLED for engine in range(ENGINES))
    assert rig.register(Register.WALKS) == 0
    rig.block(0xFFFE)
    assert rig.translate(0, vpn).status == Status.OK
    rig.block(0)
    assert rig.translate(15, vpn).status == Status.OK
    assert rig.register(Register.WALKS) == 1


# Replays are judged again

def test_lookup_parked_on_a_walk_is_judged_again_at_its_replay(rig):
    model = rig.model
    vpn = rig.page(frame(48))
    first = rig.lookup(4, vpn)
    second = rig.lookup(5, vpn)
    assert first.reason == "walk" and second.reason == "walk"

    rig.block(1 << 4)
    model.finish_walks()
    rig.pump()
    assert first.completion.status == Status.DISABLED
    assert second.completion.status == Status.OK

    # the walk went ahead, was counted and filled the TLB
    assert model.tlb_holds(1, vpn)
    assert model.tracker_entry(frame(48)).mask == 1 << 5
    assert rig.register(Register.TLB_MISSES) == 2
    assert rig.register(Register.WALKS) == 1
    rig.block(0)
    assert rig.translate(4, vpn).status == Status.OK
    assert rig.register(Register.WALKS) == 1


def test_lookup_parked_on_a_drain_is_judged_again_at_its_replay(rig):
    model = rig.model
    set_index = 56
    frames = [frame(set_index, n) for n in range(8)]
    for ppn in frames:
        rig.translate(0, rig.page(ppn))
    rig.engines[0].acknowledges = False
    waiting = rig.lookup(9, rig.page(frame(set_index, 8)))
    model.finish_walks()
    rig.pump()
    assert waiting.reason == "drain"
    assert rig.register(Register.EVICTIONS) == 1

    rig.block(1 << 9)
    rig.engines[0].acknowledges = True
    rig.pump()
    assert waiting.completion.status == Status.DISABLED
    assert model.tracker_entry(frame(set_index, 8)) is None
    assert sum(entry.valid for entry in model.tracker[set_index]) == 7


def test_walk_fault_of_a_blocked_engine_completes_disabled(rig):
    model = rig.model
    result = rig.lookup(8, 0x7777)
    rig.block(1 << 8)
    model.finish_walks()
    rig.pump()
    assert result.completion.status == Status.DISABLED
    assert rig.register(Register.WALKS) == 1


def test_replay_is_judged_again_against_control(rig):
    model = rig.model
    vpn = rig.page(frame(50))
    result = rig.lookup(4, vpn)
    model.write_register(Register.CONTROL, 2)
    model.finish_walks()
    rig.pump()
    assert result.completion.status == Status.DISABLED
    assert model.tlb_holds(1, vpn)


# Checks

def test_blocked_check_is_disabled_ahead_of_every_other_reason(rig):
    model = rig.model
    ppn = frame(64)
    vpn = rig.page(ppn, page_tables.permission_vector({1: READ, 2: READ}))
    rig.translate(1, vpn)
    rig.block(1 << 1 | 1 << 3)
    before = rig.counters()

    assert model.check(1, 1, READ, ppn) == Verdict(1, 1, False, Reason.DISABLED)
    assert model.check(1, 2, WRITE, ppn).reason == Reason.DISABLED
    assert model.check(1, 3, READ, frame(65)).reason == Reason.DISABLED
    assert model.check(3, 4, READ, ppn).reason == Reason.DISABLED
    assert model.check(2, 5, READ, ppn).reason == Reason.ALLOWED
    assert model.check(2, 6, READ, frame(65)).reason == Reason.MISS

    after = rig.counters()
    assert after["CHECKS"] == before["CHECKS"] + 6
    assert after["DENIALS"] == before["DENIALS"] + 5


def test_blocked_check_sets_no_mask_bit_and_moves_no_rank(rig):
    model = rig.model
    set_index = 72
    ppn = frame(set_index)
    rig.translate(0, rig.page(ppn))
    rig.translate(0, rig.page(frame(set_index, 1)))
    ranks = list(model.ranks[set_index])
    rig.block(1 << 5)
    assert model.check(5, 0, READ, ppn).reason == Reason.DISABLED
    assert model.tracker_entry(ppn).mask == 1 << 0
    assert model.ranks[set_index] == ranks


def test_quarantined_and_blocked_engine_gets_disabled(rig):
    model = rig.model
    ppn = frame(80)
    rig.translate(9, rig.page(ppn))
    rig.engines[9].acknowledges = False
    model.host_invalidate(HostKind.PA, ppn=ppn)
    rig.pump()
    model.tick(0x100 * TIMEOUT_UNIT)
    assert model.quarantined == {9}
    assert model.check(9, 0, READ, ppn).reason == Reason.QUARANTINED
    rig.block(1 << 9)
    assert model.check(9, 1, READ, ppn).reason == Reason.DISABLED
    rig.block(0)
    assert model.check(9, 2, READ, ppn).reason == Reason.QUARANTINED


# Back-invalidations and quarantine go on

def test_blocked_engine_is_still_back_invalidated_and_acknowledges(rig):
    model = rig.model
    ppn = frame(88)
    vpn = rig.page(ppn)
    rig.translate(10, vpn)
    rig.translate(11, vpn)
    rig.block(1 << 10)

    job = model.host_invalidate(HostKind.PA, ppn=ppn)
    rig.pump()
    assert job.complete
    assert [binv.mask for binv in rig.engines[10].received] == [1 << 10 | 1 << 11]
    assert model.tracker_entry(ppn) is None
    assert not model.quarantined
    assert rig.register(Register.STRAY_ACKS) == 0


def test_blocked_engine_that_does_not_acknowledge_is_quarantined(rig):
    model = rig.model
    ppn = frame(96)
    rig.translate(12, rig.page(ppn))
    rig.block(1 << 12)
    rig.engines[12].acknowledges = False

    job = model.host_invalidate(HostKind.PA, ppn=ppn)
    rig.pump()
    model.tick(0x100 * TIMEOUT_UNIT - 1)
    assert not job.complete and not model.quarantined
    model.tick(1)
    assert job.complete
    assert model.quarantined == {12}
    assert rig.register(Register.TIMEOUTS3) == 1
    assert rig.register(Register.QUARANTINE) == 1 << 12

    # its full flush goes out while it stays blocked, and the answer ends the quarantine
    rig.engines[12].acknowledges = True
    rig.engines[12].unacked.clear()
    rig.pump()
    assert rig.engines[12].received[-1].kind == BinvKind.FLUSH
    assert not model.quarantined
    assert rig.register(Register.ENGINE_BLOCK) == 1 << 12


def test_translation_given_before_the_block_is_removed_by_a_host_invalidation(rig):
    model = rig.model
    ppn = frame(104)
    vpn = rig.page(ppn)
    rig.translate(13, vpn)
    rig.block(1 << 13)
    assert model.check(13, 0, READ, ppn).reason == Reason.DISABLED
    assert model.tracker_entry(ppn).mask == 1 << 13

    model.host_invalidate(HostKind.VA, context=1, vpn=vpn)
    rig.pump()
    assert model.tracker_entry(ppn) is None
    assert rig.engines[13].received[-1].vpn == vpn
