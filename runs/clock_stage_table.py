"""RST tables of the clock stages from two reports of flow/clock_stages.py

Reads one layout's slow and fast reports, each written with --register NAME
for the same register, and prints:

1. each stage along clk_a from the port to the mux output and on to that
   register, with its rise and fall delay and their difference at both
   corners, stage by stage and matched by name;
2. for each source, the distortion at the mux output and the least, mean and
   largest over the core register clock pins at both corners.

Exits 1 where the two reports' stages differ or a section is missing.
"""
import re
import sys

ROW = re.compile(r"^  (\S.*?)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([+-][\d.]+)\s+([+-][\d.]+)$")
SUMMARY = re.compile(r"^  (clk_a|clk_b|scan_clk)\s+([+-][\d.]+)\s+(\d+)\s+([+-][\d.]+)\s+([+-][\d.]+)\s+([+-][\d.]+)")


def fail(message):
    print(f"clock_stage_table: FAIL {message}")
    sys.exit(1)


def read(path):
    sections = {}
    summary = {}
    title = None
    with open(path) as report:
        for line in report:
            line = line.rstrip("\n")
            if re.match(r"^clk_a: ", line):
                title = line
                sections[title] = []
                continue
            match = SUMMARY.match(line)
            if match:
                summary[match.group(1)] = [float(match.group(i)) for i in (2, 4, 5, 6)]
                title = None
                continue
            match = ROW.match(line)
            if match and title is not None and not line.lstrip().startswith("stage"):
                sections[title].append((match.group(1).strip(), float(match.group(2)), float(match.group(3)),
                                        float(match.group(4))))
    return sections, summary


def section(sections, prefix, path):
    found = [title for title in sections if title.startswith(prefix) and " with the " not in title]
    if len(found) != 1:
        fail(f"{len(found)} sections '{prefix}' in {path}")
    return found[0], sections[found[0]]


def label(stage):
    stage = stage.replace(" (inverted)", ", inv.")
    stage = re.sub(r"_ASAP7_75t_SL", "", stage)
    stage = stage.replace("u_clk_mux.g_source[0].u_owner.u_gate.u_icg", "clk_a gate")
    return stage


def table(header, rows):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    if len(sys.argv) != 3:
        fail("usage: clock_stage_table.py SLOW_REPORT FAST_REPORT")
    slow, fast = (read(path) for path in sys.argv[1:])
    rows = []
    for prefix in ("clk_a: port to the mux output", "clk_a: mux output to the register "):
        _, slow_rows = section(slow[0], prefix, sys.argv[1])
        title, fast_rows = section(fast[0], prefix, sys.argv[2])
        if prefix.endswith("register "):
            slow_title = section(slow[0], prefix, sys.argv[1])[0]
            if slow_title.split(",")[0] != title.split(",")[0]:
                fail(f"the reports follow different registers: {slow_title} and {title}")
        if [row[0] for row in slow_rows] != [row[0] for row in fast_rows]:
            fail(f"the stages of '{prefix}' differ between the reports")
        for (stage, s_rise, s_fall, s_diff), (_, f_rise, f_fall, f_diff) in zip(slow_rows, fast_rows):
            rows.append((label(stage), f"{s_rise:.2f}", f"{s_fall:.2f}", f"{s_diff:+.2f}",
                         f"{f_rise:.2f}", f"{f_fall:.2f}", f"{f_diff:+.2f}"))
    slow_sum = sum(float(row[3]) for row in rows)
    fast_sum = sum(float(row[6]) for row in rows)
    rows.append(("sum at the register", "", "", f"{slow_sum:+.2f}", "", "", f"{fast_sum:+.2f}"))
    print(table(("stage", "SS rise", "SS fall", "SS diff", "FF rise", "FF fall", "FF diff"), rows))
    print()
    sums = []
    for source in ("clk_a", "clk_b", "scan_clk"):
        if source not in slow[1] or source not in fast[1]:
            fail(f"no summary row of {source}")
        s_out, s_min, s_mean, s_max = slow[1][source]
        f_out, f_min, f_mean, f_max = fast[1][source]
        sums.append((f"``{source}``", f"{s_out:+.2f}", f"{s_min:+.2f} / {s_mean:+.2f} / {s_max:+.2f}",
                     f"{f_out:+.2f}", f"{f_min:+.2f} / {f_mean:+.2f} / {f_max:+.2f}"))
    print(table(("source", "mux out, SS", "registers, SS: least / mean / largest", "mux out, FF",
                 "registers, FF: least / mean / largest"), sums))
    return 0


if __name__ == "__main__":
    sys.exit(main())
