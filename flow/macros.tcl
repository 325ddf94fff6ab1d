source flow/setup.tcl
read_stage_input

# macros by group, west to east
set macros {}
foreach pattern $macro_groups {
  set group {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master && [string match $pattern [$inst getName]]} {
      lappend group [list [$inst getName] $inst]
    }
  }
  foreach entry [lsort -dictionary -index 0 $group] {
    lappend macros [lindex $entry 1]
  }
}
set all_macros [llength [lsearch -all [lmap inst [[block] getInsts] {[$inst getMaster] getName}] $macro_master]]
if {[llength $macros] != $all_macros || [llength $macros] % 2} {
  error "macro row: [llength $macros] of $all_macros macros in the groups, which must make pairs"
}

# macro row
# Pairs stand flush with the south core edge. The west macro of each pair is mirrored, so that
# both pin edges face the channel between them, and the pairs abut back to back.
set core [[block] getCoreArea]
set macro_width [to_um [[[lindex $macros 0] getMaster] getWidth]]
set macro_height [to_um [[[lindex $macros 0] getMaster] getHeight]]
set x [to_um [$core xMin]]
set y [to_um [$core yMin]]
set channels {}
foreach {west east} $macros {
  $west setOrient MY
  $west setLocation [um $x] [um $y]
  $west setPlacementStatus FIRM
  set channel_x [expr {$x + $macro_width}]
  $east setOrient R0
  $east setLocation [um [expr {$channel_x + $macro_channel}]] [um $y]
  $east setPlacementStatus FIRM
  lappend channels $channel_x
  puts [format "macro pair at x %.3f: %s, %s" $x [$west getName] [$east getName]]
  set x [expr {$channel_x + $macro_channel + $macro_width}]
}
if {$x > [to_um [$core xMax]]} {
  error [format "macro row: %.2f um wide, core %.2f um" [expr {$x - [to_um [$core xMin]]}] [to_um [$core dx]]]
}

# channel keep-outs
# The pin channels carry routing only. Rows in them are cut below, and the blockage also keeps
# the global placer from counting them as free area.
foreach channel_x $channels {
  odb::dbBlockage_create [block] [um $channel_x] [um $y] \
    [um [expr {$channel_x + $macro_channel}]] [um [expr {$y + $macro_height + $macro_row_halo}]]
}

# corner keep-out
# The corner east of the row drew the staging read registers in the route pass, and their 1,024
# bank read nets then ran east over the macros, where M6 is the only free horizontal layer; 15,000
# of the 20,000 units of global routing overflow lay there. Cells are kept out of the corner, so that
# those nets leave the row to the north. Its rows go as well, so that it gets no taps.
set row_east $x
set row_top [expr {$y + $macro_height + $macro_row_halo}]
if {[to_um [$core xMax]] - $row_east > $macro_channel} {
  odb::dbBlockage_create [block] [um $row_east] [um $y] [$core xMax] [um $row_top]
  set rows 0
  foreach row [[block] getRows] {
    if {[[$row getBBox] yMin] < [um $row_top]} {
      odb::dbRow_destroy $row
      incr rows
    }
  }
  puts [format "corner keep-out from x %.3f to the east edge, up to y %.3f, %d rows removed" $row_east $row_top $rows]
}

# taps
# The horizontal halo covers a whole channel, and shorter rows beside a macro, which would get
# no taps, are removed.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_channel -halo_width_y $macro_row_halo -row_min_width $row_min_width

write_db $::env(STAGE_OUTPUT)
