set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach macro {512x64 512x32 256x32 1024x64 256x48} {
  read_lef $sram/RM_IHPSG13_1P_${macro}_c2_bm_bist.lef
}
