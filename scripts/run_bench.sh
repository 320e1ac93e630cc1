#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."
design=${DESIGN:-designs/inula_pma.json}
jobs=${JOBS:-4}
out=${BENCH_OUT:-build/bench}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out/logs"

# Sources and runs, as the sign-off reads them
python3 - "$design" > "$out/bench.env" <<'PY'
import json, shlex, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
period = design["clocks"][0]["period_ns"]
print("files=(" + " ".join(shlex.quote(f) for f in design["files"] + bench["files"]) + ")")
print("bench_top=" + shlex.quote(bench["top"]))
print("runs=(" + " ".join(shlex.quote(p + f" +period_ns={period}") for p in bench["plusargs"]) + ")")
PY
source "$out/bench.env"

# Build, with the tile port checks that the sign-off's own build leaves out
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --timescale 1ns/1ps --top-module "$bench_top" +define+FUNCTIONAL +define+TILE_PROBES \
  --Mdir "$out/obj" -o bench --build-jobs "$jobs" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "${files[@]}" > "$out/logs/build.log" 2>&1 || { tail -30 "$out/logs/build.log"; exit 1; }

# Runs, a few at a time
run_one() {
  local name=$1 args=$2 start end
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/bench" $args > "$out/logs/$name.log" 2>&1 || true
  end=$(date +%s.%N)
  printf '%-12s %6.1f s  %s\n' "$name" "$(echo "$end - $start" | bc)" "$(grep -v '^- ' "$out/logs/$name.log" | tail -n 1)"
}

: > "$out/logs/summary.txt"
for args in "${runs[@]}"; do
  name=$(sed -E 's/.*\+test=([^ ]+).*/\1/' <<< "$args")
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
  run_one "$name" "$args" >> "$out/logs/summary.txt" &
done
wait
sort "$out/logs/summary.txt"

passed=$(grep -c 'BENCH PASS$' "$out/logs/summary.txt" || true)
total=${#runs[@]}
echo "$passed passed, $((total - passed)) failed"
[ "$passed" -eq "$total" ]
