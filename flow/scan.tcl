# Scan flop replacement

# Replace every flop by its scan twin before the power grid is built, because
# scan_replace fails on this platform once the grid exists. The chains are stitched after
# global placement.
set_dft_config -max_chains 8 -clock_mixing no_mix
report_dft_config
scan_replace
