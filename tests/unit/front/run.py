#!/usr/bin/env python3
"""Front-end unit test: vertex loader, edge sorter, active-edge updater and trapezoid former."""

import argparse
import os
import random
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)

from model import fracture  # noqa: E402

BUILD = os.environ.get("FRONT_BUILD", os.path.join(ROOT, "build", "front"))
HERE = os.path.dirname(os.path.abspath(__file__))
SRAM_MODELS = ["RM_IHPSG13_1P_256x48_c2_bm_bist.v",
               "RM_IHPSG13_1P_64x64_c2_bm_bist.v",
               "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
RTL = ["vertex_loader.sv", "edge_sorter.sv", "active_edge_updater.sv", "trapezoid_former.sv",
       "clock_gate.sv", "register_fifo.sv", "sram_256x48.sv", "sram_64x64.sv"]
SIMULATION_SECONDS = 25


def log(message):
    print(f"[front] {message}", flush=True)


# directed polygons

def rectangle():
    return [(10, 20), (110, 20), (110, 70), (10, 70)]


def v_bottom():
    return [(100, 0), (200, 100), (0, 100)]


def l_with_45():
    return [(0, 0), (100, 0), (300, 200), (150, 200), (150, 100), (0, 100)]


def u_shape():
    return [(0, 0), (300, 0), (300, 200), (200, 200), (200, 100), (100, 100), (100, 200), (0, 200)]


def comb(teeth=60, width=4, gap=4, height=50, base=10):
    span = teeth * width + (teeth - 1) * gap
    points = [(0, 0), (span, 0)]
    for tooth in reversed(range(teeth)):
        left = tooth * (width + gap)
        points.append((left + width, base + height))
        points.append((left, base + height))
        if tooth > 0:
            points.append((left, base))
            points.append((left - gap, base))
    return points


def hanging_comb(teeth=40, width=4, gap=4, top=200):
    """Teeth hang from a bar to distinct bottoms, so each event inserts two edges into a wide table."""
    span = teeth * width + (teeth - 1) * gap
    points = [(span, top), (0, top)]
    for tooth in range(teeth):
        left = tooth * (width + gap)
        bottom = 100 - 2 * (tooth - tooth // 3)
        points.append((left, bottom))
        points.append((left + width, bottom))
        if tooth < teeth - 1:
            points.append((left + width, top - 10))
            points.append((left + width + gap, top - 10))
    return points


def notched_staircase(notches=1, steps=20):
    """Notches from the top beside a right edge that steps out at every event, so short
    tables change at their right end."""
    right = 8 * notches + 8
    top = 4 * steps + 8
    points = [(0, 0), (right, 0)]
    for step in range(1, steps + 1):
        points.append((right + 3 * (step - 1), 4 * step))
        points.append((right + 3 * step, 4 * step))
    points.append((right + 3 * steps, top))
    for notch in reversed(range(notches)):
        points += [(8 + 8 * notch, top), (8 + 8 * notch, 2), (4 + 8 * notch, 2), (4 + 8 * notch, top)]
    points.append((0, top))
    return points


def notched_block(tops):
    """Notches cut up from the bottom edge, closing at the given heights, so
    a pair in the middle of the table retires at each closing event."""
    width = 8 * len(tops) + 4
    points = [(0, 0)]
    for notch, top in enumerate(tops):
        points += [(4 + 8 * notch, 0), (4 + 8 * notch, top), (8 + 8 * notch, top), (8 + 8 * notch, 0)]
    points += [(width, 0), (width, max(tops) + 10), (0, max(tops) + 10)]
    return points


def staircase(steps=127, size=3):
    points = [(0, 0), (steps * size, 0)]
    for step in range(steps):
        x = (steps - step) * size
        y = (step + 1) * size
        points.append((x, y))
        points.append((x - size, y))
    return points


def zigzag(length=128):
    top = [(index, 10 + index % 2) for index in range(length)]
    bottom = [(index, index % 2) for index in reversed(range(length))]
    return top + bottom


def reverse(points):
    return [points[0]] + list(reversed(points[1:]))


# random simple polygons from grid cells, with chamfered convex corners

def random_cells(rng, width, height, target):
    cells = {(rng.randrange(width), rng.randrange(height))}
    while len(cells) < target:
        x, y = rng.choice(sorted(cells))
        dx, dy = rng.choice([(1, 0), (-1, 0), (0, 1), (0, -1)])
        if 0 <= x + dx < width and 0 <= y + dy < height:
            cells.add((x + dx, y + dy))
    changed = True
    while changed:
        changed = False
        # fill holes: cells not reachable from outside the grid
        outside = set()
        frontier = [(-1, -1)]
        while frontier:
            x, y = frontier.pop()
            if (x, y) in outside or (x, y) in cells:
                continue
            if not (-1 <= x <= width and -1 <= y <= height):
                continue
            outside.add((x, y))
            frontier += [(x + 1, y), (x - 1, y), (x, y + 1), (x, y - 1)]
        for x in range(width):
            for y in range(height):
                if (x, y) not in cells and (x, y) not in outside:
                    cells.add((x, y))
                    changed = True
        # remove pinch points where cells touch only at a corner
        for x in range(-1, width):
            for y in range(-1, height):
                a = (x, y) in cells
                b = (x + 1, y) in cells
                c = (x, y + 1) in cells
                d = (x + 1, y + 1) in cells
                if (a and d and not b and not c) or (b and c and not a and not d):
                    for cell in [(x + 1, y), (x, y + 1)]:
                        if 0 <= cell[0] < width and 0 <= cell[1] < height:
                            cells.add(cell)
                            changed = True
                            break
    return cells


def trace_cells(cells, size, origin):
    edges = {}
    for x, y in cells:
        corners = [(x, y), (x + 1, y), (x + 1, y + 1), (x, y + 1)]
        for index in range(4):
            start, end = corners[index], corners[(index + 1) % 4]
            if (end, start) in edges:
                del edges[(end, start)]
            else:
                edges[(start, end)] = True
    following = {start: end for start, end in edges}
    start = min(following)
    loop = [start]
    point = following[start]
    while point != start:
        loop.append(point)
        point = following[point]
    # drop straight-through points
    corners = []
    for index, point in enumerate(loop):
        before = loop[index - 1]
        after = loop[(index + 1) % len(loop)]
        if (before[0] == point[0] == after[0]) or (before[1] == point[1] == after[1]):
            continue
        corners.append(point)
    return [(origin[0] + x * size, origin[1] + y * size) for x, y in corners]


def chamfer(rng, points, size):
    result = []
    count = len(points)
    area = sum(points[i][0] * points[(i + 1) % count][1] - points[(i + 1) % count][0] * points[i][1]
               for i in range(count))
    for index, point in enumerate(points):
        before = points[index - 1]
        after = points[(index + 1) % count]
        cross = ((point[0] - before[0]) * (after[1] - point[1])
                 - (point[1] - before[1]) * (after[0] - point[0]))
        convex = (cross > 0) == (area > 0)
        if convex and rng.random() < 0.5:
            leg = rng.randrange(1, size // 2)
            into_before = (before[0] - point[0], before[1] - point[1])
            into_after = (after[0] - point[0], after[1] - point[1])
            unit_before = (sign(into_before[0]), sign(into_before[1]))
            unit_after = (sign(into_after[0]), sign(into_after[1]))
            result.append((point[0] + unit_before[0] * leg, point[1] + unit_before[1] * leg))
            result.append((point[0] + unit_after[0] * leg, point[1] + unit_after[1] * leg))
        else:
            result.append(point)
    return result


def sign(value):
    return (value > 0) - (value < 0)


def split_some_edges(rng, points):
    result = []
    count = len(points)
    for index, point in enumerate(points):
        result.append(point)
        after = points[(index + 1) % count]
        if rng.random() < 0.1 and len(result) < 200:
            length = max(abs(after[0] - point[0]), abs(after[1] - point[1]))
            if length >= 2:
                step = rng.randrange(1, length)
                result.append((point[0] + sign(after[0] - point[0]) * step,
                               point[1] + sign(after[1] - point[1]) * step))
    return result


def random_polygon(rng):
    size = rng.choice([4, 8, 16, 30])
    width = rng.randrange(2, 9)
    height = rng.randrange(2, 9)
    cells = random_cells(rng, width, height, rng.randrange(1, width * height + 1))
    origin = (rng.randrange(0, 200000), rng.randrange(0, 200000))
    points = trace_cells(cells, size, origin)
    points = chamfer(rng, points, size)
    points = split_some_edges(rng, points)
    if len(points) > 256:
        points = trace_cells(cells, size, origin)
    if rng.random() < 0.5:
        points = reverse(points)
    shift = rng.randrange(len(points))
    return points[shift:] + points[:shift]


# stream of test polygons

def build_stream(seed, random_count):
    rng = random.Random(seed)
    polygons = [
        ("rectangle", rectangle()),
        ("v-bottom", v_bottom()),
        ("v-bottom reversed", reverse(v_bottom())),
        ("l-45", l_with_45()),
        ("l-45 reversed", reverse(l_with_45())),
        ("u", u_shape()),
        ("u reversed", reverse(u_shape())),
        ("comb 60", comb()),
        ("staircase 256", staircase()),
        ("hanging comb 40", hanging_comb()),
        ("notched staircase 1", notched_staircase(1)),
        ("notched staircase 2 reversed", reverse(notched_staircase(2))),
        ("notched staircase 3", notched_staircase(3)),
        ("notched block 2", notched_block([20, 10])),
        ("notched block 3", notched_block([20, 30, 10])),
        ("notched block 4 reversed", reverse(notched_block([40, 10, 30, 20]))),
        # zero area, so each band pairs two coincident edges and is dropped
        ("sliver", [(40, 0), (40, 10), (40, 20)]),
        # every edge is kept, so the second copy waits for slots of the first
        ("zigzag 256 edges", zigzag()),
        ("zigzag 256 edges again", reverse(zigzag())),
        ("octagon", [(30, 0), (60, 0), (90, 30), (90, 60), (60, 90), (30, 90), (0, 60), (0, 30)]),
    ]
    words = []
    names = []
    for name, points in polygons:
        names.append(name)
        words += fracture.encode_polygon(points)
    # malformed: bad angle, reserved bit, two vertices, 300 vertices
    names.append("malformed angle")
    words += fracture.encode_polygon([(0, 0), (10, 0), (3, 7)])
    names.append("malformed reserved")
    bad = fracture.encode_polygon(rectangle())
    bad[1] |= 1 << 40
    words += bad
    names.append("malformed two vertices")
    words += fracture.encode_polygon([(0, 0), (10, 0)])
    names.append("malformed 300 vertices")
    words += fracture.encode_polygon([(i % 2 * 5, i // 2 * 5) for i in range(300)])
    names.append("malformed closing edge")
    words += fracture.encode_polygon([(0, 0), (10, 0), (10, 10), (3, 13)])
    # back-to-back small polygons, then random ones
    for index in range(4):
        names.append(f"back-to-back {index}")
        words += fracture.encode_polygon([(index * 10, 0), (index * 10 + 5, 0), (index * 10 + 5, 5)])
    for index in range(random_count):
        names.append(f"random {index}")
        words += fracture.encode_polygon(random_polygon(rng))
    return names, words


def workload_stream(count):
    """The first polygons of the testbench's workload case, combs of 63 teeth."""
    path = os.path.join(ROOT, "tests", "cases", "workload.txt")
    if not os.path.exists(path):
        raise RuntimeError(f"missing {path}")
    names = []
    words = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0] != "v":
                continue
            words.append(int(fields[1], 16))
            if words[-1] >> 36 & 1:
                names.append(f"workload {len(names)}")
                if len(names) == count:
                    break
    if len(names) != count:
        raise RuntimeError(f"{path} holds {len(names)} polygons, {count} wanted")
    return names, words


def report_breakdown(lines, polygons):
    updater = [line for line in lines if line[0] == "UPDATER"]
    if len(updater) != 1:
        raise RuntimeError("no UPDATER line from the monitor")
    values = dict(zip(updater[0][1::2], (int(value) for value in updater[0][2::2])))
    log("updater cycles per polygon: " + ", ".join(f"{key} {value / polygons:.1f}"
                                                  for key, value in values.items()))
    return values


def expected_results(words):
    good = 0
    malformed = 0
    trapezoids = []
    for vertices, fault in fracture.split_polygons(words):
        if fault:
            malformed += 1
            continue
        good += 1
        trapezoids += fracture.polygon_trapezoids([(vertex.x, vertex.y) for vertex in vertices])
    return good, malformed, trapezoids


# simulation

def compile_bench(rtl_folder, lanes):
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        raise RuntimeError("iverilog or vvp not found")
    sram_folder = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref",
                               "sg13g2_sram", "verilog")
    sources = [os.path.join(rtl_folder, name) for name in RTL]
    sources += [os.path.join(sram_folder, name) for name in SRAM_MODELS]
    sources += [os.path.join(HERE, "sg13g2_slgcp_1.sv"), os.path.join(HERE, "updater_monitor.sv"),
                os.path.join(HERE, "front_tb.sv")]
    for source in sources:
        if not os.path.exists(source):
            raise RuntimeError(f"missing source {source}")
    binary = os.path.join(BUILD, "front_tb.vvp")
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-DFUNCTIONAL", f"-Pfront_tb.LANES={lanes}", "-s", "front_tb",
               "-o", binary] + sources
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError("iverilog failed:\n" + result.stdout + result.stderr)
    return binary


def simulate(binary, words, name, seed, valid_percent, ready_percent, max_cycles):
    vertex_path = os.path.join(BUILD, f"{name}.hex")
    log_path = os.path.join(BUILD, f"{name}.log")
    with open(vertex_path, "w") as handle:
        handle.writelines(f"{word:012x}\n" for word in words)
    if os.path.exists(log_path):
        os.remove(log_path)
    command = ["vvp", "-n", binary, f"+vertices={vertex_path}", f"+count={len(words)}",
               f"+log={log_path}", f"+seed={seed}", f"+valid_percent={valid_percent}",
               f"+ready_percent={ready_percent}", f"+max_cycles={max_cycles}"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=SIMULATION_SECONDS)
    if result.returncode != 0:
        raise RuntimeError(f"vvp exited with {result.returncode}:\n{result.stdout}{result.stderr}")
    if not os.path.exists(log_path):
        raise RuntimeError(f"no log written:\n{result.stdout}{result.stderr}")
    with open(log_path) as handle:
        lines = [line.split() for line in handle if line.strip()]
    lines += [line.split() for line in result.stdout.splitlines() if line.startswith("UPDATER")]
    return lines


def check_run(lines, words, label, lanes):
    failures = []
    good, malformed, expected = expected_results(words)
    errors = [" ".join(line) for line in lines if line[0] == "ERROR"]
    failures += [f"{label}: {error}" for error in errors]
    end = [line for line in lines if line[0] == "END"]
    if len(end) != 1:
        failures.append(f"{label}: no END line, simulation did not finish")
        return failures, {}
    _, cycles, accepted, dropped, queued = end[0]
    cycles, accepted, dropped, queued = int(cycles), int(accepted), int(dropped), int(queued)

    # rebuild trapezoids from the lane pushes, in completion order
    pending = {}
    received = []
    for line in lines:
        if line[0] != "P":
            continue
        cycle, lane, data = int(line[1]), int(line[2]), int(line[3], 16)
        if lane in pending:
            received.append((cycle, lane, pending.pop(lane), data))
            if any(other != lane for other in pending):
                failures.append(f"{label}: words of two trapezoids interleaved at cycle {cycle}")
        else:
            if pending:
                failures.append(f"{label}: lane {lane} started while another trapezoid was open")
            pending[lane] = data
    if pending:
        failures.append(f"{label}: a trapezoid was left half written")
    for index, (cycle, lane, word0, word1) in enumerate(received):
        if lane != index % lanes:
            failures.append(f"{label}: trapezoid {index} went to lane {lane}, expected {index % lanes}")
            break
        if word0 >> 40 or word1 >> 36:
            failures.append(f"{label}: trapezoid {index} has nonzero spare bits")
            break
    got = [fracture.decode_trapezoid(word0, word1) for _, _, word0, word1 in received]
    if got != expected:
        for index, (mine, theirs) in enumerate(zip(got, expected)):
            if mine != theirs:
                failures.append(f"{label}: trapezoid {index} is {mine}, expected {theirs}")
                break
        if len(got) != len(expected):
            failures.append(f"{label}: {len(got)} trapezoids, expected {len(expected)}")
    if accepted != good:
        failures.append(f"{label}: {accepted} polygons accepted, expected {good}")
    if dropped != malformed:
        failures.append(f"{label}: {dropped} polygons malformed, expected {malformed}")
    if queued != len(expected):
        failures.append(f"{label}: {queued} 'trapezoid queued' pulses, expected {len(expected)}")
    summary = {"cycles": cycles, "polygons": good, "malformed": malformed, "trapezoids": len(got)}
    return failures, summary


# cycle costs

def fit(rows, columns):
    import numpy
    matrix = numpy.array([row[1:] for row in rows], dtype=float)
    target = numpy.array([row[0] for row in rows], dtype=float)
    solution, *_ = numpy.linalg.lstsq(matrix, target, rcond=None)
    residual = numpy.abs(matrix @ solution - target).max()
    return dict(zip(columns, solution)), residual


def report_costs(lines):
    vertex_cycles = [int(line[1]) for line in lines if line[0] == "V"]
    gaps = [b - a for a, b in zip(vertex_cycles, vertex_cycles[1:])]
    log(f"vertex load: {gaps.count(1)} of {len(gaps)} consecutive vertices one cycle apart")

    sorts = [(int(line[1]), int(line[2]), int(line[3])) for line in lines if line[0] == "S"]
    no_walk = [cycles for cycles, steps, mode in sorts if steps == 0]
    log(f"sort per edge without a walk: min {min(no_walk)} max {max(no_walk)} cycles "
        f"({len(no_walk)} edges)")
    walked = [(cycles, steps) for cycles, steps, mode in sorts if steps > 0]
    if walked:
        costs, residual = fit([(cycles, 1, steps) for cycles, steps in walked], ["fixed", "per step"])
        log(f"sort per edge with a walk: {costs['fixed']:.2f} + {costs['per step']:.2f} per step "
            f"(largest miss {residual:.1f}), longest {max(steps for _, steps in walked)} steps "
            f"in {max(cycles for cycles, _ in walked)} cycles")

    passes = [tuple(int(value) for value in line[1:]) for line in lines if line[0] == "U"]
    clean = [(cycles, 1, old, inserts, retires) for cycles, old, inserts, retires, stalls in passes
             if stalls == 0]
    costs, residual = fit(clean, ["fixed", "per entry", "per insert", "per retire"])
    log("event pass: " + ", ".join(f"{key} {value:.2f}" for key, value in costs.items())
        + f" cycles (largest miss {residual:.1f}, {len(clean)} passes)")

    # inserts that the event-list walk delivers ahead of the merge
    ahead = [row for row in clean if row[3] > 0 and 2 * row[3] + 4 <= row[2] and row[2] >= 16]
    if len(ahead) >= 8:
        costs_ahead, residual_ahead = fit(ahead, ["fixed", "per entry", "per insert", "per retire"])
        log("event pass, 16 or more old entries and inserts at most half of them: "
            + ", ".join(f"{key} {value:.2f}" for key, value in costs_ahead.items())
            + f" cycles (largest miss {residual_ahead:.1f}, {len(ahead)} passes)")

    by_kind = {}
    for cycles, old, inserts, retires, stalls in passes:
        if stalls == 0 and old == 0:
            by_kind.setdefault("inserts into an empty table", []).append((inserts, cycles))
        if stalls == 0 and inserts == 0 and retires == old:
            by_kind.setdefault("retires of a whole table", []).append((retires, cycles))
    for kind, samples in by_kind.items():
        largest = max(samples)
        log(f"event pass, {kind}: {largest[0]} in {largest[1]} cycles")

    # trapezoid rate in the widest band: word 0 pushes one after another
    pushes = [int(line[1]) for line in lines if line[0] == "P"]
    starts = pushes[0::2]
    best_run = run = 1
    for before, after in zip(starts, starts[1:]):
        run = run + 1 if after - before == 2 else 1
        best_run = max(best_run, run)
    log(f"trapezoid rate in a band: {best_run} trapezoids in a row at one per 2 cycles")

    # per-polygon overhead of the updater beyond its passes, and its wait between polygons
    pass_rows = iter(passes)
    overheads = []
    polygons = [(int(line[1]), int(line[2]), int(line[3])) for line in lines if line[0] == "D"]
    for start, end, count in polygons:
        spent = sum(next(pass_rows)[0] for _ in range(count))
        overheads.append(end - start - spent)
    log(f"updater per-polygon overhead beyond its passes: {min(overheads)} to {max(overheads)} cycles")
    gaps = [after[0] - before[1] for before, after in zip(polygons, polygons[1:])]
    log(f"updater gap between one polygon's last pass and the next one's first: "
        f"{gaps.count(0)} of {len(gaps)} polygons start at once, longest wait {max(gaps)} cycles")
    finishes = [end for _, end, _ in polygons]
    log(f"small polygons back to back: the updater finishes one every "
        f"{finishes[2] - finishes[1]} cycles (rectangles and triangles at the start)")
    lists = [(int(line[1]), int(line[2])) for line in lines if line[0] == "L"]
    log(f"sorter, descriptor to finished list: {lists[0][1] - lists[0][0]} cycles for the rectangle")
    return costs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--random", type=int, default=40, help="random polygons per run")
    parser.add_argument("--rtl-dir", default=os.path.join(ROOT, "rtl"),
                        help="RTL folder, for checking that a changed design fails")
    parser.add_argument("--lanes", type=int, default=2, choices=[1, 2, 3])
    arguments = parser.parse_args()

    os.makedirs(BUILD, exist_ok=True)
    started = time.time()
    log(f"compiling with iverilog, {arguments.lanes} lanes")
    binary = compile_bench(arguments.rtl_dir, arguments.lanes)

    names, words = build_stream(arguments.seed, arguments.random)
    good, malformed, expected = expected_results(words)
    log(f"stream: {len(names)} polygons, {len(words)} vertices, {good} good, {malformed} malformed, "
        f"{len(expected)} trapezoids expected")

    workload_names, workload_words = workload_stream(4)

    failures = []
    runs = [("measure", words, 100, 100), ("stress", words, 70, 60),
            ("workload", workload_words, 100, 100)]
    for label, stream, valid_percent, ready_percent in runs:
        log(f"run '{label}': vertex valid {valid_percent}%, lane ready {ready_percent}%")
        lines = simulate(binary, stream, label, arguments.seed, valid_percent, ready_percent, 400000)
        run_failures, summary = check_run(lines, stream, label, arguments.lanes)
        failures += run_failures
        log(f"run '{label}': {summary.get('cycles')} cycles, {summary.get('trapezoids')} trapezoids, "
            f"{'FAIL' if run_failures else 'pass'}")
        if run_failures:
            continue
        if label == "measure":
            report_costs(lines)
        if label == "workload":
            report_breakdown(lines, len(workload_names))

    for failure in failures:
        log("FAIL " + failure)
    log(f"done in {time.time() - started:.1f} s")
    if failures:
        log("RESULT FAIL")
        return 1
    log("RESULT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
