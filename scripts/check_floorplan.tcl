# ------------------------------------------------------------------------------
# check_floorplan.tcl
# Placed design held to the floorplan targets
# ------------------------------------------------------------------------------

# Run through ORFS (make ... run RUN_SCRIPT=scripts/check_floorplan.tcl), or
# with CHECK_FLOORPLAN_DB naming another database.
if {[info exists ::env(CHECK_FLOORPLAN_DB)]} {
    set database $::env(CHECK_FLOORPLAN_DB)
} else {
    set database $::env(RESULTS_DIR)/3_3_place_gp.odb
}
if {![file exists $database]} {
    puts "check_floorplan: FAIL $database is missing"
    exit 1
}
read_db $database

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "check_floorplan: FAIL $message"
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# Targets
set utilization_band {0.45 0.62}
set channel_band     {9.0 15.0}
set back_gap         10.0
set input_strip      14.0
set free_right       40.0
set blockage_cover   0.9

# ==============================================================================
# Utilization
# ==============================================================================

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
lassign $utilization_band low high
if {$utilization < $low || $utilization > $high} {
    fail [format "utilization %.1f%% is outside %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
}
set ratio [expr {double([$core dx]) / [$core dy]}]
if {abs($ratio - 2.5) > 0.02} {
    fail [format "core is %.3f times as wide as it is tall, not 2.5" $ratio]
}

# ==============================================================================
# Macros
# ==============================================================================

# The pin side of a macro is read from where its signal pins lie once placed
proc pin_side {inst} {
    set box [$inst getBBox]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
        incr count
    }
    return [expr {$sum / $count < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
}

set allowed(top,west)    R0
set allowed(top,east)    MY
set allowed(bottom,west) MX
set allowed(bottom,east) R180

set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$box yMax] == [$core yMax]} {
        set edge top
    } elseif {[$box yMin] == [$core yMin]} {
        set edge bottom
    } else {
        fail "macro $name is not flush with the top or bottom core edge"
        continue
    }
    if {[$box getDY] < [$box getDX]} {
        fail "macro $name lies on its long side"
    }
    set side [pin_side $inst]
    if {[$inst getOrient] ne $allowed($edge,$side)} {
        fail "macro $name on the $edge edge with pins $side is [$inst getOrient], not $allowed($edge,$side)"
    }
    set expected ""
    if {[regexp {u_cal\\?\[(\d+)\\?\]} $name -> layer]} {
        set expected [expr {$layer < 3 ? "top" : "bottom"}]
    } elseif {[regexp {u_fit\\?\[(\d+)\\?\]} $name -> column]} {
        set expected [expr {$column == 0 ? "top" : "bottom"}]
    } elseif {[regexp {u_pre\.} $name]} {
        set expected bottom
    }
    if {$expected ne $edge} {
        fail "macro $name stands on the $edge edge, planned $expected"
    }
    lappend macros [list [um [$box xMin]] [um [$box xMax]] $edge $side $name $inst]
}
if {[llength $macros] != 19} {
    fail "expected 19 macros, found [llength $macros]"
}

# Mirrored pairs: a macro with pins east faces one with pins west across a
# channel, backs abut or leave room for rows, and each top macro has a bottom
# twin below it
set channels {}
foreach edge {top bottom} {
    set row [lsort -real -index 0 [lsearch -all -inline -index 2 $macros $edge]]
    for {set index 0} {$index < [llength $row]} {incr index} {
        lassign [lindex $row $index] left right - side name
        set next [lindex $row [expr {$index + 1}]]
        if {$side eq "east"} {
            if {$next ne "" && [lindex $next 3] eq "west"} {
                set gap [expr {[lindex $next 0] - $right}]
                lassign $channel_band low high
                if {$gap < $low || $gap > $high} {
                    fail [format "channel between %s and %s is %.2f um wide" $name [lindex $next 4] $gap]
                }
                lappend channels [list $edge $right [lindex $next 0] $name]
            } else {
                lappend channels [list $edge $right [expr {$right + [lindex $channel_band 0]}] $name]
            }
        } elseif {$next ne "" && [lindex $next 3] eq "east"} {
            set gap [expr {[lindex $next 0] - $right}]
            if {$gap > 0.01 && $gap < $back_gap} {
                fail [format "%s and %s stand back to back %.2f um apart" $name [lindex $next 4] $gap]
            }
        }
    }
}
foreach entry [lsearch -all -inline -index 2 $macros top] {
    lassign $entry left right - side name inst
    set twin ""
    foreach other [lsearch -all -inline -index 2 $macros bottom] {
        if {abs([lindex $other 0] - $left) < 0.01} { set twin $other }
    }
    if {$twin eq "" || [lindex $twin 3] ne $side ||
        [[$inst getMaster] getName] ne [[[lindex $twin 5] getMaster] getName]} {
        fail "top macro $name has no mirrored twin below it"
    }
}

