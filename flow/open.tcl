# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
  set process [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {L R SL} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$release
    }
  }
  foreach lib $::env([string toupper $corner]_MACRO_LIBS) {
    read_liberty -corner $corner $lib
  }
}

# DESIGN
if {[file extension $::env(INPUT)] eq ".odb"} {
  read_db $::env(INPUT)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(INPUT)
  link_design $::env(DESIGN)
}
set block [ord::get_db_block]

# CONSTRAINTS
read_sdc $::env(SDC_FILE)
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
source $platform/setRC.tcl

# CELL CHOICE
# The platform's bars, DFFHQx4, which has no scan twin, and the falling-edge scan flops. The SDFH
# twins stay free so that repair can size them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* ICG* SDFL*}
