# ============================================================================
# trees.tcl : planned buffer trees of scan_en and the resets
# ============================================================================
# scan_en, the synchronized core reset and the fabric reset each reach
# thousands or about a hundred pins, and the Liberty allows a fanout of 8.
# Left to the repairs after legalization, these nets took 3,173 cells and,
# at the clock-tree stage, 500 more for the scan_en budget (run record 08).
# This stage builds each of them as a tree of the fanout-8 minimum from the
# global placement: the pins are split into clusters of at most eight by
# recursive bisection along the longer side of their spread, each cluster
# gets one buffer at its centre, and the buffers are clustered the same way
# until at most eight remain on the driver. Each buffer is sized for the
# load that its cluster's wire and pins give, so that the later repairs
# find no slew, capacitance or fanout to mend on these nets. The long nets
# of the reset trees then get a stronger driver, the upper layers and, where
# still too long, repeaters, against crosstalk at the reset pins. The inputs
# whose removal check counts from a port (hresetn, and rst_n in the shift
# mode) get their hold delay here, at the root, as delay cells
# (Specification, section 16).

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] tree_build.tcl]

# The layer range of single nets comes from a hook of the tools.
source [setting_from_env TREE_LAYERS_HOOK ""]
load_stage_corners 5_stitch

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# Share of a buffer's capacitance limit that a cluster may load it with:
# 0.2 gives edges of about 0.5 ns at the slow corner. The resets keep to
# the same share, since their loads are not timed tighter than scan_en's.
set SHARE_SCAN   0.20
set SHARE_RESET  0.20
# Long nets of the reset trees. The crosstalk estimate of the layout tool's
# repairs puts a net that leads to reset pins at risk once its wire is long
# for its driver. It found none under 680 um on the trees as built, and in
# its placement estimate a sg13g2_buf_2 with eight buffer loads held about
# 430 um, so a net over 300 um, 30 % under that, counts as long. Long nets
# go on Metal4 and Metal5, whose resistance is a third of the lower
# layers'. There, in its estimate on global routes, a sg13g2_buf_8 with one
# buffer load, the worst, held 620 um and a sg13g2_buf_16 815 um up the
# crowded pixel column (both over 1,250 um along the south leg), so a long
# net takes the first of these buffers that holds its wire with a quarter
# to spare, and is cut where the second no longer does.
#
# In the derivative the row channels run 785 um between SRAMs full of read
# data, and after global routing the estimate flagged a level-2 net of
# 295 um on a sg13g2_buf_2 along the upper channel, so its long nets start
# at 250 um.
set RESET_LONG_WIRE    [by_product {fhd 300 qhd 250}]
set RESET_LONG_DRIVERS {sg13g2_buf_8 450 sg13g2_buf_16 600}
set RESET_LONG_LAYERS  Metal4-Metal5
# Loads on a leaf: one place is left free on every leaf of the register
# branches, where a spare register takes its reset and test enable.
set LEAF_LOADS   7
# Delay cells at the root of a reset from a port, and the hold slack at the
# fast corner, with ideal clocks, that each such root must reach. The tree
# later adds about 0.2 ns of clock spread at the registers, and the repairs
# aim at up to 0.06 ns (Specification, section 16.3).
set DELAY_CELL        sg13g2_dlygate4sd3_1
set ROOT_HOLD_TARGET  0.35
set ROOT_DELAY_LIMIT  6

# ----------------------------------------------------------------------------
# The planned nets
# ----------------------------------------------------------------------------
# The synchronized reset: the bypass multiplexer behind the second stage
proc sync_reset_net {sync} {
  set stage2 [lindex [find_instances "${sync}.stage2_q*"] 0]
  if {$stage2 eq ""} {
    error "no second stage in $sync"
  }
  foreach iterm [[[$stage2 findITerm Q] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match "sg13g2_mux2*" [[$inst getMaster] getName]]} {
      return [tree_output_of $inst]
    }
  }
  error "no bypass multiplexer behind [$stage2 getName]"
}

proc port_net {name} {
  return [[[ord::get_db_block] findBTerm $name] getNet]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_clock_gate {iterm} {
  return [expr {[[[$iterm getInst] getMaster] getName] eq $::CLOCK_GATE_MASTER}]
}

set report_dir $BUILD_DIR/reports
file mkdir $report_dir
set report [open $report_dir/5_trees.rpt w]
puts $report "Planned trees of $DESIGN, written by flow/trees.tcl"
puts $report ""
puts $report [format "%-16s %-10s %6s %8s %8s  %s" tree root loads buffers minimum "buffers by level"]

proc report_tree {name root loads levels {repeaters 0}} {
  set buffers [expr {[tcl::mathop::+ 0 {*}$levels] + $repeaters}]
  set by_level $levels
  set line "tree $name: [llength $loads] loads, $buffers buffers, levels $levels"
  if {$repeaters > 0} {
    append by_level " + $repeaters repeaters"
    append line ", repeaters $repeaters"
  }
  puts $::report [format "%-16s %-10s %6d %8d %8d  %s" $name $root [llength $loads] $buffers \
    [tree_minimum [llength $loads]] $by_level]
  puts $line
}

# scan_en: the clock gates' test enables form a branch of their own, since
# the tree builder moves the gates and the clock-tree stage builds that
# branch again where they stand then.
#
# The hclk registers (chain 8) get a branch of their own as well. Their
# scan_en is a crossing bounded at 7.0 ns from the port's arrival, which
# includes the clk tree's insertion delay of about 2.7 ns at 140 MHz, and
# through the main branch it took 1.6 ns and missed the 0.36 ns bar by 0.07
# ns (run record 13, attempt D). Their branch is about 140 loads, and its
# buffers are sized for half the main branch's share, for sharper edges. It
# hangs on the root by one buffer, so that the root keeps within the fanout
# limit beside the other two branches.
proc clock_port_of {iterm} {
  set inst [$iterm getInst]
  set clock_pin [$inst findITerm CLK]
  for {set depth 0} {$depth < 4 && $clock_pin ne "NULL"} {incr depth} {
    set net [$clock_pin getNet]
    if {$net eq "NULL"} {
      return ""
    }
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set clock_pin ""
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [is_clock_gate $driver]} {
        set clock_pin [[$driver getInst] findITerm CLK]
      }
    }
    if {$clock_pin eq ""} {
      return ""
    }
  }
  return ""
}

