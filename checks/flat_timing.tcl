# Flat timing of one mode at one corner, written as JSON path reports
source [file join [file dirname [info script]] flat_timing_load.tcl]
puts [parasitics_line]

# worst paths of every group
report_json setup -path_delay max -group_path_count 5 -endpoint_path_count 1
report_json hold -path_delay min -group_path_count 5 -endpoint_path_count 1

# Paths across each partition's boundary, from the top's registers in and
# out to them, and the root gate's enable from the top's clk_en flop
foreach inst $partitions {
    set name [string map {/ _} $inst]
    foreach {check side} {setup max hold min} {
        report_json ${name}_in_$check -path_delay $side -group_path_count 1 \
            -from $top_registers -through [boundary_pins $inst input]
        report_json ${name}_out_$check -path_delay $side -group_path_count 1 \
            -through [boundary_pins $inst output] -to $top_registers
        report_json ${name}_clk_en_$check -path_delay $side -group_path_count 1 \
            -from $top_registers -through [get_pins $inst/clk_en]
    }
}
puts "FLAT SESSION DONE $partitions"
