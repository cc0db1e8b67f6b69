# ------------------------------------------------------------------
# settings.tcl
# Paths, libraries and stage settings
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------

set project_root [file normalize [file join [file dirname [info script]] ..]]
if {![info exists ::env(FLOW_HOME)] || $::env(FLOW_HOME) eq ""} {
    error "settings: FLOW_HOME is not set, and it must name the OpenROAD flow folder that holds platforms/asap7"
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {![file isdirectory $platform_dir]} {
    error "settings: FLOW_HOME=$::env(FLOW_HOME) has no platforms/asap7"
}

# A run without TFM_BUILD, such as a stage or check started by hand,
# reads and writes the base build folder that make uses by default.
if {[info exists ::env(TFM_BUILD)]} {
    set build_dir [file normalize $::env(TFM_BUILD)]
} else {
    set build_dir $project_root/build/flow
}
set design_json   $project_root/design.json
if {[info exists ::env(TFM_DESIGN)]} {
    set design_json [file normalize $::env(TFM_DESIGN)]
}
set func_sdc      $project_root/constraints/tfm_func.sdc
set flow_sdc      $project_root/flow/tfm_flow.sdc
set thread_count  8

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

set lib_dir       $platform_dir/lib/NLDM
set lef_dir       $platform_dir/lef
set tech_lef      $lef_dir/asap7_tech_1x_201209.lef

# The first flavour gives flip-flops and ties. The clock tree takes SLVT
# cells (settings_clock.tcl), and fill is placed in every flavour.
set vt_flavours   {L SL R}
set vt_names      {L LVT SL SLVT R RVT}
set corner_tag    {slow SS fast FF typical TT}

set stdcell_lefs {}
foreach vt $vt_flavours {
    lappend stdcell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# SRAM masters by the role that the floorplan gives them
set macro_roles [dict create \
    stats       fakeram_256x64 \
    history     fakeram_256x128 \
    row_buffer  fakeram7_64x28 \
    features    fakeregfile_64x64]
set macro_masters [dict values $macro_roles]
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
    lappend macro_lefs $lef_dir/$master.lef
    lappend macro_libs $lib_dir/$master.lib
}

# Kit Liberty of one corner and the given flavours
proc stdcell_libs {corner {flavours ""}} {
    global lib_dir vt_flavours vt_names corner_tag
    if {$flavours eq ""} { set flavours $vt_flavours }
    set tag [dict get $corner_tag $corner]
    set files {}
    foreach vt $flavours {
        set name [dict get $vt_names $vt]
        lappend files \
            $lib_dir/asap7sc7p5t_AO_${name}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${name}_${tag}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${name}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${name}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${name}_${tag}_nldm_220123.lib
    }
    return $files
}

# Cell layouts for the GDS
set klayout_tech  $platform_dir/KLayout/asap7.lyt
set stdcell_gds {}
foreach vt $vt_flavours {
    lappend stdcell_gds $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}

# Every kit file that a stage reads, for the stage stamps
proc kit_files {} {
    global tech_lef stdcell_lefs macro_lefs macro_libs corner_tag platform_dir klayout_tech stdcell_gds abc_script
    set files [concat [list $tech_lef] $stdcell_lefs $macro_lefs $macro_libs]
    foreach corner [dict keys $corner_tag] {
        lappend files {*}[stdcell_libs $corner]
    }
    lappend files $abc_script $platform_dir/setRC.tcl $platform_dir/openRoad/make_tracks.tcl \
        $platform_dir/rcx_patterns.rules $klayout_tech {*}$stdcell_gds
    return $files
}

# ------------------------------------------------------------------
# Cell choice
# ------------------------------------------------------------------

# Flip-flops map to DFFHQNx1 alone, the one flop with a scan twin
# (SDFHx1) of the same pins. Scan cells and clock gates are placed by
# the scan script and the RTL only.
set dont_use_cells {
    *x1p*_ASAP7*  *xp*_ASAP7*  SDF*  ICG*
    DFFHQx4*  DFFHQNx2*  DFFHQNx3*  DFFLQ*  DFFASRHQN*  DHL*  DLL*
}
set flop_master     DFFHQNx1_ASAP7_75t_L
set scan_master     SDFHx1_ASAP7_75t_L
set tie_hi          {TIEHIx1_ASAP7_75t_L H}
set tie_lo          {TIELOx1_ASAP7_75t_L L}
set tap_master      TAPCELL_ASAP7_75t_L
set fill_cells {
    FILLERxp5_ASAP7_75t_L  FILLER_ASAP7_75t_L
    DECAPx1_ASAP7_75t_L    DECAPx2_ASAP7_75t_L  DECAPx4_ASAP7_75t_L
    DECAPx6_ASAP7_75t_L    DECAPx10_ASAP7_75t_L
}

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

set synth_corner     slow
set synth_period_ps  941
set abc_script       [file normalize $platform_dir/../../scripts/abc_area.script]
set abc_driver       BUFx2_ASAP7_75t_L
set abc_load_ff      3.9
