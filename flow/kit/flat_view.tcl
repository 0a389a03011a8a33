# timing view of the top with its partitions linked as netlists
# The writer keeps only the network part of a sink's clock latency. With the partitions as timing views, their
# clock pins were the latest sinks and the top's maximum clock tree path lost the partitions' own tree.
source flow/kit/flat_link.tcl
set name $::env(VIEW_NAME)
set dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set instances {u_channel_0 u_channel_1 u_channel_2 u_channel_3}
foreach file [concat $::env(VIEW_LIBS) $::env(VIEW_CHANNEL_NETLIST) $::env(VIEW_CHANNEL_SPEF) $dir/$name.v \
    $dir/${name}_$corner.spef $::env(VIEW_SDC)] {
  if {![file readable $file]} {
    error "views: no file $file"
  }
}
link_flat $::env(VIEW_LIBS) $::env(VIEW_CHANNEL_NETLIST) $dir/$name.v $instances

# The top's constraints drive every input with a buf_2, clocks included, and the writer would add that cell's
# delay to the clock tree paths. This session leaves the clock ports out, as the partition's views do.
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {
  set data [lmap port [all_inputs -no_clocks] {get_full_name $port}]
  set ports [lmap port [lindex $args end] {
    if {[get_full_name $port] ni $data} {
      continue
    }
    set port
  }]
  set_driving_cell_of_sdc {*}[lrange $args 0 end-1] $ports
}

constrain_flat $::env(VIEW_SDC) $dir/${name}_$corner.spef $::env(VIEW_CHANNEL_SPEF) $instances
check_flat_annotation
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${name}_$corner $dir/${name}_$corner.lib
puts "views: $name timing, partitions flat, written"
