# Decoder engine, synthesised on its own and hardened once
set top bchd_engine
set blackboxes {}
source [file join [file dirname [info script]] synth.tcl]
