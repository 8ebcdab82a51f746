source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PROJECT_DIR)/flow/scripts/setup.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO2_BASE)

set ::clock_tree_built 1
read_sdc $::env(ACKEE_FUNC_SDC)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set change eco2
source $::env(PROJECT_DIR)/eco/eco_lib.tcl

array set start [eco_start_state]

remove_fillers
source $::env(PROJECT_DIR)/flow/scripts/route.tcl
global_route -start_incremental

array set registers [eco_registers]

# NEW CELLS
array set synthesized [eco_synthesized $::env(ECO2_SYNTH)]
set stall [eco_flop u_stall.stall]
set clear_ack [eco_flop u_stall.clear_ack]
set request_meta [eco_flop u_stall_clear_request_sync.meta_q]
set request_sync [eco_flop u_stall_clear_request_sync.sync_out]
set pending [eco_flop u_ahb.clear_pending_q]
set request [eco_flop u_ahb.stall_clear_request]
set stall_meta [eco_flop u_stall_sync.meta_q]
set stall_sync [eco_flop u_stall_sync.sync_out]
set ack_meta [eco_flop u_stall_clear_ack_sync.meta_q]
set ack_sync [eco_flop u_stall_clear_ack_sync.sync_out]
if {[llength [array names synthesized]] != [llength [array names registers]] + [llength $new_flops]} {
  utl::error FLW 948 "[llength [array names synthesized]] registers in the synthesis of the change,\
    [llength [array names registers]] in the base and [llength $new_flops] added"
}

# OR OF THE READ PORTS
# One chain along each edge from the east end, so that no wire is longer than
# a slot. Each not-ready net is taken where it enters its port buffer. Every
# flop has only QN, so the registers below hold their RTL values on D.
set read_gates {}
foreach side {north south} cores {{3 2 1 0} {7 6 5 4}} {
  set carry ""
  foreach core $cores {
    set read0 [[eco_output_pin core${core}_rd0_not_ready] getNet]
    set read1 [[eco_output_pin core${core}_rd1_not_ready] getNet]
    set out [eco_net stall_any_$core]
    if {$carry eq ""} {
      lappend read_gates [eco_gate OR2x2 stall_or_$core [list A $read0 B $read1 Y $out]]
    } else {
      lappend read_gates [eco_gate OR3x2 stall_or_$core [list A $read0 B $read1 C $carry Y $out]]
    }
    set carry $out
  }
  set any_$side $carry
}

# STICKY BIT AND CORE SIDE OF THE CLEAR
set request_core [eco_net stall_clear_request_core]
eco_gate INVx1 clear_request_meta_d [list A [qn $request] Y [d $request_meta]]
eco_gate INVx1 clear_request_sync_d [list A [qn $request_meta] Y [d $request_sync]]
eco_gate INVx1 clear_request_core [list A [qn $request_sync] Y $request_core]
[$clear_ack findITerm D] connect $request_core

set stall_hold [eco_net stall_hold]
eco_gate AOI21x1 stall_hold [list A1 $request_core A2 [qn $clear_ack] B [qn $stall] Y $stall_hold]
# The core reset joins pin B1 once the register is placed.
set stall_gate [eco_gate OA31x2 stall_d [list A1 $any_north A2 $any_south A3 $stall_hold Y [d $stall]]]

# FABRIC SIDE
set fabric_reset_n [eco_net fabric_reset_n]
eco_gate BUFx2 fabric_reset_n [list A [eco_input_net fabric_rst_n] Y $fabric_reset_n]

# The stall synchronizer is reset by neither reset.
eco_gate INVx1 stall_meta_d [list A [qn $stall] Y [d $stall_meta]]
eco_gate INVx1 stall_sync_d [list A [qn $stall_meta] Y [d $stall_sync]]
eco_gate NAND2x1 ack_meta_d [list A $fabric_reset_n B [qn $clear_ack] Y [d $ack_meta]]
eco_gate NAND2x1 ack_sync_d [list A $fabric_reset_n B [qn $ack_meta] Y [d $ack_sync]]

