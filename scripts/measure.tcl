# Layout and clock-tree figures

proc figure {name value} {
  puts "measure: figure $name $value"
}

# Read the layout
foreach lef $::env(MEASURE_LEFS) {
  read_lef $lef
}
if {[info exists ::env(MEASURE_LIBS)]} {
  foreach lib $::env(MEASURE_LIBS) {
    read_liberty $lib
  }
}
read_def $::env(MEASURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

switch $::env(MEASURE_TASK) {
  layout {
    # Sort the instances into standard cells, macros and physical cells
    # Taps, fill and decaps carry no function, so they are left out of the counts.
    set cell_area 0.0
    set standard 0
    set slvt 0
    set macros 0
    set physical 0
    set taps 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      set type [$master getType]
      if {[$master isBlock]} {
        incr macros
        set cell_area [expr {$cell_area + $area}]
      } elseif {$type eq "CORE_WELLTAP"} {
        incr taps
        set cell_area [expr {$cell_area + $area}]
      } elseif {$type eq "CORE_SPACER" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        incr physical
      } else {
        incr standard
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
          incr slvt
        }
      }
    }

    # Take the core from the rows
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    if {$core_area <= 0 || $standard == 0} {
      error "measure: no core or no standard cells in $::env(MEASURE_DEF)"
    }
    puts [format "measure: %d standard cells, %d macros, %d taps, %d fill and decap cells, core %.2f x %.2f um" \
      $standard $macros $taps $physical [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
    figure utilization_pct [format %.2f [expr {100.0 * $cell_area / $core_area}]]
    figure slvt_pct [format %.2f [expr {100.0 * $slvt / $standard}]]
    figure instances [expr {$standard + $macros}]
  }

  clock {
    # Time the built tree on propagated clocks
    set ::clock_tree_built 1
    source $::env(MEASURE_SDC)
    set_propagated_clock [all_clocks]
    set label $::env(MEASURE_LABEL)
    if {[info exists ::env(MEASURE_SPEF)]} {
      # Read the corner's extraction
      set spef $::env(MEASURE_SPEF)
      if {[catch {read_spef $spef} message]} {
        error "measure: $label: read_spef stopped on $spef ($message)"
      }

      # Hold the extraction to the layout
      # A net with a load and no parasitics would be timed as a bare pin, so a SPEF of another layout,
      # or one cut short, fails here rather than giving early arrivals.
      sta::redirect_string_begin
      report_parasitic_annotation -report_unannotated
      set annotation [sta::redirect_string_end]
      # Take the drivers alone: the report lists a partly annotated driver's bare loads under it, indented twice.
      set bare {}
      foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name] || [string match "  *" $line]} {
          continue
        }
        set pin [get_pins -quiet $name]
        set loads 1
        if {$pin ne ""} {
          set net [get_nets -quiet -of_objects $pin]
          if {$net ne ""} {
            set loads [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
            incr loads [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]
          }
        } else {
          set bterm [$block findBTerm $name]
          if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} {
            set loads [llength [[$bterm getNet] getITerms]]
          }
        }
        if {$loads > 0} {
          lappend bare $name
        }
      }
      set connected 0
      foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getITermCount] + [$net getBTermCount] >= 2} {
          incr connected
        }
      }
      if {[llength $bare] > 0} {
        set examples [join [lrange $bare 0 2] ", "]
        error [format "measure: %s: %s leaves %d of %d connected nets with loads unannotated (%s), %s" \
          $label $spef [llength $bare] $connected $examples "so it is not this layout's extraction"]
      }
      puts [format "measure: %s: every loaded net of the %d connected ones is annotated from %s" $label $connected $spef]
    } else {
      source $::env(MEASURE_PARASITICS)
      estimate_parasitics -placement
    }

    # Take off the derates for on-chip variation, since insertion delay is a nominal figure
    unset_timing_derate

    # Mark the registers that take a fast clock ahead of its controller
    source $::env(MEASURE_CLOCK_DOMAINS)

    # Collect the clock pins of registers and macros, clock gates left out
    set fast_clocks {clk_adc clk_dsp}
    set unclocked 0
    foreach clock $fast_clocks {
      set count($clock) 0
      set controller($clock) 0
      set latest($clock) {}
      set tree_latest($clock) {}
      set tree_earliest($clock) {}
    }
    foreach pin [get_pins -hierarchical -filter "is_clock==1" *] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_clock_gate]} {
        continue
      }
      set names {}
      foreach clock [get_property $pin clocks] {
        lappend names [get_full_name $clock]
      }
      if {[llength $names] == 0} {
        incr unclocked
        continue
      }
      set fast {}
      foreach name $names {
        if {$name in $fast_clocks} {
          lappend fast $name
        }
      }
      if {[llength $fast] == 0} {
        continue
      }
      if {[llength $fast] > 1} {
        error "measure: [get_full_name $pin] sees [join $fast { and }]"
      }
      set clock [lindex $fast 0]
      set arrival [get_property $pin arrival_max_rise]
      set name [get_full_name $pin]
      incr count($clock)
      if {$latest($clock) eq "" || $arrival > [lindex $latest($clock) 0]} {
        set latest($clock) [list $arrival $name]
      }

      # Leave the controllers' own registers out of the skew
      # They are clocked ahead of the gate and mux and share no timed path with the tree.
      set inst [sta::sta_to_db_inst $cell]
      if {![[$inst getMaster] isBlock] && [raw_clock $inst]} {
        incr controller($clock)
        continue
      }

      # Keep the macro clock pins apart from the skew
      # They are clocked early on purpose, for the macros' input hold, as sign-off's skew also leaves them out.
      if {[[$inst getMaster] isBlock]} {
        if {![info exists macro_early($clock)] || $arrival < [lindex $macro_early($clock) 0]} {
          set macro_early($clock) [list $arrival $name]
        }
        if {![info exists macro_late($clock)] || $arrival > [lindex $macro_late($clock) 0]} {
          set macro_late($clock) [list $arrival $name]
        }
        continue
      }
      if {$tree_latest($clock) eq "" || $arrival > [lindex $tree_latest($clock) 0]} {
        set tree_latest($clock) [list $arrival $name]
      }
      if {$tree_earliest($clock) eq "" || $arrival < [lindex $tree_earliest($clock) 0]} {
        set tree_earliest($clock) [list $arrival $name]
      }
    }
    puts "measure: $unclocked clock pins see no clock"

    # Report each fast domain
    foreach clock $fast_clocks {
      if {$count($clock) == 0 || $tree_latest($clock) eq ""} {
        error "measure: no register or macro clock pin sees $clock"
      }
      set domain [string range $clock 4 end]
      lassign $latest($clock) insertion insertion_pin
      lassign $tree_latest($clock) late late_pin
      lassign $tree_earliest($clock) early early_pin
      puts [format "measure: %s: %d clock pins, %d of them controller registers" $clock $count($clock) $controller($clock)]
      puts [format "measure: %s: latest %.1f ps at %s" $clock $insertion $insertion_pin]
      puts [format "measure: %s: registers from %.1f ps at %s to %.1f ps at %s" $clock $early $early_pin $late $late_pin]
      if {[info exists macro_early($clock)]} {
        puts [format "measure: %s: macro clock pins from %.1f ps at %s to %.1f ps at %s" $clock \
          {*}$macro_early($clock) {*}$macro_late($clock)]
        figure macro_earliest_${domain}_$label [format %.1f [lindex $macro_early($clock) 0]]
        figure macro_latest_${domain}_$label [format %.1f [lindex $macro_late($clock) 0]]
      }
      figure insertion_${domain}_$label [format %.1f $insertion]
      figure skew_${domain}_$label [format %.1f [expr {$late - $early}]]
    }
  }

  default {
    error "measure: unknown task $::env(MEASURE_TASK)"
  }
}
