#!/usr/bin/env bash
# Equivalence of a layout netlist with the RTL
set -euo pipefail

if [ $# -ne 4 ]; then
  echo "usage: $0 WORK_DIR NETLIST REFERENCE_DIR STAGES_DIR" >&2
  exit 2
fi
work_dir=$1
netlist=$2
reference_dir=$3
stages_dir=$4
tools_dir=$(cd "$(dirname "$0")" && pwd)

: "${EQUIV_LIBS:?}" "${EQUIV_CLOCKS:?}"
threads=${EQUIV_THREADS:-4}
wall_s=${EQUIV_WALL_S:-1800}
rss_gb=${EQUIV_RSS_GB:-16}

# Clear the last run, so that no old report is read
mkdir -p "$work_dir"
work_dir=$(realpath "$work_dir")
rm -rf "$work_dir/in" "$work_dir/job.yaml" "$work_dir/report.json" "$work_dir/eqcheck.log" "$work_dir/eqcheck.out"

# Check the inputs
# Exit 5 marks a run that could not start, as the checker's own exit 5 does.
for file in "$netlist" "$reference_dir/eq_slice_ref.v" "$reference_dir/eq_slice_ref.v.boxes" "$stages_dir/ladder.txt"; do
  if [ ! -f "$file" ]; then
    echo "equiv: FAIL missing $file"
    exit 5
  fi
done

# Lay out the inputs one folder below the resolved working folder
# The checker refuses paths through a symbolic link (build/ often is one) and inputs in its own folder.
mkdir -p "$work_dir/in"
cp "$reference_dir/eq_slice_ref.v" "$reference_dir/eq_slice_ref.v.boxes" "$work_dir/in/"
cp -r "$(realpath "$stages_dir")" "$work_dir/in/stages"

# Take the scan outputs off the netlist, as off the reference
echo "equiv: netlist $netlist"
python3 "$tools_dir/remove_outputs.py" "$netlist" --top eq_slice --port scan_out -o "$work_dir/in/eq_slice.v" || exit 5

# Write the job
liberty=""
for lib in $EQUIV_LIBS; do
  liberty="$liberty${liberty:+, }'$lib'"
done
clocks=""
for clock in $EQUIV_CLOCKS; do
  clocks="$clocks${clocks:+, }'$clock'"
done
sed -e "s|@LIBERTY@|$liberty|" -e "s|@CLOCKS@|$clocks|" -e "s|@THREADS@|$threads|" \
  -e "s|@WALL_S@|$wall_s|" -e "s|@RSS_GB@|$rss_gb|" "$tools_dir/equiv_job.yaml" > "$work_dir/job.yaml"
if grep -q "@[A-Z_]*@" "$work_dir/job.yaml"; then
  echo "equiv: FAIL unfilled field in $work_dir/job.yaml"
  exit 5
fi

# Run the check
echo "equiv: clocks $EQUIV_CLOCKS, $threads threads, at most $wall_s s and $rss_gb GB"
start=$(date +%s)
status=0
(cd "$work_dir" && eqcheck --config job.yaml) > "$work_dir/eqcheck.out" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
grep "Verdict:" "$work_dir/eqcheck.out" || tail -n 5 "$work_dir/eqcheck.out"

# Only exit 0 is a pass, and its report must agree
case $status in
  0)
    if ! python3 - "$work_dir/report.json" <<'PYTHON'
import json, sys
report = json.load(open(sys.argv[1]))
counted = report["counted"]
print(f"equiv: {counted['outputs_compared']} outputs and {counted['box_pins_compared']} macro pins compared, "
      f"{report['resources']['peak_rss_mb']} MB peak")
sys.exit(0 if report["verdict"] == "EQUIVALENT" and counted["outputs_compared"] > 0 else 1)
PYTHON
    then
      echo "equiv: FAIL exit 0 without an equivalent verdict in $work_dir/report.json"
      exit 5
    fi
    echo "equiv: PASS in $seconds s"
    ;;
  1) echo "equiv: FAIL not equivalent, after $seconds s (differences in $work_dir/report.json)" ;;
  2) echo "equiv: FAIL no answer, after $seconds s" ;;
  *) echo "equiv: FAIL the check could not run (exit $status), see $work_dir/eqcheck.out" ;;
esac
exit $status
