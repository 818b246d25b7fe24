# speed grade 900 MHz (release 1.0): what differs between grades, read by the constraints and the flow
# core_clk's period in ps; the crossings into core_clk and the core reset's bound follow it
set core_period 1111
