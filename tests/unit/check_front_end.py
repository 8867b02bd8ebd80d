"""Checks the event log of the front-end testbench against the specification."""

import sys

from deviation import BLOCK, angle_of_pair, block_deviation

CLK_PS = 9598
BCLK_PS = 83960
SYMBOL = 2160
PREFIX = 112
SYNC_PS = 2 * CLK_PS + CLK_PS // 2
SETTLE_PS = 4 * CLK_PS
# arrivals less than four clk cycles apart belong to one tuner_bclk edge
EDGE_PS = 4 * CLK_PS


def signed16(value):
    return value - 65536 if value & 0x8000 else value


def split(word):
    return (signed16(word >> 16), signed16(word & 0xFFFF))


def main():
    events = [line.split() for line in open(sys.argv[1])]
    end_time = int(events[-1][1])
    errors = []
    warnings = []

    windows = {"core": [], "tuner": []}
    for ev in events:
        if ev[0] == "R":
            if ev[2] == "1":
                windows[ev[1]].append([int(ev[3]), None])
            else:
                windows[ev[1]][-1][1] = int(ev[3])

    def in_window(kind, time, after=0):
        return any(start <= time < stop + after for start, stop in windows[kind])

    # tuner receiver: exactly the complete samples outside a reset are delivered
    delivered = {}
    for branch in "ab":
        sent = [(int(ev[2]), ev[3]) for ev in events if ev[0] == "S" and ev[1] == branch]
        cut = {ev[3] for ev in events if ev[0] == "C" and ev[1] == branch}
        expected = []
        for start, value in sent:
            # sixteen bit edges and one more for the input register at the pads
            edges = [start + BCLK_PS // 2 + k * BCLK_PS for k in range(17)]
            if value in cut or any(in_window("tuner", t) for t in edges) or edges[-1] >= end_time:
                continue
            expected.append((edges[-1], value))
        got = [(int(ev[2]), ev[3]) for ev in events if ev[0] == "T" and ev[1] == branch
               and not in_window("tuner", int(ev[2]))]
        if [v for _, v in got] != [v for _, v in expected]:
            errors.append(f"tuner {branch}: {len(got)} words delivered, {len(expected)} expected")
        for (t_got, v), (t_exp, _) in zip(got, expected):
            if abs(t_got - t_exp) > 1000:
                errors.append(f"tuner {branch}: word {v} at {t_got}, expected near {t_exp}")
                break
        delivered[branch] = got
    time_of = {b: {v: t for t, v in delivered[b]} for b in "ab"}

    # pairing rule on the arrivals in the core domain
    timeline = []
    for branch in "ab":
        for t, v in delivered[branch]:
            timeline.append((t + SYNC_PS, 1, branch, v))
    for start, stop in windows["core"]:
        timeline.append((stop + SETTLE_PS, 0, "core", None))
    for start, stop in windows["tuner"]:
        timeline.append((stop, 0, "tuner", None))
    timeline.sort()
    for (t0, k0, *_), (t1, k1, *_) in zip(timeline, timeline[1:]):
        if t1 - t0 < 2 * CLK_PS and not (k0 == k1 == 1 and t1 == t0):
            warnings.append(f"events {t0} and {t1} are too close to order")
        if k0 == k1 == 1 and 2 * CLK_PS <= t1 - t0 < 6 * CLK_PS:
            warnings.append(f"arrivals {t0} and {t1} are too close to tell one edge from two")

    # arrivals of one edge are taken together
    groups = []
    for t, kind, who, value in timeline:
        if kind == 1 and groups and groups[-1][1] == 1 and t - groups[-1][0] < EDGE_PS:
            groups[-1][2][who] = value
        else:
            groups.append([t, kind, {who: value}])
    waiting = None
    restarts = []
    expected_pairs = []
    for t, kind, samples in groups:
        if kind == 0:
            restarts.append((t, next(iter(samples))))
            waiting = None
            continue
        if in_window("core", t, SETTLE_PS) or in_window("tuner", t):
            continue
        if waiting is not None and waiting[0] in samples:
            restarts.append((t, "broken"))
            waiting = None
        if waiting is not None:
            samples[waiting[0]] = waiting[1]
            waiting = None
        if len(samples) == 2:
            expected_pairs.append((t, samples["a"], samples["b"]))
        else:
            waiting = next(iter(samples.items()))

    pairs = [(int(ev[1]), ev[2], ev[3]) for ev in events if ev[0] == "P"]
    if [p[1:] for p in pairs] != [p[1:] for p in expected_pairs]:
        errors.append(f"{len(pairs)} pairs, {len(expected_pairs)} expected")
        for got, exp in zip(pairs, expected_pairs):
            if got[1:] != exp[1:]:
                errors.append(f"pair {got} expected {exp}")
                break

    lost = [int(ev[1]) for ev in events if ev[0] == "L"]
    separate = []
    for r in restarts:
        if not separate or r[0] - separate[-1][0] > 8 * CLK_PS:
            separate.append(r)
    if len(lost) != len(separate):
        errors.append(f"{len(lost)} timing_lost pulses, {len(separate)} expected")
    for t, (r, why) in zip(lost, separate):
        if abs(t - r) > 6 * CLK_PS:
            errors.append(f"timing_lost at {t}, expected near {r} ({why})")

    # positions, capture writes, boundaries and deviation peaks
    offsets = [(int(ev[1]), int(ev[2])) for ev in events if ev[0] == "O"]

    def offset_at(time):
        value = 0
        for t, v in offsets:
            if t < time:
                value = v
        return value

    writes = [(int(ev[1]), int(ev[2]), int(ev[3]), ev[4], ev[5]) for ev in events if ev[0] == "W"]
    bounds = [(int(ev[1]), int(ev[2]), int(ev[3]), int(ev[4]), int(ev[5])) for ev in events if ev[0] == "B"]
    expected_writes = []
    expected_bounds = []
    previous = {"a": (0, 0), "b": (0, 0)}
    restart_index = 0
    position = 0
    length = SYMBOL
    skipped = False
    latched = 0
    peak = {"a": 0, "b": 0}
    block_sum = {"a": 0, "b": 0}
    for t, a, b in pairs:
        fresh = False
        while restart_index < len(restarts) and restarts[restart_index][0] < t:
            fresh = True
            if restarts[restart_index][1] == "core":
                previous = {"a": (0, 0), "b": (0, 0)}
            restart_index += 1
        if fresh:
            position = 0
            length = SYMBOL
            skipped = False
            latched = offset_at(t)
            peak = {"a": 0, "b": 0}
            block_sum = {"a": 0, "b": 0}
        later = max(time_of["a"][a], time_of["b"][b])
        for branch, value in (("a", a), ("b", b)):
            x = split(int(value, 16))
            block_sum[branch] += angle_of_pair(x, previous[branch])
            if position % BLOCK == BLOCK - 1:
                peak[branch] = max(peak[branch], block_deviation(block_sum[branch]))
                block_sum[branch] = 0
            previous[branch] = x
        if position >= PREFIX and not skipped:
            n = position - PREFIX
            expected_writes.append((n // 1024, n % 1024, a, b, later))
        if position < length - 1:
            position += 1
            continue
        later_bounds = [x for x in bounds if x[0] > t]
        if not later_bounds:
            errors.append(f"no boundary after the pair at {t}")
            break
        new = offset_at(later_bounds[0][0])
        move = new - latched
        expected_bounds.append((skipped, move, peak["a"], peak["b"], later))
        latched = new
        skipped = move != 0
        length = SYMBOL + move
        position = 0
        peak = {"a": 0, "b": 0}
        block_sum = {"a": 0, "b": 0}

    write_latency = []
    bound_latency = []
    if len(writes) != len(expected_writes):
        errors.append(f"{len(writes)} capture writes, {len(expected_writes)} expected")
    for got, exp in zip(writes, expected_writes):
        if got[1:] != exp[:4]:
            errors.append(f"capture write {got} expected {exp[:4]}")
            break
        write_latency.append((got[0] - exp[4]) / CLK_PS)
    if len(bounds) != len(expected_bounds):
        errors.append(f"{len(bounds)} boundaries, {len(expected_bounds)} expected")
    for got, exp in zip(bounds, expected_bounds):
        if got[1] != int(exp[0]) or got[2] != exp[1]:
            errors.append(f"boundary at {got[0]}: skip {got[1]} move {got[2]}, expected skip {int(exp[0])} move {exp[1]}")
        if not exp[0] and (got[3], got[4]) != (exp[2], exp[3]):
            errors.append(f"boundary at {got[0]}: deviation {got[3]} {got[4]}, expected {exp[2]} {exp[3]}")
        bound_latency.append((got[0] - exp[4]) / CLK_PS)

    print(f"tuner words {len(delivered['a'])} a, {len(delivered['b'])} b; pairs {len(pairs)}; "
          f"capture writes {len(writes)}; boundaries {len(bounds)}, {sum(b[1] for b in bounds)} skipped; "
          f"timing_lost {len(lost)}, {sum(1 for r in restarts if r[1] == 'broken')} broken pairs")
    if write_latency and bound_latency:
        print(f"toggle to capture write {min(write_latency):.1f} to {max(write_latency):.1f} cycles, "
              f"to boundary {min(bound_latency):.1f} to {max(bound_latency):.1f} cycles")
    for w in warnings[:5]:
        print("warning:", w)
    for e in errors[:20]:
        print("error:", e)
    print("UNIT PASS" if not errors else "UNIT FAIL")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
