# ============================================================================
# extract.tcl : nominal extraction of a routed DEF by OpenROAD
# ============================================================================
# Run by openroad, not by the layout tool. The layout tool's own extraction,
# with the same rules and cut resistances, read the register clock arrivals
# of the routed layouts up to 22 ps later than the sign-off extraction, and
# unevenly (12 ps later on average, spread 4 ps, on the derivative's routed
# layout), so a clock balance judged on it missed the skew target that the
# sign-off extraction measures. OpenROAD's extraction of the same DEF, so
# made and scaled by read_corner_parasitics (flow/corners.tcl), gave every
# register clock arrival of thebe_fbc's final layout within 0.1 ps of the
# sign-off run's slow extraction.
#
#   EXTRACT_DEF   routed DEF to extract
#   EXTRACT_SPEF  nominal SPEF written

source [file join [file dirname [info script]] stage.tcl]

foreach lef $LEF_FILES {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
restore_cut_resistance
extract_parasitics -ext_model_file $EXTRACTION_RULES
write_spef $::env(EXTRACT_SPEF)
