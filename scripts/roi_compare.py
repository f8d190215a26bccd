#!/usr/bin/env python3
# ============================================================================
# roi_compare.py    ROI traces of a reference and of new sources compared
# ============================================================================

# A change that leaves the ROIs as they are, such as the power changes of
# release 1.4 against release 1.3, must give every ROI of the reference at
# the same edge and in all 256 bits. A line that does not read fails the compare, and
# so does a trace without an ROI.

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


def main():
    parser = argparse.ArgumentParser(description="Compare the ROI traces of a reference and of new sources.")
    parser.add_argument("base", help="trace of the reference sources")
    parser.add_argument("patched", help="trace of the new sources")
    arguments = parser.parse_args()
    base = read_trace(arguments.base)
    patched = read_trace(arguments.patched)

    faults = []
    if not base:
        faults.append("no ROI in the reference's trace")
    if len(base) != len(patched):
        faults.append("%d ROIs from the reference, %d from the new sources" % (len(base), len(patched)))
    equal = 0
    for position, ((edge, word), (new_edge, new_word)) in enumerate(zip(base, patched)):
        where = "ROI %d at edge %d" % (position, edge)
        if new_edge != edge:
            faults.append("%s: at edge %d from the new sources" % (where, new_edge))
        elif new_word != word:
            faults.append("%s: %064x against %064x" % (where, word, new_word))
        else:
            equal += 1

    print("ROIs     %d from the reference, %d from the new sources" % (len(base), len(patched)))
    print("equal    %d at the same edge in all 256 bits" % equal)
    for fault in faults[:SHOWN]:
        print("FAIL  " + fault)
    if len(faults) > SHOWN:
        print("FAIL  %d faults more" % (len(faults) - SHOWN))
    print("compare %s" % ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
