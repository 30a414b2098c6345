# =============================================================================
# clock_report.tcl    Insertion delay and skew of both clock trees
# =============================================================================

set stage $::env(CLOCK_STAGE)
set ::routed_timing [expr {$stage eq "final"}]
source $::env(FLOW_DIR)/setup.tcl
load_stage $stage
set ::clock_tree_built 1
load_timing

set max_latency [expr {double($::env(CLOCK_MAX_LATENCY))}]
set max_skew    [expr {double($::env(CLOCK_MAX_SKEW))}]

# A routed stage is extracted as sign-off extracts it, at the slow
# corner's capacitance.
if {$stage eq "final"} {
    source $::env(FLOW_TOOL_HOOKS)/route.tcl
    set_via_resistance
    extraction_setup
    extract_parasitics -ext_model_file $rules
    file mkdir $::build/parasitics
    write_spef $::build/parasitics/clock.spef
    read_spef [corner_spef $::build/parasitics/clock.spef slow]
} else {
    estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Sinks
# -----------------------------------------------------------------------------

# Sinks are the clock pins of every flip-flop and SRAM. Clock gates pass
# the clock on and are not sinks.
set sinks {}
foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match sg13g2_slgcp* $master]} continue
    lappend sinks $pin
}
set block [ord::get_db_block]
set macro_pins 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} continue
        if {[$iterm getNet] eq "NULL"} continue
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[lsearch -exact $sinks $pin] < 0} {
            lappend sinks $pin
        }
        incr macro_pins
    }
}

# -----------------------------------------------------------------------------
# Latency at each sink
# -----------------------------------------------------------------------------

# The late arrival of the rising clock edge, with the constraints' derates,
# is taken at every sink, so that skew compares like with like.
set faults 0
set count  0
foreach pin $sinks {
    set name [get_full_name $pin]
    sta::with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {![regexp {\((clk_core|clk_axi) \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        puts "clock_report: no clock arrival at $name"
        incr faults
        continue
    }
    lappend latency($clock) [list $late $name]
    lappend latency(all) [list $late $name]
    incr count
}

# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------

puts [format "clock_report: stage %s, slow corner, %d sinks (%d SRAM clock pins)" \
    $stage $count $macro_pins]
foreach clock {clk_core clk_axi all} {
    if {![info exists latency($clock)]} {
        puts "clock_report: $clock reaches no sink"
        incr faults
        continue
    }
    set sorted [lsort -real -index 0 $latency($clock)]
    lassign [lindex $sorted 0] earliest first
    lassign [lindex $sorted end] latest last
    puts [format "clock_report: %-8s %5d sinks  latency %.3f to %.3f ns  skew %.3f ns" \
        $clock [llength $sorted] $earliest $latest [expr {$latest - $earliest}]]
    puts "clock_report: $clock earliest $first, latest $last"
}

if {![info exists latency(all)]} {
    exit 1
}
set sorted [lsort -real -index 0 $latency(all)]
set insertion [lindex $sorted end 0]
set skew [expr {$insertion - [lindex $sorted 0 0]}]
if {$insertion > $max_latency} {
    puts [format "clock_report: insertion delay %.3f ns is over %.3f ns" $insertion $max_latency]
    incr faults
}
if {$skew > $max_skew} {
    puts [format "clock_report: skew %.3f ns is over %.3f ns" $skew $max_skew]
    incr faults
}
puts [format "clock_report: insertion %.3f ns (limit %.3f), skew %.3f ns (limit %.3f), %d faults" \
    $insertion $max_latency $skew $max_skew $faults]
if {$faults} {
    exit 1
}
