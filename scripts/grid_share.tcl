# ------------------------------------------------------------------------------
# grid_share.tcl
# Share of M6 and M7 tracks taken by the power grid
# ------------------------------------------------------------------------------

# Run through ORFS (make ... run RUN_SCRIPT=scripts/grid_share.tcl), or with
# GRID_SHARE_DB naming a database. A track counts as taken where a supply
# strap, widened by the layer's spacing and half a wire, covers its centre line.
if {[info exists ::env(GRID_SHARE_DB)]} {
    set database $::env(GRID_SHARE_DB)
} else {
    set database $::env(RESULTS_DIR)/2_floorplan.odb
}
if {![file exists $database]} {
    puts "grid_share: $database is missing"
    exit 1
}
read_db $database

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# Straps of one net on one layer as {low high} across the layer's direction
proc straps {net layer} {
    set found {}
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
            if {$vertical && [$wire getDY] > [$wire getDX]} {
                lappend found [list [$wire xMin] [$wire xMax]]
            } elseif {!$vertical && [$wire getDX] > [$wire getDY]} {
                lappend found [list [$wire yMin] [$wire yMax]]
            }
        }
    }
    return $found
}

# Percentage of the tracks between from and to (dbu) that the straps take
proc share {tracks straps reach from to} {
    set total 0
    set taken 0
    foreach track $tracks {
        if {$track < $from || $track >= $to} continue
        incr total
        foreach strap $straps {
            if {$track > [lindex $strap 0] - $reach && $track < [lindex $strap 1] + $reach} {
                incr taken
                break
            }
        }
    }
    return [expr {$total ? 100.0 * $taken / $total : 0.0}]
}

# ==============================================================================
# Sections
# ==============================================================================

set fit_lx [$core xMax]
set fit_ux [$core xMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set fit_lx [expr {min($fit_lx, [[$inst getBBox] xMin])}]
    set fit_ux [expr {max($fit_ux, [[$inst getBBox] xMax])}]
}

set sections(M6) [list [list whole [$core yMin] [$core yMax]]]
set sections(M7) [list \
    [list left  [$core xMin] $fit_lx] \
    [list fit   $fit_lx      $fit_ux] \
    [list right $fit_ux      [$core xMax]] \
    [list whole [$core xMin] [$core xMax]]]

# ==============================================================================
# Report
# ==============================================================================

puts [format "%-6s %-6s %9s %9s %7s %7s %7s" layer section from_um to_um VDD_% VSS_% both_%]
foreach name {M6 M7} {
    set layer [$tech findLayer $name]
    set grid  [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        puts "grid_share: $name has no track grid"
        exit 1
    }
    set tracks [expr {[$layer getDirection] eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]
    set reach  [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
    set power  [straps [$block findNet VDD] $layer]
    set ground [straps [$block findNet VSS] $layer]
    if {![llength $power] || ![llength $ground]} {
        puts "grid_share: no supply straps on $name"
        exit 1
    }
    foreach section $sections($name) {
        lassign $section label from to
        set vdd  [share $tracks $power  $reach $from $to]
        set vss  [share $tracks $ground $reach $from $to]
        set both [share $tracks [concat $power $ground] $reach $from $to]
        puts [format "%-6s %-6s %9.2f %9.2f %7.1f %7.1f %7.1f" $name $label [um $from] [um $to] $vdd $vss $both]
    }
}
