# Session set-up for every stage: settings, threads, slow-corner Liberty and the LEF files

source flow/settings.tcl
set_thread_count $::env(THREADS)

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef \
                   $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                   $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                   $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                   $platform/lef/fakeram_256x128.lef \
                   $platform/lef/fakeregfile_64x64.lef]

foreach vt {LVT SLVT RVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# RVT is only there for the instantiated clock gate, and DFFHQx4 has no scan twin.
set_dont_use {*_ASAP7_75t_R DFFHQx4_* DFFLQ* DFFASR* *xp*_ASAP7_75t_*}
# A level may keep further cells out of its repairs (level_dont_use in its settings).
if {[info exists level_dont_use]} {
    set_dont_use $level_dont_use
}
