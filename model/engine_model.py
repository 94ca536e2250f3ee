#!/usr/bin/env python3
# Stream-driven engine model

import argparse
import sys

import schedule as sched
from dslash_model import (CLOVER_OFF_DIAGONAL, DIRECTIONS, FRACTION_BITS, PROJECTIONS, Operator,
                          add, check_accumulator, conjugate, hashed_data, multiply, negate,
                          pack_spinor, parse_lattice, project, round_complex, to_signed16,
                          unpack_spinor)


class StreamError(Exception):
    pass


def element_word(values, position):
    return (values[2 * position + 1] & 0xFFFF) << 16 | (values[2 * position] & 0xFFFF)


def spinor_words_of(values):
    return pack_spinor([[(values[2 * (3 * s + c)], values[2 * (3 * s + c) + 1]) for c in range(3)]
                        for s in range(4)])


# Host side

def put_links(lattice, data, coords, elements, first):
    site = lattice.site(coords)
    for d, (axis, forward) in enumerate(DIRECTIONS):
        link_site = site if forward else lattice.site(lattice.neighbor(coords, d))
        values = data[link_site][axis]

        # Send a backward link in column order, the tile conjugates it
        for a in range(3):
            for b in range(3):
                position = 3 * a + b if forward else 3 * b + a
                elements[first + 9 * d + 3 * a + b] = element_word(values, position)


def put_clover(data, site, elements, first):
    for block in range(2):
        for position in range(18):
            elements[first + 18 * block + position] = element_word(data[site][4 + block], position)


def round_elements(schedule, data, r):
    """The 216 elements of round r, zero where the round does not do the phase."""
    lattice = schedule.lattice
    elements = [0] * sched.ROUND_STEPS
    if schedule.does_odd(r):
        coords = lattice.odd_site(r)
        put_links(lattice, data, coords, elements, 0)
        put_clover(data, lattice.site(coords), elements, 108)
    if schedule.does_even(r):
        coords = lattice.even_site(r - schedule.lag)
        put_clover(data, lattice.site(coords), elements, 72)
        put_links(lattice, data, coords, elements, 144)
    return elements


def build_streams(schedule, data):
    """Operand beats (one element a tile) and spinor beats (four words) of a run."""
    lattice = schedule.lattice
    operand = [[0] * schedule.num_tiles for _ in range(schedule.steps)]
    spinor = [[None] * sched.SPINOR_LANES for _ in range(schedule.steps)]
    for r in range(schedule.rounds):
        origin = schedule.start(r)
        tile = schedule.tile(r)
        for step, element in enumerate(round_elements(schedule, data, r)):
            operand[origin + step][tile] = element

        vectors = [[0] * 6 for _ in range(9)]
        if schedule.does_odd(r):
            coords = lattice.odd_site(r)
            for d in range(8):
                neighbor = lattice.site(lattice.neighbor(coords, d))
                vectors[d] = spinor_words_of(data[neighbor][6])
        if schedule.does_even(r):
            own = lattice.site(lattice.even_site(r - schedule.lag))
            vectors[8] = spinor_words_of(data[own][6])
        for step, lane, vector, word in schedule.spinor_words(r):
            if spinor[step][lane] is not None:
                raise StreamError("lane %d of spinor beat %d carries two words" % (lane, step))
            spinor[step][lane] = vectors[vector][word]
    spinor = [[0 if word is None else word for word in beat] for beat in spinor]
    return operand, spinor


# Engine side

def decode_table(role_of):
    """Word index by (vector, lane offset, window step), the inverse of the lane table."""
    table = {}
    for vector in range(9):
        for word, (lane, c) in enumerate(sched.LANE_TABLE[role_of(vector)]):
            table[(vector, lane, c)] = word
    return table


