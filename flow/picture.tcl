# Picture of a stage's layout, drawn by OpenROAD from the DEF
source flow/settings.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
set image [expr {[info exists ::env(IMAGE)] ? $::env(IMAGE) : "build/place/placed.png"}]
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro [list $lane_sram $state_sram $mask_sram] { read_lef $sram_dir/lef/$macro.lef }
read_def $build/$stage/$top.def

# cells, macros and blockages only
file mkdir [file dirname $image]
save_image -resolution 1.2 -display_option {Nets/* false} -display_option {Layers/* false} \
  -display_option {Blockages/* true} [file normalize $image]
