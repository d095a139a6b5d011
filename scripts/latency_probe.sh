#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# latency_probe.sh
# Counts the engine's register-to-stream latencies by value
# ---------------------------------------------------------------------------
#
# Usage: scripts/latency_probe.sh
#   Builds the engine testbench with scripts/latency_probe.svh included, runs
#   every bench run at 1.0 GHz and at 1.1 GHz, and prints how often each
#   latency took each value. It measures and compares with nothing. It fails
#   when a bench run fails or a latency was never seen. BENCH_SOURCES is the
#   folder that holds rtl/ and tb/, by default the patched copy that make
#   eco-src writes.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${PROBE_BUILD:-$root/build/latency_probe}
sources=${BENCH_SOURCES:-build/mxu_top_eco/src}
cd "$root"
if [ ! -f "$sources/tb/mxu_tb.sv" ]; then
  echo "no testbench in $sources (make eco-src writes it)"
  exit 1
fi

# Probed copy of the sources
rm -rf "$build"
mkdir -p "$build"
cp -r "$sources/rtl" "$sources/tb" "$build/"
cp scripts/latency_probe.svh "$build/tb/"
last=$(grep -n '^endmodule' "$build/tb/mxu_tb.sv" | tail -n 1 | cut -d: -f1)
sed -i "${last}i \`include \"latency_probe.svh\"" "$build/tb/mxu_tb.sv"

# Bench runs at both clock rates, built once
status=0
skip=0
for period in 1.0 0.909; do
  echo "clk period $period ns"
  BENCH_SOURCES="$build" BENCH_BUILD="$build/bench" BENCH_PERIOD=$period BENCH_SKIP_BUILD=$skip \
    scripts/run_bench.sh || status=1
  mkdir -p "$build/logs_$period"
  mv "$build"/bench/test_*.log "$build/logs_$period/"
  skip=1
done

# Counts by value
rows=(
  load_to_wt_ready_edge
  start_to_act_ready_edge
  beat_to_toggle_cycles_less_width
  load_toggle_to_LOAD_DONE_aclk_edge
  drain_write_to_toggle_cycles
  read_to_toggle_cycles
  job_toggle_to_JOB_DONE_aclk_edge
)
for period in 1.0 0.909; do
  for row in "${rows[@]}"; do
    values=$(cat "$build/logs_$period"/*.log | awk -v row="$row" '$1 == "LATENCY" && $2 == row {print $3}' \
      | sort -n | uniq -c | awk '{printf "%s%s x%s", sep, $2, $1; sep=", "}')
    if [ -z "$values" ]; then
      values="never seen"
      status=1
    fi
    printf '%-6s %-36s %s\n' "$period" "$row" "$values"
  done
done
exit $status
