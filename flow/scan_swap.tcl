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

# ----------------------------------------------------------------------------
# One clock gate for each enable
# ----------------------------------------------------------------------------
# Synthesis gives each register set at most the Liberty fanout of 8 behind
# one gate, so an enable of 418 bits came as 70 gates, and 933 gates served
# 72 enables. Every gate clocks on each edge whatever its enable, and the
# tree builder put a root and a leaf buffer behind each. Gates with the same
# clock, enable and test enable are merged here, GATE_MERGE_COUNT of them in
# the order of their names, which mostly follows the register bits, so that
# one gate drives up to 64 bits. A whole enable behind one gate took the
# clock latency from 1.84 to 2.47 ns, which the reset inputs then paid for
# in hold delay. Merged before placement, a gate's registers share one net,
# which pulls them together; merged by place after global placement, 218
# gates took 1.0 mW and 5,300 um2 more (run record 08). The register-file
# entry gates are cells of the RTL, each with an enable of its own.
set gate_groups [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $CLOCK_GATE_MASTER
      || ![string match $SYNTH_GATE_PATTERN [$inst getName]]} {
    continue
  }
  set key {}
  foreach pin {CLK GATE SCE} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "clock gate [$inst getName] has no net on $pin"
    }
    lappend key [$net getName]
  }
  dict lappend gate_groups $key $inst
}
proc merge_gates {insts} {
  set kept_net [[[lindex $insts 0] findITerm GCLK] getNet]
  foreach inst [lrange $insts 1 end] {
    set net [[$inst findITerm GCLK] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $kept_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr ::merged
  }
}

set gates_before 0
set merged 0
set gates_after 0
dict for {key insts} $gate_groups {
  incr gates_before [llength $insts]
  set insts [lmap pair [lsort -dictionary -index 0 [lmap inst $insts {list [$inst getName] $inst}]] {
    lindex $pair 1
  }]
  for {set first 0} {$first < [llength $insts]} {incr first $GATE_MERGE_COUNT} {
    merge_gates [lrange $insts $first [expr {$first + $GATE_MERGE_COUNT - 1}]]
    incr gates_after
  }
}

puts "clock gates merged: $gates_before synthesized gates on [dict size $gate_groups] enables, $merged removed, $gates_after left"

save_stage 2_scan
