# ============================================================================
# abstract.tcl : partition LEF for placement at the top
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage $::env(ABSTRACT_FROM)

file mkdir $block_dir/abstract
set lef_path $block_dir/abstract/$block_name.lef
write_abstract_lef -bloat_occupied_layers $lef_path.part

# ----------------------------------------------------------------------------
# Antenna areas of the pins
# ----------------------------------------------------------------------------

# Each pin is given the gate and diffusion area of the cell pins on its net
# inside the partition.
proc area_sum {pairs} {
    set total 0.0
    foreach pair $pairs {
        set total [expr {$total + [lindex $pair 0]}]
    }
    return $total
}

set antenna [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set gate 0.0
    set diffusion 0.0
    foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        set model [$mterm getDefaultAntennaModel]
        if {$model ne "NULL"} {
            set gate [expr {$gate + [area_sum [$model getGateArea]]}]
        }
        set diffusion [expr {$diffusion + [area_sum [$mterm getDiffArea]]}]
    }
    dict set antenna [$bterm getName] [list $gate $diffusion]
}

# The writer gives a pin's gate area only on the layer where the wire inside
# reaches the gate. The router's check then takes a top-level wire on a lower
# layer as harmless, and sign-off counts the gate on every layer, so 44 nets
# into the partitions failed sign-off alone. The gate area is therefore
# restated with no layer. A diffusion area that the writer gave is kept.
proc pin_section {lines name} {
    set gate [lindex [dict get $::antenna $name] 0]
    set diffusion [lindex [dict get $::antenna $name] 1]

    set stated 0.0
    set kept {}
    foreach line $lines {
        if {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.eE+-]+)} $line -> area]} {
            set stated [expr {$stated + $area}]
        } else {
            lappend kept $line
        }
    }
    set lines $kept
    if {$gate == 0} {
        set gate $stated
    }

    set text [join $lines "\n"]
    set extra {}
    if {$gate > 0} {
        lappend extra [format "    ANTENNAGATEAREA %.4f ;" $gate]
    }
    if {$diffusion > 0 && ![string match "*ANTENNADIFFAREA*" $text]} {
        lappend extra [format "    ANTENNADIFFAREA %.4f ;" $diffusion]
    }
    set use [lsearch -regexp $lines {^\s*USE\s}]
    linsert $lines [expr {$use + 1}] {*}$extra
}

set source [open $lef_path.part]
set target [open $lef_path w]
set pin ""
set section {}
set missing {}
foreach line [split [read -nonewline $source] "\n"] {
    if {$pin eq "" && [regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set pin $name
        set section {}
    }
    if {$pin eq ""} {
        puts $target $line
        continue
    }
    lappend section $line
    if {[string trim $line] eq "END $pin"} {
        if {[dict exists $antenna $pin]} {
            set section [pin_section $section $pin]
        } elseif {![string match "*USE POWER*" $section] && ![string match "*USE GROUND*" $section]} {
            lappend missing $pin
        }
        puts $target [join $section "\n"]
        set pin ""
    }
}
close $source
close $target
file delete $lef_path.part

if {[llength $missing] > 0} {
    error "abstract: no net for pins [join [lrange $missing 0 9] {, }]"
}
