source flow/settings.tcl
source flow/read_design.tcl
read_db $build_dir/5_stitched.odb
source $rc_script
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# The scan enable, resets and other wide nets get their buffer trees here.
estimate_parasitics -placement
repair_design
global_connect

# REGIONS
# The repair above gives each SRAM test pin that the wrappers tie off a tie cell of its own, beside the pin
# and named under its metric buffer. Such a cell joins the lane as the floorplan's own cells do, since the
# legalizer keeps every cell outside a region that is not in its group: the tie cells of a metric buffer
# otherwise went up to 600 um from their pins, and their wires ran along the pin edge to crowd its ends.
set block [ord::get_db_block]
set joined 0
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp $lane_name $name -> lane] || [regexp $metric_buffer_name $name -> lane]} {
        set group [$block findGroup engine$lane]
        if {$group eq "NULL"} { error "no group engine$lane for $name" }
        $group addInst $inst
        incr joined
    }
}
puts "REGIONS joined by cells of the repair: $joined"

detailed_placement
check_placement -verbose

write_db $build_dir/6_placed.odb
write_def $build_dir/$design.placed.def
write_verilog $build_dir/$design.placed.v
