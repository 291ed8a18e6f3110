# Parasitics of a routed database, one SPEF for each timing corner
# Extraction leaves its segments on the database, and a detailed route of that database stopped on them in run
# r05 (DRT-1010), so this runs in a session of its own that writes nothing but the SPEF files.
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(ECO_EXTRACT_DB)
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

# Corners
# Sign-off scales the extracted capacitance by corner and keeps the resistance. adjust_rc scales from the
# extracted values each time, not from the last scaling.
foreach timing_corner $corners {
  set scale [dict get $rc_scale $timing_corner]
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef $::env(ECO_EXTRACT_SPEF).$timing_corner.spef
}
