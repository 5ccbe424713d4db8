# ==============================================================================
# vt_share.tcl : share of SLVT cells among the standard cells
# ==============================================================================

# openroad -exit; VT_DB names the database
read_db $::env(VT_DB)

set cells 0
set slvt  0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
if {$cells == 0} {
    puts "vt_share: no standard cells in $::env(VT_DB)"
    exit 1
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "vt_share: %d of %d standard cells are SLVT (%.1f%%), limit 35%%" $slvt $cells $share]
exit [expr {$share > 35.0}]
