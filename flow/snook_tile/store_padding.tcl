# room around the forward store's read logic
# The store's 64 entries and the multiplexers that read one of them sit
# together, and their pins reached 20 to 26 signal pins per um2 against 14.3
# over the tile: the two routed tiles lost most of their detailed-routing
# time, and their clock-slew, data-slew and hold misses, in that area
# (plan, Floorplan). Each combinational cell of the store keeps free sites at
# both sides whenever the legalizer runs. The placement stage marks the cells
# while the store's guide still exists; later stages find them by the mark,
# since padding is not kept in the database.
set block [ord::get_db_block]
set store_padding_sites $::env(STORE_PADDING_SITES)
set store_group [$block findGroup store]
if {$store_group != "NULL"} {
  foreach inst [$store_group getInsts] {
    set master [$inst getMaster]
    if {[$master getType] == "CORE" && ![$master isSequential]
        && ![string match ICG* [$master getName]]
        && [odb::dbIntProperty_find $inst store_padding] == "NULL"} {
      odb::dbIntProperty_create $inst store_padding $store_padding_sites
    }
  }
}
set store_padded 0
foreach inst [$block getInsts] {
  set mark [odb::dbIntProperty_find $inst store_padding]
  if {$mark != "NULL"} {
    dpl::set_padding_inst $inst [$mark getValue] [$mark getValue]
    incr store_padded
  }
}
# The store's read logic is about 1,600 cells; far fewer means that the
# guide or the marks were lost.
if {$store_padded < 1000} {
  error "store padding: $store_padded cells marked, expected about 1,600"
}
puts "store padding: $store_padded cells with $store_padding_sites free sites at each side"
