# Session set-up of the top: the shared set-up, the walker's abstract and the layout settings

set here [file dirname [info script]]
source [file join $here .. lib setup.tcl]
source [file join $here .. lib scan.tcl]
source [file join $here .. lib checks.tcl]
source [file join $here settings.tcl]

read_lef [setting WALKER_LEF]
foreach {corner variable} {slow WALKER_LIB_SLOW fast WALKER_LIB_FAST} {
    set view [setting $variable none]
    if {$view ne "none"} {
        read_liberty -corner $corner $view
    }
}

# The reset ports assert asynchronously and the constraints bound them by set_max_delay alone,
# so they are the only inputs allowed to go without an input delay.
proc check_top_constraints {asynchronous} {
    # Messages of the timer's first update land in the same output and are not findings.
    with_output_to_variable output {
        check_setup -verbose -no_clock -unconstrained_endpoints -generated_clocks -no_output_delay
    }
    # Unread inputs (reserved and unused fields) show as unconstrained ends
    # once their delays count from a register's clock pin.
    set unread {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [llength [[$bterm getNet] getITerms]] == 0} {
            lappend unread [$bterm getName]
        }
    }
    set found {}
    foreach line [split $output "\n"] {
        if {[regexp {^\[(INFO|WARNING) } $line] || [string trim $line] in $unread} continue
        if {[regexp {^Warning: There are [0-9]+ unconstrained endpoints} $line]} continue
        lappend found $line
    }
    set found [join $found "\n"]
    if {[string trim $found] ne ""} {
        error "constraints leave paths untimed:\n$found"
    }
    with_output_to_variable output {
        check_setup -verbose -no_input_delay
    }
    set missing {}
    foreach line [split $output "\n"] {
        set name [string trim $line]
        if {[string match "  *" $line] && $name ni $asynchronous} {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        error "inputs without an input delay: $missing"
    }
    puts "constraints: every endpoint constrained, [llength $asynchronous] asynchronous inputs bounded by set_max_delay"
}

# threshold voltage
# Synthesis maps to regular-threshold cells only, and global placement keeps to
# them. Placement repair first keeps to them too, and only then may repair take
# low and super-low threshold cells, on the paths that still miss. Clock gates
# stay regular-threshold in every stage, since the tree is balanced on them.
set low_vt_cells {*/*_ASAP7_75t_L */*_ASAP7_75t_SL}
set low_vt_clock_cells {*/ICG*_ASAP7_75t_L */ICG*_ASAP7_75t_SL}

proc bar_cells {} {
    set_dont_use [lsearch -all -inline -not -glob [setting DONT_USE_CELLS] SDF*]
    set_dont_use [get_lib_cells $::low_vt_clock_cells]
}

proc bar_low_vt {} { set_dont_use [get_lib_cells $::low_vt_cells] }
proc free_low_vt {} {
    unset_dont_use [get_lib_cells $::low_vt_cells]
    bar_cells
}
