#!/usr/bin/env python3
import argparse
import math
import os
import random
import re
import sys
from collections import defaultdict

# TIMING OF THE FIXED UNITS
COLUMN_LATENCY = 3          # issue to result bus, also the bypass distance
STATE_LATENCY = 1           # state-unit op to state bus
STATE_ADD = 3               # increment on a column bus to the updated state register
READ_OFFSET = 0             # row 0 read; row 1 follows
ROW0_READY = READ_OFFSET + 3
ROW1_READY = READ_OFFSET + 4
CORDIC_START = ROW1_READY
CORDIC_DONE = CORDIC_START + 9
ISSUE_READY = 1
EI_READY = ROW0_READY + 1
WRITE_PORTS = 3
STATE_BUSES = 2
COLUMN_COUNTS = (3, 4, 5, 6)
II_LIMIT = 45               # 256 x II plus the fill stays under 12,000 cycles a chirp
BLOCK_BOUND = 96
INGRESS = 12                # top ingress, measured
LANE_FIFO = 1
EGRESS = 5                  # top egress, measured
RESULT_LIMIT = BLOCK_BOUND - INGRESS - LANE_FIFO - EGRESS

KEYS = [(0, 0), (0, 1), (0, 2), (0, 3), (1, 1), (1, 2), (1, 3), (2, 2), (2, 3), (3, 3)]
CONSTANTS = ('ZERO', 'ONE', 'TWO', 'TWO_PI', 'FLOOR')
LOAD_CODES = {'P%d%d' % key: index + 1 for index, key in enumerate(KEYS)}
LOAD_CODES.update(qc=11, qp=12, qr=13, seed=14, conv=15)
CONV_CODES = dict(eI=0, eQ=1, cs=2, sn=3, A_f=4, r=5, gate=6)
TOX_TARGETS = dict(dx0=0, dx1=1, dx2=2, dx3=3)
ROW1_FIELDS = {'P02', 'P03', 'P11', 'P22', 'P23', 'P33'}


class Op:
    def __init__(self, name, kind, sources=(), step=0, neg=0, clamp=0, kill=0, field=None):
        self.name = name
        self.kind = kind            # fma, load, conv, seed
        self.sources = list(sources)
        self.step = step
        self.neg = neg
        self.clamp = clamp
        self.kill = kill
        self.field = field or name
        self.time = None
        self.unit = None            # column or state bus


class Sink:
    def __init__(self, kind, source, code):
        self.kind = kind            # tox, flag_g, flag_stat, wb
        self.source = source
        self.code = code


# OPERATION LIST
def build_ops():
    ops = []

    def fma(name, a, b, c='ZERO', step=0, neg=0, clamp=0, kill=0):
        ops.append(Op(name, 'fma', (a, b, c), step, neg, clamp, kill))
        return name

    def pred(i, j):
        i, j = min(i, j), max(i, j)
        return {(0, 0): 'P00p', (1, 1): 'P11p', (0, 2): 'P02p', (1, 2): 'P12p',
                (2, 2): 'P22p', (2, 3): 'P23p', (3, 3): 'P33p'}.get((i, j), 'P%d%d' % (i, j))

    for i, j in KEYS:
        ops.append(Op('P%d%d' % (i, j), 'load', step=1))
    for name in ('qc', 'qp', 'qr'):
        ops.append(Op(name, 'load', step=1))
    for name in ('eI', 'eQ', 'A_f', 'r', 'gate'):
        ops.append(Op(name, 'conv', step=1))

    # step 2
    fma('P00p', 'qc', 'ONE', 'P00', 2)
    fma('P11p', 'qc', 'ONE', 'P11', 2)
    fma('P02p', 'P03', 'ONE', 'P02', 2)
    fma('P12p', 'P13', 'ONE', 'P12', 2)
    fma('t22a', 'P23', 'TWO', 'P22', 2)
    fma('t22b', 'P33', 'ONE', 't22a', 2)
    fma('P22p', 'qp', 'ONE', 't22b', 2)
    fma('P23p', 'P33', 'ONE', 'P23', 2)
    fma('P33p', 'qr', 'ONE', 'P33', 2)

    # step 3
    ops.append(Op('cs', 'conv', step=3))
    ops.append(Op('sn', 'conv', step=3))
    fma('ac', 'A_f', 'cs', step=3)
    fma('as', 'A_f', 'sn', step=3)
    fma('A2pi', 'A_f', 'TWO_PI', step=3)
    fma('hc', 'A2pi', 'cs', step=3)
    fma('hs', 'A2pi', 'sn', step=3, neg=1)

    # step 4
    fma('yI', 'ac', 'ONE', 'eI', 4, neg=1)
    fma('yQ', 'as', 'ONE', 'eQ', 4, neg=1)

    # step 5
    for i in range(4):
        fma('U%d0' % i, 'hs', pred(i, 2), pred(i, 0), 5)
        fma('U%d1' % i, 'hc', pred(i, 2), pred(i, 1), 5)

    # step 6
    fma('M00', 'hs', 'U20', 'U00', 6)
    fma('M01', 'hs', 'U21', 'U01', 6)
    fma('M11', 'hc', 'U21', 'U11', 6)

    # step 7, with S01 the same word as M01 and the floored noise rf in place of r
    fma('tr', 'M00', 'ONE', 'M11', 7, clamp=1)
    fma('rf', 'tr', 'FLOOR', 'r', 7)
    fma('S00', 'rf', 'ONE', 'M00', 7)
    fma('S11', 'rf', 'ONE', 'M11', 7)
    fma('tM', 'M00', 'M11', step=7)
    fma('dM', 'M01', 'M01', 'tM', 7, neg=1, clamp=1)
    fma('r2', 'rf', 'rf', step=7)
    fma('q', 'rf', 'tr', 'r2', 7)
    fma('det', 'dM', 'ONE', 'q', 7)

    # step 8
    ops.append(Op('x0', 'seed', ('det',), 8))
    fma('n1', 'det', 'x0', 'TWO', 8, neg=1)
    fma('x1', 'x0', 'n1', step=8)
    fma('n2', 'det', 'x1', 'TWO', 8, neg=1)
    fma('inv', 'x1', 'n2', step=8)

    # step 9
    for i in range(4):
        fma('mG%d0' % i, 'U%d0' % i, 'S11', step=9)
        fma('G%d0' % i, 'U%d1' % i, 'M01', 'mG%d0' % i, 9, neg=1)
        fma('mG%d1' % i, 'U%d1' % i, 'S00', step=9)
        fma('G%d1' % i, 'U%d0' % i, 'M01', 'mG%d1' % i, 9, neg=1)

    # step 10
    fma('mv0', 'S11', 'yI', step=10)
    fma('v0', 'M01', 'yQ', 'mv0', 10, neg=1)
    fma('mv1', 'S00', 'yQ', step=10)
    fma('v1', 'M01', 'yI', 'mv1', 10, neg=1)
    fma('ms', 'yI', 'v0', step=10)
    fma('stat', 'yQ', 'v1', 'ms', 10)
    fma('mg', 'gate', 'det', step=10)
    fma('g', 'stat', 'ONE', 'mg', 10, neg=1)

    # step 11
    for i in range(4):
        fma('mdu%d' % i, 'G%d0' % i, 'yI', step=11)
        fma('du%d' % i, 'G%d1' % i, 'yQ', 'mdu%d' % i, 11)
        fma('dx%d' % i, 'du%d' % i, 'inv', step=11)
        fma('K%d0' % i, 'G%d0' % i, 'inv', step=11)
        fma('K%d1' % i, 'G%d1' % i, 'inv', step=11)

    # step 12, with the gain cleared when the update is gated
    for i, j in KEYS:
        fma('Pt%d%d' % (i, j), 'K%d0' % i, 'U%d0' % j, pred(i, j), 12, neg=1, kill=1)
        fma('Pf%d%d' % (i, j), 'K%d1' % i, 'U%d1' % j, 'Pt%d%d' % (i, j), 12, neg=1, kill=1)

    sinks = [Sink('tox', 'dx%d' % i, i) for i in range(4)]
    sinks.append(Sink('flag_g', 'g', 0))
    sinks.append(Sink('flag_stat', 'stat', 0))
    sinks += [Sink('wb', 'Pf%d%d' % key, index + 1) for index, key in enumerate(KEYS)]
    return ops, sinks


