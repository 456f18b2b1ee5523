# SETUP REPAIR
# The stock flow repairs setup only after the clock tree. One pass here, with
# ideal clocks and before legalization, brings placement to its target. The
# iteration cap stops repair that circles on one endpoint without gain.
estimate_parasitics -placement
repair_timing_helper -setup -max_iterations 1500

# Buffers from repair join the supply nets.
global_connect