set first [tcl::mathfunc::min {*}[lmap entry $macros {lindex $entry 0}]]
set last  [tcl::mathfunc::max {*}[lmap entry $macros {lindex $entry 1}]]
if {$first - [um [$core xMin]] < $input_strip} {
    fail [format "input strip is %.2f um wide" [expr {$first - [um [$core xMin]]}]]
}
if {[um [$core xMax]] - $last < $free_right} {
    fail [format "macro-free right part is %.2f um wide" [expr {[um [$core xMax]] - $last}]]
}

# ==============================================================================
# Channel blockages
# ==============================================================================

# Each channel must lie under soft or partial placement blockages
foreach entry $channels {
    lassign $entry edge left right name
    set height [expr {$edge eq "top" ? [um [$core yMax]] - 40.0 : [um [$core yMin]] + 40.0}]
    set covered 0.0
    foreach blockage [$block getBlockages] {
        if {!([$blockage isSoft] || [$blockage getMaxDensity] > 0)} continue
        set box [$blockage getBBox]
        set overlap [expr {min($right, [um [$box xMax]]) - max($left, [um [$box xMin]])}]
        if {$overlap <= 0 || [um [$box yMin]] > $height || [um [$box yMax]] < $height} continue
        set covered [expr {$covered + $overlap}]
    }
    if {$covered < $blockage_cover * ($right - $left)} {
        fail [format "%s channel at %.2f to %.2f um (beside %s) has no placement blockage" $edge $left $right $name]
    }
}

# ==============================================================================
# Pins
# ==============================================================================

proc pin_edge {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set die $::die
    if {[$box xMin] == [$die xMin]} { return left }
    if {[$box xMax] == [$die xMax]} { return right }
    if {[$box yMin] == [$die yMin]} { return bottom }
    if {[$box yMax] == [$die yMax]} { return top }
    return inside
}

set layers(left)   {M4 M6}
set layers(right)  {M4 M6}
set layers(bottom) {M3 M5 M7}

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
        fail "pin $name is not placed"
        continue
    }
    switch -glob $name {
        hit_*   { set wanted left }
        res_*   { set wanted right }
        default { set wanted bottom }
    }
    set edge  [pin_edge $bterm]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {$edge ne $wanted} {
        fail "pin $name is on the $edge edge, not $wanted"
    } elseif {$layer ni $layers($wanted)} {
        fail "pin $name is on $layer, not one of $layers($wanted)"
    }
}

# Supplies enter only at the top and bottom edges
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
        fail "supply $name has no block pins"
        continue
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M7" ||
                    ([$box yMin] != [$die yMin] && [$box yMax] != [$die yMax])} {
                    fail "supply pin of $name is not at an M7 strap end on the top or bottom edge"
                }
            }
        }
    }
}

# ==============================================================================
# Routing layers
# ==============================================================================

set top_layer ""
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} { set top_layer [$layer getName] }
}
if {$top_layer ne "M7"} {
    fail "technology routes up to $top_layer, not M7"
}
foreach {variable wanted} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
    if {[info exists ::env($variable)] && $::env($variable) ne $wanted} {
        fail "$variable is $::env($variable), not $wanted"
    }
}

# ==============================================================================
# Verdict
# ==============================================================================

puts [format "check_floorplan: utilization %.1f%%, %d macros, %d channels, core %.2f x %.2f um" \
    [expr {100 * $utilization}] [llength $macros] [llength $channels] [um [$core dx]] [um [$core dy]]]
if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] failures"
    exit 1
}
puts "check_floorplan: pass"
