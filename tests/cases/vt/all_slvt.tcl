# ==============================================================================
# all_slvt.tcl : bad input for vt_share.tcl, every cell swapped to SLVT
# ==============================================================================

# openroad -exit; GOOD_DB in, BAD_DB out
read_db $::env(GOOD_DB)

set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $name]} continue
    set twin [$db findMaster [string range $name 0 end-1]SL]
    if {$twin ne "NULL"} {
        $inst swapMaster $twin
    }
}
write_db $::env(BAD_DB)
