# NETLIST WALKS
proc is_scan_flop {inst} { string match sg13g2_sdf* [[$inst getMaster] getName] }
proc is_register {inst} { regexp {^sg13g2_s?df} [[$inst getMaster] getName] }
proc is_buffer {inst} { regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName] }

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}

# The cell that drives a net, seen through buffers and inverters; a port is returned by name.
proc driver_through_buffers {net} {
    while {$net ne "NULL"} {
        foreach term [$net getBTerms] { if {[$term getIoType] eq "INPUT"} { return [list port [$term getName]] } }
        set source ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set source $iterm } }
        if {$source eq ""} { return {none {}} }
        set inst [$source getInst]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        return [list cell $source]
    }
    return {none {}}
}

# Loads of a net seen through buffers: instance pins and ports.
proc loads_through_buffers {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set out [output_iterm $inst]
            if {[is_buffer $inst] && $out ne "" && [$out getNet] ne "NULL"} {
                lappend pending [$out getNet]
            } else {
                lappend found $iterm
            }
        }
        foreach term [$net getBTerms] { lappend found $term }
    }
    return $found
}

# The clock port behind a register, through clock gates, buffers and inverters.
proc clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    while 1 {
        lassign [driver_through_buffers $net] kind found
        if {$kind eq "port"} { return $found }
        if {$kind eq "none"} { return "" }
        set gate [$found getInst]
        if {![string match sg13g2_*lgcp* [[$gate getMaster] getName]]} { return "" }
        set net [[$gate findITerm CLK] getNet]
    }
}

# A synchronizer's first stage: the logic before its data pin reaches a reset pin, a register of
# the other clock, or only constants. The walk stops at registers, ports and macros.
proc first_stage {inst} {
    set domain [clock_domain $inst]
    set pending [list [[$inst findITerm D] getNet]]
    set visited {}
    set sources 0
    while {[llength $pending] && [dict size $visited] < 5000} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $visited $net]} continue
        dict set visited $net 1
        foreach term [$net getBTerms] {
            if {[$term getIoType] ne "INPUT"} continue
            incr sources
            if {[$term getName] in {core_rst_n cfg_rst_n}} { return 1 }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set source [$iterm getInst]
            set master [$source getMaster]
            if {[is_register $source]} {
                incr sources
                if {[clock_domain $source] ne $domain} { return 1 }
            } elseif {[string match sg13g2_tie* [$master getName]]} {
                continue
            } elseif {![$master isBlock]} {
                foreach input [$source getITerms] {
                    if {[$input isInputSignal]} { lappend pending [$input getNet] }
                }
            } else {
                incr sources
            }
        }
    }
    return [expr {$sources == 0}]
}