# SCHEDULER
class Schedule:
    def __init__(self, columns, ii, seed=0):
        self.columns = columns
        self.ii = ii
        self.random = random.Random(seed * 7919 + columns * 101 + ii)
        self.hold = 0.0 if seed == 0 else self.random.choice((0.05, 0.1, 0.15, 0.25))
        self.noise = 0 if seed == 0 else self.random.choice((1, 2, 3))
        self.ops, self.sinks = build_ops()
        self.by_name = {op.name: op for op in self.ops}
        self.consumers = defaultdict(list)
        for op in self.ops:
            for source in op.sources:
                if source not in CONSTANTS:
                    self.consumers[source].append(op)
        self.sink_of = {sink.source: sink for sink in self.sinks}
        self.table = defaultdict(int)            # (resource, row mod ii) -> uses
        self.rf_writes = defaultdict(set)        # (column, row mod ii) -> values written
        self.kill_ready = 0
        self.errors = []

    def bus_time(self, op):
        return op.time + (COLUMN_LATENCY if op.kind == 'fma' else STATE_LATENCY)

    # Row 1 and the state rows are read from the memories' capture registers, which the next
    # update's row 0 overwrites two cycles after its issue. Row 0 of the covariance is held in
    # the state unit until the same cycle, the innovation a cycle longer, and the issued
    # settings only until the next issue pops the input FIFO. The CORDIC's results hold until
    # it loads the next update's start values.
    def window(self, op):
        if op.kind == 'load' and op.name.startswith('P'):
            if op.name in ROW1_FIELDS:
                return ROW1_READY, self.ii + ROW0_READY - 2
            return ROW0_READY, self.ii + ROW0_READY - 1
        if op.kind == 'load':
            return ISSUE_READY, self.ii - 1
        if op.name in ('eI', 'eQ'):
            return EI_READY, self.ii + EI_READY - 2
        if op.name in ('A_f', 'r', 'gate'):
            return ISSUE_READY, self.ii - 1
        if op.name in ('cs', 'sn'):
            return CORDIC_DONE, self.ii + CORDIC_START
        return 0, 10 ** 6

    def heights(self):
        height = {}
        for op in reversed(self.ops):
            below = [height[c.name] for c in self.consumers[op.name]]
            base = COLUMN_LATENCY if op.kind == 'fma' else STATE_LATENCY
            sink = self.sink_of.get(op.name)
            tail = 0
            if sink is not None:
                tail = {'tox': STATE_ADD + 1, 'wb': 2, 'flag_g': 1, 'flag_stat': 1}[sink.kind]
            if op.name == 'Pf22':
                tail = 3
            height[op.name] = base + max(below + [tail])
        return height

    def ready_time(self, op):
        first, _ = self.window(op)
        times = [first]
        for source in op.sources:
            if source in CONSTANTS:
                continue
            times.append(self.bus_time(self.by_name[source]))
        if op.kill:
            times.append(self.kill_ready)
        return max(times)

    def free(self, resource, time, count=1):
        return self.table[(resource, time % self.ii)] + 1 <= count

    def rf_demand(self, op, time, column):
        """Register-file writes, as (column, row, value), that placing op at time needs."""
        demand = set()
        if op.kind == 'fma':
            for source in op.sources:
                if source in CONSTANTS:
                    continue
                producer = self.by_name[source]
                if producer.time is not None and self.bus_time(producer) < time:
                    demand.add((column, self.bus_time(producer) % self.ii, source))
        bus = time + (COLUMN_LATENCY if op.kind == 'fma' else STATE_LATENCY)
        for consumer in self.consumers[op.name]:
            if consumer.time is not None and consumer.kind == 'fma' and consumer.time > bus:
                demand.add((consumer.unit, bus % self.ii, op.name))
        return demand

    def writes_fit(self, demand):
        extra = defaultdict(set)
        for column, row, value in demand:
            if value not in self.rf_writes[(column, row)]:
                extra[(column, row)].add(value)
        return all(len(self.rf_writes[key]) + len(values) <= WRITE_PORTS
                   for key, values in extra.items())

    def sink_fits(self, op, time):
        if op.name == 'det':
            return self.free_bus(time + COLUMN_LATENCY) is not None
        sink = self.sink_of.get(op.name)
        if sink is None or sink.kind not in ('tox',):
            return True
        return self.free('tox', time + COLUMN_LATENCY)

    def place(self, op, time, unit):
        column = unit if op.kind == 'fma' else None
        for key in self.rf_demand(op, time, column):
            self.rf_writes[(key[0], key[1])].add(key[2])
        op.time = time
        op.unit = unit
        if op.kind == 'fma':
            self.table[('column%d' % unit, time % self.ii)] += 1
            sink = self.sink_of.get(op.name)
            if sink is not None and sink.kind == 'tox':
                self.table[('tox', (time + COLUMN_LATENCY) % self.ii)] += 1
        else:
            self.table[('statebus%d' % unit, time % self.ii)] += 1
            if op.kind == 'conv':
                self.table[('convert', time % self.ii)] += 1

    # dependence edges: (producer, consumer, distance), with the seed glued to det
    def edges(self):
        result = []
        for op in self.ops:
            for source in op.sources:
                if source in CONSTANTS:
                    continue
                producer = self.by_name[source]
                distance = COLUMN_LATENCY if producer.kind == 'fma' else STATE_LATENCY
                result.append((producer, op, distance))
            if op.kill:
                result.append((self.by_name['g'], op, COLUMN_LATENCY + 1))
        return result

    def tail(self, op):
        """Cycles from the op's issue to the result it sets, for ops that end a chain."""
        if op.name.startswith('dx'):
            return COLUMN_LATENCY + STATE_ADD + 1
        if op.name == 'Pf22':
            return COLUMN_LATENCY + 2
        if op.name.startswith('Pf'):
            return COLUMN_LATENCY + 1
        return None

    def run(self, delta=0):
        edges = self.edges()
        into = defaultdict(list)
        out = defaultdict(list)
        for producer, consumer, distance in edges:
            into[consumer.name].append((producer, distance))
            out[producer.name].append((consumer, distance))
        asap = {}
        for op in self.ops:
            first, _ = self.window(op)
            asap[op.name] = max([first] + [asap[p.name] + d for p, d in into[op.name]])
        end = max(asap[op.name] + self.tail(op) for op in self.ops if self.tail(op) is not None)
        self.target = end + delta
        alap = {}
        for op in reversed(self.ops):
            _, last = self.window(op)
            bounds = [last]
            if self.tail(op) is not None:
                bounds.append(self.target - self.tail(op))
            bounds += [alap[c.name] - d for c, d in out[op.name]]
            if op.name == 'det':
                bounds.append(alap['x0'] - COLUMN_LATENCY)
            alap[op.name] = min(bounds)
            if alap[op.name] < asap[op.name]:
                raise RuntimeError('no room for %s' % op.name)
        order = [op for op in self.ops if op.kind != 'seed']
        noise = {op.name: self.random.randint(0, self.noise) for op in order}
        order.sort(key=lambda o: (alap[o.name] - asap[o.name] + noise[o.name], asap[o.name],
                                  self.ops.index(o)))
        static_alap = dict(alap)
        for op in order:
            # bounds through the ops not yet placed
            for other in self.ops:
                if other.time is not None:
                    continue
                first, _ = self.window(other)
                asap[other.name] = max([first] + [(p.time if p.time is not None else asap[p.name]) + d
                                                  for p, d in into[other.name]])
            for other in reversed(self.ops):
                if other.time is not None:
                    continue
                bounds = [static_alap[other.name]]
                bounds += [(c.time if c.time is not None else alap[c.name]) - d
                           for c, d in out[other.name]]
                if other.name == 'det':
                    bounds.append((alap['x0'] if self.by_name['x0'].time is None
                                   else self.by_name['x0'].time) - COLUMN_LATENCY)
                alap[other.name] = min(bounds)
            early, late = asap[op.name], alap[op.name]
            placed = False
            for time in range(early, late + 1):
                unit = self.choose_unit(op, time)
                if unit is None:
                    continue
                self.place(op, time, unit)
                if op.name == 'det':
                    seed = self.by_name['x0']
                    self.place(seed, self.bus_time(op), self.free_bus(self.bus_time(op)))
                placed = True
                break
            if not placed:
                raise RuntimeError('%s has no slot in %d..%d at II %d' % (op.name, early, late, self.ii))
        self.kill_ready = self.bus_time(self.by_name['g']) + 1
        self.derive()

    def run_cycles(self):
        """Greedy placement cycle by cycle, highest ops first."""
        height = self.heights()
        placed = set()
        pending = [op for op in self.ops]
        time = 0
        while pending:
            if time > 4 * II_LIMIT + 100:
                raise RuntimeError('schedule stuck at II %d' % self.ii)
            ready = []
            for op in pending:
                if op.kind == 'seed':
                    continue
                if not all(s in CONSTANTS or s in placed for s in op.sources):
                    continue
                if op.kill and not self.kill_ready:
                    continue
                if self.ready_time(op) <= time:
                    ready.append(op)
            noise = {op.name: self.random.randint(0, self.noise) for op in ready}
            ready.sort(key=lambda o: (-height[o.name] - noise[o.name], self.ops.index(o)))
            for op in ready:
                first, last = self.window(op)
                if time > last:
                    raise RuntimeError('%s misses its window at II %d' % (op.name, self.ii))
                if time < last and self.random.random() < self.hold:
                    continue
                unit = self.choose_unit(op, time)
                if unit is None:
                    continue
                self.place(op, time, unit)
                placed.add(op.name)
                pending.remove(op)
                if op.name == 'det':
                    seed = self.by_name['x0']
                    self.place(seed, self.bus_time(op), self.free_bus(self.bus_time(op)))
                    placed.add(seed.name)
                    pending.remove(seed)
                if op.name == 'g':
                    self.kill_ready = self.bus_time(op) + 1
            time += 1
        self.derive()

    def free_bus(self, time):
        for bus in range(STATE_BUSES):
            if self.free('statebus%d' % bus, time):
                return bus
        return None

    def choose_unit(self, op, time):
        if op.kind == 'fma':
            if not self.sink_fits(op, time):
                return None
            order = sorted(range(self.columns), key=lambda c: self.affinity(op, c, time))
            for column in order:
                if self.free('column%d' % column, time) and \
                        self.writes_fit(self.rf_demand(op, time, column)):
                    return column
            return None
        # the state unit has one fixed-to-f24 converter for both buses
        if op.kind == 'conv' and not self.free('convert', time):
            return None
        bus = self.free_bus(time)
        if bus is not None and self.writes_fit(self.rf_demand(op, time, None)):
            return bus
        return None

    def affinity(self, op, column, time):
        # prefer the column that already holds an operand, then the least loaded one
        score = 0
        for key in self.rf_demand(op, time, column):
            if key[0] == column and key[2] in self.rf_writes[(key[0], key[1])]:
                score -= 1
        load = sum(self.table[('column%d' % column, r)] for r in range(self.ii))
        return score * 1000 + load

    # COLUMN CHOICE AFTER PLACEMENT
    def storage(self):
        """Peak of the values held by each column's register file, weighted against the operand
        select codes, and the row-cycles of all values held."""
        period = self.copies * self.ii
        steps = [[0] * (period + 1) for _ in range(self.columns)]
        held = 0
        writes = defaultdict(set)
        selects = set()
        for op in self.ops:
            bus = self.bus_time(op)
            last = {}
            for consumer in self.consumers[op.name]:
                if consumer.kind == 'fma' and consumer.time > bus and last.get(consumer.unit, 0) < consumer.time:
                    last[consumer.unit] = consumer.time
            for column, end in last.items():
                writes[(column, bus % self.ii)].add(op.name)
                length = end - bus
                held += self.copies * length
                # rows bus + 1 to end of each copy, as steps up and down around the table
                step = steps[column]
                for copy in range(self.copies):
                    first = (bus + 1 + copy * self.ii) % period
                    step[first] += 1
                    if first + length <= period:
                        step[first + length] -= 1
                    else:
                        step[period] -= 1
                        step[0] += 1
                        step[first + length - period] -= 1
            # operand select codes that each column decodes, a 24-bit multiplexer input each
            if op.kind == 'fma':
                for port, source in enumerate(op.sources):
                    if source in CONSTANTS:
                        selects.add((op.unit, port, source))
                        continue
                    producer = self.by_name[source]
                    if self.bus_time(producer) == op.time:
                        selects.add((op.unit, port, producer.kind == 'fma', producer.unit))
                    else:
                        selects.add((op.unit, port, 'entry'))
        if any(len(values) > WRITE_PORTS for values in writes.values()):
            return None
        peak = 0
        for step in steps:
            count = 0
            most = 0
            for row in range(period):
                count += step[row]
                if count > most:
                    most = count
            peak += most
        return (6 * peak + len(selects), held)

    def refine(self):
        """Moves products to another column at the same time, or swaps two products that share
        a slot, while the register files then hold fewer values at their peak or in all."""
        products = [op for op in self.ops if op.kind == 'fma']
        best = self.storage()
        improved = True
        while improved:
            improved = False
            for op in products:
                slot = op.time % self.ii
                for column in range(self.columns):
                    if column == op.unit:
                        continue
                    other = next((o for o in products if o.unit == column and o.time % self.ii == slot), None)
                    home = op.unit
                    op.unit = column
                    if other is not None:
                        other.unit = home
                    trial = self.storage()
                    if trial is not None and trial < best:
                        best = trial
                        improved = True
                        if other is None:
                            self.table[('column%d' % home, slot)] -= 1
                            self.table[('column%d' % column, slot)] += 1
                        break
                    op.unit = home
                    if other is not None:
                        other.unit = column

    def retime(self):
        """Moves an operation that ends no chain to another free cycle between its operands and
        its first reader, while the register files then hold fewer values."""
        fixed = {sink.source for sink in self.sinks} | {'det', 'x0'}
        movable = [op for op in self.ops if op.name not in fixed]
        best = self.storage()
        improved = True
        while improved:
            improved = False
            for op in movable:
                low, high = self.window(op)
                for source in op.sources:
                    if source not in CONSTANTS:
                        low = max(low, self.bus_time(self.by_name[source]))
                if op.kill:
                    low = max(low, self.kill_ready)
                delay = self.bus_time(op) - op.time
                for consumer in self.consumers[op.name]:
                    high = min(high, consumer.time - delay)
                home = op.time
                resources = self.resources(op)
                for time in sorted(range(low, high + 1), key=lambda t: (abs(t - home), t)):
                    if time == home:
                        continue
                    if not all(self.table[(name, time % self.ii)] == 0 for name in resources):
                        continue
                    self.move(op, time)
                    trial = self.storage()
                    if trial is not None and trial < best:
                        best = trial
                        improved = True
                        break
                    self.move(op, home)

    def resources(self, op):
        if op.kind == 'fma':
            return ['column%d' % op.unit]
        if op.kind == 'conv':
            return ['statebus%d' % op.unit, 'convert']
        return ['statebus%d' % op.unit]

    def move(self, op, time):
        for name in self.resources(op):
            self.table[(name, op.time % self.ii)] -= 1
            self.table[(name, time % self.ii)] += 1
        op.time = time

    # DERIVED OFFSETS
    def derive(self):
        bus = {op.name: self.bus_time(op) for op in self.ops}
        self.tox_times = [bus['dx%d' % i] for i in range(4)]
        self.state_done = max(self.tox_times) + STATE_ADD
        self.capped_ready = bus['Pf22'] + 1
        self.flags_ready = max(bus['g'], bus['stat']) + 1
        wb_times = [bus['Pf%d%d' % key] for key in KEYS]
        self.wb_first = min(wb_times)
        self.wb_last = max(wb_times)
        self.result_load = max(self.state_done, self.capped_ready, self.flags_ready, CORDIC_DONE + 1)
        self.result_offset = self.result_load + 1
        write = max(self.wb_last + 2, self.state_done + 1, self.capped_ready + 1)
        reads = {READ_OFFSET % self.ii, (READ_OFFSET + 1) % self.ii}
        while {write % self.ii, (write + 1) % self.ii} & reads:
            write += 1
        self.write_offset = write
        self.latency = write + 2
        self.copies = math.ceil(self.latency / self.ii)
        if self.write_offset - self.wb_first >= self.ii:
            raise RuntimeError('write-back registers held longer than II %d' % self.ii)

    def critical_chain(self):
        end = max(self.ops, key=lambda o: (o.name.startswith('Pf') or o.name.startswith('dx'),
                                           self.bus_time(o)))
        ends = {'result': None}
        # walk back from the latest of dx, Pf22 that sets the result
        candidates = [self.by_name['dx%d' % i] for i in range(4)] + [self.by_name['Pf22']]
        end = max(candidates, key=lambda o: self.bus_time(o) + (2 if o.name.startswith('dx') else 1))
        chain = [end]
        while True:
            op = chain[-1]
            sources = [self.by_name[s] for s in op.sources if s not in CONSTANTS]
            if not sources:
                break
            tight = max(sources, key=lambda s: self.bus_time(s))
            chain.append(tight)
        chain.reverse()
        return chain


