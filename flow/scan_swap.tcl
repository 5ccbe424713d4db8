# ------------------------------------------------------------------------------
# scan_swap.tcl
# DFFHQN flip-flops replaced by SDFH scan flip-flops
# ------------------------------------------------------------------------------

# Run through ORFS on the synthesized database, before the floorplan reads the
# constraints (make ... run RUN_SCRIPT=flow/scan_swap.tcl). The swap rebuilds
# every flop, so exceptions bound to the old instances would be lost if the
# SDC were already read, as it is in every ORFS stage.
#
# SDFH computes QN = !(SE ? SI : D), so with SE low it is the DFFHQN of the same
# drive, pin for pin. Flops with an asynchronous pin (the DFFASR reset
# synchronizers) have no scan twin and stay as they are.

set database $::env(RESULTS_DIR)/1_synth.odb
read_db $database

set block [ord::get_db_block]
set db    [ord::get_db]

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
    error "scan_swap: port scan_en is missing or unconnected"
}
set enable_net [$enable_port getNet]

# ==============================================================================
# Swap
# ==============================================================================

# odb cannot swap masters whose pins differ, so each flop is rebuilt under its
# own name. SI is tied to the flop's own QN, which holds its state in shift,
# until scan_stitch.tcl links the chains.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} continue
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
        error "scan_swap: no SDFHx${drive}_ASAP7_75t_$flavour for [$inst getName]"
    }

    set name  [$inst getName]
    set nets  {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    if {[dict get $nets QN] eq "NULL"} {
        dict set nets QN [odb::dbNet_create $block "${name}_scan_qn"]
    }

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $enable_net
    [$scan findITerm SI] connect [dict get $nets QN]
    incr swapped
}

# ==============================================================================
# Report
# ==============================================================================

set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match SDFH* [$master getName]]} continue
    if {[$master isSequential]} {
        dict incr kept [$master getName]
    }
}
puts "scan_swap: $swapped flip-flops now SDFH, scan enable on [$enable_net getName]"
dict for {name count} $kept {
    puts [format "scan_swap: %6d %s kept (no scan twin)" $count $name]
}

write_db $database
