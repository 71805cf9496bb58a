"""Fracturing engine reference model"""

from __future__ import annotations

import argparse
import sys
from typing import Iterable, NamedTuple, Sequence

COORDINATE_BITS = 18
COORDINATE_MASK = (1 << COORDINATE_BITS) - 1
SIZE_BITS = 12
SIZE_MASK = (1 << SIZE_BITS) - 1
WORD_MASK = (1 << 32) - 1

MAX_VERTICES = 256
MIN_VERTICES = 3
QUEUE_DEPTH = 128

# slope codes, numbered in active-edge tie order
SLOPE_135 = 0
SLOPE_VERTICAL = 1
SLOPE_45 = 2
SLOPE_DIRECTION = {SLOPE_135: -1, SLOPE_VERTICAL: 0, SLOPE_45: 1}

# shot shapes
SHAPE_RECTANGLE = 0
SHAPE_BOTTOM_LEFT = 1
SHAPE_BOTTOM_RIGHT = 2
SHAPE_TOP_LEFT = 3
SHAPE_TOP_RIGHT = 4

# register map
ID_ADDRESS = 0x00
LIMITS_ADDRESS = 0x01
STATUS_ADDRESS = 0x02
POLYGON_COUNT_ADDRESS = 0x03
MALFORMED_COUNT_ADDRESS = 0x04
TRAPEZOID_COUNT_ADDRESS = 0x05
SHOT_COUNT_ADDRESS = 0x06
NARROW_COUNT_ADDRESS = 0x07
LIMIT_REJECT_COUNT_ADDRESS = 0x08

ID_VALUE = 0x4652_0000
LIMITS_RESET = 0x0000_0FFF

COUNTER_ADDRESSES = {
    "POLYGON": POLYGON_COUNT_ADDRESS,
    "MALFORMED": MALFORMED_COUNT_ADDRESS,
    "TRAPEZOID": TRAPEZOID_COUNT_ADDRESS,
    "SHOT": SHOT_COUNT_ADDRESS,
    "NARROW": NARROW_COUNT_ADDRESS,
    "LIMIT_REJECT": LIMIT_REJECT_COUNT_ADDRESS,
}


class Vertex(NamedTuple):
    x: int
    y: int
    last: bool = False
    reserved: int = 0


class Edge(NamedTuple):
    """Non-horizontal edge, y_start < y_end, x_start is x at y_start."""
    y_start: int
    y_end: int
    x_start: int
    slope: int
    index: int = 0

    def x_at(self, y: int) -> int:
        return self.x_start + SLOPE_DIRECTION[self.slope] * (y - self.y_start)


class Trapezoid(NamedTuple):
    """x_left and x_right are taken at y_bottom."""
    y_bottom: int
    y_top: int
    x_left: int
    x_right: int
    left_slope: int
    right_slope: int


class Shot(NamedTuple):
    """x, y is the bottom-left corner of the bounding box."""
    x: int
    y: int
    width: int
    height: int
    shape: int = SHAPE_RECTANGLE


class Figure(NamedTuple):
    """One queued trapezoid with its lane, limits and shots."""
    polygon: int
    trapezoid: Trapezoid
    lane: int
    maximum: int
    minimum: int
    shots: tuple


class PolygonResult(NamedTuple):
    """Outcome of one polygon: fault is '' for an accepted polygon.

    crossing is the event at which the sweep found two edges out of x order,
    or None.
    """
    vertices: tuple
    fault: str
    figures: tuple
    crossing: int | None = None


# records

def encode_vertex(x: int, y: int, last: bool = False, reserved: int = 0) -> int:
    """Pack a 48-bit vertex record: [17:0] x, [35:18] y, [36] last, [47:37] reserved."""
    return ((x & COORDINATE_MASK)
            | (y & COORDINATE_MASK) << 18
            | int(bool(last)) << 36
            | (reserved & 0x7FF) << 37)


def decode_vertex(word: int) -> Vertex:
    return Vertex(word & COORDINATE_MASK,
                  word >> 18 & COORDINATE_MASK,
                  bool(word >> 36 & 1),
                  word >> 37 & 0x7FF)


def encode_polygon(points: Sequence[tuple]) -> list:
    """Vertex words of one polygon, the last one flagged."""
    return [encode_vertex(x, y, index == len(points) - 1)
            for index, (x, y) in enumerate(points)]


