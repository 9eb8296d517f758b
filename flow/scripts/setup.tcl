# ============================================================================
# setup.tcl
# Libraries, build folder and threads for every stage
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set build    $::env(BUILD)
set results  $::env(RESULTS)

set sdc_file $::env(SDC_FILE)

set_thread_count 8

# The flavors follow ASAP7_USE_VT in flow/config.mk.
set flavors {L R SL}

set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavor $flavors {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
lappend lef_files $platform/lef/fakeram7_64x256.lef

set lib_files {}
foreach flavor $flavors {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend lib_files {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_SS_nldm_*]
  }
}
lappend lib_files $platform/lib/NLDM/fakeram7_64x256.lib

# The list is the one that synthesis used, from the Makefile.
set dont_use_cells $::env(DONT_USE_CELLS)

# Signals route on M2 to M7 (M1 stays inside the cells), the clock from M4.
set signal_layers {M2 M7}
set clock_layers  {M4 M7}

proc read_libraries {} {
  suppress_message STA 1212
  foreach file $::lib_files {
    read_liberty $file
  }
}

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}
