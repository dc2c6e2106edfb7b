# abstract LEF of the change order's start database (release 1.2's final database), written as
# flow/views.tcl writes the hand-off LEF, so that the two can be compared pin for pin
set platform $::env(PROJECT_DIR)/build/platform/asap7_m7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_db $::env(START_ODB)
write_abstract_lef -bloat_occupied_layers $::env(START_LEF)
