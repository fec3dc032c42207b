set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach regfile {fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$regfile.lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]

# window: the die, or the box around floorplan regions widened by a margin and clipped to the die
set window [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
if {[info exists ::env(PICTURE_REGIONS)] && $::env(PICTURE_REGIONS) ne ""} {
  source $::env(PICTURE_FLOORPLAN)
  set boxes {}
  foreach name $::env(PICTURE_REGIONS) {
    if {![dict exists $floorplan(regions) $name]} {
      error "no floorplan region $name"
    }
    lappend boxes [dict get $floorplan(regions) $name]
  }
  set margin $::env(PICTURE_MARGIN)
  lassign [lindex $boxes 0] left bottom right top
  foreach box $boxes {
    lassign $box x_low y_low x_high y_high
    set left [expr {min($left, $x_low)}]
    set bottom [expr {min($bottom, $y_low)}]
    set right [expr {max($right, $x_high)}]
    set top [expr {max($top, $y_high)}]
  }
  lassign $window die_left die_bottom die_right die_top
  set window [list \
    [expr {max($die_left, $left - $margin)}] [expr {max($die_bottom, $bottom - $margin)}] \
    [expr {min($die_right, $right + $margin)}] [expr {min($die_top, $top + $margin)}]]
}
puts "picture: window [join $window { }] um"

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# hold cells in cyan and payload pin registers in magenta, counted inside the window
if {[info exists ::env(PICTURE_MARK)] && $::env(PICTURE_MARK)} {
  gui::set_display_controls "Layers/*" visible false
  lassign [lmap value $window {ord::microns_to_dbu $value}] left bottom right top
  set counts [dict create hold 0 hold_window 0 register 0 register_window 0]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(hold\d+|hold_.*|eco_hs_hold\d+)$} $name]} {
      set kind hold
      gui::highlight_inst $name 2
    } elseif {[string match "u_input.pin_data*" $name]} {
      set kind register
      gui::highlight_inst $name 3
    } else {
      continue
    }
    dict incr counts $kind
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      dict incr counts ${kind}_window
    }
  }
  if {[dict get $counts register] == 0} {
    error "no payload pin registers (u_input.pin_data*) in $::env(PICTURE_DEF)"
  }
  puts "picture: [dict get $counts hold_window] of [dict get $counts hold] hold cells and\
    [dict get $counts register_window] of [dict get $counts register] payload pin registers in the window"

  # the scale bar is not drawn into a saved image, so a 10 um ruler stands in the lower left corner
  lassign $window left bottom
  gui::add_ruler [expr {$left + 2}] [expr {$bottom + 3}] [expr {$left + 12}] [expr {$bottom + 3}] ""
}

save_image -resolution $::env(PICTURE_RESOLUTION) -area $window $::env(PICTURE_PNG)
exit
