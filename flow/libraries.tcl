set platform $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeram_256x64 fakeregfile_128x64 fakeram7_64x256 fakeram7_256x32}

set lef_files [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef]
foreach macro $macro_masters {
  lappend lef_files $platform/lef/$macro.lef
}

# the kit's libraries of one corner (SS, TT or FF), macros last
proc corner_libraries {corner} {
  global platform macro_masters
  set files {}
  foreach vt {R L} {
    lappend files \
      $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  foreach macro $macro_masters {
    lappend files $platform/lib/NLDM/$macro.lib
  }
  return $files
}

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQ* SDFL* ICG* *SRAM*}

# fillers of both flavours, so that every gap matches the implant of its neighbours
set fill_cells {}
foreach vt {R L} {
  foreach master {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${master}_ASAP7_75t_$vt
  }
}
