#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_bench.sh
# Builds the engine testbench and runs its tests
# ---------------------------------------------------------------------------
#
# Usage: scripts/run_bench.sh [RUN ...]
#   RUN is a plusargs entry such as "+test=resets +seed=2"; with none, every
#   entry of the run list below is run. BENCH_BUILD overrides the build folder
#   and BENCH_SOURCES the folder that holds rtl/ and tb/, by default the
#   patched copy that make eco-src writes. BENCH_PERIOD sets the clk period
#   in ns (1.0 by default).

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-/var/cache/mxu-build/bench}
sources=${BENCH_SOURCES:-build/mxu_top_eco/src}
cd "$root"
if [ ! -f "$sources/tb/mxu_tb.sv" ]; then
  echo "no testbench in $sources (make eco-src writes it)"
  exit 1
fi

# Sources
rtl_files=(
  $sources/rtl/mxu_pkg.sv
  $sources/rtl/mxu_sync.sv
  $sources/rtl/mxu_reset_sync.sv
  $sources/rtl/mxu_clock_gate.sv
  $sources/rtl/mxu_sram.sv
  $sources/rtl/mxu_csa_tree.sv
  $sources/rtl/mxu_column.sv
  $sources/rtl/mxu_tile.sv
  $sources/rtl/mxu_control.sv
  $sources/rtl/mxu_loader.sv
  $sources/rtl/mxu_act_writer.sv
  $sources/rtl/mxu_sequencer.sv
  $sources/rtl/mxu_launch.sv
  $sources/rtl/mxu_output.sv
  $sources/rtl/mxu_row_pipe.sv
  $sources/rtl/mxu_top.sv
)
model_files=(
  tests/models/fakeram_256x128.v
  tests/models/icg_asap7.v
)
bench_files=(
  $sources/tb/mxu_tb.sv
)

# Run list
runs=(
  "+test=workload"
  "+test=drain"
  "+test=widths"
  "+test=saturation"
  "+test=outbuf +region_after"
  "+test=backpressure +seed=1"
  "+test=regs"
  "+test=busy +irq_after"
  "+test=resets +seed=1"
  "+test=resets +seed=2"
  "+test=handshake +domain=clk +stream_reset_after"
  "+test=handshake +domain=aclk"
)

# Build
mkdir -p "$build"
printf '%s\n' "${model_files[@]}" "${rtl_files[@]}" "${bench_files[@]}" > "$build/files.f"
if [ "${BENCH_SKIP_BUILD:-0}" != 1 ]; then
verilator --binary --timing -j 2 --threads 1 \
  -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps \
  -I$sources/tb \
  --top-module mxu_tb \
  -Mdir "$build/obj" \
  -o mxu_tb \
  -f "$build/files.f" > "$build/build.log" 2>&1 || {
    tail -n 40 "$build/build.log"
    echo "bench build failed, see $build/build.log"
    exit 1
  }
fi

# Runs
if [ $# -gt 0 ]; then
  runs=("$@")
fi
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')
  log="$build/${name//[=,]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/mxu_tb" $run +period_ns=${BENCH_PERIOD:-1.0} > "$log" 2>&1 || true
  end=$(date +%s.%N)
  seconds=$(echo "$end - $start" | bc)
  last=$(grep -E 'BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)
  if grep -q 'BENCH FAIL' "$log" || [ "$last" != "BENCH PASS" ]; then
    failed=1
    printf '%-34s FAIL %6.2f s  %s\n' "$name" "$seconds" "$(grep -m1 'BENCH FAIL\|%Error' "$log" || tail -n 1 "$log")"
  else
    printf '%-34s PASS %6.2f s  %s\n' "$name" "$seconds" "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
  fi
done
exit $failed
