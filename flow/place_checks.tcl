# Placed design checks

# Read the kit's views at the slow corner and the placed layout
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] end]
  }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_def $::env(CHECK_DEF)

# Read the constraints of the mode under test
# The log is searched afterwards for names that match nothing.
set ::SIGNOFF_MODE $::env(CHECK_MODE)
puts "place_checks: constraints of mode $::SIGNOFF_MODE"
read_sdc $::env(CHECK_SDC)
puts "place_checks: constraints read"

# Report unconstrained endpoints and other setup faults
check_setup -verbose -unconstrained_endpoints

# Report the worst setup slack with wires estimated as the flow's placement estimates them
set ::env(PLATFORM_DIR) $platform
source [file join [file dirname [info script]] parasitics.tcl]
estimate_parasitics -placement
puts [format "place_checks: worst setup slack %.1f ps" [sta::worst_slack -max]]

# Check the macros and cells for legal places
if {[catch {check_placement -verbose} message]} {
  puts "place_checks: placement illegal: $message"
} else {
  puts "place_checks: placement legal"
}

# Check that every supply pin reaches its grid
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "place_checks: supply $net not connected: $message"
  } else {
    puts "place_checks: supply $net connected"
  }
}
puts "place_checks: done"
