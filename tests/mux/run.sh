#!/usr/bin/env bash
# Clock mux check on the RTL or on the routed netlist with delays
set -u

usage() {
  echo "usage: $0 [--seed N] OUTPUT_DIR rtl|rtl-broken|rtl-late-hold" >&2
  echo "       $0 [--seed N] OUTPUT_DIR netlist|netlist-broken CORNER NETLIST SDF CELL_MODELS LEF..." >&2
  exit 2
}

SEED=1
if [ "${1:-}" = --seed ]; then
  if [ $# -lt 2 ] || ! [[ $2 =~ ^[0-9]+$ ]]; then
    usage
  fi
  SEED=$2
  shift 2
fi
if [ $# -lt 2 ]; then
  usage
fi

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=$(mkdir -p "$1" && cd "$1" && pwd)
KIND=$2
RTL=$ROOT/rtl
TESTS=$ROOT/tests/mux
BENCH=("$TESTS/tb_mux_source.sv" "$TESTS/tb_mux_check.sv")
begin=$(date +%s)

case $KIND in
  rtl|rtl-broken|rtl-late-hold)
    GATE=$RTL/eq_clk_gate.sv
    OWNER=$RTL/eq_clk_owner.sv

    # A clock gate without its latch, which must fail
    if [ "$KIND" = rtl-broken ]; then
      sed 's/^  ICGx2_ASAP7_75t_SL u_icg (/  assign gclk = clk \& en;\n  ICGx2_ASAP7_75t_SL u_icg (/; s/\.GCLK(gclk)/.GCLK()/' \
        "$RTL/eq_clk_gate.sv" > "$OUT/eq_clk_gate.sv"
      if ! grep -q "assign gclk = clk & en;" "$OUT/eq_clk_gate.sv"; then
        echo "mux: FAIL could not take the latch out of the clock gate"
        exit 1
      fi
      GATE=$OUT/eq_clk_gate.sv
    fi

    # A hold that a peer's release clears only at the holder's next edge,
    # which must fail the watch on the AND ahead of each gate
    if [ "$KIND" = rtl-late-hold ]; then
      sed 's/always_ff @(posedge clk or negedge hold_clear_n) begin/always_ff @(posedge clk) begin/' \
        "$RTL/eq_clk_owner.sv" > "$OUT/eq_clk_owner.sv"
      if cmp -s "$RTL/eq_clk_owner.sv" "$OUT/eq_clk_owner.sv"; then
        echo "mux: FAIL could not make the hold's clear synchronous"
        exit 1
      fi
      OWNER=$OUT/eq_clk_owner.sv
    fi
    SOURCES=("$RTL/eq_sync.sv" "$GATE" "$OWNER" "$RTL/eq_clk_mux.sv" "$ROOT"/tb/cells/*.sv
      "$TESTS/mux_rtl_dut.sv" "$TESTS/tb_mux_rtl_hooks.sv" "$TESTS/tb_mux_clear_check.sv")
    PLUSARGS=(-G PINS=1)

    # Place each late change from the port edge, as the RTL has no delays
    for source in clk_a clk_b scan_clk; do
      PLUSARGS+=("+sample_offset_${source}_rate_sel=0" "+sample_offset_${source}_test_mode=0")
    done
    LABEL="$KIND, seed $SEED"
    ;;
  netlist|netlist-broken)
    if [ $# -lt 7 ]; then
      usage
    fi
    CORNER=$3
    NETLIST=$4
    SDF=$5
    MODELS=$6
    shift 6
    for file in "$NETLIST" "$SDF" "$MODELS" "$@"; do
      if [ ! -s "$file" ]; then
        echo "mux: FAIL missing $file"
        exit 1
      fi
    done
    LABEL="$KIND at the $CORNER corner, seed $SEED"

    # Cut the mux, its input logic and the tree to three core registers
    echo "mux: cutting the clock mux out of $NETLIST"
    lefs=()
    for lef in "$@"; do
      lefs+=(--lef "$lef")
    done
    python3 "$TESTS/cut_netlist.py" "$NETLIST" "${lefs[@]}" --registers 3 --out "$OUT/mux_netlist.v" \
      --cells "$OUT/cells.txt" --adapter "$OUT/mux_dut.sv" --paths "$OUT/paths.txt" || exit 1

    # Cut its delays and write timed cell models
    echo "mux: cutting the $CORNER corner delays out of $SDF"
    python3 "$TESTS/cut_sdf.py" "$SDF" --cells "$OUT/cells.txt" --models "$MODELS" \
      --out "$OUT/mux_$CORNER.sdf" --timed-models "$OUT/mux_cells.v" --paths "$OUT/paths.txt" \
      --latencies "$OUT/latencies_$CORNER.txt" --offsets "$OUT/offsets_$CORNER.txt" || exit 1
    sdf=$OUT/mux_$CORNER.sdf

    # The clk_b gate's enable flop made 30 ns slow, so that its gate is still
    # open when the next source opens its own, which must fail
    if [ "$KIND" = netlist-broken ]; then
      awk '/\(INSTANCE u_clk_mux\\\.g_source\\\[1\\\]\\\.u_owner\\\.gate_en/ { inside = 1 }
           inside && /\(IOPATH CLK QN / { sub(/\(IOPATH CLK QN .*/, "(IOPATH CLK QN (30000.00::30000.00) (30000.00::30000.00))"); inside = 0 }
           { print }' "$sdf" > "$OUT/mux_${CORNER}_broken.sdf"
      if cmp -s "$sdf" "$OUT/mux_${CORNER}_broken.sdf"; then
        echo "mux: FAIL could not slow the clk_b gate's enable"
        exit 1
      fi
      sdf=$OUT/mux_${CORNER}_broken.sdf
    fi
    pins=$(grep -c "assign core_clk" "$OUT/mux_dut.sv")
    SOURCES=("$OUT/mux_netlist.v" "$OUT/mux_cells.v" "$OUT/mux_dut.sv" "$TESTS/tb_mux_clear_check.sv")
    mapfile -t latencies < "$OUT/latencies_$CORNER.txt"
    mapfile -t offsets < "$OUT/offsets_$CORNER.txt"
    if [ ${#offsets[@]} -ne 6 ]; then
      echo "mux: FAIL ${#offsets[@]} sample offsets in $OUT/offsets_$CORNER.txt, 6 wanted"
      exit 1
    fi

    # Sweep the stopped-first and reselect items at half the RTL's density,
    # because they take most of the simulated time
    PLUSARGS=(-G "PINS=$pins" "+sdf=$sdf" +reset_grace=300 +acquire_window=300 +first_stop_steps=8 +grant_fine_steps=10
      +sdf_latencies "${latencies[@]}" "${offsets[@]}")
    ;;
  *)
    usage
    ;;
esac

# Simulate, for at most MUX_TIME_LIMIT seconds
log=$OUT/mux_${KIND}${CORNER:+_$CORNER}_seed$SEED.log
limit=${MUX_TIME_LIMIT:-1200}
echo "mux: simulating the $LABEL"
start=$(date +%s)
timeout "$limit" "$ROOT/tools/mux_sim.sh" tb_mux_check $SEED "${BENCH[@]}" "${SOURCES[@]}" "${PLUSARGS[@]}" +seed=$SEED \
  > "$log" 2>&1
code=$?
grep "^clock mux:\|^MUX" "$log" | grep -v " learned "
if [ $code -eq 124 ]; then
  echo "mux: the simulation ran past $limit s and was stopped"
fi
echo "mux: simulation took $(( $(date +%s) - start )) s"
if [ $code -ne 0 ] || ! grep -q "^MUX PASS" "$log"; then
  echo "mux: FAIL $LABEL (exit $code) after $(( $(date +%s) - begin )) s, log in $log"
  exit 1
fi
echo "mux: PASS $LABEL after $(( $(date +%s) - begin )) s"
