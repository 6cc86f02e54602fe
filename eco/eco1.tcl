# ECO 1 on release 1.0's routed wcp: the stall status patch is added to the
# final database. New cells go into free sites with every released cell
# locked, new flops join the clock trees at leaf nets and the scan chains of
# their domain, and only the new and touched nets are routed again.

set slow_libs $::env(SLOW_LIB_FILES)
set fast_libs $::env(FAST_LIB_FILES)
foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_db $::env(WCP_START)
set ::clock_tree_built 1
read_sdc -mode func $::env(WCP_SDC_FUNC)
read_sdc -mode shift $::env(WCP_SDC_SHIFT)
define_scene func_slow -mode func -liberty $slow_libs
define_scene func_fast -mode func -liberty $fast_libs
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
source $::env(PLATFORM_DIR)/setRC.tcl
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
source $::env(WCP_FLOW)/rules.tcl
source $::env(WCP_PATCH_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]

# Supply pins of the new cells, joined as the floorplan joins every cell's
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set max_fanout 8
set hold_margin 0.1

# Figures before and after
proc eco_figures { stage } {
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    set setup [lindex [find_timing_paths -path_delay max -scenes $scene -sort_by_slack] 0]
    set hold [lindex [find_timing_paths -path_delay min -scenes $scene -sort_by_slack] 0]
    puts [format "eco1: %-6s %-10s setup WNS %7.3f ns at %s, hold WNS %7.3f ns at %s" $stage $scene \
      [get_property $setup slack] [get_full_name [get_property $setup endpoint]] \
      [get_property $hold slack] [get_full_name [get_property $hold endpoint]]]
  }
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  puts "eco1: $stage limit violations [llength [regexp -all -inline -line {\(VIOLATED\)} $text]]"
}

extract_parasitics -ext_model_file $rules -for_timing
eco_figures before

# Released registers by their RTL name, the part before the first $. The
# database escapes brackets that are part of a name.
proc eco_register { name } {
  return [string map {\\ {}} [lindex [split $name \$] 0]]
}

proc eco_escaped { name } {
  return [string map {[ \\[ ] \\]} $name]
}

set flops [dict create]
foreach inst [$block getInsts] {
  if { [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    dict set flops [eco_register [$inst getName]] $inst
  }
}

proc eco_flop { register } {
  if { ![dict exists $::flops $register] } {
    utl::error FLW 951 "no released register $register"
  }
  return [dict get $::flops $register]
}

proc eco_pin_net { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  if { $net eq "NULL" } {
    utl::error FLW 952 "[$inst getName]/$pin is not connected"
  }
  return $net
}

# Where each port of the patch connects. An input names a released signal:
# a port, a register's output, or a register's data input as released. An
# output replaces a register's data input.
set port_map [dict create \
  test_mode {port test_mode} \
  rst_core_n {port rst_core_n} \
  rst_axi_n {port rst_axi_n} \
  axi_stage_n [list q u_rst_axi.stage_n\[1\]] \
  bf_valid {port bf_valid} \
  ready_q {q u_ingress.ready_q} \
  sync_state {q u_ingress.sync_state} \
  ping_first {q u_ingress.ping_first} \
  row_overflow {q u_ingress.row_overflow} \
  read_execute {q u_regs.read_execute} \
  write_execute {q u_regs.write_execute} \
  write_enable {q u_regs.write_enable} \
  write_data_stall [list q u_regs.write_data\[4\]] \
  read_error_next {d u_regs.read_error} \
  write_error_next {d u_regs.write_error} \
  read_error_patched {data u_regs.read_error} \
  write_error_patched {data u_regs.write_error}]
foreach bit {1 2 3} {
  dict set port_map "core_stage_n\[$bit\]" [list q "u_rst_core.stage_n\[$bit\]"]
}
for { set bit 0 } { $bit < 8 } { incr bit } {
  dict set port_map "beat_count\[$bit\]" [list q "u_ingress.beat_count\[$bit\]"]
}
for { set bit 0 } { $bit < 12 } { incr bit } {
  dict set port_map "row_count\[$bit\]" [list q "u_ingress.row_count\[$bit\]"]
  dict set port_map "read_addr\[$bit\]" [list q "u_regs.read_addr\[$bit\]"]
  dict set port_map "write_addr\[$bit\]" [list q "u_regs.write_addr\[$bit\]"]
}
for { set bit 0 } { $bit < 16 } { incr bit } {
  dict set port_map "read_data_next\[$bit\]" [list d "u_regs.read_data\[$bit\]"]
  dict set port_map "read_data_patched\[$bit\]" [list data "u_regs.read_data\[$bit\]"]
}

# New registers take the names that synthesis gives them in the patched RTL
set register_scope {
  stall_count u_ingress
  stall_delayed u_ingress
  stall_event u_ingress
  stall u_regs
}
set scan_twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}

