#!/usr/bin/env python3
# Update path rate model

import argparse
import random
import sys
import time
from collections import deque

from indirect_loop import BANKS, GRANT_TO_DELIVERY, IROB_SLOTS, QUEUE_DEPTH, Entry, Vector

ROWS = 256
A_DEPTH = 10
DELIVERY_DEPTH = 10
WB_DEPTH = 6

# The first buffer design wrote an update's result straight through in T3 when the slot
# was free (THROUGH = True). The tile registers every result in the buffer instead and
# writes it from there in a later free slot, so that no SRAM output reaches the SRAM's
# write data in one cycle.
THROUGH = False
HALF = BANKS // 2

# Workload of the bench: lane l starts row l, whose index and value rows begin
# 61 entries apart and 0x1000 bytes apart in the linear scratchpad
ROW_OFFSET = 61
VALUE_BASE = 0x1000
ENTRIES_PER_ROW = 8

# Cycles from a port grant to landing in the staging row
FLIGHT = 2

READ, WRITE, UPDATE, FLIT = "read", "write", "update", "flit"


class Bank:
    __slots__ = ("request", "update_row", "buffer")

    def __init__(self):
        self.request = None
        self.update_row = None
        self.buffer = []

    def request_is_update(self):
        return self.request is not None and self.request[0] == UPDATE

    def update_buffered(self):
        if self.update_row is None:
            return False
        if not THROUGH:
            return True
        return self.request is not None or self.update_row in self.buffer

    def hold_access(self, depth):
        if depth == 0:
            return self.request_is_update()
        return bool(self.buffer) or self.request_is_update() or self.update_buffered()

    def hold_update(self, depth):
        if depth == 0:
            return self.request_is_update()
        if not THROUGH:
            # Every update in T2 and T3 takes an entry, so count both against the depth
            return len(self.buffer) + self.update_buffered() + self.request_is_update() >= depth
        return self.request_is_update() \
            and len(self.buffer) + self.update_buffered() >= depth

    def step(self, granted, depth):
        # Depth 0 is the first design, in which an update keeps its bank for the next slot
        if depth == 0:
            self.request = granted
            return

        if self.request is not None and self.request[0] != UPDATE:
            assert not self.buffer and not self.update_buffered(), "access passes the buffer"

        # Write the update in T3 through, into its entry or into a new one
        row = self.update_row
        through = THROUGH and row is not None and self.request is None and row not in self.buffer
        drain = self.request is None and not through and bool(self.buffer)
        if row is not None and not through and row not in self.buffer:
            self.buffer.append(row)
            assert len(self.buffer) <= depth, "buffer overflow"

        # Drain entry 0 unless the update in T3 has just written it
        if drain and not (row is not None and self.buffer[0] == row):
            self.buffer.pop(0)

        # Advance the bank pipeline
        self.update_row = self.request[1] if self.request_is_update() else None
        self.request = granted


