# ------------------------------------------------------------------------------
# moved_pin.tcl
# Bad floorplan input: one hit pin moved to the bottom edge
# ------------------------------------------------------------------------------

# Writes a copy of a placed database in which hit_data[0] sits on the bottom
# edge. scripts/check_floorplan.tcl must reject it:
#
#   openroad -exit tests/cases/floorplan/moved_pin.tcl      (PLACED_DB, BAD_DB)
#   CHECK_FLOORPLAN_DB=$BAD_DB openroad -exit scripts/check_floorplan.tcl

read_db $::env(PLACED_DB)

set block [ord::get_db_block]
set bterm [$block findBTerm {hit_data[0]}]
set bpin  [lindex [$bterm getBPins] 0]
set box   [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set die   [$block getDieArea]

# Same pin shape, turned upright on M5 at the middle of the bottom edge
set m5     [[ord::get_db_tech] findLayer M5]
set width  [$m5 getWidth]
set length [expr {max([$box getDX], [$box getDY])}]
set x      [expr {([$die xMin] + [$die xMax]) / 2}]

odb::dbBox_destroy $box
odb::dbBox_create $bpin $m5 $x [$die yMin] [expr {$x + $width}] [expr {[$die yMin] + $length}]

write_db $::env(BAD_DB)
puts "moved_pin: hit_data\[0\] moved from [$layer getName] on the left edge to M5 on the bottom edge"
