# Worst paths by class

set started [clock milliseconds]
proc progress {text} {
  puts [format "worst_paths: %s %s, %s at %.0f s" $::env(WORST_MODE) $::env(WORST_CORNER) $text \
    [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

# Read the cells of one corner and the routed layout
foreach lib $::env(WORST_LIBS) {
  read_liberty $lib
}
foreach lef $::env(WORST_LEFS) {
  read_lef $lef
}
read_def $::env(WORST_DEF)
progress "read the layout"

# Read the parasitics ahead of the constraints
# The port budgets pick their reference registers from clock arrivals, which need the parasitics.
set spef $::env(WORST_SPEF)
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
progress "read $spef"

# Source the constraints from the project's root with the mode named
set ::clock_tree_built 1
set role [dict get {SS slow FF fast TT typical} $::env(WORST_CORNER)]
foreach {name value} [list SIGNOFF_MODE $::env(WORST_MODE) SIGNOFF_CORNER $::env(WORST_CORNER) SIGNOFF_ROLE $role] {
  set ::$name $value
  set ::env($name) $value
}
set here [pwd]
cd $::env(WORST_ROOT)
foreach sdc $::env(WORST_SDC) {
  source $sdc
}
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
progress "read the constraints"

# Read the parasitics again
# Loads that the constraints set after the first reading are timed wrongly until then.
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ps
progress "read $spef again"

# Sort the instances into macros, clock gates and registers
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [get_cells [$inst getName]]
  }
}
proc kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set cell [get_cells -of_objects $pin]
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    return macro
  }
  if {[get_property $cell is_clock_gate]} {
    return gate
  }
  return register
}

# Name the class of a path from its ends and clocks
proc path_class {role start end launch capture} {
  if {$role in {recovery removal}} {
    return reset
  }
  set start_kind [kind $start]
  set end_kind [kind $end]
  if {$end_kind eq "gate"} {
    return clock_gate
  }
  if {$end_kind eq "macro"} {
    return into_macro
  }
  if {$start_kind eq "macro"} {
    return out_of_macro
  }
  if {$start_kind eq "port" && $end_kind eq "port"} {
    return input_to_output
  }
  if {$start_kind eq "port"} {
    return input_to_register
  }
  if {$end_kind eq "port"} {
    return register_to_output
  }
  if {$launch ne $capture} {
    return crossing
  }
  return register_to_register
}

proc clock_name {clock} {
  if {$clock in {NULL {}}} {
    return -
  }
  return [get_name $clock]
}

# Keep the worst path of each clock and class
# One search over all endpoints gives each endpoint's worst path, which can hide another class at the same
# endpoint (a macro read behind a slower select, a crossing beside a path of one clock), so each kind of
# startpoint is searched again on its own.
set out [open $::env(WORST_OUT).partial w]
set launch_sets [list inputs [all_inputs]]
if {[llength $macros]} {
  lappend launch_sets macros $macros
}
foreach clock [all_clocks] {
  set registers {}
  foreach cell [all_registers -clock $clock] {
    if {$cell ni $macros} {
      lappend registers $cell
    }
  }
  if {[llength $registers]} {
    lappend launch_sets "registers of [get_name $clock]" $registers
  }
}
foreach side $::env(WORST_CHECKS) {
  set check [dict get {max setup min hold} $side]
  array unset worst
  set searches [list all {}]
  foreach {label starts} $launch_sets {
    lappend searches $label [list -from $starts]
  }
  foreach {label filter} $searches {
    set ends [find_timing_paths -path_delay $side -group_path_count 100000000 {*}$filter]
    foreach end $ends {
      set slack [get_property $end slack]
      set start [get_property $end startpoint]
      set finish [get_property $end endpoint]
      set launch [clock_name [get_property $end startpoint_clock]]
      set capture [clock_name [get_property $end endpoint_clock]]
      set class [path_class [$end check_role] $start $finish $launch $capture]
      set clock [expr {$capture eq "-" ? $launch : $capture}]
      set key $clock,$class
      if {![info exists worst($key)] || $slack < [lindex $worst($key) 0]} {
        set worst($key) [list $slack [get_full_name $start] [get_full_name $finish] $launch]
      }
    }
    if {$label eq "all"} {
      # Record the endpoint count and the overall worst, which sign-off's tables must match
      set overall {}
      foreach end $ends {
        set slack [get_property $end slack]
        if {$overall eq "" || $slack < $overall} {
          set overall $slack
        }
      }
      puts $out [join [list endpoints $check [llength $ends]] \t]
      if {$overall ne ""} {
        puts $out [join [list worst $check [format %.4f $overall]] \t]
      }
    }
    progress "$check, $label: [llength $ends] paths"
  }
  foreach key [lsort [array names worst]] {
    lassign [split $key ,] clock class
    lassign $worst($key) slack start finish launch
    puts $out [join [list path $check $clock $class [format %.4f $slack] $start $finish $launch] \t]
  }
}
puts $out end
close $out
file rename -force $::env(WORST_OUT).partial $::env(WORST_OUT)
progress "wrote $::env(WORST_OUT)"
