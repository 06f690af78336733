# ============================================================================
# platform.tcl : ASAP7 files, layers and cell choices
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# ============================================================================
# Threshold flavours
# ============================================================================

# LVT comes first, so flops, ties and clock buffers are LVT. SLVT serves the
# critical paths and is held under 35% of the cells.
set vt_flavours   {L SL R}
set slvt_limit    0.35

# ============================================================================
# Physical views
# ============================================================================

set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
    lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set ram_masters {fakeram7_64x256 fakeram_256x64}
set ram_lefs    {}
set ram_libs    {}
foreach ram $ram_masters {
    lappend ram_lefs $lef_dir/$ram.lef
    lappend ram_libs $lib_dir/$ram.lib
}

# ============================================================================
# Timing views by corner
# ============================================================================

set corner_tags {slow SS typical TT fast FF}

# Liberty files of one corner, all flavours, RAMs last (their view is typical).
proc corner_libs {corner} {
    global lib_dir vt_flavours corner_tags ram_libs
    set tag [dict get $corner_tags $corner]
    set files {}
    foreach vt $vt_flavours {
        set name [dict get {L LVT SL SLVT R RVT} $vt]
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend files $lib_dir/asap7sc7p5t_${group}_${name}_${tag}_nldm_$date.lib.gz
        }
        lappend files $lib_dir/asap7sc7p5t_SEQ_${name}_${tag}_nldm_220123.lib
    }
    return [concat $files $ram_libs]
}

# ============================================================================
# Cell choices
# ============================================================================

set site_name      asap7sc7p5t
set tap_master     TAPCELL_ASAP7_75t_L
set tie_high       {TIEHIx1_ASAP7_75t_L H}
set tie_low        {TIELOx1_ASAP7_75t_L L}
set lockup_master  DLLx1_ASAP7_75t_L

# Fractional drive cells crowd the pins, DFFHQx4 has no scan twin, and scan
# flops and clock gates come only from scan insertion and the RTL.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG* DFFASRHQNx1*}

# Routed slews came out up to 36% over the estimates that repair had met at
# global route, so repair before routing keeps this share in hand (percent).
set electrical_margin 20

# ============================================================================
# Layers
# ============================================================================

# M1 keeps the kit's near-zero capacitance, because the correlation that
# gave these figures came out negative for it.
set layer_rc {
    M1 7.04175e-02 1e-10
    M2 4.62311e-02 1.84542e-01
    M3 3.63251e-02 1.53955e-01
    M4 2.03083e-02 1.89434e-01
    M5 1.93005e-02 1.71593e-01
    M6 1.18619e-02 1.76146e-01
    M7 1.25311e-02 1.47030e-01
}

set via_rc {
    V1 1.72e-02 V2 1.72e-02 V3 1.72e-02 V4 1.18e-02
    V5 1.18e-02 V6 8.20e-03 V7 8.20e-03 V8 6.30e-03
}

# The signal wire estimate before routing is the kit's average over the
# routing layers. Clock nets take the first layer of their own pair.
set signal_wire_rc {3.23151e-02 1.73323e-01}
