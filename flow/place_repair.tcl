# Scan link buffers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set link_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# Buffer each long scan link that shares its net with logic
# The chains are stitched by location after global placement, and a chain can hop 70 to
# 100 um across another domain's cells. The hop then loads a functional output (an x1 FFT
# rotator flop drove 12 fF of link wire, 173 ps from clock to output at SS), and repair
# sees no slew or load fault in it. scan_leaves.tcl stitches the chains again after the
# tree and removes these buffers with the old links, so they are placed into free sites
# here, after detailed placement, and no other cell moves.
set reach 20.0
set buffers 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set scan_input [$inst findITerm SI]
  set net [$scan_input getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getITerms]] <= 2 || [$net isDoNotTouch] ||
      [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [$scan_input getAvgXY] found input_x input_y
  lassign [$driver getAvgXY] found driver_x driver_y
  if {abs($input_x - $driver_x) + abs($input_y - $driver_y) <= $reach * $dbu} {
    continue
  }

  set name scan_link_[incr buffers]
  set buffer [odb::dbInst_create $block $link_master $name]
  set link [odb::dbNet_create $block ${name}_net]
  $scan_input disconnect
  $scan_input connect $link
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $link
  $buffer setLocation $driver_x $driver_y
  $buffer setPlacementStatus PLACED
}

# Legalize the new buffers alone
# A second detailed placement otherwise moves a few port buffers and cells near the new ones.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match scan_link_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
puts "place_repair: $buffers scan links longer than $reach um buffered at their drivers"
