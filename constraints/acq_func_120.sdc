# Functional mode constraints at 120 MHz

# The 120 MHz revision keeps every budget of the base as a share of the period, and
# the locked setup uncertainty of 0.2604 ns, which is above 3% of 8.3333 ns.
set ::acq_clk_period 8.3333
source [file join [file dirname [info script]] acq_func.sdc]