# Released nets that the patch reads or whose pins it changes
set touched [dict create]
proc eco_touch { net } {
  dict set ::touched [$net getName] $net
}

# Incremental routing starts before the first change
# Routing layers and capacities as in the flow's global route
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source $::env(WCP_FLOW)/hooks/pre_global_route.tcl
remove_fillers
global_route -start_incremental

# Patch ports on released nets
set port_nets [dict create]
set data_pins [dict create]
foreach entry $eco_ports {
  lassign $entry port direction
  if { $port in {clk_core clk_axi} } {
    continue
  }
  if { ![dict exists $port_map $port] } {
    utl::error FLW 953 "patch port $port has no place in the released netlist"
  }
  lassign [dict get $port_map $port] kind source
  switch $kind {
    port {
      set bterm [$block findBTerm $source]
      dict set port_nets $port [$bterm getNet]
    }
    q {
      dict set port_nets $port [eco_pin_net [eco_flop $source] Q]
    }
    d {
      dict set port_nets $port [eco_pin_net [eco_flop $source] D]
    }
    data {
      set net [odb::dbNet_create $block "eco1_[string map {\[ _ \] _} $port]"]
      dict set port_nets $port $net
      dict set data_pins $port [[eco_flop $source] findITerm D]
    }
  }
}
dict for {port pin} $data_pins {
  eco_touch [$pin getNet]
  $pin disconnect
  $pin connect [dict get $port_nets $port]
}

# Patch cells

set new_insts {}
set new_flops {}
set patch_nets [dict create]
proc eco_patch_net { name } {
  if { [dict exists $::port_nets $name] } {
    return [dict get $::port_nets $name]
  }
  if { ![dict exists $::patch_nets $name] } {
    set net_name "eco1_net[string map {\[ _ \] _ \$ _} $name]"
    foreach {register scope} $::register_scope {
      if { [regexp "^${register}(\\\[\\d+\\\])?\$" $name] } {
        set net_name [eco_escaped "$scope.$name"]
      }
    }
    dict set ::patch_nets $name [odb::dbNet_create $::block $net_name]
  }
  return [dict get $::patch_nets $name]
}

foreach cell $eco_cells {
  lassign $cell name master pins
  if { [dict exists $scan_twins $master] } {
    # Scan flop under its design name, with a tie cell of its own on the
    # unused reset pin as every released flop has
    set register [lindex [split $name \$] 0]
    set scope ""
    foreach {prefix path} $register_scope {
      if { [regexp "^${prefix}(\\\[\\d+\\\])?\$" $register] } {
        set scope $path
      }
    }
    if { $scope eq "" } {
      utl::error FLW 954 "patch register $register has no design name"
    }
    set flop_name [eco_escaped "$scope.$register\$_DFF_P_"]
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $flop_name]
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "eco1_tie_[llength $new_flops]"]
    set tie_net [odb::dbNet_create $block "eco1_tie_[llength $new_flops]_high"]
    [$tie findITerm L_HI] connect $tie_net
    lappend new_insts $tie
    lappend new_flops $inst
  } elseif { $master eq "sg13g2_tiehi" } {
    continue
  } else {
    set inst [odb::dbInst_create $block [$db findMaster $master] "eco1_$name"]
  }
  lappend new_insts $inst
  foreach {pin net} $pins {
    if { $pin eq "RESET_B" } {
      [$inst findITerm RESET_B] connect $tie_net
    } elseif { $pin ne "CLK" } {
      [$inst findITerm $pin] connect [eco_patch_net $net]
    }
  }
}
puts "eco1: [llength $new_insts] cells added, [llength $new_flops] of them flops"

