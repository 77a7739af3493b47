#!/usr/bin/env python3
import argparse
import collections
import heapq
import random
import sys

WINDOW_ENTRIES = 8
SLOTS = 512
SETS = 256
BANKS = 4


# ADDRESS HASH

def hash_address(address):
    index = ((address >> 6) ^ (address >> 16) ^ (address >> 26)) & 0x3FF
    index ^= (address >> 36) & 0x3F
    tag = ((address >> 16) << 6) | (address & 0x3F)
    return index & 3, index >> 2, tag & 0xFFFFFFFF


# QUEUES

# An item is seen one cycle after its push. With registered room the producer
# sees the count at the start of the cycle, so a pop frees an entry only for
# the next cycle.
class Queue:

    def __init__(self, model, name, capacity, registered_room=True):
        self.model = model
        self.name = name
        self.capacity = capacity
        self.registered_room = registered_room
        self.items = collections.deque()
        self.start_count = 0
        self.pushed = 0
        self.peak = 0
        model.queues.append(self)

    def begin(self):
        self.start_count = len(self.items)
        self.pushed = 0

    def room(self, count=1):
        if self.registered_room:
            used = self.start_count + self.pushed
        else:
            used = len(self.items)
        return self.capacity - used >= count

    def push(self, item):
        assert self.room(), self.name
        self.items.append((self.model.cycle, item))
        self.pushed += 1

    def head(self):
        if self.items and self.items[0][0] < self.model.cycle:
            return self.items[0][1]
        return None

    def pop(self):
        return self.items.popleft()[1]

    def visible(self):
        return [item for cycle, item in self.items if cycle < self.model.cycle]

    def __len__(self):
        return len(self.items)

    def end(self):
        if self.model.measuring:
            self.peak = max(self.peak, len(self.items))


# WORKLOAD

class Workload:
    def __init__(self, pattern, distance, seed):
        self.pattern = pattern
        self.distance = distance
        self.random = random.Random(seed)
        self.addresses = {}

    def address(self, stream, index):
        base = 0x0100_0000 if stream == 0 else 0x0800_0000
        if self.pattern == "recurring":
            return base + 64 * (index % 64)
        if self.pattern == "once":
            return base + 64 * index
        key = (stream, index % 64 if self.pattern == "random-recurring" else index)
        if key not in self.addresses:
            self.addresses[key] = self.random.getrandbits(42)
        return self.addresses[key]

    def task(self, number):
        operands = []
        producer = number - self.distance
        for stream in (0, 1):
            if producer >= 0:
                operands.append((1, self.address(stream, producer)))
            else:
                operands.append((0, 0))
        for stream in (0, 1):
            operands.append((2, self.address(stream, number)))
        return operands


# STATISTICS

class Statistics:
    def __init__(self):
        self.busy = collections.Counter()

    def count(self, name, amount=1):
        self.busy[name] += amount


# INTAKE AND RENAME LANES

class Task:
    def __init__(self, number, operands):
        self.number = number
        self.slot = number % SLOTS
        self.operands = []
        for mode, address in merge_operands(operands):
            bank, set_index, tag = hash_address(address)
            self.operands.append({"mode": mode, "address": address, "bank": bank, "set": set_index, "tag": tag})
        self.intake_cycle = None
        self.dispatch_cycle = None
        self.completion_cycle = None
        self.producers = []


def merge_operands(operands):
    merged = [list(operand) for operand in operands]
    for first in range(4):
        for second in range(first + 1, 4):
            if merged[first][0] and merged[second][0] and merged[first][1] == merged[second][1]:
                merged[first][0] |= merged[second][0]
                merged[second][0] = 0
    return [tuple(operand) for operand in merged]


class Rename:
    def __init__(self, model):
        self.model = model
        self.window = [None] * model.options.window
        self.stage = None
        self.stage_entry = None
        self.stage_next = 0
        self.peak_window = 0

    def free_entry(self):
        for index, entry in enumerate(self.window):
            if entry is None:
                return index
        return None

    def lanes(self):
        model = self.model
        sent = 0
        task = self.stage
        if task is not None and self.stage_entry is None:
            index = self.free_entry()
            if index is not None:
                self.stage_entry = index
                self.window[index] = {"task": task, "results": {}, "links": set(), "waits": {}}
                model.wake.start(task.slot)
                model.slot_task[task.slot] = task
        if task is not None and self.stage_entry is not None:
            pending = [k for k in range(4) if k >= self.stage_next and task.operands[k]["mode"]]
            pair = pending[:2]
            banks = collections.Counter(task.operands[k]["bank"] for k in pair)
            if all(model.maps[bank].rename_queue.room(count) for bank, count in banks.items()):
                for k in pair:
                    operand = task.operands[k]
                    model.maps[operand["bank"]].rename_queue.push(
                        {"kind": "rename", "window": self.stage_entry, "op": k, "slot": task.slot,
                         "mode": operand["mode"], "set": operand["set"], "tag": operand["tag"]})
                    self.stage_next = k + 1
                    sent += 1
                if len(pending) <= 2:
                    self.stage = None
        if model.measuring:
            model.stats.count("rename lanes", sent / 2)
            if sent < 2:
                model.lost_cycles += 1
        return self.stage is None

    def load(self, task):
        self.stage = task
        self.stage_entry = None
        self.stage_next = 0

    def result(self, window, op, entry, pushed):
        record = self.window[window]
        record["results"][op] = entry
        if pushed:
            record["waits"][op] = True

    def link(self, window, op, link):
        record = self.window[window]
        record["links"].add(op)
        self.model.links[(record["task"].slot, op)] = link

    def complete(self):
        model = self.model
        for index, record in enumerate(self.window):
            if record is None or index == self.stage_entry and self.stage is not None:
                continue
            task = record["task"]
            used = [k for k in range(4) if task.operands[k]["mode"]]
            if all(k in record["results"] for k in used) and all(k in record["links"] for k in record["waits"]):
                model.entries[task.slot] = record["results"]
                model.table_requests[task.slot & 1].append(("write", task.slot))
                model.wake.load(task.slot, len(record["waits"]))
                self.window[index] = None
                if index == self.stage_entry:
                    self.stage_entry = None
                return

    def lookup(self, slot):
        for record in self.window:
            if record is not None and record["task"].slot == slot:
                return True
        return False

    def occupancy(self):
        if self.model.measuring:
            self.peak_window = max(self.peak_window, sum(record is not None for record in self.window))


