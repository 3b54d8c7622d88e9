# TEST CLOCK MUXES
# Synthesis sees each clock-mux wrapper as a wire, because a mux ahead of the
# registers stops it from turning enables into clock gates. The mux is put back
# here, at the root of each functional tree, before scan and the clock tree:
# clk_out = test_mode ? scan_clk : clk_in, as one AO22 with an inverted select.
set block [ord::get_db_block]
set mux_master [[ord::get_db] findMaster AO22x2_ASAP7_75t_L]
set inverter_master [[ord::get_db] findMaster INVx2_ASAP7_75t_L]
set test_mode_net [[$block findBTerm test_mode] getNet]
set scan_clock_net [[$block findBTerm scan_clk] getNet]
if {$scan_clock_net eq "NULL"} {
  set scan_clock_net [odb::dbNet_create $block scan_clk]
  [$block findBTerm scan_clk] connect $scan_clock_net
}

set functional_net [odb::dbNet_create $block test_mode_inverted]
set inverter [odb::dbInst_create $block $inverter_master u_test_mode_inverter]
[$inverter findITerm A] connect $test_mode_net
[$inverter findITerm Y] connect $functional_net

foreach {port tree} {clk_core core_clock clk_port port_clock clk_trunk trunk_clock clk_ring ring_clock} {
  set port_net [[$block findBTerm $port] getNet]
  set tree_net [odb::dbNet_create $block $tree]
  $tree_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $tree_net
  }
  set mux [odb::dbInst_create $block $mux_master u_${tree}_mux]
  [$mux findITerm A1] connect $port_net
  [$mux findITerm A2] connect $functional_net
  [$mux findITerm B1] connect $scan_clock_net
  [$mux findITerm B2] connect $test_mode_net
  [$mux findITerm Y] connect $tree_net
  puts "clock mux: $port drives [llength [$tree_net getITerms]] pins through u_${tree}_mux"
}
