#!/bin/bash
# Build and run the unit testbenches of the host path and the formatter
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
work=${UNIT_WORK:-$root/build/unit}
failed=0

run() {
  name=$1
  shift
  echo "== $name"
  verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
    --Mdir "$work/$name" -o sim --top-module "$name" \
    "$root/tests/unit/$name.sv" "$@" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" > "$work/$name.build.log" 2>&1 \
    || { echo "$name: build failed, see $work/$name.build.log"; failed=1; return; }
  "$work/$name/sim" "${plusargs[@]}" | tee "$work/$name.log" | grep -v "^- "
  tail -n 20 "$work/$name.log" | grep -q "^1 passed, 0 failed" || failed=1
}

mkdir -p "$work"
plusargs=()
run rpe_async_fifo_tb "$root/rtl/rpe_sync.sv" "$root/rtl/rpe_reset_sync.sv" "$root/rtl/rpe_clock_gate.sv" \
  "$root/rtl/rpe_host_rx.sv" "$root/rtl/rpe_async_fifo.sv"
run rpe_config_tb "$root/rtl/rpe_clock_gate.sv" "$root/rtl/rpe_config.sv"
rm -f "$work/rpe_meas_tx_records.txt"
plusargs=("+dump=$work/rpe_meas_tx_records.txt")
run rpe_meas_tx_tb "$root/rtl/rpe_clock_gate.sv" "$root/rtl/rpe_meas_tx.sv"
echo "== rpe_meas_tx_model_check"
if [ -f "$work/rpe_meas_tx_records.txt" ]; then
  python3 "$root/tests/unit/rpe_meas_tx_model_check.py" "$work/rpe_meas_tx_records.txt" || failed=1
else
  echo "no record dump"; failed=1
fi
exit $failed