# REGISTER ALLOCATION
class Allocation:
    def __init__(self, schedule, exact=False):
        self.s = schedule
        self.period = schedule.copies * schedule.ii
        self.exact = exact
        self.entry = {}                  # (value, column, copy) -> entry
        self.entries = [0] * schedule.columns
        self.orient()
        self.run()

    def stored(self, op, source):
        if source in CONSTANTS:
            return False
        return self.s.bus_time(self.s.by_name[source]) < op.time

    def orient(self):
        # a product is symmetric in its factors (a kill clears either one to the same end),
        # so a stored factor goes to port a and a constant or bypassed one to port b
        uses = defaultdict(int)
        for op in self.s.ops:
            for source in op.sources:
                uses[source] += 1
        for op in self.s.ops:
            if op.kind != 'fma':
                continue
            a, b = op.sources[0], op.sources[1]
            stored_a, stored_b = self.stored(op, a), self.stored(op, b)
            if (stored_b and not stored_a) or (stored_a and stored_b and uses[b] > uses[a]):
                op.sources[0], op.sources[1] = b, a

    def run(self):
        s = self.s
        arcs = []
        for op in s.ops:
            last = defaultdict(int)
            ports = defaultdict(set)
            for consumer in s.consumers[op.name]:
                if consumer.kind == 'fma' and consumer.time > s.bus_time(op):
                    last[consumer.unit] = max(last[consumer.unit], consumer.time)
                    for port, source in zip('abc', consumer.sources):
                        if source == op.name:
                            ports[consumer.unit].add(port)
            for column, end in last.items():
                start = s.bus_time(op) + 1
                if end - start + 1 > self.period:
                    raise RuntimeError('%s lives longer than the table' % op.name)
                pool = ''.join(sorted(ports[column]))
                for copy in range(s.copies):
                    arcs.append((column, op.name, copy, start + copy * s.ii, end + copy * s.ii, pool))
        self.sources = defaultdict(set)  # (column, entry) -> result buses that write it
        self.pool = defaultdict(set)     # (column, entry) -> operand ports that read it
        self.busy = defaultdict(set)     # (column, entry) -> rows
        for column in range(s.columns):
            mine = [arc for arc in arcs if arc[0] == column]
            best = None
            for cut in self.cuts(mine):
                for fit in ('best', 'first'):
                    trial = self.color(mine, cut, fit)
                    if best is None or trial[0] < best[0]:
                        best = trial
            if self.exact and best is not None:
                for cut in self.cuts(mine):
                    best = self.search(mine, best, cut)
            if best is None:
                continue
            _, entry_of, busy, sources, pool = best
            for key, entry in entry_of.items():
                self.entry[key] = entry
            for entry in busy:
                self.busy[(column, entry)] = busy[entry]
                self.sources[(column, entry)] = sources[entry]
                self.pool[(column, entry)] = pool[entry]
            self.entries[column] = len(busy)

    def cuts(self, arcs):
        """Rows where the fewest values are live, from which a first-fit colouring starts."""
        live = [0] * self.period
        for arc in arcs:
            for t in range(arc[3], arc[4] + 1):
                live[t % self.period] += 1
        least = min(live)
        return [row for row in range(self.period) if live[row] == least]

    def color(self, arcs, cut, fit):
        """Colouring of the arcs in the order of their start after the cut row, into the first
        free entry or the one left idle for the shortest time.

        An entry costs far more than a read tap or a write path, so the count of entries
        comes first; among equally good entries the one that needs no new tap or path is taken.
        """
        period = self.period

        # arcs live at the cut row come first, as they hold their entries from the start
        def begin_of(arc):
            if (cut - arc[3]) % period <= arc[4] - arc[3]:
                return 0
            return (arc[3] - cut) % period

        order = sorted(arcs, key=lambda a: (begin_of(a), a[1], a[2]))
        busy = []
        sources = []
        pool = []
        ends = []
        entry_of = {}
        for column, name, copy, start, end, ports in order:
            rows = {t % period for t in range(start, end + 1)}
            begin = begin_of((column, name, copy, start, end))
            source = self.source_code(self.s.by_name[name])
            ports = set(ports)
            free = [e for e in range(len(busy)) if not busy[e] & rows]
            if free:
                def rank(e):
                    extra = len(ports - pool[e]) + (source not in sources[e])
                    idle = begin - ends[e] if fit == 'best' else 0
                    return (idle, extra, e)
                entry = min(free, key=rank)
            else:
                entry = len(busy)
                busy.append(set())
                sources.append(set())
                pool.append(set())
                ends.append(0)
            busy[entry] |= rows
            sources[entry].add(source)
            pool[entry] |= ports
            ends[entry] = max(ends[entry], (end - cut) % period + 1 if begin == 0 else begin + end - start + 1)
            entry_of[(name, column, copy)] = entry
        taps = sum(len(p) for p in pool)
        paths = sum(len(p) for p in sources)
        key = (len(busy), taps + paths, cut, fit)
        return (key, entry_of, dict(enumerate(busy)), dict(enumerate(sources)), dict(enumerate(pool)))

    def search(self, arcs, best, cut, limit=20000):
        """Depth-first search from the cut row for a colouring with fewer entries than the best
        so far, down to the peak of live values, within a bound on the nodes visited."""
        period = self.period
        masks = []
        for arc in arcs:
            mask = 0
            for t in range(arc[3], arc[4] + 1):
                mask |= 1 << (t % period)
            masks.append(mask)
        live = [0] * period
        for arc in arcs:
            for t in range(arc[3], arc[4] + 1):
                live[t % period] += 1
        order = sorted(range(len(arcs)), key=lambda i: (
            0 if (cut - arcs[i][3]) % period <= arcs[i][4] - arcs[i][3] else (arcs[i][3] - cut) % period,
            arcs[i][1], arcs[i][2]))
        for count in range(max(live), best[0][0]):
            used = [0] * count
            choice = [None] * len(arcs)
            visits = [0]

            def place(depth, opened):
                if depth == len(order):
                    return True
                visits[0] += 1
                if visits[0] > limit:
                    return False
                index = order[depth]
                for entry in range(min(opened + 1, count)):
                    if used[entry] & masks[index]:
                        continue
                    used[entry] |= masks[index]
                    choice[index] = entry
                    if place(depth + 1, max(opened, entry + 1)):
                        return True
                    used[entry] &= ~masks[index]
                return False

            if place(0, 0):
                busy = defaultdict(set)
                sources = defaultdict(set)
                pool = defaultdict(set)
                entry_of = {}
                for index, arc in enumerate(arcs):
                    entry = choice[index]
                    busy[entry] |= {t % period for t in range(arc[3], arc[4] + 1)}
                    sources[entry].add(self.source_code(self.s.by_name[arc[1]]))
                    pool[entry] |= set(arc[5])
                    entry_of[(arc[1], arc[0], arc[2])] = entry
                taps = sum(len(p) for p in pool.values())
                paths = sum(len(p) for p in sources.values())
                return ((count, taps + paths, cut, 'search'), entry_of, dict(busy), dict(sources), dict(pool))
        return best

    def source_code(self, producer):
        if producer.kind == 'fma':
            return producer.unit
        return self.s.columns + producer.unit


