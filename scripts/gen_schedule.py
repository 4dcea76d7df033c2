#!/usr/bin/env python3
"""Build the tile's fixed FMA issue schedule and write rtl/schedule_rom.sv.

The 76 operations of a ray are modulo scheduled on one or two pipes, so that a
second ray can start exactly one initiation interval after the first.  Scratch
words are then allocated, and the ROM gives per step and pipe the operand
sources, negate flags and destination word.
"""

import argparse
import copy
import os
import random
import sys

LATENCY = 5
FORWARD_LATENCY = LATENCY
SEED_LATENCY = LATENCY + 1
RAY_WORDS = 32
BEAT_WORDS = 8

# The sequencer decides a start in the cycle the capture register holds beat 0,
# and step 0 issues two cycles later, so beat b is in the scratch from step b - 1.
BEAT_LEAD = 1
INTERVAL = {1: 80, 2: 40}

# a scratch word (two contexts of 32 flip-flops) against one more operand mux
# input (two contexts of 32 bits), which counts 2
WORD_COST = 10.0

# operand sources in the ROM
KIND_SCRATCH = 0
KIND_FORWARD0 = 1
KIND_FORWARD1 = 2
KIND_ZERO = 3
KIND_ONE = 4
KIND_SEED = 5
PORTS = "abc"

WORD_W = 0
WORD_TAG = 1
WORD_ORIGIN = 26
WORD_DIRECTION = 29


class Op:
    def __init__(self, name, a, b, c, negate_product=0, negate_addend=0):
        self.name = name
        self.operands = [a, b, c]
        self.negate_product = negate_product
        self.negate_addend = negate_addend


def word(j):
    return ("word", j)


