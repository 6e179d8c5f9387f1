# Asynchronous resets and clock-domain crossings, both modes

# Core reset
# rst_n is asserted at any time and clears only the two stages of its synchronizer (in test mode
# it also feeds the reset tree through the bypass), so it has no input delay and gets a bound of one core period.
set_max_delay 952 -ignore_clock_latency -from [get_ports rst_n]
# The release is retimed by the synchronizer, and a tester holds the pin still while it shifts, so removal and hold are not checked.
set_false_path -hold -from [get_ports rst_n]

# Config reset
# cfg_rst_n is asynchronous like rst_n and only clears its own synchronizer, so it gets the same bound.
set_max_delay 952 -ignore_clock_latency -from [get_ports cfg_rst_n]
# The release is retimed by the synchronizer, so removal and hold are not checked.
set_false_path -hold -from [get_ports cfg_rst_n]

# Command request, cfg_clk to clk
# cmd_req is a level that stays high until its sequence number comes back, sampled by the first stage
# of u_req_sync. One core period bounds its wire, so the core sees the request within two edges of it rising.
set_max_delay 952 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_cells *u_req_sync*sync_stage1*]
# The clocks have no fixed phase, so a hold check on the synchronizer input means nothing.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_cells *u_req_sync*sync_stage1*]

# Held command, cfg_clk to clk
# The holding registers change only at a command write, together with cmd_req, and the core copies them
# at a capture that the synchronized request qualifies, two core edges or more after the first stage
# has seen the request. A bound of one core period lets every bit settle before that capture.
set_max_delay 952 -ignore_clock_latency -from [get_cells *u_cmd_sync*hold_*] -to [get_cells {*u_cmd_sync*pending_* *u_cmd_sync*pend_seq*}]
# The held data does not change around a capture, so there is no hold check to make.
set_false_path -hold -from [get_cells *u_cmd_sync*hold_*] -to [get_cells {*u_cmd_sync*pending_* *u_cmd_sync*pend_seq*}]

# Acknowledge and sequence number, clk to cfg_clk
# ack and ack_seq are levels, each through its own synchronizer, and a core reset keeps a raised
# acknowledge until its request falls. One core period keeps their skew far under a config cycle,
# and busy clears only when both agree with cmd_seq.
set_max_delay 952 -ignore_clock_latency -from [get_clocks clk] -to [get_cells {*u_ack_sync*sync_stage1* *u_ack_seq_sync*sync_stage1*}]
# The clocks have no fixed phase, so a hold check on the synchronizer inputs means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_cells {*u_ack_sync*sync_stage1* *u_ack_seq_sync*sync_stage1*}]

# Status, clk to cfg_clk
# core_ready and the partitions' sticky parity flags are levels read by software through synchronizers,
# each bit on its own, so a bound of one core period is enough.
set_max_delay 952 -ignore_clock_latency -from [get_clocks clk] -to [get_cells {*u_core_ready_sync*sync_stage1* *u_parity_sync*sync_stage1*}]
# The clocks have no fixed phase, so a hold check on the synchronizer inputs means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_cells {*u_core_ready_sync*sync_stage1* *u_parity_sync*sync_stage1*}]