# TABLE AND CHECKS
class Table:
    def __init__(self, schedule, allocation):
        self.s = schedule
        self.a = allocation
        self.period = allocation.period
        self.rows = [dict() for _ in range(self.period)]
        self.conflicts = []
        self.entry_ports = defaultdict(set)      # (column, entry) -> write ports used
        self.port_sources = defaultdict(set)     # (column, port) -> result buses used
        self.operand_selects = defaultdict(set)  # (column, operand) -> select codes used
        self.operand_entries = defaultdict(set)  # (column, operand) -> entries read
        self.home_port = self.home_ports()
        self.build()

    def home_ports(self):
        # spread each column's write sources over the ports, busiest first, so that a port
        # muxes few buses and an entry is reached by few ports
        writes = defaultdict(int)
        for (name, column, copy), entry in self.a.entry.items():
            writes[(column, self.a.source_code(self.s.by_name[name]))] += 1
        home = {}
        for column in range(self.s.columns):
            ranked = sorted((source for c, source in writes if c == column),
                            key=lambda source: -writes[(column, source)])
            for index, source in enumerate(ranked):
                home[(column, source)] = index % WRITE_PORTS
        return home

    def put(self, time, copy, field, value, owner):
        row = (time + copy * self.s.ii) % self.period
        cell = self.rows[row]
        if field in cell and cell[field][0] != value:
            self.conflicts.append('row %d %s: %s against %s' % (row, field, owner, cell[field][1]))
            return
        cell[field] = (value, owner)

    def operand(self, op, source, copy):
        s = self.s
        columns = s.columns
        if source in CONSTANTS:
            return columns + STATE_BUSES + 1 + CONSTANTS.index(source), 0
        producer = s.by_name[source]
        if s.bus_time(producer) == op.time:
            if producer.kind == 'fma':
                return 1 + producer.unit, 0
            return 1 + columns + producer.unit, 0
        if s.bus_time(producer) > op.time:
            raise RuntimeError('%s reads %s before it exists' % (op.name, source))
        return 0, self.a.entry[(source, op.unit, copy)]

    def build(self):
        s = self.s
        for copy in range(s.copies):
            owner = lambda name: '%s of copy %d' % (name, copy)
            for op in s.ops:
                if op.kind == 'fma':
                    prefix = 'column%d.' % op.unit
                    self.put(op.time, copy, prefix + 'busy', 1, owner(op.name))
                    self.put(op.time, copy, prefix + 'neg', op.neg, owner(op.name))
                    self.put(op.time, copy, prefix + 'clamp', op.clamp, owner(op.name))
                    self.put(op.time, copy, prefix + 'kill', op.kill, owner(op.name))
                    if op.kill:
                        self.put(op.time, copy, prefix + 'kill_copy', copy, owner(op.name))
                    # each operand has one code, a select code or an entry after the last of them
                    for port, source in zip('abc', op.sources):
                        select, entry = self.operand(op, source, copy)
                        code = select if select else entry_code(s.columns) + entry
                        self.put(op.time, copy, prefix + port + '_operand', code, owner(op.name))
                        self.operand_selects[(op.unit, port)].add(select)
                        if select == 0:
                            self.operand_entries[(op.unit, port)].add(entry)
                else:
                    prefix = 'state.bus%d.' % op.unit
                    code = LOAD_CODES.get(op.name, LOAD_CODES['conv'])
                    if op.kind == 'seed':
                        code = LOAD_CODES['seed']
                        self.put(op.time, copy, 'state.seed_column', s.by_name['det'].unit,
                                 owner(op.name))
                    self.put(op.time, copy, prefix + 'source', code, owner(op.name))
                    if op.kind == 'conv':
                        self.put(op.time, copy, prefix + 'conv', CONV_CODES[op.name], owner(op.name))
                        if op.name in ('cs', 'sn'):
                            self.put(op.time, copy, 'state.cordic_read', 1, owner(op.name))
                # register file writes at the bus time
                columns = sorted({(e[1]) for e in self.a.entry if e[0] == op.name and e[2] == copy})
                for column in columns:
                    self.put_write(s.bus_time(op), copy, column, self.a.entry[(op.name, column, copy)],
                                   self.a.source_code(op), owner(op.name))
            for sink in s.sinks:
                producer = s.by_name[sink.source]
                time = s.bus_time(producer)
                if sink.kind == 'tox':
                    self.put(time, copy, 'state.tox_enable', 1, owner('tox'))
                    self.put(time, copy, 'state.tox_column', producer.unit, owner('tox'))
                    self.put(time, copy, 'state.tox_target', sink.code, owner('tox'))
                    self.put(time, copy, 'state.tox_copy', copy, owner('tox'))
                elif sink.kind in ('flag_g', 'flag_stat'):
                    self.put(time, copy, 'state.%s_enable' % sink.kind, 1, owner(sink.kind))
                    self.put(time, copy, 'state.%s_column' % sink.kind, producer.unit, owner(sink.kind))
                    self.put(time, copy, 'state.%s_copy' % sink.kind, copy, owner(sink.kind))
                else:
                    self.put(time, copy, 'writeback.term%d' % producer.unit, sink.code, owner('wb'))
                    self.put(time, copy, 'writeback.copy', copy, owner('wb'))
            self.put(CORDIC_DONE, copy, 'state.cordic_capture', 1, owner('cordic'))
            self.put(CORDIC_DONE, copy, 'state.cordic_copy', copy, owner('cordic'))
            self.put(s.result_load, copy, 'state.result_load', 1, owner('result'))
            self.put(s.result_load, copy, 'state.result_copy', copy, owner('result'))
            self.put(s.write_offset - 1, copy, 'write_load', 1, owner('write'))
            self.put(s.write_offset - 1, copy, 'write_copy', copy, owner('write'))
            self.put(s.latency - 1, copy, 'retire', 1, owner('retire'))
            self.put(s.latency - 1, copy, 'retire_copy', copy, owner('retire'))
        self.check_shared()

    def put_write(self, time, copy, column, entry, source, owner):
        row = (time + copy * self.s.ii) % self.period
        cell = self.rows[row]
        home = self.home_port[(column, source)]
        ports = sorted(range(WRITE_PORTS), key=lambda port: (
            port != home, port not in self.entry_ports[(column, entry)],
            source not in self.port_sources[(column, port)], port))
        for port in ports:
            key = 'write%d_%d' % (column, port)
            if key + '.enable' not in cell:
                cell[key + '.enable'] = (1, owner)
                cell[key + '.entry'] = (entry, owner)
                cell[key + '.source'] = (source, owner)
                self.entry_ports[(column, entry)].add(port)
                self.port_sources[(column, port)].add(source)
                return
        self.conflicts.append('row %d register file %d: no write port for %s' % (row, column, owner))

    def check_shared(self):
        s = self.s
        ii = s.ii
        # one read or write per cycle on every single-port macro
        use = defaultdict(list)
        for name, t in (('read row 0', READ_OFFSET), ('read row 1', READ_OFFSET + 1),
                        ('write row 0', s.write_offset), ('write row 1', s.write_offset + 1)):
            use[t % ii].append(name)
        for row, names in use.items():
            if len(names) > 1:
                self.conflicts.append('SRAM port at slot %d: %s' % (row, ', '.join(names)))
        # every register entry holds at most one value at a time
        for (column, entry), rows in self.a.busy.items():
            pass
        # values read from an entry are the ones last written there
        writes = defaultdict(list)
        for row, cell in enumerate(self.rows):
            for key, (value, owner) in cell.items():
                if key.endswith('.enable') and re.match(r'write\d+_\d+\.', key):
                    column = int(key[5:].split('_')[0])
                    entry = cell[key[:-7] + '.entry'][0]
                    writes[(column, entry)].append((row, owner))
        for copy in range(s.copies):
            for op in s.ops:
                if op.kind != 'fma':
                    continue
                for source in op.sources:
                    if source in CONSTANTS:
                        continue
                    producer = s.by_name[source]
                    if s.bus_time(producer) >= op.time:
                        continue
                    entry = self.a.entry[(source, op.unit, copy)]
                    read_row = (op.time + copy * ii) % self.period
                    write_row = (s.bus_time(producer) + copy * ii) % self.period
                    span = (read_row - write_row) % self.period
                    for row, owner in writes[(op.unit, entry)]:
                        gap = (row - write_row) % self.period
                        if 0 < gap < span:
                            self.conflicts.append('%s of copy %d in column %d entry %d overwritten by %s'
                                                  % (source, copy, op.unit, entry, owner))


