# ---------------------------------------------------------------------------
# synth.tcl
# gatesyn synthesis of one hardened level
# ---------------------------------------------------------------------------

set top     [lindex $argv 0]
set out     $::env(SYNTH_OUT)
set reports $out/reports

file mkdir $reports
set_thread_count $::env(SYNTH_THREADS)

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech [lindex $::env(SYNTH_LEFS) 0]
foreach lef [lrange $::env(SYNTH_LEFS) 1 end] {
  read_lef -library $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# ---------------------------------------------------------------------------
# Design rules
# ---------------------------------------------------------------------------

# Every register of the source keeps its name, its polarity and its place,
# so that the layout's scan chains and the equivalence check pair them by
# name. Equal and constant registers stay too.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$::env(SYNTH_RTL)

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Synthesis aims at a slower late corner than layout, to leave room for the
# wires, scan flops and clock tree that placement adds
set_timing_derate -late $::env(SYNTH_LATE_DERATE) -cell_delay
set_timing_derate -late $::env(SYNTH_LATE_DERATE) -net_delay

# Port budgets count from the mean clock arrival at the registers, as the
# constraints' helper sets them once the tree is built. With no tree depth
# in the estimate, synthesis counts them from the same edge, where it would
# otherwise count from the clock pin and take the depth off each output.
set_layout_estimate -figures {latency 0 latency_buffers 0}

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------

synthesize -stages $out/synth_stages
write_netlist $out/1_synth.v

report_results                       > $reports/synth_results.txt
report_cell_usage                    > $reports/synth_cells.txt
report_estimate -path_count 4        > $reports/synth_estimate.txt
report_checks -path_count 20         > $reports/synth_paths.txt
write_register_record $out/1_synth_registers.tsv
