from collections import deque

# MODES AND FIELDS
UNUSED = 0
READ = 1
WRITE = 2
READ_WRITE = 3

NO_TASK = 0xFFFF
SLOTS = 512
BANKS = 4
WAYS = 2
OVERFLOW = 2
MAX_CONSUMERS = 15
ADDR_BITS = 42
ID_BITS = 48

VALID = 0
STALE = 1
EARLY = 2
DUPLICATE = 3

# register offsets
REG_ID = 0x000
REG_CTRL = 0x004
REG_STATUS = 0x008
REG_CREDITS = 0x00C
REG_TASKS_IN = 0x010
REG_TASKS_OUT = 0x014
REG_TASKS_DONE = 0x018
REG_OPS_MERGED = 0x01C
REG_CPL_STALE = 0x020
REG_CPL_EARLY = 0x024
REG_CPL_DUP = 0x028
REG_ERR_LOG = 0x02C
REG_POOL_FREE = 0x030
REG_VERSIONS = 0x034
REG_IN_FLIGHT = 0x038
REG_EVICTIONS = 0x03C



def pack_descriptor(task_id, operands):
    value = (task_id & ((1 << ID_BITS) - 1)) << 176
    for position, (mode, addr) in enumerate(operands):
        value |= ((mode << ADDR_BITS) | (addr & ((1 << ADDR_BITS) - 1))) << (44 * position)
    return value


def unpack_descriptor(value):
    operands = []
    for position in range(4):
        field = (value >> (44 * position)) & ((1 << 44) - 1)
        operands.append((field >> ADDR_BITS, field & ((1 << ADDR_BITS) - 1)))
    return value >> 176, operands


def merge_operands(operands):
    merged = []
    removed = 0
    for position, (mode, addr) in enumerate(operands):
        if mode == UNUSED:
            continue
        for entry in merged:
            if entry[1] == addr:
                entry[0] |= mode
                entry[2].append(position)
                removed += 1
                break
        else:
            merged.append([mode, addr, [position]])
    return merged, removed


def map_location(addr):
    index = ((addr >> 6) ^ (addr >> 16) ^ (addr >> 26)) & 0x3FF
    index ^= (addr >> 36) & 0x3F
    return index & 0x3, index >> 2


def same_set(addr, k):
    """The k-th address that shares the set of addr, with another tag."""
    return addr ^ (k << 16) ^ (k << 6)


class Version:
    __slots__ = ("number", "addr", "writer", "ready", "superseded", "next_done",
                 "consumers", "waiters", "location")

    def __init__(self, number, addr, writer):
        self.number = number
        self.addr = addr
        self.writer = writer
        self.ready = False
        self.superseded = False
        self.next_done = False
        self.consumers = 0
        self.waiters = []
        self.location = None


class Task:
    def __init__(self, index, descriptor, group=0):
        self.index = index
        self.descriptor = descriptor
        self.task_id, operands = unpack_descriptor(descriptor)
        self.slot = self.task_id & (SLOTS - 1)
        self.operands, self.merged = merge_operands(operands)
        self.group = group
        self.state = "offered"
        self.next_operand = 0
        self.pending = 0
        self.reads = []
        self.writes = []


