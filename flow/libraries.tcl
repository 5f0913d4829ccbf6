# ============================================================================
# libraries.tcl : PDK views and barred cells for synthesis and layout
# ============================================================================

set platform    $::env(PLATFORM_DIR)

# ---------------------------------------------------------------- cell and macro views
set vt_tags     {R L SL}
set tech_lef    $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs   {}
foreach vt $vt_tags {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64}
set macro_lefs    {}
set macro_libs    {}
foreach master $macro_masters {
  lappend macro_lefs $platform/lef/$master.lef
  lappend macro_libs $platform/lib/NLDM/$master.lib
}

# ---------------------------------------------------------------- Liberty at SS
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                 OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib} {
    lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}

# ---------------------------------------------------------------- Liberty at FF and TT
set fast_libs {}
set typical_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                 OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib} {
    lappend fast_libs    $platform/lib/NLDM/asap7sc7p5t_[format $group $vt FF]
    lappend typical_libs $platform/lib/NLDM/asap7sc7p5t_[format $group $vt TT]
  }
}

# ---------------------------------------------------------------- barred cells
# DFFHQx4 and DFFLQx4 have Q, and no scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