class Intake:
    def __init__(self, model, workload):
        self.model = model
        self.workload = workload
        self.next_number = 0
        self.fifo = collections.deque()
        self.head = None
        self.enabled = True

    def step(self, rename_free):
        model = self.model
        if rename_free and self.head is not None:
            slot = self.head.slot
            if model.wake.state[slot] == "idle":
                model.rename.load(self.head)
                self.head = None
        if self.head is None and self.fifo:
            self.head = self.fifo.popleft()
        if self.enabled and len(self.fifo) < 2:
            task = Task(self.next_number, self.workload.task(self.next_number))
            task.intake_cycle = model.cycle
            model.tasks.append(task)
            model.golden(task)
            self.fifo.append(task)
            self.next_number += 1
            if model.measuring:
                model.tasks_measured += 1


# MAP BANK

class MapBank:
    def __init__(self, model, bank, options):
        self.model = model
        self.bank = bank
        self.options = options
        self.rename_queue = Queue(model, "map rename queue", options.rename_queue)
        self.clear_queue = Queue(model, "map clear queue", 4)
        self.posted = Queue(model, "map posted writes", 4, registered_room=False)
        self.output = Queue(model, "map output register", 1, registered_room=False)
        self.ways = [[None] * SETS for _ in range(2)]
        self.overflow = [None, None]
        self.compare_stage = None
        self.replay = None
        self.toggle = 0
        self.peak_overflow = 0

    def evictable(self, version):
        return self.model.vst[version & 3].evictable(version)

    def entry(self, select, set_index):
        if select < 2:
            return self.ways[select][set_index]
        item = self.overflow[select - 2]
        if item is not None and item[0] == set_index:
            return item[1:]
        return None

    def install(self, select, set_index, tag, version):
        if select < 2:
            self.ways[select][set_index] = (tag, version) if tag is not None else None
            self.posted.push(select)
        else:
            self.overflow[select - 2] = (set_index, tag, version) if tag is not None else None

    def overflow_free(self, select):
        return self.overflow[select - 2] is None

    def compare(self, op):
        model = self.model
        set_index = op["set"]
        if op["kind"] == "clear":
            version, location = op["version"], op["location"]
            select = location & 3
            cleared = False
            current = self.entry(select, location >> 2)
            if current is not None and current[1] == version:
                self.install(select, location >> 2, None, None)
                cleared = True
            return {"kind": "recheck", "version": version, "cleared": cleared}
        hit = None
        for select in range(4):
            current = self.entry(select, set_index)
            if current is not None and current[0] == op["tag"]:
                hit = select
        old = self.entry(hit, set_index)[1] if hit is not None else None
        result = dict(op)
        result.update(kind="rename", v=old, n=None, e=None)
        if op["mode"] == 1:
            return result
        grants = model.alloc.grants[self.bank]
        grant = grants.head()
        if grant is None:
            model.stats.count(f"map{self.bank} grant stalls")
            return None
        evicted = None
        if hit is not None:
            place = hit
        else:
            place = None
            order = (self.toggle, 1 - self.toggle) if self.options.alternate_ways else (0, 1)
            for select in order:
                if self.ways[select][set_index] is None:
                    place = select
                    self.toggle ^= 1
                    break
            if place is None:
                for select in (0, 1):
                    if self.evictable(self.ways[select][set_index][1]):
                        place = select
                        evicted = self.ways[select][set_index][1]
                        break
            if place is None:
                for select in (2, 3):
                    if self.overflow_free(select):
                        place = select
                        break
            if place is None:
                for select in (2, 3):
                    if self.evictable(self.overflow[select - 2][2]):
                        place = select
                        evicted = self.overflow[select - 2][2]
                        break
            if place is None:
                model.stats.count(f"map{self.bank} full-set stalls")
                return None
        if place < 2 and not self.posted.room():
            return None
        grants.pop()
        model.alloc.take(self.bank)
        self.install(place, set_index, op["tag"], grant)
        if evicted is not None:
            model.evictions += 1
        result.update(n=grant, e=evicted, location=(set_index << 2) | place)
        return result

    def step(self):
        model = self.model
        measuring = model.measuring
        read = False
        self.posted_written = False

        # M1 compare
        replayed = False
        if self.compare_stage is not None and self.output.room():
            op = self.compare_stage
            result = self.compare(op)
            if result is None:
                self.replay = op
                replayed = True
            else:
                self.output.push(result)
            self.compare_stage = None

        # M0 pick and read
        if self.compare_stage is None and not (len(self.posted) == self.posted.capacity):
            op = None
            if self.clear_queue.head() is not None:
                op = self.clear_queue.pop()
                vst = model.vst[self.bank]
                if vst.clear_credits is not None:
                    vst.clear_credits += 1
                    vst.credits_taken -= 1
            elif replayed:
                read = self.rename_queue.head() is not None
                if measuring and read:
                    model.stats.count(f"map{self.bank} squashed reads")
            elif self.replay is not None:
                op, self.replay = self.replay, None
            elif self.rename_queue.head() is not None:
                op = self.rename_queue.pop()
            if op is not None:
                self.compare_stage = op
                read = True

        # posted writes in cycles without a lookup; a held M1 op keeps them, or its overlay would miss one
        if not read and self.compare_stage is None:
            self.write_posted()
        if measuring and read:
            model.stats.count(f"map{self.bank} lookups")
        if measuring:
            model.stats.count(f"map{self.bank} port busy", 1 if read or self.posted_written else 0)
        if measuring:
            self.peak_overflow = max(self.peak_overflow, sum(item is not None for item in self.overflow))

    def write_posted(self):
        writes = 2 if self.options.posted_both_ways else 1
        used = set()
        for _ in range(writes):
            items = self.posted.visible()
            choice = None
            for position, way in enumerate(items):
                if way not in used:
                    choice = position
                    break
            if choice is None:
                break
            if choice != 0:
                # a later entry of the other way may go first, the overlay keeps the newest
                cycle, way = self.posted.items[choice]
                del self.posted.items[choice]
            else:
                way = self.posted.pop()
            used.add(way)
            self.posted_written = True
            if self.model.measuring:
                self.model.stats.count(f"map{self.bank} posted writes")


