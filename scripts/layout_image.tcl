# Layout picture for the README

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Read the views and the finished layout
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_def $::env(LAYOUT_DEF)

# Show the cells, the macros, Metal5 and TopMetal1, hide the fill cells and the lower metals
set options [list -display_option [list "Instances/Physical/Fill cell" false]]
foreach layer {Metal1 Metal2 Metal3 Metal4} {
  lappend options -display_option [list Layers/$layer false]
}

# Draw about 800 pixels wide
set block [ord::get_db_block]
set width [ord::dbu_to_microns [[$block getDieArea] dx]]
save_image {*}$options -resolution [expr {$width / 800.0}] $::env(LAYOUT_PNG)
