#!/bin/bash
set -uo pipefail

usage="usage: $0 [--level gsb_top|gsb_slice] [--modes 'func shift'] [--corners 'SS TT FF']
  [--sdc-dir DIR] [--netlist FILE] [--spef FILE] [--slice-netlist FILE] [--slice-spef FILE]
  [--out DIR] [--timeout SECONDS] [--threads N]"
level=gsb_top
modes="func shift"
corners="SS TT FF"
sdc_dir=flow/sdc
netlist=
spef=
slice_netlist=
slice_spef=
out=
limit=1800
threads=2
while (($# > 0)); do
  (($# >= 2)) || { echo "$usage"; exit 2; }
  case $1 in
    --level) level=$2 ;;
    --modes) modes=$2 ;;
    --corners) corners=$2 ;;
    --sdc-dir) sdc_dir=$(realpath -m "$2") ;;
    --netlist) netlist=$(realpath -m "$2") ;;
    --spef) spef=$(realpath -m "$2") ;;
    --slice-netlist) slice_netlist=$(realpath -m "$2") ;;
    --slice-spef) slice_spef=$(realpath -m "$2") ;;
    --out) out=$(realpath -m "$2") ;;
    --timeout) limit=$2 ;;
    --threads) threads=$2 ;;
    *) echo "$usage"; exit 2 ;;
  esac
  shift 2
done

# The SDCs source their helpers by paths from the project root.
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

fail() {
  echo "flat_timing: FAIL $*"
  echo "FLAT TIMING FAIL"
  exit 1
}

# inputs
results() {
  echo "$root/build/$1/results/asap7/$1/base"
}
netlist=${netlist:-$(results "$level")/6_final.v}
spef=${spef:-$(results "$level")/6_final.spef}
case $level in
  gsb_top)
    slice_netlist=${slice_netlist:-$(results gsb_slice)/6_final.v}
    slice_spef=${slice_spef:-$(results gsb_slice)/6_final.spef}
    netlists="$netlist $slice_netlist"
    inputs=("$netlist" "$spef" "$slice_netlist" "$slice_spef")
    block=gsb_slice ;;
  gsb_slice)
    netlists=$netlist
    inputs=("$netlist" "$spef")
    block= ;;
  *) echo "$usage"; exit 2 ;;
esac
for file in "${inputs[@]}"; do
  [ -s "$file" ] || fail "missing or empty input $file"
done