def encode_trapezoid(trapezoid: Trapezoid) -> tuple:
    """Pack the two 48-bit lane-queue words (word0, word1)."""
    word0 = (trapezoid.x_left
             | trapezoid.y_bottom << 18
             | trapezoid.left_slope << 36
             | trapezoid.right_slope << 38)
    word1 = trapezoid.x_right | trapezoid.y_top << 18
    return word0, word1


def decode_trapezoid(word0: int, word1: int) -> Trapezoid:
    return Trapezoid(y_bottom=word0 >> 18 & COORDINATE_MASK,
                     y_top=word1 >> 18 & COORDINATE_MASK,
                     x_left=word0 & COORDINATE_MASK,
                     x_right=word1 & COORDINATE_MASK,
                     left_slope=word0 >> 36 & 3,
                     right_slope=word0 >> 38 & 3)


def encode_shot(shot: Shot) -> int:
    """Pack a 64-bit shot record: x, y, [47:36] width, [59:48] height, [62:60] shape."""
    return (shot.x
            | shot.y << 18
            | (shot.width & SIZE_MASK) << 36
            | (shot.height & SIZE_MASK) << 48
            | shot.shape << 60)


def decode_shot(word: int) -> Shot:
    return Shot(word & COORDINATE_MASK,
                word >> 18 & COORDINATE_MASK,
                word >> 36 & SIZE_MASK,
                word >> 48 & SIZE_MASK,
                word >> 60 & 7)


# shot limits

def encode_limits(maximum: int, minimum: int) -> int:
    """LIMITS register value: [11:0] maximum, [27:16] minimum."""
    return (maximum & SIZE_MASK) | (minimum & SIZE_MASK) << 16


def decode_limits(value: int) -> tuple:
    """(maximum, minimum) from a LIMITS value; other bits are ignored."""
    return value & SIZE_MASK, value >> 16 & SIZE_MASK


def limits_legal(maximum: int, minimum: int) -> bool:
    """A pair is legal when maximum >= 1 and minimum <= ceil(maximum / 2)."""
    return maximum >= 1 and minimum <= (maximum + 1) >> 1


# polygon contract

def edge_fault(start: tuple, end: tuple) -> bool:
    dx = end[0] - start[0]
    dy = end[1] - start[1]
    return not (dx == 0 or dy == 0 or abs(dx) == abs(dy))


def check_polygon(vertices: Sequence[Vertex]) -> str:
    """Name the first checked rule that a whole polygon breaks, or return ''.

    The loader checks these rules alone. The sweep finds crossing edges, and
    touching edges are not checked.
    """
    if len(vertices) < MIN_VERTICES:
        return "too few vertices"
    if len(vertices) > MAX_VERTICES:
        return "too many vertices"
    if any(vertex.reserved for vertex in vertices):
        return "reserved bits set"
    points = [(vertex.x, vertex.y) for vertex in vertices]
    for index, start in enumerate(points):
        if edge_fault(start, points[(index + 1) % len(points)]):
            return "edge angle"
    return ""


def split_polygons(words: Iterable[int]):
    """Group vertex words into polygons at each last flag.

    Yields (vertices, fault). A trailing polygon without its last flag is not
    yielded, because the block keeps waiting for it.
    """
    vertices = []
    for word in words:
        vertex = decode_vertex(word)
        vertices.append(vertex)
        if vertex.last:
            yield tuple(vertices), check_polygon(vertices)
            vertices = []


# sweep