# STALL word 1 decode, write of 1 to its bit 0
set upper_zero [eco_net word_upper_zero]
set word_write [eco_net word0_write]
set clear_write_n [eco_net clear_write_n]
set word_qn {}
for {set bit 1} {$bit < 6} {incr bit} { lappend word_qn [eco_qn "u_ahb.word_q\[$bit\]"] }
eco_gate AND5x1 word_upper_zero [list A [lindex $word_qn 0] B [lindex $word_qn 1] C [lindex $word_qn 2] \
  D [lindex $word_qn 3] E [lindex $word_qn 4] Y $upper_zero]
eco_gate NOR2x1 word0_write [list A [eco_qn u_ahb.write_q] B [eco_qn "u_ahb.word_q\[0\]"] Y $word_write]
eco_gate NAND3x1 clear_write_n [list A $word_write B $upper_zero C [eco_input_net "ahb_hwdata\[0\]"] Y $clear_write_n]

set request_or_ack [eco_net request_or_ack]
set pending_or_write [eco_net pending_or_write]
set request_next [eco_net request_next]
eco_gate NAND2x1 request_or_ack [list A [qn $request] B [qn $ack_sync] Y $request_or_ack]
eco_gate NAND2x1 pending_or_write [list A [qn $pending] B $clear_write_n Y $pending_or_write]
eco_gate AND3x1 pending_d [list A $fabric_reset_n B $pending_or_write C $request_or_ack Y [d $pending]]
eco_gate NAND3x1 request_next [list A [qn $request] B [qn $pending] C $clear_write_n Y $request_next]
eco_gate AND3x1 request_d [list A $fabric_reset_n B [qn $ack_sync] C $request_next Y [d $request]]

# Read data bit 0 is 0 at word 1 in the base, so the stall bit is ORed in
# ahead of its port buffer.
set read_port [eco_output_pin "ahb_hrdata\[0\]"]
set read_old [$read_port getNet]
set word1_stall [eco_net word1_stall]
set read_new [eco_net hrdata_0]
eco_gate NOR2x1 word1_stall [list A [eco_qn "u_ahb.word_q\[0\]"] B [qn $stall_sync] Y $word1_stall]
$read_port disconnect
eco_gate AO21x1 hrdata_0 [list A1 $word1_stall A2 $upper_zero B $read_old Y $read_new]
$read_port connect $read_new

set new_cells [concat $new_flops $new_gates]
puts "eco2: [llength $new_flops] flops and [llength $new_gates] gates added"
eco_step_cells "functional patch"

# PLACEMENT
# New cells start from the centre of the core. All but the OR gates of the
# read ports are kept to the west end, beside the AHB slave and the other
# synchronizers.
set core_box [$block getCoreArea]
set west_limit [expr {[$core_box xMin] + $floorplan::west_end * $unit}]
set limits [dict create]
foreach inst $new_cells {
  set place($inst) [list [expr {([$core_box xMin] + [$core_box xMax]) / 2}] [expr {([$core_box yMin] + [$core_box yMax]) / 2}]]
  if {$inst ni $read_gates} { dict set limits $inst $west_limit }
}
eco_place $new_cells $limits

# CORE RESET
# core_rst_n reaches its gates through a buffer tree whose trunk nets are
# dont-touch, and a gate on a trunk net could never be given hold delay. The
# sticky bit's gate takes the reset from the net outside the trunk whose
# driver is nearest to the register.
set reset ""
set trunk 0
set frontier [list [eco_port_net core_rst_n]]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set buffer [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} continue
      foreach output [$buffer getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set branch [$output getNet]
        lappend next $branch
        if {[$branch isDoNotTouch]} {
          incr trunk
          continue
        }
        set distance [eco_distance $buffer $stall]
        if {$reset eq "" || $distance < $reset_distance} {
          set reset $branch
          set reset_driver $buffer
          set reset_distance $distance
        }
      }
    }
  }
  set frontier $next
}
if {$reset eq ""} { utl::error FLW 953 "core_rst_n has no buffered net outside its trunk" }
[$stall_gate findITerm B1] connect $reset
eco_touch $reset
puts [format "eco2: core reset from %s, driven by %s %.2f um from the sticky bit (%d dont-touch nets passed)" \
  [$reset getName] [$reset_driver getName] [expr {$reset_distance / double($unit)}] $trunk]

