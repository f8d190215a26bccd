#!/usr/bin/env python3
# ============================================================================
# roi_compare.py    ROI traces of a reference and of new sources compared
# ============================================================================

# A change that leaves the ROIs as they are, such as the power changes of
# release 1.4 against release 1.3, must give every ROI of the reference at
# the same edge and in all 256 bits. A line that does not read fails the compare, and
# so does a trace without an ROI. A release that moves some ROIs to other
# edges on purpose names each of them in a file of expected moves: one line
# per ROI, its position, the reference's edge and the new edge, then the
# reason. Such an ROI must come at exactly that new edge and still equal the
# reference in all 256 bits, and a listed move that does not happen fails
# the compare too.

import argparse
import sys

SHOWN = 10


def read_trace(path):
    """Transfers as (edge, word); a line that does not read fails the compare."""
    transfers = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            word = None
            if len(fields) == 2 and fields[0].isdigit() and len(fields[1]) == 64:
                try:
                    word = int(fields[1], 16)
                except ValueError:
                    pass
            if word is None:
                sys.exit("FAIL  %s line %d not read: %s" % (path, number, line.rstrip()))
            transfers.append((int(fields[0]), word))
    return transfers


def read_moves(path):
    """Expected moves as {position: (edge, new edge, reason)}."""
    moves = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split(None, 3)
            if len(fields) < 4 or not all(field.isdigit() for field in fields[:3]):
                sys.exit("FAIL  %s line %d not read: %s" % (path, number, text))
            position, edge, new_edge = (int(field) for field in fields[:3])
            if position in moves:
                sys.exit("FAIL  %s line %d names ROI %d again" % (path, number, position))
            moves[position] = (edge, new_edge, fields[3])
    if not moves:
        sys.exit("FAIL  %s names no move" % path)
    return moves


def main():
    parser = argparse.ArgumentParser(description="Compare the ROI traces of a reference and of new sources.")
    parser.add_argument("base", help="trace of the reference sources")
    parser.add_argument("patched", help="trace of the new sources")
    parser.add_argument("--moves", help="file of the ROIs expected at other edges")
    arguments = parser.parse_args()
    base = read_trace(arguments.base)
    patched = read_trace(arguments.patched)
    moves = read_moves(arguments.moves) if arguments.moves else {}

    faults = []
    if not base:
        faults.append("no ROI in the reference's trace")
    if len(base) != len(patched):
        faults.append("%d ROIs from the reference, %d from the new sources" % (len(base), len(patched)))
    equal = 0
    moved = 0
    for position, ((edge, word), (new_edge, new_word)) in enumerate(zip(base, patched)):
        where = "ROI %d at edge %d" % (position, edge)
        expected_edge = edge
        if position in moves:
            listed_edge, expected_edge, _ = moves[position]
            if listed_edge != edge:
                faults.append("%s: listed as a move from edge %d" % (where, listed_edge))
        if new_edge != expected_edge:
            faults.append("%s: at edge %d from the new sources, expected %d" % (where, new_edge, expected_edge))
        elif new_word != word:
            faults.append("%s: %064x against %064x" % (where, word, new_word))
        elif position in moves:
            moved += 1
        else:
            equal += 1
    for position in sorted(moves):
        if position >= min(len(base), len(patched)):
            faults.append("ROI %d is listed as a move but is not in both traces" % position)

    print("ROIs     %d from the reference, %d from the new sources" % (len(base), len(patched)))
    print("equal    %d at the same edge in all 256 bits" % equal)
    if moves:
        print("moved    %d of %d listed moves at their new edge, equal in all 256 bits" % (moved, len(moves)))
        for position in sorted(moves):
            edge, new_edge, reason = moves[position]
            print("listed   ROI %d from edge %d to %d: %s" % (position, edge, new_edge, reason))
    for fault in faults[:SHOWN]:
        print("FAIL  " + fault)
    if len(faults) > SHOWN:
        print("FAIL  %d faults more" % (len(faults) - SHOWN))
    print("compare %s" % ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
