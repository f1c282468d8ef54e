# Ports by interface

# Drive and load every port alike
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Count budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set mmu [at_mean_arrival mmu_clk]

# Line port, south edge
set line_inputs [get_ports {line_req_ready line_rd_valid line_rd_tag[*] line_rd_data[*] line_wr_ready}]
set line_outputs [get_ports {line_req_valid line_req_addr[*] line_req_tag[*] line_rd_ready \
  line_wr_valid line_wr_addr[*] line_wr_data[*] line_wr_be[*]}]
set_input_delay {*}$core -max $line_budget $line_inputs
set_input_delay {*}$core -min 0 $line_inputs
set_output_delay {*}$core -max $line_budget $line_outputs
set_output_delay {*}$core -min 0 $line_outputs

# Command and completion ports, west edge
set command_inputs [get_ports {cmd_valid cmd_data[*] cpl_ready}]
set command_outputs [get_ports {cmd_ready cpl_valid cpl_data[*]}]
set_input_delay {*}$core -max $command_budget $command_inputs
set_input_delay {*}$core -min 0 $command_inputs
set_output_delay {*}$core -max $command_budget $command_outputs
set_output_delay {*}$core -min 0 $command_outputs

# MMU port, east edge
set mmu_inputs [get_ports {mmu_req_ready mmu_rsp_valid mmu_rsp_id[*] mmu_rsp_ppn[*] mmu_rsp_fault \
  mmu_rsp_read mmu_rsp_write}]
set mmu_outputs [get_ports {mmu_req_valid mmu_req_id[*] mmu_req_pasid[*] mmu_req_vpn[*] mmu_req_write \
  mmu_rsp_ready}]
set_input_delay {*}$mmu -max $mmu_budget $mmu_inputs
set_input_delay {*}$mmu -min 0 $mmu_inputs
set_output_delay {*}$mmu -max $mmu_budget $mmu_outputs
set_output_delay {*}$mmu -min 0 $mmu_outputs

# Scan ports, north edge
# Chains 0 to 14 hold core registers and chain 15 the MMU domain's. The scan
# controls reach both domains.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_inputs [get_ports [concat $core_scan_in {scan_en scan_mode}]]
set_input_delay {*}$core -max [expr {0.3 * $clk_period}] $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max [expr {0.3 * $clk_period}] [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

set_input_delay {*}$mmu -max [expr {0.3 * $mmu_clk_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$mmu -min 0 [get_ports {scan_in[15]}]
set_input_delay {*}$mmu -max [expr {0.3 * $mmu_clk_period}] -add_delay [get_ports {scan_en scan_mode}]
set_input_delay {*}$mmu -min 0 -add_delay [get_ports {scan_en scan_mode}]
set_output_delay {*}$mmu -max [expr {0.3 * $mmu_clk_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$mmu -min 0 [get_ports {scan_out[15]}]