# CLOCK LEAVES
# A new flop joins the leaf of the nearest flop on an ungated branch of its
# clock, taken from its own unit where that has flops already.
foreach inst $new_flops {
  set name [eco_register_name [$inst getName]]
  set unit_prefix [lindex [split $name .] 0].
  set candidates {}
  foreach {register flop} [array get registers] {
    if {[string first $unit_prefix $register] == 0} { lappend candidates $flop }
  }
  if {![llength $candidates]} { set candidates [lmap {register flop} [array get registers] {set flop}] }
  set best ""
  foreach flop $candidates {
    if {[eco_clock_port [[$flop findITerm CLK] getNet]] ne $domain($inst)} continue
    set distance [eco_distance $inst $flop]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  if {$best eq ""} { utl::error FLW 949 "no ungated $domain($inst) leaf for $name" }
  set leaf [[$best findITerm CLK] getNet]
  [$inst findITerm CLK] connect $leaf
  puts [format "eco2: %-36s on %-36s beside %s, %.2f um" $name [$leaf getName] [$best getName] \
    [expr {$best_distance / double($unit)}]]
}

# SCAN CHAINS
# Each clock's new flops go into the link of one of its chains that starts
# nearest to them, in nearest-neighbour order. Chain ends do not change, so
# none ends on a synchronizer's first stage.
set rewired_links {}
foreach clock {core_clk fabric_clk} {
  set group {}
  foreach inst $new_flops {
    if {$domain($inst) eq $clock} { lappend group $inst }
  }
  set best ""
  foreach {register flop} [array get registers] {
    if {[eco_clock_port [[$flop findITerm CLK] getNet]] ne $clock} continue
    set next ""
    foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} { set next $iterm }
    }
    if {$next eq "" || [eco_clock_port [[[$next getInst] findITerm CLK] getNet]] ne $clock} continue
    set distance [eco_distance $flop [lindex $group 0]]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_next $next
      set best_distance $distance
    }
  }
  if {$best eq ""} { utl::error FLW 950 "no $clock chain link" }
  set order [eco_chain_order $best $group]
  eco_splice $best $best_next $order
  lappend rewired_links $best_next
  puts "eco2: $clock chain [$best getName] -> [join [lmap inst $order {$inst getName}] { -> }] -> [[$best_next getInst] getName]"
}

eco_step_cells "scan splice"

# HOLD ON THE NEW PATHS
# No cap is given, because this script checks no cell limit of its own. The
# existing registers on the clock leaves that the new flops join are judged
# too (see eco_hold_buffers).
set new_cells [concat $new_cells [eco_hold_buffers $rewired_links {} {} 1]]
eco_step_cells "hold buffers"

# TIMING BEFORE ROUTING
# The OR of the read ports crosses the whole block in one core cycle, so its
# path is reported at the slow corner with placement parasitics, and so is the
# core reset's, the base's least setup slack.
estimate_parasitics -placement
foreach pin {A1 A2 B1} {
  report_checks -corner slow -path_delay max -through [get_pins eco2_stall_d_gate/$pin] -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 1
}
foreach inst $new_flops {
  report_checks -corner slow -path_delay max -to [get_pins "[$inst getName]/D"] -format end -digits 1
  report_checks -corner fast -path_delay min -to [get_pins "[$inst getName]/D"] -format end -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CHANGE COUNT
lassign [eco_change_count] added moved resized removed
puts "eco2: $added cells added, $moved moved, $resized resized, $removed removed"

# NETS TO ROUTE
set nets [eco_touched_nets $new_cells]
write_db $::env(ECO2_PLACED)
if {[info exists ::env(ECO2_PLACED_ONLY)]} { exit }

# ROUTING
source $::env(PROJECT_DIR)/flow/scripts/eco_route.tcl
eco_route $nets $::env(REPORTS_DIR)/eco2_drc.rpt $new_cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
report_check_types -max_slew -max_capacitance -violators
write_db $::env(RESULTS_DIR)/6_1_fill.odb
