# SATURATION FLAG

# Revision A1 reads the project's saturation flag (st_spare, on clk) through
# a two-flop synchronizer on hclk that the metal edit builds from spare scan
# flops. Its first stage is the one register whose D pin is on st_spare.
set flag_synchronizer [get_pins -of_objects [get_nets st_spare] -filter "direction == input && lib_pin_name == D"]

# One core period bounds the crossing, as for the other crossings from clk
# to hclk, because the STATUS latency of the specification holds only if
# the flag reaches the synchronizer within one hclk period.
set_max_delay -ignore_clock_latency 892.8 -from [get_clocks clk] -to $flag_synchronizer
# Hold across the asynchronous clocks has no meaning for this path.
set_false_path -hold -from [get_clocks clk] -to $flag_synchronizer
