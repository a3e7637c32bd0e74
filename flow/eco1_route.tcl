# DATABASE
read_db $::env(ECO_PLACED_DB)
source [file join [file dirname [info script]] global_route.tcl]
set block [ord::get_db_block]

# INCREMENTAL ROUTE
# The 1.0 nets that gained or lost pins lose their wires and are routed
# again with the new nets. Every other wire stays as the 1.0 route left it.
set names [split [string trim [read [open $::env(ECO_NETS)]]] "\n"]
global_route -start_incremental
set rerouted 0
foreach name $names {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    utl::error FLW 970 "net $name is not in the database"
  }
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "ECO ROUTE 1.0 nets to route again: $rerouted, nets without wires: $unrouted"
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC) -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter 64 -verbose 1

# CHECK
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  utl::error FLW 971 "[llength $unrouted] nets have no wires after routing: [lrange $unrouted 0 9]"
}
global_connect
write_db $::env(ECO_DB)
