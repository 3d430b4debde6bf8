from dataclasses import dataclass, field

ALU = 0
LS = 1
FP = 2
ENTRIES = 32
REGISTERS = 256
BANKS = 8
ROW_SLOTS = 5
CAM_ENTRIES = 8
RELINK_RECORDS = 8
GROUP_SLOTS = 4
QUEUE_POSITIONS = 4
CREDIT = 4
LANES = 4
BANK_LANES = 2
MODE_RESET = 0x1
MODE_MASK = 0x7
COUNTER_MAX = 0xFFFF

MODE = 0
OVERFLOW = 1
CONFLICT = 2
STALL = 3


class ModelError(Exception):
    pass


def younger(age, point):
    if (age >> 7) & 1 == (point >> 7) & 1:
        return (age & 127) > (point & 127)
    return (age & 127) < (point & 127)


@dataclass
class Uop:
    cls: int
    single: int = 0
    dst: int | None = None
    src: tuple = (None, None)
    latency: int = 0
    func: int = 0
    imm: int = 0
    lsq: int = 0
    cycle: int = 0
    slot: int = 0
    rob: int = 0
    order: int = 0
    port: int | None = None
    written: int | None = None
    pick: int | None = None
    tag: int | None = None
    producers: list = field(default_factory=lambda: [None, None])
    source_pick: list = field(default_factory=lambda: [None, None])
    pointer: list = field(default_factory=lambda: [None, None])
    relinked: bool = False
    waited: bool = False
    removed: bool = False

    @property
    def issue(self):
        return None if self.pick is None else self.pick + 1

    # cycle of the wakeup lane (W1) that performs the destination
    @property
    def lane(self):
        if self.dst is None:
            return None
        if self.cls == ALU and self.single:
            return None if self.pick is None or self.removed else self.pick + 1
        return None if self.tag is None else self.tag + 1

    @property
    def exact(self):
        return self.written is not None and not self.relinked and not self.waited and not self.removed

    def tag_input(self):
        if self.dst is None or (self.cls == ALU and self.single):
            return None
        if self.cls == ALU:
            return self.port
        return "load" if self.cls == LS else "fp"


@dataclass
class Access:
    cycle: int
    write: bool
    address: int
    data: int = 0
    result: int | None = None
    nonzero: bool = False
    mask: int = 0xFFFFFFFF


@dataclass
class CamEntry:
    register: int
    producer: Uop | None
    consumer: Uop
    written: int


