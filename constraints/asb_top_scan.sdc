# asb_top scan outputs, read after asb_top.sdc once the chains are stitched

# The specification gives the scan ports no budget. The chip's test controller
# samples them slowly, so each takes a bound of one period of its chain's
# clock, with no hold check. Chain 10 is the top's fabric-domain chain, and
# every other chain ends on the core clock.
set scan_core_period [get_property [get_clocks core_clk] period]
set scan_fab_period [get_property [get_clocks fab_clk] period]
set_max_delay $scan_core_period -ignore_clock_latency -to [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_max_delay $scan_fab_period -ignore_clock_latency -to [get_ports {scan_out[10]}]
set_false_path -hold -to [get_ports scan_out*]
