# =============================================================================
# parasitics.tcl      Extraction and corner scaling as sign-off reads them
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Sign-off extracts nominal values once, then takes the capacitance 12%
# higher at the slow corner and 12% lower at the fast one, with resistance
# unchanged.
set rules $platform/rcx_patterns.rules
set corner_capacitance {slow 1.12 typ 1.0 fast 0.88}

# The platform's RC script sets each cut layer to a tenth of the technology
# LEF's resistance, and the checkpoints keep that value. Extraction must
# take the LEF's own values, as sign-off does, so they are set again after
# every read of that script.
proc set_via_resistance {} {
    set tech [ord::get_db_tech]
    set file [open $::platform/lef/sg13g2_tech.lef]
    set text [read $file]
    close $file
    set layer ""
    foreach line [split $text "\n"] {
        set words [regexp -inline -all {\S+} [lindex [split $line #] 0]]
        switch -- [lindex $words 0] {
            LAYER {
                set layer [expr {[llength $words] == 2 ? [lindex $words 1] : ""}]
            }
            END {
                set layer ""
            }
            RESISTANCE {
                if {$layer eq ""} continue
                set cut [$tech findLayer $layer]
                if {$cut ne "NULL" && [$cut getType] eq "CUT"} {
                    $cut setResistance [lindex $words 1]
                }
            }
        }
    }
}

# A copy of the rules with every capacitance scaled to one corner, for
# steps that extract on their own, such as the repair on routed wires.
proc corner_rules {corner} {
    set factor [dict get $::corner_capacitance $corner]
    set path $::build/rules/rcx_$corner.rules
    file mkdir [file dirname $path]
    set in  [open $::rules]
    set out [open $path w]
    set scaled 0
    while {[gets $in line] >= 0} {
        if {[string match "Metal *" $line]} {
            set scaled [expr {[string first RESOVER $line] < 0}]
        } elseif {$scaled && [llength $line] == 4 && [string is double -strict [lindex $line 0]]} {
            lassign $line distance coupling fringe resistance
            set line [format "%s %.6g %.6g %s" $distance \
                [expr {$coupling * $factor}] [expr {$fringe * $factor}] $resistance]
        }
        puts $out $line
    }
    close $in
    close $out
    return $path
}

# A copy of a SPEF file whose capacitance unit is scaled to one corner.
proc corner_spef {spef corner} {
    set path [file rootname $spef]_$corner.spef
    set in  [open $spef]
    set out [open $path w]
    set found 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            set value [expr {$value * [dict get $::corner_capacitance $corner]}]
            puts $out "*C_UNIT $value $unit"
            set found 1
            break
        }
        puts $out $line
    }
    fcopy $in $out
    close $in
    close $out
    if {!$found} {
        error "corner_spef: no C_UNIT line in $spef"
    }
    return $path
}

# Timing on extracted wires as sign-off reads it. The constraints are read
# again once the parasitics are in, so that the port budgets count from a
# register whose clock arrival is the mean on these wires.
proc time_routed {constraints} {
    set_via_resistance
    extraction_setup
    extract_parasitics -ext_model_file $::rules
    file mkdir $::build/parasitics
    set spef $::build/parasitics/scu.spef
    write_spef $spef
    foreach corner $::corners {
        set copy [corner_spef $spef $corner]
        read_spef -corner $corner $copy
        file delete $copy
    }
    file delete $spef
    $constraints
}