class IssueQueueModel:
    """Port-level behaviour of the issue queue, one clock cycle at a time."""

    def __init__(self, entries=ENTRIES, strict_lanes=True):
        self.entries = entries
        self.strict_lanes = strict_lanes
        self.cycle = 0
        self.mode = MODE_RESET
        self.mode_next = None
        self.alternation = 0
        self.order = 0
        self.groups = {}
        self.accesses = {}
        self.queue = []
        self.d1b = None
        self.d1b_fresh = False
        self.relink_read = False
        self.held = []
        self.uops = []
        self.producer = [None] * REGISTERS
        self.fill = [0] * REGISTERS
        self.cam = []
        self.relink = []
        self.relink_pause_now = False
        self.counters = {OVERFLOW: 0, CONFLICT: 0, STALL: 0}
        self.events = {}
        self.clear_cycle = {}
        self.tag_queue = {}
        self.lanes = {}
        self.credit = {-1: CREDIT, 0: CREDIT}
        self.flushes = {}
        self.walk = [0] * BANKS
        self.recovering = set()
        self.d1_took = set()
        self.walks = {}

    # stimulus
    def present(self, cycle, uops):
        if not uops or len(uops) > GROUP_SLOTS:
            raise ModelError(f"group of {len(uops)} slots in cycle {cycle}")
        if cycle in self.groups:
            raise ModelError(f"two groups in cycle {cycle}")
        dsts = [u.dst for u in uops if u.dst is not None]
        if len(dsts) != len(set(dsts)):
            raise ModelError(f"repeated destination in the group of cycle {cycle}")
        for slot, u in enumerate(uops):
            u.cycle = cycle
            u.slot = slot
            u.order = self.order
            self.order += 1
        self.groups[cycle] = list(uops)
        self.uops.extend(uops)

    def access(self, access):
        self.accesses.setdefault(access.cycle, []).append(access)

    def flush(self, cycle, rob):
        self.flushes[cycle] = rob

    # flush pins of cycle - 1, seen in cycle (F+1)
    def _flush(self, cycle, rob):
        killed = [u for u in self.held if younger(u.rob, rob)]
        for u in killed:
            self.held.remove(u)
            u.removed = True
        for arrival, uops in self.queue:
            for u in [u for u in uops if younger(u.rob, rob)]:
                uops.remove(u)
                u.removed = True
        self.queue = [(a, g) for a, g in self.queue if g]
        if self.d1b is not None:
            for u in [u for u in self.d1b[1] if younger(u.rob, rob)]:
                self.d1b[1].remove(u)
                u.removed = True
            if not self.d1b[1]:
                self.d1b = None
        self.cam = [e for e in self.cam if not e.consumer.removed]
        self.relink = [r for r in self.relink if not r[0].removed]

        # picked in F: on iss_* in F+1, but its lane and its tag are dropped
        for u in self.uops:
            if u.pick is None or u.removed or not younger(u.rob, rob):
                continue
            if u.pick == cycle - 1:
                if u.cls == ALU and u.single and u.dst is not None:
                    self.lanes[u.pick + 1].remove(u.dst)
                u.removed = True
            elif u.tag is None and u.tag_input() is not None:
                u.removed = True
        for waiting in self.tag_queue.values():
            waiting[:] = [item for item in waiting if not item[2].removed]

        # truncation walk: one side a bank a cycle from F+2
        added = [0] * BANKS
        for u in killed:
            for side in range(2):
                if u.pointer[side] is not None:
                    register, slot = u.pointer[side]
                    self.fill[register] = min(self.fill[register], slot)
                    added[register & 7] += 1
        for bank in range(BANKS):
            self.walk[bank] += added[bank]
        self.walks[cycle - 1] = max(self.walk)

    # register port
    def _event(self, counter, amount):
        if amount:
            events = self.events.setdefault(self.cycle, {})
            events[counter] = events.get(counter, 0) + amount

    # events of the previous cycle are added now, unless this cycle clears the counter
    def _count(self):
        for counter, amount in self.events.get(self.cycle - 1, {}).items():
            if self.mode & 0x4 or self.clear_cycle.get(counter) == self.cycle:
                continue
            self.counters[counter] = min(COUNTER_MAX, self.counters[counter] + amount)

    def _register_access(self, access):
        if access.write:
            if access.address == MODE:
                self.mode_next = access.data & MODE_MASK
            elif access.address in self.counters:
                self.counters[access.address] = 0
                self.clear_cycle[access.address] = self.cycle
            return
        if access.address == MODE:
            access.result = self.mode
        elif access.address in self.counters:
            access.result = self.counters[access.address]
        else:
            access.result = 0

    # source classification in D1b or in a relink cycle; a lane in this same cycle is not seen
    def _classify(self, producer, cycle, intra):
        if producer is None:
            return "ready"
        if intra:
            return "link"
        lane = producer.lane
        if lane is not None and lane <= cycle - 1:
            return "ready"
        if lane == cycle:
            return "late"
        return "link"

    def _cam_free(self, entry, cycle):
        lane = entry.producer.lane if entry.producer is not None else None
        if lane is None:
            return False
        if lane == entry.written:
            return lane + 2 <= cycle
        return lane + 1 <= cycle

    def _link(self, records, cycle):
        # records: (uop, side, register, producer, intra, late) in program order
        pointer = self.mode & 0x1
        owner = {}
        merged = {}
        base = {}
        needs_cam = []
        for u, side, register, producer, intra, late in records:
            if not pointer:
                needs_cam.append((u, side, register, producer, late))
                continue
            bank = register & 7
            owner.setdefault(bank, register)
            if owner[bank] != register:
                needs_cam.append((u, side, register, producer, late))
                continue
            base.setdefault(register, 0 if intra else self.fill[register])
            index = base[register] + merged.get(register, 0)
            if index >= ROW_SLOTS:
                needs_cam.append((u, side, register, producer, late))
                continue
            u.pointer[side] = (register, index)
            merged[register] = merged.get(register, 0) + 1
            u.source_pick[side] = ("at", cycle + 2) if late else ("lane", producer)
        for register, count in merged.items():
            self.fill[register] = base[register] + count
        left = []
        self.cam = [e for e in self.cam if not self._cam_free(e, cycle)]
        for u, side, register, producer, late in needs_cam:
            if len(self.cam) < CAM_ENTRIES:
                self.cam.append(CamEntry(register, producer, u, cycle))
                self._event(CONFLICT, 1)
                u.source_pick[side] = ("at", cycle + 2) if late else ("lane", producer)
            else:
                left.append((u, side, register, producer, late))
        return left

    def _to_relink(self, left, cycle):
        for u, side, register, producer, late in left:
            if len(self.relink) >= RELINK_RECORDS:
                raise ModelError("relink buffer full")
            u.relinked = True
            u.source_pick[side] = ("at", cycle + 2) if late else None
            self.relink.append((u, side, register, producer))
            self._event(OVERFLOW, 1)

    def _take(self, cycle):
        arrival, uops = self.d1b
        self.d1b = None
        explained = self.d1_took | self.recovering | {c + 1 for c in self.recovering}
        for c in range(arrival + 2, cycle):
            if c not in explained:
                for u in uops:
                    u.waited = True
        self.d1_took.add(cycle)
        links = []
        for u in uops:
            if u.cls == LS:
                u.port = 2
            elif u.cls == FP:
                u.port = 3
            elif self.mode & 0x2:
                u.port = u.slot & 1
            else:
                u.port = self.alternation
                self.alternation ^= 1
            for side in range(2):
                register = u.src[side]
                if register is None:
                    u.source_pick[side] = ("at", cycle + 1)
                    continue
                producer = u.producers[side]
                intra = producer is not None and producer.cycle == u.cycle and producer.order < u.order
                kind = self._classify(producer, cycle, intra)
                if kind == "ready":
                    u.source_pick[side] = ("at", cycle + 1)
                else:
                    links.append((u, side, register, producer, intra, kind == "late"))
            u.written = cycle
        for u in uops:
            if u.dst is not None:
                self.fill[u.dst] = 0
        left = self._link(links, cycle)
        self._to_relink(left, cycle)
        self.held.extend(uops)

    def _relink_cycle(self, cycle):
        records = []
        for u, side, register, producer in self.relink:
            kind = self._classify(producer, cycle, False)
            if kind == "ready":
                if u.source_pick[side] is None:
                    u.source_pick[side] = ("at", cycle + 1)
            else:
                records.append((u, side, register, producer, False, kind == "late"))
        self.relink = []
        left = self._link(records, cycle)
        for u, side, register, producer, late in left:
            if late:
                u.source_pick[side] = ("at", cycle + 2)
            self.relink.append((u, side, register, producer))

    # D1b, then the read of D1a for the next cycle
    def _d1(self, cycle):
        recovering = cycle in self.recovering
        relink_pause = bool(self.relink)
        took = False
        if relink_pause:
            if self.relink_read and not recovering:
                self._relink_cycle(cycle)
        elif self.d1b is not None and not recovering and self.d1b_fresh:
            if self.entries - len(self.held) >= len(self.d1b[1]):
                self._take(cycle)
                took = True
        if self.d1b is not None and not took and not recovering:
            self._event(STALL, 1)

        self.relink_read = False
        self.d1b_fresh = False
        if relink_pause:
            self.relink_read = not recovering
        elif self.d1b is None and self.queue:
            self.d1b = self.queue.pop(0)
            self.d1b_fresh = not recovering
        elif self.d1b is not None:
            self.d1b_fresh = not recovering
        if self.d1b is None and self.queue:
            self.d1b = self.queue.pop(0)

    def _source_allows(self, u, side, cycle):
        state = u.source_pick[side]
        if state is None:
            return False
        if state[0] == "at":
            return state[1] <= cycle
        lane = state[1].lane if state[1] is not None else None
        return lane is not None and lane + 2 <= cycle

    def _pick(self, cycle):
        for port in range(4):
            ready = [u for u in self.held
                     if u.port == port and u.written <= cycle - 1
                     and self._source_allows(u, 0, cycle) and self._source_allows(u, 1, cycle)]
            if not ready:
                continue
            u = min(ready, key=lambda x: x.order)
            u.pick = cycle
            self.held.remove(u)
            if u.cls == ALU and u.single and u.dst is not None:
                self._lane(cycle + 1, u.dst)
            lane_input = u.tag_input()
            if lane_input is not None:
                if u.latency < 1:
                    raise ModelError(f"uop of cycle {u.cycle} slot {u.slot} sends a tag without a latency")
                self.tag_queue.setdefault(lane_input, []).append((u.issue + u.latency, u.issue, u))
                self.tag_queue[lane_input].sort(key=lambda item: item[:2])

    # each completion input drives its oldest due tag
    def _tags(self, cycle):
        for lane_input, waiting in self.tag_queue.items():
            if waiting and waiting[0][0] <= cycle:
                u = waiting.pop(0)[2]
                u.tag = cycle
                self._lane(cycle + 1, u.dst)

    def _lane(self, cycle, register):
        lanes = self.lanes.setdefault(cycle, [])
        lanes.append(register)
        banks = [r & 7 for r in lanes]
        if self.strict_lanes and (len(lanes) > LANES or banks.count(register & 7) > BANK_LANES):
            raise ModelError(f"wakeup lane contention in cycle {cycle}: registers {lanes}")

    # credit driven in cycle + 1, from the state at the end of cycle
    def _credit(self, cycle):
        in_flight = sum(1 for c in (cycle - 1, cycle) if self.credit.get(c, 0))
        # a grant holds its place to the end of the cycle it was due in, even when rename leaves it unused
        unused = self.credit.get(cycle - 2, 0) and not self.groups.get(cycle)
        reserved = len(self.queue) + in_flight + (1 if unused else 0)
        if self.relink_pause_now or cycle in self.recovering or reserved >= QUEUE_POSITIONS:
            return 0
        return CREDIT

    def run(self, until):
        for cycle in range(until):
            self.cycle = cycle
            if self.mode_next is not None:
                self.mode = self.mode_next
                self.mode_next = None
            self._count()
            for access in self.accesses.get(cycle, []):
                self._register_access(access)
            if cycle - 1 in self.flushes or any(self.walk):
                self.recovering.add(cycle)
            self.walk = [max(0, w - 1) for w in self.walk]
            if cycle - 1 in self.flushes:
                self._flush(cycle, self.flushes[cycle - 1])
            self._tags(cycle)
            self.relink_pause_now = bool(self.relink)
            self._d1(cycle)
            self._pick(cycle)
            group = self.groups.get(cycle)
            if group is not None:
                allowed = self.credit.get(cycle - 2, CREDIT)
                if len(group) > allowed:
                    raise ModelError(f"group of cycle {cycle} needs {len(group)} slots, credit {allowed}")
                for u in group:
                    for side in range(2):
                        if u.src[side] is not None:
                            u.producers[side] = self.producer[u.src[side]]
                    if u.dst is not None:
                        self.producer[u.dst] = u
                self.queue.append((cycle, list(group)))
                if len(self.queue) > QUEUE_POSITIONS:
                    raise ModelError(f"dispatch queue overflow in cycle {cycle}")
            self.credit[cycle + 1] = self._credit(cycle)
        for u in self.uops:
            if u.pick is None and not u.removed:
                raise ModelError(f"uop of cycle {u.cycle} slot {u.slot} not issued by cycle {until}")

    # a uop's cycle is exact when neither it nor any uop in flight beside it met a pause or the relink buffer
    def exact(self, u):
        if not u.exact or u.pick is None:
            return False
        for v in self.uops:
            if v.removed or v.pick is None:
                continue
            if not v.exact and v.cycle <= u.pick and u.cycle <= v.pick + 1:
                return False
        return True


def pipeline_example():
    model = IssueQueueModel()
    producer = Uop(ALU, single=1, dst=9)
    consumer = Uop(ALU, single=1, src=(9, None))
    model.present(4, [producer, consumer])
    model.run(40)
    return producer, consumer


if __name__ == "__main__":
    producer, consumer = pipeline_example()
    print(f"producer presented {producer.cycle} picked {producer.pick} issued {producer.issue}")
    print(f"consumer presented {consumer.cycle} picked {consumer.pick} issued {consumer.issue}")
