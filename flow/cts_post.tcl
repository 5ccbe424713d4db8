# ------------------------------------------------------------------------------
# cts_post.tcl
# After clock tree synthesis: each SRAM clock pin on a tree buffer of its own
# beside it, leaf buffers moved to the centre of their sinks (wide leaves
# split), then the constraints again and timing repair against the built tree
# ------------------------------------------------------------------------------

set block [ord::get_db_block]

# Nets of one root's tree that are reached through buffers and inverters only
# (no clock gate between), with the flip-flop clock pins on each
proc pasubio_tree_leaves {block root_net_name} {
    set leaves {}
    set todo [list [$block findNet $root_net_name]]
    set seen {}
    while {[llength $todo] > 0} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} { continue }
        dict set seen [$net getName] 1
        set flops 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set master [[$iterm getInst] getMaster]
            set name [$master getName]
            if {[string match BUF* $name] || [string match INV* $name] || [string match CKINV* $name]} {
                foreach out [[$iterm getInst] getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend todo [$out getNet]
                    }
                }
            } elseif {[string match *DFF* $name] || [string match SDF* $name]} {
                incr flops
            }
        }
        if {$flops > 0} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend leaves [list $net [$iterm getInst] $flops]
                }
            }
        }
    }
    return $leaves
}

set dbu [$block getDbUnitsPerMicron]

# Input and output pin of a buffer
proc pasubio_buffer_pins {inst} {
    set in ""
    set out ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set in $iterm }
        if {[$iterm isOutputSignal]} { set out $iterm }
    }
    return [list $in $out]
}

# A new tree buffer of the same cell as a leaf driver, in parallel with it:
# driven from the driver's input net, with a clock net of its own, placed
# with its lower left corner at (x, y) in database units
proc pasubio_parallel_buffer {block driver inst_name net_name x y} {
    lassign [pasubio_buffer_pins $driver] driver_in driver_out
    set parent [$driver_in getNet]
    if {[$block findInst $inst_name] ne "NULL" || [$block findNet $net_name] ne "NULL"} {
        error "cts_post: $inst_name or $net_name exists already"
    }
    set buffer [odb::dbInst_create $block [$driver getMaster] $inst_name]
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    lassign [pasubio_buffer_pins $buffer] buffer_in buffer_out
    $buffer_in connect $parent
    $buffer_out connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    return [list $buffer $net]
}

