# =============================================================================
# check_gate_enables.tcl  Memory link inputs against clock gate enables
# =============================================================================

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_verilog $::env(GATE_NETLIST)
link_design scu
read_sdc $::env(GATE_SDC)

set failures 0
proc names {objects} {
    set result {}
    foreach object $objects {
        lappend result [get_full_name $object]
    }
    return [lsort $result]
}

# Receive gates and their fan-in
set new_gates [get_cells -quiet {u_mem_link.g_rx[*].u_cg_slot.u_cell u_mem_link.g_rx_line[*].u_cg_line.u_cell}]
puts "gate_enables: receive gates found: [llength $new_gates]"
if {[llength $new_gates] != 10} {
    incr failures
}
foreach gate $new_gates {
    set name [get_full_name $gate]
    set gate_start [names [get_fanin -flat -startpoints_only -trace_arcs all -to [get_pins $name/GATE]]]
    set sce_start  [names [get_fanin -flat -startpoints_only -trace_arcs all -to [get_pins $name/SCE]]]
    set gate_bad {}
    foreach start $gate_start {
        if {![regexp {^u_mem_link\.rx_write\[[0-2]\]\S*/(Q|CLK)$} $start]} {
            lappend gate_bad $start
        }
    }
    puts "gate_enables: $name GATE from {$gate_start} SCE from {$sce_start}"
    if {[llength $gate_start] == 0 || [llength $gate_bad] != 0 || $sce_start != "scan_en"} {
        puts "gate_enables: FAIL $name enable not from rx_write alone: {$gate_bad}"
        incr failures
    }
}

# Link inputs to every gate enable
set all_gate_pins [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name == sg13g2_slgcp_1"] -filter "lib_pin_name == GATE"]
puts "gate_enables: slgcp GATE pins in the netlist: [llength $all_gate_pins]"
set link_inputs [get_ports mem_rd*]
puts "gate_enables: link inputs: [llength $link_inputs]"
foreach port $link_inputs {
    set reached {}
    foreach pin [get_fanout -flat -endpoints_only -trace_arcs all -from $port] {
        if {[get_property $pin lib_pin_name] == "GATE"} {
            lappend reached [get_full_name $pin]
        }
    }
    if {[llength $reached] != 0} {
        puts "gate_enables: FAIL [get_full_name $port] reaches [lsort $reached]"
        incr failures
    }
}
puts "gate_enables: report_checks -unconstrained -path_delay min_max -from mem_rd* -to all GATE pins -format end:"
report_checks -unconstrained -path_delay min_max -from $link_inputs -to $all_gate_pins -format end

# Control: every input port, to show that the query does see gate enables
set reached 0
foreach port [all_inputs] {
    foreach pin [get_fanout -flat -endpoints_only -trace_arcs all -from $port] {
        if {[get_property $pin lib_pin_name] == "GATE"} {
            incr reached
        }
    }
}
puts "gate_enables: GATE pins reached from any input port (control): $reached"

if {$failures != 0} {
    puts "gate_enables: FAIL ($failures)"
    exit 1
}
puts "gate_enables: PASS"
