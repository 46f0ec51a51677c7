# Only the clock is constrained, so every port is left without a delay.
create_clock -name core_clk -period 7.2338 [get_ports clk]
