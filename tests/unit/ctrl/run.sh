#!/usr/bin/env bash
# Clock, reset and packet unit tests
set -u

if [ $# -ne 1 ]; then
  echo "usage: $0 OUTPUT_DIR" >&2
  exit 2
fi

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=$(mkdir -p "$1" && cd "$1" && pwd)
RTL=$ROOT/rtl
TESTS=$ROOT/tests/unit/ctrl
CELLS="$ROOT/tb/cells/ICGx2_ASAP7_75t_SL.sv $ROOT/tb/cells/AND2x2_ASAP7_75t_SL.sv $ROOT/tb/cells/NOR3x2_ASAP7_75t_SL.sv $ROOT/tb/cells/INVx8_ASAP7_75t_SL.sv"
MUX="$RTL/eq_sync.sv $RTL/eq_clk_gate.sv $RTL/eq_clk_owner.sv $RTL/eq_clk_mux.sv $CELLS"
PORTS="$RTL/eq_ingress.sv $RTL/eq_cfg.sv $RTL/eq_cfg_round.sv $RTL/eq_egress.sv"
VERILATOR_FLAGS="--binary --timing -j 2 -Wno-ZERODLY"
passed=0
failed=0
results=()

# Record one run from its exit code and its last count line
record() {
  local name=$1 code=$2 log=$3
  local line
  line=$(grep -E "[0-9]+ passed, [0-9]+ failed" "$log" | tail -1)
  if [ "$code" -eq 0 ] && [ -n "$line" ] && echo "$line" | grep -q " 0 failed"; then
    passed=$((passed + 1))
    results+=("pass  $name: $line")
  else
    failed=$((failed + 1))
    results+=("FAIL  $name: exit $code, ${line:-no count line}")
  fi
  echo "  $name: exit $code, ${line:-no count line}"
}

# Build and run one bench in Verilator and in the simulator
run_bench() {
  local name=$1 top=$2 timescale=$3 plusargs=$4
  shift 4
  local dir=$OUT/$name
  mkdir -p "$dir"
  echo "$name: verilator"
  if verilator $VERILATOR_FLAGS --timescale "$timescale" --top-module "$top" -Mdir "$dir/obj" "$@" \
      > "$dir/build.log" 2>&1; then
    "$dir/obj/V$top" +verilator+error+limit+1000 $plusargs > "$dir/verilator.log" 2>&1
    record "$name verilator" $? "$dir/verilator.log"
  else
    record "$name verilator build" 1 "$dir/build.log"
  fi
  echo "$name: four-state simulator"
  "$ROOT/tools/simulate.sh" "$top" 1 $timescale "$@" $plusargs > "$dir/four_state.log" 2>&1
  record "$name four-state" $? "$dir/four_state.log"
}

# Package copies at PAR = 8 and PAR = 4
for par in 8 4; do
  mkdir -p "$OUT/par$par"
  sed -E "s/localparam int PAR = [0-9]+;/localparam int PAR = $par;/" "$RTL/eq_pkg.sv" > "$OUT/par$par/eq_pkg.sv"
  grep -q "localparam int PAR = $par;" "$OUT/par$par/eq_pkg.sv" || { echo "cannot set PAR = $par"; exit 1; }
done

echo "vectors: PAR 8 and PAR 4"
(cd "$ROOT" && python3 "$TESTS/gen_ctrl_vectors.py" --par 8 --seed 1 --out "$OUT/ctrl_p8.hex") > "$OUT/gen_p8.log" 2>&1
gen8=$?
(cd "$ROOT" && python3 "$TESTS/gen_ctrl_vectors.py" --par 4 --seed 2 --out "$OUT/ctrl_p4.hex") > "$OUT/gen_p4.log" 2>&1
gen4=$?
tail -1 "$OUT/gen_p8.log"
tail -1 "$OUT/gen_p4.log"

run_bench clk_mux tb_clk_mux 1ps/100fs "+seed=1" $MUX "$TESTS/tb_clock_source.sv" "$TESTS/tb_clk_mux.sv"
run_bench reset tb_reset 1ps/100fs "+seed=1" "$RTL/eq_pkg.sv" $MUX "$RTL/eq_rst_sync.sv" $PORTS \
  "$TESTS/tb_clock_source.sv" "$TESTS/tb_reset.sv"
if [ $gen8 -eq 0 ]; then
  run_bench ctrl_p8 tb_ctrl 1ps/1ps "+vectors=$OUT/ctrl_p8.hex" "$OUT/par8/eq_pkg.sv" $PORTS "$TESTS/tb_ctrl.sv"
else
  record "ctrl_p8 vectors" 1 "$OUT/gen_p8.log"
fi
if [ $gen4 -eq 0 ]; then
  run_bench ctrl_p4 tb_ctrl 1ps/1ps "+vectors=$OUT/ctrl_p4.hex" "$OUT/par4/eq_pkg.sv" $PORTS "$TESTS/tb_ctrl.sv"
else
  record "ctrl_p4 vectors" 1 "$OUT/gen_p4.log"
fi

# Whole slice: needs every unit of the slice in rtl/
SLICE="$RTL/eq_pkg.sv $RTL/eq_tables_pkg.sv"
for file in "$RTL"/eq_*.sv; do
  case $(basename "$file") in
    eq_pkg.sv|eq_tables_pkg.sv) ;;
    *) SLICE="$SLICE $file" ;;
  esac
done
run_bench slice_ports tb_slice_ports 1ps/100fs "" $SLICE "$ROOT"/tb/macros/*.sv $CELLS \
  "$TESTS/tb_clock_source.sv" "$TESTS/tb_slice_ports.sv"

echo "ctrl unit tests:"
printf '  %s\n' "${results[@]}"
echo "ctrl unit tests: $passed passed, $failed failed"
[ $failed -eq 0 ]
