# ============================================================================
# corner_libraries.tcl : Liberty of one corner, cells and SRAM macros
# ============================================================================

# The kit holds a later SIMPLE library at FF beside the one the flow reads,
# so each group is named by the release that the platform uses. The SRAMs
# have a typical view only, which serves every corner.
proc read_corner_libraries {platform corner} {
  switch $corner {
    slow    { set process SS }
    typical { set process TT }
    fast    { set process FF }
    default { error "corner $corner is not slow, typical or fast" }
  }
  source $platform/liberty_suppressions.tcl
  set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
  foreach vt {L R SL} {
    foreach {group release} $releases {
      set libraries [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_${release}.*]
      if {[llength $libraries] != 1} {
        error "found [llength $libraries] Liberty files for $group ${vt}VT $process"
      }
      read_liberty [lindex $libraries 0]
    }
  }
  foreach library [glob $platform/lib/NLDM/fakeram7_*.lib $platform/lib/NLDM/fakeregfile_*.lib] {
    read_liberty $library
  }
}