def polygon_edges(points: Sequence[tuple]) -> list:
    """Sides of a polygon given as (x, y) points, as the block forms them.

    Consecutive steps of the outline, closing step included, that run the
    same way along one straight line form one edge: a vertex inside a
    straight side, or a repeated vertex, does not end it. A step of length
    zero joins the steps on either side of it, and a horizontal step of
    nonzero length parts them. Horizontal sides give no edge.

    The sides are numbered in the order that the block pushes them, which is
    the order of the outline, except that a side starting at the first vertex
    is held to the end. The side that reaches the first vertex is joined to
    the held side when the two run the same way along one line, and the
    joined side goes last.
    """
    count = len(points)
    steps = []                       # (slope, up) of each step, None for a horizontal step
    for index in range(count):
        first = points[index]
        second = points[(index + 1) % count]
        if first[1] == second[1]:
            steps.append(None)
            continue
        run = second[0] - first[0]
        up = second[1] > first[1]
        if run == 0:
            slope = SLOPE_VERTICAL
        elif (run > 0) == up:
            slope = SLOPE_45
        else:
            slope = SLOPE_135
        steps.append((slope, up))

    # runs of steps as [first step, last step, slope, up]; a run starts at a vertex
    # reached only through zero-length steps when it is the first and the outline
    # starts with no horizontal side
    runs = []
    parted = False                   # a horizontal side of nonzero length since the last run
    leading_flat = False
    for index, step in enumerate(steps):
        first = points[index]
        second = points[(index + 1) % count]
        if step is None:
            if first != second:
                parted = True
                if not runs:
                    leading_flat = True
            continue
        if runs and not parted and runs[-1][2:] == list(step):
            runs[-1][1] = index
        else:
            runs.append([index, index, step[0], step[1]])
        parted = False
    trailing_flat = parted

    def side(first_step, last_step, slope, up):
        start = points[first_step]
        end = points[(last_step + 1) % count]
        low, high = (start, end) if up else (end, start)
        return low[1], high[1], low[0], slope

    sides = []
    if runs and leading_flat:
        sides = [side(*run) for run in runs]
    elif runs:
        held = runs[0]
        later = runs[1:]
        join = later and not trailing_flat and later[-1][2:] == held[2:]
        for run in later[:-1] if join else later:
            sides.append(side(*run))
        if join:
            sides.append(side(later[-1][0], held[1], held[2], held[3]))
        else:
            sides.append(side(*held))
    return [Edge(*fields, index) for index, fields in enumerate(sides)]


def edge_key_below(new: Edge, old: Edge, y: int) -> bool:
    """True when a new edge starting at y goes ahead of an old table entry."""
    old_x = old.x_at(y)
    return new.x_start < old_x or (new.x_start == old_x and new.slope < old.slope)


def pair_trapezoid(left: Edge, right: Edge, bottom: int, top: int):
    """Trapezoid of one pair from bottom to top, or None when it has no width at either end."""
    width_bottom = right.x_at(bottom) - left.x_at(bottom)
    width_top = right.x_at(top) - left.x_at(top)
    if width_bottom == 0 and width_top == 0:
        return None
    return Trapezoid(bottom, top, left.x_at(bottom), right.x_at(bottom),
                     left.slope, right.slope)


def table_pairs(table: Sequence[Edge]) -> list:
    """Pairs of a table by the even-odd rule, as (left index, right index) of the edges."""
    return [(left.index, right.index) for left, right in zip(table[0::2], table[1::2])]


def sweep(points: Sequence[tuple]) -> tuple:
    """Trapezoids of a polygon and the event at which a crossing was found.

    The active-edge table is kept as the block keeps it. At each event edges
    ending there retire, and edges starting there are merged in by x at the
    event and then by slope code (135, vertical, 45). For a simple polygon
    this is the table sorted by x just above each event.

    Edges pair up by the even-odd rule in the table. A pair forms at the
    event after which its two edges stand together at an even position, and
    continues through an event at which neither edge ends and the two still
    stand together at an even position of the new table. Where a pair does
    not continue, its trapezoid runs from the event at which it formed to
    this one, with x at its bottom. The trapezoids that end at one event are
    formed left to right in the old table's order, and a pair with zero
    width at both ends is dropped.

    At each event, each old entry's x there is compared with its left
    neighbour's. A neighbour further right marks a crossing. The trapezoids
    that end at that event are still formed, and none at a later event.
    Returns (trapezoids, crossing event or None).
    """
    edges = polygon_edges(points)
    by_index = {edge.index: edge for edge in edges}
    events = sorted({edge.y_start for edge in edges} | {edge.y_end for edge in edges})
    table = []
    opened = {}
    trapezoids = []
    crossing = None
    for event in events:
        # retire and insert
        arriving = sorted((edge for edge in edges if edge.y_start == event),
                          key=lambda edge: (edge.x_start, edge.slope, edge.index))
        merged = []
        for old in table:
            while arriving and edge_key_below(arriving[0], old, event):
                merged.append(arriving.pop(0))
            if old.y_end != event:
                merged.append(old)
        merged += arriving

        # form the pairs that end here, left to right
        following = set(table_pairs(merged))
        if crossing is None:
            for pair in table_pairs(table):
                if pair in following:
                    continue
                trapezoid = pair_trapezoid(by_index[pair[0]], by_index[pair[1]],
                                           opened[pair], event)
                if trapezoid is not None:
                    trapezoids.append(trapezoid)
            tops = [edge.x_at(event) for edge in table]
            if any(left > right for left, right in zip(tops, tops[1:])):
                crossing = event

        # open the new pairs
        opened = {pair: opened[pair] if pair in opened else event
                  for pair in following}
        table = merged
    return trapezoids, crossing