class Scheduler:
    """Transaction-level TSU: every call runs the scheduler to a fixed point."""

    def __init__(self, versions=1024, credits=8, revision="A", retire=True):
        assert revision in ("A", "B")
        self.versions = versions
        self.credit_limit = credits
        self.revision = revision
        self.retire = retire
        self.reset()

    # RESET
    def reset(self):
        rows = self.versions // BANKS
        self.free = [set(row * BANKS + bank for row in range(rows)) for bank in range(BANKS)]
        self.table = {}
        self.map = {}
        self.ways = {}
        self.overflow = [[None] * OVERFLOW for _ in range(BANKS)]
        self.slots = [None] * SLOTS
        self.tasks = {}
        self.intake = None
        self.ready = deque()
        self.dispatcher = deque()
        self.running = []
        self.credits = self.credit_limit
        self.credit_hold = False
        self.intake_enable = True
        self.dispatch_enable = True
        self.open_groups = {0}
        self.err_log = 0
        self.counters = dict(tasks_in=0, tasks_out=0, tasks_done=0, ops_merged=0,
                             cpl_stale=0, cpl_early=0, cpl_dup=0, evictions=0)
        self.writer_of = {}

    # ALLOCATOR
    def pool_free(self):
        return sum(len(bank) for bank in self.free)

    def grant(self, bank):
        number = min(self.free[bank])
        self.free[bank].discard(number)
        return number

    def release_version(self, version):
        assert version.location is None
        assert version.number not in self.free[version.number % BANKS], "version freed twice"
        self.free[version.number % BANKS].add(version.number)
        del self.table[version.number]

    # FREE AND RETIRE DECISIONS
    def settle(self, version):
        if self.table.get(version.number) is not version or version.consumers or not version.ready:
            return
        if version.superseded:
            if self.revision == "B" or version.next_done:
                self.release_version(version)
        elif self.retire and version.location is not None:
            self.unmap(version)
            self.release_version(version)

    # MAP
    def lookup(self, addr):
        return self.map.get(addr)

    def unmap(self, version):
        kind, bank, place = version.location
        if kind == "way":
            self.ways[bank][place] = None
        else:
            self.overflow[bank][place] = None
        del self.map[version.addr]
        version.location = None

    def place_for(self, addr):
        """Location a write miss would take, in the order the map tries them, or None."""
        bank, row = map_location(addr)
        ways = self.ways.setdefault((bank, row), [None] * WAYS)
        for way in range(WAYS):
            if ways[way] is None:
                return ("way", (bank, row), way)
        for way in range(WAYS):
            if ways[way].ready:
                return ("way", (bank, row), way)
        for entry in range(OVERFLOW):
            if self.overflow[bank][entry] is None:
                return ("overflow", bank, entry)
        for entry in range(OVERFLOW):
            if self.overflow[bank][entry].ready:
                return ("overflow", bank, entry)
        return None

    def install(self, version):
        old = self.map.get(version.addr)
        if old is not None:
            location = old.location
            self.unmap(old)
        else:
            location = self.place_for(version.addr)
            kind, bank, place = location
            victim = self.ways[bank][place] if kind == "way" else self.overflow[bank][place]
            if victim is not None:
                self.unmap(victim)
                victim.superseded = True
                victim.next_done = True
                self.counters["evictions"] += 1
                self.settle(victim)
        kind, bank, place = location
        if kind == "way":
            self.ways[bank][place] = version
        else:
            self.overflow[bank][place] = version
        self.map[version.addr] = version
        version.location = location

    # RENAME
    def rename_operand(self, task, mode, addr):
        writes = mode & WRITE
        old = self.lookup(addr)
        if mode & READ and old is not None and old.consumers == MAX_CONSUMERS:
            return False
        if writes and (not self.free[map_location(addr)[0]] or
                       (old is None and self.place_for(addr) is None)):
            return False
        if mode & READ:
            self.check_dependence(task, addr, old)
        if mode & READ and old is not None:
            old.consumers += 1
            task.reads.append(old)
            if not old.ready:
                old.waiters.append(task)
                task.pending += 1
        if writes:
            self.writer_of[addr] = task.index
            new = Version(self.grant(map_location(addr)[0]), addr, task.index)
            self.table[new.number] = new
            if old is not None:
                old.superseded = True
            self.install(new)
            task.writes.append((new, old))
            if old is not None:
                self.settle(old)
        return True

    def check_dependence(self, task, addr, found):
        # A read waits exactly when the latest earlier writer of its address
        # has not completed, whatever the map did with the entry meanwhile.
        writer = self.writer_of.get(addr)
        waits = writer is not None and self.tasks[writer].state != "completed"
        if waits:
            assert found is not None and found.writer == writer and not found.ready, \
                f"task {task.index} lost its dependence on task {writer}"
        else:
            assert found is None or found.ready, \
                f"task {task.index} waits on a completed or missing writer"

    def rename(self):
        task = self.intake
        if task is None:
            return False
        moved = False
        if self.slots[task.slot] is not task:
            if self.slots[task.slot] is not None:
                return False
            self.slots[task.slot] = task
            task.state = "renaming"
            moved = True
        while task.next_operand < len(task.operands):
            mode, addr, _ = task.operands[task.next_operand]
            if not self.rename_operand(task, mode, addr):
                return moved
            task.next_operand += 1
            moved = True
        self.intake = None
        task.state = "waiting"
        if task.pending == 0:
            self.make_ready(task)
        return True

    def make_ready(self, task):
        task.state = "ready"
        self.ready.append(task)

    # DISPATCH AND CLUSTER
    def dispatch(self):
        moved = False
        while self.ready and self.credits > 0 and self.dispatch_enable:
            task = self.ready.popleft()
            task.state = "dispatched"
            self.credits -= 1
            self.counters["tasks_out"] += 1
            self.dispatcher.append(task)
            moved = True
        while self.dispatcher and not self.credit_hold:
            task = self.dispatcher.popleft()
            self.credits += 1
            self.running.append(task)
            moved = True
        return moved

    def execute(self):
        for task in list(self.running):
            if task.group in self.open_groups:
                self.running.remove(task)
                self.complete(task.task_id & 0xFFF)
                return True
        return False

    # COMPLETION
    def classify(self, tag):
        task = self.slots[tag & (SLOTS - 1)]
        if task is None or task.state == "completed":
            return DUPLICATE
        if task.state != "dispatched":
            return EARLY
        if (task.task_id >> 9) & 0x7 != (tag >> 9) & 0x7:
            return STALE
        return VALID

    def complete(self, tag):
        outcome = self.classify(tag)
        if outcome != VALID:
            key = {STALE: "cpl_stale", EARLY: "cpl_early", DUPLICATE: "cpl_dup"}[outcome]
            self.counters[key] += 1
            if not self.err_log >> 31:
                self.err_log = (1 << 31) | (outcome << 16) | (tag & 0xFFF)
            return outcome
        task = self.slots[tag & (SLOTS - 1)]
        self.counters["tasks_done"] += 1
        task.state = "completed"
        for version in task.reads:
            version.consumers -= 1
            self.settle(version)
        for new, old in task.writes:
            new.ready = True
            for waiter in new.waiters:
                waiter.pending -= 1
                if waiter.pending == 0 and waiter.state == "waiting":
                    self.make_ready(waiter)
            new.waiters = []
            # Revision B may have freed the predecessor and granted its number again.
            if old is not None and self.revision == "A":
                old.next_done = True
                self.settle(old)
            self.settle(new)
        self.slots[task.slot] = None
        return outcome

    # INTAKE
    def offer(self, task):
        if self.intake is not None or not self.intake_enable:
            return False
        task.state = "taken"
        self.tasks[task.index] = task
        self.intake = task
        self.counters["tasks_in"] += 1
        self.counters["ops_merged"] += task.merged
        return True

    # FIXED POINT
    def run(self, pending):
        """Takes tasks from pending (a deque) while it can, then settles.

        Intake and dispatch go ahead of execution, since a task runs for
        longer than the TSU takes to accept the next one.
        """
        while True:
            moved = False
            if pending and self.offer(pending[0]):
                pending.popleft()
                moved = True
            moved |= self.rename()
            moved |= self.dispatch()
            if not moved and not self.execute():
                return

    def in_flight(self):
        return sum(1 for task in self.slots if task is not None)

    def live_versions(self):
        return self.versions - self.pool_free()

    def idle(self):
        return self.intake is None and not self.ready and not self.dispatcher \
            and not self.running and all(task is None for task in self.slots)
