source flow/config.tcl
read_libraries
read_db $build_dir/place.odb
read_sdc $::env(CHECK_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# CONSTRAINTS
# Any warning below fails the make step: unclocked registers, unconstrained endpoints, ports
# without a delay, loops and clocks without a source.
check_setup -verbose -no_input_delay -no_clock -multiple_clock -unconstrained_endpoints -loops -generated_clocks

# SUPPLIES
set open_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open_pins]} { error "supply pins on no net: [llength $open_pins], such as [lrange $open_pins 0 4]" }
check_power_grid -net VDD
check_power_grid -net VSS
puts "constraints and supplies checked with [file tail $::env(CHECK_SDC)]"
