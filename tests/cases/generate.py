#!/usr/bin/env python3
"""Testbench case files"""

from __future__ import annotations

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model.fracture import (  # noqa: E402
    Engine, LIMITS_ADDRESS, LIMITS_RESET, encode_limits, decode_limits, limits_legal,
    encode_vertex, encode_polygon, polygon_trapezoids, cut_trapezoid, is_narrow,
    encode_shot, polygon_area2, shot_area2, check_polygon, decode_vertex, Shot,
    SHAPE_RECTANGLE, SHAPE_BOTTOM_LEFT, SHAPE_BOTTOM_RIGHT, SHAPE_TOP_LEFT, SHAPE_TOP_RIGHT,
)

COORDINATE_TOP = (1 << 18) - 1
HERE = pathlib.Path(__file__).resolve().parent


class CaseFile:
    """Steps for the testbench, with expected shots from the reference model."""

    def __init__(self, name: str, seed: int):
        self.name = name
        self.seed = seed
        self.lines = [f"# made by tests/cases/generate.py, case {name}, seed {seed}"]
        self.engine = Engine()
        self.polygons = 0
        self.shots = 0

    def step(self, text: str):
        self.lines.append(text)

    def comment(self, text: str):
        self.lines.append(f"# {text}")

    # register steps
    def limits(self, maximum: int, minimum: int, extra: int = 0):
        value = encode_limits(maximum, minimum) | extra
        accepted = limits_legal(maximum, minimum)
        self.engine.write_register(LIMITS_ADDRESS, value)
        self.step(f"limits {value:08x} {int(accepted)}")

    def write(self, address: int, value: int):
        self.engine.write_register(address, value)
        self.step(f"write {address:02x} {value:08x}")

    # polygon steps
    def polygon_words(self, words: list, pending_limits: int | None = None,
                      crosses_horizontal: bool = False):
        """Queue one polygon given as vertex words.

        With pending_limits, each trapezoid may be cut at the limits held now
        or at pending_limits, because that write lands while the polygon is
        in flight. With crosses_horizontal, the path crosses itself through a
        horizontal edge, so its even-odd area is not the area of its outline.
        """
        vertices = [decode_vertex(word) for word in words]
        fault = check_polygon(vertices)
        before = dict(self.engine.counters)
        maximum, minimum = decode_limits(self.engine.limits)
        self.engine.process(tuple(vertices))
        result = self.engine.polygons[-1]
        outcome = "bad" if fault else "ok" if result.crossing is None else "crossing"
        self.step(f"poly {len(words)} {outcome}")
        for word in words:
            self.step(f"v {word:012x}")
        for figure in result.figures:
            shots = [encode_shot(shot) for shot in figure.shots]
            narrow = sum(is_narrow(shot, minimum) for shot in figure.shots)
            if pending_limits is None:
                self.step(f"t {len(shots)} {narrow} -1 0")
                group = shots
            else:
                other_max, other_min = decode_limits(pending_limits)
                other = cut_trapezoid(figure.trapezoid, other_max, other_min)
                other_narrow = sum(is_narrow(shot, other_min) for shot in other)
                assert sorted(other) != sorted(figure.shots), \
                    f"{self.name}: both limit pairs cut {figure.trapezoid} alike"
                self.step(f"t {len(shots)} {narrow} {len(other)} {other_narrow}")
                group = shots + [encode_shot(shot) for shot in other]
            for shot in group:
                self.step(f"s {shot:016x}")
        self.self_check(vertices, result, before, minimum, crosses_horizontal)
        self.polygons += 1
        self.shots += sum(len(figure.shots) for figure in result.figures)
        return result

    def polygon(self, points, pending_limits: int | None = None, crosses_horizontal: bool = False):
        return self.polygon_words(encode_polygon(points), pending_limits, crosses_horizontal)

    def polygon_expected(self, points, figures: list, crossing: bool = False,
                         crosses_horizontal: bool = False):
        """Queue one polygon and hold the model to shots given by hand, one list per trapezoid."""
        result = self.polygon(points, crosses_horizontal=crosses_horizontal)
        assert [list(figure.shots) for figure in result.figures] == figures, \
            f"{self.name}: the model cuts {points} otherwise"
        assert (result.crossing is not None) == crossing, \
            f"{self.name}: the model finds a crossing in {points}: {result.crossing}"

    def self_check(self, vertices, result, before, minimum, crosses_horizontal=False):
        """Hold the model to properties that follow from the rules alone."""
        counters = self.engine.counters
        if result.fault:
            assert counters["MALFORMED"] == before["MALFORMED"] + 1
            assert not result.figures
            return
        if result.crossing is not None:
            assert counters["MALFORMED"] == before["MALFORMED"] + 1
            assert counters["POLYGON"] == before["POLYGON"] + 1
            return
        points = [(vertex.x, vertex.y) for vertex in vertices]
        shots = [shot for figure in result.figures for shot in figure.shots]
        maximum = result.figures[0].maximum if result.figures else 1
        if not crosses_horizontal:
            assert sum(shot_area2(shot) for shot in shots) == polygon_area2(points), \
                f"{self.name}: shot area differs from polygon area for {points}"
        for shot in shots:
            assert 1 <= shot.width <= maximum and 1 <= shot.height <= maximum, shot
            assert shot.shape == 0 or shot.width == shot.height, shot
            assert shot.x + shot.width <= COORDINATE_TOP + 1
            assert shot.y + shot.height <= COORDINATE_TOP + 1
        assert counters["TRAPEZOID"] == before["TRAPEZOID"] + len(result.figures)
        assert counters["SHOT"] == before["SHOT"] + len(shots)

    # control steps
    def drain(self):
        self.step("drain")

    def counters(self):
        self.step("drain")
        self.step("counters")

    def write_out(self):
        path = HERE / f"{self.name}.txt"
        path.write_text("\n".join(self.lines) + "\n")
        print(f"{path.relative_to(ROOT)}: {self.polygons} polygons, {self.shots} shots, "
              f"{len(self.lines)} lines")