# VERSION STATE TABLE BANK

class VstBank:
    def __init__(self, model, bank, rows, options):
        self.model = model
        self.bank = bank
        self.revision = options.revision
        self.buffer_rows = options.row_buffer
        self.read_allocates = not options.row_reads_bypass
        self.clear_credits = 4 if options.clear_credits else None
        self.alloc = [False] * rows
        self.ready = [False] * rows
        self.current = [False] * rows
        self.next_done = [False] * rows
        self.count = [0] * rows
        self.waiters = [False] * rows
        self.retiring = [False] * rows
        self.rows = {}
        self.macro_fifo = Queue(model, "vst macro fifo", 8)
        self.release_queue = Queue(model, "vst release queue", 8)
        self.pred_queue = Queue(model, "vst pred queue", 2)
        self.row_buffer = collections.OrderedDict()
        self.lookup_stage = None
        self.process_stage = None
        self.reserved = 0
        self.fresh_last = options.fresh_rows_last
        self.last_data = None
        self.peak_dirty = 0

    def evictable(self, version):
        row = version >> 2
        return self.alloc[row] and self.ready[row]

    # STATUS TESTS

    def free_test(self, row):
        if self.revision == "A":
            ok = self.alloc[row] and self.ready[row] and self.next_done[row] and not self.current[row]
        else:
            ok = self.alloc[row] and self.ready[row] and not self.current[row]
        return ok and not self.retiring[row] and self.count[row] == 0

    def retire_test(self, row):
        return (self.alloc[row] and self.ready[row] and self.current[row]
                and not self.retiring[row] and self.count[row] == 0)

    def credit(self):
        return self.clear_credits is None or self.clear_credits - self.credits_taken > 0

    credits_taken = 0

    def free(self, row):
        assert self.alloc[row], "version freed twice"
        self.alloc[row] = False
        self.model.alloc.free_fifos[self.bank].push(row * 4 + self.bank)
        self.row_buffer.pop(row, None)

    # ROW BUFFER

    def victim(self):
        if len(self.row_buffer) + self.reserved < self.buffer_rows:
            return True
        pinned = {stage[0]["version"] >> 2 for stage in (self.lookup_stage, self.process_stage) if stage is not None}
        for row, line in self.row_buffer.items():
            if not line["dirty"] and row not in pinned:
                del self.row_buffer[row]
                return True
        return False

    def insert_row(self, row, data, dirty):
        self.row_buffer[row] = {"dirty": dirty, "data": data}
        self.row_buffer.move_to_end(row)

    # MACRO PIPELINE

    def macro_step(self):
        model = self.model
        port = False

        # process stage
        if self.process_stage is not None:
            op, source, snapshot = self.process_stage
            row = op["version"] >> 2
            allocate = self.read_allocates or op["kind"] == "push"
            if source == "macro" and allocate and row not in self.row_buffer:
                self.insert_row(row, snapshot, False)
                self.reserved -= 1
                source = "buffer"
            if source == "forward" and row not in self.row_buffer:
                snapshot = self.last_data
                if op["kind"] == "push":
                    self.reserved -= 1
            if self.process(op, snapshot):
                self.process_stage = None
                if row in self.row_buffer:
                    self.row_buffer.move_to_end(row)
                    self.last_data = self.row_buffer[row]["data"]
                else:
                    self.last_data = snapshot

        # lookup stage
        if self.lookup_stage is not None and self.process_stage is None:
            self.process_stage, self.lookup_stage = self.lookup_stage, None
        op = self.macro_fifo.head()
        if op is not None and self.lookup_stage is None:
            row = op["version"] >> 2
            waiting = self.process_stage[0]["version"] >> 2 if self.process_stage is not None else None
            if row == waiting:
                previous = self.process_stage[0]
                if op["kind"] == "push" and not (self.read_allocates or previous["kind"] == "push"):
                    if self.victim():
                        self.reserved += 1
                        self.lookup_stage = (self.macro_fifo.pop(), "forward", None)
                else:
                    self.lookup_stage = (self.macro_fifo.pop(), "forward", None)
            elif row in self.row_buffer:
                self.lookup_stage = (self.macro_fifo.pop(), "buffer", self.row_buffer[row]["data"])
            else:
                allocate = self.read_allocates or op["kind"] == "push"
                if not allocate or self.victim():
                    if allocate:
                        self.reserved += 1
                    self.lookup_stage = (self.macro_fifo.pop(), "macro", self.rows[row])
                    port = True
                    if model.measuring:
                        model.stats.count(f"vst{self.bank} macro reads")

        # write-back in a cycle without a read
        full = len(self.row_buffer) + self.reserved >= self.buffer_rows and all(
            line["dirty"] for line in self.row_buffer.values())
        if not port:
            order = list(self.row_buffer.items())
            if self.fresh_last:
                order.sort(key=lambda item: not (self.ready[item[0]] or self.waiters[item[0]]))
            for row, line in order:
                if line["dirty"] and (full or not self.fresh_last or self.ready[row] or self.waiters[row]
                                      or len(self.row_buffer) + self.reserved >= self.buffer_rows):
                    line["dirty"] = False
                    self.rows[row] = line["data"]
                    port = True
                    if model.measuring:
                        model.stats.count(f"vst{self.bank} macro writes")
                        if full:
                            model.stats.count(f"vst{self.bank} forced write-backs")
                    break
        if model.measuring:
            model.stats.count(f"vst{self.bank} macro port", 1 if port else 0)
            self.peak_dirty = max(self.peak_dirty, sum(line["dirty"] for line in self.row_buffer.values()))

    def process(self, op, read_data=None):
        model = self.model
        row = op["version"] >> 2
        line = self.row_buffer.get(row)
        data = line["data"] if line is not None else read_data
        assert data is not None, op
        if op["kind"] == "push":
            old = data["head"]
            data = dict(data)
            data["head"] = (op["slot"], op["op"], old is not None)
            if line is None:
                assert len(self.row_buffer) < self.buffer_rows + self.reserved
                self.insert_row(row, data, True)
            else:
                line["data"] = data
                line["dirty"] = True
            model.link_events.append((op["window"], op["op"], old))
        else:
            wake = op["walk"] and data["head"] is not None
            if wake and not model.wake.fifos[self.bank].room():
                return False
            if op["retire"] and not model.maps[self.bank].clear_queue.room():
                assert self.clear_credits is None
                return False
            if op["rw"] and data["pred"] is not None and not self.pred_queue.room():
                return False
            if wake:
                model.wake.fifos[self.bank].push(data["head"])
            if op["retire"]:
                if self.clear_credits is not None:
                    self.clear_credits -= 1
                model.maps[self.bank].clear_queue.push(
                    {"kind": "clear", "version": op["version"], "location": data["location"], "set": data["location"] >> 2})
            if op["rw"] and data["pred"] is not None:
                self.pred_queue.push({"kind": "pred", "version": data["pred"]})
        if model.measuring:
            model.stats.count(f"vst{self.bank} macro ops")
        return True

    # RELEASE PORT

    def release_step(self):
        model = self.model
        source = self.pred_queue if self.pred_queue.head() is not None else self.release_queue
        op = source.head()
        if op is None:
            return
        free_room = model.alloc.free_fifos[self.bank].room(2)
        fifo_room = self.macro_fifo.room()
        row = op["version"] >> 2
        kind = op["kind"]
        if kind == "nwd" and self.revision == "B":
            source.pop()
            return
        if kind == "read":
            count = self.count[row] - 1
            frees = self.alloc[row] and self.ready[row] and count == 0 and not self.current[row] \
                and not self.retiring[row] and (self.next_done[row] or self.revision == "B")
            retires = not frees and self.alloc[row] and self.ready[row] and self.current[row] \
                and not self.retiring[row] and count == 0
            if frees and not free_room or retires and not (fifo_room and self.credit()):
                return
            self.count[row] = count
            if frees:
                self.free(row)
            elif retires:
                self.retiring[row] = True
                self.credits_taken += 1 if self.clear_credits is not None else 0
                self.macro_fifo.push({"kind": "read", "version": op["version"], "walk": False, "retire": True, "rw": False})
        elif kind == "write":
            ready = self.ready[row]
            self.ready[row] = True
            retire = self.retire_test(row)
            frees = self.free_test(row)
            needs_read = self.waiters[row] or op["rw"] or retire
            if needs_read and not fifo_room or frees and not free_room or retire and not self.credit():
                self.ready[row] = ready
                return
            if needs_read:
                self.macro_fifo.push({"kind": "read", "version": op["version"], "walk": self.waiters[row],
                                      "retire": retire, "rw": op["rw"]})
            if retire:
                self.retiring[row] = True
                self.credits_taken += 1 if self.clear_credits is not None else 0
            if frees:
                self.free(row)
        elif kind == "nwd":
            done = self.next_done[row]
            self.next_done[row] = True
            if self.free_test(row):
                if not free_room:
                    self.next_done[row] = done
                    return
                self.free(row)
        elif kind == "pred":
            self.count[row] -= 1
            if self.revision == "A":
                self.next_done[row] = True
            if self.free_test(row):
                if not free_room:
                    self.count[row] += 1
                    return
                self.free(row)
        source.pop()
        if model.measuring:
            model.stats.count(f"vst{self.bank} release port")

    # RENAME PORT

    def rename_step(self):
        model = self.model
        output = model.maps[self.bank].output
        op = output.head()
        if op is None:
            return
        free_room = model.alloc.free_fifos[self.bank].room(2)
        fifo_room = self.macro_fifo.room()
        if op["kind"] == "recheck":
            row = op["version"] >> 2
            self.retiring[row] = False
            saved = (self.current[row], self.next_done[row])
            if op["cleared"]:
                self.current[row] = False
                self.next_done[row] = True
            if self.free_test(row):
                if not free_room:
                    self.retiring[row] = True
                    self.current[row], self.next_done[row] = saved
                    return
                self.free(row)
            output.pop()
            if model.measuring:
                model.stats.count(f"vst{self.bank} rename port")
            return
        mode = op["mode"]
        version, new, evicted = op["v"], op["n"], op["e"]
        pushed = False
        if mode & 1 and version is not None:
            row = version >> 2
            if self.count[row] == 15:
                return
            pushed = not self.ready[row]
        if pushed and not fifo_room:
            return
        free_row = None
        if evicted is not None and self.free_ok_after_evict(evicted >> 2):
            free_row = evicted >> 2
        if mode == 2 and version is not None and self.revision == "B":
            row = version >> 2
            if self.alloc[row] and self.ready[row] and not self.retiring[row] and self.count[row] == 0:
                free_row = row
        if free_row is not None and not free_room:
            return
        if new is not None and not self.victim():
            return
        if mode & 1 and version is not None:
            row = version >> 2
            self.count[row] += 1
            if pushed:
                self.waiters[row] = True
                self.macro_fifo.push({"kind": "push", "version": version, "slot": op["slot"],
                                      "op": op["op"], "window": op["window"]})
        if new is not None:
            row = new >> 2
            assert not self.alloc[row]
            self.alloc[row] = True
            self.ready[row] = False
            self.current[row] = True
            self.next_done[row] = False
            self.count[row] = 0
            self.waiters[row] = False
            self.retiring[row] = False
            pred = version if mode == 3 else None
            data = {"head": None, "location": op["location"], "pred": pred}
            self.rows[row] = None
            self.insert_row(row, data, True)
            if version is not None:
                self.current[version >> 2] = False
        if evicted is not None:
            self.current[evicted >> 2] = False
            self.next_done[evicted >> 2] = True
        if free_row is not None:
            self.free(free_row)
        if mode == 1:
            entry = {"v": version}
        elif mode == 2:
            entry = {"n": new, "pred": version}
        else:
            entry = {"n": new, "v": version}
        model.result_events.append((op["window"], op["op"], entry, pushed))
        output.pop()
        if model.measuring:
            model.stats.count(f"vst{self.bank} rename port")

    def free_ok_after_evict(self, row):
        return (self.alloc[row] and self.ready[row] and not self.retiring[row] and self.count[row] == 0)


