set platform $::env(FLOW_HOME)/platforms/asap7
set view $::env(VIEW_FILE)
set report [open $::env(VIEW_REPORT) w]

proc read_cell_lefs {platform} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach regfile {fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$regfile.lef
  }
}

switch $::env(VIEW_KIND) {
  abstract {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $view
    set master [[ord::get_db] findMaster cibch_tx]
    if {$master eq "NULL"} {
      error "no cell cibch_tx in $view"
    }
    puts $report "units [[ord::get_db_tech] getDbUnitsPerMicron]"
    puts $report "class [$master getType]"
    puts $report "origin [$master getOrigin]"
    puts $report "size [$master getWidth] [$master getHeight]"
    foreach obstruction [$master getObstructions] {
      puts $report "obstruction [[$obstruction getTechLayer] getName] [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]"
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          puts $report "pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
    }
  }

  liberty {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $::env(VIEW_ABSTRACT)
    read_liberty $view
    set cell [lindex [get_lib_cells */cibch_tx] 0]
    puts $report "library [get_name [$cell liberty_library]]"
    foreach port [get_lib_pins -of_objects $cell] {
      if {![$port is_bus]} {
        puts $report "port [get_name $port] [get_property $port direction]"
      }
    }
    foreach arcs [$cell timing_arc_sets] {
      set from [expr {[$arcs from] eq "NULL" ? "-" : [[$arcs from] name]}]
      puts $report "arc $from [[$arcs to] name] [string map {{ } _} [$arcs role]]"
    }

    # the model in a one-instance wrapper, clock propagated as at the level above
    set wrapper [file rootname $::env(VIEW_REPORT)].v
    set file [open $wrapper w]
    puts $file "module wrapper (clk, row_valid);\n  input clk;\n  output row_valid;"
    puts $file "  cibch_tx block (.clk(clk), .row_valid(row_valid));\nendmodule"
    close $file
    read_verilog $wrapper
    link_design wrapper
    create_clock -name clk -period 1000 [get_ports clk]
    set_propagated_clock [get_clocks clk]
    set_load 10 [get_ports row_valid]
    set_output_delay 0 -clock clk [get_ports row_valid]
    foreach kind {min max} {
      foreach edge {rise fall} {
        set path [find_timing_paths -${edge}_to [get_ports row_valid] -path_delay $kind]
        puts $report "clock_to_output $kind $edge [format %.1f [expr {[[$path path] arrival] * 1e12}]]"
      }
    }
  }

  netlist {
    read_cell_lefs $platform
    foreach lib $::env(VIEW_LIBS) {
      read_liberty $lib
    }
    read_verilog $view
    link_design cibch_tx
    set block [ord::get_db_block]
    puts $report "instances [llength [$block getInsts]]"
    puts $report "nets [llength [$block getNets]]"
    foreach bterm [$block getBTerms] {
      puts $report "port [$bterm getName] [$bterm getIoType]"
    }
    set masters {}
    foreach inst [$block getInsts] {
      dict incr masters [[$inst getMaster] getName]
    }
    dict for {name count} $masters {
      if {[string match fakeregfile* $name]} {
        puts $report "macro $name $count"
      }
    }
    read_spef $::env(VIEW_SPEF)
    puts $report "spef read"
  }

  sdc {
    read_cell_lefs $platform
    foreach lib $::env(VIEW_LIBS) {
      read_liberty $lib
    }
    read_verilog $::env(VIEW_NETLIST)
    link_design cibch_tx
    read_sdc $view
    foreach clock [all_clocks] {
      puts $report "clock [get_name $clock] [get_property $clock period]"
    }
  }
}

close $report
exit
