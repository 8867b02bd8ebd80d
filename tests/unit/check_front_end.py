"""Checks the event log of the front-end testbench against the specification.
Usage: check_front_end.py LOG BRANCHES
"""

import sys

import numpy as np

from deviation import BRANCH_CYCLES, Branch, step_angle

CLK_PS = 9598
BCLK_PS = 83960
SYMBOL = 2160
PREFIX = 112
SYNC_PS = 2 * CLK_PS + CLK_PS // 2
# a toggle is seen when the first synchronizer flop takes it after the release of rst_n, so its arrival
# is at least three cycles after the release
SETTLE_PS = 3 * CLK_PS
# arrivals of two branches less than four clk cycles apart belong to one tuner_bclk edge
EDGE_PS = 4 * CLK_PS


def signed16(value):
    return value - 65536 if value & 0x8000 else value


def split(word):
    return (signed16(word >> 16), signed16(word & 0xFFFF))


def main():
    events = [line.split() for line in open(sys.argv[1])]
    branches = int(sys.argv[2])
    # cycles from the step of a symbol's last pair to the configuration latch
    latch_cycles = BRANCH_CYCLES * branches + 1
    end_time = int(events[-1][1])
    errors = [f"testbench: {' '.join(ev[2:])}" for ev in events if ev[0] == "F"]
    warnings = []
    names = "ab"[:branches]

    windows = {"core": [], "tuner": []}
    for ev in events:
        if ev[0] == "R":
            if ev[2] == "1":
                windows[ev[1]].append([int(ev[3]), None])
            else:
                windows[ev[1]][-1][1] = int(ev[3])
    # the toggles are driven directly from this time on
    direct = min([int(ev[1]) for ev in events if ev[0] == "M"] + [end_time])

    def in_window(kind, time, after=0):
        return any(start <= time < stop + after for start, stop in windows[kind])

    # tuner receiver: exactly the complete samples outside a reset are delivered
    arrivals = {}
    for branch in names:
        sent = [(int(ev[2]), ev[3]) for ev in events if ev[0] == "S" and ev[1] == branch]
        cut = {ev[3] for ev in events if ev[0] == "C" and ev[1] == branch}
        expected = []
        for start, value in sent:
            # sixteen bit edges and one more for the input register at the pads
            edges = [start + BCLK_PS // 2 + k * BCLK_PS for k in range(17)]
            if value in cut or any(in_window("tuner", t) for t in edges) or edges[-1] >= direct:
                continue
            expected.append((edges[-1], value))
        # a reset of the tuner receiver clears its toggle, which is not a word
        arrivals[branch] = [(int(ev[2]), ev[3]) for ev in events if ev[0] == "T" and ev[1] == branch
                            and not (int(ev[2]) < direct and in_window("tuner", int(ev[2])))]
        got = [(t, v) for t, v in arrivals[branch] if t < direct]
        if [v for _, v in got] != [v for _, v in expected]:
            errors.append(f"tuner {branch}: {len(got)} words delivered, {len(expected)} expected")
        for (t_got, v), (t_exp, _) in zip(got, expected):
            if abs(t_got - t_exp) > 1000:
                errors.append(f"tuner {branch}: word {v} at {t_got}, expected near {t_exp}")
                break

    # pairing rule on the arrivals in the core domain
    timeline = []
    for branch in names:
        for t, v in arrivals[branch]:
            timeline.append((t + SYNC_PS, 1, branch, v))
    for start, stop in windows["core"]:
        timeline.append((stop + SETTLE_PS, 0, "core", None))
    for start, stop in windows["tuner"]:
        timeline.append((stop, 0, "tuner", None))
    timeline.sort()
    for (t0, k0, w0, _), (t1, k1, w1, _) in zip(timeline, timeline[1:]):
        if t1 >= direct:
            break
        if t1 - t0 < 2 * CLK_PS and not (k0 == k1 == 1 and t1 == t0):
            warnings.append(f"events {t0} and {t1} are too close to order")
        if k0 == k1 == 1 and w0 != w1 and 2 * CLK_PS <= t1 - t0 < 6 * CLK_PS:
            warnings.append(f"arrivals {t0} and {t1} are too close to tell one edge from two")

    # arrivals of one edge are taken together; a second arrival of one branch is a later edge
    groups = []
    for t, kind, who, value in timeline:
        if (kind == 1 and groups and groups[-1][1] == 1 and t - groups[-1][0] < EDGE_PS
                and who not in groups[-1][2]):
            groups[-1][2][who] = value
        else:
            groups.append([t, kind, {who: value}])
    # a pair of one edge steps one cycle (one branch) or two cycles after the arrival, and a tuner reset
    # that begins by then discards it
    def discarded(t):
        return any(start <= t + branches * CLK_PS and t < stop for start, stop in windows["tuner"])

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
        if branches == 1:
            if not discarded(t):
                expected_pairs.append((t, samples["a"], "00000000"))
            continue
        # the restart of a broken pair comes two cycles after the arrival that breaks it
        if waiting is not None and waiting[0] in samples:
            restarts.append((t + 2 * CLK_PS, "broken"))
            waiting = None
        if waiting is not None:
            samples[waiting[0]] = waiting[1]
            waiting = None
        if len(samples) == 2:
            if not discarded(t):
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
    for r in sorted(restarts):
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
    # restarts before each pair, and the step angles from the previous samples, which a restart clears
    restarts.sort()
    restart_index = 0
    restart_kinds = []
    for t, a, b in pairs:
        kinds = set()
        while restart_index < len(restarts) and restarts[restart_index][0] < t:
            kinds.add(restarts[restart_index][1])
            restart_index += 1
        restart_kinds.append(kinds)
    samples = np.array([[split(int(value, 16)) for value in pair[1:]] for pair in pairs], dtype=np.int64)
    previous = np.zeros_like(samples)
    previous[1:] = samples[:-1]
    previous[[bool(kinds) for kinds in restart_kinds]] = 0
    angles = step_angle(samples[:, :, 0], samples[:, :, 1], previous[:, :, 0], previous[:, :, 1])

    position = 0
    length = SYMBOL
    skipped = False
    reference = 0
    meters = [Branch(), Branch()]
    for index, (t, a, b) in enumerate(pairs):
        kinds = restart_kinds[index]
        if kinds:
            position = 0
            length = SYMBOL
            skipped = False
            reference = offset_at(t)
            for meter in meters:
                if "core" in kinds:
                    meter.initialize()
                else:
                    meter.clear()
        last = position == length - 1
        for meter, angle in zip(meters, angles[index]):
            meter.step(int(angle), last, skipped)
        later = expected_pairs[index][0] - SYNC_PS if index < len(expected_pairs) else t
        if position >= PREFIX and not skipped:
            n = position - PREFIX
            expected_writes.append((n // 1024, n % 1024, a, b, later))
        if not last:
            position += 1
            continue
        # the boundary completes through a restart, but not through a reset of the core
        position = 0
        latch = t + latch_cycles * CLK_PS
        if any(t < start <= latch + CLK_PS for start, _ in windows["core"]):
            continue
        new = offset_at(latch)
        move = new - reference
        expected_bounds.append((latch + CLK_PS, skipped, move, meters[0].latched, meters[1].latched, later, t))
        reference = new
        skipped = move != 0
        length = SYMBOL + move

    write_latency = []
    if len(writes) != len(expected_writes):
        errors.append(f"{len(writes)} capture writes, {len(expected_writes)} expected")
    for got, exp in zip(writes, expected_writes):
        if got[1:] != exp[:4]:
            errors.append(f"capture write {got} expected {exp[:4]}")
            break
        write_latency.append((got[0] - exp[4]) / CLK_PS)

    # boundaries in the cycle after the latch, with the move and the latched deviations
    bound_latency = []
    unmatched = list(bounds)
    for time, skip, move, dev_a, dev_b, later, step in expected_bounds:
        match = [x for x in unmatched if abs(x[0] - time) < CLK_PS // 2]
        if not match:
            errors.append(f"no {'skipped ' if skip else ''}boundary at {time}, {latch_cycles} cycles after the step of "
                          f"the last pair at {step}")
            continue
        got = match[0]
        unmatched.remove(got)
        if got[1:] != (int(skip), move, dev_a, dev_b):
            errors.append(f"boundary at {got[0]}: skip {got[1]} move {got[2]} deviation {got[3]} {got[4]}, expected "
                          f"skip {int(skip)} move {move} deviation {dev_a} {dev_b}")
        bound_latency.append((got[0] - later) / CLK_PS)
    for got in unmatched:
        errors.append(f"boundary at {got[0]} without a last pair {latch_cycles} cycles before its latch")

    # restarts after the step of a last pair, up to the latch cycle
    restart_times = [int(ev[1]) for ev in events if ev[0] == "X"]
    within = {"tuner": set(), "broken": set()}
    variants = set()
    for time, skip, move, dev_a, dev_b, later, step in expected_bounds:
        for x in restart_times:
            cycles = round((x - step) / CLK_PS)
            if 1 <= cycles <= latch_cycles:
                kind = "tuner" if in_window("tuner", x) else "broken"
                within[kind].add(cycles)
                variants.add((kind, "skip" if skip else "move" if move else "plain"))
    cases = [ev for ev in events if ev[0] == "K"]
    wanted = 14 + (13 if branches == 2 else 0)
    if len(cases) != wanted:
        errors.append(f"{len(cases)} restart cases run, {wanted} expected")
    for kind in ["tuner", "broken"][:branches]:
        if len(within[kind]) < 6 or latch_cycles not in within[kind]:
            errors.append(f"restarts by {kind} at {sorted(within[kind])} cycles after the step of a last pair")
        for variant in ("plain", "move", "skip"):
            if (kind, variant) not in variants:
                errors.append(f"no {variant} boundary with a restart by {kind} before its latch")

    print(f"words {len(arrivals['a'])} a" + (f", {len(arrivals['b'])} b" if branches == 2 else "")
          + f"; pairs {len(pairs)}; capture writes {len(writes)}; boundaries {len(bounds)}, "
          f"{sum(b[1] for b in bounds)} skipped; timing_lost {len(lost)}, "
          f"{sum(1 for r in restarts if r[1] == 'broken')} broken pairs")
    print(f"boundaries {latch_cycles + 1} cycles after the step of the last pair; restarts after that step up to "
          f"the latch: " + "; ".join(f"{kind} at {sorted(within[kind])}" for kind in ["tuner", "broken"][:branches])
          + f"; {len(cases)} restart cases")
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
