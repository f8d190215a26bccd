#!/usr/bin/env python3
# ============================================================================
# roi_compare.py    ROI traces of release 1.1 and the ECO compared
# ============================================================================

import argparse
import sys

LAYERS = 4
Z_LOW = 0x800
Z_HIGH = 0x7FF
FLAG = 254
SPARE = 255
KEPT = (1 << FLAG) - 1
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


def z_edge(word):
    """The flag that the word's own z fields give."""
    for layer in range(LAYERS):
        z_low = word >> (56 * layer + 32) & 0xFFF
        z_high = word >> (56 * layer + 44) & 0xFFF
        if z_low == Z_LOW or z_high == Z_HIGH:
            return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare the ROI traces of release 1.1 and the ECO.")
    parser.add_argument("release", help="trace of release 1.1")
    parser.add_argument("patched", help="trace of the patched sources")
    arguments = parser.parse_args()
    release = read_trace(arguments.release)
    patched = read_trace(arguments.patched)

    # transfer by transfer
    faults = []
    if len(release) != len(patched):
        faults.append("%d ROIs in release 1.1, %d after the ECO" % (len(release), len(patched)))
    for position, ((edge, word), (eco_edge, eco_word)) in enumerate(zip(release, patched)):
        where = "ROI %d at edge %d" % (position, edge)
        if eco_edge != edge:
            faults.append("%s: at edge %d after the ECO" % (where, eco_edge))
        if (word ^ eco_word) & KEPT:
            faults.append("%s: bits 253:0 differ, %064x against %064x"
                          % (where, word & KEPT, eco_word & KEPT))
        if word >> SPARE or eco_word >> SPARE:
            faults.append("%s: bit 255 set" % where)
        if word >> FLAG & 1:
            faults.append("%s: bit 254 set in release 1.1" % where)
        if eco_word >> FLAG & 1 != z_edge(eco_word):
            faults.append("%s: bit 254 is %d, the z fields give %d"
                          % (where, eco_word >> FLAG & 1, z_edge(eco_word)))

    flagged = sum(word >> FLAG & 1 for edge, word in patched)
    if flagged == 0:
        faults.append("no ROI with bit 254 set after the ECO")

    print("ROIs          %d in release 1.1, %d after the ECO" % (len(release), len(patched)))
    print("bit 254 set   %d of %d after the ECO" % (flagged, len(patched)))
    for fault in faults[:SHOWN]:
        print("FAIL  " + fault)
    if len(faults) > SHOWN:
        print("FAIL  %d faults more" % (len(faults) - SHOWN))
    print("compare %s" % ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
