# Liberty files of the views' corners

# Liberty suffixes of the cells and of the macros
# The SRAM macros are characterized at -55 C in the fast corner and the cells at -40 C.
set corner_suffixes [dict create \
    slow {slow_1p08V_125C slow_1p08V_125C} \
    typ {typ_1p20V_25C typ_1p20V_25C} \
    fast {fast_1p32V_m40C fast_1p32V_m55C}]

# the standard cells first, then each macro
proc corner_libs {platform corner macros} {
    if {![dict exists $::corner_suffixes $corner]} {
        fail "corner $corner is not one of [dict keys $::corner_suffixes]"
    }
    lassign [dict get $::corner_suffixes $corner] cell_suffix macro_suffix
    set libs [list $platform/lib/sg13g2_stdcell_$cell_suffix.lib]
    foreach name $macros {
        lappend libs $platform/lib/${name}_$macro_suffix.lib
    }
    foreach file $libs {
        if {![file readable $file]} {
            fail "no $corner Liberty view: $file is missing"
        }
    }
    return $libs
}

# macro masters that the database places
proc block_macros {block} {
    set macros {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [$master getName] ni $macros} {
            lappend macros [$master getName]
        }
    }
    return [lsort $macros]
}
