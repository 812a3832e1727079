# ----------------------------------------------------------------------------
# frozen_probe.tcl : database of one frozen-check probe case
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}

read_def $::env(PROBE_DEF)
write_db $::env(PROBE_ODB)
