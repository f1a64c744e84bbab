# the keep-out over u_ftl1's north strip removed
set block [ord::get_db_block]
set copy [[$block findInst u_ftl1] getBBox]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] && [$box yMin] == [$copy yMax]} { odb::dbBlockage_destroy $blockage }
}
