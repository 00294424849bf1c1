# Synthesis shared by both levels; the level's script sets top and blackboxes first
yosys -import

set design_json [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "designs/$top.json"}]
set out [expr {[info exists ::env(SYNTH_OUT)] ? $::env(SYNTH_OUT) : "build/$top/synth"}]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "build/platform/ihp-sg13g2"}]
set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
file mkdir $out

# Libraries
set cell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_libs [glob -nocomplain $platform/lib/RM_IHPSG13_2P_*_slow_1p08V_125C.lib]
if {![file exists $cell_lib] || ![llength $macro_libs]} {
    error "no platform at $platform: run 'make kit' first"
}
read_liberty -lib $cell_lib
foreach lib $macro_libs {
    read_liberty -lib $lib
}

# The platform's own list, and the delay cells, which are kept for hold repair
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlygate4sd*}
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}

# Sources
set files [exec $python -c {
import json, sys
design = json.load(open(sys.argv[1]))
print(" ".join(design["files"]))
print(" ".join("-I" + folder for folder in design.get("inc") or []))
} $design_json]
lassign [split $files "\n"] sources includes
if {![llength $sources]} {
    error "$design_json lists no files"
}
set slang_args [list --top $top --keep-hierarchy --ignore-assertions {*}$includes]
foreach module $blackboxes {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$sources
hierarchy -check -top $top

# Assertions are for simulation
chformal -remove

# The front end writes the black boxes' default parameters onto their instances. The RTL overrides none, and the
# placed block's views take none, so they are dropped.
foreach module $blackboxes {
    set dump [tee -q -s result.string dump t:$module]
    foreach {line name} [regexp -all -inline -line {^\s*parameter\s+\\(\S+)} $dump] {
        setparam -unset $name t:$module
    }
}

# Readable module names
# The front end names each instance's module after its path; a module used once gets its own name back
set modules [split [string trim [tee -q -s result.string select -list-mod *]] "\n"]
set copies [dict create]
foreach module $modules {
    if {[regexp {^([^$]+)\$} $module -> base]} {
        dict lappend copies $base $module
    }
}
dict for {base list} $copies {
    set index 0
    foreach module [lsort $list] {
        set name [expr {[llength $list] == 1 ? $base : "${base}_$index"}]
        yosys rename $module $name
        chtype -map $module $name
        incr index
    }
}

# The RTL's clock gates are the design's own, so they stay even where synthesis would drop them
setattr -set keep 1 t:sg13g2_slgcp_1

# Generic synthesis, hierarchy kept
synth -top $top
opt -purge

# Registers named after the RTL's signals
splitnets
yosys rename -wire t:*DFF*

# Flip-flops
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

# Logic
setundef -zero
set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sg13g2_buf_4"
puts $channel "set_load 0.006"
close $channel
abc -script [file join [file dirname [info script]] abc.script] -liberty $cell_lib {*}$dont_use_args \
    -constr $constraints
splitnets
opt_clean -purge

# Constants and feed-throughs
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

# Netlist
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v

# Reports
# Buffers, delay cells and ties are left out of the logic count, as sign-off counts it, because placement rebuilds them
set lib_args [list -liberty $cell_lib]
foreach lib $macro_libs {
    lappend lib_args -liberty $lib
}
tee -q -o $out/stat.txt stat -top $top {*}$lib_args
flatten
set repeaters "t:sg13g2_buf_* t:sg13g2_dlygate* t:sg13g2_tiehi t:sg13g2_tielo"
tee -q -o $out/cells.txt stat {*}$lib_args
tee -q -o $out/logic_cells.txt stat {*}$lib_args t:sg13g2_* {*}[regsub -all {(\S+)} $repeaters {\1 %d}]

proc count {selection} {
    regexp {(\d+) objects} [tee -q -s result.string select -count {*}$selection] -> found
    return $found
}
set channel [open $out/logic_cells.txt]
regexp {Chip area for module '[^']*': ([\d.]+)} [read $channel] -> logic_area
close $channel
set summary [open $out/summary.txt w]
puts $summary [format "%-16s %s" top $top]
puts $summary [format "%-16s %d" synth_cells [count t:sg13g2_*]]
puts $summary [format "%-16s %d" logic_cells [count "t:sg13g2_* [regsub -all {(\S+)} $repeaters {\1 %d}]"]]
puts $summary [format "%-16s %.1f" logic_area_um2 $logic_area]
puts $summary [format "%-16s %d" registers [count "t:sg13g2_df* t:sg13g2_sdf*"]]
puts $summary [format "%-16s %d" clock_gates [count t:sg13g2_slgcp_1]]
puts $summary [format "%-16s %d" buffers [count "t:sg13g2_buf_* t:sg13g2_dlygate*"]]
puts $summary [format "%-16s %d" ties [count "t:sg13g2_tiehi t:sg13g2_tielo"]]
puts $summary [format "%-16s %d" macros [count {t:* t:sg13g2_* %d t:$scopeinfo %d}]]
close $summary
