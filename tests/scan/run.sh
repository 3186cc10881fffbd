#!/usr/bin/env bash
# Scan shift simulation of a netlist
set -u

if [ $# -ne 4 ]; then
  echo "usage: $0 OUTPUT_DIR NETLIST CHAINS CELL_MODELS" >&2
  exit 2
fi

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=$(mkdir -p "$1" && cd "$1" && pwd)
NETLIST=$2
CHAINS=$3
MODELS=$4

for file in "$NETLIST" "$CHAINS" "$MODELS"; do
  if [ ! -s "$file" ]; then
    echo "scan: FAIL missing $file"
    exit 1
  fi
done

# Chain lengths from the stitching record
lengths=()
while read -r word index key length rest; do
  if [ "$word" != chain ] || [ "$key" != length ]; then
    echo "scan: FAIL unreadable line in $CHAINS: $word $index $key $length $rest"
    exit 1
  fi
  lengths+=("+length$index=$length")
done < "$CHAINS"
if [ ${#lengths[@]} -ne 16 ]; then
  echo "scan: FAIL $CHAINS lists ${#lengths[@]} chains, not 16"
  exit 1
fi

# Models of the clock gates that the netlist uses
python3 "$ROOT/tests/icg_models.py" "$NETLIST" "$OUT/icg_models.v" || exit 1

# Simulate the netlist with the cell and macro models
echo "scan: simulating $NETLIST"
"$ROOT/tools/simulate.sh" tb_scan_shift 1 1ps/1ps \
  "$ROOT/tests/scan/tb_scan_shift.sv" "$NETLIST" "$MODELS" \
  "$ROOT"/tb/macros/*.sv "$OUT/icg_models.v" \
  "${lengths[@]}" +seed=1 > "$OUT/scan.log" 2>&1
code=$?
grep "^scan:\|^SCAN" "$OUT/scan.log"
if [ $code -ne 0 ] || ! grep -q "^SCAN PASS" "$OUT/scan.log"; then
  echo "scan: FAIL (exit $code), log in $OUT/scan.log"
  exit 1
fi
echo "scan: PASS"
