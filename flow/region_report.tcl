proc overlap {box x1 y1 x2 y2} {
  lassign $box a1 b1 a2 b2
  set width [expr {min($a2, $x2) - max($a1, $x1)}]
  set height [expr {min($b2, $y2) - max($b1, $y1)}]
  expr {$width > 0 && $height > 0 ? $width * $height : 0.0}
}

proc microns {rect} {
  lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {ord::dbu_to_microns $value}
}

proc inside {x y box} {
  lassign $box x1 y1 x2 y2
  expr {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2}
}

# Cell area, signal pins and row area of every region, with the pin density of its densest
# square of side bin, and the gcells over capacity in the congestion report with their tracks
# over by direction. Taps and edge cells count as cells, as in the runs' earlier figures.
proc region_report {path regions bin congestion} {
  set block [ord::get_db_block]

  set rows [lmap row [$block getRows] {microns [$row getBBox]}]
  set bin_rows [dict create]
  foreach row $rows {
    lassign $row x1 y1 x2 y2
    for {set i [expr {int($x1 / $bin)}]} {$i * $bin < $x2} {incr i} {
      set key $i,[expr {int(($y1 + $y2) / 2 / $bin)}]
      set area [overlap $row [expr {$i * $bin}] $y1 [expr {($i + 1) * $bin}] $y2]
      if {[dict exists $bin_rows $key]} {
        set area [expr {$area + [dict get $bin_rows $key]}]
      }
      dict set bin_rows $key $area
    }
  }

  set cells {}
  set bin_pins [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set pins 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
        incr pins
      }
    }
    lassign [microns [$inst getBBox]] x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    lappend cells [list $x $y [expr {($x2 - $x1) * ($y2 - $y1)}] $pins]
    dict incr bin_pins [expr {int($x / $bin)}],[expr {int($y / $bin)}] $pins
  }

  # overflow entries of the report: centre, direction and tracks over
  set overflows {}
  if {$congestion ne "" && [file exists $congestion]} {
    set file [open $congestion]
    set text [read $file]
    close $file
    foreach {-> direction overflow x1 y1 x2 y2} [regexp -all -inline \
        {violation type: (\w+) congestion[^\n]*\n[^\n]*\n[^\n]*congestion:(\d+)[^\n]*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
      lappend overflows [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] $direction $overflow]
    }
  }

  set report [open $path w]
  puts $report [format "%-16s %9s %9s %8s %7s %9s %9s %6s %6s %6s" region cells_um2 rows_um2 density pins pins_um2 \
    peak_um2 gcells over_h over_v]
  dict for {name box} $regions {
    set row_area 0.0
    foreach row $rows {
      set row_area [expr {$row_area + [overlap $row {*}$box]}]
    }
    if {$row_area == 0} {
      continue
    }
    set cell_area 0.0
    set pins 0
    foreach cell $cells {
      lassign $cell x y area count
      if {[inside $x $y $box]} {
        set cell_area [expr {$cell_area + $area}]
        incr pins $count
      }
    }

    # only squares mostly covered by rows, whose centre lies in the region
    set peak 0.0
    dict for {key area} $bin_rows {
      lassign [split $key ,] i j
      if {$area < 0.5 * $bin * $bin || ![inside [expr {($i + 0.5) * $bin}] [expr {($j + 0.5) * $bin}] $box]} {
        continue
      }
      set count [expr {[dict exists $bin_pins $key] ? [dict get $bin_pins $key] : 0}]
      set peak [expr {max($peak, $count / $area)}]
    }

    set gcells 0
    set over [dict create Horizontal 0 Vertical 0]
    foreach edge $overflows {
      lassign $edge x y direction overflow
      if {[inside $x $y $box]} {
        incr gcells
        dict incr over $direction $overflow
      }
    }
    puts $report [format "%-16s %9.1f %9.1f %7.1f%% %7d %9.2f %9.2f %6d %6d %6d" $name $cell_area $row_area \
      [expr {100 * $cell_area / $row_area}] $pins [expr {$pins / $row_area}] $peak $gcells \
      [dict get $over Horizontal] [dict get $over Vertical]]
  }
  close $report
}
