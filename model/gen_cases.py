#!/usr/bin/env python3
import argparse
import os
import random
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tsu_ref as ref  # noqa: E402

SCRIPT_BASE = 0x2000
SUMMARY_ADDR = 0x3FFF
MAX_TASKS = 0x2000
FORMAT_TAG = 0x54534331

# script operations, shared with tb/tsu_tb.sv
OP = dict(END=0, OFFER=1, WAIT_TAKEN=2, WAIT_DSP=3, WAIT_HELD=4, CYCLES=5, QUIET=6,
          OPEN=7, CLOSE=8, PUSH=9, CREDITS=10, CPL=11, READ=12, WRITE=13, DRAIN=14,
          CHECK_COUNTS=15, NOT_DSP=16, RATE=17, INTAKE_MODE=18, CPL_MODE=19, PAIR=20,
          LATENCY=21, RESET_CORE=22, RESET_FABRIC=23, POLL=24, AHB_SUITE=25, NO_TAKE=26,
          NO_DSP=27, CREDIT_PULSE=28, SWEEP_CHECK=29, FILL=30, PACE=31,
          CREDIT_CPL=32, PUSH_CPL=33, TAKE_CPL=34, IDLE_POOL=35)

# READ flags
POOL_RELATIVE = 1
POOL_EMPTY = 2
SINCE_MARK = 4
MARK = 8

X_BASE = 0x0100_0000
Y_BASE = 0x0800_0000


def x_addr(j, recurring):
    return X_BASE + 64 * (j % 64 if recurring else j)


def y_addr(j, recurring):
    return Y_BASE + 64 * (j % 64 if recurring else j)


def reference_operands(i, recurring):
    if i < 24:
        reads = [(ref.UNUSED, 0), (ref.UNUSED, 0)]
    else:
        reads = [(ref.READ, x_addr(i - 24, recurring)), (ref.READ, y_addr(i - 24, recurring))]
    return reads + [(ref.WRITE, x_addr(i, recurring)), (ref.WRITE, y_addr(i, recurring))]


def one_set(base, count):
    return [ref.same_set(base, k) for k in range(count)]


def random_set_tasks(case, addresses, count, writes=0.5):
    rng = case.rng
    for _ in range(count):
        operands = []
        for _ in range(rng.randint(1, 4)):
            mode = rng.choice((ref.READ, ref.WRITE, ref.READ_WRITE)) if rng.random() < writes else ref.READ
            operands.append((mode, rng.choice(addresses)))
        case.task(operands, exec_cycles=rng.choice((4, 6, 20, 44)))


class Case:
    def __init__(self, name, seed, revision, versions, credits, id_base=None):
        self.name = name
        self.rng = random.Random(seed)
        self.seed = seed
        self.revision = revision
        self.versions = versions
        self.credits = credits
        self.id_base = self.rng.getrandbits(36) << 12 if id_base is None else id_base
        self.records = []
        self.script = []
        self.flags = 0
        self.model = ref.Scheduler(versions=versions, credits=credits, revision=revision)
        self.model_tasks = []
        self.queue = deque()
        self.offered = 0
        self.last_writer = {}
        self.slot_owner = {}
        self.used_slots = set()

    # TASKS
    def task(self, operands, group=0, exec_cycles=None, task_id=None):
        index = len(self.records)
        assert index < MAX_TASKS
        operands = list(operands) + [(ref.UNUSED, 0)] * (4 - len(operands))
        filled = []
        for mode, addr in operands:
            if mode == ref.UNUSED and addr == 0:
                addr = self.rng.getrandbits(42)
            filled.append((mode, addr))
        if task_id is None:
            task_id = self.id_base + index
        descriptor = ref.pack_descriptor(task_id, filled)
        merged, removed = ref.merge_operands(filled)
        producers = [ref.NO_TASK] * 4
        for mode, addr, positions in merged:
            if mode & ref.READ and addr in self.last_writer:
                producers[positions[0]] = self.last_writer[addr]
        for mode, addr, _ in merged:
            if mode & ref.WRITE:
                self.last_writer[addr] = index
        slot = task_id & (ref.SLOTS - 1)
        previous = self.slot_owner.get(slot, ref.NO_TASK)
        self.slot_owner[slot] = index
        self.used_slots.add(slot)
        if exec_cycles is None:
            exec_cycles = self.rng.randint(4, 44)
        self.records.append(dict(descriptor=descriptor, producers=producers, previous=previous,
                                 exec_cycles=exec_cycles, group=group, merged=removed,
                                 task_id=task_id))
        self.model_tasks.append(ref.Task(index, descriptor, group))
        return index

    def tag(self, index, flip=0):
        return (self.records[index]["task_id"] ^ (flip << 9)) & 0xFFF

    def idle_slot_tag(self, quiet=False, avoid=()):
        # a slot that no task of the run takes, or one idle now while nothing moves
        candidates = [s for s in range(ref.SLOTS) if s not in self.used_slots]
        if quiet:
            candidates = [s for s in range(ref.SLOTS)
                          if self.model.slots[s] is None and s not in avoid]
        assert candidates, f"{self.name}: no idle slot"
        return (self.rng.randrange(8) << 9) | self.rng.choice(candidates)

    # SCRIPT AND MODEL
    def emit(self, name, a=0, b=0, c=0, d=0):
        self.script.append((OP[name], a & 0xFFFFFFFF, b & 0xFFFFFFFF, c & 0xFFFFFFFF,
                            d & 0xFFFFFFFF))

    def settle(self):
        self.model.run(self.queue)

    def offer(self, upto=None):
        upto = len(self.records) if upto is None else upto
        for index in range(self.offered, upto):
            self.queue.append(self.model_tasks[index])
        self.offered = max(self.offered, upto)
        self.emit("OFFER", upto)
        self.settle()

    def model_task(self, index):
        return self.model_tasks[index]

    def wait_dispatched(self, index, within=0):
        state = self.model_task(index).state
        assert state in ("dispatched", "completed"), f"{self.name}: task {index} is {state}"
        self.emit("WAIT_DSP", index, within)

    def wait_held(self, index):
        task = self.model_task(index)
        assert task.state == "dispatched" and task.group not in self.model.open_groups, \
            f"{self.name}: task {index} is not held"
        self.emit("WAIT_HELD", index)

    def not_dispatched(self, index):
        state = self.model_task(index).state
        assert state not in ("dispatched", "completed"), f"{self.name}: task {index} is {state}"
        self.emit("NOT_DSP", index)

    def quiet(self, cycles=100):
        self.emit("QUIET", cycles)

    def cycles(self, count):
        self.emit("CYCLES", count)

    def open(self, group):
        self.model.open_groups.add(group)
        self.emit("OPEN", group)
        self.settle()

    def close(self, group):
        self.model.open_groups.discard(group)
        self.emit("CLOSE", group)

    def push(self, index):
        task = self.model_task(index)
        assert task in self.model.running, f"{self.name}: task {index} is not held"
        self.model.running.remove(task)
        self.model.complete(task.task_id & 0xFFF)
        self.emit("PUSH", index)
        self.settle()

    def push_repeated(self, index, flip=0):
        task = self.model_task(index)
        assert task in self.model.running, f"{self.name}: task {index} is not held"
        self.model.running.remove(task)
        self.model.complete(task.task_id & 0xFFF)
        tag = self.tag(index, flip)
        outcome = self.model.complete(tag)
        assert outcome == ref.DUPLICATE, f"{self.name}: repeated completion {tag:03x} is {outcome}"
        self.emit("PUSH_CPL", index, tag, outcome)
        self.settle()

    def take_completion(self, index, offset, tag):
        assert self.offered == index
        self.queue.append(self.model_tasks[index])
        self.offered = index + 1
        self.settle()
        outcome = self.model.complete(tag)
        assert outcome != ref.VALID, f"{self.name}: injected completion {tag:03x} would be valid"
        self.emit("TAKE_CPL", index, offset, tag, outcome)
        self.settle()

    def credit_return(self, enable):
        self.model.credit_hold = not enable
        self.emit("CREDITS", int(enable))
        self.settle()

    def completion(self, tag):
        outcome = self.model.complete(tag)
        assert outcome != ref.VALID, f"{self.name}: injected completion {tag:03x} would be valid"
        self.emit("CPL", tag, outcome)
        self.settle()
        return outcome

    def write(self, offset, data):
        if offset == ref.REG_CTRL:
            self.model.intake_enable = bool(data & 1)
            self.model.dispatch_enable = bool(data & 2)
        if offset == ref.REG_ERR_LOG:
            self.model.err_log = 0
        self.emit("WRITE", offset, data)
        self.settle()

    def read(self, offset, low=None, high=None, flags=0):
        if low is None:
            low, high, flags = self.expected(offset)
        self.emit("READ", offset, low, high if high is not None else low, flags)

    def expected(self, offset):
        model = self.model
        waiting = list(self.queue)
        stalled = model.intake is not None
        counters = model.counters
        if offset == ref.REG_TASKS_IN:
            low = counters["tasks_in"]
            return low, low + (len(waiting) if stalled else 0), 0
        if offset == ref.REG_OPS_MERGED:
            low = counters["ops_merged"]
            return low, low + (sum(t.merged for t in waiting) if stalled else 0), 0
        if offset == ref.REG_IN_FLIGHT:
            low = model.in_flight()
            return low, low + (len(waiting) if stalled else 0), 0
        if offset == ref.REG_POOL_FREE:
            if stalled and model.pool_free() == 0:
                return 0, 0, POOL_EMPTY
            live = model.live_versions()
            return live, live, POOL_RELATIVE
        if offset == ref.REG_CREDITS:
            return model.credits, model.credits, 0
        if offset == ref.REG_ERR_LOG:
            return model.err_log, model.err_log, 0
        if offset == ref.REG_STATUS:
            value = 2 if model.in_flight() == 0 and model.intake is None else 0
            return value, value, 0
        if offset == ref.REG_CTRL:
            value = int(model.intake_enable) | (int(model.dispatch_enable) << 1)
            return value, value, 0
        names = {ref.REG_TASKS_OUT: "tasks_out", ref.REG_TASKS_DONE: "tasks_done",
                 ref.REG_CPL_STALE: "cpl_stale", ref.REG_CPL_EARLY: "cpl_early",
                 ref.REG_CPL_DUP: "cpl_dup", ref.REG_EVICTIONS: "evictions"}
        value = counters[names[offset]]
        return value, value, 0

    def mark_evictions(self):
        self.evictions_mark = self.model.counters["evictions"]
        self.emit("READ", ref.REG_EVICTIONS, 0, 0, MARK)

    def read_evictions(self, spare=0):
        count = self.model.counters["evictions"] - self.evictions_mark
        self.emit("READ", ref.REG_EVICTIONS, count, count + spare, SINCE_MARK)

    def read_all(self):
        for offset in (ref.REG_TASKS_IN, ref.REG_TASKS_OUT, ref.REG_TASKS_DONE,
                       ref.REG_OPS_MERGED, ref.REG_CPL_STALE, ref.REG_CPL_EARLY,
                       ref.REG_CPL_DUP, ref.REG_ERR_LOG, ref.REG_CREDITS, ref.REG_IN_FLIGHT,
                       ref.REG_POOL_FREE, ref.REG_STATUS):
            self.read(offset)

    def drain(self):
        self.settle()
        assert not self.queue and self.model.idle(), f"{self.name}: model not idle at drain"
        assert self.model.pool_free() == self.versions, f"{self.name}: model pool leaked"
        self.emit("DRAIN")

    def idle_pool(self, cycles=64):
        self.settle()
        assert not self.queue and self.model.idle(), f"{self.name}: model not idle at the pool check"
        self.emit("IDLE_POOL", cycles)

    def pair(self, producer, dependent, offset):
        assert self.offered == dependent
        task = self.model_task(producer)
        assert task in self.model.running
        self.queue.append(self.model_tasks[dependent])
        self.offered = dependent + 1
        if offset < 0:
            self.settle()
        self.model.running.remove(task)
        self.model.complete(task.task_id & 0xFFF)
        self.emit("PAIR", producer, dependent, offset)
        self.settle()

    def fill(self, first, count, per_task, reserve):
        # The bench offers only as many as its own pool takes and skips the rest.
        assert self.offered == first
        offered = (self.versions - reserve) // per_task
        assert offered <= count
        for index in range(first, first + offered):
            self.queue.append(self.model_tasks[index])
        self.offered = first + count
        self.emit("FILL", first, count, per_task, reserve)
        self.settle()

    def reset_core(self, low_cycles, next_task, mode):
        credit_hold = self.model.credit_hold
        groups = set(self.model.open_groups)
        self.model.reset()
        self.model.credit_hold = credit_hold
        self.model.open_groups = groups
        tag = self.idle_slot_tag(quiet=True, avoid={self.records[next_task]["task_id"] & 511})
        self.queue.clear()
        self.last_writer = {}
        self.slot_owner = {}
        self.offered = next_task
        self.model.complete(tag)
        self.queue.append(self.model_tasks[next_task])
        self.offered = next_task + 1
        self.emit("RESET_CORE", low_cycles, next_task, tag, mode)
        self.settle()

    def segment(self):
        # tasks written after this point depend only on each other
        self.last_writer = {}
        self.slot_owner = {}

    # OUTPUT
    def write_file(self, path, title):
        script_length = len(self.script) + 1
        merged_total = sum(r["merged"] for r in self.records)
        lines = [f"// generated by model/gen_cases.py ({self.name}, seed {self.seed}, "
                 f"revision {self.revision}, model VERSIONS {self.versions}, for designs of 768 "
                 f"up to that); do not edit",
                 f"// {title}"]
        lines.append("@0000")
        for record in self.records:
            value = record["descriptor"]
            for position, producer in enumerate(record["producers"]):
                value |= producer << (224 + 16 * position)
            value |= record["previous"] << 288
            value |= (record["exec_cycles"] & 0xFF) << 304
            value |= (record["group"] & 0xF) << 312
            value |= (record["merged"] & 0x3) << 316
            lines.append(f"{value:080x}")
        lines.append(f"@{SCRIPT_BASE:04x}")
        for op, a, b, c, d in self.script + [(OP["END"], 0, 0, 0, 0)]:
            value = op | (a << 16) | (b << 48) | (c << 80) | (d << 112)
            lines.append(f"{value:080x}")
        summary = (len(self.records) | (merged_total << 16) | (script_length << 32)
                   | (self.versions << 48) | (self.credits << 64) | (self.flags << 80)
                   | (FORMAT_TAG << 96))
        lines.append(f"@{SUMMARY_ADDR:04x}")
        lines.append(f"{summary:080x}")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")


