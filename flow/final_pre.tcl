# ------------------------------------------------------------------------------
# final_pre.tcl
# Ahead of the final database, DEF and GDS
# ------------------------------------------------------------------------------

# The soft placement blockages of the macro channels served placement only.
# Left in, the DEF carries them and the GDS stream writes them to a layer that
# the kit does not name.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
    incr removed
}
puts "final_pre: $removed placement blockages removed"
