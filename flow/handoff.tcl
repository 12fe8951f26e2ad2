# Hand-off views

# Read the routed block
read_db $::env(HANDOFF_DB)

switch $::env(HANDOFF_STEP) {
  abstract {
    # Write the abstract
    # Every layer in use is blocked over the whole die, so the chip's wiring stays off the block.
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
    puts "handoff: wrote $::env(HANDOFF_LEF)"
  }

  corner {
    # Load one corner's cells and macros
    # Each corner gets a session of its own. With several loaded, the fast model takes the slow clock-to-output.
    foreach lib $::env(HANDOFF_LIBS) {
      read_liberty $lib
    }

    # Take the routed wires from the final step's extraction
    # The layout tool's own extractor gives about 11% more capacitance than sign-off's.
    # The kit's rules hold one model, so the three corners get the same parasitics.
    file copy -force $::env(HANDOFF_ROUTED_SPEF) $::env(HANDOFF_SPEF)
    read_spef $::env(HANDOFF_SPEF)
    puts "handoff: wrote $::env(HANDOFF_SPEF)"

    # Read the functional constraints on the built tree
    # The copy has no set_driving_cell, which the model would count into every input arc.
    # The SPEF is read again because loads set after it are timed wrongly until then.
    set ::SIGNOFF_MODE func
    set ::clock_tree_built 1
    source $::env(HANDOFF_SDC)
    read_spef $::env(HANDOFF_SPEF)

    # Write the timing model
    write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name [[ord::get_db_block] getName] $::env(HANDOFF_LIB)
    puts "handoff: wrote $::env(HANDOFF_LIB)"
  }

  mode {
    # Time the mode at the slow corner
    # The port budgets take their reference pins from the clock arrivals of the loaded corner.
    foreach lib $::env(HANDOFF_LIBS) {
      read_liberty $lib
    }
    read_spef $::env(HANDOFF_SPEF)

    # Note the file and line of every exception that the mode runs
    # write_sdc drops the comments that give the reasons, so they are added again from these lines.
    set ::handoff_sources {}
    foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_case_analysis set_disable_timing set_clock_groups} {
      rename ::$command {}
      proc ::$command args [string map [list COMMAND $command] {
        set frame [info frame -1]
        if {[dict exists $frame file]} {
          lappend ::handoff_sources [file normalize [dict get $frame file]]:[dict get $frame line]
        }
        uplevel 1 [list ::sta::COMMAND {*}$args]
      }]
    }

    # Write the mode's constraints as read
    set ::SIGNOFF_MODE $::env(HANDOFF_MODE)
    set ::clock_tree_built 1
    source $::env(HANDOFF_SDC)

    # Move case values off the clock gates' enables
    source [file join [file dirname [info script]] handoff_gates.tcl]
    write_sdc -digits 4 $::env(HANDOFF_OUT)
    set stream [open $::env(HANDOFF_SOURCES) w]
    puts $stream [join [lsort -unique $::handoff_sources] \n]
    close $stream
    puts "handoff: wrote $::env(HANDOFF_OUT), [llength [lsort -unique $::handoff_sources]] exceptions"
  }

  ports {
    # Time the block at one corner with its own constraints, drivers included
    foreach lib $::env(HANDOFF_LIBS) {
      read_liberty $lib
    }
    read_spef $::env(HANDOFF_SPEF)
    set ::SIGNOFF_MODE func
    set ::clock_tree_built 1
    source $::env(HANDOFF_SDC)
    read_spef $::env(HANDOFF_SPEF)

    # Note the early and late arrival at each budget's reference register
    set figures {}
    foreach clock {clk_adc clk_dsp clk_cfg} {
      set reference [lindex [at_mean_arrival $clock] end]
      with_output_to_variable text { report_arrival -digits 3 $reference }
      if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no arrival of $clock at [get_full_name $reference]"
      }
      dict set figures arrival $clock [list $early $late]
      puts "handoff: $clock reaches [get_full_name $reference] at $early to $late ps"
    }

    # Find the worst setup and hold slack of each port group
    foreach {group side ports} {
      adc_in -from {adc_*}
      cfg_in -from {cfg_req cfg_write cfg_addr* cfg_wdata*}
      dsp_out -to {dsp_*}
      cfg_out -to {cfg_ack cfg_rdata*}
    } {
      foreach {check delay} {setup max hold min} {
        set slacks [lmap path [find_timing_paths -path_delay $delay $side [get_ports $ports]] { get_property $path slack }]
        if {![llength $slacks]} {
          error "no $check path $side $ports"
        }
        dict set figures slack $group $check [tcl::mathfunc::min {*}$slacks]
      }
      dict set figures ports $group [list $side $ports]
      puts "handoff: $group setup [format %.2f [dict get $figures slack $group setup]] ps, hold [format %.2f [dict get $figures slack $group hold]] ps"
    }
    set stream [open $::env(HANDOFF_OUT) w]
    puts $stream $figures
    close $stream
  }

  check {
    # Collect the top's ports
    set ports {}
    set signals {}
    foreach term [[ord::get_db_block] getBTerms] {
      set direction [string tolower [$term getIoType]]
      dict set ports [$term getName] $direction
      if {[$term getSigType] ni {POWER GROUND}} {
        dict set signals [$term getName] $direction
      }
    }
    puts "handoff: [dict size $ports] ports, [dict size $signals] of them signals"

    # Compare the pins of a view with the ports
    proc compare_pins {view pins expected} {
      set faults 0
      dict for {name direction} $expected {
        if {![dict exists $pins $name]} {
          puts "handoff: $name is missing from $view"
          incr faults
        } elseif {[dict get $pins $name] ne $direction} {
          puts "handoff: $name is [dict get $pins $name] in $view, $direction at the top"
          incr faults
        }
      }
      foreach name [dict keys $pins] {
        if {![dict exists $expected $name]} {
          puts "handoff: $name in $view is no port of the top"
          incr faults
        }
      }
      puts "handoff: $view has [dict size $pins] pins, $faults faults"
      return $faults
    }
    set faults 0

    # Read the abstract's pins
    set pins {}
    set stream [open $::env(HANDOFF_LEF)]
    foreach line [split [read $stream] \n] {
      if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        dict set pins $name ""
      } elseif {[regexp {^\s*DIRECTION\s+(\w+)} $line -> direction] && [info exists name]} {
        dict set pins $name [string tolower $direction]
        unset name
      }
    }
    close $stream
    incr faults [compare_pins $::env(HANDOFF_LEF) $pins $ports]

    # Read each timing model's pins
    # Supplies are pg_pin groups there, so only signal ports are expected.
    foreach lib $::env(HANDOFF_LIBS) {
      set pins {}
      set stream [open $lib]
      foreach line [split [read $stream] \n] {
        if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
          dict set pins $name ""
        } elseif {[regexp {^\s*direction\s*:\s*(\w+)} $line -> direction] && [info exists name]} {
          dict set pins $name $direction
          unset name
        }
      }
      close $stream
      incr faults [compare_pins $lib $pins $signals]
    }

    if {$faults} {
      puts "handoff: FAIL, $faults faults in the views' pins"
      exit 1
    }
    puts "handoff: every view's pins match the ports"
  }

  default {
    error "unknown hand-off step '$::env(HANDOFF_STEP)'"
  }
}
