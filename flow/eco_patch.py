#!/usr/bin/env python3
import argparse
import copy
import itertools
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import Model, Netlist, Patterns, add_generic, read_liberty  # noqa: E402

BANKS = 4
HELD = {"scan_en": 0, "test_mode": 0}

# Cells the patch may use, by role. The patch sits on the VST banks' release and rename paths, which had 7 to
# 60 ps to spare at SS in revision A, so its cells are SLVT. The ECO stage (flow/eco_b.tcl) sizes each one for
# the pins that it drives once the cell is connected.
INV = "INVx1_ASAP7_75t_SL"
BUF = "BUFx2_ASAP7_75t_SL"
AND2 = "AND2x2_ASAP7_75t_SL"
AND3 = "AND3x1_ASAP7_75t_SL"
AND5 = "AND5x1_ASAP7_75t_SL"
AND4 = "AND4x1_ASAP7_75t_SL"
NAND3 = "NAND3x1_ASAP7_75t_SL"
NAND2 = "NAND2x1_ASAP7_75t_SL"
NOR3 = "NOR3x1_ASAP7_75t_SL"
NOR2 = "NOR2x1_ASAP7_75t_SL"
AO21 = "AO21x1_ASAP7_75t_SL"
OA21 = "OA21x2_ASAP7_75t_SL"
AO31 = "AO31x2_ASAP7_75t_SL"
OR2 = "OR2x2_ASAP7_75t_SL"
AO221 = "AO221x2_ASAP7_75t_SL"
OA221 = "OA221x2_ASAP7_75t_SL"


# LOCATING NETS

