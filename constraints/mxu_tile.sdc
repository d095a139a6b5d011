# ---------------------------------------------------------------------------
# mxu_tile.sdc
# Tile constraints in the func and shift modes
# ---------------------------------------------------------------------------

# Times in ps, loads in fF. The mode comes from sign-off's SIGNOFF_MODE and
# is func where that is unset, as in synthesis and layout. The 1.1 GHz grade
# sets its func period in CLK_PERIOD_PS.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set func_period 1000
if {[info exists ::env(CLK_PERIOD_PS)]} {
  set func_period $::env(CLK_PERIOD_PS)
}
set period [dict get [list func $func_period shift 10000] $mode]

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------

create_clock -name clk -period $period [get_ports clk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Shift mode holds the scan enable and the reset bypass high. In func mode
# both stay free, so that layout also repairs hold on the shift paths.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# ---------------------------------------------------------------------------
# Boundary
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ---------------------------------------------------------------------------
# Chains (west and east edges)
# ---------------------------------------------------------------------------

# A hop runs from a register of one tile through its e_ pin, an 8 um
# channel and the next tile's w_ pin to a register there.
#
# Setup: the two budgets cover the func period, 20 ps between the tiles'
# clock pins and 10 ps of channel (580 + 450 = 1000 + 20 + 10, and
# 489 + 450 at 909 ps). The split follows the placed paths, which need about
# 250 ps from a register to its e_ pin and 350 ps from a w_ pin through the
# result slot's select to a register, so the input side keeps its 450 ps.
#
# Hold: the launching tile, whose register drives its pin through an
# inverter and a port buffer (about 50 ps at FF), holds the pin 35 ps past
# its clock. The receiving tile, whose pin reaches its register through one
# buffer, takes the pin from 15 ps. The 20 ps between clock pins lies in
# between (35 - 15 = 20).
#
# All four budgets count from the tile's mean clock arrival.
set chain_inputs  [get_ports {w_plane* w_act* w_res*}]
set chain_outputs [get_ports {e_plane* e_act* e_res*}]

set chain_input_max  450
set chain_output_max [expr {$func_period + 30 - $chain_input_max}]

set_input_delay  {*}$outside -max $chain_input_max  $chain_inputs
set_input_delay  {*}$outside -min 15                $chain_inputs
set_output_delay {*}$outside -max $chain_output_max $chain_outputs
set_output_delay {*}$outside -min -35 $chain_outputs

# ---------------------------------------------------------------------------
# Reset and test controls (north edge)
# ---------------------------------------------------------------------------

# These come from the engine across the north margin
set north_inputs [get_ports {rst_n scan_en test_mode}]

set_input_delay {*}$outside -max 600 $north_inputs
set_input_delay {*}$outside -min 0   $north_inputs

# ---------------------------------------------------------------------------
# Scan (north edge)
# ---------------------------------------------------------------------------

# scan_out leaves through a lock-up latch that opens at the falling edge, so
# the next tile captures it one edge later. The pair again covers the period,
# the 20 ps between clock pins and 10 ps of wire.
set scan_output_max [expr {0.3 * $period}]
set scan_input_max  [expr {$period - $scan_output_max + 30}]

set_input_delay  {*}$outside -max $scan_input_max  [get_ports scan_in*]
set_input_delay  {*}$outside -min 0                [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_output_max [get_ports scan_out*]
set_output_delay {*}$outside -min 0                [get_ports scan_out*]
