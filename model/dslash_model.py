#!/usr/bin/env python3
# Dslash reference model

import argparse
import sys

FRACTION_BITS = 14
VALUE_MIN = -(1 << 15)
VALUE_MAX = (1 << 15) - 1
HALF_SPINOR_MIN = -(1 << 16)
HALF_SPINOR_MAX = (1 << 16) - 1
ACCUMULATOR_MIN = -(1 << 39)
ACCUMULATOR_MAX = (1 << 39) - 1
FIELD_LENGTHS = (18, 18, 18, 18, 36, 36, 24)

# Hop directions: axis and forward flag, in the order +x -x +y -y +z -z -t +t
DIRECTIONS = ((0, True), (0, False), (1, True), (1, False),
              (2, True), (2, False), (3, False), (3, True))

ONE = (1, 0)
MINUS_ONE = (-1, 0)
PLUS_I = (0, 1)
MINUS_I = (0, -1)

# Spin projection and reconstruction by axis and direction. The entries are
# (partner of spin 0 in h0, factor), (partner of spin 1 in h1, factor),
# (r that spin 2 gets, factor), (r that spin 3 gets, factor).
PROJECTIONS = {
    (0, True): ((3, MINUS_I), (2, MINUS_I), (1, PLUS_I), (0, PLUS_I)),
    (0, False): ((3, PLUS_I), (2, PLUS_I), (1, MINUS_I), (0, MINUS_I)),
    (1, True): ((3, ONE), (2, MINUS_ONE), (1, MINUS_ONE), (0, ONE)),
    (1, False): ((3, MINUS_ONE), (2, ONE), (1, ONE), (0, MINUS_ONE)),
    (2, True): ((2, MINUS_I), (3, PLUS_I), (0, PLUS_I), (1, MINUS_I)),
    (2, False): ((2, PLUS_I), (3, MINUS_I), (0, MINUS_I), (1, PLUS_I)),
    (3, True): ((2, MINUS_ONE), (3, MINUS_ONE), (0, MINUS_ONE), (1, MINUS_ONE)),
    (3, False): ((2, ONE), (3, ONE), (0, ONE), (1, ONE)),
}

# Upper off-diagonal entries of a clover block in element order
CLOVER_OFF_DIAGONAL = tuple((i, j) for i in range(6) for j in range(i + 1, 6))


# Complex arithmetic on exact integer pairs

