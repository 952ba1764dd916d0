# ============================================================================
# luino_fba_shift.sdc : scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  8.0 [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM views are characterized at the typical corner only, so their arcs
# carry twice the derate of the cells, and their setup and hold checks grow
# by 10%. The early factor scales hold checks and the late factor setup.
set sram_cells [get_lib_cells {*/fakeram7_128x64 */fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells
set_timing_derate -early -cell_check 1.10 $sram_cells
set_timing_derate -late  -cell_check 1.10 $sram_cells

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift mode: every root mux selects scan_clk, every clock gate is forced on
# and every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# ----------------------------------------------------------------------------
# Tester interface
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set tester_outside [at_mean_arrival scan_clk]
set_input_delay  {*}$tester_outside -max 3000 [all_inputs -no_clocks]
set_input_delay  {*}$tester_outside -min 0    [all_inputs -no_clocks]
set_output_delay {*}$tester_outside -max 3000 [all_outputs]
set_output_delay {*}$tester_outside -min 0    [all_outputs]
