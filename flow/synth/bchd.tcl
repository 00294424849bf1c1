# Top level; the engines are black boxes here and come in later as the placed engine's views
set top bchd
set blackboxes {bchd_engine}
source [file join [file dirname [info script]] synth.tcl]
