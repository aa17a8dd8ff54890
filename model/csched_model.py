#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# csched_model.py    Reference model and test vector writer
# ----------------------------------------------------------------------------

import argparse
import os
import random
import sys

# ----------------------------------------------------------------------------
# Sizes and formats
# ----------------------------------------------------------------------------

PORTS           = 64
TREES           = 16
TELEMETRY_LANES = 8
COLLECTIVES     = 256
TAGS            = 1024
RESIDENTS       = 4
FULL_COST       = 4095
DEFICIT_LIMIT   = 255
THRESHOLD_RESET = 0x7FFF
SHIFT_RESET     = 1

REGISTER = {
    "ID":                0x000,
    "CAPABILITY":        0x004,
    "CTRL":              0x008,
    "HOLD_THRESHOLD":    0x00C,
    "STATUS":            0x010,
    "GRANT_COUNT":       0x020,
    "RETIRE_COUNT":      0x024,
    "TELEM_DROP_COUNT":  0x028,
    "CMPL_STRAY_COUNT":  0x02C,
    "DESC_REJECT_COUNT": 0x030,
    "OUTSTANDING":       0x034,
    "ACTIVE":            0x040,
    "TREE_MASK":         0x100,
    "COST":              0x180,
    "AVERAGE":           0x200,
}


def pack_descriptor(collective, total, allowed, weights, quantum, reserved=0):
    word = collective & 0xFF
    word |= (total & 0xFFFF) << 8
    word |= (allowed & 0xFFFF) << 24
    for tree in range(TREES):
        word |= (weights[tree] & 3) << (40 + 2 * tree)
    word |= (quantum & 0xFF) << 72
    word |= (reserved & ((1 << 48) - 1)) << 80
    return word


def unpack_descriptor(word):
    return {
        "collective": word & 0xFF,
        "total":      (word >> 8) & 0xFFFF,
        "allowed":    (word >> 24) & 0xFFFF,
        "weights":    [(word >> (40 + 2 * tree)) & 3 for tree in range(TREES)],
        "quantum":    (word >> 72) & 0xFF,
    }


def descriptor_rejected(descriptor):
    return descriptor["total"] == 0 or descriptor["quantum"] == 0 or descriptor["allowed"] == 0


# ----------------------------------------------------------------------------
# Telemetry and tree costs
# ----------------------------------------------------------------------------

def average_update(average, sample, average_shift):
    """One moving-average step with a 13-bit signed difference."""
    difference = sample - average
    return average + (difference >> (average_shift + 1))


class Telemetry:
    def __init__(self):
        self.averages      = [0] * PORTS
        self.masks         = [0] * TREES
        self.average_shift = SHIFT_RESET
        self.drops         = 0

    def sample(self, lane, port, depth):
        if port // 8 != lane:
            self.drops += 1
            return False
        self.averages[port] = average_update(self.averages[port], depth & 0xFFF, self.average_shift)
        return True

    def empty(self):
        return [self.masks[tree] == 0 for tree in range(TREES)]

    def costs(self):
        result = []
        for tree in range(TREES):
            ports = [port for port in range(PORTS) if (self.masks[tree] >> port) & 1]
            if not ports:
                result.append(FULL_COST)
            else:
                result.append(max(self.averages[port] for port in ports))
        return result


def select_tree(costs, empty, allowed, weights, threshold):
    """Lowest weighted cost over usable trees, lowest index on a tie."""
    best_tree = None
    best_cost = None
    for tree in range(TREES):
        if not (allowed >> tree) & 1 or empty[tree]:
            continue
        weighted = costs[tree] << weights[tree]
        if best_cost is None or weighted < best_cost:
            best_tree = tree
            best_cost = weighted
    if best_tree is None:
        return 0, True
    return best_tree, best_cost > threshold


# ----------------------------------------------------------------------------
# Deficit round-robin with resident slots
# ----------------------------------------------------------------------------

class Context:
    def __init__(self, descriptor):
        self.collective   = descriptor["collective"]
        self.total        = descriptor["total"]
        self.allowed      = descriptor["allowed"]
        self.weights      = descriptor["weights"]
        self.quantum      = descriptor["quantum"]
        self.issued       = 0
        self.deficit      = 0
        self.acknowledged = 0