# ALLOCATOR

class Allocator:
    def __init__(self, model, versions):
        self.model = model
        self.free_versions = [[] for _ in range(BANKS)]
        for version in range(versions):
            heapq.heappush(self.free_versions[version & 3], version)
        self.grants = [Queue(model, "alloc grant buffer", 2) for _ in range(BANKS)]
        self.free_fifos = [Queue(model, "alloc free fifo", 4) for _ in range(BANKS)]
        self.pool_free = versions
        self.grant_turn = [0, 0]
        self.reclaim_turn = [0, 0]
        self.lowest_pool = versions

    def take(self, bank):
        self.pool_free -= 1
        self.lowest_pool = min(self.lowest_pool, self.pool_free)

    def step(self):
        model = self.model
        for half in (0, 1):
            banks = (2 * half, 2 * half + 1)

            # reclaim
            for offset in (0, 1):
                bank = banks[(self.reclaim_turn[half] + offset) % 2]
                if self.free_fifos[bank].head() is not None:
                    version = self.free_fifos[bank].pop()
                    heapq.heappush(self.free_versions[bank], version)
                    self.pool_free += 1
                    self.reclaim_turn[half] = (self.reclaim_turn[half] + offset + 1) % 2
                    if model.measuring:
                        model.stats.count(f"alloc{half} reclaims")
                    break

            # grant
            for offset in (0, 1):
                bank = banks[(self.grant_turn[half] + offset) % 2]
                if self.grants[bank].room() and self.free_versions[bank]:
                    self.grants[bank].push(heapq.heappop(self.free_versions[bank]))
                    self.grant_turn[half] = (self.grant_turn[half] + offset + 1) % 2
                    if model.measuring:
                        model.stats.count(f"alloc{half} grants")
                    break


