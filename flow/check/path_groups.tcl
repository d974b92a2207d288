# LEVEL=partition times the partition alone against its port budgets;
# otherwise the flat design is loaded as flat timing loads it.
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "flat"}]
if {$level eq "partition"} {
    set mode $::env(MODE)
    set corner $::env(CORNER)
    set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
    read_liberty $::env(CELL_LIBERTY)
    read_verilog $::env(STRIP_NETLIST)
    link_design zse_strip
    read_spef $::env(STRIP_SPEF)
    set ::env(SIGNOFF_MODE) $mode
    set ::env(SIGNOFF_CORNER) $::env(CORNER_NAME)
    set ::env(SIGNOFF_ROLE) [dict get {ss slow tt typical ff fast} $corner]
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    puts "partition: $::env(STRIP_NETLIST), $::env(STRIP_SPEF), $::env(SDC_FILE), mode $mode, corner $::env(CORNER_NAME)"
} else {
    source [file join [file dirname [info script]] flat_load.tcl]
}

# PATH GROUPS
# The worst setup and hold slack of every group of paths in the flat
# design, so that a group with little slack is seen behind the worst path.
# Groups are taken by where a path starts and ends (top registers,
# partition registers, SRAMs, each port interface) and by clock pair.
set sram_cells [get_cells -quiet -filter "ref_name == $sram_master" *]
foreach sram [get_cells -quiet -hierarchical -filter "ref_name == $sram_master"] { lappend sram_cells $sram }
set sram_cells [lsort -unique $sram_cells]
set registers [all_registers -cells]
set top_registers {}
set strip_registers {}
foreach cell $registers {
    set name [get_full_name $cell]
    if {[get_property $cell ref_name] eq $sram_master} continue
    if {$level eq "partition" || [string match u_strip* $name]} { lappend strip_registers $cell } else { lappend top_registers $cell }
}
puts "registers: [llength $top_registers] top, [llength $strip_registers] partition, [llength $sram_cells] SRAMs"

proc ports_of {patterns} {
    set ports {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] { lappend ports $port }
    }
    return $ports
}

if {$level eq "partition"} {
    set endpoints [dict create \
        partition $strip_registers \
        matrix_in [ports_of {mtx_hit* mtx_count* mtx_valid}] \
        control_in [ports_of {rst_n strip_id* frame_*}] \
        fb_in [ports_of fb_rd_data*] \
        grant_in [ports_of out_grant] \
        scan_in [ports_of scan_in*] \
        control_out [ports_of {credit_return busy}] \
        fb_out [ports_of {fb_rd_en fb_rd_addr* fb_wr_*}] \
        stream_out [ports_of {out_data* out_valid out_last out_burst_*}] \
        scan_out [ports_of scan_out*]]
    set sources {partition matrix_in control_in fb_in grant_in scan_in}
    set sinks {partition control_out fb_out stream_out scan_out}
} else {
    set endpoints [dict create \
        top $top_registers \
        partition $strip_registers \
        sram $sram_cells \
        matrix_in [ports_of {mtx_hit* mtx_count* mtx_valid*}] \
        trigger_in [ports_of frame_trigger] \
        link_in [ports_of link_ready] \
        axi_in [ports_of {s_axi_aw* s_axi_w* s_axi_ar* s_axi_bready s_axi_rready}] \
        reset_in [ports_of {rst_n s_axi_aresetn}] \
        scan_in [ports_of scan_in*] \
        matrix_out [ports_of {mtx_read mtx_row* mtx_group*}] \
        link_out [ports_of {link_data* link_valid link_last}] \
        axi_out [ports_of {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}] \
        scan_out [ports_of scan_out*]]
    set sources {top partition sram matrix_in trigger_in link_in axi_in reset_in scan_in}
    set sinks {top partition sram matrix_out link_out axi_out scan_out}
}

# A register group as an end takes its data pins only, since the scan
# inputs are not selected in functional mode.
proc data_pins {cells} {
    set pins {}
    foreach cell $cells {
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
            set name [get_property $pin lib_pin_name]
            if {$name in {CLK GATE GATE_N SCD SCE clk0 clk1}} continue
            lappend pins $pin
        }
    }
    return $pins
}
set sink_pins [dict create]
foreach group {top partition sram} {
    if {[dict exists $endpoints $group]} { dict set sink_pins $group [data_pins [dict get $endpoints $group]] }
}

proc clock_name {clock} {
    if {$clock eq "" || $clock eq "NULL"} { return none }
    return [get_full_name $clock]
}

# The worst path over every path group of the timer, since a query
# returns one path for each group.
proc worst_path {side args} {
    set worst {}
    foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
        set slack [get_property $path slack]
        if {$slack eq "" || abs($slack) > 1e6} continue
        if {$worst ne "" && $slack >= [lindex $worst 0]} continue
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        set launch [clock_name [get_property $path startpoint_clock]]
        set capture [clock_name [get_property $path endpoint_clock]]
        set worst [list $slack $launch $capture $start $end]
    }
    return $worst
}

proc report_group {name side args} {
    set path [worst_path $side {*}$args]
    if {$path eq ""} { return }
    lassign $path slack launch capture start end
    puts [format "group %-24s %-5s %8.3f  %-10s -> %-10s  %s -> %s" $name \
        [dict get {max setup min hold} $side] $slack $launch $capture $start $end]
}

set sides [expr {$corner eq "ff" ? {min} : {max min}}]
foreach side $sides {
    foreach source $sources {
        set from [dict get $endpoints $source]
        if {[llength $from] == 0} continue
        foreach sink $sinks {
            set to [expr {[dict exists $sink_pins $sink] ? [dict get $sink_pins $sink] : [dict get $endpoints $sink]}]
            if {[llength $to] == 0} continue
            report_group "$source->$sink" $side -from $from -to $to
        }
    }
    if {$level ne "partition"} {
        foreach {name patterns} {
            matrix_in {mtx_hit* mtx_count* mtx_valid}
            control_in {rst_n strip_id* frame_*}
            fb_in fb_rd_data*
            grant_in out_grant
            control_out {credit_return busy}
            fb_out {fb_rd_en fb_rd_addr* fb_wr_*}
            stream_out {out_data* out_valid out_last out_burst_*}
        } {
            set pins {}
            foreach partition {u_strip0 u_strip1 u_strip2 u_strip3} {
                foreach pattern $patterns {
                    foreach pin [get_pins -quiet $partition/$pattern] { lappend pins $pin }
                }
            }
            report_group "crossing $name" $side -through $pins
        }
    }
    set clocks {}
    foreach clock [all_clocks] { lappend clocks [get_full_name $clock] }
    set clocks [lsort $clocks]
    foreach launch $clocks {
        foreach capture $clocks {
            report_group "clock $launch->$capture" $side -from [get_clocks $launch] -to [get_clocks $capture]
        }
    }
}
puts "PASS"
