# CLOCKS
set core_period 1111
set fab_period 2500

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 33.3 [get_clocks core_clk]
set_clock_uncertainty -hold 5 [get_clocks core_clk]

create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
set_clock_uncertainty -hold 5 [get_clocks fab_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# The implementation flow sets ::flow_scan_en_free and leaves scan_en switching, so that its
# fanout is buffered and shift paths are repaired as well.
if {![info exists ::flow_scan_en_free]} {
  # Functional mode: scan shift is off, so every scan flop takes D and every clock gate follows its enable.
  set_case_analysis 0 [get_ports scan_en]
}

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_max_transition 120 [current_design]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their arcs get twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# PORT BUDGETS
# Delays count from the mean clock arrival at the registers, once the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fab [at_mean_arrival fab_clk]

proc port_budget {clock period share inputs outputs} {
  set external [expr {$share * $period}]
  if {[llength $inputs]} {
    set_input_delay {*}$clock -max $external $inputs
    set_input_delay {*}$clock -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$clock -max $external $outputs
    set_output_delay {*}$clock -min 0 $outputs
  }
}

# Ingress
port_budget $core $core_period 0.40 \
  [get_ports {ing_valid ing_data[*]}] \
  [get_ports ing_ready]

# Dispatch
port_budget $core $core_period 0.45 \
  [get_ports dsp_ready] \
  [get_ports {dsp_valid dsp_data[*] dsp_tag[*] dsp_status[*]}]

# Completion
port_budget $core $core_period 0.40 \
  [get_ports {cpl_valid cpl_data[*]}] \
  [get_ports cpl_ready]

# Peer link
port_budget $core $core_period 0.55 \
  [get_ports {peer_tx_credit peer_rx_valid peer_rx_kind[*] peer_rx_epoch[*] peer_rx_data[*] peer_partner_up}] \
  [get_ports {peer_tx_valid peer_tx_kind[*] peer_tx_epoch[*] peer_tx_data[*] peer_rx_credit peer_link_up}]

# Pass-through
port_budget $core $core_period 0.50 \
  [get_ports {pt_in_valid pt_in_data[*]}] \
  [get_ports {pt_out_valid pt_out_data[*]}]

# AHB-Lite
port_budget $fab $fab_period 0.50 \
  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}] \
  [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp ahb_irq}]

# Scan, sixteen core chains and one fabric chain. scan_en counts from core_clk alone, and its
# paths into the fabric flops come under the crossing bound below.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
port_budget $core $core_period 0.50 [get_ports [concat scan_en $core_scan_in]] [get_ports $core_scan_out]
port_budget $fab $fab_period 0.50 [get_ports {scan_in[16]}] [get_ports {scan_out[16]}]

# CLOCK CROSSINGS
# Register accesses cross in a four-phase handshake through two-flop synchronizers, and the
# address and data are held until the acknowledge returns. Each path gets one core period, so
# the held word settles well before the synchronized request is seen, and no hold check.
# The same bound keeps the core side's hold-off after a core reset (ote_bridge_core): the core
# trusts a low request from 7 core periods (7.78 ns) after bridge_ready falls, and the fabric
# side can raise one up to 2 fabric periods (5.00 ns) after the fall reaches its synchronizer,
# so the bridge_ready and bridge_req crossings together must take less than 7.78 - 5.00 =
# 2.78 ns. Their bounds sum to 2 x 1.111 = 2.22 ns, which leaves 0.56 ns for the skew between
# the two clock trees at those flops.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# ASYNCHRONOUS RESETS
# The reset pins assert asynchronously at any time, into the reset synchronizers and, for
# core_rst_n, through the gates that close ing_ready, cpl_ready and peer_link_up. They get a
# bound of one period of their own domain and no hold check.
# Their input delay counts from the clock edge at the clock port, not from the registers'
# mean arrival: an assertion is not launched by a register of this block, so the tree's
# latency is no part of its path, and the bound below ignores clock latency too.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock fab_clk [get_ports fab_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay $fab_period -ignore_clock_latency -from [get_ports fab_rst_n]
set_false_path -hold -from [get_ports fab_rst_n]
