# The mux at the root of a clock pin (g0 to g3 or apb), found back through
# clock gates and buffers, or an empty string.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {^u_clock_mux_(g[0-3]|apb)\.u_cell$} [$inst getName] -> mux]} {
      return $mux
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# The APB flops shift on scan_clk[3], so they count as group 3.
proc shift_group {mux} {
  return [dict get {g0 0 g1 1 g2 2 g3 3 apb 3} $mux]
}
