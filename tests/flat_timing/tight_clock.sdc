# Core clock at 4 ns

# Redefine core_clk after the functional SDC
# OpenSTA keeps the uncertainty and port delays of a clock defined again
# under its own name, so only the period changes and setup must fail.
create_clock -name core_clk -period 4.0 [get_ports core_clk]
