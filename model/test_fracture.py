"""Reference model self-test"""

import random

import pytest

from model.fracture import (
    Engine, Shot, Trapezoid, LIMITS_ADDRESS, LIMITS_RESET, ID_ADDRESS, ID_VALUE,
    SHOT_COUNT_ADDRESS, MALFORMED_COUNT_ADDRESS, encode_limits, limits_legal,
    encode_vertex, decode_vertex, encode_trapezoid, decode_trapezoid, encode_shot,
    decode_shot, encode_polygon, polygon_trapezoids, cut_trapezoid, polygon_area2,
    shot_area2, is_interleaving, main, sweep, sorted_trapezoids, even_split, is_narrow,
    SHAPE_RECTANGLE as RECT, SHAPE_BOTTOM_LEFT as BL, SHAPE_BOTTOM_RIGHT as BR,
    SHAPE_TOP_LEFT as TL, SHAPE_TOP_RIGHT as TR,
    SLOPE_135, SLOPE_VERTICAL, SLOPE_45,
)

V_BOTTOM = [(100, 0), (200, 100), (0, 100)]
L_SHAPE = [(0, 0), (100, 0), (300, 200), (150, 200), (150, 100), (0, 100)]
U_SHAPE = [(0, 0), (300, 0), (300, 200), (200, 200), (200, 100), (100, 100),
           (100, 200), (0, 200)]


def windings(points):
    """Both windings, each from every start vertex."""
    for ordered in (list(points), list(reversed(points))):
        for start in range(len(ordered)):
            yield ordered[start:] + ordered[:start]


def fracture(points, maximum=4095, minimum=0, lanes=2):
    engine = Engine(lanes)
    engine.write_register(LIMITS_ADDRESS, encode_limits(maximum, minimum))
    result = engine.push_polygon(points)
    return engine, result


def all_shots(result):
    return [shot for figure in result.figures for shot in figure.shots]


# rectangle wider than the maximum
def test_rectangle_wider_than_maximum():
    print("rectangle 250 x 40 at maximum 100")
    engine, result = fracture([(0, 0), (250, 0), (250, 40), (0, 40)], maximum=100)
    assert [figure.trapezoid for figure in result.figures] == [
        Trapezoid(0, 40, 0, 250, SLOPE_VERTICAL, SLOPE_VERTICAL)]
    assert all_shots(result) == [Shot(0, 0, 84, 40), Shot(84, 0, 83, 40),
                                 Shot(167, 0, 83, 40)]

    print("rectangle 250 x 230 at maximum 100")
    engine, result = fracture([(0, 0), (250, 0), (250, 230), (0, 230)], maximum=100)
    expected = []
    for y, height in ((0, 77), (77, 77), (154, 76)):
        expected += [Shot(0, y, 84, height), Shot(84, y, 83, height),
                     Shot(167, y, 83, height)]
    assert all_shots(result) == expected
    assert engine.counters["SHOT"] == 9


# V-bottom: equal x at the first event, tie order by slope
V_BOTTOM_SHOTS = [
    Shot(66, 0, 34, 34, TR), Shot(100, 0, 34, 34, TL),
    Shot(33, 34, 33, 33, TR), Shot(66, 34, 34, 33), Shot(100, 34, 34, 33),
    Shot(134, 34, 33, 33, TL),
    Shot(0, 67, 33, 33, TR), Shot(33, 67, 34, 33), Shot(67, 67, 34, 33),
    Shot(101, 67, 33, 33), Shot(134, 67, 33, 33), Shot(167, 67, 33, 33, TL),
]


def test_v_bottom_both_windings():
    for points in windings(V_BOTTOM):
        print("V-bottom", points)
        engine, result = fracture(points, maximum=40)
        assert [figure.trapezoid for figure in result.figures] == [
            Trapezoid(0, 100, 100, 100, SLOPE_135, SLOPE_45)]
        assert all_shots(result) == V_BOTTOM_SHOTS


