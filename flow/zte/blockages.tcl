source [file join [file dirname [info script]] setup.tcl]

proc soft_blockage {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set blockage [odb::dbBlockage_create $block \
    [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
  $blockage setSoft
}

# The channels beside the partitions and between the SRAM columns carry wires to their pins. They are kept free
# of logic, and soft blockages still let repair put buffers there.

# partition channels
soft_blockage $core_x0 $middle_y0 $partition_x(0) $middle_y1
soft_blockage [expr {$partition_x(0) + $channel_width}] $middle_y0 $partition_x(1) $middle_y1
soft_blockage [expr {$partition_x(2) + $channel_width}] $middle_y0 $partition_x(3) $middle_y1

# gaps beside the bank
soft_blockage [expr {$partition_x(1) + $channel_width}] $middle_y0 $bank_x0 $middle_y1
soft_blockage $bank_x1 $middle_y0 $partition_x(2) $middle_y1

# column gaps between SRAMs
for {set column 0} {$column < $columns - 1} {incr column} {
  set x0 [expr {$sram_x($column) + $sram_width}]
  set x1 $sram_x([expr {$column + 1}])
  soft_blockage $x0 $upper_row_y $x1 [expr {$upper_row_y + $sram_height}]
  if {$columns + $column + 1 < $zones} {
    soft_blockage $x0 $lower_row_y $x1 [expr {$lower_row_y + $sram_height}]
  }
}

