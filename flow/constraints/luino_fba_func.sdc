# ============================================================================
# luino_fba_func.sdc : functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 941 [get_ports core_clk]

# cfg_clk is divided by two from the core PLL upstream and enters edge aligned,
# so paths between the two clocks are timed as synchronous.
create_clock -name cfg_clk -period 1882 -waveform {0 941} [get_ports cfg_clk]

create_clock -name noc_clk -period 1250 [get_ports noc_clk]

set_clock_uncertainty -setup 28.2 [get_clocks core_clk]
set_clock_uncertainty -setup 56.5 [get_clocks cfg_clk]
set_clock_uncertainty -setup 37.5 [get_clocks noc_clk]
set_clock_uncertainty -hold  8.0  [get_clocks {core_clk cfg_clk noc_clk}]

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
# Functional mode: every root mux selects its functional clock, and every
# clock gate and scan flop follows its functional enable.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set clock_ports [get_ports {core_clk cfg_clk noc_clk scan_clk}]
set reset_ports [get_ports {core_rst_n cfg_rst_n noc_rst_n}]
set scan_inputs [get_ports {scan_en scan_mode scan_in*}]

set core_inputs [get_ports -filter "direction == input" {cw_* sym_* sfn_tick*}]
set core_outputs [get_ports -filter "direction == output" {cw_* sym_*}]
set noc_inputs [get_ports -filter "direction == input" mem_*]
set noc_outputs [get_ports -filter "direction == output" mem_*]
set cfg_inputs [get_ports -filter "direction == input" csr_*]
set cfg_outputs [get_ports -filter "direction == output" csr_*]

set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [concat $clock_ports $reset_ports $scan_inputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R  -pin Y [concat $core_inputs $noc_inputs $cfg_inputs]

set_load 4.0  $core_outputs
set_load 8.0  $noc_outputs
set_load 10.0 $cfg_outputs
set_load 4.0  [get_ports scan_out*]

# ----------------------------------------------------------------------------
# core_clk interfaces: codeword stream, symbol stream, SFN ticks
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival core_clk]
set_input_delay  {*}$core_outside -max 400 $core_inputs
set_input_delay  {*}$core_outside -min 0   $core_inputs
set_output_delay {*}$core_outside -max 380 $core_outputs
set_output_delay {*}$core_outside -min 0   $core_outputs

# ----------------------------------------------------------------------------
# noc_clk interface: memory port
# ----------------------------------------------------------------------------
set noc_outside [at_mean_arrival noc_clk]
set_input_delay  {*}$noc_outside -max 625 $noc_inputs
set_input_delay  {*}$noc_outside -min 0   $noc_inputs
set_output_delay {*}$noc_outside -max 625 $noc_outputs
set_output_delay {*}$noc_outside -min 0   $noc_outputs

# ----------------------------------------------------------------------------
# cfg_clk interface: registers
# ----------------------------------------------------------------------------
set cfg_outside [at_mean_arrival cfg_clk]
set_input_delay  {*}$cfg_outside -max 1035 $cfg_inputs
set_input_delay  {*}$cfg_outside -min 0    $cfg_inputs
set_output_delay {*}$cfg_outside -max 1035 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0    $cfg_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# scan_in and scan_out carry data only in shift mode, which times them against
# scan_clk; in functional mode the chip holds scan_in still and nothing
# samples scan_out. Each chain end is bounded to one core_clk period of data
# delay here, so that it keeps a checked path, and scan_in has no hold check.
# The input delay only names a reference clock, which the bound overrides.
set_input_delay 0 -clock core_clk [get_ports scan_in*]
set_max_delay 941 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 941 -ignore_clock_latency -to [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# noc_clk is asynchronous to core_clk and cfg_clk. Only Gray pointers through
# two-flop synchronizers and FIFO words that those pointers qualify cross, so
# each path is bounded to one core_clk period of data delay, which keeps the
# bits of a pointer within one capture cycle, and has no hold check.
set_max_delay 941 -ignore_clock_latency -from [get_clocks noc_clk] -to [get_clocks {core_clk cfg_clk}]
set_false_path -hold -from [get_clocks noc_clk] -to [get_clocks {core_clk cfg_clk}]
set_max_delay 941 -ignore_clock_latency -from [get_clocks {core_clk cfg_clk}] -to [get_clocks noc_clk]
set_false_path -hold -from [get_clocks {core_clk cfg_clk}] -to [get_clocks noc_clk]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# The raw resets are asynchronous and reach only the first stage of their
# two-flop synchronizers; the bound keeps the port-to-flop delay inside one
# core_clk period, and a hold check has no meaning there. Each input delay
# only names the domain's clock as reference, which the bound overrides.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock cfg_clk  [get_ports cfg_rst_n]
set_input_delay 0 -clock noc_clk  [get_ports noc_rst_n]
set_max_delay 941 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