def multiply(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conjugate(a):
    return (a[0], -a[1])


def add(a, b):
    return (a[0] + b[0], a[1] + b[1])


def negate(a):
    return (-a[0], -a[1])


def to_signed16(word):
    word &= 0xFFFF
    return word - 0x10000 if word & 0x8000 else word


# Rounding

def round_shift(value, shift):
    """Divide by 2**shift, round to nearest with ties to even, saturate to 16 bits."""
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return max(VALUE_MIN, min(VALUE_MAX, quotient))


def round_complex(value, shift):
    return (round_shift(value[0], shift), round_shift(value[1], shift))


def check_accumulator(value):
    for part in value:
        if not ACCUMULATOR_MIN <= part <= ACCUMULATOR_MAX:
            raise OverflowError("sum %d exceeds the 40-bit accumulator" % part)


# Spin projection

def project(axis, forward, spinor):
    """Half spinor (h0, h1) of a spinor given as four spins of three colors."""
    (partner0, factor0), (partner1, factor1), _, _ = PROJECTIONS[(axis, forward)]
    half = []
    for spin, partner, factor in ((0, partner0, factor0), (1, partner1, factor1)):
        row = []
        for color in range(3):
            h = add(spinor[spin][color], multiply(factor, spinor[partner][color]))
            if not (HALF_SPINOR_MIN <= h[0] <= HALF_SPINOR_MAX
                    and HALF_SPINOR_MIN <= h[1] <= HALF_SPINOR_MAX):
                raise OverflowError("half spinor exceeds 17 bits")
            row.append(h)
        half.append(row)
    return half


def reconstruct(axis, forward, r):
    """Four spins of a hop term from the multiplied half spinor r."""
    _, _, (source2, factor2), (source3, factor3) = PROJECTIONS[(axis, forward)]
    spin2 = [multiply(factor2, value) for value in r[source2]]
    spin3 = [multiply(factor3, value) for value in r[source3]]
    return [list(r[0]), list(r[1]), spin2, spin3]


def hop_term(axis, forward, link, spinor):
    """Exact hop term, link is U for a forward hop and the link to conjugate for a backward one."""
    half = project(axis, forward, spinor)
    r = []
    for row in half:
        out = []
        for a in range(3):
            total = (0, 0)
            for b in range(3):
                weight = link[a][b] if forward else conjugate(link[b][a])
                total = add(total, multiply(weight, row[b]))
            out.append(total)
        r.append(out)
    return reconstruct(axis, forward, r)


# Site data fields

def link_matrix(values):
    return [[(values[2 * (3 * a + b)], values[2 * (3 * a + b) + 1]) for b in range(3)]
            for a in range(3)]


def clover_matrix(values):
    """Unpack one clover block: packed diagonal, upper entries, lower as conjugates."""
    matrix = [[(0, 0)] * 6 for _ in range(6)]
    for position in range(3):
        k = 2 * position
        matrix[k][k] = (values[2 * position], 0)
        matrix[k + 1][k + 1] = (values[2 * position + 1], 0)
    for offset, (i, j) in enumerate(CLOVER_OFF_DIAGONAL):
        entry = (values[2 * (3 + offset)], values[2 * (3 + offset) + 1])
        matrix[i][j] = entry
        matrix[j][i] = conjugate(entry)
    return matrix


def spinor_matrix(values):
    return [[(values[2 * (3 * s + c)], values[2 * (3 * s + c) + 1]) for c in range(3)]
            for s in range(4)]


def apply_clover(blocks, spinor):
    """Exact product of the two clover blocks with a spinor, blocks on spins 0-1 and 2-3."""
    out = [[(0, 0)] * 3 for _ in range(4)]
    for block_index, block in enumerate(blocks):
        local = [spinor[2 * block_index + i // 3][i % 3] for i in range(6)]
        for i in range(6):
            total = (0, 0)
            for j in range(6):
                total = add(total, multiply(block[i][j], local[j]))
            out[2 * block_index + i // 3][i % 3] = total
    return out


def pack_spinor(spinor):
    """Six 64-bit words, component 2w in bits 31:0 of word w."""
    components = [spinor[s][c] for s in range(4) for c in range(3)]
    words = []
    for w in range(6):
        word = 0
        for half in range(2):
            re, im = components[2 * w + half]
            word |= ((im & 0xFFFF) << 16 | (re & 0xFFFF)) << (32 * half)
        words.append(word)
    return words


def unpack_spinor(words):
    components = []
    for word in words:
        for half in range(2):
            element = (word >> (32 * half)) & 0xFFFFFFFF
            components.append((to_signed16(element), to_signed16(element >> 16)))
    return [components[3 * s:3 * s + 3] for s in range(4)]


# Lattice geometry and site orders

class Lattice:
    def __init__(self, nx, ny, nz, nt):
        self.extent = (nx, ny, nz, nt)
        self.nx, self.ny, self.nz, self.nt = nx, ny, nz, nt
        self.volume = nx * ny * nz * nt
        self.slice_half = nx * ny * nz // 2
        self.half = self.volume // 2

    def __str__(self):
        return "x".join(str(n) for n in self.extent)

    def site(self, coords):
        x, y, z, t = coords
        return x + self.nx * (y + self.ny * (z + self.nz * t))

    def coords(self, site):
        x = site % self.nx
        site //= self.nx
        y = site % self.ny
        site //= self.ny
        return (x, y, site % self.nz, site // self.nz)

    def neighbor(self, coords, direction):
        axis, forward = DIRECTIONS[direction]
        moved = list(coords)
        moved[axis] = (moved[axis] + (1 if forward else -1)) % self.extent[axis]
        return tuple(moved)

    def crosses(self, coords, direction):
        axis, forward = DIRECTIONS[direction]
        return coords[axis] == (self.extent[axis] - 1 if forward else 0)

    def slice_site(self, t, cb, parity):
        """Site of checkerboard index cb and parity (1 odd) in slice t."""
        base = 2 * cb
        x = base % self.nx
        rest = base // self.nx
        y = rest % self.ny
        z = rest // self.ny
        if (x + y + z + t) % 2 != parity:
            x += 1
        return (x, y, z, t)

    def odd_site(self, index):
        """Coordinates of the odd site with phase-one index."""
        position, cb = divmod(index, self.slice_half)
        t = self.nt - 1 if position == 0 else position - 1
        return self.slice_site(t, cb, 1)

    def even_site(self, index):
        """Coordinates of the even site with phase-two index."""
        t, cb = divmod(index, self.slice_half)
        return self.slice_site(t, cb, 0)

    def odd_index(self, coords):
        x, y, z, t = coords
        cb = (x + self.nx * (y + self.ny * z)) // 2
        position = 0 if t == self.nt - 1 else t + 1
        return position * self.slice_half + cb

    def even_index(self, coords):
        x, y, z, t = coords
        return t * self.slice_half + (x + self.nx * (y + self.ny * z)) // 2

    def boundary_signs(self, coords, phase):
        """Bit d set when hop d of the site is negated by the antiperiodic mask."""
        bits = 0
        for direction, (axis, _) in enumerate(DIRECTIONS):
            if phase >> axis & 1 and self.crosses(coords, direction):
                bits |= 1 << direction
        return bits


def parse_lattice(text):
    extents = [int(part) for part in text.lower().split("x")]
    if len(extents) != 4:
        raise ValueError("lattice %s is not NXxNYxNZxNT" % text)
    return Lattice(*extents)


# Hashed site data

MASK32 = 0xFFFFFFFF


def hash_value(seed, site, field, index, shift):
    h = (seed * 0x9E3779B1 + site * 0x85EBCA77 + field * 0xC2B2AE3D
         + index * 0x27D4EB2F) & MASK32
    h ^= h >> 15
    h = (h * 0x2C1B3C6D) & MASK32
    h ^= h >> 12
    h = (h * 0x297A2D39) & MASK32
    h ^= h >> 15
    if shift >= 16:
        return 0
    return to_signed16(h) >> shift


def hashed_data(lattice, seed, shifts):
    """Site data as a list over sites of seven fields of signed 16-bit values."""
    return [[[hash_value(seed, site, field, index, shifts[field])
              for index in range(FIELD_LENGTHS[field])]
             for field in range(7)]
            for site in range(lattice.volume)]


def check_data(lattice, data):
    if len(data) != lattice.volume:
        raise ValueError("site data has %d sites, lattice has %d" % (len(data), lattice.volume))
    for fields in data:
        for field, values in enumerate(fields):
            if len(values) != FIELD_LENGTHS[field]:
                raise ValueError("field %d has %d values" % (field, len(values)))
            for value in values:
                if not VALUE_MIN <= value <= VALUE_MAX:
                    raise ValueError("value %d is not a 16-bit number" % value)


# Operator

class Operator:
    """Both phases of one run over the site data of a lattice."""

    def __init__(self, lattice, phase, scale, data):
        check_data(lattice, data)
        self.lattice = lattice
        self.phase = phase
        self.scale = scale
        self.links = [[link_matrix(fields[mu]) for mu in range(4)] for fields in data]
        self.clover = [[clover_matrix(fields[4]), clover_matrix(fields[5])] for fields in data]
        self.spinors = [spinor_matrix(fields[6]) for fields in data]
        self.chi = {}
        self.clover_terms = []
        self.hop_terms = []
        self.results = []
        self._run()

    def hop_sum(self, coords, source):
        """Exact hop sum of a site over the spinors that source gives by site index."""
        lattice = self.lattice
        signs = lattice.boundary_signs(coords, self.phase)
        total = [[(0, 0)] * 3 for _ in range(4)]
        for direction, (axis, forward) in enumerate(DIRECTIONS):
            neighbor = lattice.neighbor(coords, direction)
            link_site = coords if forward else neighbor
            term = hop_term(axis, forward, self.links[lattice.site(link_site)][axis],
                            source(lattice.site(neighbor)))
            negative = signs >> direction & 1
            for s in range(4):
                for c in range(3):
                    value = negate(term[s][c]) if negative else term[s][c]
                    total[s][c] = add(total[s][c], value)
        for s in range(4):
            for c in range(3):
                check_accumulator(total[s][c])
        return total

    def _run(self):
        lattice = self.lattice

        # Phase one over the odd sites
        for index in range(lattice.half):
            coords = lattice.odd_site(index)
            site = lattice.site(coords)
            hop = self.hop_sum(coords, lambda neighbor: self.spinors[neighbor])
            vector = [[round_complex(value, FRACTION_BITS) for value in row] for row in hop]
            inverse = apply_clover(self.clover[site], vector)
            self.chi[site] = [[round_complex(value, FRACTION_BITS) for value in row]
                              for row in inverse]

        # Phase two over the even sites
        for index in range(lattice.half):
            coords = lattice.even_site(index)
            site = lattice.site(coords)
            clover_term = apply_clover(self.clover[site], self.spinors[site])
            hop = self.hop_sum(coords, lambda neighbor: self.chi[neighbor])
            difference = [[add(clover_term[s][c], negate(hop[s][c])) for c in range(3)]
                          for s in range(4)]
            for row in difference:
                for value in row:
                    check_accumulator(value)
            self.clover_terms.append(clover_term)
            self.hop_terms.append(hop)
            self.results.append([[round_complex(value, FRACTION_BITS + self.scale)
                                  for value in row] for row in difference])

    def result_words(self):
        words = []
        for result in self.results:
            words.extend(pack_spinor(result))
        return words


def main():
    parser = argparse.ArgumentParser(description="Run the reference operator on hashed data.")
    parser.add_argument("lattice", help="NXxNYxNZxNT")
    parser.add_argument("--phase", type=lambda text: int(text, 0), default=0)
    parser.add_argument("--scale", type=int, default=0)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--shifts", default="3,3,3,3,3,3,2",
                        help="shifts of the seven fields, comma separated")
    args = parser.parse_args()

    lattice = parse_lattice(args.lattice)
    shifts = [int(value) for value in args.shifts.split(",")]
    operator = Operator(lattice, args.phase, args.scale, hashed_data(lattice, args.seed, shifts))
    words = operator.result_words()
    saturated = sum(1 for result in operator.results for row in result for value in row
                    for part in value if part in (VALUE_MIN, VALUE_MAX))
    print("lattice %s: %d even sites, %d result words, %d of %d parts saturated"
          % (lattice, lattice.half, len(words), saturated, 24 * lattice.half))
    for word in words[:6]:
        print("%016x" % word)
    return 0


if __name__ == "__main__":
    sys.exit(main())
