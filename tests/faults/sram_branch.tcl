# Damaged copy for the clock report and the SRAM report: a register on lane 0's SRAM early branch, and
# mask SRAM 0 moved onto a leaf of the tree. It runs in the layout tool on a copy of the build (BUILD_DIR).
source flow/settings.tcl
read_views
read_db $build/final/$top.odb
set block [ord::get_db_block]
set gate [$block findInst {g_lane[0].u_sram_gate.u_icg}]
set trunk [[$gate findITerm CLK] getNet]
set flop [$block findInst {g_lane[0].u_lane.word_q[0]$_DFF_PP0_}]
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $trunk
set mask [$block findInst {u_mask_prop.g_sram[0].u_sram.u_macro}]
set capture [$block findInst {u_mask_prop.g_sram[0].capture_q[0]$_DFF_PP0_}]
set leaf [[$capture findITerm CLK] getNet]
[$mask findITerm A_CLK] disconnect
[$mask findITerm A_CLK] connect $leaf
puts "damaged: [$flop getName] on [$trunk getName], [$mask getName] on [$leaf getName]"
write_db $build/final/$top.odb