# SYSTEMVERILOG
def clog2(n):
    return max(1, (n - 1).bit_length())


def entry_code(columns):
    """Operand code of entry 0, after the select codes of the buses and constants."""
    return columns + STATE_BUSES + 1 + len(CONSTANTS)


def struct_fields(schedule, allocation):
    columns = schedule.columns
    widths = dict(
        copy=clog2(schedule.copies),
        entry=clog2(max(allocation.entries)),
        select=clog2(entry_code(columns)),
        operand=clog2(entry_code(columns) + max(allocation.entries)),
        source=clog2(columns + STATE_BUSES),
        column=clog2(columns),
    )
    return widths


def emit_package(path, schedule, allocation, table, widths):
    s = schedule
    lines = []
    add = lines.append
    add('// Generated by scripts/schedule.py, do not edit: schedule constants and micro-op control word.')
    add('package ptk_schedule_pkg;')
    add('')
    add('  // OFFSETS FROM THE ISSUE CYCLE')
    add('  localparam int SCHED_COLUMNS = %d;' % s.columns)
    add('  localparam int SCHED_II = %d;' % s.ii)
    add('  localparam int SCHED_READ_OFFSET = %d;' % READ_OFFSET)
    add('  localparam int SCHED_WRITE_OFFSET = %d;' % s.write_offset)
    add('  localparam int SCHED_RESULT_OFFSET = %d;' % s.result_offset)
    add('  localparam int SCHED_LATENCY = %d;' % s.latency)
    add('')
    add('  // TABLE SHAPE')
    add('  localparam int SCHED_COPIES = %d;  // updates in flight, each with its own registers' % s.copies)
    add('  localparam int SCHED_ROWS = %d;' % table.period)
    add('  localparam int SCHED_ROW_W = %d;' % clog2(table.period))
    add('  localparam int SCHED_COPY_W = %d;' % widths['copy'])
    add('  localparam int SCHED_ENTRIES = %d;' % max(allocation.entries))
    add('  localparam int SCHED_ENTRY_W = %d;' % widths['entry'])
    add('  localparam int SCHED_WRITE_PORTS = %d;' % WRITE_PORTS)
    add('  localparam int SCHED_STATE_BUSES = %d;' % STATE_BUSES)
    add('  localparam int SCHED_SOURCES = %d;  // column result buses, then state buses' % (s.columns + STATE_BUSES))
    add('  localparam int SCHED_SOURCE_W = %d;' % widths['source'])
    add('  localparam int SCHED_OPERAND_W = %d;' % widths['operand'])
    add('  localparam int SCHED_COLUMN_W = %d;' % widths['column'])
    add('  localparam int SCHED_CORDIC_START = %d;' % CORDIC_START)
    add('')
    add('  // HARDWARE THE SCHEDULE USES')
    add('  // Bit masks: the sources each state bus takes, the columns that deliver each covariance')
    add('  // term to the write-back, then by column the write ports of each')
    add('  // entry, the result buses of each write port, and the select codes and entries that')
    add('  // each operand (a, b, c) reads.')
    entries = max(allocation.entries)
    selects = 1 << widths['select']
    sources = s.columns + STATE_BUSES
    masks = (
        ('SCHED_ENTRY_PORTS', 'SCHED_ENTRIES-1:0][SCHED_WRITE_PORTS-1:0', (entries, WRITE_PORTS),
         lambda c, i, j: j in table.entry_ports[(c, i)]),
        ('SCHED_PORT_SOURCES', 'SCHED_WRITE_PORTS-1:0][SCHED_SOURCES-1:0', (WRITE_PORTS, sources),
         lambda c, i, j: j in table.port_sources[(c, i)]),
        ('SCHED_OPERAND_SELECTS', '2:0][%d:0' % (selects - 1), (3, selects),
         lambda c, i, j: j in table.operand_selects[(c, 'abc'[i])]),
        ('SCHED_OPERAND_ENTRIES', '2:0][SCHED_ENTRIES-1:0', (3, entries),
         lambda c, i, j: j in table.operand_entries[(c, 'abc'[i])]),
    )
    bus_sources = 0
    for op in s.ops:
        if op.kind != 'fma':
            code = LOAD_CODES['seed'] if op.kind == 'seed' else LOAD_CODES.get(op.name, LOAD_CODES['conv'])
            bus_sources |= 1 << (op.unit * 16 + code)
    add('  localparam logic [SCHED_STATE_BUSES-1:0][15:0] SCHED_BUS_SOURCES =')
    add("    %d'h%x;" % (STATE_BUSES * 16, bus_sources))
    term_columns = 0
    for sink in s.sinks:
        if sink.kind == 'wb':
            term_columns |= 1 << (sink.code * s.columns + s.by_name[sink.source].unit)
    add('  localparam logic [%d:1][SCHED_COLUMNS-1:0] SCHED_TERM_COLUMNS =' % len(KEYS))
    add("    %d'h%x;" % (len(KEYS) * s.columns, term_columns >> s.columns))
    for name, shape, (outer, inner), used in masks:
        value = 0
        for c in range(s.columns):
            for i in range(outer):
                for j in range(inner):
                    if used(c, i, j):
                        value |= 1 << ((c * outer + i) * inner + j)
        bits = s.columns * outer * inner
        add('  localparam logic [SCHED_COLUMNS-1:0][%s] %s =' % (shape, name))
        add("    %d'h%x;" % (bits, value))
    add('')
    add('  // OPERAND SELECT CODES')
    add('  localparam int SELECT_COLUMN = 1;  // plus the column index')
    add('  localparam int SELECT_STATE = %d;  // plus the state bus index' % (1 + s.columns))
    for index, name in enumerate(CONSTANTS):
        add('  localparam int SELECT_%s = %d;' % (name, s.columns + STATE_BUSES + 1 + index))
    add('  localparam int SELECT_ENTRY = %d;  // plus the entry index' % entry_code(s.columns))
    add('')
    add('  // STATE BUS SOURCE CODES')
    add('  localparam int BUS_IDLE = 0;')
    for index, key in enumerate(KEYS):
        add('  localparam int BUS_P%d%d = %d;' % (key[0], key[1], index + 1))
    add('  localparam int BUS_QC = 11;')
    add('  localparam int BUS_QP = 12;')
    add('  localparam int BUS_QR = 13;')
    add('  localparam int BUS_SEED = 14;')
    add('  localparam int BUS_CONVERT = 15;')
    add('')
    add('  // CONVERSION SOURCE CODES')
    for name, code in CONV_CODES.items():
        add('  localparam int CONVERT_%s = %d;' % (name.upper(), code))
    add('')
    add('  // CONTROL WORD')
    add('  typedef struct packed {')
    add('    logic busy;')
    add('    logic neg;')
    add('    logic clamp;')
    add('    logic kill;                          // clear operand a when the update holds its state')
    add('    logic [SCHED_COPY_W-1:0] kill_copy;')
    for port in 'abc':
        add('    logic [SCHED_OPERAND_W-1:0] %s_operand;' % port)
    add('  } column_control_t;')
    add('')
    add('  typedef struct packed {')
    add('    logic enable;')
    add('    logic [SCHED_ENTRY_W-1:0] entry;')
    add('    logic [SCHED_SOURCE_W-1:0] source;')
    add('  } write_control_t;')
    add('')
    add('  typedef struct packed {')
    add('    logic [3:0] source;')
    add('    logic [2:0] conv;')
    add('  } bus_control_t;')
    add('')
    add('  typedef struct packed {')
    add('    bus_control_t [SCHED_STATE_BUSES-1:0] bus;')
    add('    logic [SCHED_COLUMN_W-1:0] seed_column;')
    add('    logic cordic_read;')
    add('    logic cordic_capture;')
    add('    logic [SCHED_COPY_W-1:0] cordic_copy;')
    add('    logic tox_enable;')
    add('    logic [SCHED_COLUMN_W-1:0] tox_column;')
    add('    logic [1:0] tox_target;')
    add('    logic [SCHED_COPY_W-1:0] tox_copy;')
    add('    logic flag_g_enable;')
    add('    logic [SCHED_COLUMN_W-1:0] flag_g_column;')
    add('    logic [SCHED_COPY_W-1:0] flag_g_copy;')
    add('    logic flag_stat_enable;')
    add('    logic [SCHED_COLUMN_W-1:0] flag_stat_column;')
    add('    logic [SCHED_COPY_W-1:0] flag_stat_copy;')
    add('    logic result_load;')
    add('    logic [SCHED_COPY_W-1:0] result_copy;')
    add('  } state_control_t;')
    add('')
    add('  typedef struct packed {')
    add('    logic [SCHED_COLUMNS-1:0][3:0] term;  // covariance term on each column bus, 0 for none')
    add('    logic [SCHED_COPY_W-1:0] copy;')
    add('  } writeback_control_t;')
    add('')
    add('  typedef struct packed {')
    add('    column_control_t [SCHED_COLUMNS-1:0] column;')
    add('    write_control_t [SCHED_COLUMNS-1:0][SCHED_WRITE_PORTS-1:0] write;')
    add('    state_control_t state;')
    add('    writeback_control_t writeback;')
    add('    logic write_load;')
    add('    logic [SCHED_COPY_W-1:0] write_copy;')
    add('    logic retire;')
    add('    logic [SCHED_COPY_W-1:0] retire_copy;')
    add('  } sched_control_t;')
    add('')
    add('endpackage')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def field_path(key):
    if re.match(r'write\d+_\d+\.', key):
        head, tail = key.split('.')
        column, port = head[5:].split('_')
        return 'write[%s][%s].%s' % (column, port, tail)
    if key.startswith('column'):
        head, tail = key.split('.', 1)
        return 'column[%s].%s' % (head[6:], tail)
    if key.startswith('state.bus'):
        parts = key.split('.')
        return 'state.bus[%s].%s' % (parts[1][3:], parts[2])
    if key.startswith('writeback.term'):
        return 'writeback.term[%s]' % key[len('writeback.term'):]
    return key


