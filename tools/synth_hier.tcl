# Each unit and macro wrapper keeps its ports and is built where it stands, with the timing of the whole block, so
# its cells can be counted apart. The rest of the run is the flat synthesis script as it is.
set_keep_hierarchy -in_place {*}$::env(SYNTH_HIER_MODULES)

source [file join [file dirname [file normalize [info script]]] synth.tcl]
