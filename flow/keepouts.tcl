# MACRO KEEP-OUTS
# The macro placer leaves soft blockages over narrow channels, the packet
# buffer's included, where its read registers belong. Only the 40 um halos,
# cut from the rows in the tapcell step, keep cells off the macros.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "Removed $removed soft blockages"
