#!/usr/bin/env bash
# MLSE and correlator unit tests
set -u

if [ $# -ne 1 ]; then
  echo "usage: $0 OUTPUT_DIR" >&2
  exit 2
fi

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=$(mkdir -p "$1" && cd "$1" && pwd)
RTL=$ROOT/rtl
TESTS=$ROOT/tests/unit/mlse
UNITS="$RTL/eq_mlse_engine.sv $RTL/eq_mlse_lifo.sv $RTL/eq_mlse_llr.sv $RTL/eq_mlse.sv $RTL/eq_corr.sv"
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

# Record a run on bad vectors, which must fail
record_bad() {
  local name=$1 code=$2 log=$3
  local line
  line=$(grep -E "[0-9]+ passed, [0-9]+ failed" "$log" | tail -1)
  if [ "$code" -ne 0 ] && [ -n "$line" ] && ! echo "$line" | grep -q " 0 failed"; then
    passed=$((passed + 1))
    results+=("pass  $name: rejected, $line")
  else
    failed=$((failed + 1))
    results+=("FAIL  $name: not rejected, exit $code, ${line:-no count line}")
  fi
  echo "  $name: exit $code, ${line:-no count line}"
}

# Make vectors; a failed generator is a failed test
generate() {
  local name=$1
  shift
  if (cd "$ROOT" && python3 "$TESTS/gen_mlse_vectors.py" "$@") > "$OUT/gen_$name.log" 2>&1; then
    tail -1 "$OUT/gen_$name.log"
    return 0
  fi
  record "vectors $name" 1 "$OUT/gen_$name.log"
  return 1
}

# Build the bench for one package in Verilator
build() {
  local par=$1 package=$2
  echo "build PAR $par: verilator"
  verilator $VERILATOR_FLAGS --timescale 1ps/1ps --top-module tb_mlse -Mdir "$OUT/obj_p$par" \
    "$package" $UNITS "$TESTS/tb_mlse.sv" > "$OUT/build_p$par.log" 2>&1
}

# Run one vector file in both simulators
run_case() {
  local par=$1 package=$2 built=$3 name=$4 vectors=$5 plusargs=$6
  echo "$name: verilator"
  if [ "$built" -eq 0 ]; then
    "$OUT/obj_p$par/Vtb_mlse" +vectors="$vectors" $plusargs > "$OUT/$name.verilator.log" 2>&1
    record "$name verilator" $? "$OUT/$name.verilator.log"
  else
    record "$name verilator build" 1 "$OUT/build_p$par.log"
  fi
  echo "$name: four-state simulator"
  "$ROOT/tools/simulate.sh" tb_mlse 1 1ps/1ps "$package" $UNITS "$TESTS/tb_mlse.sv" \
    +vectors="$vectors" $plusargs > "$OUT/$name.four_state.log" 2>&1
  record "$name four-state" $? "$OUT/$name.four_state.log"
}

# Package copies at PAR = 8 and PAR = 4
for par in 8 4; do
  mkdir -p "$OUT/par$par"
  sed -E "s/localparam int PAR = [0-9]+;/localparam int PAR = $par;/" "$RTL/eq_pkg.sv" > "$OUT/par$par/eq_pkg.sv"
  grep -q "localparam int PAR = $par;" "$OUT/par$par/eq_pkg.sv" || { echo "cannot set PAR = $par"; exit 1; }
done

for par in 8 4; do
  package=$OUT/par$par/eq_pkg.sv
  build $par "$package"
  built=$?
  for seed in 1 2; do
    name=p${par}_s$seed
    if generate "$name" --par $par --seed $((seed + par)) --windows 80 --out "$OUT/$name.hex"; then
      run_case $par "$package" $built "$name" "$OUT/$name.hex" ""
      run_case $par "$package" $built "${name}_gated" "$OUT/$name.hex" "+gate"
    fi
  done
  name=p${par}_bad
  if generate "$name" --par $par --seed 7 --windows 20 --corrupt --out "$OUT/$name.hex"; then
    echo "$name: verilator, must fail"
    if [ $built -eq 0 ]; then
      "$OUT/obj_p$par/Vtb_mlse" +vectors="$OUT/$name.hex" > "$OUT/$name.verilator.log" 2>&1
      record_bad "$name verilator" $? "$OUT/$name.verilator.log"
    else
      record "$name verilator build" 1 "$OUT/build_p$par.log"
    fi
    echo "$name: four-state simulator, must fail"
    "$ROOT/tools/simulate.sh" tb_mlse 1 1ps/1ps "$package" $UNITS "$TESTS/tb_mlse.sv" \
      +vectors="$OUT/$name.hex" > "$OUT/$name.four_state.log" 2>&1
    record_bad "$name four-state" $? "$OUT/$name.four_state.log"
  fi
done

echo "mlse unit tests:"
printf '  %s\n' "${results[@]}"
echo "mlse unit tests: $passed passed, $failed failed"
[ $failed -eq 0 ]
