# A supply pin that the grid does not reach stops the flow here. Cells are
# not placed yet, so only the macros and fixed cells are held to it.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
