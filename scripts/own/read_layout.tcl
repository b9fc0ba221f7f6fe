# Layout for the own checks: an odb database, or a DEF with the kit's LEFs and any block LEFs

if {![info exists ::env(OWN_DATABASE)] || ![file exists $::env(OWN_DATABASE)]} {
  error "no database [expr {[info exists ::env(OWN_DATABASE)] ? $::env(OWN_DATABASE) : {(OWN_DATABASE unset)}}]"
}
if {[file extension $::env(OWN_DATABASE)] eq ".odb"} {
  read_db $::env(OWN_DATABASE)
} else {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach sram {fakeram7_64x28 fakeram7_128x64 fakeregfile_32x46 fakeram_256x64 fakeram7_256x256} {
    read_lef $platform/lef/$sram.lef
  }
  foreach lef [expr {[info exists ::env(OWN_LEFS)] ? $::env(OWN_LEFS) : {}}] {
    read_lef $lef
  }
  read_def $::env(OWN_DATABASE)
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$::env(OWN_DATABASE) holds no design"
}
set results [open $::env(OWN_OUT)/results.txt w]

proc um {value} {
  ord::dbu_to_microns $value
}
