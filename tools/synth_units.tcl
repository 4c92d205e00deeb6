# ---------------------------------------------------------------------------
# synth_units.tcl : synthesis with every unit kept, for the size report
# ---------------------------------------------------------------------------
# gatesyn tools/synth_units.tcl TOP OUT [PARTITION_LIB]

set ::sce_keep_units 1
source [file join [file dirname [info script]] synth.tcl]
