#!/usr/bin/env bash
# Prints the content sums of what one flow stage of one level reads: the shared part of the level's
# configuration and the sections of the stage, the flow scripts that those sections name (and the scripts
# that these source), and the files given after the stage.
# usage: scripts/stage_sum.sh LEVEL STAGE [FILE...]
set -euo pipefail

level=$1
stage=$2
shift 2
config=flow/$level/config.mk
test -f "$config" || { echo "stage_sum: no $config" >&2; exit 1; }

# sections of config.mk by stage
headers='design|memories|libraries and corners|electrical repair|synthesis|floorplan|placement|timing repair, from the tree on|clock tree|routing|hold repair on the routed top|final report'
case $stage in
  synth) sections='synthesis' ;;
  floorplan) sections='floorplan' ;;
  global_place | place) sections='placement' ;;
  cts) sections='timing repair, from the tree on|clock tree' ;;
  route) sections='timing repair, from the tree on|routing' ;;
  eco) sections='timing repair, from the tree on|hold repair on the routed top' ;;
  final) sections='final report' ;;
  abstract | views) sections='all' ;;
  *) echo "stage_sum: unknown stage $stage" >&2; exit 1 ;;
esac

# The part ahead of the first stage's header is shared by every stage.
part=$(awk -v headers="^# ($headers)\$" -v sections="^($sections)\$" '
  $0 ~ headers { name = substr($0, 3) }
  sections == "^(all)$" || name ~ /^(|design|memories|libraries and corners|electrical repair)$/ || name ~ sections { print }
' "$config")
test -n "$part" || { echo "stage_sum: $config has no part for $stage" >&2; exit 1; }
printf '%s  %s\n' "$(printf '%s\n' "$part" | sha256sum | cut -d' ' -f1)" "$config[$stage]"

# scripts named in the part, and the ones they source by name
scripts=$(printf '%s\n' "$part" | grep -o '$(FLOW_SCRIPTS)/[A-Za-z0-9_.]*' | sed 's|^$(FLOW_SCRIPTS)/|flow/scripts/|' | sort -u || true)
sourced=""
for script in $scripts; do
  test -f "$script" || { echo "stage_sum: $config names $script, which is missing" >&2; exit 1; }
  for other in flow/scripts/*; do
    if [ "$other" != "$script" ] && grep -q "\b$(basename "$other")\b" "$script"; then
      sourced="$sourced $other"
    fi
  done
done
files=$(printf '%s\n' $scripts $sourced "$@" | sort -u)
if [ -n "$files" ]; then
  sha256sum $files
fi
