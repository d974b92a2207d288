set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] .. eco.tcl]

# EXTRACTION
# The wires are extracted by OpenROAD from a DEF of the database, with the
# kit's rules and resistance per cut, as the sign-off timing extracts them.
# The router's own extractor put the framer's worst path 0.2 ns below the
# sign-off figure of the same layout (r15), and the repair acts on this one.
set cut_ohms {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
proc extract_wires {tag} {
    write_def $::output_dir/$tag.def
    set script [open $::output_dir/${tag}_extract.tcl w]
    foreach lef [list $::tech_lef $::cell_lef $::sram_lef $::strip_lef] {
        puts $script [list read_lef $lef]
    }
    puts $script [list read_def $::output_dir/$tag.def]
    foreach {layer ohms} $::cut_ohms {
        puts $script "\[\[ord::get_db_tech\] findLayer $layer\] setResistance $ohms"
    }
    foreach {corner kind} {ss max ff min} {
        puts $script [list define_process_corner -ext_model_index 0 $kind]
        puts $script [list extract_parasitics -ext_model_file [extraction_rules $kind]]
        puts $script [list write_spef $::output_dir/${tag}_$corner.spef]
    }
    close $script
    file delete {*}[lmap corner {ss ff} { string cat $::output_dir/${tag}_ $corner .spef }]
    if {[catch {exec openroad -no_init -no_splash -threads 1 -exit $::output_dir/${tag}_extract.tcl \
                    > $::output_dir/${tag}_extract.log 2>@1} message]} {
        stage_fail "extraction of $tag failed, see $::output_dir/${tag}_extract.log"
    }
    foreach corner {ss ff} {
        if {![file exists $::output_dir/${tag}_$corner.spef]} { stage_fail "no $corner parasitics of $tag" }
        read_spef -corner $corner $::output_dir/${tag}_$corner.spef
    }
}

# PARASITICS AND CONSTRAINTS
extract_wires routed
reread_constraints
eco_figures before

# REPAIR
eco_snapshot
global_route -start_incremental
eco_repair {repair_limits $::env(ECO_SLEW_MARGIN)}
set changed [eco_changes]

# LEGALISE AND ROUTE
# Fill cells may stand in the tie cells' padding, which is cleared for the
# placement check, as in the route stage.
if {[llength $changed]} {
    remove_fillers
    set_placement_padding -masters $tie_master -left 1 -right 1
    eco_legalise $changed
    eco_reroute [lindex $top_layers 0] [lindex $top_layers 1]
    eco_fill
    set_placement_padding -masters $tie_master -left 0 -right 0
    check_placement
    extract_wires eco
    reread_constraints
} else {
    global_route -end_incremental
}
eco_figures after

# CHECKS
eco_route_checks
check_supplies 1
check_macros
check_constrained

write_stage
