# Cells made after global placement (repair buffers, clones, the scan_en tree) belong to no
# region, and detailed placement would move them out of every fence, far from their nets. Each
# one joins the region it already sits in.
set block [ord::get_db_block]
set adopted [dict create]
foreach inst [$block getInsts] {
  if { [$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach region [$block getRegions] {
    set inside 0
    foreach fence [$region getBoundaries] {
      if { $x >= [$fence xMin] && $x < [$fence xMax] && $y >= [$fence yMin] && $y < [$fence yMax] } {
        set inside 1
        break
      }
    }
    if { $inside } {
      [$block findGroup [$region getName]] addInst $inst
      dict incr adopted [$region getName]
      break
    }
  }
}
dict for {region count} $adopted {
  puts "regions: $count new cells join $region"
}
