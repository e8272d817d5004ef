# Top, 1.0 GHz grade: pins: memory fabric order on the south edge, ring, clocks and test on the west edge

proc port_bits {prefix} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {$name eq $prefix} {
            lappend bits [list -1 $name]
        } elseif {[regexp "^${prefix}\\\[(\[0-9\]+)\\\]\$" $name -> bit]} {
            lappend bits [list $bit $name]
        }
    }
    set ordered {}
    foreach bit [lsort -integer -index 0 $bits] {
        lappend ordered [lindex $bit 1]
    }
    return $ordered
}

proc channel_ports {prefixes} {
    set ports {}
    foreach prefix $prefixes {
        set bits [port_bits $prefix]
        if {[llength $bits] == 0} {
            error "no port named $prefix"
        }
        lappend ports {*}$bits
    }
    return $ports
}

# south edge
# The return channels run byte by byte over the whole edge, and the narrow channels sit in the middle.
set walker_count [llength [instances_of $walker_master]]
set middle {}
for {set k 0} {$k < $walker_count} {incr k} {
    lappend middle {*}[channel_ports [list mem_w${k}_req_valid mem_w${k}_req_addr mem_w${k}_req_tag mem_w${k}_req_credit]]
}
lappend middle {*}[channel_ports {ivl_valid ivl_data ivl_credit}]
lappend middle {*}[channel_ports {mem_s_req_valid mem_s_req_addr mem_s_req_tag mem_s_req_credit}]
lappend middle {*}[channel_ports {mem_s_rsp_valid mem_s_rsp_tag mem_s_rsp_data}]
lappend middle {*}[channel_ports {pos_valid pos_data pos_credit}]

set byte_count [expr {[llength [port_bits mem_w0_rsp_data]] / 8}]
for {set k 0} {$k < $walker_count} {incr k} {
    set data($k) [port_bits mem_w${k}_rsp_data]
}
set south {}
for {set byte 0} {$byte < $byte_count} {incr byte} {
    if {$byte == $byte_count / 2} {
        lappend south {*}$middle
    }
    for {set k 0} {$k < $walker_count} {incr k} {
        if {$byte == 0} {
            lappend south {*}[channel_ports [list mem_w${k}_rsp_valid mem_w${k}_rsp_tag]]
        }
        lappend south {*}[lrange $data($k) [expr {8 * $byte}] [expr {8 * $byte + 7}]]
    }
}

# west edge, north to south
set west [channel_ports {ring_in_valid ring_in_data core_clk ring_clk core_rst_n ring_rst_n}]
lappend west {*}[channel_ports {test_mode scan_en mbist_en mbist_done mbist_fail scan_in scan_out}]
lappend west {*}[channel_ports {ring_out_valid ring_out_data}]

set placed [concat $south $west]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    if {[lsearch -exact $placed [$bterm getName]] < 0} {
        error "port [$bterm getName] has no edge"
    }
}

proc track_grid {layer direction} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$direction eq "x"} {
        return [list [lindex [$grid getGridPatternX 0] 0] [lindex [$grid getGridPatternX 0] 2]]
    }
    return [list [lindex [$grid getGridPatternY 0] 0] [lindex [$grid getGridPatternY 0] 2]]
}

# Pins are spread evenly between the edge margins and put on the nearest track of their layer,
# in the layer's own pin size, since a wider pin breaks its width table.
proc spread_pins {ports layer axis low high fixed} {
    lassign [track_grid $layer $axis] origin pitch
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set first [expr {int(ceil(($low * $dbu - $origin) / double($pitch)))}]
    set last [expr {int(floor(($high * $dbu - $origin) / double($pitch)))}]
    set step [expr {double($last - $first) / max(1, [llength $ports] - 1)}]
    if {$step < 2.0} {
        error "[llength $ports] pins do not fit on $layer between $low and $high um"
    }
    set index 0
    foreach port $ports {
        set track [expr {$first + int(round($index * $step))}]
        set along [expr {($origin + $track * $pitch) / double($dbu)}]
        if {$axis eq "x"} {
            place_pin -pin_name $port -layer $layer -location [list $along $fixed] -force_to_die_boundary
        } else {
            place_pin -pin_name $port -layer $layer -location [list $fixed $along] -force_to_die_boundary
        }
        incr index
    }
}

set edge_margin [expr {2 * $core_margin}]
spread_pins $south $south_pin_layer x [expr {$die_x0 + $edge_margin}] [expr {$die_x1 - $edge_margin}] $die_y0
spread_pins [lreverse $west] $west_pin_layer y [expr {$die_y0 + $edge_margin}] [expr {$die_y1 - $edge_margin}] $die_x0
