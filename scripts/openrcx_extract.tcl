# Extraction of a routed DEF by OpenROAD's extractor, with or without the kit's via
# resistances, for the correlation study in runs/timer_correlation.rst
#
# The technology LEF gives the cut layers no resistance. The kit's setRC.tcl gives them in
# kilo-ohms (V1 to V3 0.0172, V4 and V5 0.0118, V6 and V7 0.0082, V8 and V9 0.0063); set on
# the database they are ohms. Environment: EXTRACT_PLATFORM, EXTRACT_FLAVOURS, EXTRACT_DEF,
# EXTRACT_RULES, EXTRACT_VIA_RESISTANCE (1 or 0), EXTRACT_SPEF.

set platform $::env(EXTRACT_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $::env(EXTRACT_FLAVOURS) {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$master.lef
}
read_def $::env(EXTRACT_DEF)
if {$::env(EXTRACT_VIA_RESISTANCE)} {
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "openrcx_extract: $::env(EXTRACT_SPEF)"
