set block [ord::get_db_block]

# Each mux sits in the top row straight under its own scan clock pin, so the
# four scan clock routes have the same length. The APB mux shares
# scan_clk[3] and sits under apb_clk.
foreach {mux pin} {g0 scan_clk[0] g1 scan_clk[1] g2 scan_clk[2] g3 scan_clk[3] apb apb_clk} {
  set cell [$block findInst "u_clock_mux_$mux.u_cell"]
  if {$cell eq "NULL"} {
    utl::error FLW 904 "No clock mux u_clock_mux_$mux.u_cell"
  }
  set pin_box [[lindex [[$block findBTerm $pin] getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

  set top_row ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $pin_x && $pin_x <= [$box xMax]
        && ($top_row eq "" || [$box yMax] > [[$top_row getBBox] yMax])} {
      set top_row $row
    }
  }
  set row_bottom [[$top_row getBBox] yMin]
  set site_width [[$top_row getSite] getWidth]
  set x [expr {$pin_x - [[$cell getMaster] getWidth] / 2}]
  set origin [[$top_row getBBox] xMin]
  set x [expr {$origin + (($x - $origin) / $site_width) * $site_width}]
  $cell setOrient [$top_row getOrient]
  $cell setLocation $x $row_bottom
  $cell setPlacementStatus FIRM
}
