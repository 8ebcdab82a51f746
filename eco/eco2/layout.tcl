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

set db [ord::get_db]
set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]

# START STATE
array set start {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  set start([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers
source $::env(PROJECT_DIR)/flow/scripts/route.tcl
global_route -start_incremental

# QUERIES
source $::env(PROJECT_DIR)/eco/eco_lib.tcl
array set registers [eco_registers]

# NEW CELLS
# Register names and clocks come from the synthesis of the changed RTL, so
# that equivalence matches the layout's registers by name.
set synthesis [open $::env(ECO2_SYNTH)]
set text [read $synthesis]
close $synthesis
array set synthesized {}
foreach {match name clock} [regexp -all -inline {DFFHQN\w+\s+\\(\S+)\s+\(\s*\.CLK\(\s*([^)\s]+)\s*\)} $text] {
  set synthesized([eco_register_name $name]) [list $name $clock]
}
unset text

set new_flops {}
set new_gates {}
array set domain {}

proc eco_flop {register} {
  global synthesized db block new_flops domain
  if {![info exists synthesized($register)]} {
    utl::error FLW 946 "the synthesis of the change has no register $register"
  }
  lassign $synthesized($register) name clock
  set inst [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] $name]
  [$inst findITerm QN] connect [odb::dbNet_create $block "eco2_[string map {. _} $register]_qn"]
  lappend new_flops $inst
  set domain($inst) $clock
  return $inst
}

proc eco_gate {master name pins} {
  global db block new_gates
  set inst [odb::dbInst_create $block [$db findMaster ${master}_ASAP7_75t_L] eco2_${name}_gate]
  foreach {pin net} $pins {
    if {$net eq "NULL"} { utl::error FLW 947 "eco2_${name}_gate/$pin has no net" }
    [$inst findITerm $pin] connect $net
  }
  lappend new_gates $inst
  return $inst
}

proc eco_net {name} {
  return [odb::dbNet_create [ord::get_db_block] eco2_$name]
}

proc qn {inst} { return [[$inst findITerm QN] getNet] }

proc d {inst} {
  set net [odb::dbNet_create [ord::get_db_block] "eco2_[string map {. _} [eco_register_name [$inst getName]]]_d"]
  [$inst findITerm D] connect $net
  return $net
}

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
eco_gate OA31x2 stall_d [list A1 $any_north A2 $any_south A3 $stall_hold B1 [eco_input_net core_rst_n] Y [d $stall]]

# FABRIC SIDE
set fabric_reset [eco_net fabric_reset]
set fabric_reset_n [eco_net fabric_reset_n]
eco_gate BUFx2 fabric_reset_n [list A [eco_input_net fabric_rst_n] Y $fabric_reset_n]
eco_gate INVx1 fabric_reset [list A $fabric_reset_n Y $fabric_reset]

eco_gate NOR2x1 stall_meta_d [list A $fabric_reset B [qn $stall] Y [d $stall_meta]]
eco_gate NOR2x1 stall_sync_d [list A $fabric_reset B [qn $stall_meta] Y [d $stall_sync]]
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

# PLACEMENT
# Each new cell goes to the mean place of the cells that it shares nets with,
# found by relaxation over the new cells. Clock, scan enable and wide nets
# count by their driver alone. All but the OR gates of the read ports are kept
# to the west end, beside the AHB slave and the other synchronizers.
array set place {}
array set is_new {}
foreach inst $new_cells { set is_new($inst) 1 }
foreach inst [$block getInsts] {
  if {![info exists is_new($inst)]} { set place($inst) [eco_centre $inst] }
}
set core_box [$block getCoreArea]
foreach inst $new_cells {
  set place($inst) [list [expr {([$core_box xMin] + [$core_box xMax]) / 2}] [expr {([$core_box yMin] + [$core_box yMax]) / 2}]]
}
set west_limit [expr {[$core_box xMin] + $floorplan::west_end * $unit}]
for {set round 0} {$round < 50} {incr round} {
  foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm getMTerm] eq "NULL"} continue
      if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
      set others {}
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} { lappend others $other }
      }
      if {[llength $others] > 6} {
        set others [list [eco_driver $net]]
        if {[lindex $others 0] eq $iterm} continue
      }
      foreach other $others {
        lassign $place([$other getInst]) x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set sum_x [expr {$sum_x + [$box xMin]}]
        set sum_y [expr {$sum_y + [$box yMin]}]
        incr count
      }
    }
    if {!$count} continue
    set x [expr {$sum_x / $count}]
    if {$inst ni $read_gates} { set x [expr {min($x, $west_limit)}] }
    set place($inst) [list $x [expr {$sum_y / $count}]]
  }
}
foreach inst $new_cells {
  lassign $place($inst) x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# Every start cell is locked while the new cells are legalized.
set locked {}
foreach inst [$block getInsts] {
  if {![info exists is_new($inst)] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

foreach inst $new_cells {
  lassign $place($inst) x y
  lassign [eco_centre $inst] placed_x placed_y
  puts [format "eco2: %-48s %-20s at %7.2f %6.2f, %5.2f um from its target" [$inst getName] \
    [[$inst getMaster] getName] [expr {$placed_x / double($unit)}] [expr {$placed_y / double($unit)}] \
    [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / double($unit)}]]
}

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
  set order {}
  set current $best
  while {[llength $group]} {
    set nearest ""
    foreach inst $group {
      set distance [eco_distance $current $inst]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $inst
        set nearest_distance $distance
      }
    }
    lappend order $nearest
    set group [lsearch -all -inline -not -exact $group $nearest]
    set current $nearest
  }
  set scan_enable [[$best findITerm SE] getNet]
  set previous $best
  foreach inst $order {
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect [qn $previous]
    set previous $inst
  }
  $best_next disconnect
  $best_next connect [qn $previous]
  puts "eco2: $clock chain [$best getName] -> [join [lmap inst $order {$inst getName}] { -> }] -> [[$best_next getInst] getName]"
}

# TIMING BEFORE ROUTING
# The OR of the read ports crosses the whole block in one core cycle, so its
# path is reported at the slow corner with placement parasitics.
estimate_parasitics -placement
foreach pin {A1 A2} {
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
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  set name [$inst getName]
  if {![info exists start($name)]} {
    incr added
    continue
  }
  lassign $start($name) master location orient
  if {$master ne [[$inst getMaster] getName]} { incr resized }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} { incr moved }
}
set removed 0
foreach name [array names start] {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}
puts "eco2: $added cells added, $moved moved, $resized resized, $removed removed"

# TOUCHED NETS
set touched [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
puts "eco2: [dict size $touched] nets to route"
write_db $::env(ECO2_PLACED)

# ROUTING
source $::env(PROJECT_DIR)/flow/scripts/eco_route.tcl
eco_route [dict values $touched] $::env(REPORTS_DIR)/eco2_drc.rpt $new_cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
report_check_types -max_slew -max_capacitance -violators
write_db $::env(RESULTS_DIR)/6_1_fill.odb
