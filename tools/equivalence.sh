#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# equivalence.sh
# eqcheck proof of a layout netlist against the RTL
# ---------------------------------------------------------------------------

set -euo pipefail

top=$EQUIV_TOP
run_dir=$EQUIV_DIR

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real folder with its inputs one folder below
rm -rf "$run_dir"
mkdir -p "$run_dir/in"
cd "$(realpath "$run_dir")"
root=$OLDPWD

# ---------------------------------------------------------------------------
# Reference
# ---------------------------------------------------------------------------

lib_options=()
for lib in $EQUIV_LIBS; do
  lib_options+=(--lib "$lib")
done
removed_options=()
for port in $EQUIV_REMOVED; do
  removed_options+=(--remove-port "$port")
done
box_options=()
for box in ${EQUIV_BOXES:-}; do
  box_options+=(--blackbox "$box")
done
sources=()
for source in $EQUIV_RTL; do
  sources+=("$root/$source")
done

gatesyn ref --top "$top" "${lib_options[@]}" "${box_options[@]}" "${removed_options[@]}" \
  --findings in/ref.findings -o in/ref.v "${sources[@]}"

# x, undriven nets or incomplete cases in the reference would need
# golden_x: dont_care, which passes more than the RTL says
if grep -Eq '^(x|z|undriven|full_case|parallel_case) ' in/ref.findings; then
  echo "equivalence.sh: the reference has findings that golden_x: free cannot judge:"
  grep -E '^(x|z|undriven|full_case|parallel_case) ' in/ref.findings
  exit 1
fi

# ---------------------------------------------------------------------------
# Netlist copy without the removed ports
# ---------------------------------------------------------------------------

# The removed outputs become plain wires, so their drivers stay in place
python3 - "$root/$EQUIV_NETLIST" in/net.v $EQUIV_REMOVED <<'EOF'
import re
import sys

source, target, *removed = sys.argv[1:]
text = open(source).read()
for port in removed:
    header = re.compile(r'(\bmodule\s+\w+\s*\()([^;]*?)(\)\s*;)', re.S)
    match = header.search(text)
    names = [name.strip() for name in match.group(2).split(',')]
    if port not in names:
        sys.exit(f'equivalence.sh: {port} is not a port of the netlist')
    names.remove(port)
    text = text[:match.start(2)] + ',\n    '.join(names) + text[match.end(2):]
    text, count = re.subn(r'\boutput(\s+(\[[^\]]*\]\s*)?)' + re.escape(port) + r'\s*;',
                          r'wire\1' + port + ';', text, count=1)
    if count != 1:
        sys.exit(f'equivalence.sh: no output declaration of {port}')
open(target, 'w').write(text)
EOF

cp -r "$root/$EQUIV_STAGES" in/synth_stages

# ---------------------------------------------------------------------------
# Job
# ---------------------------------------------------------------------------

quoted() {
  local items=()
  for item in "$@"; do
    items+=("'$item'")
  done
  local IFS=,
  echo "[${items[*]}]"
}

constants=()
for constant in $EQUIV_CONSTANTS; do
  constants+=("${constant%%=*}: ${constant#*=}")
done
clocks=($EQUIV_CLOCKS)

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: $(quoted $EQUIV_LIBS)"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: $(quoted "${clocks[@]}")"
  if [ ${#clocks[@]} -gt 1 ]; then
    echo "control_rule: off"
  fi
  echo "constants: {$(IFS=,; echo "${constants[*]}")}"
  echo "hints: ['in/synth_stages']"
  echo "threads: $EQUIV_THREADS"
  echo "budget_wall_s: $EQUIV_WALL"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > job.yaml

# ---------------------------------------------------------------------------
# Proof
# ---------------------------------------------------------------------------

# Only exit 0 is a proof. 1 is a difference, 2 no answer within the
# budget, and the others a refused input or a failed run.
status=0
eqcheck --config job.yaml || status=$?
case $status in
  0) echo "equivalence.sh: $top netlist equal to the RTL" ;;
  1) echo "equivalence.sh: $top netlist differs from the RTL (report.json)" ;;
  2) echo "equivalence.sh: no answer for $top within $EQUIV_WALL s" ;;
  *) echo "equivalence.sh: the check of $top could not run (exit $status)" ;;
esac
exit $status
