#!/usr/bin/env python3
"""Back-end unit test: lane queue, cutter lane and shot output against the cutting rule."""

import os
import random
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
BUILD = Path(os.environ.get("BACK_BUILD", ROOT / "build" / "back" / "unit"))
RTL = ROOT / "rtl"
SRAM_VIEWS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

SOURCES = [
    SRAM_VIEWS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    SRAM_VIEWS / "RM_IHPSG13_1P_256x48_c2_bm_bist.v",
    SRAM_VIEWS / "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    HERE / "sg13g2_slgcp_1.sv",
] + [RTL / f"{name}.sv" for name in (
    "clock_gate", "sram_256x48", "sram_256x64", "register_fifo", "even_divider",
    "lane_queue", "cutter_lane", "shot_output")] + [HERE / "back_bench.sv"]

DIRECTION = {0: -1, 1: 0, 2: 1}
IDLE_LANE_LATENCY = 45
REQUIRED_LATENCY = 12

# rate bars in shots per 1000 cycles on two-shot figures, the sustained goal at one lane and twice it at two
RATE_BARS = {1: 475, 2: 950}


def cut(figure, maximum, minimum):
    """Shots of one trapezoid by the cutting rule, each (x, y, width, height, shape, narrow)."""
    x_left, y_bottom, left, right, x_right, y_top = figure
    height = y_top - y_bottom
    width = x_right - x_left
    dl, dr = DIRECTION[left], DIRECTION[right]
    cap = maximum
    if dl == dr and dl != 0:
        cap = min(maximum, width - minimum if width >= 2 * minimum else width)
    count = -(-height // cap)
    size, plus = divmod(height, count)
    shots = []
    y = y_bottom
    for k in range(count):
        s = size + (1 if k < plus else 0)
        a0 = x_left + dl * (y - y_bottom)
        b0 = x_right + dr * (y - y_bottom)
        if dl == 1:
            shots.append((a0, y, s, s, 2))
        elif dl == -1:
            shots.append((a0 - s, y, s, s, 4))
        rl = a0 + s if dl == 1 else a0
        rr = b0 - s if dr == -1 else b0
        w = rr - rl
        if w > 0:
            pieces = -(-w // maximum)
            piece, extra = divmod(w, pieces)
            x = rl
            for j in range(pieces):
                pw = piece + (1 if j < extra else 0)
                shots.append((x, y, pw, s, 0))
                x += pw
        if dr == 1:
            shots.append((b0, y, s, s, 3))
        elif dr == -1:
            shots.append((b0 - s, y, s, s, 1))
        y += s
    return [shot + (int(shot[2] < minimum or shot[3] < minimum),) for shot in shots]


sys.path.insert(0, str(ROOT / "model"))
import fracture  # noqa: E402


def reference(figure, maximum, minimum):
    """Shots from the reference model, which must agree with the rule written out above."""
    x_left, y_bottom, left, right, x_right, y_top = figure
    trapezoid = fracture.Trapezoid(y_bottom, y_top, x_left, x_right, left, right)
    shots = [(shot.x, shot.y, shot.width, shot.height, shot.shape, int(fracture.is_narrow(shot, minimum)))
             for shot in fracture.cut_trapezoid(trapezoid, maximum, minimum)]
    if shots != cut(figure, maximum, minimum):
        raise SystemExit(f"FAIL: model and written rule disagree on {figure} {maximum}/{minimum}")
    return shots


def encode(figure):
    x_left, y_bottom, left, right, x_right, y_top = figure
    low = x_left | (y_bottom << 18) | (left << 36) | (right << 38)
    high = x_right | (y_top << 18)
    return low, high


def decode_shot(value):
    return (value & 0x3FFFF, (value >> 18) & 0x3FFFF, (value >> 36) & 0xFFF,
            (value >> 48) & 0xFFF, (value >> 60) & 0x7)


def random_limits(rng):
    maximum = rng.choice([1, 2, 3, 7, 16, 100, 255, 1000, 4095, rng.randint(1, 4095)])
    minimum = rng.randint(0, (maximum + 1) >> 1)
    return maximum, minimum


def random_figure(rng, maximum):
    """A trapezoid whose width stays non-negative, kept small enough to simulate quickly."""
    while True:
        left, right = rng.choice([0, 1, 2]), rng.choice([0, 1, 2])
        scale = max(maximum, 4) * rng.choice([1, 1, 2, 3])
        height = rng.randint(1, min(scale, 3000))
        width = rng.randint(0, min(3 * scale, 20000))
        narrowing = max(0, DIRECTION[left]) - min(0, DIRECTION[right])
        if width - narrowing * height < 0:
            width = narrowing * height + rng.randint(0, 50)
        x_left = rng.randint(height + 10, (1 << 18) - width - height - 10)
        y_bottom = rng.randint(0, (1 << 18) - height - 1)
        figure = (x_left, y_bottom, left, right, x_left + width, y_bottom + height)
        if width == 0 and left == right:
            continue
        if len(cut(figure, maximum, 0)) <= 400:
            return figure


def build():
    for tool in ("verilator",):
        if shutil.which(tool) is None:
            raise SystemExit(f"FAIL: {tool} not found")
    for source in SOURCES:
        if not source.exists():
            raise SystemExit(f"FAIL: missing {source}")
    BUILD.mkdir(parents=True, exist_ok=True)
    binaries = {}
    for lanes in (1, 2, 3):
        target = BUILD / f"obj_{lanes}"
        command = ["verilator", "--binary", "--timing", "--assert", "-DFUNCTIONAL", "-Wno-fatal",
                   "-Wno-lint", "-Wno-style", "-j", "4", "--top-module", "back_bench",
                   f"-GLANES={lanes}", "-Mdir", str(target)] + [str(s) for s in SOURCES]
        print(f"build: LANES={lanes}", flush=True)
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            print(result.stdout[-3000:], result.stderr[-3000:])
            raise SystemExit(f"FAIL: build with LANES={lanes}")
        binaries[lanes] = target / "Vback_bench"
    return binaries


def simulate(binary, name, lanes, jobs, ready=0, gap=0, timeout=400000):
    """jobs: list of (lane, figure, maximum, minimum). Returns the parsed log."""
    stimulus = BUILD / f"{name}.txt"
    log = BUILD / f"{name}.log"
    with open(stimulus, "w") as handle:
        for lane, figure, maximum, minimum in jobs:
            low, high = encode(figure)
            handle.write(f"{lane} {low:012x} {high:012x} {(minimum << 12) | maximum:06x}\n")
    command = [str(binary), f"+stimulus={stimulus}", f"+log={log}", f"+ready={ready}",
               f"+gap={gap}", f"+timeout={timeout}", f"+verilator+seed+{len(jobs) + ready}"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    text = result.stdout + result.stderr
    events = {"L": [], "T": [], "P": [], "E": None, "assert": "first shot" in text or "Assertion failed" in text}
    if log.exists():
        for line in log.read_text().split("\n"):
            parts = line.split()
            if not parts:
                continue
            if parts[0] == "L":
                events["L"].append((int(parts[1]), int(parts[2], 16), int(parts[3]), int(parts[4]), int(parts[5])))
            elif parts[0] == "T":
                events["T"].append((int(parts[1]), int(parts[2]), int(parts[3])))
            elif parts[0] == "P":
                events["P"].append((int(parts[1], 16), int(parts[2])))
            elif parts[0] == "E":
                events["E"] = int(parts[1])
    events["returncode"] = result.returncode
    events["text"] = text
    return events


def check(name, events, lanes, jobs, expect_assert=False):
    """Compare each lane's shots with the rule and the port stream with the merge order."""
    problems = []
    if events["returncode"] != 0 and not expect_assert:
        problems.append(f"simulator exit {events['returncode']}: {events['text'][-400:]}")
    if events["E"] is None and not expect_assert:
        problems.append("no end marker")
    if events["assert"] != expect_assert:
        problems.append(f"assertion fired: {events['assert']}, expected {expect_assert}")
    for lane in range(lanes):
        expected = []
        firsts = []
        for job_lane, figure, maximum, minimum in jobs:
            if job_lane == lane:
                shots = reference(figure, maximum, minimum)
                firsts.extend([1] + [0] * (len(shots) - 1))
                expected.extend(shots)
        seen = [(decode_shot(value) + (narrow,), first) for job_lane, value, narrow, first, _ in events["L"]
                if job_lane == lane]
        got = [shot for shot, _ in seen]
        if got != expected:
            index = next((i for i, (a, b) in enumerate(zip(got, expected)) if a != b), min(len(got), len(expected)))
            problems.append(f"lane {lane}: {len(got)} shots, expected {len(expected)}; first difference at "
                            f"{index}: got {got[index] if index < len(got) else None}, "
                            f"expected {expected[index] if index < len(expected) else None}")
        elif [first for _, first in seen] != firsts:
            problems.append(f"lane {lane}: first-shot flags differ")
    merged = [value for _, value, _, _, _ in events["L"]]
    port = [value for value, _ in events["P"]]
    if merged != port:
        problems.append(f"port stream differs from merge order ({len(port)} against {len(merged)})")
    status = "PASS" if not problems else "FAIL"
    print(f"{status}: {name}: {len(port)} shots, {events['E']} cycles", flush=True)
    for problem in problems:
        print(f"    {problem}", flush=True)
    return not problems


def hand_cases():
    """Hand-worked figures and the shots written out by hand."""
    cases = []
    # rectangle 1.5 times the maximum: two pieces of 8 and 7
    cases.append(((100, 50, 1, 1, 115, 60), 10, 5,
                  [(100, 50, 8, 10, 0, 0), (108, 50, 7, 10, 0, 0)]))
    # right triangle, left side vertical, right side at 135 degrees, maximum 5
    cases.append(((0, 0, 1, 0, 10, 10), 5, 0,
                  [(0, 0, 5, 5, 0, 0), (5, 0, 5, 5, 1, 0), (0, 5, 5, 5, 1, 0)]))
    # parallelogram at 45 degrees, width 3 caps the slice height at 3, height 7 gives 3, 2, 2
    cases.append(((10, 0, 2, 2, 13, 7), 100, 0,
                  [(10, 0, 3, 3, 2, 0), (13, 0, 3, 3, 3, 0),
                   (13, 3, 2, 2, 2, 0), (15, 3, 1, 2, 0, 0), (16, 3, 2, 2, 3, 0),
                   (15, 5, 2, 2, 2, 0), (17, 5, 1, 2, 0, 0), (18, 5, 2, 2, 3, 0)]))
    # parallelogram 100 wide and 150 high at 100/50: three slices of 50, rectangles 50 wide
    cases.append(((0, 0, 2, 2, 100, 150), 100, 50,
                  [(0, 0, 50, 50, 2, 0), (50, 0, 50, 50, 0, 0), (100, 0, 50, 50, 3, 0),
                   (50, 50, 50, 50, 2, 0), (100, 50, 50, 50, 0, 0), (150, 50, 50, 50, 3, 0),
                   (100, 100, 50, 50, 2, 0), (150, 100, 50, 50, 0, 0), (200, 100, 50, 50, 3, 0)]))
    # width of maximum + 1 with the minimum at half the maximum: 51 and 50, neither narrow
    cases.append(((0, 0, 1, 1, 101, 20), 100, 50,
                  [(0, 0, 51, 20, 0, 1), (51, 0, 50, 20, 0, 1)]))
    return cases


def build_patched(label, target_name, replacements):
    """A copy of the lane with each (old, new) text replaced, built for two lanes."""
    source = (RTL / "cutter_lane.sv").read_text()
    for old, new in replacements:
        if old not in source:
            raise SystemExit(f"FAIL: cannot place the change for {label} in cutter_lane.sv")
        source = source.replace(old, new)
    path = BUILD / f"cutter_lane_{target_name}.sv"
    path.write_text(source)
    sources = [str(s) if s.name != "cutter_lane.sv" else str(path) for s in SOURCES]
    target = BUILD / f"obj_{target_name}"
    command = ["verilator", "--binary", "--timing", "--assert", "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-j", "4", "--top-module", "back_bench", "-GLANES=2", "-Mdir", str(target)] + sources
    print(f"build: {label}", flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:], result.stderr[-3000:])
        raise SystemExit(f"FAIL: build of {label}")
    return target / "Vback_bench"


def build_delayed(hold):
    """A copy of the lane that holds each figure's first shot for extra cycles."""
    line = "assign step_advance = step_valid && (!shot_valid || shot_ready);"
    return build_patched(f"lane held {hold} cycles", f"hold{hold}", [(line, f"""logic [3:0] hold;
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            hold <= '0;
        end else if (step_load && prepared_first) begin
            hold <= 4'd{hold};
        end else if (hold != 4'd0) begin
            hold <= hold - 1'b1;
        end
    end
    assign step_advance = step_valid && (hold == 4'd0) && (!shot_valid || shot_ready);""")])


def build_stale_limits():
    """A copy of the lane that cuts each figure at the limits of the figure before it."""
    return build_patched("lane with stale limits", "stale_limits", [
        ("            staging_maximum <= limits[11:0];\n            staging_minimum <= limits[23:12];\n",
         "            staging_maximum <= stale_limits[11:0];\n            staging_minimum <= stale_limits[23:12];\n"),
        ("    // take a trapezoid and its limits from the queue\n", """    logic [23:0] stale_limits;
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            stale_limits <= 24'h000fff;
        end else if (staging_free && pop_valid) begin
            stale_limits <= limits;
        end
    end

    // take a trapezoid and its limits from the queue\n"""),
    ])


def build_slow_take():
    """A copy of the lane that takes a trapezoid at most every five cycles."""
    return build_patched("lane taking every five cycles", "slow_take", [
        ("staging_valid <= pop_valid;", "staging_valid <= pop_valid && pop_ready;"),
        ("if (staging_free && pop_valid) begin", "if (pop_ready && pop_valid) begin"),
        ("assign pop_ready = staging_free;", """logic [2:0] pace;
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pace <= '0;
        end else if (pop_valid && pop_ready) begin
            pace <= 3'd4;
        end else if (pace != 3'd0) begin
            pace <= pace - 1'b1;
        end
    end
    assign pop_ready = staging_free && (pace == 3'd0);"""),
    ])


def rate_jobs(lanes):
    """Rectangles 15 wide at maximum 10, two shots each, dealt to the lanes in turn."""
    jobs = []
    for index in range(400):
        x = 1000 + 40 * index
        jobs.append((index % lanes, (x, 500, 1, 1, x + 15, 510), 10, 0))
    return jobs


def measure_rate(binary, name, lanes, jobs):
    """Port shots per 1000 cycles from the first to the last, and lane 0's median take interval."""
    events = simulate(binary, name, lanes, jobs)
    rate = 0.0
    interval = 0
    if events["P"]:
        span = events["P"][-1][1] - events["P"][0][1] + 1
        rate = 1000.0 * len(events["P"]) / span
        entries = sorted(cycle for lane, cycle, _ in events["T"] if lane == 0)
        gaps = [b - a for a, b in zip(entries, entries[1:])]
        interval = sorted(gaps)[len(gaps) // 2] if gaps else 0
    print(f"rate: {lanes} lanes, {rate:.0f} shots per 1000 cycles, lane 0 median entry interval "
          f"{interval} cycles", flush=True)
    return events, rate


def judge_rate(name, lanes, rate):
    ok = rate >= RATE_BARS[lanes]
    print(f"{'PASS' if ok else 'FAIL'}: {name}: {rate:.0f} shots per 1000 cycles, "
          f"at least {RATE_BARS[lanes]} required", flush=True)
    return ok


def limit_change_jobs(lanes):
    """Width maximum + 1 figures around LIMITS changes from 200/100 to 100/50 to 101/51.

    Each figure carries the pair that the lane must read when it pops the figure.
    """
    figures = [
        ((300, 500, 1, 1, 401, 600), 200, 100),
        ((500, 500, 1, 1, 601, 600), 200, 100),
        ((700, 500, 1, 1, 801, 750), 200, 100),
        ((500, 500, 1, 1, 601, 600), 100, 50),
        ((700, 500, 1, 1, 801, 750), 100, 50),
        ((900, 500, 1, 1, 1002, 601), 101, 51),
        ((1100, 500, 1, 1, 1120, 600), 101, 51),
        ((1300, 500, 1, 0, 1330, 530), 101, 51),
        ((1500, 500, 2, 0, 1801, 600), 100, 50),
        ((1900, 500, 1, 1, 2101, 700), 200, 100),
    ]
    return [(index % lanes, figure, maximum, minimum) for index, (figure, maximum, minimum) in enumerate(figures)]


def main():
    started = time.time()
    binaries = build()
    results = []

    # check the rule itself on the hand-worked figures
    for figure, maximum, minimum, shots in hand_cases():
        ok = cut(figure, maximum, minimum) == shots
        print(f"{'PASS' if ok else 'FAIL'}: rule on hand case {figure}", flush=True)
        results.append(ok)

    jobs = [(0, figure, maximum, minimum) for figure, maximum, minimum, _ in hand_cases()]
    results.append(check("hand cases", simulate(binaries[1], "hand", 1, jobs), 1, jobs))

    # limits changed between figures, each read when its lane pops the figure
    limit_runs = [(2, 0), (1, 0), (1, 2), (2, 3)]
    for lanes, ready in limit_runs:
        jobs = limit_change_jobs(lanes)
        events = simulate(binaries[lanes], f"limit_change_{lanes}_{ready}", lanes, jobs, ready=ready)
        results.append(check(f"limit change between figures, {lanes} lanes, ready mode {ready}",
                             events, lanes, jobs))

    # counts of 4096 and more, in x and in y
    jobs = [(0, (100, 100, 1, 1, 4600, 101), 1, 0), (0, (100, 200, 1, 1, 13100, 202), 3, 1),
            (0, (100, 300, 1, 1, 101, 4800), 1, 1), (0, (100, 9000, 2, 2, 102, 13500), 1, 0)]
    results.append(check("large counts", simulate(binaries[1], "large", 1, jobs), 1, jobs))

    # first-shot latency on an idle lane, from the pop
    jobs = [(0, (1000, 2000, 1, 1, 1015, 2010), 10, 0)]
    events = simulate(binaries[2], "latency", 2, jobs)
    results.append(check("single rectangle", events, 2, jobs))
    if events["T"] and events["P"]:
        latency = events["P"][0][1] - events["T"][0][1]
        print(f"latency: pop to shot port {latency} cycles (block {IDLE_LANE_LATENCY}, requirement "
              f"{REQUIRED_LATENCY}, {'met' if latency <= REQUIRED_LATENCY else 'missed'})", flush=True)
        results.append(latency == IDLE_LANE_LATENCY)
    else:
        results.append(False)

    # random figures and limits on every lane count and ready pattern
    rng = random.Random(1)
    for lanes in (1, 2, 3):
        for ready in (0, 1, 2, 3):
            jobs = []
            for _ in range(60 if ready != 2 else 120):
                maximum, minimum = random_limits(rng)
                jobs.append((rng.randrange(lanes), random_figure(rng, maximum), maximum, minimum))
            events = simulate(binaries[lanes], f"random_{lanes}_{ready}", lanes, jobs, ready=ready,
                              gap=rng.choice([0, 0, 3]))
            results.append(check(f"random, {lanes} lanes, ready mode {ready}", events, lanes, jobs))

    # sustained rate on two-shot rectangles, where the lanes bound it
    for lanes in (1, 2):
        jobs = rate_jobs(lanes)
        events, rate = measure_rate(binaries[lanes], f"rate_{lanes}", lanes, jobs)
        results.append(check(f"rate, {lanes} lanes", events, lanes, jobs))
        results.append(judge_rate(f"rate bar, {lanes} lanes", lanes, rate))

    # a full FIFO under back-pressure must not fire the first-shot check
    jobs = [(index % 2, (100 + 20 * index, 100, 1, 1, 130 + 20 * index, 160), 10, 0) for index in range(200)]
    events = simulate(binaries[2], "backpressure", 2, jobs, ready=2)
    results.append(check("back-pressure, 2 lanes", events, 2, jobs))

    # the checker must notice a wrong shot and a lost port shot
    jobs = [(0, figure, maximum, minimum) for figure, maximum, minimum, _ in hand_cases()]
    events = simulate(binaries[1], "checker", 1, jobs)
    bad = dict(events)
    bad["L"] = list(events["L"])
    lane, value, narrow, first, cycle = bad["L"][3]
    bad["L"][3] = (lane, value + 1, narrow, first, cycle)
    print("checker self-test: a wrong lane shot must give FAIL below", flush=True)
    results.append(not check("checker self-test, wrong shot", bad, 1, jobs))
    bad = dict(events)
    bad["P"] = events["P"][:-1]
    print("checker self-test: a lost port shot must give FAIL below", flush=True)
    results.append(not check("checker self-test, lost shot", bad, 1, jobs))

    # at two lanes, one lane held 2 cycles reaches the bound exactly, 3 cycles breaks it
    jobs = [(0, (1000, 2000, 1, 1, 1015, 2010), 10, 0), (0, (5000, 2000, 2, 1, 5040, 2030), 10, 0)]
    for hold, fires in ((2, False), (3, True)):
        events = simulate(build_delayed(hold), f"hold_{hold}", 2, jobs)
        latency = events["P"][0][1] - events["T"][0][1] if events["P"] and events["T"] else None
        print(f"fault: lane held {hold} cycles, first shot after {latency} cycles, assertion "
              f"{'fired' if events['assert'] else 'quiet'}", flush=True)
        results.append(events["assert"] == fires and (fires or check(f"held {hold}", events, 2, jobs)))

    # a lane that cuts at the previous figure's limits must fail the limit change check
    jobs = limit_change_jobs(2)
    events = simulate(build_stale_limits(), "stale_limits", 2, jobs)
    print("fault: a lane with stale limits must give FAIL below", flush=True)
    results.append(not check("fault, stale limits", events, 2, jobs))

    # a lane that takes a trapezoid every five cycles cuts correctly but must fail both rate bars
    slow = build_slow_take()
    for lanes in (1, 2):
        jobs = rate_jobs(lanes)
        events, rate = measure_rate(slow, f"slow_take_{lanes}", lanes, jobs)
        shots_ok = check(f"fault, slow take, {lanes} lanes", events, lanes, jobs)
        print(f"fault: a lane taking every five cycles must give FAIL below at {lanes} lanes", flush=True)
        results.append(shots_ok and not judge_rate(f"fault, slow take, rate bar, {lanes} lanes", lanes, rate))

    elapsed = time.time() - started
    passed = sum(1 for r in results if r)
    print(f"{'PASS' if all(results) else 'FAIL'}: {passed} of {len(results)} checks, {elapsed:.1f} s", flush=True)
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
