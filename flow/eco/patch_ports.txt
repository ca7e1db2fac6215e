# Where each port of the release 1.1 patch meets the 1.0 netlist: a register's output (Q) or its next-state
# input (D), bit i on register bit i. An input on D reads the present next state, and the output of the same
# register takes its place. A register that resets to 1 holds its complement, which the port must say.
# clock, reset and scan_enable pins join the trees in the layout.
config_state       u_core.u_config.state_q               Q
command_write      u_core.u_config.command_write_q       Q
command_address    u_core.u_config.command_address_q     Q
command_wdata      u_core.u_config.command_wdata_q       Q
response_next_old  u_core.u_config.response_q            D
response_next      u_core.u_config.response_q            D
metric             u_core.u_dump.u_metric.metric_q       Q
step               u_core.u_dump.u_metric.step_q         Q
prompt_n           u_core.u_dump.u_metric.prompt_q       Q   inverted
pair               u_core.u_dump.u_metric.pair_q         Q
flags_next_old     u_core.u_dump.u_metric.flags_q        D
flags_next         u_core.u_dump.u_metric.flags_q        D
clk                clock
rst_n              reset
scan_enable        scan_enable