FLAG_LATENCY = 1


# RUNS
def reference_mix(case, count, recurring, measured=4096):
    first = len(case.records)
    for i in range(count):
        case.task(reference_operands(i, recurring))
    case.emit("POLL", 1)
    case.offer()
    case.emit("RATE", first + 256, first + 256 + measured)
    case.emit("POLL", 0)
    case.drain()


def workload(case):
    reference_mix(case, 3700, recurring=True, measured=3328)
    reference_mix(case, 4416, recurring=False)


def stream(case):
    reference_mix(case, 4416, recurring=False)

    # the same tasks without retirement never get past the pool
    plain = ref.Scheduler(versions=case.versions, credits=case.credits, retire=False)
    pending = deque(ref.Task(index, record["descriptor"]) for index, record in enumerate(case.records))
    plain.run(pending)
    assert pending, f"{case.name}: the pool lasts without retirement"
    return f"without retirement the pool runs dry after {len(plain.tasks)} tasks"


def latency(case):
    case.flags |= FLAG_LATENCY
    case.emit("LATENCY", 1)
    rng = case.rng
    written = []

    def alone(operands, group=0):
        index = case.task(operands, group=group, exec_cycles=rng.randint(4, 12))
        case.offer()
        case.quiet(40)
        return index

    def wake(producer, dependent, quiet=40):
        case.quiet(quiet)
        case.not_dispatched(dependent)
        case.push(producer)
        case.wait_dispatched(dependent)
        case.quiet(40)

    # dependent loaded before a task without operands, first after reset
    producer = alone([(ref.WRITE, 0x7_0000_0000)], group=2)
    case.wait_held(producer)
    dependent = alone([(ref.READ, 0x7_0000_0000), (ref.WRITE, 0x7_0000_0080)])
    alone([])
    wake(producer, dependent, quiet=500)

    # dependent loaded before other tasks, in both table halves
    for later in range(1, 4):
        base = 0x7_0001_0000 + 0x1000 * later
        producer = alone([(ref.WRITE, base)], group=2)
        case.wait_held(producer)
        dependent = alone([(ref.READ, base), (ref.WRITE, base + 64)][:later])
        for k in range(later):
            alone([(ref.WRITE, base + 128 + 64 * k)] if k % 2 else [])
        wake(producer, dependent)

    # two versions of one producer in different banks, woken in one cycle
    for shape in range(4):
        base = 0x7_0002_0000 + 0x1000 * shape
        first, second = base, base + 64 * (1 + shape % 3)
        producer = alone([(ref.WRITE, first), (ref.WRITE, second)], group=2)
        case.wait_held(producer)
        if shape == 0:
            operands = [(ref.READ, first), (ref.READ, second)]
        elif shape == 1:
            operands = [(ref.READ, second), (ref.READ, first)]
        elif shape == 2:
            operands = [(ref.READ, first), (ref.WRITE, base + 0x800), (ref.READ, second)]
        else:
            operands = [(ref.WRITE, base + 0x800), (ref.READ_WRITE, first), (ref.READ, second)]
        dependent = alone(operands)
        wake(producer, dependent)

    # no pending input
    for count in range(1, 5):
        address = [X_BASE + 0x40000 + 64 * (8 * count + k) for k in range(4)]
        alone([(ref.WRITE, a) for a in address[:count]])
        written.extend(address[:count])
    alone([])
    alone([(ref.READ, written[0]), (ref.READ, written[1]), (ref.WRITE, Y_BASE + 0x40000),
           (ref.WRITE, Y_BASE + 0x40040)])
    alone([(ref.READ, 0x3_0000_0000), (ref.READ_WRITE, written[2]), (ref.WRITE, written[3]),
           (ref.READ, written[4])])
    alone([(ref.READ, 0x3_0000_0040), (ref.READ, 0x3_0000_0080), (ref.READ, 0x3_0000_00C0),
           (ref.READ, 0x3_0000_0100)])

    # reader of a held but ready version
    holder = alone([(ref.WRITE, 0x2_0000_0000)])
    consumer = alone([(ref.READ, 0x2_0000_0000)], group=1)
    alone([(ref.READ, 0x2_0000_0000), (ref.WRITE, 0x2_0000_0040), (ref.READ, written[5]),
           (ref.WRITE, 0x2_0000_0080)])

    # wake after the last producer
    for shape in range(8):
        base = 0x4_0000_0000 + 0x1000 * shape
        producer = alone([(ref.WRITE, base)], group=2)
        case.wait_held(producer)
        if shape == 0:
            operands = [(ref.READ, base)]
        elif shape == 1:
            operands = [(ref.READ, base), (ref.WRITE, base + 64)]
        elif shape == 2:
            operands = [(ref.WRITE, base + 64), (ref.WRITE, base + 128), (ref.READ, base),
                        (ref.WRITE, base + 192)]
        elif shape == 3:
            operands = [(ref.READ_WRITE, base), (ref.READ, written[0])]
        elif shape == 4:
            operands = [(ref.WRITE, base + 64), (ref.READ, written[1]), (ref.READ, written[2]),
                        (ref.READ, base)]
        else:
            operands = [(ref.READ, base), (ref.READ, 0x5_0000_0000 + 64 * shape),
                        (ref.WRITE, base + 64 * shape), (ref.WRITE, base + 2048)]
        dependent = alone(operands)
        case.not_dispatched(dependent)
        case.push(producer)
        case.wait_dispatched(dependent)
        case.quiet(40)

    # two producers, the later one last
    first = alone([(ref.WRITE, 0x6_0000_0000)], group=2)
    second = alone([(ref.WRITE, 0x6_0000_0040)], group=2)
    case.wait_held(second)
    dependent = alone([(ref.READ, 0x6_0000_0000), (ref.READ, 0x6_0000_0040)])
    case.push(first)
    case.quiet(40)
    case.not_dispatched(dependent)
    case.push(second)
    case.wait_dispatched(dependent)
    case.quiet(40)

    # producer that reads, with the write that the dependent waits on in map bank k
    # Its inputs' completion is not sampled, because some shapes make ready three versions at once. Shapes
    # 0 to 2 put the write behind two used operands or behind a read of its own VST bank, where the write
    # must still reach its release queue first; shape 3 and the write-first shapes are the controls.
    def bank_lines(base):
        lines = {bank: [] for bank in range(4)}
        for j in range(2048):
            address = base + 64 * j
            lines[ref.map_location(address)[0]].append(address)
        return lines

    def reading_producer(inputs, operands, address, base, traffic=0, held=0):
        source = alone([(ref.WRITE, x) for x in inputs], group=2)
        case.wait_held(source)
        producer = alone(operands, group=2)
        case.not_dispatched(producer)
        case.emit("LATENCY", 0)
        case.push(source)
        case.wait_dispatched(producer)
        case.quiet(40)
        case.emit("LATENCY", 1)
        case.wait_held(producer)
        dependent = alone([(ref.READ, address), (ref.WRITE, base + 0x8000)])
        if traffic:
            bank = ref.map_location(address)[0]
            fresh = bank_lines(base + 0x1_0000)[bank][:2 * traffic]
            case.emit("LATENCY", 0)
            for k in range(0, len(fresh), 2):
                case.task([(ref.WRITE, fresh[k]), (ref.WRITE, fresh[k + 1])], exec_cycles=rng.randint(4, 12))
                case.task([(ref.READ, fresh[k]), (ref.READ, fresh[k + 1])], group=held,
                          exec_cycles=rng.randint(4, 12))
                case.offer()
                case.quiet(40)
            if held:
                case.open(held)
                case.quiet(200)
                case.close(held)
            case.emit("LATENCY", 1)
        wake(producer, dependent, quiet=1000 if traffic else 30)

    for k in range(4):
        base = 0x7_0100_0000 + 0x10_0000 * k
        lines = bank_lines(base)
        a, b, e, f = (lines[(k + n) % 4][0] for n in range(4))
        x0, y0, y1 = lines[k][1], lines[(k + 2) % 4][1], lines[(k + 2) % 4][2]
        reading_producer([b, e], [(ref.READ, b), (ref.READ, e), (ref.WRITE, a), (ref.WRITE, f)], a, base + 0x1000)
        reading_producer([b, e, f], [(ref.READ, b), (ref.READ, e), (ref.READ, f), (ref.WRITE, a)], a, base + 0x2000)
        reading_producer([x0, y0], [(ref.READ, x0), (ref.READ, y0), (ref.WRITE, a), (ref.WRITE, y1)], a,
                         base + 0x3000)
        reading_producer([b], [(ref.READ, b), (ref.WRITE, a)], a, base + 0x4000)
        reading_producer([x0], [(ref.READ, x0), (ref.WRITE, a)], a, base + 0x5000)
        reading_producer([x0], [(ref.WRITE, a), (ref.READ, x0)], a, base + 0x6000)

    # the same with 80 later versions of the write's VST bank in between, read by tasks that complete at
    # once or that are held until all are in; held readers keep the rows, so the write's row leaves the
    # row buffer, and a read released ahead of the write would queue a retire row read ahead of the walk
    for k in (0, 3):
        base = 0x7_0200_0000 + 0x10_0000 * k
        lines = bank_lines(base)
        a, x0 = lines[k][0], lines[k][1]
        for held in (0, 1):
            reading_producer([x0], [(ref.READ, x0), (ref.WRITE, a)], a, base + 0x1000 + 0x8_0000 * held,
                             traffic=40, held=held)
            reading_producer([x0], [(ref.WRITE, a), (ref.READ, x0)], a, base + 0x5000 + 0x8_0000 * held,
                             traffic=40, held=held)

    # producer's row pushed out of the row buffer by 80 later versions of its VST bank, each read by
    # a waiting task that is held until all are in, so the versions keep their rows; the fillers
    # meet in one VST bank, so only the last wake is measured
    base = 0x7_0003_0000
    bank = ref.map_location(base)[0]
    others = [address for address in (base + 64 * k for k in range(1, 1024))
              if ref.map_location(address)[0] == bank][:80]
    producer = alone([(ref.WRITE, base)], group=2)
    case.wait_held(producer)
    dependent = alone([(ref.READ, base), (ref.WRITE, base + 0x8000)])
    case.emit("LATENCY", 0)
    for k in range(0, len(others), 2):
        case.task([(ref.WRITE, others[k]), (ref.WRITE, others[k + 1])], exec_cycles=rng.randint(4, 12))
        case.task([(ref.READ, others[k]), (ref.READ, others[k + 1])], group=1,
                  exec_cycles=rng.randint(4, 12))
        case.offer()
        case.quiet(40)
    case.open(1)
    case.quiet(200)
    case.emit("LATENCY", 1)
    wake(producer, dependent, quiet=1000)

    case.open(1)
    case.open(2)
    case.quiet(60)
    case.drain()


