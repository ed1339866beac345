# keep-out round the macros
# A 10 um keep-out round each macro leaves room for its supply straps and
# for the pin access of the facing channel. Rows are cut there for the
# legalizer and a blockage stops the global placer, which ignores rows.
set halo 10.0
cut_rows -halo_width_x $halo -halo_width_y $halo

set block [ord::get_db_block]
set margin [expr {round($halo * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}
