proc flow_setting {name {default {}}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# KIT FILES
# The platform's views are the ones that sign-off reads, so the layout uses
# them too. Macros and hardened blocks come from the level's settings.
proc kit_lefs {} {
    set platform [flow_setting PLATFORM_DIR]
    return [concat \
        [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef] \
        [flow_setting MACRO_LEFS]]
}

proc kit_liberty {corner} {
    set platform [flow_setting PLATFORM_DIR]
    set name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
    set variable MACRO_LIBS_[string toupper $corner]
    return [concat [list $platform/lib/sg13g2_stdcell_$name.lib] [flow_setting $variable]]
}

proc kit_read_lefs {} {
    foreach lef [kit_lefs] { read_lef $lef }
}

proc kit_read_liberty {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [kit_liberty $corner] { read_liberty -corner $corner $lib }
    }
}

# ROUTING SETUP
# Tracks on 0.48 um in x and 0.42 um in y on Metal1 to Metal5 follow the cells'
# pin grid, where the platform's own tracks do not.
proc kit_make_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
    make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc kit_set_rc {} {
    source [flow_setting PLATFORM_DIR]/setRC.tcl
}

proc kit_dont_use {} {
    set_dont_use [flow_setting DONT_USE]
}
