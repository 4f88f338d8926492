# Each synchronizer of a final database: its first stage (a flop named
# NAME.stage1), the loads of that stage's Q with their cells, and the clock
# nets of both stages. A report for the record; it judges nothing.
foreach variable {INPUT REPORT} {
    if {![info exists ::env($variable)]} {
        error "$variable is not set"
    }
}
if {![file exists $::env(INPUT)]} {
    error "$::env(INPUT) is missing"
}
read_db $::env(INPUT)
set block [ord::get_db_block]

proc clock_net_name {inst} {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        return "-"
    }
    return [[$clock getNet] getName]
}

set lines {}
foreach inst [$block getInsts] {
    if {![regexp {\.stage1\$} [$inst getName]] || [$inst findITerm CLK] eq "NULL"} {
        continue
    }
    set q [$inst findITerm Q]
    if {$q eq "NULL" || [$q getNet] eq "NULL"} {
        error "[$inst getName] has no Q net"
    }
    set loads {}
    set load_insts {}
    foreach iterm [[$q getNet] getITerms] {
        set load [$iterm getInst]
        if {$load eq $inst || ![$iterm isInputSignal]} {
            continue
        }
        lappend loads "[$load getName]/[[$iterm getMTerm] getName] ([[$load getMaster] getName])"
        dict set load_insts [$load getName] $load
    }
    set second_clock "-"
    if {[dict size $load_insts] == 1} {
        set second_clock [clock_net_name [lindex [dict values $load_insts] 0]]
    }
    lappend lines [format "%s\n    loads: %s\n    clock nets: %s, %s" [$inst getName] \
        [join $loads ", "] [clock_net_name $inst] $second_clock]
}
set handle [open $::env(REPORT) w]
puts $handle "synchronizers of [$block getName]: [llength $lines] first stages"
puts $handle [join [lsort $lines] "\n"]
close $handle
