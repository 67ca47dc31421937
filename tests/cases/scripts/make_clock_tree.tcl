set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
  set flow_home $::env(FLOW_HOME)
}
set platform $flow_home/platforms/asap7
set out build/scripts/databases
file mkdir $out

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
source $platform/liberty_suppressions.tcl
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_LVT_SS_nldm_*] {
  read_liberty $library
}
read_verilog tests/cases/scripts/clock_tree.v
link_design clock_tree
read_sdc tests/cases/scripts/clock_tree.sdc

# floorplan and pins: stream in on the west, results out on the east, clocks and ring on the south
initialize_floorplan -die_area {0 0 40 30} -core_area {2 2 38 28} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_io_pin_constraint -region left:* -pin_names {crd_tdata[0] crd_tdata[1] crd_tdata[2] crd_tdata[3] crd_tready}
set_io_pin_constraint -region right:* -pin_names {res_tdata[0] res_tdata[1] res_tdata[2] res_tdata[3] res_tready}
set_io_pin_constraint -region bottom:* -pin_names {clk ring_clk ring_in_valid ring_out_valid}
place_pins -hor_layers M4 -ver_layers M5

# placement and clock tree
source $platform/setRC.tcl
global_placement -density 0.3
detailed_placement
write_db $out/clock_tree_placed.odb
clock_tree_synthesis -root_buf BUFx4_ASAP7_75t_L -buf_list {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L}
detailed_placement
write_db $out/clock_tree.odb

# variants for the clock report
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc add_cell {master name x y} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
  return $inst
}
proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}
proc move_pin {pin net} {
  set iterm [[ord::get_db_block] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  return $old
}

# root buffer beside the clk port
set port_net [[$block findBTerm clk] getNet]
set port_x [expr {[[[$block findBTerm clk] getBBox] xCenter] / double($units)}]
set root [add_cell BUFx4_ASAP7_75t_L clock_root $port_x 2.2]
set root_net [add_net clock_root_net]
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $root_net
move_pin clkbuf_0_clk/A $root_net

# clock gate over the west port registers, on the net that feeds the leaf buffers
# Its enable is a register output. With a tie cell, timing takes the gate as a constant and passes
# only the falling clock edge.
set enable [$block findNet ready]
set gate [add_cell ICGx1_ASAP7_75t_L u_west_gate 17 12]
set gated [add_net west_gated_clk]
[$gate findITerm CLK] connect [$block findNet clknet_0_clk]
[$gate findITerm ENA] connect $enable
[$gate findITerm SE] connect $enable
[$gate findITerm GCLK] connect $gated
foreach register {u_west_0 u_west_1 u_west_2 u_west_3} {
  move_pin $register/CLK $gated
}

# two middle registers on the falling edge, through an inverter beside them
set clone [add_cell INVx2_ASAP7_75t_L u_middle_clock 21 14]
set falling [add_net middle_falling_clk]
[$clone findITerm A] connect [$block findNet clknet_1_1__leaf_clk]
[$clone findITerm Y] connect $falling
move_pin u_middle_0/CLK $falling
move_pin u_middle_1/CLK $falling
detailed_placement
write_db $out/clock_tree_gated.odb

# the port driving a leaf buffer beside the root buffer
set old [move_pin clkbuf_1_0__f_clk/A $port_net]
write_db $out/clock_tree_fanout.odb
move_pin clkbuf_1_0__f_clk/A $old

# a register on the net that feeds the leaf buffers
set old [move_pin u_ready/CLK [$block findNet clknet_0_clk]]
write_db $out/clock_tree_register_on_tree.odb
move_pin u_ready/CLK $old

# a leaf buffer in the far corner from its registers
set leaf [$block findInst clkbuf_1_1__f_clk]
$leaf setLocation [expr {34 * $units}] [expr {24 * $units}]
detailed_placement
write_db $out/clock_tree_leaf_far.odb
