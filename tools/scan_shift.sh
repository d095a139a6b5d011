#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# scan_shift.sh
# Scan shift simulation through every chain
# ---------------------------------------------------------------------------
#
# Usage: tools/scan_shift.sh [tile] [top]
#   SCAN_TILE_NETLIST, SCAN_TILE_CHAINS    the tile's netlist and stitch report
#   SCAN_TOP_NETLIST, SCAN_TOP_CHAINS      the engine's netlist (or a DEF, which
#                                          is written out as a netlist first with
#                                          SCAN_LEFS) and stitch report
#   SCAN_SHIFT_BUILD                       work folder (default build/checks/scan_shift)
#   SCAN_THREADS                           simulator threads (default 4)
#
# Seen to fail on a bad input: in a temporary folder, a copy of the routed
# tile's netlist with the scan input of chain 3's hundredth flop tied to 0
# gave chain 3 a known output after 364 cycles and a wrong bit at cycle 366,
# and the run ended in SCAN SHIFT FAIL with exit 1.

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

kit=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
build=$(realpath -m "${SCAN_SHIFT_BUILD:-$root/build/checks/scan_shift}")
threads=${SCAN_THREADS:-4}
levels=${*:-tile top}

mkdir -p "$build"
failed=0

fail() {
  echo "FAIL  $*"
  failed=1
}

# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------

# The kit ships models of its RVT cells only. The LVT and SLVT cells have
# the same function, so run-time copies under their names serve for them.
# The copies leave out the primitives, which the RVT files define, and are
# read after those.
models=$build/models
mkdir -p "$models"
kit_files=("$kit"/verilog/stdcell/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v "$kit"/verilog/stdcell/empty.v)
model_files=("${kit_files[@]}")
for flavour in L SL; do
  for file in "${kit_files[@]}"; do
    if [ ! -f "$file" ]; then
      fail "no cell models at $file"
      echo "SCAN SHIFT FAIL"
      exit 1
    fi
    copy=$models/$(basename "$file" .v)_$flavour.v
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" -e '/^primitive/,/^endprimitive/d' "$file" > "$copy"
    model_files+=("$copy")
  done
done
model_files+=("$kit/verilog/fakeram_256x128.v")

# ---------------------------------------------------------------------------
# One level
# ---------------------------------------------------------------------------

