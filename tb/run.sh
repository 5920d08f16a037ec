#!/bin/bash
# Build the testbench with Verilator and run every line of tb/runs.txt.
# Usage: tb/run.sh [pattern]   (runs whose plusargs contain pattern, default all)
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/tb
threads=${THREADS:-4}
pattern=${1:-}
mkdir -p "$build"
cd "$root" || exit 1

# The kit has Verilog for ICGx1_ASAP7_75t_R only, and its timing-check nets are left undriven
# under Verilator, so the clock gate is simulated from this model of the cell's function.
cat > "$build/icg_model.v" <<'EOF'
`timescale 1ns/1ps
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF

files=(rtl/gsb_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/gsb_pkg.sv ] || files+=("$file")
done
files+=(rtl/model/*.v "$build/icg_model.v" tb/gsb_tb.sv)

# Runs given +sync_late take the synchronizer model tb/gsb_sync_skew.sv in place of rtl/gsb_sync.sv.
skew_files=()
for file in "${files[@]}"; do
  [ "$file" = rtl/gsb_sync.sv ] && file=tb/gsb_sync_skew.sv
  skew_files+=("$file")
done

build_bench() {
  local obj=$1
  shift
  echo "building the bench in $build/$obj"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -j "$threads" \
      -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module gsb_tb --Mdir "$build/$obj" -o gsb_tb \
      "$@" > "$build/$obj.log" 2>&1; then
    grep -m 5 '%Error' "$build/$obj.log" || tail -20 "$build/$obj.log"
    echo "build failed, see $build/$obj.log"
    exit 1
  fi
}

mapfile -t runs < <(grep -v -E '^\s*(#|$)' tb/runs.txt | grep -F -e "$pattern")
build_bench obj "${files[@]}"
if printf '%s\n' "${runs[@]}" | grep -q -- '+sync_late='; then
  build_bench obj_skew "${skew_files[@]}"
fi

# one run: its last line before Verilator's own report must be BENCH PASS
run_one() {
  local args=$1
  local name log last obj=obj
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  log=$build/run.$name.log
  case $args in
    *+sync_late=*) obj=obj_skew ;;
  esac
  "$build/$obj/gsb_tb" +verilator+seed+1 $args +period_ns=1.176 > "$log" 2>&1
  local code=$?
  last=$(grep -v -E '^- |^FIGURE |^$' "$log" | tail -1)
  local cpu
  cpu=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log" | tail -1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    printf '%-44s PASS %8s s\n' "$name" "${cpu:-?}" > "$log.verdict"
  else
    printf '%-44s FAIL %8s s  %s\n' "$name" "${cpu:-?}" "$(grep -m 1 'BENCH FAIL' "$log" || echo "$last")" \
      > "$log.verdict"
  fi
}

running=0
for args in "${runs[@]}"; do
  run_one "$args" &
  running=$((running + 1))
  if [ $running -ge "$threads" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

failed=0
total=0
for args in "${runs[@]}"; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  verdict=$build/run.$name.log.verdict
  cat "$verdict"
  grep -q ' PASS ' "$verdict" || failed=$((failed + 1))
  cpu=$(awk '{print $3}' "$verdict")
  total=$(awk -v a="$total" -v b="$cpu" 'BEGIN { if (b ~ /^[0-9.]+$/) a += b; print a }')
done
echo "${#runs[@]} runs, $failed failed, $total s of simulation"
[ "$failed" -eq 0 ] && [ "${#runs[@]}" -gt 0 ]
