# a copy of the routed database whose clock is cut behind one unit root gate
# The first unit root gate by name (the pattern CLOCK_ROOT_GATES) that drives a net loses that net: the registers
# behind it keep their wires and parasitics but get no clock. The clock tree report must then fail, since those
# register clock pins are reached by no clock.
read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set cut ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![string match $::env(CLOCK_ROOT_GATES) [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set cut $iterm
            break
        }
    }
    if {$cut ne ""} break
}
if {$cut eq ""} {
    error "clock tree case: no unit root gate matches $::env(CLOCK_ROOT_GATES)"
}
set net [$cut getNet]
set loads [llength [$net getITerms]]
$cut disconnect
puts "clock tree case: [[$cut getInst] getName]/[[$cut getMTerm] getName] cut from net [$net getName]\
    ([expr {$loads - 1}] loads)"
write_db $::env(CASE_DB)
