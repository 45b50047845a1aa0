# the strips between the slices and the die's north and south edges are closed to M2 to M5, so that runs
# along the row keep to M6 and M7. open, they took long nets on M2 and M4, at two to four times the resistance
set closed_layers {M2 M3 M4 M5}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set strips 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach span [list [list [$die yMin] [$box yMin]] [list [$box yMax] [$die yMax]]] {
    lassign $span low high
    if {$high <= $low} continue
    foreach layer_name $closed_layers {
      odb::dbObstruction_create $block [$tech findLayer $layer_name] [$box xMin] $low [$box xMax] $high
    }
    incr strips
  }
}
utl::info FLW 995 "$strips strips beside the slices closed to $closed_layers"

# M6 and M7 carry only the top's runs over the slices, with no cell pins to reach, so the router may count on
# more of their tracks than the platform's 25% reserve leaves. with that reserve, runs near the slices' pin
# edges took detours of twice their length at global route
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10

# clock nets that reach no register or macro pin, the spine and the trees' upper levels, keep to M6 and M7
set_routing_layers -signal M2-M7 -clock M6-M7