class Arbiter:
    """Turn-level order of grants in rounds. The pick pipeline is assumed to
    have its next candidate ready at every turn end, so no early turn is
    taken."""

    def __init__(self, held=None, residents=RESIDENTS):
        self.contexts   = {}
        self.rounds     = {}
        self.flag       = 0
        self.slots      = [None] * residents
        self.loaded     = [0] * residents
        self.loads      = 0
        self.current    = None
        self.pointer    = COLLECTIVES - 1
        self.held       = held if held is not None else (lambda context: False)
        self.picks      = 0
        self.left_at    = {}
        self.worst_wait = 0

    def add(self, descriptor):
        number = descriptor["collective"]
        self.contexts[number] = Context(descriptor)
        self.rounds[number] = 1 - self.flag

    def _ready(self, number):
        context = self.contexts.get(number)
        return context is not None and context.issued < context.total and not self.held(context)

    def _due(self, number):
        return self._ready(number) and self.rounds[number] == self.flag

    def _pick(self):
        outside = [number for number in self.contexts if self._ready(number) and number not in self.slots]
        any_due = any(self._due(number) for number in outside)
        for step in range(1, COLLECTIVES + 1):
            number = (self.pointer + step) % COLLECTIVES
            if number in outside and (self._due(number) or not any_due):
                self.pointer = number
                self.picks += 1
                if number in self.left_at:
                    self.worst_wait = max(self.worst_wait, self.picks - self.left_at.pop(number) - 1)
                return number
        return None

    def _leave(self, slot):
        number = self.slots[slot]
        self.slots[slot] = None
        if self._ready(number):
            self.left_at[number] = self.picks

    def _rotation(self):
        count = len(self.slots)
        first = 0 if self.current is None else self.current + 1
        return [(first + step) % count for step in range(count)]

    def _next_turn(self, turn_ended):
        # candidate into a free slot, else a due one replaces the
        # longest-resident collective that has had its turn in this round
        if None in self.slots or turn_ended:
            candidate = self._pick()
            slot = None
            if candidate is None:
                pass
            elif None in self.slots:
                slot = self.slots.index(None)
            elif self._due(candidate):
                spent = [index for index, number in enumerate(self.slots)
                         if self._ready(number) and not self._due(number)]
                if spent:
                    slot = min(spent, key=lambda index: self.loaded[index])
                    self._leave(slot)
            if slot is not None:
                self.slots[slot] = candidate
                self.loads += 1
                self.loaded[slot] = self.loads

        # due residents first, all of them once the round is over
        eligible = [slot for slot in self._rotation()
                    if self.slots[slot] is not None and self._ready(self.slots[slot])]
        due = [slot for slot in eligible if self._due(self.slots[slot])]
        if not due and not any(self._due(number) for number in self.contexts):
            self.flag ^= 1
            due = eligible
        if due:
            return due[0]
        return eligible[0] if eligible else None

    def turns(self, limit):
        """Yields (collective, granted sequence numbers) for up to limit turns."""
        turn_ended = False
        for _ in range(limit):
            slot = self._next_turn(turn_ended)
            if slot is None:
                return
            self.current = slot
            number = self.slots[slot]
            context = self.contexts[number]
            self.rounds[number] = 1 - self.flag
            context.deficit = min(context.deficit + context.quantum, DEFICIT_LIMIT)
            sequences = []
            while context.deficit > 0 and context.issued < context.total:
                if self.held(context):
                    break
                sequences.append(context.issued)
                context.issued += 1
                context.deficit -= 1
            turn_ended = True
            if context.issued == context.total or self.held(context):
                self.slots[slot] = None
                turn_ended = False
            yield context.collective, sequences

    def grants(self, limit):
        order = []
        for collective, sequences in self.turns(limit):
            order.extend((collective, sequence) for sequence in sequences)
        return order


