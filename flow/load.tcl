# Views, settings and shared procedures of the OpenROAD stages

source $::env(LEVEL_SETTINGS)
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir
set_thread_count $::env(THREADS)

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

proc read_lefs {} {
    global kit platform macro_masters
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach master $macro_masters {
        read_lef $kit/sg13g2_sram/lef/$master.lef
    }
}

# slow corner only: the flow repairs and reports setup
proc read_libs {} {
    global kit platform macro_masters
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    foreach master $macro_masters {
        read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
    }
}

proc load_stage_input {} {
    global platform
    read_libs
    read_db $::env(INPUT)
    source $platform/setRC.tcl
}

proc block {} {
    return [ord::get_db_block]
}

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
    return [ord::microns_to_dbu $microns]
}

proc macro_insts {} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

# Reads an SDC and stops on any object that it names but the design lacks.
proc read_constraints {path} {
    utl::teeStringBegin
    read_sdc $path
    set text [utl::teeStringEnd]
    foreach line [split $text "\n"] {
        if {[string match -nocase "*not found*" $line]} {
            error "$path names an object that the design lacks: $line"
        }
    }
}

proc write_stage {name} {
    global stage_dir
    write_db $stage_dir/$name.odb
}

