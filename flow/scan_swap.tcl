# ============================================================================
# scan_swap.tcl : replace every flop with its scan twin
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]
load_stage 1_floorplan

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan enable net
# ----------------------------------------------------------------------------
set scan_en_port [$block findBTerm $SCAN_ENABLE_PORT]
if {$scan_en_port eq "NULL"} {
  error "port $SCAN_ENABLE_PORT not found"
}
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block $SCAN_ENABLE_PORT]
  $scan_en_port connect $scan_en_net
}

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------
# The kit's scan flops have the plain flop's pins plus SCD and SCE, so the
# database cannot swap the master in place. Each flop is rebuilt under its
# own name and its connections moved across. SCD stays open until the chains
# are stitched after global placement.
set swapped [dict create]
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $SCAN_CELL_MAP $plain]} {
    continue
  }
  set scan_master [$db findMaster [dict get $SCAN_CELL_MAP $plain]]
  if {$scan_master eq "NULL"} {
    error "scan cell [dict get $SCAN_CELL_MAP $plain] not found"
  }

  set name [$inst getName]
  $inst rename "${name}__plain"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  $scan_inst setOrient [$inst getOrient]
  set location [$inst getLocation]
  $scan_inst setLocation [lindex $location 0] [lindex $location 1]

  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_en_net
  odb::dbInst_destroy $inst
  dict incr swapped $plain
}

dict for {plain count} $swapped {
  puts [format "%-18s -> %-18s %6d" $plain [dict get $SCAN_CELL_MAP $plain] $count]
}

# ----------------------------------------------------------------------------
# Clock gate test enables
# ----------------------------------------------------------------------------
# Gates inferred by synthesis can arrive with SCE tied off. Every gate must
# open in shift, so each SCE is moved to scan_en and orphaned tie cells go.
set regated 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $CLOCK_GATE_MASTER} {
    continue
  }
  set sce [$inst findITerm SCE]
  set old_net [$sce getNet]
  if {$old_net eq $scan_en_net} {
    continue
  }
  if {$old_net ne "NULL"} {
    $sce disconnect
  }
  $sce connect $scan_en_net
  incr regated

  if {$old_net eq "NULL" || [llength [$old_net getBTerms]] > 0} {
    continue
  }
  set drivers {}
  set loads 0
  foreach iterm [$old_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach driver $drivers {
      if {[string match "sg13g2_tie*" [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    odb::dbNet_destroy $old_net
  }
}
puts "clock gates moved to $SCAN_ENABLE_PORT: $regated"

save_stage 2_scan
