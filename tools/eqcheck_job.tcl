lassign $argv folder netlist hints lanes
set sources [lrange $argv 4 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# the checker refuses links and inputs in its own folder
file delete -force $folder
file mkdir $folder/in
set folder [file dirname [file normalize $folder/in]]

# reference without the scan outputs, which the layout rewires
exec gatesyn ref --top og2deq -G LANES=$lanes --lib $cell_lib --lib $sram_lib \
    --remove-port scan_out --findings $folder/in/findings.txt -o $folder/in/ref.v {*}$sources 2>@stderr

# netlist copy with scan_out turned into an inner wire
set channel [open $netlist]
set text [read $channel]
close $channel
if {![regexp -indices {module\s+og2deq\s*\(([^;]*)\)\s*;} $text -> list]} {
    error "no module og2deq in $netlist"
}
set ports {}
foreach port [split [string range $text {*}$list] ,] {
    if {[string trim $port] ne "scan_out"} {
        lappend ports [string trim $port]
    }
}
if {[llength $ports] == [llength [split [string range $text {*}$list] ,]]} {
    error "no port scan_out in the module header of $netlist"
}
set text [string replace $text {*}$list [join $ports ", "]]
if {![regsub {\n(\s*)output\s+\[8:0\]\s+scan_out\s*;} $text "\n\\1wire \[8:0\] scan_out;" text]} {
    error "no declaration of the output scan_out in $netlist"
}
set channel [open $folder/in/net.v w]
puts -nonewline $channel $text
close $channel

file copy $hints $folder/in/hints

# an x, an undriven net or a full or parallel case of the RTL may take any value
set golden_x free
set channel [open $folder/in/findings.txt]
foreach line [split [read $channel] \n] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} {
        set golden_x dont_care
    }
}
close $channel

set channel [open $folder/job.yaml w]
puts $channel "input_paths:"
puts $channel "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $channel "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $channel "verilog_design1_top: 'og2deq'"
puts $channel "verilog_design2_top: 'og2deq'"
puts $channel "liberty_files: \['$cell_lib', '$sram_lib'\]"
puts $channel "mode: replace"
puts $channel "golden_x: $golden_x"
puts $channel "coarse_cells: true"
puts $channel "clock: \['clk_rd', 'clk_cfg'\]"
# two asynchronous clocks: glitches and crossings are left to the crossing check
puts $channel "control_rule: off"
# scan shift is tested by simulation, the proof is of the functional mode
puts $channel "constants: {scan_en: 0}"
puts $channel "clock_gates: as_enables"
puts $channel "hints: \['in/hints'\]"
puts $channel "threads: $::env(THREADS)"
puts $channel "budget_wall_s: 1800"
puts $channel "report_json: report.json"
puts $channel "log_file: eqcheck.log"
close $channel
