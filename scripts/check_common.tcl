# Shared steps of the own layout checks

# Print one check item and count a failure
set failures 0
proc report {name ok detail} {
  upvar #0 failures failures
  if {$ok} {
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr failures
  }
}

# Tell a routed database from a placed one
proc database_is_routed {block} {
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# Read one corner's standard cell, SRAM and PLL views
# The fakeram views exist at the typical corner only and serve every corner.
proc read_corner_views {corner} {
  set pvt [dict get {slow SS fast FF typical TT} $corner]
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
  foreach vt {LVT RVT SLVT} {
    foreach {kind date} $dates {
      set found [glob -nocomplain $lib_dir/asap7sc7p5t_${kind}_${vt}_${pvt}_nldm_${date}.lib*]
      if {[llength $found] != 1} {
        puts "FAIL  liberty                no single $kind $vt $pvt view in $lib_dir"
        puts "FAIL"
        exit 1
      }
      read_liberty [lindex $found 0]
    }
  }
  foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeram7_256x32} {
    read_liberty $lib_dir/$macro.lib
  }
  read_liberty [pwd]/views/pll/fracn_pll_$corner.lib
  puts "Liberty read for the $corner corner"
}

# Load the database that CHECK_ODB names
proc load_check_database {} {
  if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
    puts "FAIL  database               CHECK_ODB does not name a database"
    puts "FAIL"
    exit 1
  }
  read_db $::env(CHECK_ODB)
  puts "Database $::env(CHECK_ODB)"
  return [ord::get_db_block]
}
