# Rows for the top's cells in the spine strip and the center only, then taps

set block [ord::get_db_block]
set center_west [[[$block findInst u_tile_w0] getBBox] xMax]
set center_east [[[$block findInst u_tile_e0] getBBox] xMin]
set tile_top [[[$block findInst u_tile_w0] getBBox] yMax]

# Below the strip, the rows west and east of the center lie under or beside the tiles and
# would only collect stray cells and taps, so each such row is cut to the center.
set trimmed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $tile_top} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set first [expr {($center_west - [$box xMin] + $site_width - 1) / $site_width}]
  set last [expr {($center_east - [$box xMin]) / $site_width}]
  set x [expr {[$box xMin] + $first * $site_width}]
  set y [$box yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL [expr {$last - $first}] $site_width
  incr trimmed
}
puts "rows: $trimmed rows below the strip cut to the center"

tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
