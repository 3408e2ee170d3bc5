# ASAP7 kit files

# Platform
if {[info exists ::env(FLOW_HOME)]} {
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
} else {
    set platform_dir /opt/orfs/flow/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L

# Resistance of each cut in ohms, as the platform's setRC.tcl gives it in kilohms
# The kit gives V9 none, so it takes V8's.
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# Physical views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64}
set macro_lefs {}
foreach master $macro_masters {
    lappend macro_lefs $platform_dir/lef/$master.lef
}

# Liberty of one corner (SS, TT or FF), LVT first so that it gives the flops and clock cells, then SLVT
proc corner_libs {corner} {
    global lib_dir
    set libs {}
    foreach vt {LVT SLVT} {
        lappend libs \
            $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    }
    return $libs
}
set slow_libs [corner_libs SS]

# Port driver of the constraints, read for set_driving_cell alone
set driver_libs [list $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz]

# Macros last, since their Liberty is in other units; typical is their only view
set macro_libs {}
foreach master $macro_masters {
    lappend macro_libs $lib_dir/$master.lib
}

# Cells that no step may use
# DFFHQx4 has no scan twin, so flops must map to DFFHQN for the scan swap.
set dont_use_cells {SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL* *_ASAP7_75t_R}
