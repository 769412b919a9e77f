# added constraints that break the scan_en arrival measurement on purpose (make scan-en-arrival-cases): the timing
# checks between CLK and SCE of one scan flop, the first by name, are disabled, so that scan_en reaches a pin that has
# no check; the measurement must fail with that pin named in each mode and for each change of scan_en
set scan_flops [lsort [lmap cell [get_cells -filter "ref_name =~ sg13g2_sdfrbpq*" *] {get_full_name $cell}]]
if {[llength $scan_flops] == 0} {
    error "no scan flop in the layout"
}
set_disable_timing -from CLK -to SCE [get_cells [lindex $scan_flops 0]]
