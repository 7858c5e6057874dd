source flow/settings.tcl
source flow/read_design.tcl
read_db $build_dir/1_floorplan.odb

# Every register becomes its scan twin before the power grid is built, since scan replacement
# on this kit fails once the grid stands.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set old_master [[$inst getMaster] getName]
    if {![dict exists $scan_map $old_master]} continue
    set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_map $old_master]] $name.scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    if {$group ne "NULL"} { $group addInst $scan_flop }
    incr swapped
}
puts "SCAN swapped $swapped registers"
if {!$swapped} { error "no register to swap" }

write_db $build_dir/2_scan.odb