# L with a 45-degree side: x of a sloped edge at the event
L_SHAPE_SHOTS = [
    # lower trapezoid
    Shot(0, 0, 34, 34), Shot(34, 0, 33, 34), Shot(67, 0, 33, 34), Shot(100, 0, 34, 34, TL),
    Shot(0, 34, 45, 33), Shot(45, 34, 45, 33), Shot(90, 34, 44, 33), Shot(134, 34, 33, 33, TL),
    Shot(0, 67, 42, 33), Shot(42, 67, 42, 33), Shot(84, 67, 42, 33), Shot(126, 67, 41, 33),
    Shot(167, 67, 33, 33, TL),
    # upper trapezoid
    Shot(150, 100, 25, 34), Shot(175, 100, 25, 34), Shot(200, 100, 34, 34, TL),
    Shot(150, 134, 42, 33), Shot(192, 134, 42, 33), Shot(234, 134, 33, 33, TL),
    Shot(150, 167, 39, 33), Shot(189, 167, 39, 33), Shot(228, 167, 39, 33),
    Shot(267, 167, 33, 33, TL),
]


def test_l_shape_both_windings():
    for points in windings(L_SHAPE):
        print("L", points)
        engine, result = fracture(points, maximum=45)
        assert [figure.trapezoid for figure in result.figures] == [
            Trapezoid(0, 100, 0, 100, SLOPE_VERTICAL, SLOPE_45),
            Trapezoid(100, 200, 150, 200, SLOPE_VERTICAL, SLOPE_45)]
        assert all_shots(result) == L_SHAPE_SHOTS
        assert [figure.lane for figure in result.figures] == [0, 1]


# U: even-odd pairing exposes the notch
def test_u_shape():
    for points in windings(U_SHAPE):
        print("U", points)
        engine, result = fracture(points, maximum=128)
        assert [figure.trapezoid for figure in result.figures] == [
            Trapezoid(0, 100, 0, 300, SLOPE_VERTICAL, SLOPE_VERTICAL),
            Trapezoid(100, 200, 0, 100, SLOPE_VERTICAL, SLOPE_VERTICAL),
            Trapezoid(100, 200, 200, 300, SLOPE_VERTICAL, SLOPE_VERTICAL)]
        assert all_shots(result) == [
            Shot(0, 0, 100, 100), Shot(100, 0, 100, 100), Shot(200, 0, 100, 100),
            Shot(0, 100, 100, 100), Shot(200, 100, 100, 100)]
        assert [figure.lane for figure in result.figures] == [0, 1, 0]
        assert engine.counters["TRAPEZOID"] == 3
        assert engine.counters["SHOT"] == 5


# width of maximum + 1 with the minimum at half
def test_width_maximum_plus_one_minimum_at_half():
    print("square 101 at limits 100/50")
    engine, result = fracture([(0, 0), (101, 0), (101, 101), (0, 101)],
                              maximum=100, minimum=50)
    assert engine.counters["LIMIT_REJECT"] == 0
    assert all_shots(result) == [Shot(0, 0, 51, 51), Shot(51, 0, 50, 51),
                                 Shot(0, 51, 51, 50), Shot(51, 51, 50, 50)]
    assert engine.counters["NARROW"] == 0

    print("odd maximum 101 with minimum 51")
    engine, result = fracture([(0, 0), (102, 0), (102, 10), (0, 10)],
                              maximum=101, minimum=51)
    assert engine.counters["LIMIT_REJECT"] == 0
    assert [shot.width for shot in all_shots(result)] == [51, 51]

    print("figure below the minimum goes out whole and is counted")
    engine, result = fracture([(0, 0), (30, 0), (30, 80), (0, 80)],
                              maximum=100, minimum=50)
    assert all_shots(result) == [Shot(0, 0, 30, 80)]
    assert engine.counters["NARROW"] == 1


