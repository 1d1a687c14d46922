# Abstract LEF of the placed slice for the top level

read_db $::env(SLICE_ODB)

# The slice owns M1 to M6 over its whole outline, and the top crosses it on M7 only. An
# obstruction on every one of those layers makes the abstract block them all, even a layer
# that the placed slice does not use yet.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
foreach name {M1 M2 M3 M4 M5 M6} {
  odb::dbObstruction_create $block [$tech findLayer $name] \
    [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}

write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
