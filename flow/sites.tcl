# ============================================================================
# sites.tcl
# Free placement site search
# ============================================================================

# First free site of the row at y, nearest x, for a cell of the given width
# (dbu), clear of macros and of fixed cells. Returns x, y and the row's
# orientation.
proc free_site {x y width} {
  set block [ord::get_db_block]
  set row ""
  set gap 1e12
  foreach candidate [$block getRows] {
    set candidate_box [$candidate getBBox]
    if {$y < [$candidate_box yMin] || $y >= [$candidate_box yMax]} {
      continue
    }
    set candidate_gap [expr {max([$candidate_box xMin] - $x, $x - [$candidate_box xMax], 0)}]
    if {$candidate_gap < $gap} {
      set row $candidate
      set gap $candidate_gap
    }
  }
  if {$row eq ""} {
    error "no row at y $y dbu"
  }
  set box [$row getBBox]
  set fixed {}
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {[$other yMin] >= [$box yMax] || [$other yMax] <= [$box yMin]} {
      continue
    }
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
      lappend fixed [list [$other xMin] [$other xMax]]
    }
  }
  set site [[$row getSite] getWidth]
  set row_x [$box xMin]
  set start [expr {$row_x + (($x - $row_x) / $site) * $site}]
  for {set step 0} {$step < 400} {incr step} {
    set left [expr {$start + (($step % 2) ? 1 : -1) * (($step + 1) / 2) * $site}]
    set clear [expr {$left >= $row_x && $left + $width <= [$box xMax]}]
    foreach span $fixed {
      if {[lindex $span 0] < $left + $width && [lindex $span 1] > $left} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return [list $left [$box yMin] [$row getOrient]]
    }
  }
  error "no free site near ($x, $y) dbu"
}
