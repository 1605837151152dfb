#!/usr/bin/env python3
# ===========================================================================
# vt_share.py : threshold voltage mix of a netlist or DEF
# ===========================================================================

import argparse
import collections
import re
import sys

VT_SUFFIX = {"_R": "RVT", "_L": "LVT", "_SL": "SLVT"}


def cell_masters(path):
    text = open(path).read()
    if path.endswith(".def"):
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
        return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+|fakeram\w*)\s+\S+\s*\(", text, re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="netlist (.v) or placed DEF")
    parser.add_argument("--max-pct", type=float, default=25.0)
    args = parser.parse_args()

    counts = collections.Counter()
    for master in cell_masters(args.design):
        match = re.search(r"_ASAP7_75t(_SL|_R|_L)$", master)
        if match is None:
            continue
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        counts[VT_SUFFIX[match.group(1)]] += 1

    total = sum(counts.values())
    if total == 0:
        sys.exit(f"vt_share: no standard cells found in {args.design}")
    share = 100.0 * counts["SLVT"] / total
    print(f"cells {total}  RVT {counts['RVT']}  LVT {counts['LVT']}  SLVT {counts['SLVT']}  "
          f"SLVT share {share:.1f}% (limit {args.max_pct:.0f}%)")
    if share > args.max_pct:
        sys.exit(f"vt_share: SLVT share {share:.1f}% is over {args.max_pct:.0f}%")


if __name__ == "__main__":
    main()