# Register name check against the patched RTL's synthesis
set design_names [dict create]
set channel [open $::env(WCP_DESIGN_NETLIST)]
while { [gets $channel line] >= 0 } {
  if { [regexp {^\s*sg13g2_\w+\s+\\(\S+)\s*\($} $line -> name] } {
    dict set design_names [eco_register $name] [eco_escaped $name]
  }
}
close $channel
foreach inst $new_flops {
  set register [eco_register [$inst getName]]
  if { ![dict exists $design_names $register] } {
    utl::error FLW 955 "the patched RTL's netlist has no register $register"
  }
  $inst rename [dict get $design_names $register]
}

# First places: each new cell at the mean of the placed pins on its nets,
# repeated so that cells between new cells settle between their neighbours
proc eco_inst_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set placed [dict create]
foreach inst $new_insts {
  dict set placed [$inst getName] 0
}
for { set round 0 } { $round < 20 } { incr round } {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if { $neighbour eq $inst } {
          continue
        }
        if { [dict exists $placed [$neighbour getName]] && ![dict get $placed [$neighbour getName]] } {
          continue
        }
        lassign [eco_inst_center $neighbour] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if { [llength $xs] } {
      set x [expr { int([tcl::mathop::+ {*}$xs] / [llength $xs]) }]
      set y [expr { int([tcl::mathop::+ {*}$ys] / [llength $ys]) }]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $new_insts {
  if { ![dict get $placed [$inst getName]] } {
    utl::error FLW 956 "[$inst getName] has no placed neighbour"
  }
}

# Legalize the new cells alone
proc eco_legalize { } {
  set locked {}
  foreach inst [$::block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::new_insts $inst] < 0 } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  rules_pad_dense_masters
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
eco_legalize

# Inputs from the nearest copy of each released signal
# A signal's copies are the nets behind non-inverting buffers below its
# source. A port's own net is left to its port buffer.
proc eco_copies { net } {
  set copies {}
  set queue [list $net]
  while { [llength $queue] } {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set port_net 0
    foreach bterm [$current getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        set port_net 1
      }
    }
    set buffered 0
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]] } {
        set output [[$inst findITerm X] getNet]
        if { $output ne "NULL" } {
          lappend queue $output
          set buffered 1
        }
      }
    }
    if { !($port_net && $buffered) } {
      lappend copies $current
    }
  }
  return $copies
}

proc eco_net_loads { net } {
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  return $loads
}

proc eco_net_distance { net x y } {
  set best ""
  foreach iterm [$net getITerms] {
    lassign [eco_inst_center [$iterm getInst]] px py
    set distance [expr { abs($px - $x) + abs($py - $y) }]
    if { $best eq "" || $distance < $best } {
      set best $distance
    }
  }
  if { $best eq "" } {
    set best 1e12
  }
  return $best
}

# The patch's loads leave the source first, so that only released loads
# count against the fanout limit. Where every copy is full, a new buffer on
# the copy with room to spare serves the patch.
set patch_loads {}
dict for {port net} $port_nets {
  lassign [dict get $port_map $port] kind source
  if { $kind ni {port q} } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [lsearch -exact $new_insts [$iterm getInst]] >= 0 } {
      $iterm disconnect
      lappend patch_loads [list $iterm $net]
    }
  }
}
set extra_buffers [dict create]
foreach entry $patch_loads {
  lassign $entry iterm net
  lassign [eco_inst_center [$iterm getInst]] x y
  set best ""
  set roomiest ""
  foreach copy [eco_copies $net] {
    set loads [eco_net_loads $copy]
    if { $roomiest eq "" || $loads < $roomiest_loads } {
      set roomiest $copy
      set roomiest_loads $loads
    }
    if { $loads >= $max_fanout } {
      continue
    }
    set distance [eco_net_distance $copy $x $y]
    if { $best eq "" || $distance < $best_distance } {
      set best $copy
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    if { $roomiest eq "" || $roomiest_loads >= $max_fanout } {
      utl::error FLW 957 "no copy of [$net getName] has fanout to spare for [[$iterm getInst] getName]"
    }
    set name "[string map {\[ _ \] _ \\ {}} [$net getName]]"
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] "eco1_copybuf_$name"]
    set best [odb::dbNet_create $block "eco1_copy_$name"]
    [$buffer findITerm A] connect $roomiest
    [$buffer findITerm X] connect $best
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend new_insts $buffer
    eco_touch $roomiest
    puts "eco1: [$net getName] copied by a new buffer for the patch"
  }
  $iterm connect $best
  eco_touch $best
}
eco_legalize

