#!/usr/bin/env bash
# Mux output search and tree polarity on a rewritten cut
set -u

if [ $# -lt 5 ]; then
  echo "usage: $0 OUTPUT_DIR NETLIST SDF CELL_MODELS LEF..." >&2
  exit 2
fi

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=$(mkdir -p "$1" && cd "$1" && pwd)
NETLIST=$2
SDF=$3
MODELS=$4
shift 4
LEFS=("$@")
TESTS=$ROOT/tests/mux
failed=0

miss() {
  echo "mux output: FAIL $1"
  failed=1
}

# Cut the routed mux, with an OR3 or a NOR3 and inverter output
echo "mux output: cutting the routed mux out of $NETLIST"
lefs=()
for lef in "${LEFS[@]}"; do
  lefs+=(--lef "$lef")
done
mkdir -p "$OUT/routed"
python3 "$TESTS/cut_netlist.py" "$NETLIST" "${lefs[@]}" --registers 3 --out "$OUT/routed/mux_netlist.v" \
  --cells "$OUT/routed/cells.txt" --adapter "$OUT/routed/mux_dut.sv" --paths "$OUT/routed/paths.txt" \
  > "$OUT/routed/cut.log" || { cat "$OUT/routed/cut.log"; exit 1; }
python3 "$TESTS/cut_sdf.py" "$SDF" --cells "$OUT/routed/cells.txt" --models "$MODELS" --out "$OUT/routed/mux.sdf" \
  --timed-models "$OUT/routed/mux_cells.v" --paths "$OUT/routed/paths.txt" \
  --latencies "$OUT/routed/latencies.txt" >> "$OUT/routed/cut.log" || { cat "$OUT/routed/cut.log"; exit 1; }

# Rewrite the cut and run the whole check on it: variant, log
run_variant() {
  mkdir -p "$OUT/$1"
  rm -f "$2"
  python3 "$TESTS/nor_output.py" "$OUT/routed/mux_netlist.v" "$OUT/routed/mux.sdf" --variant "$1" \
    --out-netlist "$OUT/$1/eq_slice.v" --out-sdf "$OUT/$1/eq_slice.sdf" || return 2
  "$TESTS/run.sh" --seed 1 "$OUT/$1/check" netlist slow "$OUT/$1/eq_slice.v" "$OUT/$1/eq_slice.sdf" "$MODELS" \
    "${LEFS[@]}" > "$2" 2>&1
}

# NOR3 and inverter output: the inverter is the output, the root delay is passed
# and the register on the inverted branch is left out
echo "mux output: NOR3 and inverter output"
log=$OUT/nor-output/run.log
run_variant nor-output "$log"
[ $? -eq 2 ] && miss "could not rewrite the cut for nor-output"
grep "^cut_netlist: mux output\|inverted polarity\|shortest phase at\|learned latencies" "$log" 2>/dev/null
grep -q "^cut_netlist: mux output u_clk_mux.u_clk_out/Y (INVx[0-9a-z]*_ASAP7_75t_[A-Z]*), at the sources' polarity" "$log" ||
  miss "the output inverter was not taken as the mux output"
grep -q "^cut_netlist: core registers at the inverted polarity left out: 1, first u_root_check.inverted_flop$" \
  "$log" || miss "the register on the inverted branch was not left out"

# Check every root delay cell of the rewritten netlist, two at least: the
# inverter pairs and the string on the inverted clock
mapfile -t roots < <(awk '$2 ~ /^u_clk_root_([0-9]+_[ab]|chain_(in|out|[0-9]+))$/ { print $2 }' \
  "$OUT/nor-output/eq_slice.v" 2>/dev/null)
[ ${#roots[@]} -ge 2 ] || miss "no root delay in the rewritten netlist"
echo "mux output: ${#roots[@]} root delay cells in the rewritten netlist"
for cell in "${roots[@]}" u_clk_mux.u_clk_nor u_clk_mux.u_clk_out; do
  grep -q "^$cell " "$OUT/nor-output/check/cells.txt" 2>/dev/null || miss "$cell is not in the cut"
done
grep -q "^u_root_check.inverted_flop " "$OUT/nor-output/check/cells.txt" 2>/dev/null &&
  miss "the register on the inverted branch was kept"
sim_log=$OUT/nor-output/check/mux_netlist_slow_seed1.log
grep -q "^clock mux: 12 of 12 learned latencies checked" "$sim_log" 2>/dev/null ||
  miss "the mux output's latencies were not all checked"
if grep -q "in the SDF\|no latency learned\|partial core pulses\|at no source edge\|unknown\|edges against" \
  "$sim_log" 2>/dev/null; then
  miss "the simulation shows more than short phases"
fi

# A register on the NOR3's output too, which makes two mux cells drive the tree
echo "mux output: a second mux cell on the tree"
log=$OUT/two-outputs/run.log
run_variant two-outputs "$log"
code=$?
[ $code -eq 2 ] && miss "could not rewrite the cut for two-outputs"
grep "^cut_netlist: FAIL" "$log" 2>/dev/null
drivers="u_clk_mux.u_clk_nor (NOR3x[^)]*), u_clk_mux.u_clk_out (INVx[^)]*)"
if [ $code -eq 0 ] ||
  ! grep -q "^cut_netlist: FAIL 2 cells of the mux drive the core tree, exactly one wanted: $drivers$" "$log" \
    2>/dev/null; then
  miss "two mux cells on the tree were not refused"
fi

# The NOR3 as the mux output, inverted from the sources
echo "mux output: NOR3 output"
log=$OUT/inverted-output/run.log
run_variant inverted-output "$log"
code=$?
[ $code -eq 2 ] && miss "could not rewrite the cut for inverted-output"
grep "^cut_netlist: FAIL" "$log" 2>/dev/null
if [ $code -eq 0 ] ||
  ! grep -q "^cut_netlist: FAIL the mux output u_clk_mux.u_clk_nor/Y is inverted from clk_a" "$log" 2>/dev/null; then
  miss "the inverted mux output was not refused"
fi

if [ $failed -ne 0 ]; then
  echo "mux output: FAIL, logs in $OUT"
  exit 1
fi
echo "mux output: PASS the inverter output found at the sources' polarity, two outputs and an inverted output refused"