# shapes

def rectangle(x, y, width, height):
    return [(x, y), (x + width, y), (x + width, y + height), (x, y + height)]


def comb(x, y, teeth, tooth_width, gap, base_height, tooth_heights):
    """Base bar with teeth on top, counter-clockwise."""
    points = [(x, y), (x + teeth * (tooth_width + gap) - gap, y)]
    for tooth in reversed(range(teeth)):
        left = x + tooth * (tooth_width + gap)
        top = y + base_height + tooth_heights[tooth]
        points += [(left + tooth_width, top), (left, top)]
        if tooth:
            points += [(left, y + base_height), (left - gap, y + base_height)]
    return points


def interleaved_fingers(count, width, gap, spine, bar, reach, height):
    """Fingers up from a bottom bar between fingers down from a top bar, joined by a spine
    on the left, counter-clockwise."""
    pitch = 2 * (width + gap)
    right_end = spine + count * pitch + gap
    lefts = [spine + gap + finger * pitch for finger in range(count)]
    points = [(0, 0), (right_end, 0), (right_end, bar)]
    for left in reversed(lefts):
        points += [(left + width, bar), (left + width, bar + reach), (left, bar + reach),
                   (left, bar)]
    points += [(spine, bar), (spine, height - bar)]
    for left in lefts:
        left += width + gap
        points += [(left, height - bar), (left, height - bar - reach),
                   (left + width, height - bar - reach), (left + width, height - bar)]
    points += [(right_end, height - bar), (right_end, height), (0, height)]
    return points


def shift(points, dx, dy):
    return [(px + dx, py + dy) for px, py in points]


def rotate_start(points, start):
    return points[start:] + points[:start]


def wind(points, reverse):
    return list(reversed(points)) if reverse else list(points)


def extent(points):
    xs = [px for px, _ in points]
    ys = [py for _, py in points]
    return min(xs), min(ys), max(xs), max(ys)


def place(rng, points):
    """Move a polygon to a random place inside the coordinate range."""
    left, bottom, right, top = extent(points)
    dx = rng.randint(0, COORDINATE_TOP - (right - left)) - left
    dy = rng.randint(0, COORDINATE_TOP - (top - bottom)) - bottom
    return shift(points, dx, dy)


# random simple polygons

def orientation(a, b, c):
    value = (b[0] - a[0]) * (c[1] - a[1]) - (b[1] - a[1]) * (c[0] - a[0])
    return (value > 0) - (value < 0)


def on_segment(a, b, p):
    return (min(a[0], b[0]) <= p[0] <= max(a[0], b[0])
            and min(a[1], b[1]) <= p[1] <= max(a[1], b[1]))


def segments_meet(a, b, c, d):
    o1, o2, o3, o4 = orientation(a, b, c), orientation(a, b, d), \
        orientation(c, d, a), orientation(c, d, b)
    if o1 != o2 and o3 != o4 and 0 not in (o1, o2, o3, o4):
        return True
    return ((o1 == 0 and on_segment(a, b, c)) or (o2 == 0 and on_segment(a, b, d))
            or (o3 == 0 and on_segment(c, d, a)) or (o4 == 0 and on_segment(c, d, b)))


def is_simple(points):
    """Edges meet only where consecutive edges share a vertex."""
    edges = [(points[i], points[(i + 1) % len(points)]) for i in range(len(points))
             if points[i] != points[(i + 1) % len(points)]]
    count = len(edges)
    if count < 3:
        return False
    for i in range(count):
        for j in range(i + 1, count):
            a, b = edges[i]
            c, d = edges[j]
            if j == i + 1 or (i == 0 and j == count - 1):
                shared = b if j == i + 1 else a
                far = d if j == i + 1 else c
                near_far = a if j == i + 1 else b
                # adjacent edges must not fold back onto each other
                if orientation(near_far, shared, far) == 0 and not on_segment(
                        near_far, far, shared):
                    return False
                continue
            if segments_meet(a, b, c, d):
                return False
    return True


def cell_loop(cells):
    """Boundary of a set of unit cells as one counter-clockwise loop, or None."""
    directed = set()
    for cx, cy in cells:
        corners = [(cx, cy), (cx + 1, cy), (cx + 1, cy + 1), (cx, cy + 1)]
        for i in range(4):
            edge = (corners[i], corners[(i + 1) % 4])
            reverse = (edge[1], edge[0])
            if reverse in directed:
                directed.remove(reverse)
            else:
                directed.add(edge)
    following = {}
    for start, end in directed:
        if start in following:
            return None
        following[start] = end
    first = next(iter(following))
    loop = [first]
    point = following[first]
    while point != first:
        loop.append(point)
        point = following[point]
    if len(loop) != len(directed):
        return None

    # drop collinear points
    kept = []
    for i, point in enumerate(loop):
        before = loop[i - 1]
        after = loop[(i + 1) % len(loop)]
        if orientation(before, point, after) != 0:
            kept.append(point)
    return kept


def grow_cells(rng, columns, rows, target):
    cells = {(rng.randrange(columns), rng.randrange(rows))}
    attempts = 0
    while len(cells) < target and attempts < 40 * target:
        attempts += 1
        cx, cy = rng.choice(sorted(cells))
        dx, dy = rng.choice([(1, 0), (-1, 0), (0, 1), (0, -1)])
        cell = (cx + dx, cy + dy)
        if not (0 <= cell[0] < columns and 0 <= cell[1] < rows) or cell in cells:
            continue
        if cell_loop(cells | {cell}) is not None:
            cells.add(cell)
    return cells


