# SPEF of the routed layout for one corner, from an extraction of its own
# The rules file gives the wire models; HANDOFF_RC_MODEL picks the one that this corner uses. The number of models in
# the file is printed, so that the log tells whether the corners could differ at all. The session reads the corner's
# Liberty views before it extracts, as the flow's own extraction does with its views: without them the extraction gave
# each bond pad's net 0.39 pF in place of the 1.62 pF that the flow's extraction gives it (doc/handoff.rst).
set corner $::env(HANDOFF_CORNER)
set rules $::env(HANDOFF_RULES)
set_thread_count $::env(THREADS)
read_db $::env(HANDOFF_DB)
foreach file $::env(HANDOFF_LIBERTY) {
    read_liberty $file
}

set models 0
set file [open $rules]
while {[gets $file line] >= 0} {
    if {[regexp {^DensityRate\s+(\d+)} $line -> models]} break
}
close $file
if {$models < 1} {
    error "no DensityRate line in $rules: the number of models is unknown"
}
if {$::env(HANDOFF_RC_MODEL) >= $models} {
    error "$rules holds $models models; corner $corner asks for model $::env(HANDOFF_RC_MODEL)"
}
puts "handoff spef $corner: rules [file tail $rules] hold $models model(s), this corner uses model\
    $::env(HANDOFF_RC_MODEL)"

define_process_corner -ext_model_index $::env(HANDOFF_RC_MODEL) $corner
extract_parasitics -ext_model_file $rules
write_spef $::env(HANDOFF_SPEF)
puts "handoff spef $corner: wrote $::env(HANDOFF_SPEF)"
