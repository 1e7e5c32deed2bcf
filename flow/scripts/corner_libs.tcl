# ==============================================================================
# corner_libs.tcl : cell and SRAM Liberty of one corner
# ==============================================================================

# Files are named by release, as in the platform's own lists. With a scene
# name the files are read into that scene of a multi-corner session.
proc read_corner_libs {kit corner {scene ""}} {
  if {![dict exists {slow SS typical TT fast FF} $corner]} {
    error "unknown corner $corner"
  }
  set suffix [dict get {slow SS typical TT fast FF} $corner]
  set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
  set files {}
  foreach vt {LVT RVT SLVT} {
    dict for {group release} $releases {
      set found [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_${release}.lib*]
      if {[llength $found] != 1} {
        error "no single Liberty for $group $vt $suffix in $kit"
      }
      lappend files $found
    }
  }
  foreach macro {fakeram_256x64 fakeram7_64x256} {
    lappend files $kit/lib/NLDM/$macro.lib
  }

  foreach file $files {
    if {$scene eq ""} {
      read_liberty $file
    } else {
      read_liberty -corner $scene $file
    }
  }
}