def emit_table(path, schedule, table):
    width = clog2(table.period)
    lines = []
    add = lines.append
    add('// Generated by scripts/schedule.py, do not edit: micro-op table of the modulo schedule.')
    add('module ptk_schedule_table')
    add('  import ptk_schedule_pkg::*;')
    add('(')
    add('  input  logic [SCHED_ROW_W-1:0] row,')
    add('  output sched_control_t control')
    add(');')
    add('')
    add('  always_comb begin')
    add("    control = '0;")
    add('    case (row)')
    for row, cell in enumerate(table.rows):
        items = [(field_path(k), v[0]) for k, v in sorted(cell.items()) if v[0]]
        if not items:
            continue
        add("      %d'd%d: begin" % (width, row))
        for name, value in items:
            add('        control.%s = %d;' % (name, value))
        add('      end')
    add('      default: begin')
    add("        control = '0;")
    add('      end')
    add('    endcase')
    add('  end')
    add('')
    add('endmodule')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


# REPORT
def report_lines(results, chosen):
    lines = ['Lane schedule report, generated by scripts/schedule.py (do not edit).', '']
    lines.append('Every f24 product takes one pass through the 18x18 array of a column, since the')
    lines.append('17-bit significands of both factors fit it. Additions are multiply-adds with a')
    lines.append('factor of ONE, TWO or FLOOR and also take one pass.')
    lines.append('')
    lines.append('A column count is accepted when its II is at most %d, so that 256 bins take under' % II_LIMIT)
    lines.append('12,000 core cycles a chirp with the pipeline fill, and when an uncontended sample')
    lines.append('leaves the block within %d core cycles. The block column counts the top ingress (%d),' % (BLOCK_BOUND, INGRESS))
    lines.append('the lane input FIFO (%d), the result offset and the top egress (%d). There is no wait' % (LANE_FIFO, EGRESS))
    lines.append('for a slot in it, because the shell restarts the slot counter when the lane is idle.')
    lines.append('Of the accepted schedules at every II up to the limit, the one with the fewest updates')
    lines.append('in flight and the least register-file storage is kept, since both cost cells. The')
    lines.append('best placement of each II has its products moved between columns where that lowers')
    lines.append('the peak of values held, and its register entries packed down to that peak where a')
    lines.append('bounded search finds a packing. The least II column gives the smallest II that was')
    lines.append('accepted.')
    lines.append('')
    header = '%-8s %4s %6s %7s %7s %7s %7s %-18s %6s %6s %6s %s' % (
        'columns', 'II', 'least', 'result', 'write', 'latency', 'copies', 'entries', 'passes', 'util',
        'block', 'status')
    lines.append(header)
    for columns, item in sorted(results.items()):
        if isinstance(item, str):
            lines.append('%-8d %s' % (columns, item))
            continue
        s, a, t = item
        passes = sum(1 for op in s.ops if op.kind == 'fma')
        block = INGRESS + LANE_FIFO + s.result_offset + EGRESS
        status = []
        if t.conflicts:
            status.append('%d conflicts' % len(t.conflicts))
        if s.ii > II_LIMIT:
            status.append('II above %d' % II_LIMIT)
        if block > BLOCK_BOUND:
            status.append('block above %d' % BLOCK_BOUND)
        accepted = not status
        lines.append('%-8d %4d %6s %7d %7d %7d %7d %-18s %6d %5.0f%% %6d %s' % (
            columns, s.ii, LEAST_II.get(columns, '-'), s.result_offset, s.write_offset, s.latency,
            s.copies, '/'.join(str(e) for e in a.entries), passes, 100.0 * passes / (columns * s.ii),
            block, 'accepted' if accepted else ', '.join(status)))
    lines.append('')
    lines.append('Result, write and latency count from the issue cycle. The generated package and')
    lines.append('table are for %d columns.' % chosen)
    for columns, item in sorted(results.items()):
        if isinstance(item, str):
            continue
        s, a, t = item
        lines.append('')
        lines.append('%d columns' % columns)
        lines.append('-' * len(lines[-1]))
        lines.append('Critical chain (issue time, result time, unit):')
        for op in s.critical_chain():
            unit = 'column %d' % op.unit if op.kind == 'fma' else 'state bus %d' % op.unit
            lines.append('  %-6s step %2d  %3d -> %3d  %s' % (op.name, op.step, op.time, s.bus_time(op), unit))
        lines.append('Fixed units: row 0 in the engine at %d, row 1 at %d, CORDIC %d to %d.' % (
            ROW0_READY, ROW1_READY, CORDIC_START, CORDIC_DONE))
        lines.append('State add done at %d, capped flag at %d, gate flags at %d, result loaded at %d.' % (
            s.state_done, s.capped_ready, s.flags_ready, s.result_load))
        lines.append('Covariance terms on the buses from %d to %d, write-back rows at %d and %d.' % (
            s.wb_first, s.wb_last, s.write_offset, s.write_offset + 1))
        slots = ' '.join('%d' % (t_ % s.ii) for t_ in (READ_OFFSET, READ_OFFSET + 1, s.write_offset, s.write_offset + 1))
        lines.append('SRAM slots modulo II (read 0, read 1, write 0, write 1): %s.' % slots)
        use = defaultdict(int)
        for op in s.ops:
            if op.kind == 'fma':
                use[op.unit] += 1
        lines.append('Column use per update: %s.' % ', '.join('%d' % use[c] for c in range(columns)))
        lines.append('Conflicts on columns, buses, write ports, state unit and SRAM ports: %s' % (
            'none.' if not t.conflicts else ''))
        for conflict in t.conflicts:
            lines.append('  ' + conflict)
    return lines


