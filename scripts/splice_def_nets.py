#!/usr/bin/env python3
"""Splice the wiring of some nets from a scratch DEF into a DEF, leaving every other line as it was."""

import argparse
import sys

WIRING = ("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD")


def read_lines(path):
    with open(path, encoding="latin-1", newline="") as handle:
        return handle.readlines()


def read_names(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def net_entries(lines):
    """The NETS section's bounds, and the line range of each net in it, in file order."""
    start = next((index for index, line in enumerate(lines) if line.startswith("NETS ")), None)
    if start is None:
        sys.exit("no NETS section")
    end = next((index for index in range(start, len(lines)) if lines[index].startswith("END NETS")), None)
    if end is None:
        sys.exit("NETS section has no end")
    entries = {}
    name = None
    for index in range(start + 1, end):
        if lines[index].startswith("    - "):
            if name is not None:
                entries[name] = (entries[name], index)
            name = lines[index].split()[1]
            if name in entries:
                sys.exit(f"net {name} appears twice")
            entries[name] = index
    if name is not None:
        entries[name] = (entries[name], end)
    return start, end, entries


def connections(entry_lines):
    """A net entry up to its wiring, without the closing semicolon."""
    text = "".join(entry_lines)
    cut = min((text.find(word) for word in WIRING if word in text), default=len(text))
    return " ".join(text[:cut].split()).rstrip(" ;")


def has_wiring(entry_lines):
    text = "".join(entry_lines)
    return any(word in text for word in WIRING)


def outside(lines, entries, names):
    """Lines that lie outside the entries of the named nets."""
    skipped = set()
    for name in names:
        first, last = entries[name]
        skipped.update(range(first, last))
    return [line for index, line in enumerate(lines) if index not in skipped]


def first_difference(left, right):
    for index, (one, other) in enumerate(zip(left, right)):
        if one != other:
            return index, one.rstrip(), other.rstrip()
    if len(left) != len(right):
        return min(len(left), len(right)), f"{len(left)} lines", f"{len(right)} lines"
    return None


def splice(edited, scratch, names):
    edited_start, edited_end, edited_entries = net_entries(edited)
    scratch_start, scratch_end, scratch_entries = net_entries(scratch)
    for name in names:
        for label, entries in ("edited", edited_entries), ("scratch", scratch_entries):
            if name not in entries:
                sys.exit(f"net {name} is missing from the {label} DEF")

    # the scratch session may change nothing but the wiring of the named nets; the global router's
    # cell grid follows the routing layers it was given, is no shape, and the result keeps the edited one
    before = [line for line in edited[:edited_start + 1] + edited[edited_end:] if not line.startswith("GCELLGRID ")]
    after = [line for line in scratch[:scratch_start + 1] + scratch[scratch_end:] if not line.startswith("GCELLGRID ")]
    difference = first_difference(before, after)
    if difference:
        sys.exit("the scratch DEF differs outside NETS at line {}: {!r} against {!r}".format(*difference))
    if list(edited_entries) != list(scratch_entries):
        sys.exit("the scratch DEF lists other nets, or in another order")
    for name, (first, last) in scratch_entries.items():
        old_first, old_last = edited_entries[name]
        if connections(scratch[first:last]) != connections(edited[old_first:old_last]):
            sys.exit(f"net {name} has other connections in the scratch DEF")
        if name not in names and has_wiring(scratch[first:last]):
            sys.exit(f"net {name} is held but has wiring in the scratch DEF")
    for name in names:
        first, last = edited_entries[name]
        if has_wiring(edited[first:last]):
            sys.exit(f"net {name} still has wiring in the edited DEF")

    spliced = list(edited)
    for name in sorted(names, key=lambda name: edited_entries[name][0], reverse=True):
        first, last = edited_entries[name]
        scratch_first, scratch_last = scratch_entries[name]
        spliced[first:last] = scratch[scratch_first:scratch_last]
    return spliced


def prove(edited, scratch, spliced, names):
    """Every line outside the named nets as in the edited DEF, and the named nets as in the scratch DEF."""
    _, _, edited_entries = net_entries(edited)
    _, _, scratch_entries = net_entries(scratch)
    _, _, spliced_entries = net_entries(spliced)
    if list(spliced_entries) != list(edited_entries):
        sys.exit("the spliced DEF lists other nets than the edited DEF")
    difference = first_difference(outside(edited, edited_entries, names), outside(spliced, spliced_entries, names))
    if difference:
        sys.exit("the spliced DEF differs from the edited DEF outside the spliced nets at line {}: {!r} against {!r}"
                 .format(*difference))
    for name in names:
        first, last = spliced_entries[name]
        scratch_first, scratch_last = scratch_entries[name]
        if spliced[first:last] != scratch[scratch_first:scratch_last]:
            sys.exit(f"net {name} in the spliced DEF is not the scratch DEF's")
    return len(outside(spliced, spliced_entries, names))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("edited", help="DEF whose lines are kept")
    parser.add_argument("scratch", help="DEF with the new wiring")
    parser.add_argument("--nets", required=True, help="file of the net names to splice, one a line")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    names = read_names(arguments.nets)
    if not names:
        sys.exit("no nets to splice")
    edited = read_lines(arguments.edited)
    scratch = read_lines(arguments.scratch)
    spliced = splice(edited, scratch, names)
    with open(arguments.output, "w", encoding="latin-1", newline="") as handle:
        handle.writelines(spliced)

    written = read_lines(arguments.output)
    kept = prove(edited, scratch, written, names)
    _, _, entries = net_entries(written)
    wiring = sum(entries[name][1] - entries[name][0] for name in names)
    print(f"spliced {len(names)} nets ({wiring} lines) into {arguments.output}; "
          f"the other {kept} lines equal the edited DEF's")


if __name__ == "__main__":
    main()
