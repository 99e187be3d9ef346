# The kit's Liberty files for one corner (SS, TT or FF): the cell views in every threshold flavour
# that synthesis maps to, five groups each, and the two SRAM views, which exist at one corner only
# and so serve all three. Sourced by the project's timing measurements.
proc ::corner_liberty_files {platform_dir corner} {
  if {$corner ni {SS TT FF}} { error "corner $corner is not one of SS, TT and FF" }
  set lib_dir $platform_dir/lib/NLDM
  set libraries {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      lappend libraries $lib_dir/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  lappend libraries $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_64x256.lib
  return $libraries
}