class Feeder:
    """A feeder lanes for indexed writes, with their staging rows and two read ports."""

    def __init__(self, lanes, staging, rng):
        self.lanes = lanes
        self.staging = staging
        self.rng = rng
        self.pointer = [ROW_OFFSET * lane for lane in range(lanes)]
        self.next_row = [[self.row_of(0, lane), self.row_of(1, lane)] for lane in range(lanes)]
        self.full = [[0, 0] for _ in range(lanes)]
        self.busy = [[0, 0] for _ in range(lanes)]
        self.hold = [None] * lanes
        self.port_valid = [False, False]
        self.port_lane = [0, 0]
        self.port_row = [0, 0]
        self.port_pointer = [0, 0]
        self.flight = [[None] * FLIGHT for _ in range(2)]
        self.a1_first = False

    def row_of(self, stream, lane):
        base = VALUE_BASE if stream else 0
        return (base + 2 * self.pointer[lane]) >> 4

    def step(self, taken, kind):
        rng = self.rng
        lanes = self.lanes

        # Resolve the two ports on the linear macros
        want = [self.port_valid[k] for k in range(2)]
        ready = list(want)
        if want[0] and want[1] and (self.port_row[0] & 1) == (self.port_row[1] & 1):
            ready[0] = not self.a1_first
            ready[1] = self.a1_first
        if ready == [True, False]:
            self.a1_first = True
        elif ready == [False, True]:
            self.a1_first = False

        # Select refills round robin from the registered staging state
        selected = []
        for k in range(2):
            if self.port_valid[k] and not ready[k]:
                continue
            requesting = [lane for lane in range(lanes)
                          if self.full[lane][k] + self.busy[lane][k] < self.staging]
            if not requesting:
                self.port_valid[k] = False
                continue
            after = [lane for lane in requesting if lane >= self.port_pointer[k]]
            winner = (after or requesting)[0]
            selected.append((k, winner))

        # Move elements into the holds
        for lane in range(lanes):
            element_ready = self.full[lane][0] > 0 and self.full[lane][1] > 0
            hold_free = self.hold[lane] is None or taken
            if taken:
                self.hold[lane] = None
            if element_ready and hold_free:
                index = rng.randrange(BANKS * ROWS)
                self.hold[lane] = (lane, kind, index & (BANKS - 1), index >> 4)
                self.pointer[lane] += 1
                if self.pointer[lane] % ENTRIES_PER_ROW == 0:
                    self.full[lane][0] -= 1
                    self.full[lane][1] -= 1

        # Land the rows that arrive at this edge
        for k in range(2):
            landing = self.flight[k][-1]
            if landing is not None:
                self.full[landing][k] += 1
                self.busy[landing][k] -= 1
            self.flight[k] = [self.port_lane[k] if ready[k] else None] + self.flight[k][:-1]

        # Load the port request registers
        for k, winner in selected:
            self.port_valid[k] = True
            self.port_lane[k] = winner
            self.port_row[k] = self.next_row[winner][k]
            self.next_row[winner][k] += 1
            self.port_pointer[k] = (winner + 1) % lanes
            self.busy[winner][k] += 1

    def vector(self):
        requests = [hold for hold in self.hold if hold is not None]
        return Vector(requests, 0) if requests else None


class Lanes:
    """Lane FIFOs that pop every cycle and return each credit one cycle later."""

    def __init__(self, lanes):
        self.credits = [A_DEPTH] * lanes
        self.fifo = [0] * lanes
        self.returning = [0] * lanes
        self.popped = [0] * lanes

    def step(self):
        for lane, count in enumerate(self.fifo):
            self.credits[lane] += self.returning[lane]
            self.returning[lane] = self.popped[lane]
            self.popped[lane] = 1 if count else 0
            self.fifo[lane] = max(count - 1, 0)