set net  [port_net $SCAN_ENABLE_PORT]
set root [tree_root_buffer scan_en $net]
set gate_pins {}
set register_pins {}
set fabric_pins {}
foreach iterm [net_loads $root] {
  if {[is_clock_gate $iterm]} {
    lappend gate_pins $iterm
  } elseif {[clock_port_of $iterm] eq $FABRIC_CLOCK} {
    lappend fabric_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
report_tree scan_en scan_en $register_pins [tree_build scan_en $register_pins $root $SHARE_SCAN $LEAF_LOADS]
report_tree scan_en_fabric scan_en $fabric_pins \
  [tree_build scan_en_fabric $fabric_pins $root [expr {$SHARE_SCAN / 2}] $LEAF_LOADS 1]
report_tree scan_en_gates scan_en $gate_pins [tree_build scan_en_gates $gate_pins $root $SHARE_SCAN]

# The resets. The fabric reset's copy in clk clears only a few registers
# synchronously, so synthesis may fold its bypass into their logic, and it
# then needs no tree. Their long nets get a strong driver, the upper layers
# and, if still too long, repeaters.
set reset_nets [list core_reset [sync_reset_net u_core_reset_sync] fabric_reset [port_net hresetn]]
if {[catch {sync_reset_net u_fabric_reset_sync} net]} {
  puts "tree fabric_core: bypass folded into logic, no tree"
} else {
  lappend reset_nets fabric_core $net
}
foreach {name net} $reset_nets {
  set loads [net_loads $net]
  if {[llength $loads] <= $MAX_FANOUT} {
    report_tree $name [$net getName] $loads {}
    continue
  }
  set root [tree_root_buffer $name $net]
  set levels [tree_build $name $loads $root $SHARE_RESET $LEAF_LOADS]
  report_tree $name [$net getName] $loads $levels \
    [tree_long_nets $name $RESET_LONG_WIRE $RESET_LONG_DRIVERS $RESET_LONG_LAYERS]
}

# ----------------------------------------------------------------------------
# Hold delay at the port roots
# ----------------------------------------------------------------------------
# A delay cell between a port's net and everything it drove
proc insert_root_delay {cell_name net {master ""}} {
  if {$master eq ""} {
    set master $::DELAY_CELL
  }
  set block [ord::get_db_block]
  lassign [tree_root_point $net] x y
  set y [expr {max($y, [[$block getCoreArea] yMin] + 20 * [$block getDbUnitsPerMicron])}]
  set loads [net_loads $net]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $cell_name]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set out_net [odb::dbNet_create $block "${cell_name}_net"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out_net
  }
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $out_net
}

proc root_hold_slack {port} {
  set worst 1e9
  foreach scene {fast shift_fast} {
    foreach path [find_timing_paths -from [get_ports $port] -path_delay min -scenes $scene] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

estimate_parasitics -placement
puts $report ""
puts $report [format "%-10s %8s %8s %12s" port before cells after]
foreach port {hresetn rst_n} {
  set net [port_net $port]
  set before [root_hold_slack $port]
  set cells 0
  set slack $before
  while {$slack < $ROOT_HOLD_TARGET && $cells < $ROOT_DELAY_LIMIT} {
    insert_root_delay "tree_${port}_delay_$cells" $net
    incr cells
    estimate_parasitics -placement
    set slack [root_hold_slack $port]
  }
  puts $report [format "%-10s %8.3f %8d %12.3f" $port $before $cells $slack]
  puts [format "root delay %s: hold %.3f ns -> %.3f ns with %d cells" $port $before $slack $cells]

  # A delay cell is a weak driver. Where the last one's net runs longer than
  # a reset's long wire (the reset synchronizer's two stages can lie 800 um
  # apart), a driver of the long reset nets takes its loads, so that no
  # switching neighbour can flip the reset.
  if {$cells > 0} {
    set delay_net [$block findNet "tree_${port}_delay_[expr {$cells - 1}]_net"]
    set wire [tree_net_wire $delay_net]
    if {$wire > $RESET_LONG_WIRE} {
      insert_root_delay "tree_${port}_drive_0" $delay_net [lindex $RESET_LONG_DRIVERS 0]
      puts [format "root delay %s: %.0f um on the last delay cell, a driver added" $port $wire]
      tree_long_nets "${port}_drive" $RESET_LONG_WIRE $RESET_LONG_DRIVERS $RESET_LONG_LAYERS
      estimate_parasitics -placement
    }
  }
}
close $report

# Every buffer and delay cell of the trees and the nets they drive are
# marked dont_touch, so that the repairs neither rebuild nor split them.
puts "dont_touch: [tree_mark tree_* 1] tree cells and their nets"

# ----------------------------------------------------------------------------
# Electrical state of the trees
# ----------------------------------------------------------------------------
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 5_trees