def polygon_trapezoids(points: Sequence[tuple]) -> list:
    """Trapezoids of a polygon, by top event, then left to right."""
    return sweep(points)[0]


def sorted_trapezoids(points: Sequence[tuple]) -> list:
    """Trapezoids of a simple polygon with the table sorted afresh at every band.

    This is the sweep as the specification states it. The edges of each band
    are sorted by x at its bottom and paired by the even-odd rule, and a
    trapezoid is a maximal run of consecutive bands in which the same two
    edges form a pair. Equal x and slope only happens for a polygon that the
    contract excludes, and is then ordered by edge index.
    """
    edges = polygon_edges(points)
    by_index = {edge.index: edge for edge in edges}
    events = sorted({edge.y_start for edge in edges} | {edge.y_end for edge in edges})
    bands = []
    for bottom in events[:-1]:
        active = [edge for edge in edges if edge.y_start <= bottom < edge.y_end]
        active.sort(key=lambda edge: (edge.x_at(bottom), edge.slope, edge.index))
        bands.append(table_pairs(active))
    bands.append([])

    trapezoids = []
    for band, bottom in enumerate(events[:-1]):
        for pair in bands[band]:
            # start a run only at its lowest band, and end it where the pair breaks
            if band > 0 and pair in bands[band - 1]:
                continue
            last = band
            while pair in bands[last + 1]:
                last += 1
            trapezoid = pair_trapezoid(by_index[pair[0]], by_index[pair[1]], bottom,
                                       events[last + 1])
            if trapezoid is not None:
                trapezoids.append((events[last + 1], bands[last].index(pair), trapezoid))
    trapezoids.sort(key=lambda entry: entry[:2])
    return [trapezoid for _, _, trapezoid in trapezoids]


# cutter

def even_split(length: int, pieces: int) -> list:
    """Split length into pieces that differ by at most one, larger ones first."""
    quotient, remainder = divmod(length, pieces)
    return [quotient + (1 if index < remainder else 0) for index in range(pieces)]