def fairness_spread(order, quanta, limit=16):
    """Largest |g_i/q_i - g_j/q_j| over every interval of the grant order and
    every pair of the first limit collectives granted, counting each
    collective from its first to its last grant."""
    first = {}
    last = {}
    for index, (collective, _) in enumerate(order):
        first.setdefault(collective, index)
        last[collective] = index
    numbers = sorted(first, key=first.get)[:limit]
    worst = 0.0
    for position, one in enumerate(numbers):
        for other in numbers[position + 1:]:
            start = max(first[one], first[other])
            stop = min(last[one], last[other])
            difference = 0.0
            low = high = 0.0
            for collective, _ in order[start:stop + 1]:
                if collective == one:
                    difference += 1.0 / quanta[one]
                elif collective == other:
                    difference -= 1.0 / quanta[other]
                low = min(low, difference)
                high = max(high, difference)
            worst = max(worst, high - low)
    return worst


def share_window(descriptors, window, warmup_turns=64):
    """Grant counts in a window that opens at a turn of the first collective
    once every collective has been granted."""
    arbiter = Arbiter()
    for descriptor in descriptors:
        arbiter.add(descriptor)
    order = arbiter.grants(warmup_turns + window)
    first = descriptors[0]["collective"]
    seen = set()
    start = None
    for index, (collective, _) in enumerate(order):
        seen.add(collective)
        if len(seen) < len(descriptors):
            continue
        previous = order[index - 1][0] if index > 0 else None
        if collective == first and previous != first:
            start = index
            break
    if start is None or start + window > len(order):
        raise ValueError("share window does not fit")
    counts = {descriptor["collective"]: 0 for descriptor in descriptors}
    for collective, _ in order[start:start + window]:
        counts[collective] += 1
    return counts


# ----------------------------------------------------------------------------
# Tags, completions and retirement
# ----------------------------------------------------------------------------

class Tracker:
    def __init__(self):
        self.outstanding = {}
        self.contexts    = {}
        self.active      = set()
        self.grants      = 0
        self.retired     = 0
        self.strays      = 0
        self.rejects     = 0
        self.waiting     = None

    def descriptor(self, descriptor):
        """Returns True when the intake takes the descriptor now."""
        if descriptor["collective"] in self.active:
            self.waiting = descriptor
            return False
        self.waiting = None
        if descriptor_rejected(descriptor):
            self.rejects += 1
            return True
        self.contexts[descriptor["collective"]] = Context(descriptor)
        self.active.add(descriptor["collective"])
        return True

    def grant(self, collective):
        context = self.contexts[collective]
        if context.issued >= context.total:
            raise ValueError("collective %d has no chunk left" % collective)
        tag = min(set(range(TAGS)) - set(self.outstanding))
        self.outstanding[tag] = (collective, context.issued)
        context.issued += 1
        self.grants += 1
        return tag, context.issued - 1

    def complete(self, tags):
        """One cycle of completions, cmpl0 first."""
        taken = set()
        for tag in tags:
            if tag is None:
                continue
            if tag not in self.outstanding or tag in taken:
                self.strays += 1
                continue
            taken.add(tag)
        for tag in taken:
            collective, _ = self.outstanding.pop(tag)
            context = self.contexts[collective]
            context.acknowledged += 1
            if context.acknowledged == context.total:
                self.active.discard(collective)
                self.retired += 1
        if self.waiting is not None and self.waiting["collective"] not in self.active:
            self.descriptor(self.waiting)

    def active_word(self, word):
        value = 0
        for bit in range(32):
            if 32 * word + bit in self.active:
                value |= 1 << bit
        return value


# ----------------------------------------------------------------------------
# Vector records
# ----------------------------------------------------------------------------

# Record layout (256 bits): [255:248] operation, [247:240] a, [239:224] b,
# [223:192] c, [191:0] payload. The bench interprets one record at a time.
OPERATION = {
    "END":             0x00,
    "MASK":            0x01,
    "SHIFT":           0x02,
    "THRESHOLD":       0x03,
    "SAMPLES":         0x04,
    "IDLE":            0x05,
    "EXPECT_AVERAGE":  0x06,
    "EXPECT_COST":     0x07,
    "DESCRIPTOR":      0x08,
    "EXPECT_TREE":     0x09,
    "EXPECT_SHARE":    0x0A,
    "EXPECT_REGISTER": 0x0B,
    "DRAIN":           0x0C,
    "RESET":           0x0D,
    "COMPLETE":        0x0E,
    "STRAY":           0x0F,
    "WAIT_GRANTS":     0x10,
    "MANUAL":          0x11,
    "CASE":            0x12,
}


