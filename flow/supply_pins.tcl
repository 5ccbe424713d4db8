# ------------------------------------------------------------------------------
# supply_pins.tcl
# VDD and VSS block pins at the M7 strap ends
# ------------------------------------------------------------------------------

# The chip grid joins the block at the ends of the M7 straps on the top and
# bottom edges, so only those ends are pins. A pin along the whole strap would
# feed it everywhere and hide the drop along M7.
set block    [ord::get_db_block]
set dbu      [[ord::get_db_tech] getDbUnitsPerMicron]
set m7       [[ord::get_db_tech] findLayer M7]
set die      [$block getDieArea]
set pin_depth [expr {round(1.0 * $dbu)}]

foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "supply_pins: net $name is missing"
    }
    set bterm [$net get1stBTerm]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
    }
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial

    set ends 0
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $m7} continue
            foreach {edge y_low y_high} [list \
                bottom [$die yMin] [expr {[$die yMin] + $pin_depth}] \
                top    [expr {[$die yMax] - $pin_depth}] [$die yMax]] {
                if {$edge eq "bottom" && [$wire yMin] > [$die yMin]} continue
                if {$edge eq "top"    && [$wire yMax] < [$die yMax]} continue
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin $m7 [$wire xMin] $y_low [$wire xMax] $y_high
                $bpin setPlacementStatus FIRM
                incr ends
            }
        }
    }
    if {$ends == 0} {
        error "supply_pins: no M7 strap of $name reaches the top or bottom edge"
    }
    puts "supply_pins: $name has $ends pins at M7 strap ends"
}
