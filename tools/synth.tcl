# Hortensia-IBT synthesis

set platform $::env(PLATFORM_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, cells first so that they set the units. SYNTH_MACRO_LIBS and SYNTH_MACRO_LEFS
# replace the released macros' views for a level with other macros.
set macro_libs [list $sram_dir/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $platform/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib]
set macro_lefs [list $sram_dir/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
  $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef]
if {[info exists ::env(SYNTH_MACRO_LIBS)] && $::env(SYNTH_MACRO_LIBS) ne ""} {
  set macro_libs $::env(SYNTH_MACRO_LIBS)
}
if {[info exists ::env(SYNTH_MACRO_LEFS)] && $::env(SYNTH_MACRO_LEFS) ne ""} {
  set macro_lefs $::env(SYNTH_MACRO_LEFS)
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib $macro_libs {
  read_liberty $lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach lef $macro_lefs {
  read_lef -library $lef
}

# Bar latches, scan flops and the cells that the platform bars
set_dont_use {
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
  sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
read_rtl -top hortensia_ibt {*}$::env(SYNTH_PARAMETERS) {*}$::env(SYNTH_RTL)
link_design hortensia_ibt
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep every instantiated clock gate, also one whose enable turns out constant
set_dont_touch [get_cells -hierarchical *u_gate]

# Build for the functional clocks and keep the stages for the equivalence check
synthesize -stages $out/stages
report_results
report_cell_usage
write_netlist $out/hortensia_ibt.v