class Script:
    def __init__(self):
        self.lines     = []
        self.telemetry = Telemetry()
        self.threshold = THRESHOLD_RESET

    def record(self, operation, a=0, b=0, c=0, payload=0, note=""):
        word = OPERATION[operation] << 248
        word |= (a & 0xFF) << 240
        word |= (b & 0xFFFF) << 224
        word |= (c & 0xFFFFFFFF) << 192
        word |= payload & ((1 << 192) - 1)
        text = "%064x" % word
        label = operation if not note else "%s %s" % (operation, note)
        self.lines.append("%s  // %s" % (text, label))

    # stimulus, with the model kept in step
    def reset(self):
        self.telemetry = Telemetry()
        self.threshold = THRESHOLD_RESET
        self.record("RESET")

    def mask(self, tree, mask):
        self.telemetry.masks[tree] = mask
        self.record("MASK", a=tree, payload=mask, note="tree %d" % tree)

    def shift(self, average_shift):
        self.telemetry.average_shift = average_shift
        self.record("SHIFT", b=average_shift, note="k %d" % (average_shift + 1))

    def set_threshold(self, threshold):
        self.threshold = threshold
        self.record("THRESHOLD", b=threshold, note="%d" % threshold)

    def samples(self, lane_samples):
        """lane_samples maps lane to (port, depth) for one cycle."""
        valid = 0
        payload = 0
        for lane, (port, depth) in lane_samples.items():
            valid |= 1 << lane
            payload |= (depth & 0xFFF) << (12 * lane)
            payload |= (port & 0x3F) << (96 + 6 * lane)
            self.telemetry.sample(lane, port, depth)
        self.record("SAMPLES", a=valid, payload=payload)

    def idle(self, cycles):
        self.record("IDLE", b=cycles, note="%d cycles" % cycles)

    def set_average(self, port, target):
        """Drives samples on the port's own lane until its average is target."""
        lane = port // 8
        for _ in range(16):
            average = self.telemetry.averages[port]
            if average == target:
                return
            shift = self.telemetry.average_shift + 1
            wanted = average + ((target - average) << shift)
            self.samples({lane: (port, max(0, min(FULL_COST, wanted)))})
        if self.telemetry.averages[port] != target:
            raise ValueError("average of port %d cannot reach %d" % (port, target))

    def expect_averages(self):
        for port in range(PORTS):
            self.record("EXPECT_AVERAGE", a=port, b=self.telemetry.averages[port], note="port %d" % port)

    def expect_costs(self):
        costs = self.telemetry.costs()
        empty = self.telemetry.empty()
        for tree in range(TREES):
            self.record("EXPECT_COST", a=tree, b=costs[tree], c=int(empty[tree]), note="tree %d" % tree)

    def expect_register(self, name, value, offset=0):
        address = REGISTER[name] + offset
        self.record("EXPECT_REGISTER", b=address, c=value, note=name)

    def descriptor(self, collective, total, allowed, weights, quantum, reserved=0):
        word = pack_descriptor(collective, total, allowed, weights, quantum, reserved)
        self.record("DESCRIPTOR", payload=word,
                    note="collective %d total %d quantum %d" % (collective, total, quantum))
        return unpack_descriptor(word)

    def expect_tree(self, descriptor):
        tree, hold = select_tree(self.telemetry.costs(), self.telemetry.empty(),
                                 descriptor["allowed"], descriptor["weights"], self.threshold)
        self.record("EXPECT_TREE", a=descriptor["collective"], b=tree, c=int(hold),
                    note="hold" if hold else "tree %d" % tree)
        return tree, hold

    def write(self, path):
        with open(path, "w") as handle:
            handle.write("// Generated by model/csched_model.py --write %s\n" % os.path.dirname(path))
            handle.write("\n".join(self.lines))
            handle.write("\n%064x  // END\n" % 0)


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def single_port_masks(script):
    """Tree t covers ports 4t and 4t+1, so one port sets its cost."""
    for tree in range(TREES):
        script.mask(tree, (3 << (4 * tree)))