out=${out:-$root/build/flat_timing/$level}
mkdir -p "$out/liberty" || fail "cannot write $out"
rm -f "$out"/*.log "$out"/*.memory "$out"/*.unconstrained "$out"/*.timed "$out"/liberty/*.lib

# libraries
# The releases are those that the platform's corner lists name. The kit also holds a later
# SIMPLE RVT FF library, which the flow and sign-off don't read.
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
declare -A release=([AO]=211120 [INVBUF]=220122 [OA]=211120 [SEQ]=220123 [SIMPLE]=211120)
corner_libs() {
  local corner=$1 part vt files copy
  for part in AO INVBUF OA SEQ SIMPLE; do
    for vt in RVT LVT SLVT; do
      files=("$kit"/asap7sc7p5t_${part}_${vt}_${corner}_nldm_${release[$part]}.lib*)
      if ((${#files[@]} != 1)) || [ ! -s "${files[0]}" ]; then
        echo "flat_timing: FAIL no single $part $vt library for $corner in $kit" >&2
        return 1
      fi
      # OpenSTA passes no clock edge through an ICG whose enable or SE is held at 1, as SE
      # is in shift mode, which leaves the registers behind it untimed. The SEQ libraries
      # are read from a copy without that condition on the clock arcs.
      if [ $part = SEQ ]; then
        copy=$out/liberty/$(basename "${files[0]}" .gz)
        zcat -f "${files[0]}" | sed '/^ *timing_type : combinational/{n; s/^\( *\)when : "(ENA) + (!ENA \* SE)";$/\1/}' \
          > "$copy" || return 1
        echo -n "$copy "
      else
        echo -n "${files[0]} "
      fi
    done
  done
  for part in fakeregfile_64x64 fakeregfile_128x64; do
    [ -s "$kit/$part.lib" ] || { echo "flat_timing: FAIL no $kit/$part.lib" >&2; return 1; }
    echo -n "$kit/$part.lib "
  done
}

# sessions
summary_pattern="^flat_timing: $level [a-z]+ [A-Z]+ setup [-+][0-9.]+ ns tns -?[0-9.]+ ns hold [-+][0-9.]+ ns tns -?[0-9.]+ ns$"
rows=()
declare -A row_of
failed=0
for corner in $corners; do
  libs=$(corner_libs "$corner") || fail "no libraries for $corner"
  for mode in $modes; do
    log=$out/$mode.$corner.log
    sdc=$sdc_dir/$level.$mode.sdc
    started=$(date +%s)
    if [ -s "$sdc" ]; then
      FLAT_TIMING_LEVEL=$level FLAT_TIMING_MODE=$mode FLAT_TIMING_CORNER=$corner FLAT_TIMING_LIBS=$libs \
        FLAT_TIMING_NETLISTS=$netlists FLAT_TIMING_SPEF=$spef FLAT_TIMING_BLOCK=$block \
        FLAT_TIMING_BLOCK_SPEF=$slice_spef FLAT_TIMING_SDC=$sdc FLAT_TIMING_OUT=$out \
        /usr/bin/time -f %M -o "$out/$mode.$corner.memory" \
        timeout --kill-after=30 "$limit" sta -no_init -no_splash -threads "$threads" -exit scripts/flat_timing.tcl \
        > "$log" 2>&1
      status=$?
    else
      echo "flat_timing: FAIL no SDC $sdc" > "$log"
      status=2
    fi
    seconds=$(($(date +%s) - started))
    memory=$(tail -n 1 "$out/$mode.$corner.memory" 2>/dev/null)
    [[ $memory =~ ^[0-9]+$ ]] && memory=$((memory / 1024)) || memory=-

    summary=$(grep -E "$summary_pattern" "$log" | tail -n 1)
    read -r _ _ _ _ _ setup _ _ setup_tns _ _ hold _ _ hold_tns _ <<< "${summary:--}"
    if ((status == 124 || status == 137)); then
      result="timed out after $limit s"
    elif [ -z "$summary" ]; then
      result=$(grep -m 1 -E '^(flat_timing: FAIL|Error)' "$log" | sed 's/^flat_timing: FAIL //')
      result=${result:-no summary, exit $status}
    elif [[ $setup == -* || $hold == -* ]]; then
      result="negative slack"
    elif ((status != 0)); then
      result=$(grep -m 1 '^flat_timing: FAIL' "$log" | sed 's/^flat_timing: FAIL //')
      result=${result:-exit $status}
    else
      result=pass
    fi
    [ -n "$summary" ] || { setup=-; setup_tns=-; hold=-; hold_tns=-; }
    [ "$result" = pass ] || failed=1

    grep -E '^(flat_timing: |  [-+][0-9]|Error)' "$log"
    [ -n "$summary" ] || echo "flat_timing: $level $mode $corner $result (see $log)"
    row_of[$mode.$corner]=${#rows[@]}
    rows+=("$(printf '%-10s %-6s %-6s %9s %9s %9s %9s %6s %7s  %s' "$level" "$mode" "$corner" \
      "$setup" "$setup_tns" "$hold" "$hold_tns" "$seconds" "$memory" "$result")")
  done
done

# An endpoint that one mode leaves unconstrained passes only if another mode that was run
# times it, as at sign-off.
timed=$out/timed.all
cat "$out"/*.timed 2>/dev/null | LC_ALL=C sort -u > "$timed"
for list in "$out"/*.unconstrained; do
  [ -s "$list" ] || continue
  session=$(basename "$list" .unconstrained)
  missing=$(LC_ALL=C sort -u "$list" | LC_ALL=C comm -23 - "$timed")
  if [ -n "$missing" ]; then
    echo "flat_timing: FAIL $(wc -l <<< "$missing") endpoints unconstrained in $session and timed in no mode run:"
    sed 's/^/  /' <<< "$missing" | head -n 20
    index=${row_of[$session]}
    if [[ ${rows[index]} == *"  pass" ]]; then
      rows[index]="${rows[index]%  pass}  unconstrained endpoints"
    else
      rows[index]+=", unconstrained endpoints"
    fi
    failed=1
  else
    echo "flat_timing: the $(sort -u "$list" | wc -l) endpoints unconstrained in $session are timed in another mode"
  fi
done
rm -f "$timed"

# table
echo
printf '%-10s %-6s %-6s %9s %9s %9s %9s %6s %7s  %s\n' level mode corner setup tns hold tns seconds MB result
printf '%-10s %-6s %-6s %9s %9s %9s %9s %6s %7s\n' '' '' '' ns ns ns ns '' ''
printf '%s\n' "${rows[@]}"
echo "logs in $out"
if ((failed)); then
  echo "FLAT TIMING FAIL"
  exit 1
fi
echo "FLAT TIMING PASS"