# WAKE AND DISPATCH

class Wake:
    def __init__(self, model):
        self.model = model
        self.state = ["idle"] * SLOTS
        self.counter = [0] * SLOTS
        self.loaded = [False] * SLOTS
        self.fifos = [Queue(model, "wake fifo", 4) for _ in range(BANKS)]
        self.continuations = collections.deque()
        self.link_waiting = collections.deque()
        self.ready_slots = collections.deque()
        self.turn = 0

    def start(self, slot):
        assert self.state[slot] == "idle"
        self.state[slot] = "pending"
        self.counter[slot] = 0
        self.loaded[slot] = False

    def load(self, slot, count):
        self.counter[slot] += count
        self.loaded[slot] = True
        if self.counter[slot] == 0:
            self.ready_slots.append((slot, self.model.cycle))

    def decrement(self, waiter):
        slot, op, more = waiter
        self.counter[slot] -= 1
        if self.loaded[slot] and self.counter[slot] == 0:
            self.ready_slots.append((slot, None))
        if more:
            if self.model.rename.lookup(slot):
                self.continuations.append((self.model.cycle, self.model.links[(slot, op)]))
            else:
                self.link_waiting.append((slot, op))
                self.model.table_requests[slot & 1].append(("link", (slot, op)))

    def step(self):
        model = self.model
        done = 0
        while done < 2 and self.continuations and self.continuations[0][0] < model.cycle:
            self.decrement(self.continuations.popleft()[1])
            done += 1
        for offset in range(BANKS):
            if done == 2:
                break
            bank = (self.turn + offset) % BANKS
            waiter = self.fifos[bank].head()
            if waiter is not None:
                self.fifos[bank].pop()
                self.decrement(waiter)
                done += 1
                self.turn = (bank + 1) % BANKS
        if model.measuring:
            model.stats.count("wake decrements", done / 2)


