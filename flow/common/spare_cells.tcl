# Spare cell groups

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Group content: two of each gate, a scan flop pair and a reset gate for
# each flop. The kit's scan flops have neither reset nor true output, so a
# flop that a fix takes builds its reset from the NAND2 or NOR2 beside it.
set spare_mix {
  inv    INVx1   2
  buf    BUFx2   2
  nand2  NAND2x1 2
  nor2   NOR2x1  2
  aoi21  AOI21x1 1
  oai21  OAI21x1 1
  xor2   XOR2x1  1
  flop   SDFHx1  2
  reset  NAND2x1 1
  reset  NOR2x1  1
}
set spare_vt R
set spare_group_cells 0
foreach {kind cell count} $spare_mix {
  incr spare_group_cells $count
}

# Collect the centres of the placed standard cells
set centres {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend centres [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set cell_count [expr {[llength $centres] / 2}]

# A level may also cover its free rows inside a box, point by point along
# each row outside the macros, where later stages put cells that none
# marks yet
if {[info exists spare_row_step]} {
  lassign [lmap value $spare_row_box {expr {round($value * $dbu)}}] box_x1 box_y1 box_x2 box_y2
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocks [$inst getBBox]
    }
  }
  set step [expr {round($spare_row_step * $dbu)}]
  set covered 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y < $box_y1 || $y > $box_y2} {
      continue
    }
    for {set x [expr {max([$box xMin], $box_x1) + $step / 2}]} {$x < min([$box xMax], $box_x2)} {incr x $step} {
      set inside 0
      foreach macro $blocks {
        if {$x >= [$macro xMin] && $x <= [$macro xMax] && $y >= [$macro yMin] && $y <= [$macro yMax]} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        lappend centres $x $y
        incr covered
      }
    }
  }
  puts "Spare cells: $covered points along the free rows from ([join $spare_row_box {, }]) um, every $spare_row_step um"
}

# Pick group sites by farthest point: start from the cell nearest the core's
# centre and add the cell farthest from every group so far, until every
# cell is within the spare distance and the groups hold the spare share
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set min_groups [expr {int(ceil($spare_fraction * $cell_count / $spare_group_cells))}]
set reach [expr {round($spare_distance * $dbu)}]
set nearest {}
set best 0
set best_distance -1
set index 0
foreach {x y} $centres {
  set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  if {$best_distance < 0 || $distance < $best_distance} {
    set best $index
    set best_distance $distance
  }
  incr index
}
set sites {}
while 1 {
  set site_x [lindex $centres [expr {2 * $best}]]
  set site_y [lindex $centres [expr {2 * $best + 1}]]
  lappend sites [list $site_x $site_y]
  set updated {}
  set farthest 0
  set farthest_distance -1
  set index 0
  foreach {x y} $centres {
    set distance [expr {abs($x - $site_x) + abs($y - $site_y)}]
    if {[llength $nearest] > 0} {
      set distance [expr {min($distance, [lindex $nearest $index])}]
    }
    lappend updated $distance
    if {$distance > $farthest_distance} {
      set farthest $index
      set farthest_distance $distance
    }
    incr index
  }
  set nearest $updated
  set best $farthest
  if {$farthest_distance <= $reach && [llength $sites] >= $min_groups} {
    break
  }
}

# Give the flops of the group nearest each other domain's registers to
# that domain, so that every domain with logic has spare flops on its tree
set flop_domains {}
foreach {domain chains} $scan_chains {
  lappend flop_domains $domain
}
set main_domain [lindex $flop_domains 0]
set group_domain [lrepeat [llength $sites] $main_domain]
foreach domain [lrange $flop_domains 1 end] {
  set sum_x 0
  set sum_y 0
  set registers 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [clock_source $inst] eq $domain} {
      set box [$inst getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr registers
    }
  }
  if {$registers == 0} {
    error "no registers on $domain"
  }
  set domain_x [expr {$sum_x / $registers}]
  set domain_y [expr {$sum_y / $registers}]
  set closest 0
  set closest_distance -1
  for {set group 0} {$group < [llength $sites]} {incr group} {
    lassign [lindex $sites $group] x y
    set distance [expr {abs($x - $domain_x) + abs($y - $domain_y)}]
    if {[lindex $group_domain $group] eq $main_domain && ($closest_distance < 0 || $distance < $closest_distance)} {
      set closest $group
      set closest_distance $distance
    }
  }
  lset group_domain $closest $domain
}

# Find the fence, if any, that holds a site
proc site_group {block x y} {
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return [lindex [$region getGroups] 0]
      }
    }
  }
  return ""
}

# Build each group: a tie cell holds every input low, and the cells are laid
# side by side in two rows from the site, for the legalizer to settle
set scan_enable [[$block findBTerm scan_en] getNet]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spare_count 0
set fenced 0
for {set group 0} {$group < [llength $sites]} {incr group} {
  lassign [lindex $sites $group] site_x site_y
  set prefix [format "spare_%02d" $group]
  set fence [site_group $block $site_x $site_y]
  set domain [lindex $group_domain $group]
  set clock_net [[$block findBTerm $domain] getNet]
  set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_$spare_vt]
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $tie_net
  set members [list $tie]
  set reset_index 0
  foreach {kind cell count} $spare_mix {
    set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$spare_vt]
    for {set number 0} {$number < $count} {incr number} {
      if {$kind eq "reset"} {
        set name ${prefix}_flop${reset_index}_reset
        incr reset_index
      } else {
        set name ${prefix}_${kind}$number
      }
      set inst [odb::dbInst_create $block $master $name]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal]} {
          continue
        }
        if {$kind eq "flop" && $pin eq "CLK"} {
          $iterm connect $clock_net
        } elseif {$kind eq "flop" && $pin eq "SE"} {
          $iterm connect $scan_enable
        } elseif {$kind eq "flop" && $pin eq "SI"} {
          continue
        } else {
          $iterm connect $tie_net
        }
      }
      lappend members $inst
      incr spare_count
    }
  }

  set offset 0
  set row 0
  foreach inst $members {
    set width [[$inst getMaster] getWidth]
    if {$offset + $width > round(4.0 * $dbu)} {
      set offset 0
      incr row
    }
    $inst setLocation [expr {$site_x + $offset}] [expr {$site_y + $row * $row_height}]
    $inst setPlacementStatus PLACED
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
    if {$fence ne ""} {
      $fence addInst $inst
    }
    incr offset $width
  }
  if {$fence ne ""} {
    incr fenced
  }
}
global_connect

set worst [expr {[tcl::mathfunc::max {*}$nearest] / double($dbu)}]
puts [format "Spare cells: %d in %d groups of %d and a tie cell, %.2f%% of %d cells, every cell within %.1f um of a group (bound %.1f um), %d groups in fences" \
  $spare_count [llength $sites] $spare_group_cells [expr {100.0 * $spare_count / $cell_count}] $cell_count \
  $worst $spare_distance $fenced]
