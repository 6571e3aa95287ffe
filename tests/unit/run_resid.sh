#!/bin/bash
# Build and run the unit testbenches of the rail memory and the residual unit
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
work=${UNIT_WORK:-$root/build/unit}
failed=0

run() {
  name=$1
  shift
  echo "== $name"
  verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --Mdir "$work/$name" -o sim --top-module "$name" \
    "$root/tests/unit/$name.sv" "$@" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
    "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$srams/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v" > "$work/$name.build.log" 2>&1 \
    || { echo "$name: build failed, see $work/$name.build.log"; failed=1; return; }
  rm -f "$work/rpe_residual_points.txt"
  "$work/$name/sim" "${plusargs[@]}" | tee "$work/$name.log" | grep -v "^- "
  tail -n 20 "$work/$name.log" | grep -q "^1 passed, 0 failed" || failed=1
}

mkdir -p "$work"
rtl=${RTL_DIR:-$root/rtl}
memory="$rtl/rpe_sram_512x32.sv $rtl/rpe_sram_256x64.sv $rtl/rpe_rail_memory.sv"
plusargs=()
run rpe_rail_memory_tb $memory
pose="$rtl/rpe_pose_pkg.sv $rtl/rpe_pose_mac.sv $rtl/rpe_pose_divider.sv $rtl/rpe_pose_program.sv"
pose="$pose $rtl/rpe_pose_registers.sv $rtl/rpe_pose_filter.sv"
run rpe_pass_end_tb $memory "$rtl/rpe_clock_gate.sv" "$rtl/rpe_residual.sv" $pose
plusargs=("+dump=$work/rpe_residual_points.txt" "$@")
run rpe_residual_tb $memory "$rtl/rpe_clock_gate.sv" "$rtl/rpe_residual.sv"
echo "== rpe_residual_model_check"
if [ -f "$work/rpe_residual_points.txt" ]; then
  python3 "$root/tests/unit/rpe_residual_model_check.py" "$work/rpe_residual_points.txt" || failed=1
else
  echo "no point dump"; failed=1
fi
exit $failed
