#!/bin/bash
# Compares two builds of the frozen block, stage by stage, through GDS.
#   scripts/compare_builds.sh FLOW_A FLOW_B [TABLE]
# FLOW_A and FLOW_B are flow folders (build/flow of two clean rebuilds). Each stage's database and report is
# compared byte for byte; the final GDS is compared byte for byte and, if its bytes differ, by geometry with
# KLayout's strmcmp. The final stage's instance and cell counts and its setup and hold WNS are compared as
# figures. A file that is missing in either build fails, as does any difference. The table goes to TABLE
# (default: standard output). Exit 0 only if every row is equal.
set -u
a=${1:?flow folder A}
b=${2:?flow folder B}
table=${3:-}
status=0
rows=()

row() { rows+=("$(printf '%-28s %-10s %s' "$1" "$2" "$3")"); [ "$2" = equal ] || status=1; }

files="synth/hcb.v floorplan/hcb.odb place/global.odb place/hcb.odb place/scan_chains.txt place/summary.rpt
cts/hcb.odb cts/scan_chains.txt cts/summary.rpt groute/hcb.odb groute/summary.rpt route/groute.def route/hcb.odb
closure/hcb.odb closure2/hcb.odb closure3/hcb.odb closure4/hcb.odb closure5/hcb.odb
final/hcb.odb final/hcb.def final/hcb.v final/summary.rpt final/hcb.gds"

for f in $files; do
  if [ ! -f "$a/$f" ] || [ ! -f "$b/$f" ]; then
    row "$f" missing "in $([ -f "$a/$f" ] || echo "A ")$([ -f "$b/$f" ] || echo B)"
  elif cmp -s "$a/$f" "$b/$f"; then
    row "$f" equal "byte-identical, $(stat -c %s "$a/$f") bytes"
  elif [ "$f" = final/hcb.gds ]; then
    if ! command -v strmcmp > /dev/null; then
      row "$f" "no tool" "bytes differ and strmcmp is missing"
    elif strmcmp "$a/$f" "$b/$f" > /tmp/compare_builds.$$ 2>&1; then
      row "$f" equal "bytes differ ($(cmp -l "$a/$f" "$b/$f" | wc -l)), geometry identical (strmcmp)"
    else
      row "$f" differs "strmcmp: $(head -n 1 /tmp/compare_builds.$$)"
    fi
    rm -f /tmp/compare_builds.$$
  else
    row "$f" differs "$(cmp "$a/$f" "$b/$f" 2>&1 | sed 's/^.*differ: //')"
  fi
done

# The final stage's figures: instances, cells and WNS
for key in instances cells setup_wns_ps hold_wns_ps; do
  va=$(awk -v k=$key '$1 == k { print $2 }' "$a/final/summary.rpt" 2>/dev/null)
  vb=$(awk -v k=$key '$1 == k { print $2 }' "$b/final/summary.rpt" 2>/dev/null)
  if [ -z "$va" ] || [ -z "$vb" ]; then
    row "final $key" missing "A '${va}' B '${vb}'"
  elif [ "$va" = "$vb" ]; then
    row "final $key" equal "$va"
  else
    row "final $key" differs "A $va, B $vb"
  fi
done

print_table() {
  printf '%-28s %-10s %s\n' "item" "result" "detail"
  printf '%s\n' "${rows[@]}"
  printf '\nA: %s\nB: %s\n%s\n' "$a" "$b" "$([ $status = 0 ] && echo "the two builds are equal" || echo "the two builds differ or a file is missing")"
}
if [ -n "$table" ]; then print_table > "$table"; else print_table; fi
exit $status