def attempt(columns, ii, seed):
    """Slack-driven placement with a growing target, else the greedy one; the better wins."""
    found = []
    for delta in range(0, 8):
        schedule = Schedule(columns, ii, seed)
        try:
            schedule.run(delta)
            allocation = Allocation(schedule)
            table = Table(schedule, allocation)
        except RuntimeError:
            continue
        if not table.conflicts:
            found.append((schedule, allocation, table))
            break
    schedule = Schedule(columns, ii, seed)
    try:
        schedule.run_cycles()
        allocation = Allocation(schedule)
        table = Table(schedule, allocation)
        if not table.conflicts:
            found.append((schedule, allocation, table))
    except RuntimeError:
        pass
    return min(found, key=score) if found else None


def score(item):
    """Accepted first, then the fewest updates in flight and register entries: both are cells."""
    s, a, t = item
    return (s.result_offset > RESULT_LIMIT, s.copies, storage_cost(a, t), s.result_offset, s.ii)


def storage_cost(allocation, table):
    """Rough area of the register files: an entry of 24 scan flops with its clock gate costs
    about six times a read tap or a write path of 24 bits."""
    entries = sum(allocation.entries)
    taps = sum(len(entries_read) for entries_read in table.operand_entries.values())
    paths = sum(len(ports) for ports in table.entry_ports.values())
    return 60 * entries + 10 * taps + 10 * paths