# Clocks from the nearest leaf net of the domain's ungated tree
proc eco_clock_port { net } {
  for { set level 0 } { $level < 32 } { incr level } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]] } {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# A leaf net drives clock pins and no further buffer
set leaf_nets [dict create]
foreach net [$block getNets] {
  if { ![string match clknet_leaf_* [$net getName]] } {
    continue
  }
  set inner 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] } {
      set inner 1
    }
  }
  if { $inner } {
    continue
  }
  set port [eco_clock_port $net]
  if { $port ne "" } {
    dict lappend leaf_nets $port $net
  }
}

proc eco_domain { inst } {
  set register [eco_register [$inst getName]]
  return [expr { [string match u_regs.* $register] ? "clk_axi" : "clk_core" }]
}

# A flop with no leaf with room near it waits for a new leaf buffer: a copy
# of the nearest leaf's buffer on that buffer's own input net, so that it
# sits at the same depth of the tree as its neighbours.
set leaf_reach 60000
set waiting [dict create]
foreach inst $new_flops {
  lassign [eco_inst_center $inst] x y
  set best ""
  foreach net [dict get $leaf_nets [eco_domain $inst]] {
    if { [eco_net_loads $net] >= $max_fanout } {
      continue
    }
    set distance [eco_net_distance $net $x $y]
    if { $best eq "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best eq "" || $best_distance > $leaf_reach } {
    dict lappend waiting [eco_domain $inst] $inst
    continue
  }
  [$inst findITerm CLK] connect $best
  eco_touch $best
  puts [format "eco1: %s clocked from %s, %.1f um away" [$inst getName] [$best getName] \
    [expr { $best_distance / 1000.0 }]]
}

set new_leaves 0
dict for {domain group} $waiting {
  set group [lsort -command {apply {{a b} {
    lassign [eco_inst_center $a] ax ay
    lassign [eco_inst_center $b] bx by
    expr { $ay != $by ? ($ay < $by ? -1 : 1) : ($ax < $bx ? -1 : ($ax > $bx)) }
  }}} $group]
  for { set first 0 } { $first < [llength $group] } { incr first [expr { $max_fanout - 1 }] } {
    set cluster [lrange $group $first [expr { $first + $max_fanout - 2 }]]
    set xs {}
    set ys {}
    foreach inst $cluster {
      lassign [eco_inst_center $inst] x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr { int([tcl::mathop::+ {*}$xs] / [llength $xs]) }]
    set y [expr { int([tcl::mathop::+ {*}$ys] / [llength $ys]) }]
    set best ""
    foreach net [dict get $leaf_nets $domain] {
      set driver ""
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        }
      }
      set parent [[$driver findITerm A] getNet]
      if { [eco_net_loads $parent] >= $max_fanout } {
        continue
      }
      set distance [eco_net_distance $net $x $y]
      if { $best eq "" || $distance < $best_distance } {
        set best $driver
        set best_distance $distance
      }
    }
    if { $best eq "" } {
      utl::error FLW 958 "no leaf buffer of $domain has a parent with room"
    }
    set name "eco1_clkbuf_leaf_${new_leaves}_$domain"
    set leaf [odb::dbInst_create $block [$best getMaster] $name]
    set leaf_net [odb::dbNet_create $block "eco1_clknet_leaf_${new_leaves}_$domain"]
    incr new_leaves
    $leaf_net setSigType CLOCK
    set parent [[$best findITerm A] getNet]
    [$leaf findITerm A] connect $parent
    [$leaf findITerm X] connect $leaf_net
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    lappend new_insts $leaf
    eco_touch $parent
    foreach inst $cluster {
      [$inst findITerm CLK] connect $leaf_net
    }
    puts [format "eco1: new leaf %s on %s beside %s, for %d flops" $name [$parent getName] \
      [$best getName] [llength $cluster]]
  }
}
eco_legalize