def pair_sweep(case, offsets, kinds, group, base):
    achieved = 0
    for kind in kinds:
        for offset in offsets:
            address = base + 0x100 * achieved
            achieved += 1
            producer = case.task([(ref.WRITE, address)], group=group, exec_cycles=6)
            if kind == "reader_held":
                # an earlier reader keeps the version mapped after the completion
                case.task([(ref.READ, address)], group=group + 1, exec_cycles=4)
            case.offer()
            case.quiet(30)
            case.wait_held(producer)
            if kind in ("read", "reader_held"):
                operands = [(ref.READ, address)]
            elif kind == "write":
                operands = [(ref.WRITE, address)]
            elif kind == "read_write":
                operands = [(ref.READ_WRITE, address)]
            else:
                operands = [(ref.READ, address), (ref.WRITE, address + 64),
                            (ref.READ, address + 128), (ref.WRITE, address + 192)]
            dependent = case.task(operands, exec_cycles=5)
            case.pair(producer, dependent, offset)
            case.quiet(40)
    case.open(group + 1)
    case.quiet(40)
    case.close(group + 1)
    case.emit("SWEEP_CHECK", offsets[0], offsets[-1])


def chains(case):
    rng = case.rng
    case.emit("INTAKE_MODE", 0)

    # read after write, back to back
    a = 0x1_0000_0000
    case.task([(ref.WRITE, a)])
    for k in range(8):
        case.task([(ref.READ, a), (ref.WRITE, a + 64 * (k + 1))])
    for k in range(8):
        case.task([(ref.READ, a + 64 * (k + 1)), (ref.WRITE, a + 64 * (k + 9))])
    case.offer()

    # write after write, then a reader, back to back
    b = 0x1_0001_0000
    first = case.task([(ref.WRITE, b)], group=1)
    second = case.task([(ref.WRITE, b)], group=2)
    reader = case.task([(ref.READ, b)])
    case.offer()
    case.quiet(60)
    case.not_dispatched(reader)
    case.open(1)
    case.quiet(60)
    case.not_dispatched(reader)
    case.read(ref.REG_POOL_FREE)
    case.open(2)
    case.wait_dispatched(reader)
    case.close(1)
    case.close(2)

    # write after read: the writer never waits
    c = 0x1_0002_0000
    writer = case.task([(ref.WRITE, c)], group=3)
    early_reader = case.task([(ref.READ, c)])
    overwriter = case.task([(ref.WRITE, c)], group=4)
    late_reader = case.task([(ref.READ, c)])
    case.offer()
    case.wait_held(writer)
    case.wait_held(overwriter)
    case.not_dispatched(early_reader)
    case.not_dispatched(late_reader)
    case.open(4)
    case.wait_dispatched(late_reader)
    case.quiet(60)
    case.not_dispatched(early_reader)
    case.read(ref.REG_POOL_FREE)
    case.open(3)
    case.wait_dispatched(early_reader)
    case.quiet(60)
    case.read(ref.REG_POOL_FREE)

    # next writer completes before the writer, while the pool turns over
    d = 0x1_0003_0000
    slow = case.task([(ref.WRITE, d)], group=5)
    fast = case.task([(ref.WRITE, d)])
    case.offer()
    case.wait_held(slow)
    case.quiet(60)
    case.read(ref.REG_POOL_FREE)
    blockers = []
    readers = []
    for k in range(90):
        addresses = [0x1_1000_0000 + 0x1000 * k + 64 * n for n in range(4)]
        blockers.append(case.task([(ref.WRITE, x) for x in addresses], group=6))
        readers.append(case.task([(ref.READ, x) for x in reversed(addresses)]))
    case.offer()
    case.quiet(100)
    case.open(5)
    case.quiet(100)
    for index in readers[::9]:
        case.not_dispatched(index)
    case.open(6)
    case.quiet(100)
    case.read(ref.REG_POOL_FREE)

    # the same cases on one map set, with more tags than locations
    tags = one_set(0x1_4000_0040, 6)
    held = case.task([(ref.WRITE, tags[0]), (ref.WRITE, tags[1])], group=9)
    first_reader = case.task([(ref.READ, tags[0]), (ref.WRITE, tags[2])])
    case.task([(ref.WRITE, tags[1])], group=9)
    case.task([(ref.READ, tags[1]), (ref.WRITE, tags[3])])
    case.task([(ref.READ, tags[2]), (ref.READ, tags[3])])
    blocked = case.task([(ref.WRITE, tags[4])])
    case.quiet(100)
    case.mark_evictions()
    case.offer()
    case.quiet(100)
    case.not_dispatched(first_reader)
    case.not_dispatched(blocked)
    case.read_evictions()
    case.open(9)
    case.wait_dispatched(blocked)
    case.quiet(100)
    case.read(ref.REG_POOL_FREE)
    random_set_tasks(case, tags, 120)
    case.offer()
    case.quiet(100)
    case.read(ref.REG_POOL_FREE)

    # completion against rename, the whole window
    pair_sweep(case, list(range(-4, 13)), ["read", "reader_held", "write", "read_write", "mixed"], 7,
               0x1_2000_0000)

    # out-of-order completion on chains
    case.emit("INTAKE_MODE", 30)
    e = 0x1_3000_0000
    for k in range(160):
        lane = rng.randrange(4)
        ops = [(ref.READ, e + 64 * lane), (ref.WRITE, e + 64 * ((lane + 1) % 4))]
        if rng.random() < 0.3:
            ops.append((ref.READ_WRITE, e + 64 * (4 + rng.randrange(3))))
        case.task(ops, exec_cycles=rng.choice([4, 5, 40, 44]))
    case.offer()
    case.emit("INTAKE_MODE", 0)
    case.quiet(100)
    case.drain()


def readwrite(case):
    rng = case.rng
    case.emit("CPL_MODE", 30)
    modes = (ref.READ, ref.WRITE, ref.READ_WRITE)
    base = 0x2_0000_0000
    count = 0
    for first in range(4):
        for second in range(first + 1, 4):
            for mode_first in modes:
                for mode_second in modes:
                    address = base + 0x100 * count
                    count += 1
                    case.task([(ref.WRITE, address)], exec_cycles=rng.randint(4, 20))
                    operands = [(ref.UNUSED, 0)] * 4
                    operands[first] = (mode_first, address)
                    operands[second] = (mode_second, address)
                    for position in range(4):
                        if operands[position][0] == ref.UNUSED and rng.random() < 0.5:
                            operands[position] = (rng.choice(modes), address + 64 + 64 * position)
                    case.task(operands, exec_cycles=rng.randint(4, 20))
                    case.task([(ref.READ, address)], exec_cycles=rng.randint(4, 20))
    case.offer()
    case.quiet(100)
    case.read(ref.REG_OPS_MERGED)

    # three and four operands on one address
    for shape in range(40):
        address = base + 0x10_0000 + 0x100 * shape
        width = 3 if shape < 24 else 4
        operands = [(rng.choice(modes), address) for _ in range(width)]
        if width == 3:
            operands.insert(rng.randrange(4), (ref.WRITE, address + 64))
        case.task([(ref.WRITE, address)], exec_cycles=rng.randint(4, 30))
        case.task(operands, exec_cycles=rng.randint(4, 30))
        case.task([(ref.READ, address), (ref.READ, address + 64)], exec_cycles=4)

    # an unused operand naming a used address is not merged
    for shape in range(8):
        address = base + 0x20_0000 + 0x100 * shape
        operands = [(ref.READ_WRITE, address), (ref.UNUSED, address),
                    (ref.WRITE, address + 64), (ref.UNUSED, address + 64)]
        rng.shuffle(operands)
        case.task(operands)

    # read-write chains with out-of-order completion
    chain = base + 0x30_0000
    for k in range(48):
        case.task([(ref.READ_WRITE, chain + 64 * (k % 3)), (ref.READ, chain + 64 * ((k + 1) % 3))],
                  exec_cycles=rng.choice([4, 44, 10, 30]))
    case.offer()
    case.quiet(100)
    case.read(ref.REG_OPS_MERGED)
    case.emit("CPL_MODE", 0)
    case.drain()


def line_at(bank, row, upper):
    """The line address with this bank and set whose bits 41:16 are upper."""
    fold = (upper ^ (upper >> 10) ^ (upper >> 20)) & 0x3FF
    return (upper << 16) | ((((row << 2) | bank) ^ fold) << 6)


def random_line(rng):
    return rng.getrandbits(36) << 6


