#!/usr/bin/env python3
# Sequencer schedule model

import argparse
import sys

from dslash_model import parse_lattice

ROUND_STEPS = 216
FIRST_START = 12
FLUSH_STEPS = 24
SLOTS = 336
BANKS = 8
BANK_ROWS = 256
SPINOR_LANES = 4
READERS = 8

# Tile-side timing in round steps
VECTOR_EARLIEST = -12
VECTOR_TAKE = -3
BANK_TAKE = 141
ODD_OUT = 152
EVEN_OUT = 224
BANK_WRITE_DELAY = 3
GRANT_DELAY = 4

# Spinor role of vector d. Role d mod 3 puts two words on one lane at 16
# tiles, where the tiles of a lane pair are exactly three windows apart.
ROLE_RULES = {
    "mod3": lambda d: d % 3,
    "div3": lambda d: d // 3,
}
DEFAULT_ROLE_RULE = "div3"

# Lane (0 for 2p, 1 for 2p+1) and window step c of word w, by role
LANE_TABLE = {
    0: tuple((0, w) for w in range(6)),
    1: tuple((1, w) if w < 3 else (0, w + 3) for w in range(6)),
    2: tuple((1, w + 3) for w in range(6)),
}

FAULT_KINDS = ("lane", "tile_word", "vector_window", "bank_access", "unwritten_read",
               "busy_write", "late_word", "slots", "read_count")


