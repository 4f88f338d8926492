# Cell counts of a synthesized netlist, from Yosys's statistics. Logic cells
# leave out buffers, ties, macros and the hardened blocks that the level
# reads as black boxes.
package require json

source $::env(LEVEL_SETTINGS)

set out $::env(STAGE_DIR)
set handle [open $out/stat.json]
set design [dict get [json::json2dict [read $handle]] design]
close $handle

set total 0
set logic 0
set buffers 0
set ties 0
set flops 0
set gates 0
set macros 0
set blocks 0
dict for {type count} [dict get $design num_cells_by_type] {
    incr total $count
    if {$type in $blackboxes} {
        incr blocks $count
        continue
    }
    switch -glob -- $type {
        sg13g2_buf_* - sg13g2_dlygate* { incr buffers $count }
        sg13g2_tie* { incr ties $count }
        RM_IHPSG13_* { incr macros $count }
        default {
            incr logic $count
            if {[string match sg13g2_*df* $type]} {
                incr flops $count
            }
            if {[string match sg13g2_*lgcp* $type]} {
                incr gates $count
            }
        }
    }
}

set report [open $out/cells.rpt w]
puts $report [format "%-22s %8d" "logic cells" $logic]
puts $report [format "%-22s %8d" "  flip-flops" $flops]
puts $report [format "%-22s %8d" "  clock gates" $gates]
puts $report [format "%-22s %8d" "buffers" $buffers]
puts $report [format "%-22s %8d" "ties" $ties]
puts $report [format "%-22s %8d" "macros" $macros]
puts $report [format "%-22s %8d" "hardened blocks" $blocks]
puts $report [format "%-22s %8d" "all cells" $total]
puts $report [format "%-22s %8.0f um2" "area, macros aside" [expr {[dict get $design area]}]]
close $report
puts [exec cat $out/cells.rpt]