class Locator:
    """Finds the start database's net for a signal of the reference by its simulated values."""

    def __init__(self, start, start_values, reference, reference_values, mask):
        self.start = start
        self.values = start_values
        self.reference = reference
        self.reference_values = reference_values
        self.mask = mask
        self.by_value = None
        self.notes = []

    def signal(self, name):
        return self.reference_values[self.reference.netlist.resolve(name)]

    def root(self, net):
        """The net behind any buffers that the back end put on it."""
        for _ in range(64):
            driver = self.start.driver.get(net)
            if driver is None or self.start.kind[driver[0]] != "comb":
                return net
            master, pins = self.start.netlist.insts[driver[0]]
            if not re.match(r"BUFx", master) or self.start.inputs[driver[0]] != ["A"]:
                return net
            net = pins["A"]
        return net

    def copies(self, value):
        """Every net driven by logic with exactly this value, in either polarity, behind its buffers."""
        if self.by_value is None:
            self.by_value = defaultdict(list)
            for net, have in self.values.items():
                driver = self.start.driver.get(net)
                if driver is not None and self.start.kind[driver[0]] == "comb":
                    self.by_value[have].append(net)
        found = {}
        for polarity, target in ((1, value), (0, ~value & self.mask)):
            for net in self.by_value.get(target, []):
                found.setdefault(self.root(net), polarity)
        return sorted(found.items(), key=lambda item: -len(self.start.loads[item[0]]))

    def find(self, value, candidates, label):
        """Best net among the candidates for this value, in either polarity, with its distance. Among
        equal nets the one with the smallest cone wins, since a wider function can agree with a narrow
        one on every pattern by chance."""
        best = None
        weight = min(bin(value).count("1"), bin(~value & self.mask).count("1"))
        for net in candidates:
            have = self.values.get(net)
            if have is None:
                continue
            for polarity, target in ((1, value), (0, ~value & self.mask)):
                distance = bin(have ^ target).count("1")
                if best is None or distance < best[0]:
                    best = (distance, [(net, polarity)])
                elif distance == best[0]:
                    best[1].append((net, polarity))
        if best is None or weight < 8 or best[0] > max(2, weight // 50):
            raise SystemExit(f"eco_patch: no net for {label} (weight {weight}, best {best and (best[0], best[1][:3])})")
        distance, tied = best
        net, polarity = min(tied, key=lambda item: (len(self.start.cone([item[0]])), item[0]))
        return self.root(net), polarity, distance

    def find_product(self, value, candidates, label, most=3):
        """Nets whose AND, each in either polarity, has exactly this value, for a signal that synthesis
        folded into a complex cell with other terms and kept no net of its own. Each factor must be set
        wherever the value is, so the search runs over those nets alone: products of two over all of
        them, of three over the 300 that are set on the fewest patterns."""
        weight = min(bin(value).count("1"), bin(~value & self.mask).count("1"))
        if weight < 8:
            raise SystemExit(f"eco_patch: no product for {label} (weight {weight})")
        covers = {}
        for net in candidates:
            have = self.values.get(net)
            if have is None:
                continue
            for polarity, bits in ((1, have), (0, ~have & self.mask)):
                if value & ~bits == 0 and bits != self.mask:
                    covers.setdefault(bits, (net, polarity))
        order = sorted(covers, key=lambda bits: bin(bits).count("1"))
        found = []
        for size, pool in ((2, order), (3, order[:300])):
            for picked in itertools.combinations(pool, size):
                product = self.mask
                for bits in picked:
                    product &= bits
                if product == value:
                    found.append([(self.root(covers[bits][0]), covers[bits][1]) for bits in picked])
        if not found:
            raise SystemExit(f"eco_patch: no product of {most} nets for {label} ({len(covers)} nets cover it)")
        # As in find, the product with the smallest cone wins: a factor that is itself a wider function
        # (the complex cell that folded the signal in, say) can agree with it on every pattern by chance.
        ranked = sorted(found, key=lambda factors: (len(self.start.cone([net for net, _ in factors])), len(factors),
                                                    sorted(factors)))
        self.notes.append(f"{label}: {len(found)} exact products of {len(covers)} covering nets; smallest cones: " + "; ".join(
            " & ".join(("" if positive else "!") + net + f" ({bin(self.values[net]).count('1')})" for net, positive in factors)
            + f" [{len(self.start.cone([net for net, _ in factors]))} cells]" for factors in ranked[:4]))
        return ranked[0]


def flop(model, name):
    """The instance of a named register, whatever suffix synthesis gave it."""
    for inst in model.registers.get(name, []):
        return inst
    raise SystemExit(f"eco_patch: no register {name} in the start database")


class Held:
    """The patterns with some registers held at one level."""

    def __init__(self, patterns, keys, level):
        self.patterns = patterns
        self.keys = keys
        self.level = level
        self.mask = patterns.mask
        self.width = patterns.width

    def word(self, key):
        if key in self.keys:
            return self.mask if self.level else 0
        return self.patterns.word(key)


# PATCH

class Patch:
    def __init__(self, start):
        self.start = start
        self.lines = []
        self.count = 0
        self.cells = []

    def cell(self, master, label, output=None, **pins):
        """A new cell; its output drives the given net, or a new one."""
        self.count += 1
        name = f"eco_b_{label}_{self.count}"
        self.lines.append(("cell", name, master))
        if output is None:
            output = f"eco_b_{label}_{self.count}_y"
            self.lines.append(("net", output))
        for pin, other in pins.items():
            self.lines.append(("connect", name, pin, other))
        self.lines.append(("connect", name, "Y", output))
        self.cells.append(name)
        return output

    def detach(self, net):
        """The net's driver moves to a fresh net, which is returned, so that a new cell can drive the net."""
        self.count += 1
        fresh = f"eco_b_old_{self.count}"
        self.lines.append(("net", fresh))
        self.lines.append(("splice", net, fresh))
        return fresh

    def move(self, inst, pin, net):
        self.lines.append(("move", inst, pin, net))

    def apply(self, netlist):
        """The patch on a copy of a parsed netlist, for simulation and proof."""
        netlist = copy.copy(netlist)
        netlist.insts = {name: (master, dict(pins)) for name, (master, pins) in netlist.insts.items()}
        drivers = {}
        for name, (master, pins) in netlist.insts.items():
            for pin in self.start.outputs.get(name, []):
                drivers[pins[pin]] = (name, pin)
        for line in self.lines:
            kind = line[0]
            if kind == "cell":
                netlist.insts[line[1]] = (line[2], {})
            elif kind == "connect":
                netlist.insts[line[1]][1][line[2]] = line[3]
            elif kind == "splice":
                name, pin = drivers[line[1]]
                netlist.insts[name][1][pin] = line[2]
            elif kind == "move":
                netlist.insts[line[1]][1][line[2]] = line[3]
        return netlist

    def write(self, path):
        with open(path, "w") as handle:
            for line in self.lines:
                handle.write(" ".join("{" + word + "}" for word in line) + "\n")


def bank_patch(patch, locate, start, bank, free_copy=None):
    prefix = f"u_vst.g_bank[{bank}].u_bank."
    signal = lambda name: locate.signal(prefix + name)
    report = []
    inverted = {}

    def find(label, value, candidates):
        net, polarity, distance = locate.find(value, candidates, f"bank {bank} {label}")
        report.append(f"bank {bank}: {label} is {'' if polarity else 'the complement of '}{net}"
                      + (f" ({distance} patterns differ)" if distance else ""))
        return net, polarity

    def find_built(label, value, candidates):
        """The net for a signal, or where synthesis folded it into a complex cell with other terms and
        kept no net of its own (bank 2's release_yield and rename_active in eco-b-18), a new AND or NAND
        of two or three nets that have exactly its values together."""
        try:
            return find(label, value, candidates)
        except SystemExit as error:
            reason = str(error)
        for inverted in (False, True):
            target = ~value & locate.mask if inverted else value
            try:
                factors = locate.find_product(target, candidates, f"bank {bank} {label}")
            except SystemExit:
                continue
            finally:
                report.extend(locate.notes)
                locate.notes.clear()
            inputs = [polar(net, positive, True) for net, positive in factors]
            master = {(2, False): AND2, (3, False): AND3, (2, True): NAND2, (3, True): NAND3}[(len(inputs), inverted)]
            report.append(f"bank {bank}: {label} has no net of its own; it is the {'NAND' if inverted else 'AND'} of "
                          + ", ".join(("" if positive else "the complement of ") + net for net, positive in factors))
            return patch.cell(master, f"b{bank}_{label}", **dict(zip("ABC", inputs))), True
        raise SystemExit(reason + "; no product of up to three nets either")

    def copies(label, value=None, optional=False, net=None):
        """The database's net for a reference signal and every other net with exactly its values. The
        reference and the database can differ where the RTL leaves a value open, so the copies are
        taken from the database's own values."""
        try:
            if net is not None:
                polarity = True
                report.append(f"bank {bank}: {label} is {net}")
            else:
                net, polarity = find(label, signal(label) if value is None else value, region)
        except (SystemExit, KeyError):
            if not optional:
                raise
            report.append(f"bank {bank}: {label} has no net of its own")
            return []
        have = locate.values[net] if polarity else ~locate.values[net] & locate.mask
        found = [(net, polarity)] + [item for item in locate.copies(have) if item[0] != net]
        if len(found) > 1:
            report.append(f"bank {bank}: {label} copies " + ", ".join(
                ("" if positive else "the complement of ") + other for other, positive in found[1:]))
        return found

    def polar(net, positive, wanted):
        """The net in the wanted polarity, through one shared inverter."""
        if positive == wanted:
            return net
        if net not in inverted:
            inverted[net] = patch.cell(INV, f"b{bank}_inv", A=net)
        return inverted[net]

    def data(register):
        return locate.root(start.netlist.insts[flop(start, prefix + register)][1]["D"])

    def output(register):
        inst = flop(start, prefix + register)
        pins = start.netlist.insts[inst][1]
        pin = "QN" if "QN" in pins else "Q"
        return pins[pin], pin == "Q"

    # Loads of a copy move to the patched net once every new cell exists, except loads that the new
    # cells themselves read through, which would close a loop.
    later = []

    def take_over(found, net, positive):
        for copy, polarity in found:
            if copy != net:
                later.append((copy, polar(net, positive, polarity)))

    # The decision logic of the bank lies behind these registers' data pins.
    release_status = [data(f"pending_release_status[{bit}]") for bit in range(8)]
    rename_status = [data(f"pending_rename_status[{bit}]") for bit in range(8)]
    anchors = release_status + rename_status + [data("free_valid[0]"), data("free_valid[1]"), data("new_read_op[1]"),
                                                data("pending_release_valid"), data("pending_rename_valid")]
    region = set()
    for name in start.cone(anchors):
        pins = start.netlist.insts[name][1]
        region |= {pins[pin] for pin in start.outputs[name] + start.inputs[name]}

    # RELEASE PORT
    # Revision B keeps the version's life on a next writer's completion (REL_NWD from the queue) and
    # frees a superseded version as well as one whose next writer is done. With release_is_next_done
    # taken from from_pred alone, the database's own logic gives revision B's new life; the queued
    # next-writer-done then still frees or retires an idle version, and a superseded idle version is not
    # freed, and these two cases are corrected at the decision's outputs.
    # The loads go through a new buffer or inverter, not onto the register's own output: in eco-b-13 and
    # eco-b-14 bank 1's from_pred QN took them directly, and 9 of its pins had 343 to 357 ps of slew at SS.
    pred, pred_positive = output("from_pred")
    pred_buffer = None
    for net, polarity in copies("release_is_next_done"):
        if polarity == pred_positive:
            if pred_buffer is None:
                pred_buffer = patch.cell(BUF, f"b{bank}_pred", A=pred)
            target = pred_buffer
        else:
            target = polar(pred, pred_positive, polarity)
        for name, pin in list(start.loads[net]):
            if name:
                patch.move(name, pin, target)

    # queued next-writer-done, from the head entry's kind (bits 19:18)
    free_copies = copies("release_free")
    free, free_polarity = free_copies[0]
    from_queue, queue_positive = find("from_queue", signal("from_queue"), region - start.fanout([free]))
    kind_high, high_positive = output("queue_entry[19]")
    kind_low, low_positive = output("queue_entry[18]")
    high = polar(kind_high, high_positive, True)
    low_inverted = polar(kind_low, low_positive, False)
    not_ignored = patch.cell(NAND3, f"b{bank}_nwd", A=polar(from_queue, queue_positive, True), B=high, C=low_inverted)
    ignored = patch.cell(INV, f"b{bank}_nwd", A=not_ignored)

    # The free, retire and read decisions lose the queued next-writer-done, at whichever of their nets
    # synthesis kept.
    olds = {}
    for label in ("release_free", "release_retire", "release_needs_read", "retire_start", "read_row_write"):
        if label == "release_free":
            found = free_copies
        elif label == "release_retire":
            # The read op takes the retire decision unregistered, so its data pin is that net.
            found = copies(label, net=data("new_read_op[1]"))
        else:
            found = copies(label, optional=True)
        if not found:
            continue
        net, positive = found[0]
        olds[label] = (patch.detach(net), positive)
        if positive:
            patch.cell(AND2, f"b{bank}_gate", output=net, A=olds[label][0], B=not_ignored)
        else:
            patch.cell(OR2, f"b{bank}_gate", output=net, A=olds[label][0], B=ignored)
        take_over(found, net, positive)
    old_free = polar(*olds["release_free"], True)
    old_retire = polar(*olds["release_retire"], True) if "release_retire" in olds else None

    # A superseded idle version is written with status 0xA0 (superseded, ready, no waiters, no consumers),
    # and no other release writes that value, so the status data tells the new free: two cells deep (three
    # in eco-b-13). The status's terms ahead of the free decision's mux (old life, new life, ready, flag,
    # count, idle) would come earlier, but synthesis kept no net of exactly their values in any bank (the
    # nearest differ on 76 to 502 of 12,288 patterns), so the status data stays the source.
    # The new free reaches only registers' data pins (the status and the free request), which it meets
    # from the status data with over 100 ps to spare at SS (eco-b-15, banks 0 and 2), so by default it is
    # taken from there in every bank. Where the resynthesized netlist of revision B computes its free
    # decision from nets that the database has within TSU_FREE_COPY_CELLS cells (free_copy, found by
    # main() after a first pass), that decision can be copied instead and take the new free's place: it
    # differs from it only where the gated free of revision A is set, and there the status and the free
    # request already have that free. eco-b-15 copied it in banks 1 and 3 (5 and 7 cells and their
    # inverters), when the hold still waited for the new free.
    if free_copy is not None:
        superseded_free = copy_cone(patch, polar, bank, free_copy)
    else:
        clear_high = patch.cell(NOR3, f"b{bank}_super", A=release_status[6], B=release_status[4], C=release_status[3])
        clear_low = patch.cell(NOR3, f"b{bank}_super", A=release_status[2], B=release_status[1], C=release_status[0])
        superseded_free = patch.cell(AND5, f"b{bank}_super", A=release_status[7], B=release_status[5],
                                     C=clear_high, D=clear_low, E=not_ignored)
    keep_status = patch.cell(INV, f"b{bank}_super", A=superseded_free)

    # A queued next-writer-done that meets an idle version whose next writer is done leaves it as it is
    # (0xE0) in revision B, where some banks' status logic still writes it free. Bits 7, 6 and 5 are set
    # again in that case, and bits 7 and 5 are cleared for the new free.
    restore = patch.cell(AND2, f"b{bank}_status", A=ignored, B=old_free)
    for bit in (7, 5):
        inst = flop(start, prefix + f"pending_release_status[{bit}]")
        patch.move(inst, "D", patch.cell(AO21, f"b{bank}_status", A1=release_status[bit], A2=keep_status, B=restore))
    inst = flop(start, prefix + "pending_release_status[6]")
    patch.move(inst, "D", patch.cell(OR2, f"b{bank}_status", A=release_status[6], B=restore))

    # The port holds in revision B, as the rename port does, for the free FIFO's room alone: any op holds
    # while the FIFO has no room for two, whether or not it frees, so the hold and the done never wait for
    # the new free (in eco-b-15 they waited for it and missed setup at SS by 0.127 ns in bank 2). On a
    # queued next-writer-done it holds for nothing but that and a yield. Every copy of the hold and of the
    # done that synthesis made takes the patched one.
    hold_copies = copies("release_hold")
    hold, polarity = hold_copies[0]
    behind = start.fanout([hold])
    ready, ready_positive = find_built("free_ready", signal("free_ready"), (region | set(start.driver)) - behind)
    yielding, yield_positive = find_built("release_yield", signal("release_yield"), region - behind)
    active, active_positive = find("release_active", signal("release_active"), region - behind)
    active_values = locate.values[active] if active_positive else ~locate.values[active] & locate.mask
    hold_values = locate.values[hold] if polarity else ~locate.values[hold] & locate.mask
    done_copies = locate.copies(active_values & ~hold_values & locate.mask)
    report.append(f"bank {bank}: release_done is " + (", ".join(
        ("" if positive else "the complement of ") + net for net, positive in done_copies) or "no net of its own"))
    # hold = not_ignored & old hold | ignored & yield | !free_ready, one cell behind the old hold. Where the
    # old hold comes in its true polarity, the done (active & !hold) is computed from the same terms beside
    # it, with the active and the free FIFO's room, which come early, in one cell ahead. The shorter old hold | !free_ready, right
    # on every random pattern, was not equivalent in banks 1 to 3 (signoff-17): the old hold reads nets that
    # equal the gated decisions only where the RTL leaves no value open.
    old = patch.detach(hold)
    ready_high = polar(ready, ready_positive, True)
    active_high = polar(active, active_positive, True)
    if polarity:
        # old is the old hold
        yield_high = polar(yielding, yield_positive, True)
        patch.cell(AO221, f"b{bank}_hold", output=hold, A1=not_ignored, A2=old, B1=ignored, B2=yield_high,
                   C=polar(ready, ready_positive, False))
        if done_copies:
            early = patch.cell(NAND2, f"b{bank}_done", A=active_high, B=ready_high)
            done, done_positive = patch.cell(AO221, f"b{bank}_done", A1=not_ignored, A2=old, B1=ignored,
                                             B2=yield_high, C=early), False
    else:
        # old is the complement of the old hold
        yield_low = polar(yielding, yield_positive, False)
        patch.cell(OA221, f"b{bank}_hold", output=hold, A1=ignored, A2=old, B1=not_ignored, B2=yield_low,
                   C=ready_high)
        # The done follows the hold here, one cell fewer than beside it, to keep within the cell goal
        # (revision A's done nets had 37 to 102 ps to spare through the old hold in eco-b-15).
        if done_copies:
            done, done_positive = patch.cell(AND2, f"b{bank}_done", A=hold, B=active_high), True
    take_over(hold_copies, hold, polarity)
    for net, positive in done_copies:
        later.append((net, polar(done, done_positive, positive)))

    # A bank whose logic computes the predecessor queue's pop (from_pred & done) on a net of its own
    # takes it from the patched done: a predecessor op now holds on the free FIFO as well.
    if done_copies:
        pred_values = locate.values[pred] if pred_positive else ~locate.values[pred] & locate.mask
        done_nets = {net for net, _positive in done_copies}
        pops = [item for item in locate.copies(pred_values & active_values & ~hold_values & locate.mask)
                if item[0] not in done_nets]
        if pops:
            if done_positive:
                pop = patch.cell(AND2, f"b{bank}_pop", A=polar(pred, pred_positive, True), B=done)
            else:
                pop = patch.cell(NOR2, f"b{bank}_pop", A=polar(pred, pred_positive, False), B=done)
            report.append(f"bank {bank}: pred_pop is " + ", ".join(
                ("" if positive else "the complement of ") + net for net, positive in pops))
            for net, positive in pops:
                later.append((net, polar(pop, True, positive)))

    # Some banks compute the status's retiring bit from the hold, so it is cleared here where the queued
    # next-writer-done meets an idle version, which has no waiters.
    idle_seen = old_free if old_retire is None else patch.cell(OR2, f"b{bank}_flag", A=old_free, B=old_retire)
    inst = flop(start, prefix + "pending_release_status[4]")
    patch.move(inst, "D", patch.cell(AND2, f"b{bank}_flag", A=release_status[4],
                                     B=patch.cell(NAND2, f"b{bank}_flag", A=ignored, B=idle_seen)))

    # free request: the release was done and freed the version. The done is taken from the data pin of
    # pending_release_valid, which carries the synchronous reset as well.
    inst = flop(start, prefix + "free_valid[0]")
    patch.move(inst, "D", patch.cell(AO21, f"b{bank}_request", A1=superseded_free, A2=data("pending_release_valid"),
                                     B=data("free_valid[0]")))

    # RENAME PORT
    # A rename that supersedes an idle version (status 0xA0 with no read added) frees it in revision B.
    rename_active, active_positive = find_built("rename_active", signal("rename_active"), region)
    reads, reads_positive = find_built("rename_reads", signal("rename_reads"), region)
    # The status bits 7 and 5 are kept unless the rest of 0xA0 is there and no read is added, four
    # stages from the status data (NOR3, NAND3, OA21). eco-b-15 took them through NOR3, AND5, INV and
    # AND2, six stages, and missed setup at SS on these data pins by 21 to 34 ps in every bank.
    clear_high = patch.cell(NOR3, f"b{bank}_rename", A=rename_status[6], B=rename_status[4], C=rename_status[3])
    clear_low = patch.cell(NOR3, f"b{bank}_rename", A=rename_status[2], B=rename_status[1], C=rename_status[0])
    no_read = patch.cell(AND2, f"b{bank}_rename", A=polar(rename_active, active_positive, True),
                         B=polar(reads, reads_positive, False))
    # not_rest: not (no waiter, no consumer and no read added)
    not_rest = patch.cell(NAND3, f"b{bank}_rename", A=clear_high, B=clear_low, C=no_read)
    life_low = polar(rename_status[7], True, False)
    ready_low = polar(rename_status[5], True, False)
    patch.move(flop(start, prefix + "pending_rename_status[7]"), "D",
               patch.cell(OA21, f"b{bank}_rename", A1=ready_low, A2=not_rest, B=rename_status[7]))
    patch.move(flop(start, prefix + "pending_rename_status[5]"), "D",
               patch.cell(OA21, f"b{bank}_rename", A1=life_low, A2=not_rest, B=rename_status[5]))

    # The free request takes the status's count and flag terms in its last cell, three stages from the
    # status data. Through NAND3, NOR3 and AO21 (five stages) it missed setup at SS by 20 ps in bank 3
    # after 16 swap rounds (eco-b-16, stopped).
    rename_valid = data("pending_rename_valid")
    free_terms = patch.cell(AND4, f"b{bank}_rename", A=rename_status[7], B=rename_status[5], C=no_read, D=rename_valid)
    inst = flop(start, prefix + "free_valid[1]")
    patch.move(inst, "D", patch.cell(AO31, f"b{bank}_rename", A1=clear_high, A2=clear_low, A3=free_terms,
                                     B=data("free_valid[1]")))
    gated_free = free_copies[0]
    return report, later, {"free": gated_free, "superseded_free": superseded_free,
                           "handed": [net for net, _target in later] + [net for net, _positive in hold_copies]}


def copy_cone(patch, polar, bank, free_copy):
    """The copied cells of the new netlist, in order, on the database's nets at the cut. Returns the net
    with the new free decision's value."""
    cells, cut, target, positive = free_copy
    nets = {}
    for net, (db_net, polarity) in cut.items():
        nets[net] = polar(db_net, polarity, True)
    for master, pins, output in cells:
        master = re.sub(r"_ASAP7_75t_(R|L|SL)$", "_ASAP7_75t_SL", master)
        nets[output] = patch.cell(master, f"b{bank}_free", **{pin: nets[net] for pin, net in pins.items()})
    return polar(nets[target], positive, True)


def find_free_copy(new, new_values, patched, patched_values, far, target_value, mask, most):
    """The cells of the new netlist between its net with the given value and the nearest nets of the
    patched database with the same values (either polarity), outside the nets in far. None where that
    takes more than most cells, a cell with another output than Y, or a start or end that is not logic."""
    by_value = defaultdict(list)
    for net, have in patched_values.items():
        # Only nets that start cells drive: the patch's own nets are numbered again in the second pass.
        if net in patched.driver and net not in far and not patched.driver[net][0].startswith("eco_b_"):
            by_value[have].append(net)
    found = [net for net, have in new_values.items() if have in (target_value, ~target_value & mask)
             and net in new.driver and new.kind[new.driver[net][0]] == "comb"]
    best = None
    for target in sorted(found):
        positive = new_values[target] == target_value
        cells = []
        cut = {}
        seen = set()
        queue = [target]
        failed = False
        while queue:
            net = queue.pop(0)
            if net in seen:
                continue
            seen.add(net)
            if net != target:
                have = new_values.get(net)
                match = None
                for polarity, value in ((True, have), (False, None if have is None else ~have & mask)):
                    if value is not None and by_value.get(value):
                        match = (sorted(by_value[value])[0], polarity)
                        break
                if match:
                    cut[net] = match
                    continue
            driver = new.driver.get(net)
            if driver is None or new.kind[driver[0]] != "comb" or new.outputs[driver[0]] != ["Y"]:
                failed = True
                break
            master, pins = new.netlist.insts[driver[0]]
            cells.append((master, {pin: pins[pin] for pin in new.inputs[driver[0]]}, net))
            if len(cells) > most:
                failed = True
                break
            queue += [pins[pin] for pin in new.inputs[driver[0]]]
        if failed:
            continue
        # drivers before their loads
        order = []
        placed = set(cut)
        pending = list(reversed(cells))
        while pending:
            progress = False
            for cell in list(pending):
                if all(net in placed for net in cell[1].values()):
                    order.append(cell)
                    placed.add(cell[2])
                    pending.remove(cell)
                    progress = True
            if not progress:
                failed = True
                break
        if failed:
            continue
        cost = len(order) + sum(1 for _net, (_db, polarity) in cut.items() if not polarity)
        if best is None or cost < best[0]:
            best = (cost, (order, cut, target, positive))
    return None if best is None else best[1]


# MAIN

def align_registers(model, target_names, names_of):
    """Keys of a model's registers, taken from whichever of a register's names the other netlist has."""
    for name, (master, pins) in model.netlist.insts.items():
        if model.kind[name] != "flop":
            continue
        for candidate in sorted(names_of(name)):
            if candidate in target_names:
                model.key[name] = "reg:" + candidate
                break


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="revision A's RTL in plain gates with kept decisions")
    parser.add_argument("--start", required=True, help="netlist written from the start database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--blocks", type=int, default=48, help="blocks of 256 random patterns")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--renamed", required=True, help="the resynthesized netlist with the database's register names")
    args = parser.parse_args()

    report = open(args.report, "w")

    def log(text):
        print(text, flush=True)
        report.write(text + "\n")

    cells = read_liberty(args.liberty)
    add_generic(cells)
    start = Model(Netlist(args.start), cells, HELD)
    new = Model(Netlist(args.new), cells, HELD)
    reference = Model(Netlist(args.reference), cells, HELD)
    start_names = set(start.registers)

    # The reference's registers go by the names of their output nets.
    aliases = defaultdict(set)
    for alias in reference.netlist.alias:
        aliases[reference.netlist.resolve(alias)].add(alias)
    align_registers(reference, start_names,
                    lambda name: {reference.netlist.insts[name][1]["Q"]} | aliases[reference.netlist.insts[name][1]["Q"]])

    patterns = Patterns(args.blocks, 1, [start.key[name] for name in start.key if start.kind[name] == "flop"])
    start_values = start.simulate(patterns)
    new_values = new.simulate(patterns)
    reference_values = reference.simulate(patterns)

    # Registers whose names the back end dropped (the VST banks' pred_row and release_high bits among
    # them) are paired with the reference's by their data, with every unpaired register of both netlists
    # held at 0 and then at 1, since most of these registers feed their own data. A register left
    # unpaired would take values of its own and hide the database's copies of the decisions behind it.
    start_keys = {start.key[name] for name in start.key if start.kind[name] == "flop"}
    reference_keys = {reference.key[name] for name in reference.key if reference.kind[name] == "flop"}
    start_only = start_keys - reference_keys
    reference_only = reference_keys - start_keys
    signatures = defaultdict(list)
    start_runs = [start.simulate(Held(patterns, start_only, level)) for level in (0, 1)]
    for name, (_master, pins) in start.netlist.insts.items():
        if start.kind[name] == "flop" and start.key[name] in start_only:
            signatures[tuple(run[pins["D"]] for run in start_runs)].append(start.key[name])
    reference_runs = [reference.simulate(Held(patterns, reference_only, level)) for level in (0, 1)]
    paired = 0
    for name, (_master, pins) in reference.netlist.insts.items():
        if reference.kind[name] != "flop" or reference.key[name] not in reference_only:
            continue
        signature = tuple(run[pins["D"]] for run in reference_runs)
        if signature in ((0, 0), (patterns.mask, patterns.mask)) or len(set(signatures.get(signature, []))) != 1:
            continue
        reference.key[name] = signatures[signature][0]
        paired += 1
    reference_values = reference.simulate(patterns)
    log(f"{paired} of {len(reference_only)} reference registers paired with the database's by their data")

    # A register that synthesis of the patched RTL named otherwise is the start's register with the same
    # data.
    start_points = start.register_inputs()
    unmatched = [name for name in new.registers if name not in start_names]
    for _ in range(2):
        by_data = {}
        for name in start.registers:
            if name in new.registers:
                continue
            for inst in start.registers[name]:
                by_data.setdefault(start_values[start.netlist.insts[inst][1]["D"]], name)
        left = []
        for name in unmatched:
            inst = new.registers[name][0]
            other = by_data.get(new_values[new.netlist.insts[inst][1]["D"]])
            if other is None:
                left.append(name)
            else:
                for inst in new.registers[name]:
                    new.key[inst] = "reg:" + other
                log(f"register {name} of the new netlist is {other} of the database")
        unmatched = left
        new_values = new.simulate(patterns)
    # The rest are paired by their data with every unpaired register of both netlists held at 0 and then
    # at 1, since most of them feed their own data.
    renamed = {}

    def pair_held(other, unmatched):
        new_keys = {new.key[inst] for inst in new.key if new.kind[inst] == "flop"}
        other_free = {other.key[inst] for inst in other.key if other.kind[inst] == "flop"} - new_keys
        new_free = {new.key[new.registers[name][0]] for name in unmatched}
        signatures = defaultdict(set)
        runs = [other.simulate(Held(patterns, other_free, level)) for level in (0, 1)]
        for name, insts in other.registers.items():
            if "reg:" + name in other_free:
                signatures[tuple(run[other.netlist.insts[insts[0]][1]["D"]] for run in runs)].add(name)
        runs = [new.simulate(Held(patterns, new_free, level)) for level in (0, 1)]
        left = []
        named = 0
        for name in unmatched:
            signature = tuple(run[new.netlist.insts[new.registers[name][0]][1]["D"]] for run in runs)
            found = signatures.get(signature, set())
            if len(found) != 1 or signature in ((0, 0), (patterns.mask, patterns.mask)):
                left.append(name)
                continue
            partner = next(iter(found))
            for inst in new.registers[name]:
                new.key[inst] = "reg:" + partner
            if re.search(r"\._\d+_$", name) and re.search(r"\._\d+_$", partner):
                renamed[name] = partner
                named += 1
        log(f"{len(unmatched) - len(left)} registers paired by their data with the unpaired ones held, "
            f"{named} of them without a public name in either netlist")
        return left

    def compare_points(unmatched):
        for name in unmatched:
            log(f"register {name} of the new netlist has no match in the database")
        points = {key: net for key, net in new.register_inputs().items()
                  if not (key[0] == "port" and key[1].startswith("scan_out"))}
        # Points behind a register of the new netlist that has no partner in the database are left to the
        # sign-off equivalence check, which pairs registers by their function.
        tainted = set()
        stack = [pins[pin] for name in unmatched for inst in new.registers[name]
                 for pins in [new.netlist.insts[inst][1]] for pin in new.outputs[inst]]
        while stack:
            net = stack.pop()
            if net in tainted:
                continue
            tainted.add(net)
            for name, _pin in new.loads.get(net, []):
                if name and new.kind[name] == "comb":
                    stack += [new.netlist.insts[name][1][pin] for pin in new.outputs[name]]
        log(f"{sum(1 for net in points.values() if net in tainted)} compare points lie behind "
            f"{len(unmatched)} unpaired registers and are not compared here")
        return {key: net for key, net in points.items() if net not in tainted}

    unmatched = pair_held(start, unmatched)
    new_values = new.simulate(patterns)
    new_points = compare_points(unmatched)

    def differing(model_points, values):
        return sorted(key for key, net in new_points.items()
                      if key in model_points and values.get(model_points[key]) != new_values.get(net))

    before = differing(start_points, start_values)
    log(f"compare points: {len(new_points)}, {len(before)} differ before the patch (simulation, "
        f"{patterns.width} patterns)")

    # PATCH
    locate = Locator(start, start_values, reference, reference_values, patterns.mask)

    def build(free_copies):
        patch = Patch(start)
        later = []
        infos = []
        text = []
        for bank in range(BANKS):
            lines, moves, info = bank_patch(patch, locate, start, bank, free_copies.get(bank))
            later += moves
            infos.append(info)
            text += lines
        # Copies hand their loads to the patched nets, except the start cells that the new cells read
        # through.
        read_nets = {line[3] for line in patch.lines if line[0] == "connect" and line[2] != "Y"}
        read_nets |= {line[1] for line in patch.lines if line[0] == "splice"}
        behind = set(start.cone([net for net in read_nets if net in start.driver]))
        kept = 0
        for copy, target in later:
            for name, pin in list(start.loads[copy]):
                if not name:
                    continue
                if name in behind:
                    kept += 1
                    continue
                patch.move(name, pin, target)
        text.append(f"copies: {len(later)} nets handed over, {kept} loads kept because the patch reads through them")
        text.append(f"patch: {len(patch.cells)} cells, {sum(1 for line in patch.lines if line[0] == 'move')} pins "
                    f"moved, {sum(1 for line in patch.lines if line[0] == 'splice')} nets spliced")
        patched = Model(patch.apply(start.netlist), cells, HELD)
        patched.key.update({name: key for name, key in start.key.items() if name in patched.key})
        return patch, patched, patched.simulate(patterns), infos, text

    # First pass: the new free from the status data. The status data waits for the free decision and the
    # status mux, and in eco-b-14 the hold of bank 1 missed setup at SS by 0.24 ns behind it, when the hold
    # still waited for the new free; the hold no longer does, so TSU_FREE_COPY_CELLS is 0 by default. Where the
    # resynthesized netlist of revision B computes its own free decision (the gated free or the new free)
    # within TSU_FREE_COPY_CELLS cells of nets that the patched database has, outside the fanout of the new
    # free (which would close a loop), those cells are copied in a second pass.
    patch, patched, patched_values, infos, text = build({})
    most = int(os.environ.get("TSU_FREE_COPY_CELLS", "0"))
    free_copies = {}
    if most == 0:
        text.append("the new free is read from the status data in every bank (TSU_FREE_COPY_CELLS is 0)")
    for bank, info in enumerate(infos if most > 0 else []):
        free_net, free_positive = info["free"]
        gated = patched_values[free_net] if free_positive else ~patched_values[free_net] & patterns.mask
        value = gated | patched_values[info["superseded_free"]]
        # Loads of the nets that the patch hands over may stay on their old nets in one pass and move in
        # the other, so everything behind those nets in the start netlist is left out as well.
        far = set(patched.fanout([info["superseded_free"]])) | set(start.fanout(info["handed"]))
        found = find_free_copy(new, new_values, patched, patched_values, far, value, patterns.mask, most)
        if found is None:
            text.append(f"bank {bank}: the new free is read from the status data (no copy of revision B's "
                        f"free decision within {most} cells)")
        else:
            free_copies[bank] = found
            order, cut, target, _positive = found
            text.append(f"bank {bank}: the new free is revision B's free decision {target}, copied in "
                        f"{len(order)} cells from {len(cut)} nets of the database "
                        f"({sum(1 for _net, (_db, polarity) in cut.items() if not polarity)} of them inverted)")
    if free_copies:
        patch, patched, patched_values, infos, more = build(free_copies)
        text = [line for line in text if line.startswith("bank") and "new free" in line] + more
    # Registers whose data revision B changes and that have no name in either netlist (the VST banks'
    # release row registers, behind the done) pair with the patched database's instead.
    if unmatched:
        unmatched = pair_held(patched, unmatched)
        new_values = new.simulate(patterns)
        new_points = compare_points(unmatched)

    patched_points = patched.register_inputs()
    after = differing(patched_points, patched_values)
    for line in text:
        log(line)
    log(f"{len(after)} compare points differ after the patch (simulation)")
    groups = defaultdict(int)
    for key in after:
        groups[re.sub(r"\[\d+\]$", "", key[0])] += 1
    for group, count in sorted(groups.items()):
        log(f"still differs: {group} ({count})")

    # The patch is written only when simulation finds no differing point. Whether it is complete is for
    # the sign-off equivalence check to show.
    if after:
        sys.exit(1)
    patch.write(args.out)

    # The resynthesized netlist again, its registers without a public name under their partners' names
    # in the database, so that the equivalence check pairs them. Any other object that already has such a
    # name takes a suffix.
    mapping = dict(renamed)
    text = open(args.new).read()
    taken = set(re.findall(r"\\(\S+) ", text))
    for other in renamed.values():
        if other in taken and other not in mapping:
            mapping[other] = other + "b"
    with open(args.renamed, "w") as handle:
        handle.write(re.sub(r"\\(\S+) ", lambda match: "\\" + mapping.get(match.group(1), match.group(1)) + " ", text))
    log(f"resynthesized netlist written with {len(renamed)} registers renamed")
    report.close()


if __name__ == "__main__":
    main()