class Dispatch:
    def __init__(self, model):
        self.model = model
        self.flits = collections.deque()

    def step(self):
        model = self.model
        if self.flits:
            model.flit(self.flits.popleft())
        if model.wake.ready_slots:
            slot, bypass_cycle = model.wake.ready_slots.popleft()
            if bypass_cycle == model.cycle - 1:
                self.flits.append(slot)
            else:
                model.table_requests[slot & 1].append(("id", slot))

    def data(self, slot):
        self.flits.append(slot)


# RELEASE

class Release:
    def __init__(self, model, paired_next_writer, writes_first):
        self.model = model
        self.combined = paired_next_writer
        self.writes_first = writes_first
        self.accepted = None
        self.requested = False
        self.data_ready = collections.deque()
        self.lane_ops = collections.deque()
        self.lane_slot = None

    def ready(self):
        return self.accepted is None

    def take(self, task):
        self.accepted = task
        self.requested = False
        self.model.wake.state[task.slot] = "done"

    def read_granted(self):
        self.data_ready.append(self.accepted)
        self.accepted = None

    def step(self):
        model = self.model
        sent = 0
        if not self.lane_ops and self.lane_slot is not None:
            model.wake.state[self.lane_slot] = "idle"
            self.lane_slot = None
        if self.lane_slot is None and self.data_ready:
            task = self.data_ready.popleft()
            self.lane_slot = task.slot
            entries = model.entries.pop(task.slot)
            order = range(4)
            if self.writes_first:
                order = sorted(order, key=lambda k: task.operands[k]["mode"] == 1)
            for k in order:
                mode = task.operands[k]["mode"]
                if not mode:
                    continue
                entry = entries[k]
                if mode == 1:
                    if entry["v"] is not None:
                        self.lane_ops.append({"kind": "read", "version": entry["v"]})
                elif mode == 2:
                    if self.combined:
                        self.lane_ops.append({"kind": "write", "version": entry["n"], "rw": False, "pred": entry["pred"]})
                    else:
                        self.lane_ops.append({"kind": "write", "version": entry["n"], "rw": False})
                        if entry["pred"] is not None:
                            self.lane_ops.append({"kind": "nwd", "version": entry["pred"]})
                else:
                    self.lane_ops.append({"kind": "write", "version": entry["n"], "rw": True})
        while sent < 2 and self.lane_ops:
            op = self.lane_ops[0]
            queue = model.vst[op["version"] & 3].release_queue
            extra = 1 if op.get("pred") is not None else 0
            if not queue.room(1 + extra):
                break
            self.lane_ops.popleft()
            pred = op.pop("pred", None)
            queue.push(op)
            if pred is not None:
                queue.push({"kind": "nwd", "version": pred})
            sent += 1
        if self.accepted is not None and not self.requested:
            model.table_requests[self.accepted.slot & 1].append(("completion", self.accepted.slot))
            self.requested = True
        if model.measuring:
            model.stats.count("release lanes", sent / 2)


# TOP