class TileRound:
    def __init__(self, odd, even, sign1, sign4, scale):
        self.odd = odd
        self.even = even
        self.sign1 = sign1
        self.sign4 = sign4
        self.scale = scale
        self.set_a = [[(0, 0)] * 3 for _ in range(4)]
        self.set_b = [[(0, 0)] * 3 for _ in range(4)]
        self.half_one = [None] * 8
        self.half_two = [None] * 8
        self.own = None
        self.vector = None


class Engine:
    """Tiles, spinor distributor and banks, stepped by logical time."""

    def __init__(self, schedule, packet):
        self.schedule = schedule
        self.phase = packet["phase"]
        self.scale = packet["scale"]
        self.decode = decode_table(schedule.role)
        self.faults = []
        self.results = []

    def command(self, r):
        schedule = self.schedule
        lattice = schedule.lattice
        odd = schedule.does_odd(r)
        even = schedule.does_even(r)
        sign1 = lattice.boundary_signs(lattice.odd_site(r), self.phase) if odd else 0
        sign4 = lattice.boundary_signs(lattice.even_site(r - schedule.lag), self.phase) if even else 0
        return TileRound(odd, even, sign1, sign4, self.scale)

    def route_spinor(self, step, beat, fifos):
        """Send each lane word to the tile whose vector window owns it."""
        schedule = self.schedule
        num_tiles = schedule.num_tiles
        claimed = [None] * sched.SPINOR_LANES
        for tile in range(num_tiles):
            base = 2 * (tile % 2)
            offset = step - sched.VECTOR_EARLIEST - schedule.start(tile)
            if offset < 0:
                continue
            r = tile + num_tiles * (offset // sched.ROUND_STEPS)
            within = offset % sched.ROUND_STEPS
            if r >= schedule.rounds or within >= 9 * 9:
                continue
            vector, c = divmod(within, 9)
            for lane_offset in range(2):
                word = self.decode.get((vector, lane_offset, c))
                if word is None:
                    continue
                lane = base + lane_offset
                if claimed[lane] is not None:
                    self.faults.append("step %d: tiles %d and %d both own lane %d"
                                       % (step, claimed[lane], tile, lane))
                claimed[lane] = tile
                fifos[tile].append((step, beat[lane]))

    def take(self, fifo, step, what):
        if len(fifo) < 6:
            self.faults.append("step %d: %s has %d of 6 words" % (step, what, len(fifo)))
            words = [arrival_word[1] for arrival_word in fifo] + [0] * (6 - len(fifo))
            fifo.clear()
            return words
        taken = fifo[:6]
        del fifo[:6]
        for arrival, _ in taken:
            if arrival >= step:
                self.faults.append("step %d: %s word arrived at step %d" % (step, what, arrival))
        return [word for _, word in taken]

    def hop_element(self, accumulator, direction, half, element, position, negative):
        axis, forward = DIRECTIONS[direction]
        a, b = divmod(position, 3)
        value = (to_signed16(element), to_signed16(element >> 16))
        weight = value if forward else conjugate(value)
        _, _, (source2, factor2), (source3, factor3) = PROJECTIONS[(axis, forward)]
        for lane in range(2):
            product = multiply(weight, half[lane][b])
            if negative:
                product = negate(product)
            accumulator[lane][a] = add(accumulator[lane][a], product)
            if source2 == lane:
                accumulator[2][a] = add(accumulator[2][a], multiply(factor2, product))
            if source3 == lane:
                accumulator[3][a] = add(accumulator[3][a], multiply(factor3, product))

    def clover_element(self, accumulator, block, position, element, vector):
        re, im = to_signed16(element), to_signed16(element >> 16)

        def entry(i):
            return 2 * block + i // 3, i % 3

        if position < 3:
            for k, diagonal in ((2 * position, re), (2 * position + 1, im)):
                s, c = entry(k)
                accumulator[s][c] = add(accumulator[s][c], (diagonal * vector[s][c][0],
                                                            diagonal * vector[s][c][1]))
            return
        i, j = CLOVER_OFF_DIAGONAL[position - 3]
        si, ci = entry(i)
        sj, cj = entry(j)
        accumulator[si][ci] = add(accumulator[si][ci], multiply((re, im), vector[sj][cj]))
        accumulator[sj][cj] = add(accumulator[sj][cj], multiply((re, -im), vector[si][ci]))

    def run(self, operand, spinor, grants):
        schedule = self.schedule
        num_tiles = schedule.num_tiles
        total = schedule.steps + sched.FLUSH_STEPS
        spinor_fifo = [[] for _ in range(num_tiles)]
        bank_fifo = [[] for _ in range(num_tiles)]
        banks = [[0] * sched.BANK_ROWS for _ in range(sched.BANKS)]
        rounds = {}

        # Index the events of every round by step
        events = {}
        for r in range(schedule.rounds):
            origin = schedule.start(r)
            for d in range(9):
                events.setdefault(origin + 9 * d + sched.VECTOR_TAKE, []).append(("spinor", r, d))
            for d in range(8):
                events.setdefault(origin + sched.BANK_TAKE + 9 * d, []).append(("bank", r, d))
            for w in range(6):
                events.setdefault(origin + sched.ODD_OUT + w, []).append(("odd", r, w))
                events.setdefault(origin + sched.EVEN_OUT + w, []).append(("even", r, w))
        grants_at = {}
        for step, tile, bank, row in grants:
            grants_at.setdefault(step, []).append((tile, bank, row))
        writes_at = {}
        arrivals_at = {}

        for step in range(total):
            beat = operand[step] if step < schedule.steps else [0] * num_tiles

            # Route the spinor lanes and deliver the bank words of this step
            if step < schedule.steps:
                self.route_spinor(step, spinor[step], spinor_fifo)
            for tile, word in arrivals_at.pop(step, ()):
                bank_fifo[tile].append((step, word))

            # Write and read the banks
            for bank, row, word in writes_at.pop(step, ()):
                banks[bank][row] = word
            for tile, bank, row in grants_at.get(step, ()):
                arrivals_at.setdefault(step + sched.GRANT_DELAY, []).append((tile, banks[bank][row]))

            # Take vectors, emit results
            for kind, r, index in events.get(step, ()):
                tile = schedule.tile(r)
                if r not in rounds:
                    rounds[r] = self.command(r)
                state = rounds[r]
                if kind == "spinor":
                    words = self.take(spinor_fifo[tile], step, "tile %d spinor vector %d" % (tile, index))
                    vector = unpack_spinor(words)
                    if index == 8:
                        state.own = vector
                    else:
                        axis, forward = DIRECTIONS[index]
                        state.half_one[index] = project(axis, forward, vector)
                elif kind == "bank":
                    if state.even:
                        words = self.take(bank_fifo[tile], step, "tile %d bank vector %d" % (tile, index))
                        axis, forward = DIRECTIONS[index]
                        state.half_two[index] = project(axis, forward, unpack_spinor(words))
                elif kind == "odd" and state.odd:
                    word = pack_spinor([[round_complex(value, FRACTION_BITS) for value in row]
                                        for row in state.set_a])[index]
                    slot = schedule.slot(r)
                    bank, row = schedule.bank_address(slot, index)
                    writes_at.setdefault(step + sched.BANK_WRITE_DELAY, []).append((bank, row, word))
                elif kind == "even" and state.even:
                    for row in state.set_b:
                        for value in row:
                            check_accumulator(value)
                    word = pack_spinor([[round_complex(value, FRACTION_BITS + state.scale)
                                         for value in row] for row in state.set_b])[index]
                    self.results.append((step, word))
                    if index == 5:
                        del rounds[r]

            # Use the element of every tile that is inside a round
            for tile in range(num_tiles):
                place = schedule.operand_slot(step, tile)
                if place is None:
                    continue
                r, s = place
                if r not in rounds:
                    rounds[r] = self.command(r)
                self.use_element(rounds[r], s, beat[tile])

        return [word for _, word in sorted(self.results)]

    def use_element(self, state, s, element):
        if s < 72:
            if state.odd:
                d, position = divmod(s, 9)
                self.hop_element(state.set_a, d, state.half_one[d], element, position,
                                 state.sign1 >> d & 1)
        elif s < 108:
            if state.even:
                block, position = divmod(s - 72, 18)
                self.clover_element(state.set_b, block, position, element, state.own)
        elif s < 144:
            if state.odd:
                if s == 108:
                    state.vector = [[round_complex(value, FRACTION_BITS) for value in row]
                                    for row in state.set_a]
                    state.set_a = [[(0, 0)] * 3 for _ in range(4)]
                block, position = divmod(s - 108, 18)
                self.clover_element(state.set_a, block, position, element, state.vector)
        elif state.even:
            d, position = divmod(s - 144, 9)
            negative = 1 ^ (state.sign4 >> d & 1)
            self.hop_element(state.set_b, d, state.half_two[d], element, position, negative)


def cross_check(lattice, num_tiles, phase, scale, data, role_rule=sched.DEFAULT_ROLE_RULE,
                verbose=True):
    """Run the engine on the streams of a run and compare with the direct operator."""
    schedule, report = sched.run(lattice, num_tiles, role_rule=role_rule, keep_grants=True)
    problems = []
    if report.total_faults():
        problems.append("schedule faults: %s" % report.first_fault)
    words = []
    try:
        operand, spinor = build_streams(schedule, data)
    except StreamError as error:
        problems.append("streams: %s" % error)
    else:
        grants = [(step, tile, bank, row) for step, tile, bank, row, _, _, _ in report.grants]
        engine = Engine(schedule, {"phase": phase, "scale": scale})
        words = engine.run(operand, spinor, grants)
        problems.extend(engine.faults[:5])
        expected = Operator(lattice, phase, scale, data).result_words()
        if len(words) != len(expected):
            problems.append("%d result words, expected %d" % (len(words), len(expected)))
        mismatches = [i for i, (got, want) in enumerate(zip(words, expected)) if got != want]
        if mismatches:
            first = mismatches[0]
            problems.append("%d words differ, first word %d: %016x, expected %016x"
                            % (len(mismatches), first, words[first], expected[first]))
    if verbose:
        print("%-10s tiles %2d phase %x scale %d: %d steps, %d words, %s"
              % (lattice, num_tiles, phase, scale, schedule.steps, len(words),
                 "PASS" if not problems else "FAIL"), flush=True)
        for problem in problems:
            print("  " + problem, flush=True)
    return problems


def main():
    parser = argparse.ArgumentParser(description="Cross-check the streams against the direct operator.")
    parser.add_argument("lattices", nargs="+", help="NXxNYxNZxNT[:phase[:scale]]")
    parser.add_argument("--tiles", type=int, nargs="+", default=[12, 16])
    parser.add_argument("--seed", type=int, default=11)
    parser.add_argument("--shifts", default="3,3,3,3,2,2,2")
    parser.add_argument("--role-rule", choices=sorted(sched.ROLE_RULES),
                        default=sched.DEFAULT_ROLE_RULE)
    args = parser.parse_args()

    shifts = [int(value) for value in args.shifts.split(",")]
    failed = 0
    runs = 0
    for text in args.lattices:
        parts = text.split(":")
        lattice = parse_lattice(parts[0])
        phase = int(parts[1], 0) if len(parts) > 1 else 0
        scale = int(parts[2]) if len(parts) > 2 else 0
        data = hashed_data(lattice, args.seed, shifts)
        for num_tiles in args.tiles:
            runs += 1
            if cross_check(lattice, num_tiles, phase, scale, data, args.role_rule):
                failed += 1
    print("stream cross-check %s: %d of %d runs failed" % ("FAIL" if failed else "PASS", failed, runs))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
