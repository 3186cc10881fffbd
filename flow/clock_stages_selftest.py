"""Self-test of the clock stage report on broken copies of an SDF

1. The mux output inverter's falling delay made 5 ps longer: the distortion
   of clk_a at the mux output must grow by 5 ps (within 0.01 ps).
2. The wire to one core register's clock pin taken out: the report must fail.
"""
import re
import subprocess
import sys
from pathlib import Path

REPORT = Path(__file__).with_name("clock_stages.py")


def run(sdf, out):
    result = subprocess.run([sys.executable, str(REPORT), str(sdf), "--corner", "selftest"],
                            capture_output=True, text=True)
    out.write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout


def mux_out(text):
    match = re.search(r"^\s+clk_a\s+([+-][\d.]+)", text, re.M)
    if not match:
        print("clock_stages_selftest: FAIL no clk_a row in the report")
        sys.exit(1)
    return float(match.group(1))


def main():
    sdf, folder = Path(sys.argv[1]), Path(sys.argv[2])
    folder.mkdir(parents=True, exist_ok=True)
    status, text = run(sdf, folder / "original.rpt")
    if status != 0:
        print("clock_stages_selftest: FAIL the report fails on the original SDF")
        return 1
    original = mux_out(text)

    # Case 1: the output inverter's falling delay 5 ps longer
    slower = folder / "slower_output.sdf"
    found = False
    with open(sdf) as src, open(slower, "w") as dst:
        instance = None
        for line in src:
            stripped = line.strip()
            if stripped.startswith("(INSTANCE"):
                instance = stripped
            if instance == r"(INSTANCE u_clk_mux\.u_clk_out)" and stripped.startswith("(IOPATH A Y"):
                values = re.findall(r"\(([^()]*)\)", stripped[len("(IOPATH A Y"):])
                low, high = values[1].split("::")
                line = line.replace(f"({values[1]})", f"({float(low) + 5:.2f}::{float(high) + 5:.2f})")
                found = True
            dst.write(line)
    if not found:
        print("clock_stages_selftest: FAIL no delay of the output inverter in the SDF")
        return 1
    status, text = run(slower, folder / "slower_output.rpt")
    slower.unlink()
    if status != 0 or abs(mux_out(text) - original - 5.0) > 0.01:
        print(f"clock_stages_selftest: FAIL a 5 ps slower falling output gave {mux_out(text) if status == 0 else 'no report'}"
              f" against {original:+.2f} ps")
        return 1
    print(f"clock_stages_selftest: PASS a 5 ps slower falling output moved the mux output from "
          f"{original:+.2f} to {mux_out(text):+.2f} ps")

    # Case 2: one core register's clock wire taken out
    cut = folder / "cut_wire.sdf"
    removed = None
    with open(sdf) as src, open(cut, "w") as dst:
        for line in src:
            if removed is None and line.lstrip().startswith("(INTERCONNECT") and "$_DFF" in line \
                    and re.search(r"\.CLK\s", line) and "u_clk_mux" not in line:
                removed = line.strip()
                continue
            dst.write(line)
    if removed is None:
        print("clock_stages_selftest: FAIL no register clock wire found to take out")
        return 1
    status, text = run(cut, folder / "cut_wire.rpt")
    cut.unlink()
    if status == 0:
        print(f"clock_stages_selftest: FAIL the report passed without {removed}")
        return 1
    print(f"clock_stages_selftest: PASS the report failed without {removed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
