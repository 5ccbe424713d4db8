# ------------------------------------------------------------------------------
# floorplan.tcl
# Outline, macro rows, channel blockages and pins
# ------------------------------------------------------------------------------

# ORFS sources this file inside a procedure, so the values that procedures
# below share live in the global namespace
set ::block [ord::get_db_block]
set ::dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set block   $::block
set dbu     $::dbu
set site    [[lindex [$block getRows] 0] getSite]

set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc snap {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

# ==============================================================================
# Outline
# ==============================================================================

# Standard-cell area of the scan netlist, and the macros
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set utilization 0.50
set aspect      2.5
set margin      [snap $::env(CORE_MARGIN) $row_height]

set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set rows        [expr {round(sqrt($core_area / $aspect) / $row_height)}]

# A macro on the top edge ends exactly on the core edge only if its M4 pins
# then fall on M4 tracks, so the height grows by rows until they do
set m4_tracks  [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set track_y    [um [lindex $m4_tracks 0]]
set track_step [um [expr {[lindex $m4_tracks 1] - [lindex $m4_tracks 0]}]]
set fit_master [[ord::get_db] findMaster fakeram_256x64]
set pin_box    [lindex [[lindex [[$fit_master findMTerm {rd_out[0]}] getMPins] 0] getGeometry] 0]
set pin_y      [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set top_height [um [$fit_master getHeight]]
while {1} {
    set offset [expr {fmod($margin + $rows * $row_height - $top_height + $pin_y - $track_y, $track_step)}]
    if {min($offset, $track_step - $offset) < 0.0005} break
    incr rows
}

set core_height [expr {$rows * $row_height}]
set core_width  [snap [expr {$core_height * $aspect}] $site_width]

set core_lx   $margin
set core_ly   $margin
set core_ux   [expr {$margin + $core_width}]
set core_uy   [expr {$margin + $core_height}]
set ::core_ly $core_ly
set ::core_uy $core_uy

puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um at %.0f%% utilization" $core_width $core_height [expr {100 * $utilization}]]

initialize_floorplan \
    -die_area  [list 0 0 [expr {$core_ux + $margin}] [expr {$core_uy + $margin}]] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy] \
    -site      $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# ==============================================================================
# Macros
# ==============================================================================

# Macros found by master, indices read from the instance names
set calibration {}
set fit_rows    {}
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram7_256x32" && [regexp {u_cal\\?\[(\d+)\\?\]} $name -> layer]} {
        dict set calibration $layer $inst
    } elseif {$master eq "fakeram7_64x256" && [regexp {u_pre\.} $name]} {
        set pre_estimate $inst
    } elseif {$master eq "fakeram_256x64" && [regexp {u_fit\\?\[(\d+)\\?\]\.u_row\\?\[(\d+)\\?\]} $name -> column row]} {
        dict set fit_rows $column $row $inst
    } elseif {[[$inst getMaster] isBlock]} {
        error "floorplan: macro $name ($master) has no place in the floorplan"
    }
}
if {[dict size $calibration] != 6 || ![info exists pre_estimate] ||
    [dict size [dict get $fit_rows 0]] != 6 || [dict size [dict get $fit_rows 1]] != 6} {
    error "floorplan: expected 6 calibration, 1 pre-estimate and 2 x 6 fit macros"
}

# Every macro stands on the top or the bottom core edge with its pins on its
# left side in R0. The bottom row is the top row mirrored about the centre line.
set ::orientation(top,west)    R0
set ::orientation(top,east)    MY
set ::orientation(bottom,west) MX
set ::orientation(bottom,east) R180

set input_strip     15.0
set channel         10.0
set wide_channel    14.0
set min_free_width  40.0
set min_back_gap    10.0

