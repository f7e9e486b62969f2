# Power grid check

# Check each supply net
# Cells are not placed yet, so the check judges the grid and the banks.
foreach net {VDD VSS} {
  puts "Checking the grid of $net"
  check_power_grid -net $net -floorplanning
}