# SRAM clock pins. Hung on a register leaf net, a macro's clock pin lay up to
# 43 ps of leaf wire behind the leaf buffer (R10: hold -3.3 ps at FF into the
# fit macro u_fit[0].u_row[0], and macro clock-pin slew up to 139 ps at TT).
# Each pin gets a buffer of its own beside it, in parallel with the nearest
# register leaf buffer of its tree: driven from that buffer's input net, so
# that the macro is clocked with the registers of that leaf, not after them.
set hung 0
set leaf_cache {}
foreach entry $::pasubio_sram_clocks {
    lassign $entry inst_name root_name
    if {![dict exists $leaf_cache $root_name]} {
        dict set leaf_cache $root_name [pasubio_tree_leaves $block $root_name]
    }
    set leaves [dict get $leaf_cache $root_name]
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm clk]
    set xy [$iterm getAvgXY]
    set px [lindex $xy 1]
    set py [lindex $xy 2]
    set best ""
    set best_distance 1e18
    foreach leaf $leaves {
        lassign $leaf net driver flops
        lassign [$driver getLocation] dx dy
        set distance [expr {abs($dx - $px) + abs($dy - $py)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $driver
        }
    }
    if {$best eq ""} {
        error "cts_post: no register leaf found on $root_name for $inst_name"
    }
    # beside the macro edge that carries the pin, 2 um out
    set box [$inst getBBox]
    set width [[$best getMaster] getWidth]
    set height [[$best getMaster] getHeight]
    if {abs($px - [$box xMin]) <= abs($px - [$box xMax])} {
        set x [expr {[$box xMin] - 2 * $dbu - $width}]
    } else {
        set x [expr {[$box xMax] + 2 * $dbu}]
    }
    set y [expr {$py - $height / 2}]
    lassign [pasubio_parallel_buffer $block $best clkbuf_sram_$hung clknet_sram_$hung $x $y] buffer net
    $iterm connect $net
    incr hung
    puts [format "cts_post: %s/clk on %s, beside the pin, in parallel with %s (%.1f um from the pin)" \
        $inst_name [$buffer getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}
if {$hung != [llength $::pasubio_sram_clocks]} {
    error "cts_post: $hung of [llength $::pasubio_sram_clocks] SRAM clock pins hung"
}

# Leaf buffers away from their sinks. The tree builder clusters sinks only on
# a large tree: on hclk (117 registers) it left each leaf buffer at a branch
# point, 34 to 83 um from the centre of its registers, so that the leaf nets
# ran up to 95 um on M2 and M3 (R10: 89.0 ps clock-pin slew at TT against
# 60 ps). The register tree's leaf buffers lie within 2 um of theirs. Here a
# leaf buffer that lies more than LEAF_MOVE um from the centre of its sinks
# moves to it, and a leaf whose sinks span more than LEAF_SPAN um (half
# perimeter) is split, by halving at the median of the longer side, with a
# parallel buffer for each further part. The longer wire is then the parent
# net's, which is routed on the clock layers.
set leaf_move_um 10.0
set leaf_span_um 50.0

proc pasubio_span {points} {
    set xs [lmap p $points {lindex $p 1}]
    set ys [lmap p $points {lindex $p 2}]
    return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + \
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}

proc pasubio_centre {points} {
    set sx 0.0
    set sy 0.0
    foreach p $points {
        set sx [expr {$sx + [lindex $p 1]}]
        set sy [expr {$sy + [lindex $p 2]}]
    }
    return [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}

# points: {iterm x y}; parts no wider than limit (database units)
proc pasubio_halve {points limit} {
    if {[llength $points] < 2 || [pasubio_span $points] <= $limit} {
        return [list $points]
    }
    set xs [lmap p $points {lindex $p 1}]
    set ys [lmap p $points {lindex $p 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$dx >= $dy ? 1 : 2}]
    set sorted [lsort -real -index $index $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [pasubio_halve [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [pasubio_halve [lrange $sorted $half end] $limit]]
}

set tree_master [lindex $::env(CTS_BUF_LIST) 0]
set leaf_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    set driver ""
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver $inst
            continue
        }
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getName] eq $tree_master} {
            set leaf 0
            break
        }
        lappend sinks $iterm
    }
    if {!$leaf || $driver eq "" || [llength $sinks] == 0} { continue }
    if {[[$driver getMaster] getName] ne $tree_master || ![string match clkbuf_* [$driver getName]]} { continue }
    if {[llength [$net getBTerms]] > 0} { continue }
    lappend leaf_nets [list $net $driver $sinks]
}

set moved 0
set split 0
set added 0
foreach entry $leaf_nets {
    lassign $entry net driver sinks
    set points [lmap iterm $sinks {
        set xy [$iterm getAvgXY]
        list $iterm [lindex $xy 1] [lindex $xy 2]
    }]
    lassign [pasubio_centre $points] cx cy
    lassign [[lindex [pasubio_buffer_pins $driver] 1] getAvgXY] _ ox oy
    set away [expr {(abs($ox - $cx) + abs($oy - $cy)) / double($dbu)}]
    set span [expr {[pasubio_span $points] / double($dbu)}]
    if {$away <= $leaf_move_um && $span <= $leaf_span_um} { continue }
    set parts [pasubio_halve $points [expr {$leaf_span_um * $dbu}]]
    set width [[$driver getMaster] getWidth]
    set height [[$driver getMaster] getHeight]
    set part_index 0
    foreach part $parts {
        lassign [pasubio_centre $part] px py
        set x [expr {$px - $width / 2}]
        set y [expr {$py - $height / 2}]
        if {$part_index == 0} {
            $driver setLocation [expr {int($x)}] [expr {int($y)}]
            $driver setPlacementStatus PLACED
        } else {
            set name "[$driver getName]_split_$part_index"
            lassign [pasubio_parallel_buffer $block $driver $name "[$net getName]_split_$part_index" $x $y] buffer part_net
            foreach p $part { [lindex $p 0] connect $part_net }
            incr added
        }
        incr part_index
    }
    incr moved
    if {[llength $parts] > 1} { incr split }
    puts [format "cts_post: leaf %s, %d sinks over %.1f um, buffer %.1f um from their centre: %d part(s)" \
        [$net getName] [llength $sinks] $span $away [llength $parts]]
}
puts "cts_post: $moved leaf buffers moved to their sinks, $split leaves split, $added buffers added"

# Port budgets follow the built tree: the SDC counts them from the mean
# arrival once ::clock_tree_built is set
set ::clock_tree_built 1
source $::env(PASUBIO_SDC)
estimate_parasitics -placement

report_clock_skew -setup
report_clock_min_period

repair_design_helper
repair_timing_helper

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