class Model:
    def __init__(self, options):
        self.options = options
        self.cycle = 0
        self.measuring = False
        self.queues = []
        self.stats = Statistics()
        self.lost_cycles = 0
        self.tasks_measured = 0
        self.evictions = 0
        self.links = {}
        self.entries = {}
        self.result_events = []
        self.link_events = []
        self.tasks = []
        self.last_writer = {}
        self.errors = []
        self.table_requests = [[], []]
        self.table_pending = []
        self.workload = Workload(options.pattern, options.distance, options.seed)
        self.intake = Intake(self, self.workload)
        self.rename = Rename(self)
        self.maps = [MapBank(self, bank, options) for bank in range(BANKS)]
        self.vst = [VstBank(self, bank, options.versions // 4, options) for bank in range(BANKS)]
        self.alloc = Allocator(self, options.versions)
        self.wake = Wake(self)
        self.dispatch = Dispatch(self)
        self.release = Release(self, options.paired_next_writer, options.writes_first)
        self.completion_next = 0
        self.slots_peak = 0
        self.slot_task = [None] * SLOTS
        self.flits_due = []
        self.next_flits = []
        self.versions_peak = 0
        self.pushes = 0
        self.flits = 0

    def golden(self, task):
        for operand in task.operands:
            if operand["mode"] & 1 and operand["address"] in self.last_writer:
                task.producers.append(self.last_writer[operand["address"]])
        for operand in task.operands:
            if operand["mode"] & 2:
                self.last_writer[operand["address"]] = task

    def flit(self, slot):
        task = self.slot_task[slot]
        if self.wake.state[slot] != "pending" or task.dispatch_cycle is not None:
            self.errors.append(f"slot {slot} dispatched twice or while idle")
            return
        self.wake.state[slot] = "dispatched"
        task.dispatch_cycle = self.cycle
        for producer in task.producers:
            if producer.completion_cycle is None or producer.completion_cycle >= self.cycle:
                self.errors.append(f"task {task.number} dispatched before producer {producer.number} completed")
        self.flits += 1

    def completions(self):
        if self.completion_next >= len(self.tasks) or not self.release.ready():
            return
        task = self.tasks[self.completion_next]
        if task.dispatch_cycle is None or task.dispatch_cycle >= self.cycle:
            return
        if self.cycle < task.intake_cycle + self.options.lag:
            return
        task.completion_cycle = self.cycle
        self.release.take(task)
        self.completion_next += 1

    def arbitrate(self):
        for half in (0, 1):
            requests = self.table_requests[half]
            identity_used = operand_used = False
            order = {"write": 0, "completion": 1, "link": 2, "id": 3}
            granted = []
            for request in sorted(requests, key=lambda item: order[item[0]]):
                kind = request[0]
                needs_identity = kind in ("write", "completion", "id")
                needs_operand = kind in ("write", "completion", "link")
                if needs_identity and identity_used or needs_operand and operand_used:
                    continue
                identity_used |= needs_identity
                operand_used |= needs_operand
                granted.append(request)
            for request in requests:
                if request not in granted:
                    self.table_pending.append((half, request))
            if self.measuring:
                self.stats.count(f"table{half} task id columns", 1 if identity_used else 0)
                self.stats.count(f"table{half} operand columns", 1 if operand_used else 0)
            for kind, value in granted:
                if kind == "completion":
                    self.release.read_granted()
                elif kind == "link":
                    self.wake.link_waiting.remove(value)
                    self.wake.continuations.append((self.cycle, self.links[value]))
                elif kind == "id":
                    self.next_flits.append(value)
            self.table_requests[half] = []

    def step(self):
        self.cycle += 1
        for queue in self.queues:
            queue.begin()
        for half, request in self.table_pending:
            self.table_requests[half].append(request)
        self.table_pending = []

        # registered results from the last cycle
        for slot in self.flits_due:
            self.dispatch.data(slot)
        self.flits_due = self.next_flits
        self.next_flits = []
        for window, op, entry, pushed in self.result_events:
            self.rename.result(window, op, entry, pushed)
            if pushed and self.measuring:
                self.pushes += 1
        for window, op, link in self.link_events:
            self.rename.link(window, op, link)
        self.result_events = []
        self.link_events = []

        # units, consumers ahead of producers
        self.completions()
        self.release.step()
        self.dispatch.step()
        self.wake.step()
        self.rename.complete()
        for bank in self.vst:
            bank.macro_step()
            bank.release_step()
            bank.rename_step()
        self.alloc.step()
        for bank in self.maps:
            bank.step()
        rename_free = self.rename.lanes()
        self.intake.step(rename_free)
        self.arbitrate()

        # occupancy
        for queue in self.queues:
            queue.end()
        self.rename.occupancy()
        if self.measuring:
            busy = sum(state != "idle" for state in self.wake.state)
            self.slots_peak = max(self.slots_peak, busy)
            self.versions_peak = max(self.versions_peak, self.options.versions - self.alloc.pool_free)

    def idle(self):
        return (self.completion_next == len(self.tasks) and all(state == "idle" for state in self.wake.state)
                and all(len(queue) == 0 for queue in self.queues if "grant" not in queue.name))

    def run(self):
        options = self.options
        last_progress = (0, 0)
        stuck = 0
        for _ in range(options.warmup):
            self.step()
        self.measuring = True
        for _ in range(options.cycles):
            self.step()
            progress = (self.completion_next, self.intake.next_number)
            if progress != last_progress:
                last_progress = progress
                stuck = self.cycle
            elif self.cycle - stuck > 2000:
                self.errors.append(f"no progress since cycle {stuck}")
                return
        self.measuring = False
        self.intake.enabled = False
        for _ in range(20000):
            self.step()
            if self.idle():
                break
        for _ in range(64):
            self.step()
        if not self.idle():
            self.errors.append("did not drain")
        if self.alloc.pool_free != options.versions:
            self.errors.append(f"pool free {self.alloc.pool_free} of {options.versions} after drain")
        for task in self.tasks:
            if task.dispatch_cycle is None:
                self.errors.append(f"task {task.number} never dispatched")
                break


# REPORT

def report(model, out):
    options = model.options
    cycles = options.cycles
    print(f"pattern {options.pattern}, revision {options.revision}, lag {options.lag}, "
          f"versions {options.versions}, {cycles} cycles after {options.warmup} warm-up", file=out)
    rate = model.tasks_measured / cycles
    print(f"  tasks per cycle         {rate:.4f}", file=out)
    print(f"  lost intake cycles      {model.lost_cycles}", file=out)
    print(f"  pushes measured         {model.pushes}", file=out)
    print(f"  evictions               {model.evictions}", file=out)
    print(f"  peak slots in flight    {model.slots_peak}", file=out)
    print(f"  peak versions in use    {model.versions_peak}", file=out)
    print(f"  lowest pool free        {model.alloc.lowest_pool}", file=out)
    print("  utilisation (busy cycles / cycles):", file=out)
    for name in sorted(model.stats.busy):
        print(f"    {name:32s} {model.stats.busy[name] / cycles:.3f}", file=out)
    ports = [(value, name) for name, value in model.stats.busy.items()
             if "stalls" not in name and "squashed" not in name and "forced" not in name]
    busiest = ", ".join(f"{name} {value / cycles:.3f}" for value, name in sorted(ports, reverse=True)[:3])
    print(f"  busiest                 {busiest}", file=out)
    print("  peak occupancy:", file=out)
    peaks = collections.OrderedDict()
    for queue in model.queues:
        key = (queue.name, queue.capacity)
        peaks[key] = max(peaks.get(key, 0), queue.peak)
    for (name, capacity), peak in peaks.items():
        print(f"    {name:32s} {peak} of {capacity}", file=out)
    print(f"    {'rename window':32s} {model.rename.peak_window} of {options.window}", file=out)
    print(f"    {'map overflow':32s} {max(bank.peak_overflow for bank in model.maps)} of 2", file=out)
    print(f"    {'vst dirty rows':32s} {max(bank.peak_dirty for bank in model.vst)} of {options.row_buffer}", file=out)
    if model.errors:
        for error in model.errors[:10]:
            print(f"  ERROR {error}", file=out)
    else:
        print("  drained: every task dispatched after its producers, pool back to full", file=out)
    return rate


CONTRACT = []
PROPOSED = ["--paired-next-writer", "--writes-first", "--clear-credits", "--row-buffer", "16", "--row-reads-bypass",
            "--fresh-rows-last", "--alternate-ways", "--posted-both-ways"]
PATTERNS = ("recurring", "once", "random-recurring", "random-once")


def suite_runs():
    runs = []
    for pattern in PATTERNS:
        for lag in (32, 100):
            runs.append(("contract", CONTRACT + ["--revision", "A", "--pattern", pattern, "--lag", str(lag)]))
    for revision in ("A", "B"):
        for pattern in PATTERNS:
            for lag in (32, 64, 100, 160):
                if revision == "B" and lag in (64, 160):
                    continue
                runs.append(("proposed", PROPOSED + ["--revision", revision, "--pattern", pattern, "--lag", str(lag)]))
    return runs


def run_one(arguments):
    import io
    options = parser().parse_args(arguments[1])
    model = Model(options)
    try:
        model.run()
    except AssertionError as error:
        model.errors.append(f"assertion: {error}")
    text = io.StringIO()
    rate = report(model, text)
    return arguments, rate, model.lost_cycles, model.errors, text.getvalue()


def suite(threads):
    import multiprocessing
    runs = suite_runs()
    with multiprocessing.Pool(threads) as pool:
        results = pool.map(run_one, runs)
    print(f"{'configuration':10s} {'rev':3s} {'pattern':17s} {'lag':>4s} {'tasks/cycle':>11s} {'lost':>6s}  result")
    for (name, arguments), rate, lost, errors, _ in results:
        options = parser().parse_args(arguments)
        verdict = "FAIL " + errors[0] if errors else ("0.5 sustained" if lost == 0 else "below 0.5")
        print(f"{name:10s} {options.revision:3s} {options.pattern:17s} {options.lag:4d} {rate:11.4f} {lost:6d}  {verdict}")
    print()
    print("proposed flags: " + " ".join(PROPOSED))
    for (name, arguments), _, _, _, text in results:
        print()
        print(f"== {name}: " + " ".join(arguments))
        print(text, end="")
    reference = [item for item in results if item[0][0] == "proposed" and "random" not in " ".join(item[0][1])]
    failed = [item for item in results if item[3]]
    print()
    print(f"{len(failed)} of {len(results)} runs failed to drain or broke a check")
    return 0 if all(lost == 0 and not errors for _, _, lost, errors, _ in reference) else 1


def parser():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pattern", default="recurring",
                        choices=["recurring", "once", "random-once", "random-recurring"])
    parser.add_argument("--revision", default="A", choices=["A", "B"])
    parser.add_argument("--lag", type=int, default=100)
    parser.add_argument("--distance", type=int, default=24)
    parser.add_argument("--versions", type=int, default=1024)
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--warmup", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--paired-next-writer", action="store_true")
    parser.add_argument("--writes-first", action="store_true")
    parser.add_argument("--posted-both-ways", action="store_true")
    parser.add_argument("--clear-credits", action="store_true")
    parser.add_argument("--alternate-ways", action="store_true")
    parser.add_argument("--row-buffer", type=int, default=8)
    parser.add_argument("--row-reads-bypass", action="store_true")
    parser.add_argument("--fresh-rows-last", action="store_true")
    parser.add_argument("--rename-queue", type=int, default=8)
    parser.add_argument("--window", type=int, default=WINDOW_ENTRIES)
    parser.add_argument("--suite", action="store_true")
    parser.add_argument("--threads", type=int, default=4)
    return parser


def main():
    options = parser().parse_args()
    if options.suite:
        return suite(options.threads)
    model = Model(options)
    model.run()
    report(model, sys.stdout)
    return 1 if model.errors else 0


if __name__ == "__main__":
    sys.exit(main())
