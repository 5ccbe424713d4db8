# ------------------------------------------------------------------------------
# cts_pre.tcl
# Ahead of clock tree synthesis: clock wire model and SRAM clock pins
# ------------------------------------------------------------------------------

# The platform estimates clock wires at the signal layers' resistance. The tree
# is routed on M4 and M5 (MIN_CLK_ROUTING_LAYER), so M5 is the nearer model.
set_wire_rc -clock -layer M5

# The tree builder puts the SRAM clock pins on a macro tree of their own and
# clocks them well before the flip-flops that feed them, which costs hold
# buffers at every SRAM input. The pins leave the clock net here, and
# cts_post.tcl gives each one a buffer beside it, in parallel with the nearest
# leaf buffer of the register tree.
set ::pasubio_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL"} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    lappend ::pasubio_sram_clocks [list [$inst getName] [$net getName]]
    $iterm disconnect
}
puts "cts_pre: [llength $::pasubio_sram_clocks] SRAM clock pins taken off the tree"