class Schedule:
    def __init__(self, lattice, num_tiles, lag_offset=2, role_rule=DEFAULT_ROLE_RULE):
        self.lattice = lattice
        self.num_tiles = num_tiles
        self.role = ROLE_RULES[role_rule]
        self.slice_half = lattice.slice_half
        self.half = lattice.half
        self.lag = 2 * lattice.slice_half + lag_offset
        self.rounds = self.half + self.lag
        self.steps = self.start(self.rounds - 1) + ROUND_STEPS
        self.ring = SLOTS - 2 * self.slice_half

    def start(self, r):
        tile = r % self.num_tiles
        return FIRST_START + ROUND_STEPS * (r // self.num_tiles) + ROUND_STEPS * tile // self.num_tiles

    def tile(self, r):
        return r % self.num_tiles

    def does_odd(self, r):
        return r < self.half

    def does_even(self, r):
        return r >= self.lag

    def operand_slot(self, step, tile):
        """Round and round step of the element in slot tile of operand beat step, or None."""
        offset = step - self.start(tile)
        if offset < 0:
            return None
        r = tile + self.num_tiles * (offset // ROUND_STEPS)
        if r >= self.rounds:
            return None
        return r, offset % ROUND_STEPS

    def slot(self, index):
        resident = 2 * self.slice_half
        if index < resident:
            return index
        return resident + (index - resident) % self.ring

    def bank_address(self, slot, word):
        position = 6 * slot + word
        return position % BANKS, position // BANKS

    def lanes(self, tile):
        base = 2 * (tile % 2)
        return base, base + 1

    def spinor_words(self, r):
        """(step, lane, vector, word) of the nine vectors of round r."""
        base = self.lanes(self.tile(r))[0]
        origin = self.start(r)
        words = []
        for vector in range(9):
            window = origin + 9 * vector + VECTOR_EARLIEST
            for word, (lane, c) in enumerate(LANE_TABLE[self.role(vector)]):
                words.append((window + c, base + lane, vector, word))
        return words

    def phase_two_reads(self):
        """Phase-one index of neighbor d of every even site, in phase-two order."""
        lattice = self.lattice
        return [[lattice.odd_index(lattice.neighbor(lattice.even_site(m), d)) for d in range(8)]
                for m in range(self.half)]


class Report:
    def __init__(self):
        self.faults = dict.fromkeys(FAULT_KINDS, 0)
        self.first_fault = None
        self.max_slots = 0
        self.min_slack = None
        self.grants = []

    def fault(self, kind, text):
        self.faults[kind] += 1
        if self.first_fault is None:
            self.first_fault = text

    def total_faults(self):
        return sum(self.faults.values())


def check_spinor_lanes(schedule, report, stop_early=False):
    """Lane, tile-word and window checks of the spinor delivery schedule."""
    steps = schedule.steps
    lane_used = bytearray(steps * SPINOR_LANES)
    tile_used = [bytearray(steps) for _ in range(schedule.num_tiles)]
    for r in range(schedule.rounds):
        origin = schedule.start(r)
        tile = schedule.tile(r)
        for step, lane, vector, word in schedule.spinor_words(r):
            if not 0 <= step < steps:
                report.fault("vector_window", "round %d vector %d word %d at step %d, outside the run"
                             % (r, vector, word, step))
                continue
            if not 9 * vector + VECTOR_EARLIEST <= step - origin <= 9 * vector + VECTOR_TAKE - 1:
                report.fault("vector_window", "round %d vector %d word %d at round step %d"
                             % (r, vector, word, step - origin))
            if lane_used[step * SPINOR_LANES + lane]:
                report.fault("lane", "lane %d carries two words at step %d (round %d vector %d)"
                             % (lane, step, r, vector))
            lane_used[step * SPINOR_LANES + lane] = 1
            if tile_used[tile][step]:
                report.fault("tile_word", "tile %d gets two words at step %d" % (tile, step))
            tile_used[tile][step] = 1
            if stop_early and report.first_fault:
                return


def simulate_banks(schedule, report, stop_early=False, keep_grants=False, reads_of=None):
    """Step the slot ring, the hazard table and the bank arbitration through a run."""
    num_tiles = schedule.num_tiles
    half = schedule.half
    resident = 2 * schedule.slice_half

    # Refuse a resident set that leaves no ring
    if schedule.ring < 1:
        report.fault("slots", "slices nt-1 and 0 need %d slots" % resident)
        report.max_slots = resident
        return

    slot_of = [schedule.slot(i) for i in range(half)]

    # Odd writes by step
    writes = {}
    for r in range(min(half, schedule.rounds)):
        origin = schedule.start(r) + ODD_OUT + BANK_WRITE_DELAY
        for word in range(6):
            writes.setdefault(origin + word, []).append((r, word))

    # Read requests of every tile in order
    if reads_of is None:
        reads_of = schedule.phase_two_reads()
    requests = [[] for _ in range(num_tiles)]
    previous_even = [None] * num_tiles
    for r in range(schedule.lag, schedule.rounds):
        tile = schedule.tile(r)
        origin = schedule.start(r)
        before = previous_even[tile]
        previous_even[tile] = origin
        for d, index in enumerate(reads_of[r - schedule.lag]):
            # Room for neighbor d once neighbor d-2 has been taken; a tile
            # without an earlier phase-two round has room from the start.
            if d >= 2:
                room = origin + BANK_TAKE + 9 * (d - 2)
            elif before is not None:
                room = before + BANK_TAKE + 9 * (d + 6)
            else:
                room = -1
            deadline = origin + BANK_TAKE - 1 + 9 * d
            slot = slot_of[index]
            for word in range(6):
                bank, row = schedule.bank_address(slot, word)
                requests[tile].append((r, d, word, index, slot, bank, row, room, deadline))

    # End every queue with a request that never becomes ready
    pending = sum(len(queue) for queue in requests)
    never = (schedule.rounds, 0, 0, 0, 0, 0, 0, float("inf"), 0)
    for queue in requests:
        queue.append(never)
    pointer = [0] * num_tiles
    tiles = range(num_tiles)
    written = [False] * SLOTS
    readers = [0] * SLOTS
    contents = [[None] * BANK_ROWS for _ in range(BANKS)]
    read_count = [0] * half
    ring_in_use = 0
    min_slack = None
    last_step = schedule.steps + FLUSH_STEPS

    for step in range(last_step):
        busy = [False] * BANKS

        # Write the odd words that reach the banks in this step
        finished = []
        for index, word in writes.get(step, ()):
            slot = slot_of[index]
            bank, row = schedule.bank_address(slot, word)
            if busy[bank]:
                report.fault("bank_access", "two writes to bank %d at step %d" % (bank, step))
            busy[bank] = True
            if word == 0:
                if readers[slot] != 0:
                    report.fault("busy_write", "site %d written into slot %d with %d readers to come"
                                 " at step %d" % (index, slot, readers[slot], step))
                if slot >= resident:
                    ring_in_use += 1
                written[slot] = False
            contents[bank][row] = (index, word)
            if word == 5:
                finished.append(slot)

        # Collect the requests of the tiles
        candidates = [None] * BANKS
        if pending:
            for tile in tiles:
                request = requests[tile][pointer[tile]]
                if step <= request[7] or not written[request[4]] or busy[request[5]]:
                    continue
                bank = request[5]
                held = candidates[bank]
                if held is None or request[0] < held[0][0]:
                    candidates[bank] = (request, tile)

        # Grant one read a bank to the earliest-started round
        for bank in range(BANKS):
            if candidates[bank] is None:
                continue
            request, tile = candidates[bank]
            r, d, word, index, slot, _, row, _, deadline = request
            pointer[tile] += 1
            pending -= 1
            if contents[bank][row] != (index, word):
                report.fault("unwritten_read", "step %d reads site %d word %d from a word holding %s"
                             % (step, index, word, contents[bank][row]))
            slack = deadline - (step + GRANT_DELAY)
            if min_slack is None or slack < min_slack:
                min_slack = slack
            if slack < 0:
                report.fault("late_word", "round %d neighbor %d word %d arrives %d steps late"
                             % (r, d, word, -slack))
            if keep_grants:
                report.grants.append((step, tile, bank, row, r, d, word))
            if word == 5:
                read_count[index] += 1
                readers[slot] -= 1
                if readers[slot] == 0:
                    written[slot] = False
                    if slot >= resident:
                        ring_in_use -= 1

        # Set the written flag after the last word
        for slot in finished:
            written[slot] = True
            readers[slot] = READERS

        in_use = resident + ring_in_use
        if in_use > report.max_slots:
            report.max_slots = in_use
        if stop_early and report.first_fault:
            break

    report.min_slack = min_slack
    if report.max_slots > SLOTS:
        report.fault("slots", "%d slots in use" % report.max_slots)
    if pending and not (stop_early and report.first_fault):
        report.fault("late_word", "%d bank words never granted" % pending)
        report.faults["late_word"] += pending - 1
    if not (stop_early and report.first_fault):
        for index, count in enumerate(read_count):
            if count != READERS:
                report.fault("read_count", "odd site %d read %d times" % (index, count))


def run(lattice, num_tiles, lag_offset=2, role_rule=DEFAULT_ROLE_RULE, stop_early=False,
        keep_grants=False):
    schedule = Schedule(lattice, num_tiles, lag_offset, role_rule)
    report = Report()
    check_spinor_lanes(schedule, report, stop_early)
    if not (stop_early and report.first_fault):
        simulate_banks(schedule, report, stop_early, keep_grants)
    return schedule, report


def summary(schedule, report):
    slack = "-" if report.min_slack is None else "%d" % report.min_slack
    return ("%-10s tiles %2d  lag %3d  steps %6d  fill %3d  drain %3d  slots %3d  slack %4s"
            "  cycles/result %6.2f  faults %d"
            % (schedule.lattice, schedule.num_tiles, schedule.lag, schedule.steps,
               schedule.lag, schedule.lag, report.max_slots, slack,
               (schedule.steps + FLUSH_STEPS) / schedule.half, report.total_faults()))


def main():
    parser = argparse.ArgumentParser(description="Check the sequencer schedule of a few lattices.")
    parser.add_argument("lattices", nargs="+", help="NXxNYxNZxNT")
    parser.add_argument("--tiles", type=int, nargs="+", default=[12, 16])
    parser.add_argument("--lag-offset", type=int, default=2, help="lag is 2S plus this")
    parser.add_argument("--role-rule", choices=sorted(ROLE_RULES), default=DEFAULT_ROLE_RULE)
    args = parser.parse_args()

    failed = 0
    for text in args.lattices:
        lattice = parse_lattice(text)
        for num_tiles in args.tiles:
            schedule, report = run(lattice, num_tiles, args.lag_offset, args.role_rule)
            print(summary(schedule, report), flush=True)
            if report.total_faults():
                failed += 1
                kinds = ", ".join("%s %d" % (kind, count)
                                  for kind, count in report.faults.items() if count)
                print("  FAIL %s; first: %s" % (kinds, report.first_fault), flush=True)
    print("schedule check %s: %d of %d runs with faults"
          % ("FAIL" if failed else "PASS", failed, len(args.lattices) * len(args.tiles)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