def telemetry_case():
    script = Script()
    rng = random.Random(11)
    script.reset()
    script.record("CASE", c=1, note="averages and costs")

    # masks: one empty, one full, single ports, random spans
    masks = [0, (1 << 64) - 1, 1 << 63, 1]
    while len(masks) < TREES:
        masks.append(rng.getrandbits(64) & rng.getrandbits(64))
    for tree, mask in enumerate(masks):
        script.mask(tree, mask)

    for average_shift in (0, 1, 2, 3):
        script.shift(average_shift)
        for cycle in range(48):
            lanes = {}
            for lane in range(TELEMETRY_LANES):
                if rng.random() < 0.8:
                    port = 8 * lane + rng.randrange(8)
                    depth = rng.choice([0, FULL_COST, rng.randrange(4096)])
                    lanes[lane] = (port, depth)
            script.samples(lanes)
        script.idle(24)
        script.expect_averages()
        script.expect_costs()

    # samples outside their lane's group are counted and ignored
    script.record("CASE", c=2, note="wrong group")
    before = list(script.telemetry.averages)
    for cycle in range(6):
        lanes = {}
        for lane in range(TELEMETRY_LANES):
            port = (8 * lane + 8 + rng.randrange(56)) % PORTS
            lanes[lane] = (port, rng.randrange(4096))
        script.samples(lanes)
    script.idle(24)
    if script.telemetry.averages != before:
        raise ValueError("dropped samples changed an average")
    script.expect_averages()
    script.expect_register("TELEM_DROP_COUNT", script.telemetry.drops)

    # an emptied tree reports full cost
    script.record("CASE", c=3, note="mask cleared")
    script.mask(1, 0)
    script.idle(24)
    script.expect_costs()
    return script


