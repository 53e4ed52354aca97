# Cuts the rows out of keep-out boxes {x0 y0 x1 y1} in microns, which may differ from side to
# side of a macro, and drops pieces narrower than min_width microns.
proc cut_rows_at {block boxes min_width} {
  set site_count 0
  foreach row [$block getRows] {
    set site [$row getSite]
    set site_width [$site getWidth]
    set box [$row getBBox]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach keep_out $boxes {
      lassign [lmap value $keep_out {ord::microns_to_dbu $value}] kx0 ky0 kx1 ky1
      if {$ky1 <= $y0 || $ky0 >= $y1} {
        continue
      }
      set next {}
      foreach piece $pieces {
        lassign $piece px0 px1
        if {$kx1 <= $px0 || $kx0 >= $px1} {
          lappend next $piece
          continue
        }
        if {$kx0 > $px0} {
          lappend next [list $px0 [expr {$px0 + (($kx0 - $px0) / $site_width) * $site_width}]]
        }
        if {$kx1 < $px1} {
          lappend next [list [expr {$px1 - (($px1 - $kx1) / $site_width) * $site_width}] $px1]
        }
      }
      set pieces $next
    }
    if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list [$box xMin] [$box xMax]]} {
      continue
    }
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    set index 0
    foreach piece $pieces {
      lassign $piece px0 px1
      set sites [expr {($px1 - $px0) / $site_width}]
      if {$px1 - $px0 < [ord::microns_to_dbu $min_width] || $sites <= 0} {
        continue
      }
      odb::dbRow_create $block ${name}_$index $site $px0 $y0 $orient HORIZONTAL $sites $site_width
      incr index
    }
  }
}
