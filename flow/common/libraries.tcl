set platform $::env(FLOW_HOME)/platforms/asap7
set sram_master fakeram_256x128

# LEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$sram_master.lef

# LIBERTY
# A session times the slow corner unless timing_corners names others (slow,
# fast, typical). RVT comes first, since the first file sets the units. The
# SRAM has one typical view, which serves every corner.
if {![info exists timing_corners]} {
  set timing_corners slow
}
set corner_tags {slow SS fast FF typical TT}
set liberty_groups {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
set corner_option {}
if {[llength $timing_corners] > 1} {
  define_corners {*}$timing_corners
}
foreach corner $timing_corners {
  if {[llength $timing_corners] > 1} {
    set corner_option [list -corner $corner]
  }
  foreach vt {RVT LVT SLVT} {
    foreach {group date} $liberty_groups {
      read_liberty {*}$corner_option \
        $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_[dict get $corner_tags $corner]_nldm_$date
    }
  }
  read_liberty {*}$corner_option $platform/lib/NLDM/$sram_master.lib
}
