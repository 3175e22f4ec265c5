# scan enable and test mode
# Sign-off holds both constant in either mode, and they change between shift
# and capture at the tester's pace, so the flow drops their hold check once
# the tree is built. Against the gated registers, which the tree clocks late,
# it would otherwise cost a hold buffer on thousands of scan enables.
set_false_path -hold -from [get_ports {scan_en test_mode}]

# The core to APB crossing bound in lpc.sdc takes precedence over its
# multicycle, and would hold their paths into the APB registers' scan enables
# to one core period.
set_max_delay -ignore_clock_latency [expr {10 * [get_property [get_clocks core_clk] period]}] \
  -from [get_ports {scan_en test_mode}] -to [get_clocks apb_clk]