proc stand {inst edge x pins} {
    set height [um [[$inst getMaster] getHeight]]
    set y [expr {$edge eq "top" ? $::core_uy - $height : $::core_ly}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $::orientation($edge,$pins)
    $inst setPlacementStatus FIRM
}

# Bottom row from left to right: calibration pairs, the pre-estimate macro
# facing the last calibration macro, then the longitudinal fit pairs. Pins
# facing each other share a channel, and backs abut.
set bottom_row [list \
    [dict get $calibration 3]  east \
    [dict get $calibration 4]  west \
    [dict get $calibration 5]  east \
    $pre_estimate              west \
    [dict get $fit_rows 1 0]   east \
    [dict get $fit_rows 1 1]   west \
    [dict get $fit_rows 1 2]   east \
    [dict get $fit_rows 1 3]   west \
    [dict get $fit_rows 1 4]   east \
    [dict get $fit_rows 1 5]   west]

# Top row: each macro stands above its bottom partner, pins on the same side
set top_partner [dict create \
    [dict get $calibration 0]  [dict get $calibration 3] \
    [dict get $calibration 1]  [dict get $calibration 4] \
    [dict get $calibration 2]  [dict get $calibration 5]]
for {set row 0} {$row < 6} {incr row} {
    dict set top_partner [dict get $fit_rows 0 $row] [dict get $fit_rows 1 $row]
}

# The fit rows are centred on the core's width. Where that would leave less
# than a useful strip of rows behind the pre-estimate macro, the two abut.
set fit_width 0.0
dict for {row inst} [dict get $fit_rows 1] {
    set fit_width [expr {$fit_width + [um [[$inst getMaster] getWidth]]}]
}
set fit_width [expr {$fit_width + 3 * $channel}]
set fit_start [expr {($core_lx + $core_ux - $fit_width) / 2}]

set channels {}
set x        [expr {$core_lx + $input_strip}]
set previous ""
foreach {inst pins} $bottom_row {
    set width [um [[$inst getMaster] getWidth]]
    if {$inst eq [dict get $fit_rows 1 0] && $fit_start - $x >= $min_back_gap} {
        set x $fit_start
    }
    if {$previous eq "east" && $pins eq "west"} {
        set gap [expr {$inst eq $pre_estimate ? $wide_channel : $channel}]
        lappend channels [list bottom $x [expr {$x + $gap}]]
        set x [expr {$x + $gap}]
    }
    stand $inst bottom $x $pins
    set left($inst)  $x
    set side($inst)  $pins
    set x            [expr {$x + $width}]
    set previous     $pins
}
set macro_end $x

dict for {inst partner} $top_partner {
    stand $inst top $left($partner) $side($partner)
}

# Top channels over the bottom ones; the last calibration macro faces the open
# stretch above the pre-estimate macro
foreach entry $channels {
    lappend channels [list top {*}[lrange $entry 1 2]]
}

if {$core_ux - $macro_end < $min_free_width} {
    error [format "floorplan: macros end at %.2f um, leaving less than %.0f um free at the right" $macro_end $min_free_width]
}
puts [format "floorplan: macros from %.2f to %.2f um, core ends at %.2f um" [expr {$core_lx + $input_strip}] $macro_end $core_ux]

# ==============================================================================
# Channel blockages
# ==============================================================================

# Soft blockages keep global placement out of the pin channels, while repair
# can still put hold buffers for the SRAM inputs there
foreach entry $channels {
    lassign $entry edge channel_lx channel_ux
    set depth 0.0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {![[$inst getMaster] isBlock] || [um [$box xMax]] < $channel_lx - 0.01 || [um [$box xMin]] > $channel_ux + 0.01} continue
        if {($edge eq "top") != ([um [$box yMax]] > $core_uy - 0.01)} continue
        set depth [expr {max($depth, [um [$box getDY]])}]
    }
    set channel_ly [expr {$edge eq "top" ? $core_uy - $depth : $core_ly}]
    set channel_uy [expr {$edge eq "top" ? $core_uy : $core_ly + $depth}]
    set blockage [odb::dbBlockage_create $block \
        [expr {round($channel_lx * $dbu)}] [expr {round($channel_ly * $dbu)}] \
        [expr {round($channel_ux * $dbu)}] [expr {round($channel_uy * $dbu)}]]
    $blockage setSoft
    puts [format "floorplan: %-6s channel %8.3f to %8.3f um, depth %6.2f um" $edge $channel_lx $channel_ux $depth]
}

# ==============================================================================
# Pins
# ==============================================================================

set die         [$block getDieArea]
set die_ux      [um [$die xMax]]
set ::die_ux    $die_ux
set ::pin_length 0.3

proc pin_width {layer} {
    return [um [[[ord::get_db_tech] findLayer $layer] getWidth]]
}

# Bus order: scalar first, then bits from 0 upward
proc ports {pattern} {
    set found {}
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] ni {SIGNAL CLOCK} || ![string match $pattern $name]} continue
        set bit [expr {[regexp {\[(\d+)\]$} $name -> index] ? $index : -1}]
        lappend found [list [regsub {\[\d+\]$} $name ""] $bit $name]
    }
    return [lmap entry [lsort -index 0 [lsort -index 1 -integer $found]] {lindex $entry 2}]
}

# Spread pins evenly along one edge between two coordinates, cycling layers
proc spread {names edge from to layers} {
    set count [llength $names]
    set step  [expr {($to - $from) / $count}]
    set index 0
    foreach name $names {
        set position [expr {$from + ($index + 0.5) * $step}]
        set layer    [lindex $layers [expr {$index % [llength $layers]}]]
        set width    [pin_width $layer]
        switch $edge {
            left   { set location [list 0 $position];           set size [list $::pin_length $width] }
            right  { set location [list $::die_ux $position];   set size [list $::pin_length $width] }
            bottom { set location [list $position 0];           set size [list $width $::pin_length] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

set hit_pins    [concat [ports hit_valid] [ports hit_data*]]
set result_pins [concat [ports res_valid] [ports res_data*]]
set bottom_pins [concat \
    [ports ahb_h*] [ports hclk] [ports hresetn] [ports rst_n] \
    [ports test_mode] [ports scan_en] [ports scan_in*] [ports scan_out*]]

suppress_message PPL 70

spread $hit_pins    left   $core_ly $core_uy {M4 M6}
spread $result_pins right  $core_ly $core_uy {M4 M6}
spread $bottom_pins bottom [expr {$macro_end + $channel}] [expr {$core_ux - $channel}] {M5}

# Clock at the bottom channel mouth nearest the middle of the width
set middle [expr {$die_ux / 2}]
set clock_x ""
foreach entry $channels {
    lassign $entry edge channel_lx channel_ux
    set centre [expr {($channel_lx + $channel_ux) / 2}]
    if {$edge eq "bottom" && ($clock_x eq "" || abs($centre - $middle) < abs($clock_x - $middle))} {
        set clock_x $centre
    }
}
spread [ports clk] bottom [expr {$clock_x - 0.5}] [expr {$clock_x + 0.5}] {M5}

set placed [llength [concat $hit_pins $result_pins $bottom_pins clk]]
if {$placed != [llength [ports *]]} {
    error "floorplan: placed $placed of [llength [ports *]] signal pins"
}
