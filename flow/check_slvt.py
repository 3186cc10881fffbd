# SLVT share of the slice's instances

import argparse
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    # Count the instances of the COMPONENTS section by flavour
    counts = {"L": 0, "R": 0, "SL": 0, "other": 0}
    physical = 0
    inside = False
    seen = False
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                seen = True
                continue
            if line.startswith("END COMPONENTS"):
                inside = False
                continue
            if not inside:
                continue
            match = COMPONENT.match(line)
            if not match:
                continue
            master = match.group(2)
            if PHYSICAL.match(master):
                physical += 1
                continue
            flavour = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
            counts[flavour.group(1) if flavour else "other"] += 1
    if not seen:
        print(f"check_slvt: FAIL no COMPONENTS section in {args.def_file}")
        return 1
    total = sum(counts.values())
    if total == 0:
        print("check_slvt: FAIL no instances")
        return 1

    # Hold the SLVT share to the limit
    share = 100.0 * counts["SL"] / total
    print(f"check_slvt: {total} instances without {physical} fill, decap and tap cells: "
          f"LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']} ({share:.1f}%), macros {counts['other']}")
    if share > args.limit:
        print(f"check_slvt: FAIL SLVT share {share:.1f}% over {args.limit:.0f}%")
        return 1
    print(f"check_slvt: PASS SLVT share {share:.1f}% within {args.limit:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
