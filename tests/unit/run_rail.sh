#!/bin/bash
# Build and run the unit testbenches of the rail datapath
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${UNIT_WORK:-$root/build/unit}
failed=0

# run NAME LABEL PLUSARGS SOURCES...
run() {
  name=$1
  label=$2
  plusargs=$3
  shift 3
  echo "== $label"
  verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
    --Mdir "$work/$label" -o sim --top-module "$name" "$@" > "$work/$label.build.log" 2>&1 \
    || { echo "$label: build failed, see $work/$label.build.log"; failed=1; return; }
  "$work/$label/sim" $plusargs | tee "$work/$label.log" | grep -v "^- "
  tail -n 20 "$work/$label.log" | grep -q "^1 passed, 0 failed" || failed=1
}

mkdir -p "$work"
run rpe_centroid_div_tb rpe_centroid_div_tb "" "$root/tests/unit/rpe_centroid_div_tb.sv" \
  "$root/rtl/rpe_centroid_div.sv"
for candidates in 2 4 6; do
  rows="$work/rail_rows_c$candidates.hex"
  python3 "$root/tests/unit/rail_rows.py" --candidates $candidates --seed $candidates \
    --output "$rows" || { echo "rail_rows.py failed"; failed=1; continue; }
  run rpe_candidate_net_tb "rpe_candidate_net_tb_c$candidates" "+rows=$rows" -GCANDIDATES=$candidates \
    "$root/tests/unit/rpe_candidate_net_tb.sv" "$root/rtl/rpe_stripe_front.sv" \
    "$root/rtl/rpe_candidate_net.sv" "$root/rtl/rpe_centroid_div.sv"
done
exit $failed
