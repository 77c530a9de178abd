#!/usr/bin/env python3
# The hold case's layout with the parasitics of one top net, which has a load, left out of the top's files.
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flat_timing_hold_miss as case

if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: tests/cases/flat_timing_unannotated.py FOLDER")
    folder = sys.argv[1]
    case.write(os.path.join(folder, "case.sdc"), case.SDC)
    top = case.top_spef()
    start = top.index("*D_NET launched")
    end = top.index("*END", start) + len("*END\n")
    top = top[:start] + top[end:]
    for level, netlist, spef in (("l1_bank", case.BANK_NETLIST, case.bank_spef()), ("tillite_l1", case.TOP_NETLIST, top)):
        case.write(os.path.join(folder, level, "layout", "final.v"), netlist)
        for corner in ("SS", "FF"):
            case.write(os.path.join(folder, level, "parasitics", f"{corner}.spef"), spef)
