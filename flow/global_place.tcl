source flow/setup.tcl
load_stage floorplan
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
set block [ord::get_db_block]

# FENCES
# Left alone, the placer drifts bank logic towards the crossbar in region C. During global placement
# the banks and the units of the outer regions are fenced into the region facing their SRAM pins.
# Region C stays open for everything else. The fences are taken down afterwards, because repair and
# clock buffers join no group and must be free to sit beside the cells they drive.
set spans [region_spans]
set core [$block getCoreArea]
set groups [dict create]
foreach region $fenced_regions {
  lassign [dict get $spans $region] low high
  set fence [odb::dbRegion_create $block fence_$region]
  $fence setRegionType EXCLUSIVE
  odb::dbBox_create $fence $low [$core yMin] $high [$core yMax]
  dict set groups $region [odb::dbGroup_create $fence fence_$region]
}
set members [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set region [region_of [$inst getName]]
  if {[dict exists $groups $region]} {
    [dict get $groups $region] addInst $inst
    dict incr members $region
  }
}
dict for {region count} $members { puts "fence $region: $count cells" }

# GLOBAL PLACEMENT
# Timing-driven, with the resizer's buffers kept virtual so that none is created inside a fence.
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1 \
  -keep_resize_below_overflow 0

foreach region $fenced_regions {
  set group [dict get $groups $region]
  foreach inst [$group getInsts] { $group removeInst $inst }
  set fence [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $fence
}

estimate_parasitics -placement
file mkdir $flow_dir/place
report_stage place
write_db $flow_dir/place/global.odb