# shift_level LEVEL TOP REPORT NETLIST... : shifts a pseudo-random pattern through every
# chain of TOP and compares each chain's delay with its stitch report
shift_level() {
  local level=$1 top=$2 report=$3
  shift 3
  local netlists=()
  local file
  for file in "$@"; do
    netlists+=("$(realpath -m "$file")")
  done
  local work=$build/$level
  mkdir -p "$work"

  for file in "${netlists[@]}" "$report"; do
    if [ ! -f "$file" ]; then
      fail "$level: $file does not exist"
      return
    fi
  done

  # Expected chain lengths, from the stitch report's chain and flops columns
  awk '$1 ~ /^[0-9]+$/ && $2 ~ /^[0-9]+$/ { print $1, $2 }' "$report" > "$work/expected.txt"
  local chains longest
  chains=$(wc -l < "$work/expected.txt")
  longest=$(awk 'BEGIN { m = 0 } $2 > m { m = $2 } END { print m }' "$work/expected.txt")
  if [ "$chains" -eq 0 ]; then
    fail "$level: no chains in $report"
    return
  fi

  # Ports of the top module, as declared in its netlist
  awk -v top="$top" '
    $1 == "module" && ($2 == top || index($2, top "(") == 1) { inside = 1; next }
    inside && $1 == "endmodule" { exit }
    inside && ($1 == "input" || $1 == "output") {
      line = $0
      sub(/;.*/, "", line)
      n = split(line, words, /[ \t,]+/)
      range = ""
      for (i = 1; i <= n; i++) {
        if (words[i] == "") continue
        if (words[i] ~ /^\[/) { range = words[i]; continue }
        if (words[i] ~ /^(input|output|wire|logic|reg)$/) continue
        print $1, (range == "" ? "-" : range), words[i]
      }
    }' "${netlists[-1]}" > "$work/ports.txt"
  if ! grep -q '^input - clk$' "$work/ports.txt" || ! grep -q ' scan_in$' "$work/ports.txt"; then
    fail "$level: no clk or scan_in port found on $top"
    return
  fi
  local ports
  ports=$(awk '$3 == "scan_in" { range = $2; gsub(/[^0-9:]/, "", range); split(range, bounds, ":"); print bounds[1] - bounds[2] + 1 }' "$work/ports.txt")
  if [ "$ports" != "$chains" ]; then
    fail "$level: $top has ${ports:-no} scan inputs and its stitch report $chains chains"
    return
  fi

  # Declarations and fixed values of the ports: shift mode holds scan_en and
  # test_mode at 1 and both resets released; every other input is 0
  awk '
    { width = ($2 == "-") ? "" : $2 " " }
    $1 == "input"  { print "  logic " width $3 ";" }
    $1 == "output" { print "  wire  " width $3 ";" }
  ' "$work/ports.txt" > "$work/declarations.svh"
  awk '
    $1 != "input" { next }
    $3 == "clk" || $3 == "aclk" || $3 == "scan_in" { next }
    $3 == "scan_en" || $3 == "test_mode" || $3 == "rst_n" || $3 == "aresetn" { print "    " $3 " = 1;"; next }
    { print "    " $3 " = 0;" }
  ' "$work/ports.txt" > "$work/values.svh"
  awk '{ printf "%s    .%s(%s)", (NR > 1 ? ",\n" : ""), $3, $3 } END { print "" }' \
    "$work/ports.txt" > "$work/connections.svh"
  local aclk=""
  if grep -q '^input - aclk$' "$work/ports.txt"; then
    aclk="assign aclk = clk;"
  fi

  # The testbench: both clocks in phase at 100 MHz. scan_in changes at the
  # falling edge and scan_out is sampled 1 ns before the rising edge, so a
  # lock-up latch at a chain's end adds no cycle. scan_in is unknown before
  # the pattern, so the rising edge ahead of it shifts in no known bit.
  local cycles=$((longest + 128))
  cat > "$work/scan_shift_tb.sv" <<EOF
\`timescale 1ns/1ps
module scan_shift_tb;
\`include "declarations.svh"

  localparam int CHAINS = $chains;
  localparam int CYCLES = $cycles;

  logic stimulus [CHAINS][CYCLES];
  logic sample   [CHAINS][CYCLES];
  logic [31:0] state;

  $top dut (
\`include "connections.svh"
  );

  $aclk

  initial begin
    clk = 0;
    forever #5 clk = ~clk;
  end

  initial begin
\`include "values.svh"
    scan_in = 'x;

    // Xorshift pattern, the same in every simulator
    state = 32'h1234_5678;
    for (int c = 0; c < CHAINS; c++) begin
      for (int k = 0; k < CYCLES; k++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        stimulus[c][k] = state[0];
      end
    end

    for (int k = 0; k < CYCLES; k++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = stimulus[c][k];
      end
      #4;
      for (int c = 0; c < CHAINS; c++) begin
        sample[c][k] = scan_out[c];
      end
    end

    // Flops start unknown, so a chain's output is first known after as
    // many cycles as it has flops. From there every bit must follow.
    for (int c = 0; c < CHAINS; c++) begin
      int length;
      int mismatch;
      logic inverted;
      length = -1;
      for (int k = 0; k < CYCLES && length < 0; k++) begin
        if (sample[c][k] === 1'b0 || sample[c][k] === 1'b1) begin
          length = k;
        end
      end
      if (length < 0) begin
        \$display("CHAIN %0d NONE", c);
        continue;
      end
      inverted = sample[c][length] ^ stimulus[c][0];
      mismatch = -1;
      for (int k = length; k < CYCLES && mismatch < 0; k++) begin
        if (sample[c][k] !== (stimulus[c][k - length] ^ inverted)) begin
          mismatch = k;
        end
      end
      \$display("CHAIN %0d LENGTH %0d INVERTED %0d CHECKED %0d MISMATCH %0d",
               c, length, inverted, CYCLES - length, mismatch);
    end
    \$finish;
  end
endmodule
EOF

  # Four-state run of the netlist with the kit's models, without timing
  local log=$work/simulation.log
  (cd "$work" && poppy sim "${model_files[@]}" "${netlists[@]}" scan_shift_tb.sv \
      --top scan_shift_tb --timescale 1ns/10ps -nospecify --threads "$threads" --seed 1) \
    > "$log" 2>&1
  local status=$?
  if [ $status -ne 0 ] || ! grep -q '^CHAIN ' "$log"; then
    fail "$level: the simulator ended with $status and no result; see $log"
    return
  fi

  # Each chain against its stitch report
  local total=0
  while read -r chain flops; do
    local result
    result=$(grep "^CHAIN $chain " "$log" | tail -n 1)
    if [[ $result =~ LENGTH\ ([0-9]+)\ INVERTED\ ([01])\ CHECKED\ ([0-9]+)\ MISMATCH\ (-?[0-9]+) ]]; then
      local length=${BASH_REMATCH[1]} inverted=${BASH_REMATCH[2]}
      local checked=${BASH_REMATCH[3]} mismatch=${BASH_REMATCH[4]}
      local polarity=$([ "$inverted" = 1 ] && echo inverted || echo "not inverted")
      total=$((total + length))
      if [ "$mismatch" -ge 0 ]; then
        fail "$level chain $chain: first known after $length cycles, wrong bit at cycle $mismatch (stitched $flops)"
      elif [ "$length" -ne "$flops" ]; then
        fail "$level chain $chain: $length cycles, $polarity, $checked bits followed (stitched $flops)"
      else
        echo "PASS  $level chain $chain: $length cycles, $polarity, $checked bits followed (stitched $flops)"
      fi
    else
      fail "$level chain $chain: nothing comes out (stitched $flops)"
    fi
  done < "$work/expected.txt"

  # Every scan flop of the netlists lies on a chain
  local flops=0 count
  for file in "${netlists[@]}"; do
    count=$(grep -cE '^\s*SDF[A-Za-z0-9]*_ASAP7_75t_[A-Z]+\s' "$file")
    if [ "$file" = "${netlists[0]}" ] && [ ${#netlists[@]} -gt 1 ]; then
      count=$((count * $(grep -cE '^\s*mxu_tile\s' "${netlists[-1]}")))
    fi
    flops=$((flops + count))
  done
  if [ "$total" -eq "$flops" ]; then
    echo "PASS  $level: $total cycles over all chains, $flops scan flops in the netlist"
  else
    fail "$level: $total cycles over all chains, $flops scan flops in the netlist"
  fi
}

# ---------------------------------------------------------------------------
# Levels
# ---------------------------------------------------------------------------

tile_netlist=${SCAN_TILE_NETLIST:-build/mxu_tile/final.v}
tile_chains=${SCAN_TILE_CHAINS:-build/mxu_tile/reports/6_scan_stitch.txt}
top_netlist=${SCAN_TOP_NETLIST:-build/mxu_top/final.v}
top_chains=${SCAN_TOP_CHAINS:-build/mxu_top/reports/6_scan_stitch.txt}

for level in $levels; do
  case $level in
    tile)
      shift_level tile mxu_tile "$tile_chains" "$tile_netlist"
      ;;
    top)
      # A placed DEF is written out as a netlist without its physical cells
      if [[ $top_netlist == *.def ]]; then
        mkdir -p "$build/top"
        netlist=$build/top/$(basename "$top_netlist" .def).v
        SCAN_DEF=$top_netlist SCAN_NETLIST=$netlist openroad -threads 1 -no_splash -no_init -exit \
          <(cat <<'EOF'
foreach lef $::env(SCAN_LEFS) {
  read_lef $lef
}
read_def $::env(SCAN_DEF)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
EOF
) > "$build/top/netlist.log" 2>&1 || { fail "top: no netlist from $top_netlist; see $build/top/netlist.log"; continue; }
        top_netlist=$netlist
      fi
      shift_level top mxu_top "$top_chains" "$tile_netlist" "$top_netlist"
      ;;
    *)
      fail "unknown level $level"
      ;;
  esac
done

if [ $failed -ne 0 ]; then
  echo "SCAN SHIFT FAIL"
  exit 1
fi
echo "SCAN SHIFT PASS"
