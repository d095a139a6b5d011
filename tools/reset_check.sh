#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# reset_check.sh
# Four-state Poppy check of control outputs after reset
# ---------------------------------------------------------------------------
#
# Usage: tools/reset_check.sh
#   RESET_CHECK_RTL and RESET_CHECK_MODELS name other RTL and model folders,
#   RESET_CHECK_BUILD the work folder (default build/reset_check).
#
# The check was seen to fail once on a copy of the RTL in a temporary folder
# whose irq output was tied to 1'bx, and to pass on the RTL as committed.

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${RESET_CHECK_RTL:-$root/rtl}
models=${RESET_CHECK_MODELS:-$root/tests/models}
build=${RESET_CHECK_BUILD:-$root/build/reset_check}
cd "$root"

# Sources
mkdir -p "$build"
{
  echo "$models/fakeram_256x128.v"
  echo "$models/icg_asap7.v"
  for name in pkg sync reset_sync clock_gate sram csa_tree column tile control loader \
              act_writer sequencer launch output row_pipe top; do
    echo "$rtl/mxu_$name.sv"
  done
  echo "$root/tb/mxu_reset_tb.sv"
} > "$build/files.f"

# Four-state run from unknown registers and memories
log=$build/poppy.log
poppy sim -f "$build/files.f" --top mxu_reset_tb --timescale 1ns/1ps --threads 1 --seed 1 \
  > "$log" 2>&1
status=$?

line=$(grep -E '^RESET CHECK (PASS|FAIL)' "$log" | tail -n 1)
if [ $status -eq 0 ] && [[ $line == "RESET CHECK PASS"* ]]; then
  echo "PASS reset_check: ${line#RESET CHECK PASS: }"
  exit 0
fi
echo "FAIL reset_check: ${line:-no verdict from the simulator, exit $status}; see $log"
exit 1
