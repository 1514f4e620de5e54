set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [lmap value $::env(HELD_CORNER_AREA) {expr {round($value * $dbu)}}] corner_x0 corner_y0 corner_x1 corner_y1

# rows that reach into the held corner end at its west edge; so does the row just below it,
# whose top rail would lie under the corner's Metal1 obstruction
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < $corner_y0 || [$box yMin] >= $corner_y1 || [$box xMax] <= $corner_x0} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  lassign [$row getOrigin] origin_x origin_y
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {($corner_x0 - $origin_x) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites $spacing
  }
}

lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
