# Procedures for the floorplan scripts of both levels

# A keep-out: a hard placement blockage, with the rows under it cut away so that no tap or
# endcap is put there either.
proc keep_out {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }] lx ly ux uy
  odb::dbBlockage_create $block $lx $ly $ux $uy
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $ly || [$box yMin] >= $uy || [$box xMax] <= $lx || [$box xMin] >= $ux} {
      continue
    }
    set site [$row getSite]
    set pitch [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set name [$row getName]
    set orient [$row getOrient]
    set sites [$row getSiteCount]
    odb::dbRow_destroy $row
    set left [expr {($lx - $origin_x) / $pitch}]
    if {$left > 0} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $left $pitch
    }
    set start [expr {($ux - $origin_x + $pitch - 1) / $pitch}]
    if {$start < $sites} {
      odb::dbRow_create $block ${name}_east $site [expr {$origin_x + $start * $pitch}] $origin_y \
        $orient HORIZONTAL [expr {$sites - $start}] $pitch
    }
  }
}
