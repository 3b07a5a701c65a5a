# fec_slice timing views

# Silence the kit's known Liberty warning
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# Read the Liberty views of each corner
# Standard cells go first, so that the session works in their ps and fF.
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach vt $::env(VT_LIST) {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [glob $::env(LIB_DIR)/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib.gz]
    }
    read_liberty -corner $corner [glob $::env(LIB_DIR)/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_*.lib]
  }
  read_liberty -corner $corner $::env(MACRO_LIB)
}