# limits legality and the LIMITS register
def test_limits_rule():
    print("limits rule")
    assert limits_legal(1, 0) and limits_legal(1, 1)
    assert limits_legal(100, 50) and not limits_legal(100, 51)
    assert limits_legal(101, 51) and not limits_legal(101, 52)
    assert not limits_legal(0, 0)
    assert limits_legal(4095, 2048) and not limits_legal(4095, 2049)

    engine = Engine()
    assert engine.read_register(LIMITS_ADDRESS) == LIMITS_RESET
    assert engine.read_register(ID_ADDRESS) == ID_VALUE | 2
    engine.write_register(LIMITS_ADDRESS, encode_limits(100, 60))
    engine.write_register(LIMITS_ADDRESS, encode_limits(0, 0))
    assert engine.read_register(LIMITS_ADDRESS) == LIMITS_RESET
    assert engine.counters["LIMIT_REJECT"] == 2
    engine.write_register(LIMITS_ADDRESS, 0xF000_F000 | encode_limits(100, 50))
    assert engine.read_register(LIMITS_ADDRESS) == encode_limits(100, 50)
    engine.write_register(SHOT_COUNT_ADDRESS, 5)
    assert engine.read_register(SHOT_COUNT_ADDRESS) == 0
    assert engine.read_register(0x3F) == 0


# sloped parallelogram: slices capped at its width
def test_parallelogram_slice_cap():
    print("parallelogram 60 wide, 200 high, at limits 150/20")
    engine, result = fracture([(0, 0), (60, 0), (260, 200), (200, 200)],
                              maximum=150, minimum=20)
    expected = []
    for k in range(5):
        base = 40 * k
        expected += [Shot(base, base, 40, 40, BR), Shot(base + 40, base, 20, 40),
                     Shot(base + 60, base, 40, 40, TL)]
    assert all_shots(result) == expected
    assert engine.counters["NARROW"] == 0

    print("parallelogram 100 wide, 150 high, at limits 100/50")
    engine, result = fracture([(0, 0), (100, 0), (250, 150), (150, 150)],
                              maximum=100, minimum=50)
    assert [shot.height for shot in all_shots(result)] == [50] * 9
    assert [shot.width for shot in all_shots(result)] == [50] * 9
    assert engine.counters["NARROW"] == 0

    print("parallelogram 60 wide at limits 100/40, below twice the minimum, sliced at its width")
    engine, result = fracture([(200, 0), (260, 0), (140, 120), (80, 120)],
                              maximum=100, minimum=40)
    assert all_shots(result) == [Shot(140, 0, 60, 60, TR), Shot(200, 0, 60, 60, BL),
                                 Shot(80, 60, 60, 60, TR), Shot(140, 60, 60, 60, BL)]
    assert engine.counters["NARROW"] == 0

    print("parallelogram 99 wide at limits 99/50, as wide as the maximum")
    engine, result = fracture([(0, 0), (99, 0), (297, 198), (198, 198)], maximum=99, minimum=50)
    assert all_shots(result) == [Shot(0, 0, 99, 99, BR), Shot(99, 0, 99, 99, TL),
                                 Shot(99, 99, 99, 99, BR), Shot(198, 99, 99, 99, TL)]
    assert engine.counters["NARROW"] == 0


