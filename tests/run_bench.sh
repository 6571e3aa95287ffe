#!/usr/bin/env bash
# Build and run the RPE testbench

set -u
cd "$(dirname "$0")/.."

build=build/tb
mkdir -p "$build"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# Take the clock-gate cell alone from the kit, because Icarus cannot parse the whole library
{
  echo '`timescale 1ns/10ps'
  sed -n '/^module sg13g2_slgcp_1 /,/^endmodule/p' "$cells/sg13g2_stdcell.v"
} > "$build/sg13g2_slgcp_1.v"
kit_files="$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $build/sg13g2_slgcp_1.v $cells/sg13g2_udp.v"

# Read the file lists of design.json
if [ -f design.json ]; then
  rtl_files=${RTL_FILES:-$(jq -r '.files[]' design.json)}
  rtl_options="$(jq -r '(.inc // [])[] | "-I" + .' design.json) $(jq -r '(.defines // [])[] | "-D" + .' design.json)"
  bench_files=$(jq -r '(.bench.files // [])[]' design.json)
  period=$(jq -r '.clocks[0].period_ns // 8.474' design.json)
  mapfile -t plusargs < <(jq -r '(.bench.plusargs // [])[]' design.json)
else
  rtl_files=${RTL_FILES:-}
  rtl_options=""
  bench_files=""
  period=8.474
  plusargs=()
fi
rtl_files=$(echo $rtl_files)
rtl_options=$(echo $rtl_options)
if [ -z "$bench_files" ]; then
  bench_files="tb/rpe_tb_pkg.sv tb/rpe_tb_camera.sv tb/rpe_tb_monitor.sv tb/rpe_tb.sv"
fi

# BENCH=extended builds the extended bench (tests/bench/README.rst) in build/tb-ext instead: a copy of
# the bench files with tests/bench/extended.patch applied
if [ "${BENCH:-held}" = "extended" ]; then
  build=build/tb-ext
  rm -rf "$build/tb"
  mkdir -p "$build/tb"
  cp $bench_files "$build/tb/"
  if ! patch -s -p1 -d "$build" < tests/bench/extended.patch; then
    echo "run_bench: tests/bench/extended.patch does not apply to the bench files"
    exit 1
  fi
  bench_files=$(for file in $bench_files; do echo "$build/tb/$(basename "$file")"; done)
  bench_files=$(echo $bench_files)
  # and the runs that only the extended bench can make, after sign-off's
  mapfile -t extended < <(grep -v '^#' tests/bench/runs.txt | grep .)
  plusargs+=("${extended[@]}")
elif [ "${BENCH:-held}" != "held" ]; then
  echo "run_bench: BENCH=${BENCH} is neither held nor extended"
  exit 1
fi
if [ ${#plusargs[@]} -eq 0 ]; then
  for dir in tests/cases/*/; do
    plusargs+=("+test=$(basename "$dir")")
  done
fi
if [ -z "$rtl_files" ]; then
  echo "run_bench: no RTL files in design.json or RTL_FILES"
  exit 1
fi

# Run the four-state reset check
if [ "${1:-}" = "xcheck" ]; then
  # Elaborate the RTL in yosys first, because Icarus reads only part of its SystemVerilog
  echo "xcheck: elaborating the RTL with yosys"
  libs=$PDK_ROOT/ihp-sg13g2/libs.ref
  if ! TMPDIR=/tmp yosys -q -l "$build/xcheck_yosys.log" -p "
      read_liberty -lib $libs/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
      read_liberty -lib $libs/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
      read_liberty -lib $libs/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
      read_slang $rtl_options $rtl_files --top rpe
      hierarchy -top rpe
      proc
      bwmuxmap
      opt_clean
      write_verilog -noattr $build/rpe_elaborated.v" > /dev/null 2>&1; then
    grep 'ERROR\|error:' "$build/xcheck_yosys.log" | head -20
    echo "xcheck: FAIL (yosys)"
    exit 1
  fi
  echo "xcheck: building with Icarus"
  if ! iverilog -g2012 -DFUNCTIONAL -o "$build/xcheck.vvp" -s rpe_reset_x_tb \
      $kit_files "$build/rpe_elaborated.v" tb/rpe_reset_x_tb.sv > "$build/xcheck_build.log" 2>&1; then
    cat "$build/xcheck_build.log"
    echo "xcheck: FAIL (build)"
    exit 1
  fi
  failed=0
  echo "xcheck: normal reset, must pass"
  vvp -n "$build/xcheck.vvp" > "$build/xcheck.log" 2>&1
  grep '^xcheck\|^ERROR' "$build/xcheck.log"
  if [ "$(grep -c '^XCHECK' "$build/xcheck.log")" -eq 1 ] && grep -q '^XCHECK PASS$' "$build/xcheck.log"; then
    echo "xcheck: PASS normal reset"
  else
    echo "xcheck: FAIL normal reset"
    failed=1
  fi
  echo "xcheck: resets never asserted (+bad=noreset), must fail"
  vvp -n "$build/xcheck.vvp" +bad=noreset > "$build/xcheck_noreset.log" 2>&1
  grep '^xcheck' "$build/xcheck_noreset.log"
  if grep -q '^XCHECK FAIL$' "$build/xcheck_noreset.log"; then
    echo "xcheck: PASS the check fails without a reset"
  else
    echo "xcheck: FAIL the check passes without a reset"
    failed=1
  fi
  exit $failed
fi

# Build the bench
echo "run_bench: building $build/Vrpe_tb"
if ! verilator --binary --timing -Wno-fatal -j 4 -DFUNCTIONAL $rtl_options --top-module rpe_tb \
    -Mdir "$build/obj" -o ../Vrpe_tb $kit_files $rtl_files $bench_files > "$build/build.log" 2>&1; then
  grep '%Error' "$build/build.log" | head -20
  echo "run_bench: build failed, see $build/build.log"
  exit 1
fi

# Select the named runs, with their design.json plusargs where listed
if [ $# -gt 0 ]; then
  selected=()
  for name in "$@"; do
    entry="+test=$name"
    for listed in "${plusargs[@]}"; do
      if [ "$(echo "$listed" | sed -n 's/.*+test=\([^ ]*\).*/\1/p')" = "$name" ]; then
        entry=$listed
      fi
    done
    selected+=("$entry")
  done
  plusargs=("${selected[@]}")
fi

# Run each entry as sign-off does
passed=0
failed=0
total_ms=0
for entry in "${plusargs[@]}"; do
  name=$(echo "$entry" | sed -n 's/.*+test=\([^ ]*\).*/\1/p')
  echo "run_bench: $entry +period_ns=$period"
  log="$build/$name.log"
  start=$(date +%s%N)
  timeout 600 "$build/Vrpe_tb" $entry +period_ns="$period" > "$log" 2>&1
  status=$?
  ms=$((($(date +%s%N) - start) / 1000000))
  total_ms=$((total_ms + ms))
  seconds=$(printf '%d.%d' $((ms / 1000)) $((ms % 1000 / 100)))
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    printf 'PASS %-24s %6s s  %s\n' "$name" "$seconds" "$(grep '^FIGURE' "$log" | cut -d' ' -f2- | paste -sd, -)"
    passed=$((passed + 1))
  else
    printf 'FAIL %-24s %6s s  %s (exit %d), see %s\n' "$name" "$seconds" "$last" "$status" "$log"
    failed=$((failed + 1))
  fi
done
printf '%d passed, %d failed, %d.%d s of simulation\n' "$passed" "$failed" $((total_ms / 1000)) $((total_ms % 1000 / 100))
[ $failed -eq 0 ]