def chamfer(rng, points, chance, largest):
    """Cut or fill some corners at 45 degrees."""
    result = []
    count = len(points)
    for i, point in enumerate(points):
        before = points[i - 1]
        after = points[(i + 1) % count]
        incoming = max(abs(point[0] - before[0]), abs(point[1] - before[1]))
        outgoing = max(abs(after[0] - point[0]), abs(after[1] - point[1]))
        limit = min(largest, (incoming - 1) // 2, (outgoing - 1) // 2)
        if limit < 1 or rng.random() > chance:
            result.append(point)
            continue
        size = rng.randint(1, limit)
        sign = lambda value: (value > 0) - (value < 0)
        in_x, in_y = sign(point[0] - before[0]), sign(point[1] - before[1])
        out_x, out_y = sign(after[0] - point[0]), sign(after[1] - point[1])
        result.append((point[0] - in_x * size, point[1] - in_y * size))
        result.append((point[0] + out_x * size, point[1] + out_y * size))
    return result


def random_polygon(rng, maximum, kind=None, grid=5):
    """Random simple polygon with edges at 0, 45, 90 or 135 degrees."""
    kind = kind or rng.choice(["rectilinear", "chamfered", "chamfered", "sheared", "convex"])
    while True:
        if kind == "convex":
            points = convex_octagon(rng, maximum)
        elif kind.startswith("histogram"):
            points = histogram_polygon(rng, maximum, rng.randint(3, grid))
            if kind == "histogram chamfered":
                points = chamfer(rng, points, 0.5, 3)
            elif kind == "histogram sheared":
                direction = rng.choice([1, -1])
                points = [(px + direction * py, py) for px, py in points]
        else:
            columns = rng.randint(1, grid)
            rows = rng.randint(1, grid)
            cells = grow_cells(rng, columns, rows, rng.randint(1, columns * rows))
            loop = cell_loop(cells)
            low = 4
            high = max(low + 1, 3 * maximum)
            xs = [0]
            for _ in range(columns):
                xs.append(xs[-1] + rng.randint(low, high))
            ys = [0]
            for _ in range(rows):
                ys.append(ys[-1] + rng.randint(low, high))
            points = [(xs[cx], ys[cy]) for cx, cy in loop]
            if kind == "chamfered":
                smallest = min(min(b - a for a, b in zip(xs, xs[1:])),
                               min(b - a for a, b in zip(ys, ys[1:])))
                points = chamfer(rng, points, 0.6, (smallest - 1) // 2)
            elif kind == "sheared":
                direction = rng.choice([1, -1])
                points = [(px + direction * py, py) for px, py in points]
        if rng.random() < 0.2:
            points = split_an_edge(rng, points)
        if len(points) <= 256 and is_simple(points):
            points = rotate_start(wind(points, rng.random() < 0.5),
                                  rng.randrange(len(points)))
            return place(rng, points)


def histogram_polygon(rng, maximum, columns):
    """Columns of random extent side by side, each overlapping its neighbours in y."""
    low = 4
    high = max(low + 1, maximum)
    xs = [0]
    for _ in range(columns):
        xs.append(xs[-1] + rng.randint(low, high))
    bottoms = []
    tops = []
    for index in range(columns):
        if index == 0:
            bottom = rng.randint(0, 2 * high)
            top = bottom + rng.randint(low, high)
        else:
            bottom = rng.randint(max(0, tops[-1] - high), tops[-1] - 1)
            top = max(bottom, bottoms[-1]) + rng.randint(1, high)
        bottoms.append(bottom)
        tops.append(top)
    points = []
    for index in range(columns):
        points += [(xs[index], bottoms[index]), (xs[index + 1], bottoms[index])]
    for index in reversed(range(columns)):
        points += [(xs[index + 1], tops[index]), (xs[index], tops[index])]
    unique = []
    for point in points:
        if not unique or unique[-1] != point:
            unique.append(point)
    return unique


def convex_octagon(rng, maximum):
    """Rectangle with its corners cut at 45 degrees, some cuts zero."""
    width = rng.randint(4, 4 * maximum + 4)
    height = rng.randint(4, 4 * maximum + 4)
    cuts = [rng.randint(0, min(width, height) // 2 - 1) for _ in range(4)]
    a, b, c, d = cuts
    points = [(a, 0), (width - b, 0), (width, b), (width, height - c), (width - c, height),
              (d, height), (0, height - d), (0, a)]
    unique = []
    for point in points:
        if not unique or unique[-1] != point:
            unique.append(point)
    if unique[0] == unique[-1]:
        unique.pop()
    return unique


def split_an_edge(rng, points):
    """Add a vertex inside one edge, or repeat one (a zero-length edge)."""
    i = rng.randrange(len(points))
    a = points[i]
    b = points[(i + 1) % len(points)]
    steps = max(abs(b[0] - a[0]), abs(b[1] - a[1]))
    if steps < 2 or rng.random() < 0.3:
        return points[:i + 1] + [a] + points[i + 1:]
    k = rng.randint(1, steps - 1)
    sign = lambda value: (value > 0) - (value < 0)
    middle = (a[0] + sign(b[0] - a[0]) * k, a[1] + sign(b[1] - a[1]) * k)
    return points[:i + 1] + [middle] + points[i + 1:]


def random_limits(rng):
    maximum = rng.choice([rng.randint(1, 8), rng.randint(8, 64), rng.randint(64, 300)])
    minimum = rng.randint(0, (maximum + 1) >> 1)
    return maximum, minimum


# cases

def workload(seed):
    """Combs with teeth at eight heights, each tooth a trapezoid of 2 to 16 shots."""
    case = CaseFile("workload", seed)
    rng = random.Random(seed)
    maximum = 64
    case.limits(maximum, 16)
    case.step("mark")
    teeth = 63
    steps = 8
    for index in range(24):
        heights = [maximum * (1 + (tooth * 5 + index) % steps) for tooth in range(teeth)]
        points = comb(0, 0, teeth, maximum + maximum // 2, 32, maximum, heights)
        points = rotate_start(wind(points, index % 2 == 1), rng.randrange(len(points)))
        case.polygon(place(rng, points))
    case.drain()
    case.step("figure workload")
    case.step("counters")
    case.write_out()


def small(seed):
    """Single-shot figures back to back, so the front end sets the rate."""
    case = CaseFile("small", seed)
    rng = random.Random(seed)
    case.limits(4095, 0)
    case.step("mark")
    for index in range(160):
        size = rng.randint(1, 200)
        if index % 4 == 3:
            points = [(0, 0), (size, 0), (0, size)]
        else:
            points = rectangle(0, 0, size, rng.randint(1, 200))
        case.polygon(place(rng, points))
    case.drain()
    case.step("figure small")
    case.step("counters")
    case.write_out()


def random_case(name, seed, polygons, grid, kinds):
    """Random polygons and limits, with gaps on both streams."""
    case = CaseFile(name, seed)
    rng = random.Random(seed)
    for index in range(polygons):
        if index % 8 == 0:
            case.drain()
            case.limits(*random_limits(rng))
            case.step(f"gaps {rng.choice([0, 0, 10, 40])}")
            case.step(rng.choice(["ready on 0 0", "ready random 25 0", "ready random 60 0",
                                  "ready burst 20 30"]))
        maximum, _ = decode_limits(case.engine.limits)
        case.polygon(random_polygon(rng, maximum, rng.choice(kinds), grid))
        if index % 40 == 39:
            case.counters()
    case.counters()
    case.write_out()


U_SHAPE = [(0, 0), (300, 0), (300, 200), (200, 200), (200, 100), (100, 100),
           (100, 200), (0, 200)]
V_BOTTOM = [(100, 0), (200, 100), (0, 100)]
L_SHAPE = [(0, 0), (100, 0), (300, 200), (150, 200), (150, 100), (0, 100)]

# arms 50 and 51 high, and teeth to y 300 and 299, each at limits 100/50
SLIVER_U = [(0, 0), (300, 0), (300, 101), (200, 101), (200, 50), (100, 50), (100, 100),
            (0, 100)]
SLIVER_U_SHOTS = [
    [Shot(0, 0, 100, 50), Shot(100, 0, 100, 50), Shot(200, 0, 100, 50)],
    [Shot(0, 50, 100, 50)],
    [Shot(200, 50, 100, 51)]]
SLIVER_COMB = [(0, 0), (300, 0), (300, 299), (200, 299), (200, 100), (100, 100), (100, 300),
               (0, 300)]
SLIVER_COMB_SHOTS = [
    [Shot(0, 0, 100, 100), Shot(100, 0, 100, 100), Shot(200, 0, 100, 100)],
    [Shot(200, 100, 100, 100), Shot(200, 200, 100, 99)],
    [Shot(0, 100, 100, 100), Shot(0, 200, 100, 100)]]

# a block that rises and ends between two teeth, whose pairs run on past it
TEETH_AND_BLOCK = [(0, 0), (400, 0), (400, 300), (300, 300), (300, 100), (250, 100),
                   (250, 200), (200, 200), (200, 100), (100, 100), (100, 300), (0, 300)]
TEETH_AND_BLOCK_SHOTS = [
    [Shot(0, 0, 100, 100), Shot(100, 0, 100, 100), Shot(200, 0, 100, 100),
     Shot(300, 0, 100, 100)],
    [Shot(200, 100, 50, 100)],
    [Shot(0, 100, 100, 100), Shot(0, 200, 100, 100)],
    [Shot(300, 100, 100, 100), Shot(300, 200, 100, 100)]]


# Figures whose straight sides hold vertices that change nothing in the figure:
# a vertex inside a side, a repeated vertex, several on one side, on vertical,
# 45-degree and 135-degree sides. Each gives the shots of the figure without them.
SIDE_VERTEX_SQUARE = [(0, 0), (100, 0), (100, 100), (0, 100), (0, 1)]
SIDE_VERTEX_SQUARE_SHOTS = [[Shot(0, 0, 100, 100)]]
SIDE_VERTEX_45 = [(0, 0), (200, 0), (200, 100), (100, 100), (1, 1)]
SIDE_VERTEX_45_SHOTS = [[Shot(0, 0, 100, 100, SHAPE_BOTTOM_RIGHT), Shot(100, 0, 100, 100)]]
SIDE_VERTEX_TOP = [(0, 0), (100, 0), (100, 149), (100, 150), (0, 150)]
SIDE_VERTEX_TOP_SHOTS = [[Shot(0, 0, 100, 75), Shot(0, 75, 100, 75)]]
SIDE_VERTICES_135 = [(0, 0), (200, 0), (199, 1), (150, 50), (150, 50), (100, 100), (0, 100),
                     (0, 60), (0, 30)]
SIDE_VERTICES_135_SHOTS = [[Shot(0, 0, 100, 100), Shot(100, 0, 100, 100, SHAPE_BOTTOM_LEFT)]]


def backpressure(seed):
    """shot_ready dropped at every cycle offset, and in random bursts."""
    case = CaseFile("backpressure", seed)
    rng = random.Random(seed)
    case.limits(60, 10)
    shapes = [("U-shape", U_SHAPE),
              ("comb", comb(0, 0, 6, 90, 30, 60, [60, 120, 60, 180, 60, 120]))]
    for name, shape in shapes:
        case.comment(f"{name}, shot_ready low for 6 cycles at each offset")
        for offset in range(0, 72):
            case.step(f"ready drop {offset} 6")
            case.polygon(shift(wind(shape, offset % 2 == 1), 1000 + offset, 2000))
            case.drain()
        case.counters()
    case.comment("long drop fills the shot FIFO")
    case.step("ready drop 20 700")
    for index in range(6):
        case.polygon(place(rng, comb(0, 0, 10, 90, 30, 60, [120] * 10)))
    case.counters()
    case.comment("bursts")
    case.step("ready burst 30 40")
    for index in range(30):
        case.polygon(random_polygon(rng, 60))
    case.counters()
    case.write_out()


def registers(seed):
    """Register reads during traffic, illegal pairs and a change in flight."""
    case = CaseFile("registers", seed)
    rng = random.Random(seed)
    case.step("counters")
    case.comment("reads of every address during traffic")
    case.limits(100, 20)
    for index in range(12):
        case.polygon(random_polygon(rng, 100))
    for address in range(64):
        case.step(f"peek {address:02x}")
    case.counters()

    case.comment("illegal pairs are ignored and counted")
    for maximum, minimum, extra in [(0, 0, 0), (100, 51, 0), (101, 52, 0), (1, 2, 0),
                                    (4095, 2049, 0), (0, 4095, 0), (7, 5, 0xF000_F000)]:
        case.limits(maximum, minimum, extra)
    case.step("read 01")
    for maximum, minimum, extra in [(1, 1, 0), (101, 51, 0), (4095, 2048, 0),
                                    (200, 100, 0xF000_F000)]:
        case.limits(maximum, minimum, extra)
        case.step("read 01")
    case.comment("writes to read-only and unused addresses are ignored")
    for address in [0x00, 0x02, 0x03, 0x04, 0x05, 0x06, 0x07, 0x08, 0x09, 0x20, 0x3f]:
        case.write(address, 0x5A5A_5A5A)
    case.counters()

    case.comment("width maximum + 1 with the minimum at half the maximum")
    case.limits(100, 50)
    case.polygon(rectangle(500, 500, 101, 100))
    case.polygon(rectangle(700, 500, 101, 250))
    case.drain()
    case.limits(101, 51)
    case.polygon(rectangle(900, 500, 102, 101))
    case.comment("figures below the minimum go out whole and are counted")
    case.polygon(rectangle(1100, 500, 20, 100))
    case.polygon([(1300, 500), (1330, 500), (1300, 530)])
    case.counters()

    case.comment("limit change while a polygon is in flight")
    case.limits(40, 20)
    case.step("ready burst 10 20")
    for index in range(4):
        old = case.engine.limits
        new = encode_limits(*[(64, 8), (40, 20)][index % 2])
        case.polygon(shift(comb(0, 0, 10, 60, 30, 100, [90] * 10), 3000, 3000 + 400 * index),
                     pending_limits=new)
        case.step(f"wait {10 + 15 * index}")
        maximum, minimum = decode_limits(new)
        case.limits(maximum, minimum)
        case.drain()
    case.step("ready on 0 0")
    case.counters()
    case.write_out()


def malformed(seed):
    """Contract breaches and limits of the polygon format."""
    case = CaseFile("malformed", seed)
    rng = random.Random(seed)
    case.limits(2000, 100)
    good = rectangle(10, 10, 50, 50)

    case.comment("256 vertices")
    points = comb(100, 100, 63, 20, 10, 20, [30 + 5 * (tooth % 4) for tooth in range(63)])
    padding = 256 - len(points)
    points = points[:1] + [(points[0][0] + 2 * k, points[0][1])
                           for k in range(1, padding + 1)] + points[1:]
    assert len(points) == 256
    case.polygon(points)
    case.comment("257 vertices")
    points = points[:1] + [(points[0][0] + 1, points[0][1])] + points[1:]
    assert len(points) == 257
    case.polygon(points)
    case.polygon(good)
    case.comment("300 vertices, consumed to the last flag")
    case.polygon(rectangle(0, 0, 1000, 1000)[:2] + [(1000, 10 + k) for k in range(296)]
                 + [(1000, 1000), (0, 1000)])
    case.polygon(good)
    case.counters()

    case.comment("coordinate extremes")
    case.limits(4095, 0)
    case.polygon(rectangle(0, 0, COORDINATE_TOP, 3000))
    case.polygon(rectangle(0, COORDINATE_TOP - 5000, COORDINATE_TOP, 5000))
    case.polygon([(COORDINATE_TOP, 0), (COORDINATE_TOP, 4000), (COORDINATE_TOP - 4000, 0)])
    case.polygon([(0, COORDINATE_TOP), (0, COORDINATE_TOP - 4000), (4000, COORDINATE_TOP)])
    case.polygon([(0, 0), (1, 0), (1, 1), (0, 1)])
    case.counters()

    case.comment("bad angles")
    case.limits(50, 10)
    case.polygon([(0, 0), (100, 0), (100, 100), (0, 99)])
    case.polygon([(0, 0), (100, 0), (50, 49)])
    case.polygon([(0, 0), (100, 0), (100, 100), (1, 100)])
    case.polygon(good)
    case.comment("reserved bits")
    for bit in (37, 40, 47):
        words = encode_polygon(good)
        words[rng.randrange(len(words))] |= 1 << bit
        case.polygon_words(words)
    case.polygon(good)
    case.comment("fewer than three vertices")
    case.polygon_words([encode_vertex(5, 5, True)])
    case.polygon_words([encode_vertex(5, 5), encode_vertex(50, 5, True)])
    case.polygon(good)
    case.comment("degenerate polygons")
    case.polygon([(0, 0), (10, 0), (20, 0)])
    case.polygon([(7, 7), (7, 7), (7, 7)])
    case.polygon([(0, 0), (30, 0), (30, 30), (30, 30), (0, 30)])
    case.comment("zero-width spikes, whose edge pair the sweep drops")
    for dx in (0, 40, -40):
        case.polygon(shift([(0, 0), (40, 0), (40, 40), (20, 40), (20 + dx, 80), (20, 40),
                            (0, 40)], 200, 200))
    case.polygon([(600, 100), (600, 180), (600, 100)])
    case.polygon([(700, 100), (760, 160), (700, 100)])
    case.comment("stream of malformed polygons, then a square")
    for _ in range(5):
        case.polygon([(0, 0), (3, 0), (0, 1)])
    case.polygon(good)
    case.counters()
    case.write_out()


# paths that cross themselves only through horizontal edges, at limits 40/0
HOOK_THROUGH_SIDE = [(0, 10), (20, 10), (20, 30), (10, 30), (10, 0), (0, 0)]
HOOK_THROUGH_SIDE_SHOTS = [[Shot(0, 0, 10, 10)], [Shot(10, 10, 10, 20)]]
MIRRORED_HOOK = [(20, 10), (0, 10), (0, 30), (10, 30), (10, 0), (20, 0)]
MIRRORED_HOOK_SHOTS = [[Shot(10, 0, 10, 10)], [Shot(0, 10, 10, 20)]]
BAR_ACROSS_TEETH = [(0, 0), (0, 10), (50, 10), (50, 0), (40, 0), (40, 30), (30, 30), (30, 0),
                    (20, 0), (20, 30), (10, 30), (10, 0)]
BAR_ACROSS_TEETH_SHOTS = [
    [Shot(0, 0, 10, 10)], [Shot(20, 0, 10, 10)], [Shot(40, 0, 10, 10)],
    [Shot(10, 10, 10, 20)], [Shot(30, 10, 10, 20)]]
TEETH_UNDER_BAR = [(x, 30 - y) for x, y in reversed(BAR_ACROSS_TEETH)]
TEETH_UNDER_BAR_SHOTS = [
    [Shot(10, 0, 10, 20)], [Shot(30, 0, 10, 20)],
    [Shot(0, 20, 10, 10)], [Shot(20, 20, 10, 10)], [Shot(40, 20, 10, 10)]]
PEAK_THROUGH_BAR = [(0, 0), (0, 10), (60, 10), (60, 0), (50, 0), (30, 20), (10, 0)]
PEAK_THROUGH_BAR_SHOTS = [
    [Shot(0, 0, 10, 10), Shot(10, 0, 10, 10, SHAPE_TOP_LEFT)],
    [Shot(40, 0, 10, 10, SHAPE_TOP_RIGHT), Shot(50, 0, 10, 10)],
    [Shot(20, 10, 10, 10, SHAPE_BOTTOM_RIGHT), Shot(30, 10, 10, 10, SHAPE_BOTTOM_LEFT)]]


def parallelogram_cut(x, y, slices, height, width, rise):
    """Shots of a sloped parallelogram in equal slices, x and width at its bottom."""
    shots = []
    for index in range(slices):
        bottom = y + index * height
        left = x + rise * index * height
        if rise > 0:
            shots += [Shot(left, bottom, height, height, SHAPE_BOTTOM_RIGHT),
                      Shot(left + height, bottom, width - height, height, SHAPE_RECTANGLE),
                      Shot(left + width, bottom, height, height, SHAPE_TOP_LEFT)]
        else:
            shots += [Shot(left - height, bottom, height, height, SHAPE_TOP_RIGHT),
                      Shot(left, bottom, width - height, height, SHAPE_RECTANGLE),
                      Shot(left + width - height, bottom, height, height, SHAPE_BOTTOM_LEFT)]
    return shots


def moved(figures, dx, dy):
    return [[shot._replace(x=shot.x + dx, y=shot.y + dy) for shot in shots] for shots in figures]


def every_start(case, shapes, counters_each=False):
    """Queue each shape from every start vertex in both windings, against its hand-given shots."""
    for name, shape, figures in shapes:
        for reverse in (False, True):
            for start in range(len(shape)):
                case.comment(f"{name}, {'clockwise' if reverse else 'counter-clockwise'}, "
                             f"from vertex {start}")

                # keep the first at the origin, and give each other one its own place
                dx = 500 * start
                dy = 1000 * int(reverse)
                case.polygon_expected(shift(rotate_start(wind(shape, reverse), start), dx, dy),
                                      moved(figures, dx, dy))
            case.drain()
        if counters_each:
            case.counters()
    if not counters_each:
        case.counters()


def pair_runs(case):
    """Pairs that run through events at which other edges change, in every winding."""
    case.limits(100, 50)
    every_start(case, [("U with arms 50 and 51 high", SLIVER_U, SLIVER_U_SHOTS),
                       ("comb with teeth to y 300 and 299", SLIVER_COMB, SLIVER_COMB_SHOTS),
                       ("block between two teeth", TEETH_AND_BLOCK, TEETH_AND_BLOCK_SHOTS)])


def side_vertices(case):
    """Vertices inside straight sides, from every vertex and in both windings."""
    case.limits(100, 50)
    every_start(case, [("square with a vertex one up its left side", SIDE_VERTEX_SQUARE,
                        SIDE_VERTEX_SQUARE_SHOTS),
                       ("vertex one up a 45-degree side", SIDE_VERTEX_45, SIDE_VERTEX_45_SHOTS),
                       ("vertex one below the top of a vertical side", SIDE_VERTEX_TOP,
                        SIDE_VERTEX_TOP_SHOTS),
                       ("two vertices and a repeated one on a 135-degree side, two on the left "
                        "side", SIDE_VERTICES_135, SIDE_VERTICES_135_SHOTS)],
                counters_each=True)


def sliver(seed):
    """Pairs whose edges do not change at an event, and vertices inside straight sides,
    at any lane count."""
    case = CaseFile("sliver", seed)
    pair_runs(case)
    side_vertices(case)
    case.write_out()


def first_shot(seed):
    """Two rectangles into an idle lane, timed from the lane's pop to the first shot."""
    case = CaseFile("first_shot", seed)
    case.polygon(rectangle(100, 100, 50, 40))
    case.drain()
    case.polygon(rectangle(500, 500, 30, 20))
    case.drain()
    case.step("first_shot 12")
    case.counters()
    case.write_out()


def review(seed):
    """Directed cases from the design review."""
    case = CaseFile("review", seed)
    case.limits(40, 0)
    for name, shape in [("V-bottom", V_BOTTOM), ("L with a 45-degree side", L_SHAPE),
                        ("U-shape", U_SHAPE)]:
        for reverse in (False, True):
            for start in range(len(shape)):
                case.comment(f"{name}, {'clockwise' if reverse else 'counter-clockwise'}, "
                             f"from vertex {start}")
                case.polygon(shift(rotate_start(wind(shape, reverse), start), 5000, 5000))
                case.drain()
    case.counters()
    case.comment("one rectangle into an idle lane")
    case.limits(4095, 0)
    for _ in range(3):
        case.polygon(rectangle(100, 100, 50, 50))
        case.drain()
        case.step("latency")
    case.comment("sloped parallelograms 60 wide, five slices of 40 leave rectangles 20 wide")
    case.limits(150, 20)
    case.polygon_expected([(0, 0), (60, 0), (260, 200), (200, 200)],
                          [parallelogram_cut(0, 0, 5, 40, 60, 1)])
    case.polygon_expected([(400, 0), (460, 0), (260, 200), (200, 200)],
                          [parallelogram_cut(400, 0, 5, 40, 60, -1)])
    case.counters()
    case.comment("narrow figures are still cut to the maximum in their long dimension")
    case.limits(100, 10)
    case.polygon(rectangle(1000, 1000, 5, 5000))
    case.polygon([(2000, 1000), (2005, 1000), (2305, 1300), (2300, 1300)])
    case.drain()
    case.counters()
    pair_runs(case)
    case.comment("parallelogram 100 wide and 150 high, three slices of 50")
    case.polygon_expected(shift([(0, 0), (100, 0), (250, 150), (150, 150)], 4000, 3000),
                          [parallelogram_cut(4000, 3000, 3, 50, 100, 1)])
    case.comment("parallelogram 51 high, where no slice count meets the minimum")
    case.polygon_expected(shift([(0, 0), (100, 0), (151, 51), (51, 51)], 4500, 3000), [[
        Shot(4500, 3000, 26, 26, SHAPE_BOTTOM_RIGHT), Shot(4526, 3000, 74, 26),
        Shot(4600, 3000, 26, 26, SHAPE_TOP_LEFT),
        Shot(4526, 3026, 25, 25, SHAPE_BOTTOM_RIGHT), Shot(4551, 3026, 75, 25),
        Shot(4626, 3026, 25, 25, SHAPE_TOP_LEFT)]])
    case.drain()
    case.comment("below twice the minimum, slices as high as the width leave no rectangle")
    case.limits(100, 40)
    case.polygon_expected(shift([(200, 0), (260, 0), (140, 120), (80, 120)], 5000, 3000), [[
        Shot(5140, 3000, 60, 60, SHAPE_TOP_RIGHT), Shot(5200, 3000, 60, 60, SHAPE_BOTTOM_LEFT),
        Shot(5080, 3060, 60, 60, SHAPE_TOP_RIGHT), Shot(5140, 3060, 60, 60, SHAPE_BOTTOM_LEFT)]])
    case.drain()
    case.limits(99, 50)
    case.polygon_expected(shift([(0, 0), (99, 0), (297, 198), (198, 198)], 5500, 3000), [[
        Shot(5500, 3000, 99, 99, SHAPE_BOTTOM_RIGHT), Shot(5599, 3000, 99, 99, SHAPE_TOP_LEFT),
        Shot(5599, 3099, 99, 99, SHAPE_BOTTOM_RIGHT), Shot(5698, 3099, 99, 99, SHAPE_TOP_LEFT)]])
    case.drain()
    case.counters()

    case.comment("crossing edges, found at the event above the crossing")
    case.limits(40, 0)
    case.polygon_expected([(0, 0), (10, 10), (10, 0), (0, 10)],
                          [[Shot(0, 0, 10, 10, SHAPE_TOP_LEFT)],
                           [Shot(0, 0, 10, 10, SHAPE_TOP_RIGHT)]], crossing=True)
    case.drain()
    case.counters()
    case.comment("crossing in the lowest band, whose later bands are dropped")
    case.polygon_expected(shift([(0, 0), (0, 10), (10, 0), (10, 20), (30, 40), (30, 30)],
                                100, 100),
                          [[Shot(100, 100, 10, 10, SHAPE_TOP_LEFT)],
                           [Shot(100, 100, 10, 10, SHAPE_TOP_RIGHT)]], crossing=True)
    case.polygon(rectangle(200, 100, 30, 30))
    case.comment("edges crossing on the event at y 10, found at y 20")
    case.polygon_expected(shift([(0, 0), (20, 20), (20, 10), (30, 10), (30, 0), (20, 0), (0, 20)],
                                300, 100),
                          [[Shot(310, 100, 10, 10, SHAPE_TOP_RIGHT), Shot(320, 100, 10, 10)],
                           [Shot(300, 100, 20, 20, SHAPE_TOP_LEFT)],
                           [Shot(300, 110, 10, 10, SHAPE_TOP_RIGHT), Shot(310, 110, 10, 10)]],
                          crossing=True)
    case.polygon(rectangle(400, 100, 30, 30))
    case.comment("crossing found at y 10, where the pair from x 0 is still open and never sent")
    case.polygon_expected(shift([(0, 40), (0, 0), (100, 0), (100, 10), (45, 10), (55, 0), (40, 0),
                                 (80, 40)], 500, 100),
                          [[Shot(545, 100, 10, 10, SHAPE_TOP_RIGHT), Shot(555, 100, 23, 10),
                            Shot(578, 100, 22, 10)]], crossing=True)
    case.polygon(rectangle(700, 100, 30, 30))
    case.drain()
    case.counters()

    # A crossing through a horizontal edge leaves the table in x order, so the sweep
    # does not find it. When the last pair of a pass is new and both its edges are
    # old, only the write at the pass end gives its left record the start y. Each
    # bottom and crossing lie on either side of a multiple of 512 in y, so a stale
    # half of the stored start y gives a wrong y bottom.
    shapes = [("hook whose bar crosses its side", HOOK_THROUGH_SIDE, HOOK_THROUGH_SIDE_SHOTS),
              ("mirrored hook", MIRRORED_HOOK, MIRRORED_HOOK_SHOTS),
              ("bar across two teeth", BAR_ACROSS_TEETH, BAR_ACROSS_TEETH_SHOTS),
              ("two teeth under a bar", TEETH_UNDER_BAR, TEETH_UNDER_BAR_SHOTS),
              ("sloped peak through a bar", PEAK_THROUGH_BAR, PEAK_THROUGH_BAR_SHOTS)]
    for name, shape, figures in shapes:
        for reverse in (False, True):
            for start in range(len(shape)):
                case.comment(f"{name}, crossing through a horizontal edge, "
                             f"{'clockwise' if reverse else 'counter-clockwise'}, from vertex {start}")
                dx = 8000 + 100 * start
                dy = 5110 + 1024 * int(reverse)
                case.polygon_expected(shift(rotate_start(wind(shape, reverse), start), dx, dy),
                                      moved(figures, dx, dy), crosses_horizontal=True)
            case.drain()
    case.counters()
    case.write_out()


def reset_core(seed):
    """rst_core_n alone in traffic, and at each cycle of a register access."""
    case = CaseFile("reset_core", seed)
    rng = random.Random(seed)
    case.limits(50, 10)
    for index in range(10):
        case.polygon(random_polygon(rng, 50))
    case.step("wait 150")
    case.step("reset core 40")
    case.engine.reset_core()
    case.comment("traffic after the reset")
    case.polygon(rectangle(10, 10, 100, 100))
    case.counters()
    case.limits(30, 5)
    for index in range(6):
        case.polygon(random_polygon(rng, 30))
    case.step("wait 60")
    case.step("reset core 4")
    case.engine.reset_core()
    for index in range(4):
        case.polygon(random_polygon(rng, 4095))
    case.counters()
    case.step("sweep core write 64")
    case.engine.reset_core()
    case.step("sweep core read 64")
    case.engine.reset_core()
    case.limits(64, 0)
    case.polygon(rectangle(10, 10, 200, 100))
    case.counters()
    case.write_out()


def reset_reg(seed):
    """rst_reg_n alone in traffic, and at each cycle of a register access."""
    case = CaseFile("reset_reg", seed)
    rng = random.Random(seed)
    case.limits(50, 10)
    for index in range(12):
        case.polygon(random_polygon(rng, 50))
    case.step("wait 100")
    case.step("reset reg 6")
    case.step("wait 200")
    case.step("reset reg 4")
    case.counters()
    case.step("sweep reg write 14")
    case.step("sweep reg read 14")
    case.step("counters")
    case.limits(64, 0)
    case.polygon(rectangle(10, 10, 200, 100))
    case.counters()
    case.write_out()


def reset_min(seed):
    """Both resets at their minimum length, alone and together, from random states."""
    case = CaseFile("reset_min", seed)
    rng = random.Random(seed)
    for round_index in range(12):
        which = ["core", "reg", "both"][round_index % 3]
        case.limits(*random_limits(rng))
        maximum, _ = decode_limits(case.engine.limits)
        for index in range(4):
            case.polygon(random_polygon(rng, max(maximum, 16)))
        case.step(f"random_reset {which} {rng.randint(0, 400)}")
        if which != "reg":
            case.engine.reset_core()
        case.polygon(rectangle(10, 10, 60, 60))
        case.counters()
    case.write_out()


def write_queue(seed):
    """Interleaved fingers, which fill the updater's write queue."""
    case = CaseFile("write_queue", seed)
    rng = random.Random(seed)
    case.limits(60, 10)

    # Where the fingers begin and end, nearly every entry of the pass is inserted,
    # retired or relinked. The pass then pushes a write with almost every entry
    # that it emits, while reads of the same banks hold the writes back.
    for count in (4, 8, 12, 16):
        for reverse in (False, True):
            case.comment(f"{count} fingers each way, "
                         f"{'clockwise' if reverse else 'counter-clockwise'}")
            points = interleaved_fingers(count, 20, 10, 30, 20, 100, 180)
            assert is_simple(points)
            case.polygon(place(rng, rotate_start(wind(points, reverse),
                                                 rng.randrange(len(points)))))
    case.counters()

    case.comment("the same fingers with shot_ready in bursts")
    case.step("ready burst 20 30")
    for count in (6, 10):
        points = interleaved_fingers(count, 20, 10, 30, 20, 100, 180)
        case.polygon(place(rng, wind(points, count == 10)))
    case.counters()
    case.write_out()


def main(argv=None) -> int:
    parser = argparse.ArgumentParser(description="Write the testbench case files.")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args(argv)
    seed = arguments.seed
    workload(seed)
    small(seed)
    random_case("random", seed, 240, 5,
                ["rectilinear", "chamfered", "chamfered", "sheared", "convex"])
    random_case("random_large", seed + 1, 24, 62,
                ["histogram", "histogram chamfered", "histogram sheared", "chamfered"])
    backpressure(seed)
    registers(seed)
    malformed(seed)
    review(seed)
    reset_core(seed)
    reset_reg(seed)
    reset_min(seed)
    write_queue(seed)
    sliver(seed)
    first_shot(seed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