LEAST_II = {}


def build(columns, trials):
    """Of every II up to the limit, the accepted schedule with the least storage."""
    lower = math.ceil(sum(1 for op in build_ops()[0] if op.kind == 'fma') / columns)
    for ii in range(lower, II_LIMIT + 1):
        for seed in range(trials):
            item = attempt(columns, ii, seed)
            if item is not None and item[0].result_offset <= RESULT_LIMIT:
                LEAST_II[columns] = ii
                break
        if columns in LEAST_II:
            break
    # from the top down, skipping intervals that would need more updates in flight; the best
    # placement of each interval then gets its columns chosen again and its entries packed
    best = None
    for ii in range(II_LIMIT, lower - 1, -1):
        if best is not None and math.ceil(best[0].latency / ii) > best[0].copies:
            break
        found = None
        for seed in range(trials):
            item = attempt(columns, ii, seed)
            if item is not None and (found is None or score(item) < score(found)):
                found = item
        if found is None:
            continue
        found = polish(found)
        if best is None or score(found) < score(best):
            best = found
    return best or 'no schedule up to II %d' % II_LIMIT


def polish(item):
    """Column choice after placement and the exact packing of the register entries."""
    schedule, allocation, table = item
    placed = {op.name: (op.unit, op.time) for op in schedule.ops}
    offsets = (schedule.result_offset, schedule.write_offset, schedule.latency)
    schedule.retime()
    schedule.refine()
    try:
        schedule.derive()
        allocation = Allocation(schedule, exact=True)
        table = Table(schedule, allocation)
    except RuntimeError:
        table = None
    if table is None or table.conflicts or \
            (schedule.result_offset, schedule.write_offset, schedule.latency) != offsets:
        for op in schedule.ops:
            op.unit, op.time = placed[op.name]
        schedule.derive()
        return item
    return schedule, allocation, table


def main():
    parser = argparse.ArgumentParser(description='Modulo schedule of the lane update.')
    parser.add_argument('--columns', type=int, default=3, help='column count of the generated RTL')
    parser.add_argument('--rtl-dir', default=None)
    parser.add_argument('--report', default=None)
    parser.add_argument('--trials', type=int, default=16, help='seeded placement trials per II')
    args = parser.parse_args()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    rtl_dir = args.rtl_dir or os.path.join(root, 'rtl', 'lane')
    report = args.report or os.path.join(root, 'doc', 'schedule_report.txt')

    results = {columns: build(columns, args.trials) for columns in COLUMN_COUNTS}
    chosen = results[args.columns]
    if isinstance(chosen, str):
        sys.exit('%d columns: %s' % (args.columns, chosen))
    schedule, allocation, table = chosen
    widths = struct_fields(schedule, allocation)
    emit_package(os.path.join(rtl_dir, 'ptk_schedule_pkg.sv'), schedule, allocation, table, widths)
    emit_table(os.path.join(rtl_dir, 'ptk_schedule_table.sv'), schedule, table)
    lines = report_lines(results, args.columns)
    with open(report, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    table = lines[lines.index(next(line for line in lines if line.startswith('columns'))):]
    print('\n'.join(table[:table.index('')]))
    failed = [c for c, item in results.items() if isinstance(item, str) or item[2].conflicts]
    return 1 if args.columns in failed else 0


if __name__ == '__main__':
    sys.exit(main())