def tree_choice_case():
    script = Script()
    rng = random.Random(23)
    script.reset()
    script.shift(0)
    single_port_masks(script)

    # random costs and weights
    for number in range(10):
        script.record("CASE", c=10 + number, note="weighted choice")
        for tree in range(TREES):
            script.set_average(4 * tree, rng.randrange(0, 4000, 7))
        allowed = rng.getrandbits(16) | 1 << rng.randrange(16)
        weights = [rng.randrange(4) for _ in range(TREES)]
        if number == 7:
            script.set_threshold(rng.randrange(2000, 20000))
        elif number >= 8:
            best = min(script.telemetry.costs()[tree] << weights[tree]
                       for tree in range(TREES) if (allowed >> tree) & 1)
            script.set_threshold(best - (number - 8))
        script.idle(32)
        descriptor = script.descriptor(16 + number, 24, allowed, weights, rng.choice([1, 4, 16]))
        tree, hold = script.expect_tree(descriptor)
        script.idle(120)
        if hold:
            script.set_threshold(THRESHOLD_RESET)
            script.idle(32)
            script.expect_tree(descriptor)
            script.idle(120)
        script.record("DRAIN")
        script.set_threshold(THRESHOLD_RESET)

    # ties go to the lowest index
    script.record("CASE", c=20, note="tie")
    for tree in range(TREES):
        script.set_average(4 * tree, 600)
    script.set_average(4 * 5, 300)
    script.idle(32)
    weights = [0] * TREES
    weights[5] = 1
    descriptor = script.descriptor(40, 20, (1 << 5) | (1 << 9) | (1 << 12), weights, 4)
    script.expect_tree(descriptor)
    script.idle(80)
    script.record("DRAIN")

    # held above the threshold, released when it rises
    script.record("CASE", c=21, note="threshold hold")
    script.set_threshold(500)
    script.idle(32)
    descriptor = script.descriptor(41, 20, (1 << 2) | (1 << 3), [0] * TREES, 8)
    script.expect_tree(descriptor)
    script.idle(200)
    script.set_threshold(700)
    script.idle(32)
    script.expect_tree(descriptor)
    script.idle(80)
    script.record("DRAIN")
    script.set_threshold(THRESHOLD_RESET)

    # empty tree 0, weights 0 and 3, tree 1 at depth 700, threshold 8000
    script.record("CASE", c=22, note="empty tree never chosen")
    script.mask(0, 0)
    script.set_average(4, 700)
    script.set_threshold(8000)
    script.idle(32)
    weights = [0] * TREES
    weights[1] = 3
    descriptor = script.descriptor(42, 40, 0b11, weights, 8)
    tree, hold = script.expect_tree(descriptor)
    if (tree, hold) != (1, False):
        raise ValueError("empty tree case chose %d hold %d" % (tree, hold))
    script.idle(100)
    script.record("DRAIN")

    # only empty trees: held whatever the threshold, until a mask appears
    script.record("CASE", c=23, note="only empty trees")
    script.mask(6, 0)
    script.mask(7, 0)
    script.set_threshold(THRESHOLD_RESET)
    script.idle(32)
    descriptor = script.descriptor(43, 12, (1 << 0) | (1 << 6) | (1 << 7), [0] * TREES, 4)
    script.expect_tree(descriptor)
    script.idle(300)
    script.expect_register("ACTIVE", 1 << (43 % 32), offset=4 * (43 // 32))
    script.mask(7, 1 << 30)
    script.idle(32)
    script.expect_tree(descriptor)
    script.idle(60)
    script.record("DRAIN")
    return script


def share_case():
    script = Script()
    script.reset()
    single_port_masks(script)
    script.idle(32)
    weights = [0] * TREES

    # quanta 1 and 4; collectives of one context bank at quanta 1 and 8
    sets = [
        [(1, 1), (2, 4)],
        [(4, 1)],
        [(4, 8)],
        [(4, 1), (8, 8)],
        [(4, 8), (8, 8)],
        [(4, 1), (8, 8), (12, 8)],
        [(4, 8), (8, 1), (12, 1)],
        [(4, 1), (8, 8), (12, 8), (16, 1)],
    ]
    for number, members in enumerate(sets):
        script.record("CASE", c=30 + number, note="shares " + " ".join("%d:%d" % m for m in members))
        descriptors = []
        for collective, quantum in members:
            descriptors.append(script.descriptor(collective, 400, 0xFFFF, weights, quantum))
        window = 8 * sum(quantum for _, quantum in members)
        counts = share_window(descriptors, window)
        for collective, _ in members:
            script.record("EXPECT_SHARE", a=collective, b=counts[collective], c=window,
                          note="collective %d" % collective)
        script.record("DRAIN")
    return script


def completion_case():
    script = Script()
    tracker = Tracker()
    script.reset()
    single_port_masks(script)
    script.idle(32)
    script.record("MANUAL", c=1)
    weights = [0] * TREES
    tags = []

    def grant_all(collective, count):
        for _ in range(count):
            tags.append(tracker.grant(collective)[0])
        script.record("WAIT_GRANTS", b=len(tags), note="%d grants" % len(tags))

    def complete(first=None, second=None):
        buses = (first is not None) | (second is not None) << 1
        script.record("COMPLETE", a=buses, b=first or 0, c=second or 0,
                      note="grants %s %s" % (first, second))
        tracker.complete([None if first is None else tags[first], None if second is None else tags[second]])

    def stray(buses):
        script.record("STRAY", a=buses)
        tracker.complete([TAGS - 1 if buses & 1 else None, TAGS - 2 if buses & 2 else None])

    def counters():
        script.idle(40)
        script.expect_register("CMPL_STRAY_COUNT", tracker.strays)
        script.expect_register("RETIRE_COUNT", tracker.retired)
        script.expect_register("OUTSTANDING", len(tracker.outstanding))
        script.expect_register("GRANT_COUNT", tracker.grants)
        script.expect_register("DESC_REJECT_COUNT", tracker.rejects)
        for word in range(8):
            script.expect_register("ACTIVE", tracker.active_word(word), offset=4 * word)

    # one collective at a time, so grant indices map to collectives
    script.record("CASE", c=40, note="strays and duplicates")
    tracker.descriptor(script.descriptor(9, 6, 0x00F0, weights, 2))
    grant_all(9, 6)
    tracker.descriptor(script.descriptor(13, 4, 0x0F00, weights, 1))
    grant_all(13, 4)
    counters()

    complete(0, 0)
    complete(0)
    stray(2)
    stray(3)
    complete(1, 2)
    complete(None, 6)
    complete(7, 7)
    counters()

    # rejected descriptors never take a place
    script.record("CASE", c=41, note="rejected descriptors")
    for collective, total, allowed, quantum in ((20, 0, 1, 1), (21, 5, 1, 0), (22, 5, 0, 1)):
        tracker.descriptor(script.descriptor(collective, total, allowed, weights, quantum, reserved=0xABCDEF))
    script.idle(16)
    counters()

    # a descriptor for an active collective waits for its retirement
    script.record("CASE", c=42, note="intake waits for retirement")
    taken = tracker.descriptor(script.descriptor(9, 3, 0x0003, weights, 1))
    if taken:
        raise ValueError("intake took a descriptor for an active collective")
    script.idle(40)
    script.expect_register("STATUS", 0b100)
    complete(3, 4)
    counters()
    complete(5, 5)
    if tracker.waiting is not None:
        raise ValueError("intake still waiting after retirement")
    grant_all(9, 3)
    counters()
    for index in (8, 9, 10, 11, 12):
        complete(index)
    stray(1)
    counters()
    script.record("MANUAL", c=0)
    return script


def write_all(directory):
    os.makedirs(directory, exist_ok=True)
    telemetry_case().write(os.path.join(directory, "telemetry.hex"))
    tree_choice_case().write(os.path.join(directory, "tree_choice.hex"))
    share_case().write(os.path.join(directory, "shares.hex"))
    completion_case().write(os.path.join(directory, "completions.hex"))


# ----------------------------------------------------------------------------
# Self-tests
# ----------------------------------------------------------------------------

def self_test():
    failures = []
    checks = []

    def check(condition, text):
        checks.append(text)
        if not condition:
            failures.append(text)

    # moving average
    check(average_update(0, 4095, 0) == 2047, "average rise k=1")
    check(average_update(0, 4095, 3) == 255, "average rise k=4")
    check(average_update(100, 0, 1) == 75, "average fall k=2")
    check(average_update(1, 0, 0) == 0, "average fall rounds down")
    check(average_update(4095, 4095, 2) == 4095, "average steady")

    # costs
    telemetry = Telemetry()
    telemetry.masks[3] = (1 << 10) | (1 << 20)
    telemetry.averages[10] = 300
    telemetry.averages[20] = 900
    costs = telemetry.costs()
    check(costs[3] == 900, "cost is the bottleneck")
    check(costs[0] == FULL_COST and telemetry.empty()[0], "empty tree reports full cost")
    check(not telemetry.sample(2, 3, 100) and telemetry.drops == 1, "wrong group dropped")

    # tree choice
    costs = [FULL_COST, 700] + [0] * 14
    empty = [True] + [False] * 15
    weights = [0, 3] + [0] * 14
    check(select_tree(costs, empty, 0b11, weights, 8000) == (1, False), "empty tree never chosen")
    check(select_tree(costs, empty, 0b1, weights, THRESHOLD_RESET)[1], "only empty trees held")
    check(select_tree([5] * 16, [False] * 16, 0b1100, [0] * 16, 100) == (2, False), "tie to lowest index")
    check(select_tree([5] * 16, [False] * 16, 0b1100, [0] * 16, 4)[1], "hold above threshold")

    # shares 1:4 with two ready collectives
    weights = [0] * TREES
    first = unpack_descriptor(pack_descriptor(1, 1000, 1, weights, 1))
    second = unpack_descriptor(pack_descriptor(2, 1000, 1, weights, 4))
    counts = share_window([first, second], 50)
    check(counts == {1: 10, 2: 40}, "shares 1:4, got %s" % counts)

    # every chunk exactly once and in order, also past the resident slots
    arbiter = Arbiter()
    for number in range(7):
        arbiter.add(unpack_descriptor(pack_descriptor(4 * number, 37, 1, weights, 1 + 3 * number)))
    order = arbiter.grants(10000)
    check(len(order) == 7 * 37 and len(set(order)) == len(order), "each chunk once")
    for number in range(7):
        sequences = [sequence for collective, sequence in order if collective == 4 * number]
        check(sequences == list(range(37)), "collective %d in order" % (4 * number))

    # rounds keep every pair within two quanta, for small and large ready sets
    rng = random.Random(5)
    for count in (2, 4, 5, 7, 16, 256):
        arbiter = Arbiter()
        quanta = {}
        for number in rng.sample(range(COLLECTIVES), count):
            quanta[number] = rng.choice([1, 2, 4]) if count > 16 else rng.randrange(1, 256)
            arbiter.add(unpack_descriptor(pack_descriptor(number, 600, 1, weights, quanta[number])))
        order = arbiter.grants(12 * count)
        if count > 16:
            order = order[:4000]
        spread = fairness_spread(order, quanta)
        check(spread <= 2.0 + 1e-9, "%d ready, spread %.2f of 2" % (count, spread))
        check(arbiter.worst_wait <= 2 * (count - 1),
              "%d ready, wait %d picks of %d" % (count, arbiter.worst_wait, 2 * (count - 1)))

    # a stream of newcomers cannot hold back a collective that left its slot
    arbiter = Arbiter()
    quanta = {}
    for number in (200, 201, 202, 203, 204):
        quanta[number] = 8
        arbiter.add(unpack_descriptor(pack_descriptor(number, 10000, 1, weights, 8)))
    order = []
    turns = arbiter.turns(100000)
    for newcomer in range(100):
        quanta[newcomer] = 4
        arbiter.add(unpack_descriptor(pack_descriptor(newcomer, 4, 1, weights, 4)))
        for _ in range(2):
            collective, sequences = next(turns)
            order.extend((collective, sequence) for sequence in sequences)
    check(arbiter.worst_wait <= 2 * 104, "newcomers, wait %d picks" % arbiter.worst_wait)
    long_grants = sum(1 for collective, _ in order if collective >= 200)
    check(long_grants >= len(order) // 3, "newcomers, long collectives got %d of %d" % (long_grants, len(order)))

    # a held collective gets nothing, the other every grant
    arbiter = Arbiter(held=lambda context: context.collective == 3)
    arbiter.add(unpack_descriptor(pack_descriptor(3, 50, 1, weights, 8)))
    arbiter.add(unpack_descriptor(pack_descriptor(5, 50, 1, weights, 8)))
    check(all(collective == 5 for collective, _ in arbiter.grants(100)), "held collective skipped")

    # completions, strays and retirement
    tracker = Tracker()
    tracker.descriptor(unpack_descriptor(pack_descriptor(7, 2, 1, weights, 1)))
    check(tracker.descriptor(unpack_descriptor(pack_descriptor(8, 0, 1, weights, 1))) and tracker.rejects == 1,
          "zero total rejected")
    first_tag, _ = tracker.grant(7)
    second_tag, _ = tracker.grant(7)
    tracker.complete([first_tag, first_tag])
    check(tracker.strays == 1 and tracker.retired == 0, "same-cycle duplicate dropped")
    tracker.complete([first_tag, 999])
    check(tracker.strays == 3, "late duplicate and stray dropped")
    check(not tracker.descriptor(unpack_descriptor(pack_descriptor(7, 3, 1, weights, 1))), "intake holds active")
    tracker.complete([None, second_tag])
    check(tracker.retired == 1 and 7 in tracker.active and tracker.waiting is None, "retired, then next taken")

    # descriptor fields
    word = pack_descriptor(0xA5, 0x1234, 0x8001, [3] + [1] * 15, 0x7E, reserved=(1 << 48) - 1)
    fields = unpack_descriptor(word)
    check(fields["collective"] == 0xA5 and fields["total"] == 0x1234 and fields["allowed"] == 0x8001
          and fields["weights"][0] == 3 and fields["weights"][15] == 1 and fields["quantum"] == 0x7E,
          "descriptor fields")

    for text in failures:
        print("FAIL", text)
    print("%d passed, %d failed" % (len(checks) - len(failures), len(failures)))
    return not failures


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="CSCHED reference model")
    parser.add_argument("--self-test", action="store_true", help="run the model's own checks")
    parser.add_argument("--write", metavar="DIRECTORY", help="write the bench vectors")
    arguments = parser.parse_args()
    if not arguments.self_test and not arguments.write:
        parser.print_help()
        return 2
    if arguments.self_test and not self_test():
        return 1
    if arguments.write:
        write_all(arguments.write)
    return 0


if __name__ == "__main__":
    sys.exit(main())