# Scan: each new flop goes in front of the nearest released flop of its
# domain, unless a lockup latch feeds that flop
set scan_enable_nets {}
foreach inst [dict values $flops] {
  set net [[$inst findITerm SCE] getNet]
  if { [lsearch -exact $scan_enable_nets $net] < 0 } {
    lappend scan_enable_nets $net
  }
}
set used {}
foreach inst $new_flops {
  lassign [eco_inst_center $inst] x y
  set domain [eco_domain $inst]
  set best ""
  dict for {register flop} $flops {
    if { [lsearch -exact $used $flop] >= 0 } {
      continue
    }
    set clock [[$flop findITerm CLK] getNet]
    if { [lsearch -exact [dict get $leaf_nets $domain] $clock] < 0 } {
      continue
    }
    set feed [[$flop findITerm SCD] getNet]
    set feeder_latch 0
    foreach iterm [$feed getITerms] {
      if { [$iterm isOutputSignal] && [string match sg13g2_dll* [[[$iterm getInst] getMaster] getName]] } {
        set feeder_latch 1
      }
    }
    if { $feeder_latch } {
      continue
    }
    lassign [eco_inst_center $flop] fx fy
    set distance [expr { abs($fx - $x) + abs($fy - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $flop
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    utl::error FLW 959 "no released flop of $domain to chain [$inst getName] to"
  }
  lappend used $best
  set feed [[$best findITerm SCD] getNet]
  eco_touch $feed
  [$best findITerm SCD] disconnect
  [$inst findITerm SCD] connect $feed
  [$best findITerm SCD] connect [[$inst findITerm Q] getNet]

  set enable ""
  foreach net $scan_enable_nets {
    if { [eco_net_loads $net] >= $max_fanout } {
      continue
    }
    set distance [eco_net_distance $net $x $y]
    if { $enable eq "" || $distance < $enable_distance } {
      set enable $net
      set enable_distance $distance
    }
  }
  if { $enable eq "" } {
    utl::error FLW 960 "no scan enable net has room for [$inst getName]"
  }
  [$inst findITerm SCE] connect $enable
  eco_touch $enable
  puts [format "eco1: %s scans in front of %s, %.1f um away" [$inst getName] [$best getName] \
    [expr { $best_distance / 1000.0 }]]
}
global_connect

# Repair of the new nets alone: every released cell and net is held
set new_names [dict create]
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
foreach inst $new_insts {
  unset_dont_touch [get_cells [$inst getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![dict exists $touched [$net getName]] } {
      unset_dont_touch [get_nets [$net getName]]
    }
  }
}
set before_repair [dict create]
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] 1
}
estimate_parasitics -placement
repair_design
repair_timing -hold -hold_margin $hold_margin
set repaired 0
set kept {}
foreach inst [$block getInsts] {
  if { ![dict exists $before_repair [$inst getName]] } {
    lappend kept $inst
    incr repaired
  } elseif { [dict exists $new_names [$inst getName]] } {
    lappend kept $inst
  }
}
puts "eco1: repair took out [expr { [llength $new_insts] + $repaired - [llength $kept] }] patch cells"
set new_insts $kept
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
puts "eco1: repair added $repaired cells"
eco_legalize

# Route the nets of every new cell again
set rerouted 0
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![info exists destroyed([$net getName])] } {
      set destroyed([$net getName]) 1
      set wire [$net getWire]
      if { $wire ne "NULL" } {
        odb::dbWire_destroy $wire
      }
      incr rerouted
    }
  }
}
puts "eco1: [llength $new_insts] cells added, $rerouted nets to route"
global_route -end_incremental
detailed_route -output_drc $::env(WCP_ECO)/eco1_route_drc.rpt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set unpowered 0
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      incr unpowered
    }
  }
}
if { $unpowered } {
  utl::error FLW 961 "$unpowered supply pins of new cells are not connected"
}

extract_parasitics -ext_model_file $rules -for_timing
eco_figures after

set_mode func
write_db $::env(WCP_ECO)/6_0_eco1.odb
write_sdc $::env(WCP_ECO)/6_1_fill.sdc