def simulate(lanes, depth, mix, staging=None, irob_slots=IROB_SLOTS, cycles=20000,
             seed=1, words=BANKS * ROWS, flit_interval=None, block=True):
    """Return reads, writes and updates granted per lane cycle, and the flit waits.

    mix gives the share of gathers, plain writes and updates among the vectors
    of an ideal feeder. staging gives the staging rows of the A feeder model,
    which feeds indexed writes of one kind from the bench's layout. words
    narrows the ideal feeder's indices to the lowest words. A flit is offered
    flit_interval cycles after the last one claimed, to the other half.
    """
    warmup = cycles // 10
    rng = random.Random(seed)
    randrange = rng.randrange
    random_share = rng.random

    lane_state = Lanes(lanes)
    credits = lane_state.credits
    feeder = None
    if staging is not None:
        feeder = Feeder(lanes, staging, rng)
        feeder_kind = WRITE if mix[1] else UPDATE
    generator = None
    issue = None
    queue = deque()
    irob = []
    delivery = deque()
    banks = [Bank() for _ in range(BANKS)]
    granted = {READ: 0, WRITE: 0, UPDATE: 0}
    flit_half = 0
    flit_offered = None if flit_interval is None else warmup
    waits = []

    for cycle in range(cycles):
        measuring = cycle >= warmup
        lane_state.step()

        # Write the oldest complete vector into the lane FIFOs
        delivery_space = DELIVERY_DEPTH - len(delivery)
        if delivery and delivery[0].ready_cycle is not None \
                and delivery[0].ready_cycle <= cycle:
            for lane in delivery.popleft().lanes:
                lane_state.fifo[lane] += 1

        # Claim a flit's banks once all of them are clean, and block them while it waits
        grants = [None] * BANKS
        blocked = 0
        if flit_offered is not None and flit_offered <= cycle:
            flit_banks = range(flit_half * HALF, (flit_half + 1) * HALF)
            if block:
                blocked = ((1 << HALF) - 1) << (flit_half * HALF)
            if not any(banks[bank].hold_access(depth) for bank in flit_banks):
                for bank in flit_banks:
                    grants[bank] = (FLIT, 0)
                blocked = ((1 << HALF) - 1) << (flit_half * HALF)
                waits.append(cycle - flit_offered)
                flit_offered = cycle + flit_interval
                flit_half ^= 1

        # Grant the oldest pending request of every bank
        seen = blocked
        remaining = []
        for vector in irob:
            pending = []
            for request in vector.requests:
                lane, kind, bank, row = request
                bit = 1 << bank
                if seen & bit:
                    pending.append(request)
                    continue
                seen |= bit
                state = banks[bank]
                held = state.hold_update(depth) if kind == UPDATE else state.hold_access(depth)
                if held:
                    pending.append(request)
                    continue
                grants[bank] = (kind, row)
                if measuring:
                    granted[kind] += 1
                if kind == READ:
                    vector.entry.outstanding -= 1
                    if not vector.entry.outstanding:
                        vector.entry.ready_cycle = cycle + GRANT_TO_DELIVERY
            vector.requests = pending
            if pending:
                remaining.append(vector)
        irob = remaining

        for bank, state in enumerate(banks):
            state.step(grants[bank], depth)

        # Load freed slots from the queue, then the vector taken from T0
        queue_was_empty = not queue
        vector_ready = len(queue) < QUEUE_DEPTH and delivery_space > 0
        while queue and len(irob) < irob_slots:
            irob.append(queue.popleft())

        taken = issue is not None and vector_ready
        if taken:
            reads = [r[0] for r in issue.requests if r[1] == READ]
            if reads:
                issue.entry = Entry(reads, len(reads))
                delivery.append(issue.entry)
            if queue_was_empty and len(irob) < irob_slots:
                irob.append(issue)
            else:
                queue.append(issue)
            issue = None

        # Load the issue register from the feeder
        load = issue is None
        if feeder is not None:
            if load:
                issue = feeder.vector()
            feeder.step(load, feeder_kind)
            continue

        if load and generator is not None:
            issue = generator
            generator = None

        # Form the next vector of an ideal feeder
        if generator is None:
            share = random_share()
            kind = READ if share < mix[0] else WRITE if share < mix[0] + mix[1] else UPDATE
            requests = []
            for lane in range(lanes):
                if kind == READ:
                    if credits[lane] == 0:
                        continue
                    credits[lane] -= 1
                index = randrange(words)
                requests.append((lane, kind, index & (BANKS - 1), index >> 4))
            if requests:
                generator = Vector(requests, 0)

    # Count a flit still waiting at the end with its wait so far
    if flit_offered is not None and flit_offered < cycles:
        waits.append(cycles - flit_offered)

    window = (cycles - warmup) * lanes
    rates = {kind: count / window for kind, count in granted.items()}
    rates[FLIT] = waits
    return rates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lanes", type=int, default=6)
    parser.add_argument("--depth", type=int, default=WB_DEPTH)
    args = parser.parse_args()

    lanes = args.lanes
    depths = (0, 1, 2, 3, 4, 5, 6)
    start = time.time()

    def rate(depth, mix, staging=None, seed=args.seed, **options):
        return simulate(lanes, depth, mix, staging, cycles=args.cycles, seed=seed, **options)

    # Calibrate against the bench on the first design
    print(f"Calibration at depth 0, {lanes} lanes, A feeder with one staging row")
    writes = rate(0, (0, 1, 0), staging=1)[WRITE]
    updates = rate(0, (0, 0, 1), staging=1)[UPDATE]
    print(f"  scatters {writes:.3f} (bench workload on r12: 0.615)")
    print(f"  updates  {updates:.3f} (bench workload on r12: 0.511)")
    print()
    sys.stdout.flush()

    # Update rate against buffer depth
    print(f"Updates per lane cycle, {lanes} lanes")
    print("WB_DEPTH   ideal feeder   2 staging rows   1 staging row   seed spread")
    table = {}
    for depth in depths:
        ideal = [rate(depth, (0, 0, 1), seed=seed)[UPDATE] for seed in (1, 2, 3)]
        double = rate(depth, (0, 0, 1), staging=2)[UPDATE]
        single = rate(depth, (0, 0, 1), staging=1)[UPDATE]
        table[depth] = (ideal[0], double, single)
        spread = max(ideal) - min(ideal)
        print(f"{depth:8d}   {ideal[0]:12.3f}   {double:14.3f}   {single:13.3f}   {spread:11.3f}")
        sys.stdout.flush()
    print()

    # Plain writes cost one slot at every depth
    print(f"Plain writes per lane cycle at WB_DEPTH {args.depth}, {lanes} lanes")
    print(f"  ideal feeder {rate(args.depth, (0, 1, 0))[WRITE]:.3f}, "
          f"2 staging rows {rate(args.depth, (0, 1, 0), staging=2)[WRITE]:.3f} "
          f"(bench workload: 0.940), "
          f"1 staging row {rate(args.depth, (0, 1, 0), staging=1)[WRITE]:.3f}")
    print()

    # Gathers mixed with updates, vector by vector
    print(f"Mixed vectors, half gathers and half updates, {lanes} lanes")
    print("WB_DEPTH   reads   updates")
    for depth in depths:
        mixed = rate(depth, (0.5, 0, 0.5))
        print(f"{depth:8d}   {mixed[READ]:5.3f}   {mixed[UPDATE]:7.3f}")
        sys.stdout.flush()
    print(f"  gathers alone {rate(args.depth, (1, 0, 0))[READ]:.3f} (bench workload: 0.949)")
    print()

    # Show what limits the rate: a third IROB slot, or a buffer without limit
    print(f"Updates per lane cycle at WB_DEPTH {args.depth}, ideal feeder, {lanes} lanes")
    for slots in (2, 3, 4):
        print(f"  IROB of {slots} vectors {rate(args.depth, (0, 0, 1), irob_slots=slots)[UPDATE]:.3f}")
    print(f"  IROB of 2 vectors, WB_DEPTH 32 {rate(32, (0, 0, 1))[UPDATE]:.3f}")
    print()

    # Time a fill flit behind random updates and behind one hot row
    print(f"Fill flit wait in cycles at WB_DEPTH {args.depth}, ideal feeder, a flit every "
          f"40 cycles, {lanes} lanes")
    print("updates           blocking   flits   mean   longest   updates per lane cycle")
    for label, words in (("random", BANKS * ROWS), ("hot row", BANKS), ("one word", 1)):
        for block in (True, False):
            result = rate(args.depth, (0, 0, 1), words=words, flit_interval=40, block=block)
            waits = result[FLIT]
            mean = sum(waits) / len(waits) if waits else float("nan")
            longest = max(waits) if waits else args.cycles
            print(f"{label:16s}  {'yes' if block else 'no':8s}   {len(waits):5d}   "
                  f"{mean:4.1f}   {longest:7d}   {result[UPDATE]:22.3f}")
            sys.stdout.flush()
    print()

    # Check the goal at the chosen depth with the two-row feeder
    goal = 0.75
    if args.depth in table:
        chosen = table[args.depth][1]
    else:
        chosen = rate(args.depth, (0, 0, 1), staging=2)[UPDATE]
    seeds = [rate(args.depth, (0, 0, 1), staging=2, seed=seed)[UPDATE] for seed in (2, 3, 4)]
    verdict = "meets" if min([chosen] + seeds) >= goal else "misses"
    print(f"WB_DEPTH {args.depth}, {lanes} lanes, 2 staging rows: {chosen:.3f} updates "
          f"per lane cycle (seeds 2 to 4: {min(seeds):.3f} to {max(seeds):.3f}, "
          f"bench workload: 0.835), {verdict} the goal of {goal}")
    print(f"{time.time() - start:.1f} s")
    return 0 if verdict == "meets" else 1


if __name__ == "__main__":
    sys.exit(main())
