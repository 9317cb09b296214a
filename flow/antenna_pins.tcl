source flow/config.tcl
set_thread_count $::env(VIEWS_THREADS)
read_libraries
read_db $build_dir/final.odb

# GATE AND DIFFUSION AREA PER PIN
# Sums of the cell LEF figures over every instance pin on the net of each signal pin
set table [open $::env(ANTENNA_TABLE) w]
puts $table "# pin direction gate_area diff_area instance_pins"
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set net [$bterm getNet]
    set gate_area 0.0
    set diff_area 0.0
    foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm hasDefaultAntennaModel]} {
            foreach entry [[$mterm getDefaultAntennaModel] getGateArea] {
                set gate_area [expr {$gate_area + [lindex $entry 0]}]
            }
        }
        foreach entry [$mterm getDiffArea] {
            set diff_area [expr {$diff_area + [lindex $entry 0]}]
        }
    }
    puts $table [format "%s %s %.6f %.6f %d" [$bterm getName] [string tolower [$bterm getIoType]] \
        $gate_area $diff_area [llength [$net getITerms]]]
}
close $table
