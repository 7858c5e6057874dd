# Standard-cell and SRAM Liberty of one corner, as sign-off reads them.
proc corner_libraries {corner} {
    global platform_dir sram_dir count_buffer metric_buffer corner_cells corner_srams
    set libraries [list $platform_dir/lib/sg13g2_stdcell_[dict get $corner_cells $corner].lib]
    foreach name [list $count_buffer $metric_buffer] {
        set ending [dict get $corner_srams $corner]
        lappend libraries [lindex [glob $platform_dir/lib/${name}_$ending.lib $sram_dir/lib/${name}_$ending.lib] 0]
    }
    return $libraries
}
