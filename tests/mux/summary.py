"""Clock mux check summary over corners and seeds"""
import argparse
import re
import sys

ITEM = re.compile(r"^clock mux: item (.+?): (\d+) of (\d+) passed")
ITEMS = ("power-up resets", "owners stopped high, then a reset", "sources fresh from reset",
         "double changes with the middle source stopped", "double changes with the first source stopped",
         "rate clock stopped after leaving test mode, then selected again",
         "double changes with a late first sample")
HEADINGS = ("power-up", "stop high", "fresh", "double", "first stop", "reselect", "late first")
WATCH = re.compile(r"^clock mux: gate clock input changes: (\d+), (\d+) with the enable high or the gate open")
SHORTEST = re.compile(r"^clock mux: shortest phase at the mux output ([\d.]+) ps \((high|low)\), "
                      r"at the register pins ([\d.]+) ps \((high|low)\), at the sources ([\d.]+) ps "
                      r"\(limit ([\d.]+)\)$")
OFFSETS = re.compile(r"^clock mux: sample offsets, rate_sel/test_mode: clk_a (-?[\d.]+/-?[\d.]+), "
                     r"clk_b (-?[\d.]+/-?[\d.]+), scan_clk (-?[\d.]+/-?[\d.]+) ps ")


def read_log(path):
    """Shortest phases and result of one run, or the reason they cannot be read."""
    try:
        with open(path) as log:
            lines = log.read().splitlines()
    except OSError as error:
        return None, f"no log ({error.strerror})"
    figures = [SHORTEST.match(line) for line in lines if line.startswith("clock mux: shortest phase")]
    if len(figures) != 1 or figures[0] is None:
        return None, "no line of shortest phases"
    results = [line for line in lines if line in ("MUX PASS", "MUX FAIL")]
    if len(results) != 1:
        return None, "no result line"
    items = {}
    for line in lines:
        item = ITEM.match(line)
        if item:
            items[item.group(1)] = (int(item.group(2)), int(item.group(3)))
    missing = [name for name in ITEMS if name not in items]
    if missing:
        return None, f"no line for the item {missing[0]}"
    watch = [WATCH.match(line) for line in lines if line.startswith("clock mux: gate clock input changes:")]
    if len(watch) != 1:
        return None, "no line for the gate clock inputs"
    offsets = [OFFSETS.match(line) for line in lines if line.startswith("clock mux: sample offsets")]
    if len(offsets) != 1 or offsets[0] is None:
        return None, "no line of sample offsets"
    match = figures[0]
    return {
        "items": [items[name] for name in ITEMS],
        "watch": (int(watch[0].group(1)), int(watch[0].group(2))) if watch[0] else None,
        "offsets": offsets[0].groups(),
        "output": (float(match.group(1)), match.group(2)),
        "pins": (float(match.group(3)), match.group(4)),
        "sources": float(match.group(5)),
        "limit": float(match.group(6)),
        "result": results[0].split()[1],
    }, None


def phase(value):
    return f"{value[0]:.2f} ps ({value[1]})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("CORNER", "SEED", "LOG"))
    args = parser.parse_args()

    rows = []
    failed = 0
    limits = set()
    print(f"{'corner':8}{'seed':6}{'mux output':20}{'register pins':20}{'sources':11}result")
    for corner, seed, path in args.run:
        figures, problem = read_log(path)
        if figures is None:
            failed += 1
            print(f"{corner:8}{seed:6}{'-':20}{'-':20}{'-':11}FAIL {problem}: {path}")
            continue
        figures["path"] = path
        limits.add(figures["limit"])
        rows.append((corner, figures))
        if figures["result"] != "PASS":
            failed += 1
        print(f"{corner:8}{seed:6}{phase(figures['output']):20}{phase(figures['pins']):20}"
              f"{figures['sources']:.2f} ps  {figures['result']}")

    # Directed items and the watch on the gate clock inputs of each run
    print(f"{'corner':8}{'seed':6}" + "".join(f"{heading:12}" for heading in HEADINGS) + "gate clock inputs")
    for corner, seed, path in args.run:
        figures = next((figures for name, figures in rows if name == corner and figures["path"] == path), None)
        if figures is None:
            continue
        counts = [f"{passed}/{total}" for passed, total in figures["items"]]
        watch = figures["watch"]
        print(f"{corner:8}{seed:6}" + "".join(f"{count:12}" for count in counts)
              + (f"{watch[0]} changes, {watch[1]} wrong" if watch else "not watched"))

    # Sample offsets of the late changes in each run
    print(f"{'corner':8}{'seed':6}sample offsets, rate_sel/test_mode")
    for corner, seed, path in args.run:
        figures = next((figures for name, figures in rows if name == corner and figures["path"] == path), None)
        if figures is None:
            continue
        print(f"{corner:8}{seed:6}" + ", ".join(f"{name} {pair}" for name, pair in
                                                zip(("clk_a", "clk_b", "scan_clk"), figures["offsets"])) + " ps")

    # Shortest over all seeds of each corner
    for corner in dict.fromkeys(corner for corner, _, _ in args.run):
        runs = [figures for name, figures in rows if name == corner]
        if not runs:
            continue
        passed = sum(figures["result"] == "PASS" for figures in runs)
        total = sum(name == corner for name, _, _ in args.run)
        print(f"{corner:8}{'all':6}{phase(min(figures['output'] for figures in runs)):20}"
              f"{phase(min(figures['pins'] for figures in runs)):20}"
              f"{min(figures['sources'] for figures in runs):.2f} ps  {passed} of {total} passed")
    if len(limits) > 1:
        print(f"clock mux summary: FAIL the runs give different limits: {sorted(limits)}")
        return 1
    print(f"clock mux summary: {len(args.run) - failed} of {len(args.run)} runs passed"
          + (f" (limit {limits.pop()} ps)" if limits else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
