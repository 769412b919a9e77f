# LEF abstract of the chip: outline, the signal and supply ports at the bond pads, obstructions
# The ports stand where the floorplan put them: each is the outline of its bond pad, signals on Metal5 and supplies on
# TopMetal2. The GDS adds the seal ring and metal fill, which the database does not hold, on every metal layer up to
# the die's edge, so the abstract blocks each routing layer over the whole die: an obstruction of the die's outline
# on each routing layer stands for them in this session, which writes no database.
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

set blocked {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    lappend blocked [$layer getName]
}
puts "handoff lef: die [expr {[$die dx] / 1000.0}] x [expr {[$die dy] / 1000.0}] um, blocked over the die: $blocked"

set signal_ports 0
set supply_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        incr supply_ports
    } else {
        incr signal_ports
    }
}
puts "handoff lef: $signal_ports signal ports, $supply_ports supply ports"

write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
puts "handoff lef: wrote $::env(HANDOFF_LEF)"
