#!/usr/bin/env python3
"""Compare two DEF files of one die net by net: which nets changed their pins or wiring, and whether
anything outside the listed nets changed at all."""

import argparse
import sys

from splice_def_nets import WIRING, connections, first_difference, net_entries, read_lines, read_names


def wiring(entry_lines):
    text = "".join(entry_lines)
    cut = min((text.find(word) for word in WIRING if word in text), default=len(text))
    return " ".join(text[cut:].split())


def measure(text, dbu):
    """Wire length in um and via count of a net's regular wiring."""
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    length = 0
    vias = 0
    previous = None
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            previous = None
            index += 2
            continue
        if word == "RECT":
            index = words.index(")", index) + 1
            continue
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            if previous is not None:
                length += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
            index = close + 1
            continue
        if word not in (";", "+", "TAPER", "TAPERRULE", "MASK", "VIRTUAL", "STYLE") and previous is not None \
                and not word.lstrip("-").isdigit():
            vias += 1
        index += 1
    return length / dbu, vias


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--nets", required=True, help="file of the nets that may change, one a line")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    allowed = set(read_names(arguments.nets))
    before = read_lines(arguments.before)
    after = read_lines(arguments.after)
    dbu = next(int(line.split()[3]) for line in before if line.startswith("UNITS DISTANCE MICRONS"))
    before_start, before_end, before_nets = net_entries(before)
    after_start, after_end, after_nets = net_entries(after)

    # everything outside NETS: components, pins, special nets, vias and the rest
    outside_before = before[:before_start] + before[before_end:]
    outside_after = after[:after_start] + after[after_end:]
    difference = first_difference(outside_before, outside_after)

    rows = []
    for name in list(before_nets) + [name for name in after_nets if name not in before_nets]:
        old = before[slice(*before_nets[name])] if name in before_nets else None
        new = after[slice(*after_nets[name])] if name in after_nets else None
        pins = old is None or new is None or connections(old) != connections(new)
        wires = old is None or new is None or wiring(old) != wiring(new)
        if pins or wires:
            old_length, old_vias = measure(wiring(old), dbu) if old else (0.0, 0)
            new_length, new_vias = measure(wiring(new), dbu) if new else (0.0, 0)
            state = "new" if old is None else "removed" if new is None else "changed"
            rows.append((name, state, pins, wires, old_length, new_length, old_vias, new_vias))

    changed = {row[0] for row in rows}
    outside_list = sorted(changed - allowed)
    unchanged_listed = sorted(allowed - changed)
    rerouted = [row for row in rows if row[3]]
    with open(arguments.output, "w") as report:
        report.write(f"before {arguments.before}: {len(before_nets)} nets\n")
        report.write(f"after {arguments.after}: {len(after_nets)} nets\n")
        if difference:
            report.write("outside NETS: differs at line {}: {!r} against {!r}\n".format(*difference))
        else:
            report.write(f"outside NETS: {len(outside_before)} lines, equal\n")
        report.write(f"nets changed: {len(rows)} (pins {sum(row[2] for row in rows)}, "
                     f"wiring {len(rerouted)}); listed {len(allowed)}, changed outside the list "
                     f"{len(outside_list)}\n")
        report.write(f"nets unchanged: {len(set(before_nets) & set(after_nets)) - len(changed & set(before_nets))}\n")
        report.write("net state pins wiring length_before_um length_after_um vias_before vias_after\n")
        for name, state, pins, wires, old_length, new_length, old_vias, new_vias in rows:
            report.write(f"{name} {state} {'changed' if pins else 'same'} {'changed' if wires else 'same'} "
                         f"{old_length:.2f} {new_length:.2f} {old_vias} {new_vias}\n")
        for name in outside_list:
            report.write(f"not listed: {name}\n")
        for name in unchanged_listed:
            report.write(f"listed but unchanged: {name}\n")

    print(f"{len(rows)} nets changed, {len(rerouted)} with new wiring, {len(outside_list)} outside the list; "
          f"outside NETS {'differs' if difference else 'equal'}")
    failures = []
    if difference:
        failures.append("the DEFs differ outside NETS at line {}".format(difference[0] + 1))
    if outside_list:
        failures.append("nets changed that are not listed: " + " ".join(outside_list[:20]))
    if failures:
        sys.exit("; ".join(failures))


if __name__ == "__main__":
    main()
