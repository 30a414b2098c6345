# =============================================================================
# framing_common.tcl  Table and constraints of the framing ECO
# =============================================================================

# Rows of instance, pin and net; the function column is documentation.
proc read_spare_table {path} {
    set file [open $path]
    set rows {}
    gets $file header
    if {$header ne "instance,pin,net,function"} { error "spare table: bad header $header" }
    while {[gets $file line] >= 0} {
        if {$line eq ""} continue
        set fields [split $line ,]
        if {[llength $fields] < 3} { error "spare table: bad row $line" }
        lappend rows [lrange $fields 0 2]
    }
    close $file
    return $rows
}

# Each revision's functional constraints, in order
proc load_framing_timing {} {
    foreach sdc $::env(FRAMING_SDC) {
        read_sdc $sdc
    }
    set_propagated_clock [all_clocks]
    source $::platform/setRC.tcl
}