def capacity(case):
    rng = case.rng
    case.emit("INTAKE_MODE", 0)
    case.quiet(40)

    # a set full of unready versions, both ways and the bank's overflow
    case.mark_evictions()
    tags = one_set(0x3_1000_0080, 5)
    writers = [case.task([(ref.WRITE, tags[k])], group=8) for k in range(4)]
    case.offer()
    case.wait_held(writers[-1])
    late = case.task([(ref.WRITE, tags[4])])
    case.offer()
    case.quiet(100)
    case.not_dispatched(late)
    case.read(ref.REG_POOL_FREE)
    case.push(writers[1])
    case.wait_dispatched(late)
    case.open(8)
    case.quiet(100)
    case.read_all()
    # the waiting write may evict the freed writer's version before its retirement clears it
    case.read_evictions(spare=1)

    # a full set of ready versions with consumers is evicted
    tags = one_set(0x3_2000_00C0, 5)
    writers = [case.task([(ref.WRITE, tags[k])], group=10) for k in range(2)]
    for k in range(2):
        case.task([(ref.READ, tags[k])], group=9)
    case.offer()
    case.quiet(100)
    case.open(10)
    case.quiet(100)
    case.mark_evictions()
    case.task([(ref.WRITE, tags[2])])
    case.offer()
    case.quiet(100)
    case.read_evictions()
    case.task([(ref.READ, tags[0]), (ref.READ, tags[1]), (ref.READ, tags[2])])
    case.task([(ref.WRITE, tags[3]), (ref.WRITE, tags[0])])
    case.offer()
    case.quiet(100)
    case.read(ref.REG_POOL_FREE)
    case.open(9)
    case.quiet(100)
    case.read(ref.REG_POOL_FREE)

    # fifteen consumers of one version, then a sixteenth
    key = 0x3_3000_0100
    writer = case.task([(ref.WRITE, key)], group=11)
    readers = [case.task([(ref.READ, key)], group=12) for _ in range(18)]
    case.offer()
    case.wait_held(writer)
    case.quiet(60)
    case.push(writer)
    case.wait_held(readers[14])
    case.quiet(60)
    case.not_dispatched(readers[15])
    case.push(readers[0])
    case.wait_dispatched(readers[15])
    case.open(12)
    case.quiet(100)
    case.read_all()

    # the same in every bank, back to back, with the version not ready and then ready, and with
    # the sixteenth read one and two descriptors behind the fifteenth
    for bank in range(4):
        for spacing in range(3):
            key = line_at(bank, 40 + 16 * spacing, 0x3_4000 + bank)
            writer = case.task([(ref.WRITE, key)], group=13, exec_cycles=4)
            readers = []
            for k in range(16):
                if k == 15:
                    for _ in range(spacing):
                        case.task([], exec_cycles=4)
                readers.append(case.task([(ref.READ, key)], group=14, exec_cycles=4))
            case.offer()
            case.wait_held(writer)
            case.quiet(60)
            case.not_dispatched(readers[15])
            case.push(writer)
            case.wait_held(readers[14])
            case.quiet(60)
            case.not_dispatched(readers[15])
            case.push(readers[3])
            case.wait_dispatched(readers[15], within=2000)
            case.open(14)
            case.quiet(60)
            case.close(14)

            key = line_at(bank, 48 + 16 * spacing, 0x3_4000 + bank)
            writer = case.task([(ref.WRITE, key)], group=13, exec_cycles=4)
            holder = case.task([(ref.READ, key)], group=14, exec_cycles=4)
            case.offer()
            case.wait_held(writer)
            case.push(writer)
            case.wait_held(holder)
            case.quiet(40)
            readers = []
            for k in range(15):
                if k == 14:
                    for _ in range(spacing):
                        case.task([], exec_cycles=4)
                readers.append(case.task([(ref.READ, key)], group=14, exec_cycles=4))
            case.offer()
            case.wait_held(readers[13])
            case.quiet(60)
            case.not_dispatched(readers[14])
            case.push(holder)
            case.wait_dispatched(readers[14], within=2000)
            case.open(14)
            case.quiet(60)
            case.close(14)
    case.read_all()

    # credits spent; credits above DSP_CREDITS are ignored
    case.emit("CREDIT_PULSE", 3)
    case.credit_return(False)
    for _ in range(20):
        case.task([])
    case.offer()
    case.quiet(100)
    case.emit("CHECK_COUNTS")
    case.read(ref.REG_CREDITS)
    case.read(ref.REG_TASKS_OUT)
    case.read(ref.REG_IN_FLIGHT)
    case.credit_return(True)
    case.quiet(100)
    case.read_all()

    # every slot in flight and one more descriptor behind them
    while (case.records[-1]["task_id"] + 1) & (ref.SLOTS - 1) != 0:
        case.task([], exec_cycles=4)
    case.offer()
    case.quiet(60)
    case.credit_return(False)
    first = len(case.records)
    for _ in range(ref.SLOTS + 2):
        case.task([], exec_cycles=rng.randint(4, 12))
    case.offer()
    case.quiet(200)
    case.emit("CHECK_COUNTS")
    case.read(ref.REG_IN_FLIGHT)
    case.read(ref.REG_TASKS_IN)
    case.read(ref.REG_STATUS)
    case.not_dispatched(first + ref.SLOTS)
    case.credit_return(True)
    case.wait_dispatched(first + ref.SLOTS + 1)
    case.quiet(100)
    case.read_all()

    # pool empty with a few addresses superseded over and over
    case.credit_return(False)
    addresses = [0x3_0000_0000 + 64 * n for n in range(4)]
    assert sorted(ref.map_location(a)[0] for a in addresses) == [0, 1, 2, 3]
    for _ in range(case.versions // 4 + 40):
        case.task([(ref.WRITE, a) for a in addresses], exec_cycles=rng.randint(4, 10))
    case.offer()
    case.quiet(300)
    case.read(ref.REG_POOL_FREE)
    case.read(ref.REG_CREDITS)
    case.read(ref.REG_TASKS_OUT)
    case.credit_return(True)
    case.quiet(100)
    case.read_all()

    # map sets full of unready versions on random addresses
    case.credit_return(False)
    for _ in range(230):
        case.task([(ref.WRITE, random_line(rng)) for _ in range(4)], exec_cycles=rng.randint(4, 12))
    case.offer()
    case.quiet(300)
    case.read(ref.REG_CREDITS)
    case.credit_return(True)
    case.quiet(100)
    case.read_all()

    # full sets of ready versions that still have consumers are evicted
    lines = []
    for _ in range(100):
        group = [random_line(rng) for _ in range(4)]
        lines.append(group)
        case.task([(ref.WRITE, a) for a in group], exec_cycles=44)
        case.task([(ref.READ, a) for a in group], group=5)
    case.offer()
    case.quiet(100)
    for _ in range(100):
        case.task([(ref.WRITE, random_line(rng)) for _ in range(4)], exec_cycles=rng.randint(4, 10))
    case.offer()
    case.quiet(100)
    case.read(ref.REG_EVICTIONS, 1, 0xFFFFFFFF)
    for group in lines[:40]:
        case.task([(ref.READ, a) for a in group] + [], exec_cycles=4)
    case.offer()
    case.quiet(100)
    case.open(5)
    case.quiet(100)

    # every version of each bank read while the bank is crowded, the last versions of its pool too
    for bank in range(4):
        assert case.model.live_versions() == 0, f"{case.name}: versions live before the crowded bank"
        upper = 0x3_5000 + bank
        crowd_key = line_at(bank, 255, upper)
        writer = case.task([(ref.WRITE, crowd_key)], group=13, exec_cycles=4)
        crowd = [case.task([(ref.READ, crowd_key)], group=14, exec_cycles=4) for _ in range(10)]
        case.offer()
        case.wait_held(writer)
        case.quiet(40)
        case.push(writer)
        case.wait_held(crowd[-1])
        case.quiet(40)
        first = len(case.records)
        for k in range(127):
            addresses = [line_at(bank, 2 * k + n, upper) for n in range(2)]
            case.task([(ref.WRITE, x) for x in addresses], group=13, exec_cycles=4)
            case.task([(ref.READ, x) for x in addresses], group=14, exec_cycles=4)
        case.fill(first, 254, 4, 8)
        last = line_at(bank, 254, upper)
        case.task([(ref.WRITE, last)], group=13, exec_cycles=4)
        case.task([(ref.READ, last)], group=14, exec_cycles=4)
        probe = case.task([(ref.READ, crowd_key)], group=14, exec_cycles=4)
        case.offer()
        case.wait_dispatched(probe, within=3000)
        case.open(13)
        case.quiet(60)
        case.open(14)
        case.quiet(100)
        case.close(13)
        case.close(14)
        case.read(ref.REG_POOL_FREE)

    release_burst(case)
    read_write_burst(case)
    case.drain()
    return f"model evictions {case.model.counters['evictions']}"


def release_burst(case, shifts=(0, 3, 6, 9)):
    """STATUS.IDLE against the banks' release queues. Plain writes with predecessors in banks 0 and
    1 complete together, and allocator half 0 takes one free a cycle, so the two release queues can
    still hold up to 32 frees when the last slot goes idle. In revision A each queue entry frees two
    versions, the write's own (its next writer is done) and its predecessor. No retirement or
    read-write is left at the end, so POOL_FREE must be full at the first read after STATUS.IDLE."""
    for number, shift in enumerate(shifts):
        case.close(12)
        case.close(13)
        upper = 0x3_6000 + number
        lines = [line_at(k % 2, k // 2, upper) for k in range(64)]
        operands = [lines[4 * k:4 * k + 4] for k in range(16)]

        # the first writers are held so that their versions are superseded before they are ready
        for group in operands:
            case.task([(ref.WRITE, x) for x in group], group=12, exec_cycles=4)
        burst = [case.task([(ref.WRITE, x) for x in group], group=13, exec_cycles=4) for group in operands]
        for group in operands:
            case.task([(ref.WRITE, x) for x in group], group=12, exec_cycles=4)
        case.offer()
        case.quiet(100)

        # first and third writers complete, and the third writers' versions retire
        case.open(12)
        case.wait_held(burst[-1])
        case.quiet(100)

        # the burst, with the first status read at another phase each time
        case.open(13)
        case.cycles(shift)
        case.idle_pool(0)


def read_write_burst(case, shifts=(0, 3, 6, 9)):
    """STATUS.IDLE against the banks' release queues in revision B, where a plain write's queue entry
    frees only its own version. A read-write's entry frees two in both revisions, its own version at
    REL_W (a later write has superseded it) and the version it read at the REL_PRED that follows.
    Sixteen read-writes on lines of banks 0 and 1 leave up to 32 frees for allocator half 0 when the
    last slot goes idle. One plain write completes last, so that every bank's queue ends with an entry
    that needs no row read and no REL_PRED is left to trail STATUS.IDLE."""
    for number, shift in enumerate(shifts):
        for group in (12, 13, 14):
            case.close(group)
        upper = 0x3_7000 + number
        lines = [line_at(k % 2, k // 2, upper) for k in range(68)]
        operands = [lines[4 * k:4 * k + 4] for k in range(17)]

        # each read-write waits on a held first writer, and a third writer supersedes it
        for group in operands:
            case.task([(ref.WRITE, x) for x in group], group=12, exec_cycles=4)
        burst = [case.task([(ref.READ_WRITE, x) for x in group], group=13, exec_cycles=4)
                 for group in operands[:16]]
        last = case.task([(ref.WRITE, x) for x in operands[16]], group=14, exec_cycles=4)
        for group in operands:
            case.task([(ref.WRITE, x) for x in group], group=12, exec_cycles=4)
        case.offer()
        case.quiet(100)

        # first and third writers complete, and the third writers' versions retire
        case.open(12)
        case.wait_held(burst[-1])
        case.wait_held(last)
        case.quiet(100)

        # the burst, with the plain write's completion behind the read-writes
        case.open(13)
        case.open(14)
        case.cycles(shift)
        case.idle_pool(0)


def errors(case):
    rng = case.rng
    case.emit("INTAKE_MODE", 0)
    x = 0x5_0000_0000
    writer = case.task([(ref.WRITE, x)], group=1)
    reader = case.task([(ref.READ, x), (ref.READ, x), (ref.WRITE, x + 64)])
    runner = case.task([(ref.WRITE, x + 128), (ref.READ_WRITE, x + 128)], group=2)
    case.offer()
    case.wait_held(writer)
    case.wait_held(runner)
    case.quiet(60)

    # one of each, the first one logged
    case.completion(case.tag(reader))
    case.completion(case.tag(runner, flip=3))
    case.completion(case.idle_slot_tag())
    case.quiet(40)
    case.read_all()

    # clearing the log, then a duplicate of a finished task
    case.write(ref.REG_ERR_LOG, 0)
    case.read(ref.REG_ERR_LOG)
    case.push(writer)
    case.wait_dispatched(reader)
    case.quiet(60)
    case.completion(case.tag(writer))
    case.completion(case.tag(runner, flip=1))
    case.read(ref.REG_ERR_LOG)
    case.read(ref.REG_CPL_DUP)
    case.write(ref.REG_ERR_LOG, 0xFFFFFFFF)
    case.read(ref.REG_ERR_LOG)
    case.completion(case.tag(runner, flip=4))
    case.read(ref.REG_ERR_LOG)
    case.write(ref.REG_ERR_LOG, 0x8003_0ABC)
    case.open(2)
    case.quiet(60)
    case.read_all()

    # early completions while dispatch is held
    case.write(ref.REG_CTRL, 1)
    held = [case.task([(ref.WRITE, x + 0x1000 + 64 * k)]) for k in range(4)]
    case.offer()
    case.quiet(60)
    for index in held:
        case.completion(case.tag(index))
    case.completion(case.tag(held[0], flip=2))
    case.read_all()
    case.write(ref.REG_CTRL, 3)
    case.quiet(60)

    # a duplicate right behind the completion it repeats
    case.write(ref.REG_ERR_LOG, 0)
    repeated = [case.task([(ref.WRITE, x + 0x3000 + 64 * k)], group=3, exec_cycles=4) for k in range(4)]
    case.offer()
    case.wait_held(repeated[-1])
    for flip, index in enumerate(repeated):
        case.push_repeated(index, flip)
    case.quiet(40)
    case.read_all()

    # duplicate addresses inside descriptors
    for k in range(12):
        address = x + 0x2000 + 0x100 * k
        ops = [(rng.choice((1, 2, 3)), address) for _ in range(rng.randint(2, 4))]
        case.task(ops)
    case.offer()
    case.quiet(60)
    case.read(ref.REG_OPS_MERGED)

    # duplicates on idle slots in the middle of traffic
    case.emit("CPL_MODE", 25)
    case.write(ref.REG_ERR_LOG, 0)
    for i in range(200):
        case.task(reference_operands(i, True), exec_cycles=rng.randint(4, 20))
    case.offer()
    for _ in range(24):
        case.cycles(rng.randint(0, 12))
        tag = case.idle_slot_tag()
        assert case.model.complete(tag) == ref.DUPLICATE
        case.emit("CPL", tag, ref.DUPLICATE)
    case.quiet(100)
    case.read_all()

    # stale completions around the flit of the slot 32 below, for tasks sent straight from intake
    case.emit("CPL_MODE", 0)
    base = (case.id_base & ~0x1FF) + 0x10000
    slots = [0x100 + k for k in range(12)]
    held = [case.task([], group=4, exec_cycles=4, task_id=base + (slot | 0x20)) for slot in slots]
    case.offer()
    case.wait_held(held[-1])
    for offset, slot in enumerate(slots):
        index = case.task([], exec_cycles=4, task_id=base + 0x1000 + slot)
        case.take_completion(index, offset, case.tag(held[offset], flip=1))
        case.quiet(20)
    case.open(4)
    case.quiet(60)
    case.read_all()
    case.drain()


def reset_core(case):
    first_segment = 400
    for i in range(first_segment):
        case.task(reference_operands(i, True))
    case.emit("POLL", 1)
    case.offer()
    case.emit("WAIT_DSP", 150)
    case.credit_return(False)
    case.cycles(30)
    case.segment()
    second = case.task([(ref.WRITE, 0x6_1000_0000)])
    case.reset_core(24, second, 0)
    case.emit("POLL", 0)
    case.credit_return(True)
    case.quiet(60)
    case.read_all()

    # addresses written before the reset have no version after it
    rng = case.rng
    holders = [case.task([(ref.WRITE, 0x6_0000_0000 + 0x100 * k + 64 * n) for n in range(4)], group=3)
               for k in range(16)]
    case.offer()
    case.wait_held(holders[-1])
    for k in range(8):
        j = rng.sample(range(64), 4)
        reader = case.task([(ref.READ, x_addr(j[0], True)), (ref.READ, y_addr(j[1], True)),
                            (ref.READ, x_addr(j[2], True)), (ref.READ, y_addr(j[3], True))])
        case.offer()
        case.wait_dispatched(reader, within=40)
    case.open(3)
    case.quiet(60)
    case.emit("POLL", 1)
    rest = len(case.records)
    for i in range(200):
        case.task(reference_operands(i, True))
    case.offer()
    case.emit("WAIT_DSP", rest + 120)
    case.emit("POLL", 0)
    case.segment()
    third = len(case.records)
    for i in range(160):
        case.task(reference_operands(i, True))
    case.reset_core(40, third, 1)
    case.quiet(60)
    case.read_all()

    # rst_n between two edges of a flit
    case.offer()
    case.segment()
    cut = case.task([(ref.WRITE, 0x6_2000_0000)])
    case.reset_core(6, cut, 2)

    # AHB write and read in flight as rst_n falls
    for cycles in range(2, 9):
        for mode in (10 + cycles, 20 + cycles):
            case.segment()
            held = case.task([(ref.WRITE, 0x6_3000_0000 + 0x40 * mode)])
            case.reset_core(6, held, mode)

    # a read that starts in the reset, with the first clk edge late after the release
    case.segment()
    late = case.task([(ref.WRITE, 0x6_4000_0000)])
    case.reset_core(24, late, 3)
    case.quiet(60)
    case.read_all()
    case.segment()
    for i in range(120):
        case.task(reference_operands(i, True))
    case.offer()
    case.drain()


def reset_fabric(case):
    rng = case.rng
    for i in range(600):
        case.task(reference_operands(i, True), exec_cycles=rng.randint(4, 30))
    case.write(ref.REG_ERR_LOG, 0)
    case.completion(case.idle_slot_tag(quiet=True))
    case.read(ref.REG_ERR_LOG)
    case.emit("POLL", 1)
    case.emit("OFFER", 200)
    case.emit("WAIT_TAKEN", 100)
    case.emit("RESET_FABRIC", 12, 0)
    case.read(ref.REG_ERR_LOG)
    case.emit("OFFER", 400)
    case.emit("WAIT_TAKEN", 300)
    case.emit("RESET_FABRIC", 6, 1)
    case.read(ref.REG_ERR_LOG)
    case.read(ref.REG_CTRL)
    case.emit("POLL", 0)
    case.offer()
    case.drain()


def ahb(case):
    case.emit("AHB_SUITE")
    case.emit("INTAKE_MODE", 0)

    # intake disabled
    case.write(ref.REG_CTRL, 2)
    for k in range(6):
        case.task([(ref.WRITE, 0x7_0000_0000 + 64 * k)])
    case.offer()
    case.emit("NO_TAKE", 200)
    case.read(ref.REG_TASKS_IN)
    case.read(ref.REG_CTRL)
    case.write(ref.REG_CTRL, 3)
    case.quiet(60)

    # dispatch disabled
    case.write(ref.REG_CTRL, 1)
    for k in range(6):
        case.task([(ref.READ, 0x7_0000_0000 + 64 * k)])
    case.offer()
    case.emit("NO_DSP", 200)
    case.read(ref.REG_CREDITS)
    case.read(ref.REG_IN_FLIGHT)
    case.read(ref.REG_STATUS)
    case.write(ref.REG_CTRL, 3)
    case.quiet(60)

    # both off, then on together
    case.write(ref.REG_CTRL, 0)
    for k in range(4):
        case.task([(ref.READ_WRITE, 0x7_0000_0000 + 64 * k)])
    case.offer()
    case.emit("NO_TAKE", 100)
    case.write(ref.REG_CTRL, 3)
    case.quiet(60)
    case.read_all()
    case.drain()


def review(case):
    rng = case.rng
    case.emit("INTAKE_MODE", 0)

    # O1: back-to-back on one address
    a = 0x8_0000_0000
    for k in range(6):
        case.task([(ref.WRITE, a + 0x100 * k)], exec_cycles=30)
        case.task([(ref.READ, a + 0x100 * k)], exec_cycles=4)
        case.task([(ref.WRITE, a + 0x100 * k), (ref.READ, a + 0x100 * k + 64)], exec_cycles=44)
        case.task([(ref.WRITE, a + 0x100 * k)], exec_cycles=4)
        case.task([(ref.READ, a + 0x100 * k)], exec_cycles=4)
    case.offer()
    case.quiet(100)

    # O2 and case 2: a read against the producer's completion and the retirement after it
    pair_sweep(case, list(range(-3, 9)), ["read", "reader_held"], 2, 0x8_1000_0000)

    # O3 and case 3: the next writer completes first
    b = 0x8_2000_0000
    for k in range(8):
        slow = case.task([(ref.WRITE, b + 0x100 * k), (ref.WRITE, b + 0x100 * k + 64)], group=4,
                         exec_cycles=40)
        case.task([(ref.WRITE, b + 0x100 * k), (ref.WRITE, b + 0x100 * k + 64)], exec_cycles=4)
        case.offer()
        case.wait_held(slow)
        case.quiet(40)
        blocker = case.task([(ref.WRITE, b + 0x10000 + 0x100 * k + 64 * n) for n in range(4)],
                            group=5)
        reader = case.task([(ref.READ, b + 0x10000 + 0x100 * k + 64 * n) for n in range(4)])
        case.offer()
        case.wait_held(blocker)
        case.push(slow)
        case.quiet(40)
        case.not_dispatched(reader)
    case.read(ref.REG_POOL_FREE)
    case.open(5)
    case.quiet(100)
    case.read(ref.REG_POOL_FREE)

    # L1: a task reads both ways of a set and writes a third tag, then three and four writes in one set
    tags = one_set(0x8_6000_0140, 4)
    for k in range(2):
        case.task([(ref.WRITE, tags[k])], exec_cycles=4, group=13)
    holder = case.task([(ref.READ, tags[0]), (ref.READ, tags[1])], group=14)
    case.offer()
    case.quiet(60)
    case.open(13)
    case.wait_held(holder)
    caller = case.task([(ref.READ, tags[0]), (ref.READ, tags[1]), (ref.WRITE, tags[2])])
    case.offer()
    case.wait_dispatched(caller)
    case.open(14)
    case.quiet(60)
    tags = one_set(0x8_6000_0180, 4)
    case.task([(ref.WRITE, tags[0]), (ref.WRITE, tags[1]), (ref.WRITE, tags[2])])
    case.task([(ref.WRITE, tags[0]), (ref.WRITE, tags[1]), (ref.WRITE, tags[2]), (ref.WRITE, tags[3])])
    case.task([(ref.READ, tags[3]), (ref.READ_WRITE, tags[2]), (ref.WRITE, tags[1]), (ref.READ, tags[0])])
    case.offer()
    case.quiet(100)
    case.read(ref.REG_POOL_FREE)

    # L1 again at random, on a crowded map
    lines = [random_line(rng) for _ in range(240)]
    for k in range(60):
        case.task([(ref.WRITE, lines[4 * k + n]) for n in range(4)], exec_cycles=4)
    for k in range(60):
        case.task([(ref.READ, lines[4 * k + n]) for n in range(4)], group=6)
    for k in range(60):
        case.task([(ref.READ, rng.choice(lines)), (ref.READ, rng.choice(lines)),
                   (ref.WRITE, random_line(rng))], exec_cycles=rng.randint(4, 20))
        case.task([(ref.WRITE, random_line(rng)) for _ in range(3)],
                  exec_cycles=rng.randint(4, 20))
    case.offer()
    case.quiet(100)
    case.open(6)
    case.quiet(100)

    # case 1: the second pair stalls while the first pair is woken, on an empty pool
    z = 0x8_3000_0000
    producers = [case.task([(ref.WRITE, z + 64 * k)], group=7) for k in range(8)]
    case.offer()
    case.wait_held(producers[-1])
    first = len(case.records)
    for _ in range((case.versions - 8) // 4):
        case.task([(ref.WRITE, z + 0x1000 + 64 * n) for n in range(4)], group=8)
    stalled = [case.task([(ref.READ, z + 64 * k), (ref.READ, z + 64 * ((k + 1) % 8)),
                          (ref.WRITE, z + 0x2000 + 128 * k), (ref.WRITE, z + 0x2040 + 128 * k)])
               for k in range(8)]
    case.fill(first, (case.versions - 8) // 4, 4, 8)
    case.offer()
    case.quiet(100)
    case.read(ref.REG_POOL_FREE)
    case.open(7)
    case.cycles(100)
    case.open(8)
    case.quiet(100)
    for index in stalled:
        case.wait_dispatched(index)
    case.read(ref.REG_POOL_FREE)

    # case 1 on a map set full of other tasks' unready versions
    tags = one_set(0x8_3000_81C0, 5)
    producer = case.task([(ref.WRITE, z + 0x8000)], group=15)
    fillers = [case.task([(ref.WRITE, tags[k])], group=15) for k in range(4)]
    case.offer()
    case.wait_held(fillers[-1])
    stalled_on_set = case.task([(ref.READ, z + 0x8000), (ref.UNUSED, 0), (ref.WRITE, tags[4]),
                                (ref.WRITE, z + 0x8040)])
    case.offer()
    case.quiet(60)
    case.push(producer)
    case.quiet(60)
    case.not_dispatched(stalled_on_set)
    case.push(fillers[2])
    case.wait_dispatched(stalled_on_set)
    case.open(15)
    case.quiet(60)
    case.close(15)

    # the same, with an older reader behind the stalled task on the waiter chain
    tags = one_set(0x8_3000_C200, 5)
    producer = case.task([(ref.WRITE, z + 0xC000)], group=15, exec_cycles=4)
    fillers = [case.task([(ref.WRITE, tags[k])], group=15, exec_cycles=4) for k in range(4)]
    older_reader = case.task([(ref.READ, z + 0xC000)], exec_cycles=4)
    case.offer()
    case.wait_held(fillers[-1])
    stalled_on_set = case.task([(ref.READ, z + 0xC000), (ref.UNUSED, 0), (ref.WRITE, tags[4]),
                                (ref.WRITE, z + 0xC040)], exec_cycles=4)
    case.offer()
    case.quiet(60)
    case.not_dispatched(older_reader)
    case.push(producer)
    case.wait_dispatched(older_reader)
    case.quiet(60)
    case.not_dispatched(stalled_on_set)
    case.push(fillers[1])
    case.wait_dispatched(stalled_on_set)
    case.open(15)
    case.quiet(60)

    # the same, with the woken task in each entry of the early count table and later tasks entering
    # the rename window after the wake and before the woken task is loaded
    case.close(15)
    for entry in range(7):
        tags = one_set(0x8_3000_E240 + 0x100 * entry, 5)
        key = z + 0xE000 + 0x100 * entry
        stalled_bank = ref.map_location(tags[4])[0]
        behind = [line_at(stalled_bank, 100 + n, 0x3C_0000 + entry) for n in range(entry + 1)]
        producer = case.task([(ref.WRITE, key)], group=15, exec_cycles=4)
        fillers = [case.task([(ref.WRITE, tags[n])], group=15, exec_cycles=4) for n in range(4)]
        case.offer()
        case.wait_held(fillers[-1])
        if entry == 0:
            woken = case.task([(ref.READ, key), (ref.UNUSED, 0), (ref.WRITE, tags[4])], exec_cycles=4)
        else:
            case.task([(ref.WRITE, tags[4])], exec_cycles=4)
            for n in range(entry - 1):
                case.task([(ref.READ, behind[n])], exec_cycles=4)
            woken = case.task([(ref.READ, key), (ref.READ, behind[entry])], exec_cycles=4)
        case.offer()
        case.quiet(60)
        case.push(producer)
        case.quiet(20)
        later = [case.task([(ref.READ, line_at(bank, 90, 0x3C_0100 + entry))], exec_cycles=4)
                 for bank in range(4) if bank != stalled_bank]
        case.offer()
        case.quiet(60)
        case.not_dispatched(woken)
        case.push(fillers[3])
        case.wait_dispatched(woken, within=2000)
        for index in later:
            case.wait_dispatched(index)
        case.open(15)
        case.quiet(60)
        case.close(15)
    case.open(15)

    # case 1 again on random addresses
    producers = [case.task([(ref.WRITE, z + 0x4000 + 64 * k)], group=9) for k in range(16)]
    case.offer()
    case.wait_held(producers[-1])
    stalled = []
    for k in range(16):
        for _ in range(7):
            case.task([(ref.WRITE, random_line(rng)) for _ in range(4)], group=10)
        stalled.append(case.task([(ref.READ, z + 0x4000 + 64 * k), (ref.READ, z + 0x4000),
                                  (ref.WRITE, random_line(rng)), (ref.WRITE, random_line(rng))]))
    case.offer()
    case.cycles(100)
    case.open(9)
    case.cycles(100)
    case.open(10)
    case.quiet(100)
    for index in stalled:
        case.wait_dispatched(index)

    # L2: every pair of modes on one address
    c = 0x8_4000_0000
    count = 0
    for mode_first in (1, 2, 3):
        for mode_second in (1, 2, 3):
            for positions in ((0, 1), (1, 3)):
                address = c + 0x100 * count
                count += 1
                operands = [(ref.UNUSED, 0)] * 4
                operands[positions[0]] = (mode_first, address)
                operands[positions[1]] = (mode_second, address)
                case.task([(ref.WRITE, address)], exec_cycles=rng.randint(4, 20))
                case.task(operands, exec_cycles=rng.randint(4, 20))
                case.task([(ref.READ, address)], exec_cycles=4)
    case.offer()
    case.quiet(100)
    case.read(ref.REG_OPS_MERGED)

    # L3 and case 5: frees in pairs, many times
    d = 0x8_5000_0000
    for k in range(40):
        shape = k % 4
        if shape == 0:
            addresses = [d + 64 * n for n in range(4)]
        elif shape == 1:
            addresses = [d + 0x100 + 64 * n for n in range(2)]
        elif shape == 2:
            addresses = [d + 0x200, None, d + 0x240, None]
        else:
            addresses = [None, d + 0x300, None, d + 0x340]
        operands = [(ref.WRITE, x) if x is not None else (ref.UNUSED, 0) for x in addresses]
        case.task(operands, group=11, exec_cycles=4)
        case.task(operands, group=12, exec_cycles=4)
        case.task(operands, exec_cycles=4)
    case.offer()
    case.quiet(60)
    case.open(11)
    case.quiet(60)
    case.open(12)
    case.quiet(100)
    case.read(ref.REG_POOL_FREE)

    # B1: objects written once
    base = len(case.records)
    for i in range(640):
        case.task(reference_operands(base + i, False), exec_cycles=rng.randint(4, 44))
    case.offer()
    case.quiet(100)
    case.read(ref.REG_POOL_FREE)

    # M1: a read-write whose row read queues behind walk reads in its bank, with the next writer
    # done first, so its new version is freed in the cycle that the row read is queued. A held
    # reader keeps the old version mapped, and the row read carries its other consumer's release.
    upper = 0x1D2_C3B4
    address = line_at(1, 200, upper)
    case.task([(ref.WRITE, address)], exec_cycles=4)
    holder = case.task([(ref.READ, address)], group=3)
    case.offer()
    case.wait_held(holder)
    case.quiet(60)
    lines = [[line_at(1, 16 + 4 * k + n, upper) for n in range(4)] for k in range(6)]
    producers = [case.task([(ref.WRITE, x) for x in group], group=1, exec_cycles=4) for group in lines]
    for group in lines:
        case.task([(ref.READ, x) for x in group], exec_cycles=4)
    read_write = case.task([(ref.READ_WRITE, address)], group=2, exec_cycles=4)
    next_writer = case.task([(ref.WRITE, address)], exec_cycles=4)
    case.offer()
    case.wait_held(read_write)
    case.wait_held(producers[-1])
    case.wait_dispatched(next_writer)
    case.quiet(60)
    case.open(1)
    case.open(2)
    case.quiet(60)
    case.open(3)
    case.drain()
    case.close(2)
    case.close(3)

    # S1: a burst of retirements in one bank at the end of traffic, more than its retire credits
    # cover, so some wait for the sweep, and POOL_FREE is read 64 cycles after STATUS.IDLE
    burst = [case.task([(ref.WRITE, line_at(0, 8 * k + n, upper + 1)) for n in range(4)], group=3,
                       exec_cycles=4)
             for k in range(8)]
    case.offer()
    case.wait_held(burst[-1])
    case.open(3)
    case.idle_pool()
    case.drain()

    # case 4, O4 and O5: the sustained rate over both table halves
    case.emit("INTAKE_MODE", 0)
    start = len(case.records)
    while (case.records[-1]["task_id"] + 1) & (ref.SLOTS - 1) != 0:
        case.task([], exec_cycles=4)
    case.offer()
    case.quiet(60)
    start = len(case.records)
    case.segment()
    for i in range(1344):
        case.task(reference_operands(i, True))
    case.offer()
    case.emit("RATE", start + 256, start + 1280)

    # L4 and L5: each reset alone with traffic and an access pending
    case.quiet(100)
    case.segment()
    after = len(case.records)
    for i in range(120):
        case.task(reference_operands(i, True))
    case.reset_core(16, after, 1)
    case.offer()
    case.emit("POLL", 1)
    case.emit("WAIT_TAKEN", after + 60)
    case.emit("RESET_FABRIC", 8, 0)
    case.emit("POLL", 0)
    case.drain()

    # R3: a superseded version whose last read is released while its next writer still runs.
    # Revision B frees it there and revision A holds it until the next writer completes. The pool
    # is then filled, and revision B grants the freed version again to a held writer before the
    # next writer's completion arrives. Group 3 is still open from case S1.
    case.close(3)
    case.segment()
    upper = 0x2AC_8000
    bank = 1
    address = line_at(bank, 255, upper)
    first_writer = case.task([(ref.WRITE, address)], exec_cycles=4)
    reader = case.task([(ref.READ, address)], group=2, exec_cycles=4)
    next_writer = case.task([(ref.WRITE, address)], group=2, exec_cycles=4)
    case.offer()
    case.wait_dispatched(first_writer)
    case.wait_held(reader)
    case.wait_held(next_writer)
    case.quiet(60)
    case.read(ref.REG_POOL_FREE)
    case.push(reader)
    case.quiet(60)
    case.read(ref.REG_POOL_FREE)

    # Each fill task writes one line in every bank, and the bench offers as many as leave each
    # bank two versions short of its pool at any VERSIONS. The free count is then the same at
    # every VERSIONS, so it is read as a number, and one more write in the bank takes the last
    # free version in revision B and waits for a grant in revision A.
    reserve = 2 * ref.BANKS
    count = (case.versions - reserve) // ref.BANKS
    first = len(case.records)
    for row in range(count):
        case.task([(ref.WRITE, line_at(n, row, upper)) for n in range(ref.BANKS)], group=3,
                  exec_cycles=4)
    case.fill(first, count, ref.BANKS, reserve)
    case.quiet(100)
    case.read(ref.REG_POOL_FREE, case.model.pool_free(), case.model.pool_free())
    last_line = line_at(bank, 254, upper)
    case.task([(ref.WRITE, last_line)], group=3, exec_cycles=4)
    case.offer()
    case.quiet(100)
    case.read(ref.REG_POOL_FREE, case.model.pool_free(), case.model.pool_free())
    case.push(next_writer)
    case.quiet(60)
    case.read(ref.REG_POOL_FREE, case.model.pool_free(), case.model.pool_free())
    case.open(3)
    case.quiet(100)
    case.read(ref.REG_POOL_FREE)

    # Every line of the bank is read again. All of them retired, so no read waits. A next-writer
    # done that reached the reused version would have freed it without its map clear, and a read
    # of its line would then wait on a free version.
    case.segment()
    lines = [line_at(bank, row, upper) for row in range(count)] + [last_line]
    for k in range(0, len(lines), 4):
        case.task([(ref.READ, x) for x in lines[k:k + 4]], exec_cycles=4)
    case.offer()
    case.quiet(100)
    case.open(2)
    case.drain()

    throughput_review(case)


def throughput_review(case):
    """Cases of the second review, on the VST ordering of the throughput change."""
    rng = case.rng
    case.emit("INTAKE_MODE", 0)
    for group in (1, 2, 3, 4):
        case.close(group)

    # T1: the capacity check in every bank. Version A's twelve held readers keep the bank crowded,
    # so every read of B goes through the full lookup. B's fifteen readers must all be renamed,
    # the sixteenth waits for a release, and the seventeenth for a second one.
    for bank in range(4):
        upper = 0x2A5_1000 + bank
        crowd = line_at(bank, 40, upper)
        key = line_at(bank, 41, upper)
        case.task([(ref.WRITE, crowd)], exec_cycles=4)
        crowd_readers = [case.task([(ref.READ, crowd)], group=1) for _ in range(12)]
        writer = case.task([(ref.WRITE, key)], group=2)
        readers = [case.task([(ref.READ, key)], group=3) for _ in range(17)]
        case.offer()
        case.wait_held(crowd_readers[-1])
        case.wait_held(writer)
        case.quiet(60)
        case.push(writer)
        case.wait_held(readers[14])
        case.quiet(60)
        case.not_dispatched(readers[15])
        case.open(1)
        case.quiet(60)
        case.not_dispatched(readers[15])
        case.push(readers[0])
        case.wait_dispatched(readers[15])
        case.quiet(40)
        case.not_dispatched(readers[16])
        case.push(readers[1])
        case.wait_dispatched(readers[16])
        case.open(3)
        case.quiet(100)
        case.read(ref.REG_POOL_FREE)
        case.close(1)
        case.close(3)

    # T2: retirements past the retire credits in one bank while reads of the same versions are
    # renamed, so the release port waits for a credit on a row that the rename port names. The
    # reads come at every offset from 0 to 11 cycles after the writers complete.
    for offset in range(12):
        upper = 0x2A6_2000 + offset
        lines = [line_at(2, (32 * offset + n) % 256, upper) for n in range(32)]
        writers = [case.task([(ref.WRITE, lines[4 * k + n]) for n in range(4)], group=4,
                             exec_cycles=4) for k in range(8)]
        case.offer()
        case.wait_held(writers[-1])
        case.quiet(40)
        readers = [case.task([(ref.READ, lines[4 * k + n]) for n in range(4)], exec_cycles=4)
                   for k in range(8)]
        case.open(4)
        if offset:
            case.cycles(offset)
        case.offer()
        case.quiet(100)
        case.close(4)
    case.read(ref.REG_POOL_FREE)

    # T3: a read-write and a plain write with a predecessor in one task, both in bank 3, in bursts
    # of eight completions. The read-write's row read sends a REL_PRED that can reach the release
    # port between the two halves of the plain write's paired entry, and the new versions retire
    # past the credits.
    for round_ in range(6):
        upper = 0x2A7_3000 + round_
        first = [line_at(3, 64 + 2 * k, upper) for k in range(8)]
        second = [line_at(3, 65 + 2 * k, upper) for k in range(8)]
        for k in range(8):
            case.task([(ref.WRITE, first[k]), (ref.WRITE, second[k])], exec_cycles=4)
        case.offer()
        case.quiet(60)
        burst = []
        for k in range(8):
            if round_ % 2:
                burst.append(case.task([(ref.READ_WRITE, first[k])], group=4, exec_cycles=4))
                burst.append(case.task([(ref.WRITE, second[k])], group=4, exec_cycles=4))
            else:
                operands = [(ref.READ_WRITE, first[k]), (ref.WRITE, second[k])]
                if k % 2:
                    operands.reverse()
                burst.append(case.task(operands, group=4, exec_cycles=rng.choice((4, 6))))
        case.offer()
        case.wait_held(burst[-1])
        case.quiet(40)
        case.open(4)
        case.quiet(100)
        case.close(4)
    case.read(ref.REG_POOL_FREE)

    # T4: the case M1 shape in every bank, a read-write released after its next writer and after
    # the old version's other reader, with no other release work left, so the read-write's row
    # read and its REL_PRED are the last release work. POOL_FREE 64 cycles after STATUS.IDLE.
    for bank in range(4):
        upper = 0x2A8_4000 + bank
        address = line_at(bank, 90, upper)
        case.task([(ref.WRITE, address)], exec_cycles=4)
        holder = case.task([(ref.READ, address)], group=3)
        case.offer()
        case.wait_held(holder)
        case.quiet(60)
        read_write = case.task([(ref.READ_WRITE, address)], group=4, exec_cycles=4)
        next_writer = case.task([(ref.WRITE, address)], exec_cycles=4)
        case.offer()
        case.wait_held(read_write)
        case.wait_dispatched(next_writer)
        case.quiet(100)
        case.open(3)
        case.quiet(60)
        case.close(3)
        case.push(read_write)
        case.idle_pool()

    # T5: a chain of three waiters whose head is on operand 3 and whose next link is on
    # operand 1, with the row written back and pushed out of the row buffer by the fresh rows
    # of 24 held writers, so the walk reads the head from the macro. The writers are held
    # because versions that retire at once are granted again and hit their old rows. A lost
    # operand bit stops the walk early.
    for bank in range(4):
        upper = 0x2AA_6000 + bank
        address = line_at(bank, 100, upper)
        producer = case.task([(ref.WRITE, address)], group=2)
        waiters = [case.task([(ref.READ, address)], exec_cycles=4),
                   case.task([(ref.UNUSED, 0), (ref.READ, address)], exec_cycles=4),
                   case.task([(ref.UNUSED, 0), (ref.UNUSED, 0), (ref.UNUSED, 0), (ref.READ, address)],
                             exec_cycles=4)]
        case.offer()
        case.wait_held(producer)
        case.quiet(40)
        for k in range(24):
            case.task([(ref.WRITE, line_at(bank, 110 + k, upper))], group=4, exec_cycles=4)
        case.offer()
        case.quiet(100)
        case.push(producer)
        for index in waiters:
            case.wait_dispatched(index)
        case.open(4)
        case.quiet(60)
        case.close(4)

    # T6: every version of a bank read while the bank is crowded. Version A keeps ten held
    # readers, then 188 held writers take nearly the whole pool of the bank (192 versions at
    # VERSIONS 768), each followed by a reader, so the full lookup answers for each version.
    # A probe task behind them must be dispatched while the writers are still held, because a
    # read replayed for good would hold the map bank until its version retires.
    for bank in range(4):
        upper = 0x2AB_7000 + bank
        crowd = line_at(bank, 200, upper)
        case.task([(ref.WRITE, crowd)], exec_cycles=4)
        crowd_readers = [case.task([(ref.READ, crowd)], group=1) for _ in range(10)]
        case.offer()
        case.wait_held(crowd_readers[-1])
        readers = []
        for k in range(188):
            case.task([(ref.WRITE, line_at(bank, k, upper))], group=2, exec_cycles=4)
            readers.append(case.task([(ref.READ, line_at(bank, k, upper))], group=3,
                                     exec_cycles=4))
        case.offer()
        case.quiet(100)
        probe = case.task([(ref.WRITE, line_at(bank, 199, upper))], exec_cycles=4)
        case.offer()
        case.wait_dispatched(probe)
        case.open(2)
        for index in readers:
            case.wait_dispatched(index)
        case.open(3)
        case.open(1)
        case.quiet(100)
        case.read(ref.REG_POOL_FREE)
        case.close(1)
        case.close(2)
        case.close(3)
    case.drain()

    # V7: case M1 with the bank's pool empty and a writer waiting for a grant, in every bank. The
    # read-write's row read queues behind walk reads that wait for the wake queue, its new version
    # N is freed and granted to the writer at once, and N's new fresh row joins the FIFO right
    # behind the read. Two read-writes released just before it fill the predecessor queue, so the
    # read stage reads N's old row again while the fresh row waits at the head. The predecessor's
    # release must come from the old row, and the writer's reader must be woken from the new one.
    # Group 15 is still open from the early count cases.
    case.close(15)
    for bank in range(4):
        upper = 0x2AD_1000 + bank
        address = line_at(bank, 90, upper)
        others = [line_at(bank, 91 + k, upper) for k in range(2)]
        for line in [address] + others:
            case.task([(ref.WRITE, line)], exec_cycles=4)
            case.task([(ref.READ, line)], group=3)
        case.offer()
        case.quiet(60)
        lines = [[line_at(bank, 16 + 4 * k + n, upper) for n in range(4)] for k in range(6)]
        producers = [case.task([(ref.WRITE, x) for x in group], group=1, exec_cycles=4) for group in lines]
        for _ in range(2):
            for group in lines:
                case.task([(ref.READ, x) for x in group], group=4, exec_cycles=4)
        read_write = case.task([(ref.READ_WRITE, address)], group=2, exec_cycles=4)
        for line in others:
            case.task([(ref.READ_WRITE, line)], group=2, exec_cycles=4)
        next_writer = case.task([(ref.WRITE, address)], exec_cycles=4)
        case.offer()
        case.wait_held(read_write)
        case.wait_held(producers[-1])
        case.wait_dispatched(next_writer)
        case.quiet(60)

        # Held writers take every version of the bank that is still free.
        live = case.versions // ref.BANKS - len(case.model.free[bank])
        reserve = ref.BANKS * live
        count = (case.versions - reserve) // ref.BANKS
        first = len(case.records)
        for row in range(count):
            case.task([(ref.WRITE, line_at(bank, row, upper + 0x10))], group=4, exec_cycles=4)
        case.fill(first, count, ref.BANKS, reserve)
        case.quiet(100)
        late_line = line_at(bank, 250, upper + 0x20)
        writer = case.task([(ref.WRITE, late_line)], group=15, exec_cycles=4)
        reader = case.task([(ref.READ, late_line)], exec_cycles=4)
        case.offer()
        case.quiet(60)
        case.not_dispatched(writer)

        # Producers first, so that their walk reads are ahead of the read-writes' row reads.
        case.open(1)
        case.cycles(1)
        case.open(2)
        case.wait_held(writer)
        case.quiet(60)
        case.not_dispatched(reader)
        case.open(15)
        case.wait_dispatched(reader)
        case.open(4)
        case.quiet(100)
        case.read(ref.REG_POOL_FREE)
        case.open(3)
        case.quiet(100)
        case.read(ref.REG_POOL_FREE)
        for group in (1, 2, 3, 4, 15):
            case.close(group)
        case.drain()

    # V7 with a held predecessor queue, in every bank. The two read-writes ahead of T1 now free their
    # predecessors at REL_PRED, and read releases in both banks of the allocator half keep the bank's
    # free FIFO full, so those REL_PREDs wait for room. The predecessor queue then stays full for two
    # or more cycles while N's fresh row waits at the head. A fresh row that went to the macro in that
    # time would be read back by the stage, and T1's predecessor would never be released.
    for group in range(5, 13):
        case.close(group)
    for bank in range(4):
        upper = 0x2AE_1000 + bank
        address = line_at(bank, 90, upper)
        others = [line_at(bank, 91 + k, upper) for k in range(2)]
        case.task([(ref.WRITE, address)], exec_cycles=4)
        case.task([(ref.READ, address)], group=7)
        for line in others:
            case.task([(ref.WRITE, line)], exec_cycles=4)
            case.task([(ref.READ, line)], group=12)
        case.offer()
        case.quiet(60)

        # Read releases that free superseded versions, 24 in the bank and 32 in the other bank of its
        # allocator half. The first writers are held until every reader is renamed, or their versions
        # would retire first.
        burst_lines = [[line_at(bank, 120 + 4 * k + n, upper + 0x100) for n in range(4)] for k in range(6)]
        burst_lines += [[line_at(bank ^ 1, 120 + 4 * k + n, upper + 0x100) for n in range(4)] for k in range(8)]
        for group in burst_lines:
            case.task([(ref.WRITE, x) for x in group], group=8, exec_cycles=4)
        burst = [case.task([(ref.READ, x) for x in group], group=9, exec_cycles=4) for group in burst_lines]
        for group in burst_lines:
            case.task([(ref.WRITE, x) for x in group], exec_cycles=4)

        # V7's walk reads, read-writes and next writer
        lines = [[line_at(bank, 16 + 4 * k + n, upper) for n in range(4)] for k in range(6)]
        producers = [case.task([(ref.WRITE, x) for x in group], group=5, exec_cycles=4) for group in lines]
        for _ in range(2):
            for group in lines:
                case.task([(ref.READ, x) for x in group], group=10, exec_cycles=4)
        read_write = case.task([(ref.READ_WRITE, address)], group=6, exec_cycles=4)
        for line in others:
            case.task([(ref.READ_WRITE, line)], group=6, exec_cycles=4)
        next_writer = case.task([(ref.WRITE, address)], exec_cycles=4)
        case.offer()
        case.wait_held(read_write)
        case.wait_held(producers[-1])
        case.wait_dispatched(next_writer)
        case.quiet(60)
        case.open(8)
        case.wait_held(burst[-1])
        case.open(12)
        case.quiet(60)

        # Held writers take every version of the bank that is still free.
        live = case.versions // ref.BANKS - len(case.model.free[bank])
        reserve = ref.BANKS * live
        count = (case.versions - reserve) // ref.BANKS
        first = len(case.records)
        for row in range(count):
            case.task([(ref.WRITE, line_at(bank, row, upper + 0x10))], group=10, exec_cycles=4)
        case.fill(first, count, ref.BANKS, reserve)
        case.quiet(100)
        late_line = line_at(bank, 250, upper + 0x20)
        writer = case.task([(ref.WRITE, late_line)], group=11, exec_cycles=4)
        reader = case.task([(ref.READ, late_line)], exec_cycles=4)
        case.offer()
        case.quiet(60)
        case.not_dispatched(writer)

        # Producers first, then the read-writes and the read releases behind them.
        case.open(5)
        case.cycles(1)
        case.open(6)
        case.open(9)
        case.wait_held(writer)
        case.quiet(60)
        case.not_dispatched(reader)
        case.open(11)
        case.wait_dispatched(reader)
        case.open(10)
        case.quiet(100)
        case.read(ref.REG_POOL_FREE)
        case.open(7)
        case.quiet(100)
        case.read(ref.REG_POOL_FREE)
        for group in range(5, 13):
            case.close(group)
        case.drain()


def banks(case):
    rng = case.rng
    case.emit("INTAKE_MODE", 0)

    # posted writes to one way of map bank 1, four in a row
    # After reset, installs into empty sets alternate between the ways from way 0, so the odd lines
    # go to way 1. A second writer hits them there while the first is held, and its four posted
    # writes fill the buffer before the macro is free. The readers look the lines up after the
    # buffer has drained, and still wait for the second writer once the first has completed.
    lines = [line_at(1, 200 + k, 0x39_0000) for k in range(8)]
    first = [case.task([(ref.WRITE, x) for x in lines[4 * k:4 * k + 4]], group=12, exec_cycles=4)
             for k in range(2)]
    case.offer()
    case.wait_held(first[-1])
    case.quiet(60)
    second = case.task([(ref.WRITE, lines[k]) for k in range(1, 8, 2)], group=13, exec_cycles=4)
    case.offer()
    case.wait_held(second)
    case.quiet(60)
    readers = [case.task([(ref.READ, lines[k])], exec_cycles=4) for k in range(1, 8, 2)]
    case.offer()
    case.quiet(60)
    case.open(12)
    case.quiet(60)
    for index in readers:
        case.not_dispatched(index)
    case.open(13)
    for index in readers:
        case.wait_dispatched(index)
    case.close(12)
    case.close(13)
    case.quiet(60)

    # every set bit in every bank, with a held producer and the same tag one set away
    upper = 0x2A5_A5A5
    producers = []
    for bank in range(4):
        for bit in range(8):
            for row in (1 << bit, 0xFF ^ (1 << bit)):
                address = line_at(bank, row, upper)
                assert ref.map_location(address) == (bank, row)
                producers.append((case.task([(ref.WRITE, address)], group=1, exec_cycles=4),
                                  address, line_at(bank, row ^ (1 << bit), upper)))
    case.offer()
    case.wait_held(producers[-1][0])
    waiting = []
    free = []
    for _, address, other in producers:
        waiting.append(case.task([(ref.READ, address)], exec_cycles=4))
        free.append(case.task([(ref.READ, other), (ref.WRITE, other ^ (1 << 40))], exec_cycles=4))
    case.offer()
    for index in free:
        case.wait_dispatched(index, within=2000)
    for index in waiting:
        case.not_dispatched(index)
    case.open(1)
    for index in waiting:
        case.wait_dispatched(index)
    case.close(1)
    case.quiet(100)
    case.read(ref.REG_POOL_FREE)

    # one descriptor a cycle with one or two operands, and one every two cycles with four
    for width, cycles in ((1, 1), (2, 1), (4, 2)):
        first = len(case.records)
        for k in range(96):
            case.task([(ref.WRITE, line_at((k + n) % 4, k % 64, 0x31_0000 + n)) for n in range(width)],
                      exec_cycles=4)
        case.offer()
        case.emit("PACE", first + 16, first + 80, 64 * cycles + 16)
        case.quiet(100)

    # four operands of each descriptor in one bank
    for bank in range(4):
        first = len(case.records)
        for k in range(64):
            reads = [line_at(bank, (4 * k + n) % 256, 0x32_0000 + bank) for n in range(2)]
            writes = [line_at(bank, (4 * k + 2 + n) % 256, 0x33_0000 + bank) for n in range(2)]
            case.task([(ref.READ, reads[0]), (ref.WRITE, writes[0]), (ref.READ, reads[1]),
                       (ref.WRITE, writes[1])], exec_cycles=4)
        case.offer()
        case.emit("PACE", first + 8, first + 56, 48 * 10)
        case.quiet(100)
    case.read(ref.REG_POOL_FREE)

    # readers pushed on each new version while the bank goes on granting
    for bank in range(4):
        pairs = []
        for k in range(40):
            address = line_at(bank, (37 * k + 5) % 256, 0x34_0000 + bank)
            writer = case.task([(ref.WRITE, address)], group=2, exec_cycles=rng.randint(4, 12))
            pairs.append((writer, case.task([(ref.READ, address)], exec_cycles=4)))
        case.offer()
        case.wait_held(pairs[-1][0])
        for _, reader in pairs:
            case.not_dispatched(reader)
        case.open(2)
        for _, reader in pairs:
            case.wait_dispatched(reader)
        case.close(2)
        case.quiet(60)
    case.read(ref.REG_POOL_FREE)

    # each bank's pool to its last versions, with a reader waiting on every version, then a few
    # versions freed from one part of each bitmap word and taken again
    for bank, shift in ((0, 0), (1, 0), (2, 0), (3, 0), (1, 6), (2, 6), (3, 6)):
        first = len(case.records)
        for k in range(0, 256, 2):
            addresses = [line_at(bank, k + n, 0x35_0000 + 0x10 * bank + shift) for n in range(2)]
            freed = (k % 32) // 4 == (k // 32 + shift) % 8 and k % 4 == 0
            case.task([(ref.WRITE, x) for x in addresses], group=8 if freed else 3, exec_cycles=4)
            case.task([(ref.READ, x) for x in addresses], exec_cycles=4)
        case.fill(first, 256, 4, 8)
        last = [case.task([(ref.WRITE, line_at(bank, k, 0x35_0008 + 0x10 * bank + shift))], group=3,
                          exec_cycles=4) for k in range(2)]
        case.offer()
        for index in last:
            case.wait_dispatched(index, within=3000)
        case.quiet(60)
        case.open(8)
        case.quiet(100)
        again = [case.task([(ref.WRITE, line_at(bank, k, 0x35_0009 + 0x10 * bank + shift))], group=3,
                           exec_cycles=4) for k in range(12)]
        case.offer()
        for index in again:
            case.wait_dispatched(index, within=3000)
        case.close(8)
        case.open(3)
        case.quiet(100)
        case.close(3)
        case.read(ref.REG_POOL_FREE)

    # bursts of retirements in every bank, then the addresses again
    for bank in range(4):
        lines = [line_at(bank, (11 * k + 3) % 256, 0x36_0000 + bank) for k in range(120)]
        for k in range(30):
            case.task([(ref.WRITE, lines[4 * k + n]) for n in range(4)], group=4, exec_cycles=4)
        case.offer()
        case.quiet(60)
        case.open(4)
        for k in range(30):
            case.task([(ref.READ, lines[4 * k + n]) for n in range(2)] +
                      [(ref.WRITE, lines[4 * k + 2 + n]) for n in range(2)], exec_cycles=4)
        case.offer()
        case.close(4)
        case.quiet(100)
        writers = [case.task([(ref.WRITE, lines[4 * k + n]) for n in range(4)], group=5, exec_cycles=4)
                   for k in range(0, 30, 3)]
        readers = [case.task([(ref.READ, lines[4 * k + n]) for n in (1, 3)], exec_cycles=4)
                   for k in range(0, 30, 3)]
        case.offer()
        case.wait_held(writers[-1])
        for index in readers:
            case.not_dispatched(index)
        case.open(5)
        for index in readers:
            case.wait_dispatched(index)
        case.close(5)
        case.quiet(100)
        case.read(ref.REG_POOL_FREE)

    # writes into sets whose ways hold ready and unready versions
    for bank in range(4):
        row = (29 * bank + 7) % 256
        tags = [line_at(bank, row, 0x37_0000 + k) for k in range(6)]
        spare = [line_at(bank, (row + 1 + k) % 256, 0x37_0100 + k) for k in range(4)]
        case.task([(ref.WRITE, tags[0])], exec_cycles=4)
        case.task([(ref.READ, tags[0])], group=9, exec_cycles=4)
        case.task([(ref.WRITE, tags[1])], group=6, exec_cycles=4)
        case.offer()
        case.quiet(60)
        case.mark_evictions()
        case.task([(ref.WRITE, tags[2])], group=6, exec_cycles=4)
        case.offer()
        case.quiet(60)
        case.read_evictions()
        reader = case.task([(ref.READ, tags[2]), (ref.READ, tags[1])], exec_cycles=4)
        case.task([(ref.WRITE, tags[3]), (ref.WRITE, spare[0])], group=6, exec_cycles=4)
        case.task([(ref.WRITE, tags[4]), (ref.WRITE, spare[1])], group=6, exec_cycles=4)
        blocked = case.task([(ref.WRITE, tags[5]), (ref.READ, tags[3])], exec_cycles=4)
        case.offer()
        case.quiet(100)
        case.not_dispatched(reader)
        case.not_dispatched(blocked)
        case.open(6)
        case.wait_dispatched(blocked)
        case.wait_dispatched(reader)
        case.open(9)
        case.quiet(60)
        case.close(6)
        case.close(9)
        case.quiet(100)
        case.read(ref.REG_POOL_FREE)
    case.emit("CHECK_COUNTS")

    # chains whose head waiter is operand 1 or 3 of its task, walked after their rows went back to
    # the macro, and retire reads of such rows after the old head's slot took a new waiting task
    for bank in range(4):
        upper = 0x38_0000 + bank
        heads = []
        for position in (1, 3):
            address = line_at(bank, 64 + position, upper)
            producer = case.task([(ref.WRITE, address)], group=10, exec_cycles=4)
            first = case.task([(ref.READ, address)], exec_cycles=4)
            operands = [(ref.READ, line_at((bank + 1) % 4, 64 + n, upper)) for n in range(4)]
            operands[position] = (ref.READ, address)
            heads.append((producer, first, case.task(operands, exec_cycles=4)))
        address = line_at(bank, 80, upper)
        producer = case.task([(ref.WRITE, address)], group=10, exec_cycles=4)
        holder = case.task([(ref.READ, address)], group=11, exec_cycles=4)
        head = case.task([(ref.UNUSED, 0), (ref.READ, address)], exec_cycles=4)
        case.offer()
        case.wait_held(producer)
        case.quiet(60)
        case.push(producer)
        case.wait_held(holder)
        case.wait_dispatched(head)

        # every row of the buffer taken by new versions of the bank
        for k in range(24):
            case.task([(ref.WRITE, line_at(bank, 96 + 4 * k + n, upper)) for n in range(4)],
                      exec_cycles=4)
        case.offer()
        case.quiet(100)

        for producer, first, last in heads:
            case.not_dispatched(first)
            case.not_dispatched(last)
            case.push(producer)
            case.wait_dispatched(first, within=2000)
            case.wait_dispatched(last, within=2000)

        blocker = case.task([(ref.WRITE, line_at(bank, 81, upper))], group=10, exec_cycles=4)
        waiter = case.task([(ref.UNUSED, 0), (ref.READ, line_at(bank, 81, upper))], exec_cycles=4,
                           task_id=case.records[head]["task_id"] ^ (1 << 40))
        case.offer()
        case.wait_held(blocker)
        case.quiet(60)
        case.not_dispatched(waiter)
        case.push(holder)
        case.quiet(60)
        case.not_dispatched(waiter)
        case.push(blocker)
        case.wait_dispatched(waiter, within=2000)
        case.quiet(60)
        case.read(ref.REG_POOL_FREE)
    case.emit("CHECK_COUNTS")

    # completions at and after the edge of a flit, for its slot and for the slot 32 above
    base = case.id_base & ~0x1FF
    flit_slots = [slot for slot in range(0x180) if not slot & 0x20][:96]
    held = {}
    for item, slot in enumerate(flit_slots):
        if item % 2:
            held[item] = case.task([], group=7, exec_cycles=4, task_id=base + 0x10000 + (slot | 0x20))
    case.offer()
    case.wait_held(held[95])
    case.credit_return(False)
    for n in range(case.credits):
        case.task([], exec_cycles=4, task_id=base + 0x20000 + 0x1F0 + n)
    case.offer()
    case.quiet(40)
    for item, slot in enumerate(flit_slots):
        task_id = base + 0x40000 + slot
        case.task([], exec_cycles=4, task_id=task_id)
        case.offer()
        case.quiet(20)
        tag = case.tag(held[item], flip=1) if item % 2 else (task_id ^ 0x200) & 0xFFF
        case.model.credits += 1
        case.emit("CREDIT_CPL", tag, (item // 8) % 12)
        case.settle()
    case.credit_return(True)
    case.open(7)
    case.quiet(100)
    case.emit("CHECK_COUNTS")

    # read-write chains on four lines of each bank
    # Each read-write pushes on the version that the task before made, and its fresh row goes into
    # the row buffer beside that push at the head of the macro FIFO. The FIFO then carries out four
    # ops a task, and the map bank needs at most 6 cycles a task (four lookups, and four installs
    # written two a cycle in cycles without a lookup). A fresh row that takes its own turn at the
    # head makes 8 ops a task, so the bound is 6 cycles a task. The chain is held in its group, so
    # that no completion puts a row read at the head during the count.
    for bank in range(4):
        first = len(case.records)
        lines = [line_at(bank, 16 * n + 3, 0x3A_0000 + bank) for n in range(4)]
        for k in range(40):
            case.task([(ref.READ_WRITE, x) for x in lines], group=14, exec_cycles=4)
        case.offer()
        case.emit("PACE", first + 4, first + 36, 32 * 6 + 16)
        case.quiet(60)
        case.open(14)
        case.quiet(100)
        case.close(14)
    case.read(ref.REG_POOL_FREE)
    case.drain()


RUNS = dict(workload=(workload, 0, "reference mix, recurring and then written once, intake offered every cycle"),
            stream=(stream, None, "reference mix on objects written once"),
            latency=(latency, None, "intake and wake latency without contention"),
            chains=(chains, None, "dependence chains and the completion-to-rename window"),
            readwrite=(readwrite, None, "read-write operands and merging"),
            capacity=(capacity, None, "credits, slots, pool and map capacity"),
            errors=(errors, None, "dropped completions and the error log"),
            reset_core=(reset_core, None, "core reset alone in mid-traffic"),
            reset_fabric=(reset_fabric, None, "fabric reset alone in mid-traffic"),
            ahb=(ahb, None, "register access and control bits"),
            review=(review, None, "plan review cases"),
            banks=(banks, None, "every bank: set bits, pool limits, retirement bursts and the flit edge"))


# The stream run takes the core run times of seed 110. In VST bank 0 alone, fresh rows that queue behind a
# push, instead of going into the row buffer beside it, cost 14 intake cycles there and none on seed 1.
DRAWS = dict(stream=110)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                       "..", "tests", "cases"))
    parser.add_argument("--seed", type=int)
    parser.add_argument("--revision", choices=("A", "B"), default="A")
    parser.add_argument("--versions", type=int, default=1024)
    parser.add_argument("--credits", type=int, default=8)
    parser.add_argument("runs", nargs="*")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for number, (name, (builder, id_base, title)) in enumerate(RUNS.items()):
        if args.runs and name not in args.runs:
            continue
        seed = DRAWS.get(name, 1) if args.seed is None else args.seed
        case = Case(name, seed * 1000 + number, args.revision, args.versions, args.credits,
                    id_base=id_base)
        result = builder(case)
        case.write_file(os.path.join(args.out, f"{name}.hex"), title)
        note = f", {result}" if result is not None else ""
        print(f"{name}: {len(case.records)} tasks, {len(case.script)} steps{note}")


if __name__ == "__main__":
    main()
