# ASAP7 kit: files, cells and layers

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM
set kit_lef_dir $kit_dir/lef

# Physical views
set tech_lef $kit_lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $kit_lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
    $kit_lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $kit_lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set rc_script $kit_dir/setRC.tcl
set tracks_script $kit_dir/openRoad/make_tracks.tcl
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Liberty by corner and threshold flavour
set kit_corner_tag [dict create ss SS ff FF]
set kit_vt_tag [dict create rvt RVT lvt LVT slvt SLVT]

proc kit_libs {corner vt} {
    global kit_lib_dir kit_corner_tag kit_vt_tag
    set c [dict get $kit_corner_tag $corner]
    set v [dict get $kit_vt_tag $vt]
    return [list \
        $kit_lib_dir/asap7sc7p5t_AO_${v}_${c}_nldm_211120.lib.gz \
        $kit_lib_dir/asap7sc7p5t_INVBUF_${v}_${c}_nldm_220122.lib.gz \
        $kit_lib_dir/asap7sc7p5t_OA_${v}_${c}_nldm_211120.lib.gz \
        $kit_lib_dir/asap7sc7p5t_SIMPLE_${v}_${c}_nldm_211120.lib.gz \
        $kit_lib_dir/asap7sc7p5t_SEQ_${v}_${c}_nldm_220123.lib]
}

# SRAM macros
# The fakeram Liberty views are typical-only, so the same file serves both corners.
set macro_masters {fakeram_256x128 fakeram7_64x256}
proc macro_lef {master} { return $::kit_lef_dir/$master.lef }
proc macro_lib {master} { return $::kit_lib_dir/$master.lib }

# Cells
set tap_cell TAPCELL_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}
set fanout_buffer BUFx6f_ASAP7_75t_R

# Cells kept out of synthesis and of repair. DFFHQx4 has no scan twin, and the
# scan swap only knows DFFHQN. Scan flops come from the swap alone, but repair
# may size them.
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
set slvt_cells *_ASAP7_75t_SL

# Supplies
set power_net VDD
set ground_net VSS