def ceil_divide(numerator: int, denominator: int) -> int:
    return -(-numerator // denominator)


def cut_trapezoid(trapezoid: Trapezoid, maximum: int, minimum: int = 0) -> list:
    """Shots of one trapezoid in the order the lane sends them.

    Slices run bottom to top. Within a slice the order is left triangle,
    rectangle pieces left to right, right triangle.
    """
    if not limits_legal(maximum, minimum):
        raise ValueError(f"illegal limits {maximum}/{minimum}")
    height = trapezoid.y_top - trapezoid.y_bottom
    if height <= 0:
        raise ValueError(f"trapezoid without height {trapezoid}")
    left = SLOPE_DIRECTION[trapezoid.left_slope]
    right = SLOPE_DIRECTION[trapezoid.right_slope]
    base_width = trapezoid.x_right - trapezoid.x_left

    # leave a sloped parallelogram's rectangles at least the minimum wide
    slice_cap = maximum
    if left == right != 0:
        if base_width >= 2 * minimum:
            slice_cap = min(maximum, base_width - minimum)
        else:
            slice_cap = min(maximum, base_width)

    shots = []
    y = trapezoid.y_bottom
    for slice_height in even_split(height, ceil_divide(height, slice_cap)):
        rise = y - trapezoid.y_bottom
        left_x = trapezoid.x_left + left * rise
        right_x = trapezoid.x_right + right * rise

        # left triangle
        if left == 1:
            shots.append(Shot(left_x, y, slice_height, slice_height, SHAPE_BOTTOM_RIGHT))
        elif left == -1:
            shots.append(Shot(left_x - slice_height, y, slice_height, slice_height,
                              SHAPE_TOP_RIGHT))

        # rectangle pieces
        rectangle_left = left_x + slice_height if left == 1 else left_x
        rectangle_right = right_x - slice_height if right == -1 else right_x
        width = rectangle_right - rectangle_left
        if width < 0:
            raise ValueError(f"negative rectangle in {trapezoid}")
        x = rectangle_left
        if width > 0:
            for piece in even_split(width, ceil_divide(width, maximum)):
                shots.append(Shot(x, y, piece, slice_height, SHAPE_RECTANGLE))
                x += piece

        # right triangle
        if right == 1:
            shots.append(Shot(right_x, y, slice_height, slice_height, SHAPE_TOP_LEFT))
        elif right == -1:
            shots.append(Shot(right_x - slice_height, y, slice_height, slice_height,
                              SHAPE_BOTTOM_LEFT))

        y += slice_height
    return shots


def is_narrow(shot: Shot, minimum: int) -> bool:
    return shot.width < minimum or shot.height < minimum


# areas, doubled so that triangles stay whole

def polygon_area2(points: Sequence[tuple]) -> int:
    total = 0
    for index, (x0, y0) in enumerate(points):
        x1, y1 = points[(index + 1) % len(points)]
        total += x0 * y1 - x1 * y0
    return abs(total)


def shot_area2(shot: Shot) -> int:
    area = 2 * shot.width * shot.height
    return area if shot.shape == SHAPE_RECTANGLE else area // 2


# block

class Engine:
    """Record-level model of one fracturing engine.

    Use from a testbench::

        engine = Engine(lanes=2)
        engine.write_register(LIMITS_ADDRESS, encode_limits(100, 20))
        for word in vertex_words:
            engine.push_vertex(word)
        assert is_interleaving(port_shots, engine.lane_shots) is None
        engine.read_register(SHOT_COUNT_ADDRESS)

    Shots of one lane leave the shot port in lane order, but the lanes
    interleave freely, so compare the port with is_interleaving().

    push_vertex() takes vertex words as they are accepted. When a polygon's
    last vertex arrives it is checked, swept and cut at once with the limits
    held at that moment, so write LIMITS only between polygons (the block
    reads LIMITS when a lane takes each trapezoid). Results:

    polygons         list of PolygonResult, in arrival order
    figures          list of Figure, in queue order
    lane_shots[i]    shot records (ints) that lane i sends, in order
    counters         dict keyed POLYGON, MALFORMED, TRAPEZOID, SHOT, NARROW,
                     LIMIT_REJECT (32-bit, wrapping)
    """

    def __init__(self, lanes: int = 2):
        if not 1 <= lanes <= 3:
            raise ValueError("lanes must be 1 to 3")
        self.lanes = lanes
        self.reset_core()

    def reset_core(self):
        """Model rst_core_n: limits, counters, lanes and any partial polygon clear."""
        self.limits = LIMITS_RESET
        self.counters = {name: 0 for name in COUNTER_ADDRESSES}
        self.next_lane = 0
        self.pending = []
        self.polygons = []
        self.figures = []
        self.lane_shots = [[] for _ in range(self.lanes)]

    def count(self, name: str, amount: int = 1):
        self.counters[name] = (self.counters[name] + amount) & WORD_MASK

    # register port
    def write_register(self, address: int, value: int):
        """Writes to LIMITS are checked; writes elsewhere are ignored."""
        if address != LIMITS_ADDRESS:
            return
        maximum, minimum = decode_limits(value)
        if limits_legal(maximum, minimum):
            self.limits = encode_limits(maximum, minimum)
        else:
            self.count("LIMIT_REJECT")

    def read_register(self, address: int) -> int:
        """STATUS reads as idle, since the model has nothing in flight."""
        if address == ID_ADDRESS:
            return ID_VALUE | self.lanes
        if address == LIMITS_ADDRESS:
            return self.limits
        if address == STATUS_ADDRESS:
            return 0b100
        for name, counter_address in COUNTER_ADDRESSES.items():
            if address == counter_address:
                return self.counters[name]
        return 0

    # vertex stream
    def push_vertex(self, word: int):
        """Accept one vertex word; return the PolygonResult when it closes a polygon."""
        self.pending.append(decode_vertex(word))
        if not self.pending[-1].last:
            return None
        vertices = tuple(self.pending)
        self.pending = []
        return self.process(vertices)

    def push_polygon(self, points: Sequence[tuple]):
        result = None
        for word in encode_polygon(points):
            result = self.push_vertex(word)
        return result

    def process(self, vertices: tuple) -> PolygonResult:
        index = len(self.polygons)
        fault = check_polygon(vertices)
        figures = []
        crossing = None
        if fault:
            self.count("MALFORMED")
        else:
            self.count("POLYGON")
            maximum, minimum = decode_limits(self.limits)
            points = [(vertex.x, vertex.y) for vertex in vertices]
            trapezoids, crossing = sweep(points)
            if crossing is not None:
                self.count("MALFORMED")
            for trapezoid in trapezoids:
                shots = tuple(cut_trapezoid(trapezoid, maximum, minimum))
                figure = Figure(index, trapezoid, self.next_lane, maximum, minimum, shots)
                figures.append(figure)
                self.figures.append(figure)
                self.lane_shots[self.next_lane].extend(encode_shot(shot) for shot in shots)
                self.next_lane = (self.next_lane + 1) % self.lanes
                self.count("TRAPEZOID")
                self.count("SHOT", len(shots))
                self.count("NARROW", sum(is_narrow(shot, minimum) for shot in shots))
        result = PolygonResult(vertices, fault, tuple(figures), crossing)
        self.polygons.append(result)
        return result

    def shots(self) -> list:
        """Every shot record, in queue order of the trapezoids."""
        return [encode_shot(shot) for figure in self.figures for shot in figure.shots]


# output order check

def is_interleaving(port: Sequence[int], lanes: Sequence[Sequence[int]]):
    """Check that the port sequence merges the lane sequences, each kept in order.

    Returns None on a match, else the index of the first port record that no
    lane can supply (len(port) when lane records are left over).
    """
    frontier = {tuple(0 for _ in lanes)}
    for position, record in enumerate(port):
        following = set()
        for state in frontier:
            for lane, sequence in enumerate(lanes):
                if state[lane] < len(sequence) and sequence[state[lane]] == record:
                    following.add(state[:lane] + (state[lane] + 1,) + state[lane + 1:])
        if not following:
            return position
        frontier = following
    complete = tuple(len(sequence) for sequence in lanes)
    return None if complete in frontier else len(port)


# command line

def read_words(path: str) -> list:
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("#")[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def parse_points(text: str) -> list:
    return [tuple(int(value) for value in pair.split(",")) for pair in text.split()]


def main(argv=None) -> int:
    parser = argparse.ArgumentParser(
        description="Fracture vertex records into shot records.")
    parser.add_argument("vertices", nargs="?",
                        help="file of vertex words in hex, one per line")
    parser.add_argument("--polygon", action="append", default=[],
                        help="polygon as 'x,y x,y ...' (repeatable)")
    parser.add_argument("--max", type=int, default=4095, help="maximum shot size")
    parser.add_argument("--min", type=int, default=0, help="minimum shot width")
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--text", action="store_true",
                        help="print trapezoids and shots as fields, not hex")
    arguments = parser.parse_args(argv)

    words = read_words(arguments.vertices) if arguments.vertices else []
    for text in arguments.polygon:
        words.extend(encode_polygon(parse_points(text)))
    if not words:
        parser.error("no vertices given")

    engine = Engine(arguments.lanes)
    engine.write_register(LIMITS_ADDRESS, encode_limits(arguments.max, arguments.min))
    if engine.counters["LIMIT_REJECT"]:
        parser.error(f"illegal limits {arguments.max}/{arguments.min}")
    for word in words:
        engine.push_vertex(word)

    # print per figure
    for figure in engine.figures:
        if arguments.text:
            print(f"# polygon {figure.polygon} lane {figure.lane} {figure.trapezoid}")
            for shot in figure.shots:
                print(f"  {shot}")
        else:
            for shot in figure.shots:
                print(f"{encode_shot(shot):016x}")

    # report counters
    for name, value in engine.counters.items():
        print(f"{name}_COUNT {value}", file=sys.stderr)
    if engine.pending:
        print(f"unterminated polygon of {len(engine.pending)} vertices", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