def first_step(j):
    """First step at which input word j can be read from the scratch."""
    return max(0, j // BEAT_WORDS - BEAT_LEAD)


def value(name):
    return ("value", name)


ZERO = ("zero",)
ONE = ("one",)
SEED = ("seed",)


def build_operations():
    ops = []

    # interpolation, exact at w = 0 and w = 1
    for k in range(12):
        a_word = word(2 + 2 * k)
        b_word = word(3 + 2 * k)
        ops.append(Op(f"T{k}", word(WORD_W), a_word, a_word, negate_product=1))
        ops.append(Op(f"M{k}", word(WORD_W), b_word, value(f"T{k}")))

    def linear(r, c):
        return value(f"M{4 * r + c}")

    def translation(r):
        return value(f"M{4 * r + 3}")

    # cofactors: C = x*y - z*v, with P = z*v rounded first
    cofactor_terms = {
        (0, 0): ((1, 1), (2, 2), (1, 2), (2, 1)),
        (0, 1): ((1, 2), (2, 0), (1, 0), (2, 2)),
        (0, 2): ((1, 0), (2, 1), (1, 1), (2, 0)),
        (1, 0): ((0, 2), (2, 1), (0, 1), (2, 2)),
        (1, 1): ((0, 0), (2, 2), (0, 2), (2, 0)),
        (1, 2): ((0, 1), (2, 0), (0, 0), (2, 1)),
        (2, 0): ((0, 1), (1, 2), (0, 2), (1, 1)),
        (2, 1): ((0, 2), (1, 0), (0, 0), (1, 2)),
        (2, 2): ((0, 0), (1, 1), (0, 1), (1, 0)),
    }
    for (i, j), (x, y, z, v) in cofactor_terms.items():
        ops.append(Op(f"P{i}{j}", linear(*z), linear(*v), ZERO))
        ops.append(Op(f"C{i}{j}", linear(*x), linear(*y), value(f"P{i}{j}"), negate_addend=1))

    # determinant along row 0
    ops.append(Op("D1", linear(0, 0), value("C00"), ZERO))
    ops.append(Op("D2", linear(0, 1), value("C01"), value("D1")))
    ops.append(Op("det", linear(0, 2), value("C02"), value("D2")))

    # reciprocal: seed from det, two Newton steps
    ops.append(Op("E1", value("det"), SEED, ONE, negate_product=1))
    ops.append(Op("r1", SEED, value("E1"), SEED))
    ops.append(Op("E2", value("det"), value("r1"), ONE, negate_product=1))
    ops.append(Op("r2", value("r1"), value("E2"), value("r1")))

    # origin minus translation
    for i in range(3):
        ops.append(Op(f"q{i}", word(WORD_ORIGIN + i), ONE, translation(i), negate_addend=1))

    # adjugate (C transposed) times q and d
    for vector in ("q", "d"):
        def element(n):
            if vector == "q":
                return value(f"q{n}")
            return word(WORD_DIRECTION + n)
        for i in range(3):
            prefix = f"{vector}{i}"
            ops.append(Op(f"S1{prefix}", value(f"C0{i}"), element(0), ZERO))
            ops.append(Op(f"S2{prefix}", value(f"C1{i}"), element(1), value(f"S1{prefix}")))
            ops.append(Op(f"y{prefix}", value(f"C2{i}"), element(2), value(f"S2{prefix}")))

    # scaling by the reciprocal
    for i in range(3):
        ops.append(Op(f"origin{i}", value(f"yq{i}"), value("r2"), ZERO))
    for i in range(3):
        ops.append(Op(f"direction{i}", value(f"yd{i}"), value("r2"), ZERO))

    assert len(ops) == 76, len(ops)
    return ops


RESULTS = ["origin0", "origin1", "origin2", "direction0", "direction1", "direction2"]


class Graph:
    def __init__(self, ops):
        self.ops = ops
        self.by_name = {op.name: op for op in ops}
        self.preds = {op.name: [] for op in ops}
        self.succs = {op.name: [] for op in ops}
        for op in ops:
            for operand in op.operands:
                if operand[0] == "value":
                    self.link(operand[1], op.name, LATENCY)
                elif operand == SEED:
                    self.link("det", op.name, SEED_LATENCY)
        self.height = {}
        for op in reversed(self.topological()):
            tail = [lat + self.height[s] for s, lat in self.succs[op.name]]
            self.height[op.name] = max(tail, default=LATENCY + 1)

    def link(self, source, sink, latency):
        if (source, latency) not in self.preds[sink]:
            self.preds[sink].append((source, latency))
            self.succs[source].append((sink, latency))

    def topological(self):
        order = []
        seen = set()

        def visit(name):
            if name in seen:
                return
            seen.add(name)
            for p, _ in self.preds[name]:
                visit(p)
            order.append(self.by_name[name])

        for op in self.ops:
            visit(op.name)
        return order

    def release(self, op):
        return max((first_step(o[1]) for o in op.operands if o[0] == "word"), default=0)

    def earliest(self, op, steps):
        t = self.release(op)
        for p, lat in self.preds[op.name]:
            t = max(t, steps[p] + lat)
        return t

    def lower_bound(self, pipes):
        """Length of the unconstrained chain, or of issuing every operation, whichever is longer."""
        steps = {}
        for op in self.topological():
            steps[op.name] = self.earliest(op, steps)
        busy = -(-len(self.ops) // pipes)
        return max(max(steps.values()) + LATENCY + 1, busy + LATENCY)


class Search:
    """Depth-first search for issue steps within a given length.

    Each operation keeps a window of legal steps, narrowed by its predecessors,
    successors and the length.  The operation with the narrowest window is
    placed next, and a slot (step modulo the interval) holds at most one
    operation per pipe.
    """

    def __init__(self, graph, pipes, interval, length, rng, budget):
        self.graph = graph
        self.pipes = pipes
        self.interval = interval
        self.rng = rng
        self.budget = budget
        self.names = [op.name for op in graph.ops]
        self.low = {}
        self.high = {}
        for op in graph.topological():
            self.low[op.name] = graph.earliest(op, self.low)
        for name in self.names:
            self.high[name] = length - graph.height[name]
        self.count = [0] * interval
        self.steps = {}

    def narrow(self, low, high, name, step):
        """Fix one step and push the bounds along the graph; False when a window empties."""
        low[name] = high[name] = step
        pending = [name]
        while pending:
            current = pending.pop()
            for s, lat in self.graph.succs[current]:
                if low[current] + lat > low[s]:
                    low[s] = low[current] + lat
                    if low[s] > high[s]:
                        return False
                    pending.append(s)
            for p, lat in self.graph.preds[current]:
                if high[current] - lat < high[p]:
                    high[p] = high[current] - lat
                    if low[p] > high[p]:
                        return False
                    pending.append(p)
        return True

    def choices(self, name, low, high):
        return [t for t in range(low[name], high[name] + 1)
                if self.count[t % self.interval] < self.pipes]

    def solve(self):
        return self.visit(self.low, self.high)

    def visit(self, low, high):
        self.budget -= 1
        if self.budget < 0:
            return False
        open_ops = [n for n in self.names if n not in self.steps]
        if not open_ops:
            return True
        best = None
        for name in open_ops:
            options = self.choices(name, low, high)
            if not options:
                return False
            key = (len(options), self.rng.random())
            if best is None or key < best[0]:
                best = (key, name, options)
        _, name, options = best
        for t in options:
            new_low = dict(low)
            new_high = dict(high)
            if not self.narrow(new_low, new_high, name, t):
                continue
            self.steps[name] = t
            self.count[t % self.interval] += 1
            if self.visit(new_low, new_high):
                return True
            self.count[t % self.interval] -= 1
            del self.steps[name]
            if self.budget < 0:
                return False
        return False


def schedule(graph, pipes, interval, rng, restarts, budget):
    """Shortest length for which the search finds issue steps."""
    length = graph.lower_bound(pipes)
    while length < 2 * interval:
        for _ in range(restarts):
            search = Search(graph, pipes, interval, length, rng, budget)
            if search.solve():
                return length, search.steps
        length += 1
    sys.exit(f"no schedule shorter than {2 * interval} steps for {pipes} pipe(s)")


def assign_pipes(steps, pipes, interval, rng):
    """Spread the operations of each slot over the pipes."""
    placement = {}
    by_slot = {}
    for name, t in steps.items():
        by_slot.setdefault(t % interval, []).append(name)
    for names in by_slot.values():
        order = list(range(pipes))
        rng.shuffle(order)
        for name, p in zip(names, order):
            placement[name] = p
    return placement


class Allocation:
    """Scratch words, operand sources and the per-port read lists."""

    def __init__(self, graph, steps, placement, pipes, interval, words, rng, swaps):
        self.graph = graph
        self.steps = steps
        self.placement = placement
        self.pipes = pipes
        self.interval = interval
        self.words = words
        self.swaps = swaps
        self.length = max(steps.values()) + LATENCY + 1
        self.rng = rng
        self.entry = {}
        self.reads = {}
        self.port_reads = {(p, k): set() for p in range(pipes) for k in range(3)}
        self.port_kinds = {(p, k): set() for p in range(pipes) for k in range(3)}
        self.writers = [set() for _ in range(words)]
        self.ok = self.allocate()

    def source(self, op, port):
        operand = op.operands[port]
        if self.swaps.get(op.name) and port < 2:
            operand = op.operands[1 - port]
        return operand

    def read_times(self):
        """Per scratch value, the (step, pipe, port) of every read that is not forwarded."""
        reads = {}
        forwards = {}
        for op in self.graph.ops:
            t = self.steps[op.name]
            p = self.placement[op.name]
            for port in range(3):
                operand = self.source(op, port)
                if operand[0] == "word":
                    reads.setdefault(operand, []).append((t, p, port))
                elif operand[0] == "value":
                    producer = operand[1]
                    if t == self.steps[producer] + FORWARD_LATENCY:
                        forwards[(op.name, port)] = self.placement[producer]
                    else:
                        reads.setdefault(operand, []).append((t, p, port))
        return reads, forwards

    def allocate(self):
        reads, self.forwards = self.read_times()
        self.reads = reads
        forever = 10 ** 6
        busy_until = [-1] * self.words
        self.used = [e < RAY_WORDS for e in range(self.words)]
        for j in range(RAY_WORDS):
            if j == WORD_TAG:
                busy_until[j] = forever
            else:
                busy_until[j] = max(t for t, _, _ in reads[word(j)])
            self.entry[word(j)] = j
            for t, p, port in reads.get(word(j), []):
                self.port_reads[(p, port)].add(j)

        stored = []
        for op in self.graph.ops:
            v = value(op.name)
            if op.name in RESULTS or op.name == "det" or v in reads:
                stored.append(v)
        stored.sort(key=lambda v: self.steps[v[1]])

        for v in stored:
            name = v[1]
            write = self.steps[name] + LATENCY
            pipe = self.placement[name]
            last = forever if (name in RESULTS or name == "det") else max(t for t, _, _ in reads[v])
            fresh = [e for e in range(RAY_WORDS, self.words) if not self.used[e]]
            candidates = [e for e in range(self.words)
                          if busy_until[e] <= write and (self.used[e] or e == min(fresh, default=-1))]
            if not candidates:
                return False
            best = None
            for e in candidates:
                cost = 0.0
                if not self.used[e]:
                    cost += WORD_COST
                for _, p, port in reads.get(v, []):
                    if e not in self.port_reads[(p, port)]:
                        cost += 2.0
                if pipe not in self.writers[e]:
                    if self.writers[e] or e < RAY_WORDS:
                        cost += 2.0
                cost += self.rng.random() * 0.5
                if best is None or cost < best[0]:
                    best = (cost, e)
            e = best[1]
            self.entry[v] = e
            self.used[e] = True
            busy_until[e] = last
            self.writers[e].add(pipe)
            for _, p, port in reads.get(v, []):
                self.port_reads[(p, port)].add(e)

        for op in self.graph.ops:
            p = self.placement[op.name]
            for port in range(3):
                kind, _ = self.operand_code(op, port)
                self.port_kinds[(p, port)].add(kind)
        return True

    def operand_code(self, op, port):
        operand = self.source(op, port)
        if operand == ZERO:
            return KIND_ZERO, 0
        if operand == ONE:
            return KIND_ONE, 0
        if operand == SEED:
            return KIND_SEED, 0
        if (op.name, port) in self.forwards:
            return KIND_FORWARD0 + self.forwards[(op.name, port)], 0
        return KIND_SCRATCH, self.entry[operand]

    def mux_inputs(self, p, port):
        specials = len(self.port_kinds[(p, port)] - {KIND_SCRATCH})
        return 2 * len(self.port_reads[(p, port)]) + specials

    def cost(self):
        read = sum(self.mux_inputs(p, k) for p in range(self.pipes) for k in range(3))
        write = 0
        for e in range(self.words):
            sources = len(self.writers[e]) + (1 if e < RAY_WORDS else 0)
            write += 2 * max(0, sources - 1)
        return read + write + WORD_COST * self.used_words()

    def used_words(self):
        return sum(self.used)


def check(alloc):
    """Independent checks of a finished schedule and allocation."""
    graph = alloc.graph
    steps = alloc.steps
    interval = alloc.interval
    errors = []

    # one operation per pipe and slot, across both contexts
    slots = {}
    for op in graph.ops:
        key = (alloc.placement[op.name], steps[op.name] % interval)
        if key in slots:
            errors.append(f"pipe {key[0]} slot {key[1]}: {slots[key]} and {op.name}")
        slots[key] = op.name
    if alloc.length > 2 * interval:
        errors.append(f"length {alloc.length} exceeds two intervals")

    # operands ready, scratch words unclobbered
    writes = {}
    for j in range(RAY_WORDS):
        writes.setdefault(j, []).append((first_step(j) - 1, word(j)))
    for v, e in alloc.entry.items():
        if v[0] == "value":
            writes.setdefault(e, []).append((steps[v[1]] + LATENCY, v))
    for e in writes:
        writes[e].sort(key=lambda item: item[0])

    def holder(e, t):
        current = None
        for when, v in writes.get(e, []):
            if when < t:
                current = v
        return current

    for op in graph.ops:
        t = steps[op.name]
        for port in range(3):
            operand = alloc.source(op, port)
            kind, e = alloc.operand_code(op, port)
            if operand[0] == "word":
                if t < first_step(operand[1]):
                    errors.append(f"{op.name} reads word {operand[1]} before its beat")
                if kind != KIND_SCRATCH or holder(e, t) != operand:
                    errors.append(f"{op.name} port {PORTS[port]} reads a clobbered word {operand[1]}")
            elif operand[0] == "value":
                producer = operand[1]
                ready = steps[producer] + LATENCY
                if t < ready:
                    errors.append(f"{op.name} issues before {producer} is ready")
                elif kind in (KIND_FORWARD0, KIND_FORWARD1):
                    if t != ready or kind - KIND_FORWARD0 != alloc.placement[producer]:
                        errors.append(f"{op.name} forwards {producer} wrongly")
                elif holder(e, t) != operand:
                    errors.append(f"{op.name} port {PORTS[port]} reads {producer} from a clobbered word")
            elif operand == SEED:
                if t < steps["det"] + SEED_LATENCY:
                    errors.append(f"{op.name} reads the seed too early")

    # every later write to a result word lands before the move-out
    for name in RESULTS + ["det"]:
        e = alloc.entry[value(name)]
        if holder(e, 10 ** 6) != value(name):
            errors.append(f"result {name} overwritten")
    if holder(WORD_TAG, 10 ** 6) != word(WORD_TAG):
        errors.append("tag overwritten")

    # the seed register is shared by both contexts
    seed_capture = steps["det"] + LATENCY
    seed_last = max(steps[op.name] for op in graph.ops if SEED in op.operands)
    if seed_last - seed_capture > interval:
        errors.append("seed register live across the other context's capture")

    if alloc.used_words() > alloc.words:
        errors.append(f"{alloc.used_words()} scratch words needed")
    return errors


def self_test(alloc):
    """The checks must reject a schedule broken in each of these ways."""
    faults = []

    # two operations in one pipe slot across the contexts
    broken = copy.deepcopy(alloc)
    names = sorted(broken.steps, key=lambda n: broken.steps[n])
    first, second = names[0], names[-1]
    broken.placement[second] = broken.placement[first]
    broken.steps[second] = broken.steps[first] + broken.interval
    faults.append(("slot conflict", broken, "pipe"))

    # an operation issued before its operand is ready
    broken = copy.deepcopy(alloc)
    broken.steps["M0"] = broken.steps["T0"] + LATENCY - 1
    faults.append(("early issue", broken, "before T0 is ready"))

    # a live scratch word overwritten
    broken = copy.deepcopy(alloc)
    victim = value("det")
    other = next(v for v in broken.entry if v[0] == "value" and v != victim
                 and broken.steps[v[1]] > broken.steps["det"])
    broken.entry[other] = broken.entry[victim]
    faults.append(("clobbered word", broken, "overwritten"))

    # an input word read before its beat
    broken = copy.deepcopy(alloc)
    late = next(op.name for op in broken.graph.ops
                if any(o[0] == "word" and first_step(o[1]) > 0 for o in op.operands))
    broken.steps[late] = 0
    faults.append(("word before its beat", broken, "before its beat"))

    missed = []
    for label, broken, text in faults:
        if not any(text in error for error in check(broken)):
            missed.append(label)
    return len(faults), missed


def improve_swaps(graph, steps, placement, pipes, interval, words, rng, swaps, alloc):
    """Flip a*b operand order where that shortens the port read lists."""
    best = alloc
    names = [op.name for op in graph.ops if op.operands[0] != op.operands[1]]
    improved = True
    while improved:
        improved = False
        rng.shuffle(names)
        for name in names:
            trial = dict(swaps)
            trial[name] = not trial.get(name, False)
            candidate = Allocation(graph, steps, placement, pipes, interval, words,
                                   random.Random(rng.random()), trial)
            if candidate.ok and candidate.cost() < best.cost() and not check(candidate):
                best = candidate
                swaps = trial
                improved = True
    return best


def improve_pipes(alloc, rng):
    """Move operations between pipes within their slot where that shrinks the muxes."""
    best = alloc
    improved = True
    while improved:
        improved = False
        names = [op.name for op in alloc.graph.ops]
        rng.shuffle(names)
        for name in names:
            slot = best.steps[name] % best.interval
            partner = [n for n in names if n != name and best.steps[n] % best.interval == slot]
            placement = dict(best.placement)
            if partner:
                placement[name], placement[partner[0]] = placement[partner[0]], placement[name]
            else:
                placement[name] = 1 - placement[name]
            candidate = Allocation(best.graph, best.steps, placement, best.pipes, best.interval,
                                   best.words, random.Random(rng.random()), best.swaps)
            if candidate.ok and candidate.cost() < best.cost() and not check(candidate):
                best = candidate
                improved = True
    return best


def search(pipes, words, seed, schedules, restarts, budget):
    interval = INTERVAL[pipes]
    graph = Graph(build_operations())
    rng = random.Random(seed)
    length, _ = schedule(graph, pipes, interval, rng, restarts, budget)

    best = None
    for _ in range(schedules):
        finder = Search(graph, pipes, interval, length, rng, budget)
        if not finder.solve():
            continue
        for _ in range(8):
            placement = assign_pipes(finder.steps, pipes, interval, rng)
            swaps = {op.name: rng.random() < 0.5 for op in graph.ops}
            alloc = Allocation(graph, dict(finder.steps), placement, pipes, interval, words, rng, swaps)
            if not alloc.ok or check(alloc):
                continue
            if best is None or alloc.cost() < best.cost():
                best = alloc
    if best is None:
        sys.exit(f"no allocation in {words} scratch words for {pipes} pipe(s)")
    for _ in range(3):
        best = improve_swaps(graph, best.steps, best.placement, pipes, interval, words, rng,
                             dict(best.swaps), best)
        if pipes > 1:
            best = improve_pipes(best, rng)
    errors = check(best)
    if errors:
        sys.exit("schedule check failed:\n  " + "\n  ".join(errors))
    return graph, best


SPECIAL_BITS = {KIND_FORWARD0: 0, KIND_FORWARD1: 1, KIND_ONE: 2, KIND_SEED: 3}
SPECIAL_NAMES = {KIND_FORWARD0: "forward 0", KIND_FORWARD1: "forward 1", KIND_ONE: "1.0", KIND_SEED: "seed"}


def source_lists(alloc):
    """Per operand port: the (stage, word) pairs it reads from the scratch, then the other sources."""
    lists = {}
    for p in range(alloc.pipes):
        for port in range(3):
            pairs = set()
            for op in alloc.graph.ops:
                if alloc.placement[op.name] != p:
                    continue
                kind, entry = alloc.operand_code(op, port)
                if kind == KIND_SCRATCH:
                    pairs.add((alloc.steps[op.name] // alloc.interval, entry))
            entries = [(KIND_SCRATCH, pair) for pair in sorted(pairs)]
            for kind in (KIND_FORWARD0, KIND_FORWARD1, KIND_ONE, KIND_SEED):
                if kind in alloc.port_kinds[(p, port)]:
                    entries.append((kind, 0))
            lists[(p, port)] = entries
    return lists


def written_words(alloc):
    return {p: sorted(e for e in range(alloc.words) if p in alloc.writers[e]) for p in range(alloc.pipes)}


def rom_rows(alloc):
    """Per slot and pipe: issue fields, write-back fields and seed capture."""
    graph = alloc.graph
    interval = alloc.interval
    rows = {m: {"issue": {}, "write": {}, "seed": None} for m in range(interval)}
    for op in graph.ops:
        t = alloc.steps[op.name]
        p = alloc.placement[op.name]
        codes = [alloc.operand_code(op, port) for port in range(3)]
        rows[t % interval]["issue"][p] = (t // interval, codes, op.negate_product, op.negate_addend, op.name)
        v = value(op.name)
        if v in alloc.entry:
            w = t + LATENCY
            rows[w % interval]["write"][p] = (w // interval, alloc.entry[v], op.name)
    capture = alloc.steps["det"] + LATENCY
    rows[capture % interval]["seed"] = capture // interval
    return rows


def emit_variant(lines, alloc, pipes):
    rows = rom_rows(alloc)
    lists = source_lists(alloc)
    written = written_words(alloc)
    words = alloc.words
    pad = "    "

    def word_list(p, port):
        return sorted({w for kind, (stage, w) in
                       [(k, e) for k, e in lists[(p, port)] if k == KIND_SCRATCH]})

    def other_list(p, port):
        return [kind for kind, _ in lists[(p, port)] if kind != KIND_SCRATCH]

    def suffix(p, port):
        return f"{p}{PORTS[port]}"

    # declarations
    lines.append(f"{pad}// Bit i of words_<pipe><port> and others_<pipe><port> selects entry i of these lists.")
    for p in range(pipes):
        for port in range(3):
            listed = ", ".join(str(w) for w in word_list(p, port))
            lines.append(f"{pad}// words_{suffix(p, port)}: {listed}")
            others = ", ".join(SPECIAL_NAMES[k] for k in other_list(p, port))
            lines.append(f"{pad}// others_{suffix(p, port)}: {others if others else 'none'}")
    for p in range(pipes):
        lines.append(f"{pad}// written_{p}: {', '.join(str(w) for w in written[p])}")
    for p in range(pipes):
        for port in range(3):
            n = len(word_list(p, port))
            if n:
                for stage in range(2):
                    lines.append(f"{pad}logic [{n - 1}:0] words_{suffix(p, port)}_stage{stage};")
                for c in range(2):
                    lines.append(f"{pad}logic [{n - 1}:0] words_{suffix(p, port)}_context{c};")
            n = len(other_list(p, port))
            if n:
                lines.append(f"{pad}logic [{n - 1}:0] others_{suffix(p, port)}_next;")
                lines.append(f"{pad}logic [{n - 1}:0] others_{suffix(p, port)};")
    for p in range(pipes):
        n = len(written[p])
        if n:
            for stage in range(2):
                lines.append(f"{pad}logic [{n - 1}:0] written_{p}_stage{stage};")
            for c in range(2):
                lines.append(f"{pad}logic [{n - 1}:0] written_{p}_context{c};")
    for name in ("issue_valid", "issue_stage", "negate_product", "negate_addend"):
        lines.append(f"{pad}logic [{pipes - 1}:0] {name}_next;")
    lines.append(f"{pad}logic seed_valid_next;")
    lines.append(f"{pad}logic seed_stage_next;")
    lines.append("")

    # the table
    lines.append(f"{pad}always_comb begin")
    for name in ("issue_valid", "issue_stage", "negate_product", "negate_addend"):
        lines.append(f"{pad}  {name}_next = '0;")
    lines.append(f"{pad}  seed_valid_next = 1'b0;")
    lines.append(f"{pad}  seed_stage_next = 1'b0;")
    for p in range(pipes):
        for port in range(3):
            if word_list(p, port):
                for stage in range(2):
                    lines.append(f"{pad}  words_{suffix(p, port)}_stage{stage} = '0;")
            if other_list(p, port):
                lines.append(f"{pad}  others_{suffix(p, port)}_next = '0;")
        if written[p]:
            for stage in range(2):
                lines.append(f"{pad}  written_{p}_stage{stage} = '0;")
    lines.append(f"{pad}  case (slot)")
    for m in range(alloc.interval):
        row = rows[m]
        body = []
        for p in sorted(row["issue"]):
            stage, codes, negate_product, negate_addend, name = row["issue"][p]
            body.append(f"// {name}, step {m + stage * alloc.interval}")
            body.append(f"issue_valid_next[{p}] = 1'b1;")
            if stage:
                body.append(f"issue_stage_next[{p}] = 1'b1;")
            for port, (kind, entry) in enumerate(codes):
                if kind == KIND_ZERO:
                    continue
                if kind == KIND_SCRATCH:
                    i = word_list(p, port).index(entry)
                    body.append(f"words_{suffix(p, port)}_stage{stage}[{i}] = 1'b1;")
                else:
                    i = other_list(p, port).index(kind)
                    body.append(f"others_{suffix(p, port)}_next[{i}] = 1'b1;")
            if negate_product:
                body.append(f"negate_product_next[{p}] = 1'b1;")
            if negate_addend:
                body.append(f"negate_addend_next[{p}] = 1'b1;")
        for p in sorted(row["write"]):
            stage, entry, name = row["write"][p]
            body.append(f"// {name} into word {entry}")
            body.append(f"written_{p}_stage{stage}[{written[p].index(entry)}] = 1'b1;")
        if row["seed"] is not None:
            body.append("// seed from det")
            body.append("seed_valid_next = 1'b1;")
            if row["seed"]:
                body.append("seed_stage_next = 1'b1;")
        if not body:
            continue
        lines.append(f"{pad}    7'd{m}: begin")
        for line in body:
            lines.append(f"{pad}      {line}")
        lines.append(f"{pad}    end")
    lines.append(f"{pad}    default: begin")
    lines.append(f"{pad}    end")
    lines.append(f"{pad}  endcase")
    lines.append(f"{pad}end")
    lines.append("")

    # output register
    lines.append(f"{pad}always_ff @(posedge clk) begin")
    for name in ("issue_valid", "issue_stage", "negate_product", "negate_addend", "seed_valid", "seed_stage"):
        lines.append(f"{pad}  {name} <= {name}_next;")
    for p in range(pipes):
        for port in range(3):
            n = len(word_list(p, port))
            if n:
                for c in range(2):
                    owner = [f"{{{n}{{{'~' if c == 0 else ''}stage_owner[{p}][{port}][{stage}]}}}}"
                             for stage in range(2)]
                    lines.append(f"{pad}  words_{suffix(p, port)}_context{c} <= "
                                 f"(words_{suffix(p, port)}_stage0 & {owner[0]})")
                    lines.append(f"{pad}      | (words_{suffix(p, port)}_stage1 & {owner[1]});")
            if other_list(p, port):
                lines.append(f"{pad}  others_{suffix(p, port)} <= others_{suffix(p, port)}_next;")
        n = len(written[p])
        if n:
            for c in range(2):
                owner = [f"{{{n}{{stage_busy[{stage}] & {'~' if c == 0 else ''}stage_owner[{p}][3][{stage}]}}}}"
                         for stage in range(2)]
                lines.append(f"{pad}  written_{p}_context{c} <= (written_{p}_stage0 & {owner[0]})")
                lines.append(f"{pad}      | (written_{p}_stage1 & {owner[1]});")
    lines.append(f"{pad}end")
    lines.append("")

    # one-hot selections
    for p in range(pipes):
        for port in range(3):
            listed = word_list(p, port)
            for c in range(2):
                bits = []
                for w in reversed(range(words)):
                    if w in listed:
                        bits.append(f"words_{suffix(p, port)}_context{c}[{listed.index(w)}]")
                    else:
                        bits.append("1'b0")
                lines.append(f"{pad}assign operand_word[{p}][{port}][{c}] = {concat(bits, pad)};")
            others = other_list(p, port)
            bits = []
            for kind in sorted(SPECIAL_BITS, key=lambda k: -SPECIAL_BITS[k]):
                bits.append(f"others_{suffix(p, port)}[{others.index(kind)}]" if kind in others else "1'b0")
            lines.append(f"{pad}assign operand_special[{p}][{port}] = {concat(bits, pad)};")
    for p in range(pipes):
        for c in range(2):
            bits = []
            for w in reversed(range(words)):
                bits.append(f"written_{p}_context{c}[{written[p].index(w)}]" if w in written[p] else "1'b0")
            lines.append(f"{pad}assign write_word[{p}][{c}] = {concat(bits, pad)};")
        lines.append(f"{pad}assign write_mask[{p}] = {mask_literal(written[p], words)};")

    # constants
    lines.append(f"{pad}assign seed_pipe = 1'b{alloc.placement['det']};")
    lines.append(f"{pad}assign last_step = 7'd{alloc.length - 1};")
    for i, name in enumerate(RESULTS):
        lines.append(f"{pad}assign result_word[{i}] = 6'd{alloc.entry[value(name)]};")
    lines.append(f"{pad}assign determinant_word = 6'd{alloc.entry[value('det')]};")


def concat(bits, pad):
    if len(bits) <= 8:
        return "{" + ", ".join(bits) + "}"
    rows = [", ".join(bits[i:i + 8]) for i in range(0, len(bits), 8)]
    return "{\n" + ",\n".join(f"{pad}  {row}" for row in rows) + "\n" + pad + "}"


def mask_literal(bits, width):
    number = 0
    for b in bits:
        number |= 1 << b
    return f"{width}'h{number:0{(width + 3) // 4}x}"


def summary(alloc, pipes, lower):
    lines = []
    last_issue = max(alloc.steps.values())
    lines.append(f"{pipes} pipe(s), interval {alloc.interval}: last issue at step {last_issue}, "
                 f"results complete after step {alloc.length - 1} (length {alloc.length}, "
                 f"lower bound {lower})")
    sizes = []
    for p in range(pipes):
        for port in range(3):
            sizes.append(f"{p}{PORTS[port]}={alloc.mux_inputs(p, port)}")
    lines.append(f"  operand mux inputs: {' '.join(sizes)}; scratch words used {alloc.used_words()}")
    return lines


def listing(alloc):
    out = []
    for op in sorted(alloc.graph.ops, key=lambda op: (alloc.steps[op.name], alloc.placement[op.name])):
        t = alloc.steps[op.name]
        p = alloc.placement[op.name]
        codes = []
        for port in range(3):
            kind, e = alloc.operand_code(op, port)
            names = {KIND_SCRATCH: f"w{e}", KIND_FORWARD0: "fwd0", KIND_FORWARD1: "fwd1",
                     KIND_ZERO: "+0", KIND_ONE: "1.0", KIND_SEED: "seed"}
            codes.append(names[kind])
        dest = alloc.entry.get(value(op.name))
        dest = f"w{dest}" if dest is not None else "-"
        out.append(f"  step {t:3d} pipe {p}  {op.name:12s} {' '.join(codes):18s} -> {dest}")
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    default_output = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "schedule_rom.sv")
    parser.add_argument("-o", "--output", default=os.path.normpath(default_output))
    parser.add_argument("--words", type=int, default=32, help="scratch words per context")
    parser.add_argument("--schedules", type=int, default=30, help="schedules of the shortest length to compare")
    parser.add_argument("--restarts", type=int, default=20)
    parser.add_argument("--budget", type=int, default=5000, help="search steps per attempt")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--listing", action="store_true", help="print the step-by-step schedule")
    args = parser.parse_args()

    results = {}
    for pipes in (2, 1):
        graph, alloc = search(pipes, args.words, args.seed, args.schedules, args.restarts, args.budget)
        results[pipes] = alloc
        total, missed = self_test(alloc)
        if missed:
            sys.exit(f"schedule checks missed: {', '.join(missed)}")
        print(f"{pipes} pipe(s): schedule checks reject all {total} broken variants")
        for line in summary(alloc, pipes, graph.lower_bound(pipes)):
            print(line)
        if args.listing:
            for line in listing(alloc):
                print(line)

    lines = []
    lines.append("// Generated by scripts/gen_schedule.py; do not edit.")
    lines.append("// The ROM is read one cycle ahead of issue and its outputs are registered. Operand")
    lines.append("// and write words leave one-hot by context and word, for the context that")
    lines.append("// stage_owner names for the entry's stage (writes only while stage_busy), and")
    lines.append("// other sources one-hot; a register stands only where a port can select.")
    for pipes in (2, 1):
        graph = results[pipes].graph
        for line in summary(results[pipes], pipes, graph.lower_bound(pipes)):
            lines.append("// " + line.strip())
    lines.append("")
    lines.append("module schedule_rom #(")
    lines.append("  parameter int FMA_PIPES = 2,")
    lines.append(f"  parameter int SCRATCH_WORDS = {args.words}")
    lines.append(") (")
    ports = [
        "input  logic                                         clk",
        "input  logic [6:0]                                   slot",
        "input  logic [FMA_PIPES-1:0][3:0][1:0]               stage_owner",
        "input  logic [1:0]                                   stage_busy",
        "output logic [FMA_PIPES-1:0]                         issue_valid",
        "output logic [FMA_PIPES-1:0]                         issue_stage",
        "output logic [FMA_PIPES-1:0][2:0][1:0][SCRATCH_WORDS-1:0] operand_word",
        "output logic [FMA_PIPES-1:0][2:0][3:0]               operand_special",
        "output logic [FMA_PIPES-1:0]                         negate_product",
        "output logic [FMA_PIPES-1:0]                         negate_addend",
        "output logic [FMA_PIPES-1:0][1:0][SCRATCH_WORDS-1:0] write_word",
        "output logic                                         seed_valid",
        "output logic                                         seed_stage",
        "output logic [FMA_PIPES-1:0][SCRATCH_WORDS-1:0]      write_mask",
        "output logic                                         seed_pipe",
        "output logic [6:0]                                   last_step",
        "output logic [5:0][5:0]                              result_word",
        "output logic [5:0]                                   determinant_word",
    ]
    for i, port in enumerate(ports):
        lines.append("  " + port + ("," if i < len(ports) - 1 else ""))
    lines.append(");")
    lines.append("")
    lines.append("  if (FMA_PIPES == 2) begin : g_two_pipes")
    emit_variant(lines, results[2], 2)
    lines.append("  end else begin : g_one_pipe")
    emit_variant(lines, results[1], 1)
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {args.output}")


if __name__ == "__main__":
    main()
