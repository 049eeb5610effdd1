# supplies of cells added since the grid
# global_connect passes over dont_touch cells, such as the scan enable buffer,
# so they are released for it and held again afterwards
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
