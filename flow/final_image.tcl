read_db $::env(TSU_IMAGE_ODB)

# PICTURE
# The supply grid and the fill are left out of this session's copy, so that the macros, cells and
# signal wires show.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $inst
  }
}
save_image -resolution 0.25 $::env(TSU_IMAGE_PNG)
