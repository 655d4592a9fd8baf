#!/usr/bin/env python3
"""Share of SLVT cells among the logic cells of a placed or routed DEF."""

import argparse
import gzip
import re
import sys

KIT_CELL = re.compile(r"_ASAP7_75t_(L|SL|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def read_masters(path):
    opener = gzip.open if path.endswith(".gz") else open
    masters = []
    declared = None
    with opener(path, "rt") as handle:
        for line in handle:
            text = line.strip()
            if declared is None:
                if text.startswith("COMPONENTS "):
                    declared = int(text.split()[1])
                continue
            if text.startswith("END COMPONENTS"):
                break
            if text.startswith("+") or not text:
                continue
            match = COMPONENT.match(text)
            if not match:
                raise SystemExit(f"vt share: unparsed component line: {text[:80]}")
            masters.append(match.group(2))
    if declared is None or len(masters) != declared:
        raise SystemExit(f"vt share: {path} declares {declared} components, {len(masters)} read")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--limit", type=float, required=True, help="percent")
    parser.add_argument("--name", required=True)
    args = parser.parse_args()

    masters = read_masters(args.def_file)
    logic = [m for m in masters if KIT_CELL.search(m) and not PHYSICAL.match(m)]
    slvt = sum(1 for m in logic if m.endswith("_ASAP7_75t_SL"))
    blocks = len(masters) - sum(1 for m in masters if KIT_CELL.search(m))
    if not logic:
        print(f"VT SHARE FAIL {args.name}: no logic cells in {args.def_file}")
        return 1
    share = 100.0 * slvt / len(logic)
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"VT SHARE {verdict} {args.name}: {slvt} of {len(logic)} logic cells are SLVT "
          f"({share:.2f}%, limit {args.limit:g}%); {blocks} macro or block instances not counted")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
