"""Clock mux check summary over corners and seeds"""
import argparse
import re
import sys

SHORTEST = re.compile(r"^clock mux: shortest phase at the mux output ([\d.]+) ps \((high|low)\), "
                      r"at the register pins ([\d.]+) ps \((high|low)\), at the sources ([\d.]+) ps "
                      r"\(limit ([\d.]+)\)$")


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
    match = figures[0]
    return {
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
        limits.add(figures["limit"])
        rows.append((corner, figures))
        if figures["result"] != "PASS":
            failed += 1
        print(f"{corner:8}{seed:6}{phase(figures['output']):20}{phase(figures['pins']):20}"
              f"{figures['sources']:.2f} ps  {figures['result']}")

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