def legal_count_exists(height, width, maximum, minimum):
    """Whether any slice count cuts a sloped parallelogram with no shot below the minimum."""
    for count in range(1, height + 1):
        legal = True
        for piece in even_split(height, count):
            rectangle = width - piece
            if not minimum <= piece <= maximum or rectangle < 0:
                legal = False
            elif rectangle > 0:
                pieces = even_split(rectangle, -(-rectangle // maximum))
                legal = legal and min(pieces) >= minimum
        if legal:
            return True
    return False


def test_parallelogram_count_search():
    checked = 0
    exceptions = 0
    for maximum in (3, 4, 7, 10, 16):
        for minimum in range(0, ((maximum + 1) >> 1) + 1):
            for width in range(1, 3 * maximum):
                for height in range(1, 4 * maximum):
                    for slope in (SLOPE_45, SLOPE_135):
                        trapezoid = Trapezoid(0, height, 100, 100 + width, slope, slope)
                        shots = cut_trapezoid(trapezoid, maximum, minimum)
                        narrow = sum(is_narrow(shot, minimum) for shot in shots)
                        if legal_count_exists(height, width, maximum, minimum):
                            assert narrow == 0, (trapezoid, maximum, minimum)
                        else:
                            assert narrow > 0, (trapezoid, maximum, minimum)
                            exceptions += 1
                        checked += 1
    print(f"{checked} parallelograms, {exceptions} with no legal count, each counted narrow")


def test_parallelogram_without_legal_count():
    print("parallelogram 100 wide, 51 high, at limits 100/50")
    engine, result = fracture([(0, 0), (100, 0), (151, 51), (51, 51)], maximum=100, minimum=50)
    assert [(shot.width, shot.height) for shot in all_shots(result)] == [
        (26, 26), (74, 26), (26, 26), (25, 25), (75, 25), (25, 25)]
    assert engine.counters["NARROW"] == 6


# crossing edges
def test_crossing_bowtie():
    print("bowtie (0,0), (10,10), (10,0), (0,10)")
    engine, result = fracture([(0, 0), (10, 10), (10, 0), (0, 10)], maximum=40)
    assert result.fault == "" and result.crossing == 10
    assert all_shots(result) == [Shot(0, 0, 10, 10, TL), Shot(0, 0, 10, 10, TR)]
    assert engine.counters["MALFORMED"] == 1 and engine.counters["POLYGON"] == 1
    assert engine.counters["TRAPEZOID"] == 2


def test_crossing_drops_later_bands():
    points = [(0, 0), (0, 10), (10, 0), (10, 20), (30, 40), (30, 30)]
    print("crossing in the lowest band of", points)
    trapezoids, crossing = sweep(points)
    assert crossing == 10
    assert trapezoids == sorted_trapezoids(points)[:2]
    assert len(sorted_trapezoids(points)) == 5

    points = [(0, 0), (20, 20), (20, 10), (30, 10), (30, 0), (20, 0), (0, 20)]
    print("edges crossing on the event at y 10, found at y 20, of", points)
    trapezoids, crossing = sweep(points)
    assert crossing == 20
    assert trapezoids == [Trapezoid(0, 10, 20, 30, SLOPE_135, SLOPE_VERTICAL),
                          Trapezoid(0, 20, 0, 0, SLOPE_VERTICAL, SLOPE_45),
                          Trapezoid(10, 20, 10, 20, SLOPE_135, SLOPE_VERTICAL)]

    points = [(0, 40), (0, 0), (100, 0), (100, 10), (45, 10), (55, 0), (40, 0), (80, 40)]
    print("crossing found at y 10, where the pair from x 0 stays open, of", points)
    trapezoids, crossing = sweep(points)
    assert crossing == 10
    assert trapezoids == [Trapezoid(0, 10, 55, 100, SLOPE_135, SLOPE_VERTICAL)]
    engine, result = fracture(points, maximum=40)
    assert all_shots(result) == [Shot(45, 0, 10, 10, TR), Shot(55, 0, 23, 10),
                                 Shot(78, 0, 22, 10)]


# sweep: a pair runs from the event at which it forms to the one at which it changes
SLIVER_U = [(0, 0), (300, 0), (300, 101), (200, 101), (200, 50), (100, 50), (100, 100),
            (0, 100)]
SLIVER_COMB = [(0, 0), (300, 0), (300, 299), (200, 299), (200, 100), (100, 100), (100, 300),
               (0, 300)]


def test_sliver_u():
    for points in windings(SLIVER_U):
        print("U with arms 50 and 51 high", points)
        engine, result = fracture(points, maximum=100, minimum=50, lanes=1)
        assert [figure.trapezoid for figure in result.figures] == [
            Trapezoid(0, 50, 0, 300, SLOPE_VERTICAL, SLOPE_VERTICAL),
            Trapezoid(50, 100, 0, 100, SLOPE_VERTICAL, SLOPE_VERTICAL),
            Trapezoid(50, 101, 200, 300, SLOPE_VERTICAL, SLOPE_VERTICAL)]
        assert all_shots(result) == [
            Shot(0, 0, 100, 50), Shot(100, 0, 100, 50), Shot(200, 0, 100, 50),
            Shot(0, 50, 100, 50), Shot(200, 50, 100, 51)]
        assert encode_shot(all_shots(result)[-1]) == 0x0033_0640_00C8_00C8
        assert engine.counters["NARROW"] == 0
        assert engine.counters["SHOT"] == 5


def test_sliver_comb():
    for points in windings(SLIVER_COMB):
        print("comb with teeth to y 300 and 299", points)
        engine, result = fracture(points, maximum=100, minimum=50)
        assert [figure.trapezoid for figure in result.figures] == [
            Trapezoid(0, 100, 0, 300, SLOPE_VERTICAL, SLOPE_VERTICAL),
            Trapezoid(100, 299, 200, 300, SLOPE_VERTICAL, SLOPE_VERTICAL),
            Trapezoid(100, 300, 0, 100, SLOPE_VERTICAL, SLOPE_VERTICAL)]
        assert all_shots(result) == [
            Shot(0, 0, 100, 100), Shot(100, 0, 100, 100), Shot(200, 0, 100, 100),
            Shot(200, 100, 100, 100), Shot(200, 200, 100, 99),
            Shot(0, 100, 100, 100), Shot(0, 200, 100, 100)]
        assert engine.counters["NARROW"] == 0


def test_pair_changes_and_continues():
    points = [(0, 0), (100, 0), (100, 300), (0, 300), (0, 200), (50, 200), (50, 100), (0, 100)]
    print("a notch on the left gives the edge at x 100 a new partner twice", points)
    assert polygon_trapezoids(points) == [
        Trapezoid(0, 100, 0, 100, SLOPE_VERTICAL, SLOPE_VERTICAL),
        Trapezoid(100, 200, 50, 100, SLOPE_VERTICAL, SLOPE_VERTICAL),
        Trapezoid(200, 300, 0, 100, SLOPE_VERTICAL, SLOPE_VERTICAL)]

    points = [(0, 0), (400, 0), (400, 300), (300, 300), (300, 100), (250, 100), (250, 200),
              (200, 200), (200, 100), (100, 100), (100, 300), (0, 300)]
    print("a block that rises and ends between two teeth, whose pairs continue", points)
    assert polygon_trapezoids(points) == [
        Trapezoid(0, 100, 0, 400, SLOPE_VERTICAL, SLOPE_VERTICAL),
        Trapezoid(100, 200, 200, 250, SLOPE_VERTICAL, SLOPE_VERTICAL),
        Trapezoid(100, 300, 0, 100, SLOPE_VERTICAL, SLOPE_VERTICAL),
        Trapezoid(100, 300, 300, 400, SLOPE_VERTICAL, SLOPE_VERTICAL)]

    points = [(0, 0), (100, 0), (200, 100), (200, 200), (0, 200)]
    print("the right edge of a pair changes at y 100", points)
    assert polygon_trapezoids(points) == [
        Trapezoid(0, 100, 0, 100, SLOPE_VERTICAL, SLOPE_45),
        Trapezoid(100, 200, 0, 200, SLOPE_VERTICAL, SLOPE_VERTICAL)]


def test_sweep_table_matches_sorted_sweep():
    rng = random.Random(20261224)
    spanning = 0
    for trial in range(300):
        points = random_polygon(rng)
        trapezoids, crossing = sweep(points)
        assert crossing is None, points
        assert trapezoids == sorted_trapezoids(points), points
        events = sorted({y for _, y in points})
        spanning += sum(1 for trapezoid in trapezoids
                        if any(trapezoid.y_bottom < y < trapezoid.y_top for y in events))
    print(f"{spanning} trapezoids run across an event")
    assert spanning > 100


def test_narrowing_triangle_shapes():
    print("apex-up triangle")
    engine, result = fracture([(0, 0), (200, 0), (100, 100)], maximum=4095)
    assert [figure.trapezoid for figure in result.figures] == [
        Trapezoid(0, 100, 0, 200, SLOPE_45, SLOPE_135)]
    assert all_shots(result) == [Shot(0, 0, 100, 100, BR), Shot(100, 0, 100, 100, BL)]


# degenerate pair dropped, malformed polygons consumed and counted
def test_degenerate_and_malformed():
    print("zero-area polygon")
    engine, result = fracture([(0, 0), (0, 100), (0, 50)])
    assert result.fault == "" and result.figures == ()
    assert engine.counters["POLYGON"] == 1 and engine.counters["TRAPEZOID"] == 0

    engine = Engine()
    square = [(0, 0), (10, 0), (10, 10), (0, 10)]
    stream = []
    stream += encode_polygon([(0, 0), (10, 0)])
    stream += encode_polygon([(0, 0), (10, 0), (20, 5)])
    reserved = encode_polygon(square)
    reserved[1] |= 1 << 47
    stream += reserved
    stream += encode_polygon([(x, 0) for x in range(257)])
    stream += encode_polygon([(x % 50, 0) for x in range(300)])
    stream += encode_polygon(square)
    print("stream of five malformed polygons, then a square")
    results = [engine.push_vertex(word) for word in stream]
    faults = [result.fault for result in results if result is not None]
    assert faults == ["too few vertices", "edge angle", "reserved bits set",
                      "too many vertices", "too many vertices", ""]
    assert engine.read_register(MALFORMED_COUNT_ADDRESS) == 5
    assert engine.counters["POLYGON"] == 1
    assert engine.shots() == [encode_shot(Shot(0, 0, 10, 10))]

    print("staircase of 256 vertices and a zero-length edge")
    stair = [(0, 0)]
    for step in range(127):
        stair += [(step + 1, step), (step + 1, step + 1)]
    stair.append((0, 127))
    assert len(stair) == 256
    engine, result = fracture(stair)
    assert result.fault == ""
    engine, result = fracture(square[:2] + [(10, 0)] + square[2:])
    assert result.fault == "" and all_shots(result) == [Shot(0, 0, 10, 10)]


# record encoders
def test_record_encoding():
    print("record round trips")
    word = encode_vertex(0x3FFFF, 0x12345, True)
    assert word == 0x3FFFF | 0x12345 << 18 | 1 << 36
    assert decode_vertex(word) == (0x3FFFF, 0x12345, True, 0)
    assert decode_vertex(1 << 40).reserved == 0x8

    trapezoid = Trapezoid(7, 300, 5, 260000, SLOPE_135, SLOPE_45)
    word0, word1 = encode_trapezoid(trapezoid)
    assert word0 == 5 | 7 << 18 | 0 << 36 | 2 << 38
    assert word1 == 260000 | 300 << 18
    assert decode_trapezoid(word0, word1) == trapezoid

    shot = Shot(0x20001, 0x10002, 4095, 17, TR)
    word = encode_shot(shot)
    assert word == 0x20001 | 0x10002 << 18 | 4095 << 36 | 17 << 48 | 4 << 60
    assert word >> 63 == 0
    assert decode_shot(word) == shot


# port order against the lane sequences
def test_interleaving_check():
    print("interleaving check")
    assert is_interleaving([1, 5, 2, 6], [[1, 2], [5, 6]]) is None
    assert is_interleaving([1, 1, 2, 1], [[1, 2], [1, 1]]) is None
    assert is_interleaving([2, 1, 5, 6], [[1, 2], [5, 6]]) == 0
    assert is_interleaving([1, 5, 2], [[1, 2], [5, 6]]) == 3


def test_command_line(tmp_path, capsys):
    print("command line")
    path = tmp_path / "vertices.hex"
    path.write_text("".join(f"{word:012x}\n" for word in encode_polygon(V_BOTTOM)))
    capsys.readouterr()
    assert main([str(path), "--max", "40"]) == 0
    printed = capsys.readouterr()
    assert printed.out.split() == [f"{encode_shot(shot):016x}" for shot in V_BOTTOM_SHOTS]
    assert "SHOT_COUNT 12" in printed.err


# random simple polygons: shot area equals polygon area
def random_chain(rng, columns, low, high):
    """y values along a chain: one (before, after) pair per column boundary."""
    values = []
    y = rng.randint(low, high)
    for _ in range(columns + 1):
        before = y
        if rng.random() < 0.3:
            y = rng.randint(low, high)
        values.append((before, y))
    return values


def random_polygon(rng):
    """Random x-monotone polygon with 0, 45, 90 and 135-degree edges, then a symmetry."""
    while True:
        columns = rng.randint(1, 8)
        xs = [0]
        for _ in range(columns):
            xs.append(xs[-1] + rng.randint(1, 60))
        bottom = [(0, 0)]
        top = [(0, 0)]
        for chain, low, high in ((bottom, 0, 120), (top, 60, 240)):
            y = rng.randint(low, high)
            chain[0] = (y, y)
            for column in range(columns):
                run = xs[column + 1] - xs[column]
                y += rng.choice((0, run, -run))
                after = y
                if column + 1 < columns and rng.random() < 0.4:
                    after = y + rng.randint(-80, 80)
                chain.append((y, after))
                y = after
        if all(min(t) > max(b) for t, b in zip(top, bottom)):
            break

    points = []
    for x, (before, after) in zip(xs, bottom):
        points += [(x, before), (x, after)]
    right_side = []
    for x, (before, after) in reversed(list(zip(xs, top))):
        right_side += [(x, after), (x, before)]
    points += right_side

    # drop repeated points, keeping an odd one as a zero-length edge
    cleaned = []
    for point in points:
        if cleaned and point == cleaned[-1] and rng.random() < 0.9:
            continue
        cleaned.append(point)
    if cleaned[0] == cleaned[-1]:
        cleaned.pop()

    # apply one of the eight symmetries of the square
    swap = rng.random() < 0.5
    flip_x = rng.random() < 0.5
    flip_y = rng.random() < 0.5
    moved = []
    for x, y in cleaned:
        if swap:
            x, y = y, x
        moved.append((-x if flip_x else x, -y if flip_y else y))
    offset_x = -min(x for x, _ in moved) + rng.randint(0, 1000)
    offset_y = -min(y for _, y in moved) + rng.randint(0, 1000)
    moved = [(x + offset_x, y + offset_y) for x, y in moved]
    if rng.random() < 0.5:
        moved.reverse()
    start = rng.randrange(len(moved))
    return moved[start:] + moved[:start]


def test_random_polygon_area():
    rng = random.Random(20240611)
    trials = 400
    for trial in range(trials):
        points = random_polygon(rng)
        maximum = rng.choice((1, 2, 3, 7, 16, 45, 100, 4095))
        minimum = rng.randint(0, (maximum + 1) >> 1)
        engine, result = fracture(points, maximum, minimum, lanes=rng.randint(1, 3))
        assert result.fault == "", (points, result.fault)
        shots = all_shots(result)
        assert sum(shot_area2(shot) for shot in shots) == polygon_area2(points), points
        for shot in shots:
            assert 1 <= shot.width <= maximum and 1 <= shot.height <= maximum, shot
            assert shot.shape == RECT or shot.width == shot.height, shot
        assert engine.counters["SHOT"] == len(shots)
        if trial % 100 == 0:
            print(f"random polygon {trial} of {trials}: {len(points)} vertices, "
                  f"{len(result.figures)} trapezoids, {len(shots)} shots")
