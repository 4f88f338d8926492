# Abstract of a hardened level from a saved stage: its LEF, or its timing
# model at one corner
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/routed.tcl
set view $::env(VIEW)

if {$view eq "lef"} {
    read_db $::env(INPUT)
    write_abstract_lef -bloat_occupied_layers $stage_dir/$top.lef
    exit
}

# Only this corner's views are loaded. With several corners in one run
# the fast model takes the slow corner's clock-to-output.
set corners {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corners $view] cell_corner sram_corner
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach master $macro_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
}
read_db $::env(INPUT)
source $platform/setRC.tcl

# The model would count a port's driving cell into every arc, the clock's
# too, so the constraints are read without set_driving_cell.
set ::clock_tree_built [expr {$::env(ABSTRACT_STAGE) ni {floorplan pdn place}}]
set source [open $::env(SDC_FILE)]
set constraints [read $source]
close $source
set kept {}
foreach line [split $constraints "\n"] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        lappend kept $line
    }
}
set model_sdc $stage_dir/${view}.sdc
set sink [open $model_sdc w]
puts $sink [join $kept "\n"]
close $sink
read_constraints $model_sdc

# parasitics: extracted once routed, as the stages extract, with this
# corner's scale; else estimated
set routed 0
foreach net [[block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_spef $stage_dir/${view}.spef
    read_spef [scaled_spef $stage_dir/${view}.spef $view]
} elseif {$::clock_tree_built} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# The model's arcs start at the port, so the source latency stays out.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${top}_$view -cell_name $top $stage_dir/${top}_$view.lib

# The top's tree must reach the clock pin earlier by the mean latency of
# the registers, since the port budgets count from that mean. Before the
# tree the model's clock is ideal and the offset is zero.
set latency [expr {$::clock_tree_built ? [mean_clock_arrival clk] : 0.0}]
set sink [open $stage_dir/${top}_$view.latency w]
puts $sink [format "%.4f" $latency]
close $sink
