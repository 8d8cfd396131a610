# cell libraries of one corner in every flavour the layout may use, and the macros' single view
proc corner_libs {corner} {
  global lib_dir macro_libs
  set libs {}
  foreach flavor {LVT RVT SLVT} {
    foreach {group issue} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_${issue}.lib*]
    }
  }
  concat $libs $macro_libs
}
