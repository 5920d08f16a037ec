#!/usr/bin/env bash
# usage: scripts/check_views.sh [--threads N] [--build DIR] VIEWS
set -uo pipefail

threads=1
build=build
while [ $# -gt 1 ]; do
  case $1 in
    --threads) threads=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    *) break ;;
  esac
done
if [ $# -ne 1 ]; then
  echo "usage: scripts/check_views.sh [--threads N] [--build DIR] VIEWS" >&2
  exit 2
fi
views=${1%/}
logs=${views}_check
python=${PYTHON:-python3}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_HOME=$flow_home
rm -rf "$logs"
mkdir -p "$logs"
failed=0

# A session passes when it exits 0, prints no FAIL and logs no error or warning other than the kit
# Liberty's own STA-1212 lines.
session() {
  local name=$1
  shift
  local log=$logs/$name.log
  "$@" > "$log" 2>&1
  local status=$?
  local unexpected
  unexpected=$(grep -E '(\[ERROR|^Error|\[WARNING|^Warning)' "$log" \
    | grep -v -E "^(\[WARNING STA-1212\]|Warning 1212:) $flow_home/platforms/asap7/lib/" | head -n 3)
  grep -E '^(PASS|FAIL|  )' "$log" | sed "s/^/$name: /"
  if [ $status -ne 0 ] || [ -n "$unexpected" ] || grep -q '^FAIL' "$log"; then
    [ -n "$unexpected" ] && printf '%s\n' "$unexpected" | sed "s/^/$name: /"
    if [ $status -ne 0 ] && ! grep -q '^FAIL' "$log"; then
      tail -n 3 "$log" | sed "s/^/$name: exit $status: /"
    fi
    echo "FAIL $name, see $log"
    failed=1
  fi
}

for level in gsb_slice gsb_top; do
  dir=$views/$level
  odb=$build/$level/results/asap7/$level/base/6_final.odb
  for file in "$odb" $dir/$level.{gds,lef,v,spef} $dir/${level}_{slow,typical,fast}.lib $dir/$level.{func,shift}.sdc; do
    if [ ! -s "$file" ]; then
      echo "FAIL $level: $file is missing or empty"
      failed=1
    fi
  done

  session $level.layout env CHECK_STEP=layout CHECK_LEVEL=$level CHECK_VIEWS=$dir CHECK_ODB=$odb \
    CHECK_FACTS=$logs/$level.facts openroad -no_init -exit -threads "$threads" scripts/check_views.tcl
  if [ -s "$logs/$level.facts" ]; then
    session $level.gds "$python" scripts/check_views_gds.py $level $dir "$logs/$level.facts"
  else
    echo "FAIL $level.gds: the layout session wrote no facts to compare with"
    failed=1
  fi
  session $level.models env CHECK_STEP=models CHECK_LEVEL=$level CHECK_VIEWS=$dir \
    sta -no_init -exit -threads "$threads" scripts/check_views.tcl
  for corner in slow typical fast; do
    session $level.$corner.func env CHECK_STEP=timing CHECK_LEVEL=$level CHECK_VIEWS=$dir CHECK_CORNER=$corner \
      CHECK_MODE=func sta -no_init -exit -threads "$threads" scripts/check_views.tcl
  done
  session $level.slow.shift env CHECK_STEP=timing CHECK_LEVEL=$level CHECK_VIEWS=$dir CHECK_CORNER=slow \
    CHECK_MODE=shift sta -no_init -exit -threads "$threads" scripts/check_views.tcl
done

if [ $failed -ne 0 ]; then
  echo "check_views: FAIL"
  exit 1
fi
echo "check_views: PASS"
