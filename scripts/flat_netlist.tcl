# Flat netlist of a synthesised level, named as the flow's database names it
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib

# Hardened blocks inside the level, e.g. the partition's views for the top
if {[info exists ::env(FLAT_BLOCKS)]} {
  foreach {lef lib} $::env(FLAT_BLOCKS) {
    read_lef $lef
    read_liberty $lib
  }
}
read_verilog $::env(FLAT_IN)
link_design $::env(FLAT_TOP)
write_verilog $::env(FLAT_OUT)
